// Accept stage of the predictor. Every cycle has one slot, and we choose its kind
// on the edge that starts the cycle: a write token, a clear token, a read token or
// a request, in that order. The kind then rides down a flag pipeline that the
// other units read, and a request block also carries its address hashes to stage 2.
module front (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_early,
  input  logic        scan_en,

  // Request port
  input  logic        req_valid,
  input  logic [47:0] req_addr,
  input  logic [15:0] req_mask,
  output logic        req_ready,

  // Slot inputs
  input  logic        redirect_act,
  input  logic        queue_nonempty,
  input  logic        clear_request,

  // Stage flags
  output logic        read_chosen,
  output logic [6:1]  block_valid,
  output logic [6:0]  read_stage,
  output logic        write_stage1,
  output logic        write_stage3,
  output logic        clear_stage1,
  output logic        clear_stage3,

  // Clear status
  output logic        clear_pending,
  output logic        clear_last,
  output logic        clear_busy,

  // Rows of stage 1 and stage 3
  output logic [7:0]  request_row,
  output logic [7:0]  clear_row_stage1,
  output logic [7:0]  clear_row_stage3,

  // Stage 2 block
  output logic [7:0]  block_row,
  output logic [7:0]  block_base,
  output logic [15:0] block_mask,
  output logic [1:0]  block_addr_low
);

  logic        handshake;
  logic        update_open;
  logic        write_due;
  logic        choose_write;
  logic        choose_clear_next;
  logic        choose_clear_first;
  logic        choose_read;
  logic        choose_request;
  logic        pending_next;
  logic        running_next;
  logic        clear_running;
  logic [7:0]  clear_row;
  logic [6:1]  valid_pipe;
  logic [6:0]  read_pipe;
  logic [3:0]  write_pipe;
  logic [3:0]  clear_pipe;
  logic [7:0]  clear_row_stage2;
  logic [41:0] request_addr;
  logic [15:0] request_mask;
  logic [7:0]  request_base;
  logic        clear_row_clk;
  logic        clear_stage1_clk;
  logic        clear_stage2_clk;
  logic        clear_stage3_clk;
  logic        request_clk;
  logic        block_clk;

  // Slot choice
  assign write_due = read_pipe[3];
  assign update_open = |read_pipe[2:0];
  assign choose_write = write_due;
  assign choose_clear_next = !write_due && clear_running;
  assign choose_clear_first = !write_due && !clear_running && clear_pending && !update_open;
  assign choose_read = !write_due && !clear_running && !clear_pending && !update_open && queue_nonempty;
  assign choose_request = !choose_write && !choose_clear_next && !choose_clear_first && !choose_read;

  assign read_chosen = choose_read;
  assign clear_last = choose_clear_next && (clear_row == 8'd254);
  assign handshake = req_ready && req_valid;

  // req_ready is the request kind of the slot after the edge, cleared one edge early on reset
  always_ff @(posedge clk) begin
    if (reset_early || reset) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= choose_request;
    end
  end

  // Stage flags
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
      read_pipe <= '0;
      write_pipe <= '0;
      clear_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[5:1] & {5{!redirect_act}}, handshake};
      read_pipe <= {read_pipe[5:0], choose_read};
      write_pipe <= {write_pipe[2:0], choose_write};
      clear_pipe <= {clear_pipe[2:0], choose_clear_first || choose_clear_next};
    end
  end

  assign block_valid = valid_pipe;
  assign read_stage = read_pipe;
  assign write_stage1 = write_pipe[1];
  assign write_stage3 = write_pipe[3];
  assign clear_stage1 = clear_pipe[1];
  assign clear_stage3 = clear_pipe[3];

  // Clear state
  assign pending_next = clear_request || (clear_pending && !choose_clear_first);
  assign running_next = choose_clear_first || (clear_running && !clear_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_pending <= 1'b1;
      clear_running <= 1'b0;
      clear_busy <= 1'b1;
    end else begin
      clear_pending <= pending_next;
      clear_running <= running_next;
      clear_busy <= pending_next || running_next;
    end
  end

  // Clear row counter
  clock_gate u_clear_row_gate (
    .clk        (clk),
    .enable     (choose_clear_first || choose_clear_next || reset),
    .test_enable(scan_en),
    .gated_clk  (clear_row_clk)
  );

  always_ff @(posedge clear_row_clk) begin
    if (reset || choose_clear_first) begin
      clear_row <= '0;
    end else begin
      clear_row <= clear_row + 8'd1;
    end
  end

  // Clear row pipeline
  clock_gate u_clear_stage1_gate (
    .clk        (clk),
    .enable     (clear_pipe[0]),
    .test_enable(scan_en),
    .gated_clk  (clear_stage1_clk)
  );

  always_ff @(posedge clear_stage1_clk) begin
    clear_row_stage1 <= clear_row;
  end

  clock_gate u_clear_stage2_gate (
    .clk        (clk),
    .enable     (clear_pipe[1]),
    .test_enable(scan_en),
    .gated_clk  (clear_stage2_clk)
  );

  always_ff @(posedge clear_stage2_clk) begin
    clear_row_stage2 <= clear_row_stage1;
  end

  clock_gate u_clear_stage3_gate (
    .clk        (clk),
    .enable     (clear_pipe[2]),
    .test_enable(scan_en),
    .gated_clk  (clear_stage3_clk)
  );

  always_ff @(posedge clear_stage3_clk) begin
    clear_row_stage3 <= clear_row_stage2;
  end

  // Request registers, stage 1
  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (handshake),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_addr <= req_addr[47:6];
    request_mask <= req_mask;
  end

  // Address hashes
  assign request_row = request_addr[7:0] ^ request_addr[15:8];
  assign request_base = request_addr[7:0] ^ request_addr[15:8] ^ request_addr[23:16] ^ request_addr[31:24] ^ request_addr[39:32] ^ {6'b0, request_addr[41:40]};

  // Block registers, stage 2
  clock_gate u_block_gate (
    .clk        (clk),
    .enable     (valid_pipe[1]),
    .test_enable(scan_en),
    .gated_clk  (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_row <= request_row;
    block_base <= request_base;
    block_mask <= request_mask;
    block_addr_low <= request_addr[1:0] ^ request_addr[17:16];
  end

endmodule
