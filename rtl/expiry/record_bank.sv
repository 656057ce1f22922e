module record_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         sweep_read,
  input  logic [7:0]   sweep_address,
  input  logic         idle,
  input  logic         record_write,
  input  logic         record_read,
  input  logic [7:0]   record_address,
  input  logic [127:0] record_data,
  input  logic         clear_write,
  input  logic [7:0]   clear_address,
  input  logic         quote_valid,
  input  logic [7:0]   quote_address,
  input  logic [47:0]  quote_price,
  output logic         merge_write,
  output logic [2:0]   quote_returns,
  output logic [127:0] read_word
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0] entry_valid;
  logic [7:0]         entry_address [ENTRIES];
  logic [47:0]        entry_price   [ENTRIES];
  logic [ENTRIES-1:0] merge_entry;

  assign merge_write = |merge_entry;

  // buffer lookup
  logic [ENTRIES-1:0] sweep_hit;
  logic [ENTRIES-1:0] first_entry;
  logic               idle_read;
  logic [7:0]         idle_address;
  logic [7:0]         merge_address;
  logic [47:0]        merge_price;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      sweep_hit[e] = entry_valid[e] && (entry_address[e] == sweep_address);
    end
  end

  always_comb begin
    first_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_valid[e]) begin
        first_entry = '0;
        first_entry[e] = 1'b1;
      end
    end
  end

  assign idle_read = idle && (|entry_valid) && !merge_write && !record_write && !record_read;

  always_comb begin
    idle_address = '0;
    merge_address = '0;
    merge_price = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (first_entry[e]) begin
        idle_address = idle_address | entry_address[e];
      end
      if (merge_entry[e]) begin
        merge_address = merge_address | entry_address[e];
        merge_price = merge_price | entry_price[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_entry <= '0;
    end else if (sweep_read) begin
      merge_entry <= sweep_hit;
    end else if (idle_read) begin
      merge_entry <= first_entry;
    end else begin
      merge_entry <= '0;
    end
  end

  // entries leave before the new quote replaces or fills one
  logic [ENTRIES-1:0] record_hit;
  logic [ENTRIES-1:0] leaving;
  logic [ENTRIES-1:0] remaining;
  logic [ENTRIES-1:0] same_record;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] quote_target;
  logic               replace;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      record_hit[e] = record_write && (entry_address[e] == record_address);
      leaving[e] = entry_valid[e] && (merge_entry[e] || record_hit[e] || clear_write);
      remaining[e] = entry_valid[e] && !leaving[e];
      same_record[e] = remaining[e] && (entry_address[e] == quote_address);
    end
    first_free = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!remaining[e]) begin
        first_free = '0;
        first_free[e] = 1'b1;
      end
    end
    replace = |same_record;
    if (!quote_valid) begin
      quote_target = '0;
    end else if (replace) begin
      quote_target = same_record;
    end else begin
      quote_target = first_free;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= remaining | quote_target;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (quote_target[e]) begin
        entry_address[e] <= quote_address;
        entry_price[e] <= quote_price;
      end
    end
  end

  always_comb begin
    quote_returns = {2'b00, quote_valid && replace};
    for (int e = 0; e < ENTRIES; e++) begin
      quote_returns = quote_returns + {2'b00, leaving[e]};
    end
  end

  // memory port
  logic         bank_enable;
  logic         bank_write;
  logic [7:0]   bank_address;
  logic [127:0] bank_write_data;
  logic [127:0] bank_read_data;
  logic [127:0] merged_word;

  assign merged_word = {bank_read_data[127:56], merge_price, bank_read_data[7:0]};
  assign read_word = merge_write ? merged_word : bank_read_data;
  assign bank_enable = merge_write || record_write || record_read || clear_write || sweep_read || idle_read;
  assign bank_write = merge_write || record_write || clear_write;

  // the sweep address is chosen by the idle flag, not by sweep_read, to keep the
  // other banks' merge writes off the address path
  always_comb begin
    if (merge_write) begin
      bank_address = merge_address;
    end else if (record_write || record_read) begin
      bank_address = record_address;
    end else if (clear_write) begin
      bank_address = clear_address;
    end else if (!idle) begin
      bank_address = sweep_address;
    end else begin
      bank_address = idle_address;
    end
  end

  // a record write sets the loaded bit, a clear writes zero
  always_comb begin
    if (merge_write) begin
      bank_write_data = merged_word;
    end else if (record_write) begin
      bank_write_data = {record_data[127:57], 1'b1, record_data[55:0]};
    end else begin
      bank_write_data = '0;
    end
  end

  sram_256x128 u_sram (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data),
    .read_data  (bank_read_data)
  );

endmodule
