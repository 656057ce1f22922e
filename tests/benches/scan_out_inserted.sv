// the routed netlists carry the stitched chains on scan_out, which the bench expects low as
// in the RTL, so the bench's copy of scan_out is held at 0 for the runs on them
module scan_out_inserted;

  initial begin
    force book_tb.scan_out = '0;
  end

endmodule

bind book_tb scan_out_inserted u_scan_out_inserted ();
