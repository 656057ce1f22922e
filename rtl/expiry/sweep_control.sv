module sweep_control #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 sweep_start,
  input  logic                 start_copy,
  input  logic                 quote_valid,
  input  logic [1:0]           quote_lane,
  input  logic                 best_taken,
  input  logic                 list_ready,
  input  logic [LANES-1:0]     merge_write,
  input  logic [3*LANES-1:0]   quote_returns,
  input  logic [128*LANES-1:0] lane_record,
  input  logic                 op_valid,
  input  logic                 op_read,
  input  logic [9:0]           op_address,
  input  logic [15:0]          op_data,
  output logic                 op_done,
  output logic                 op_return_load,
  output logic [127:0]         op_return_data,
  output logic                 sweep_read,
  output logic [7:0]           sweep_address,
  output logic                 read_copy,
  output logic                 read_last,
  output logic                 idle,
  output logic [LANES-1:0]     record_write,
  output logic [LANES-1:0]     record_read,
  output logic [7:0]           record_address,
  output logic                 clear_write,
  output logic [7:0]           clear_address,
  output logic [LANES-1:0]     quote_insert,
  output logic                 list_move,
  output logic                 best_valid,
  output logic                 sweep_ready,
  output logic                 quote_credit
);

  localparam logic [9:0] RECORD_WRITE = 10'h000;
  localparam logic [9:0] RECORD_READ = 10'h001;
  localparam logic [9:0] CLEAR = 10'h002;
  localparam logic [7:0] LAST_ADDRESS = 8'd255;
  localparam logic [2:0] CLEAR_QUIET = 3'd6;

  // a sweep_start that arrives 6 cycles after sweep_ready rises reads its
  // first record in the cycle after this sweep reads address 255
  localparam logic [7:0] READY_ADDRESS = 8'd249;

  // ring operation decode
  logic [1:0] op_lane;
  logic       op_lane_exists;
  logic       write_request;
  logic       read_request;
  logic       clear_request;
  logic       other_request;

  assign op_lane = op_data[9:8];
  assign op_lane_exists = op_lane < 2'(LANES);
  assign record_address = op_data[7:0];
  assign write_request = op_valid && !op_read && (op_address == RECORD_WRITE) && op_lane_exists;
  assign read_request = op_valid && !op_read && (op_address == RECORD_READ) && op_lane_exists;
  assign clear_request = op_valid && !op_read && (op_address == CLEAR);
  assign other_request = op_valid && !write_request && !read_request && !clear_request;

  // sweep and clear state
  logic       sweep_active;
  logic [7:0] sweep_counter;
  logic       active_copy;
  logic       start_waiting;
  logic       waiting_copy;
  logic       clear_pending;
  logic [2:0] clear_wait;
  logic       clear_running;
  logic [7:0] clear_counter;

  logic queued;
  logic queued_copy;
  logic sweep_busy;

  assign queued = sweep_start || start_waiting;
  assign queued_copy = start_waiting ? waiting_copy : start_copy;
  assign sweep_busy = sweep_active || queued;

  // record operations
  logic write_waiting;
  logic read_waiting;
  logic read_fetch;
  logic write_issue;
  logic read_snoop;
  logic read_issue;

  // each bank checks only its own merge write, which keeps the banks apart in timing
  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      record_write[b] = write_waiting && (op_lane == 2'(b)) && !merge_write[b];
      record_read[b] = read_waiting && (op_lane == 2'(b)) && !merge_write[b] && !sweep_busy;
    end
  end

  // a record read rides on the sweep when it passes the address, and reads on its own only when no sweep runs
  assign write_issue = |record_write;
  assign read_snoop = read_waiting && sweep_read && (sweep_address == record_address);
  assign read_issue = read_snoop || (|record_read);

  always_comb begin
    op_return_data = '0;
    for (int b = 0; b < LANES; b++) begin
      if (op_lane == 2'(b)) begin
        op_return_data = op_return_data | lane_record[128*b +: 128];
      end
    end
  end

  // sweep reads
  logic stall;
  logic sweep_begin;

  assign stall = (|merge_write) || (|record_write) || clear_running;
  assign sweep_read = sweep_busy && !stall;
  assign sweep_begin = sweep_read && !sweep_active;
  assign sweep_address = sweep_active ? sweep_counter : 8'd0;
  assign read_copy = sweep_active ? active_copy : queued_copy;
  assign read_last = sweep_active && (sweep_counter == LAST_ADDRESS);

  logic       next_active;
  logic [7:0] next_counter;
  logic       next_waiting;

  always_comb begin
    next_active = sweep_active;
    next_counter = sweep_counter;
    if (sweep_read) begin
      next_active = !sweep_active || (sweep_counter != LAST_ADDRESS);
      next_counter = sweep_address + 8'd1;
    end
    next_waiting = queued && !sweep_begin;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b0;
      sweep_counter <= '0;
      start_waiting <= 1'b0;
    end else begin
      sweep_active <= next_active;
      sweep_counter <= next_counter;
      start_waiting <= next_waiting;
    end
  end

  always_ff @(posedge clk) begin
    waiting_copy <= queued_copy;
    if (sweep_begin) begin
      active_copy <= queued_copy;
    end
  end

  // clear
  logic clear_begin;
  logic clear_finish;
  logic next_clear_pending;
  logic next_clear_running;

  // a sweep_start can still arrive 6 cycles after sweep_ready falls, so the clear waits out that window
  assign clear_begin = clear_pending && (clear_wait == CLEAR_QUIET) && !sweep_busy && !(|merge_write);
  assign clear_finish = clear_running && (clear_counter == LAST_ADDRESS);
  assign clear_write = clear_running;
  assign clear_address = clear_counter;
  assign next_clear_pending = clear_request || (clear_pending && !clear_begin);
  assign next_clear_running = clear_begin || (clear_running && !clear_finish);

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_pending <= 1'b0;
      clear_running <= 1'b0;
    end else begin
      clear_pending <= next_clear_pending;
      clear_running <= next_clear_running;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_request) begin
      clear_wait <= '0;
    end else if (clear_pending && (clear_wait != CLEAR_QUIET)) begin
      clear_wait <= clear_wait + 3'd1;
    end
    if (clear_begin) begin
      clear_counter <= '0;
    end else if (clear_running) begin
      clear_counter <= clear_counter + 8'd1;
    end
  end

  // operation handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      write_waiting <= 1'b0;
      read_waiting <= 1'b0;
      read_fetch <= 1'b0;
      op_done <= 1'b0;
      op_return_load <= 1'b0;
    end else begin
      write_waiting <= write_request || (write_waiting && !write_issue);
      read_waiting <= read_request || (read_waiting && !read_issue);
      read_fetch <= read_issue;
      op_done <= other_request || write_issue || read_fetch || clear_finish;
      op_return_load <= read_fetch;
    end
  end

  // quotes and credits
  logic       quote_lane_exists;
  logic       quote_dropped;
  logic [2:0] credit_owed;
  logic [2:0] credit_total;

  assign quote_lane_exists = quote_lane < 2'(LANES);
  assign quote_dropped = quote_valid && (!quote_lane_exists || clear_running);

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      quote_insert[b] = quote_valid && (quote_lane == 2'(b)) && !clear_running;
    end
  end

  // at most four quotes are out at a time, so the count of owed credits fits three bits
  always_comb begin
    credit_total = credit_owed + {2'b00, quote_dropped};
    for (int b = 0; b < LANES; b++) begin
      credit_total = credit_total + quote_returns[3*b +: 3];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_owed <= '0;
      quote_credit <= 1'b0;
    end else begin
      credit_owed <= credit_total - {2'b00, credit_total != 3'd0};
      quote_credit <= credit_total != 3'd0;
    end
  end

  assign idle = !sweep_busy && !clear_pending && !clear_running;

  // list hand-over and sweep_ready
  logic next_best_valid;
  logic list_waiting;
  logic reads_done;

  assign list_move = list_ready && !best_valid;
  assign next_best_valid = list_move || (best_valid && !best_taken);
  assign list_waiting = list_ready && !list_move;
  assign reads_done = !next_waiting && (!next_active || (next_counter >= READY_ADDRESS));

  always_ff @(posedge clk) begin
    if (reset) begin
      best_valid <= 1'b0;
      sweep_ready <= 1'b0;
    end else begin
      best_valid <= next_best_valid;
      sweep_ready <= reads_done && !next_clear_pending && !next_clear_running && !next_best_valid && !list_waiting;
    end
  end

endmodule
