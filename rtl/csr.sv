// Register port on csr_clk, the event counters in the core domain, and every
// crossing between the two. Commands for the core (counter read, seed load, clear)
// cross as a four-phase level handshake. The command code and the read hold are
// held steady for the whole handshake and cross as qualified data, while the
// levels, the enable and each seed bit go through two-flop synchronizers.
module csr (
  // Register domain
  input  logic        csr_clk,
  input  logic        csr_reset,
  input  logic        csr_reset_early,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [3:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // Core domain
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        event_prediction,
  input  logic        event_trained,
  input  logic        event_mispredicted,
  input  logic        event_lowmargin,
  input  logic        event_redirect,
  input  logic [7:0]  threshold,
  input  logic        clear_pending,
  input  logic        clear_last,
  input  logic        clear_busy,
  output logic        enable,
  output logic        seed_load,
  output logic [7:0]  seed_value,
  output logic        clear_request
);

  localparam logic [3:0] ADDR_CTRL = 4'd0;
  localparam logic [3:0] ADDR_SEED = 4'd1;
  localparam logic [3:0] ADDR_CLEAR = 4'd2;
  localparam logic [3:0] ADDR_PREDICTIONS = 4'd8;
  localparam logic [3:0] ADDR_THRESHOLD = 4'd13;

  typedef enum logic [2:0] {
    IDLE,
    SEED1,
    SEED2,
    XWAIT,
    XREQ,
    ACK
  } state_t;

  // Register domain
  state_t      state;
  state_t      state_next;
  logic        request_level;
  logic        request_next;
  logic        ctrl_enable;
  logic [7:0]  seed;
  logic [3:0]  command;
  logic [3:0]  command_next;
  logic [31:0] rdata_next;
  logic [31:0] local_value;
  logic        write_ctrl;
  logic        write_seed;
  logic        load_command;
  logic        load_rdata;
  logic        ack_seen;
  logic        busy_seen;
  logic        core_reset_seen;
  logic        seed_clk;
  logic        command_clk;
  logic        rdata_clk;

  // Core domain
  logic        request_seen;
  logic        csr_reset_seen;
  logic [7:0]  seed_seen;
  logic [23:0] seed_samples;
  logic        seed_steady;
  logic        core_ack;
  logic        clear_command;
  logic        command_taken;
  logic        read_command;
  logic        clear_done;
  logic [31:0] read_value;
  logic [31:0] read_hold;
  logic [4:0]  events;
  logic [4:0][31:0] counters;
  logic        seed_value_clk;
  logic        read_hold_clk;

  // Core levels into the register domain
  sync_2ff #(
    .WIDTH(3)
  ) u_core_levels (
    .clk(csr_clk),
    .d  ({core_ack, clear_busy, core_reset}),
    .q  ({ack_seen, busy_seen, core_reset_seen})
  );

  // Local read value
  always_comb begin
    case (csr_addr)
      ADDR_CTRL: local_value = {31'b0, ctrl_enable};
      ADDR_SEED: local_value = {24'b0, seed};
      ADDR_CLEAR: local_value = {31'b0, busy_seen};
      default: local_value = '0;
    endcase
  end

  // Register port state machine
  always_comb begin
    state_next = state;
    request_next = request_level;
    command_next = csr_addr;
    rdata_next = local_value;
    write_ctrl = 1'b0;
    write_seed = 1'b0;
    load_command = 1'b0;
    load_rdata = 1'b0;
    case (state)
      IDLE: begin
        if (csr_req && !core_reset_seen) begin
          if (csr_write) begin
            case (csr_addr)
              ADDR_CTRL: begin
                write_ctrl = 1'b1;
                state_next = ACK;
              end
              ADDR_SEED: begin
                write_seed = 1'b1;
                state_next = SEED1;
              end
              ADDR_CLEAR: begin
                load_command = 1'b1;
                state_next = XWAIT;
              end
              default: begin
                state_next = ACK;
              end
            endcase
          end else if (csr_addr >= ADDR_PREDICTIONS && csr_addr <= ADDR_THRESHOLD) begin
            load_command = 1'b1;
            state_next = XWAIT;
          end else begin
            load_rdata = 1'b1;
            state_next = ACK;
          end
        end
      end
      SEED1: begin
        state_next = SEED2;
      end
      SEED2: begin
        command_next = ADDR_SEED;
        load_command = 1'b1;
        state_next = XWAIT;
      end
      XWAIT: begin
        if (!ack_seen) begin
          request_next = 1'b1;
          state_next = XREQ;
        end
      end
      XREQ: begin
        if (ack_seen) begin
          request_next = 1'b0;
          rdata_next = read_hold;
          load_rdata = command[3];
          state_next = ACK;
        end
      end
      ACK: begin
        if (!csr_req) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge csr_clk) begin
    if (csr_reset) begin
      state <= IDLE;
      request_level <= 1'b0;
      ctrl_enable <= 1'b1;
    end else begin
      state <= state_next;
      request_level <= request_next;
      ctrl_enable <= write_ctrl ? csr_wdata[0] : ctrl_enable;
    end
  end

  // csr_ack follows the ACK state and clears one edge ahead of the domain reset
  always_ff @(posedge csr_clk) begin
    if (csr_reset_early || csr_reset) begin
      csr_ack <= 1'b0;
    end else begin
      csr_ack <= state_next == ACK;
    end
  end

  // Seed register
  clock_gate u_seed_gate (
    .clk        (csr_clk),
    .enable     (write_seed || csr_reset),
    .test_enable(scan_en),
    .gated_clk  (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (csr_reset) begin
      seed <= 8'h18;
    end else begin
      seed <= csr_wdata[7:0];
    end
  end

  // Command code, held while the request level is high
  clock_gate u_command_gate (
    .clk        (csr_clk),
    .enable     (load_command),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= command_next;
  end

  // Read data
  clock_gate u_rdata_gate (
    .clk        (csr_clk),
    .enable     (load_rdata || csr_reset),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (csr_reset) begin
      csr_rdata <= '0;
    end else begin
      csr_rdata <= rdata_next;
    end
  end

  // Register levels into the core domain
  sync_2ff #(
    .WIDTH(11)
  ) u_register_levels (
    .clk(core_clk),
    .d  ({request_level, csr_reset, ctrl_enable, seed}),
    .q  ({request_seen, csr_reset_seen, enable, seed_seen})
  );

  // Seed filter. It has no reset and keeps running while the core is in reset, so
  // a seed that changes under a reset exit loads the old or the new value, never a mix.
  always_ff @(posedge core_clk) begin
    seed_samples <= {seed_samples[15:0], seed_seen};
  end

  assign seed_steady = (seed_samples[23:16] == seed_samples[15:8]) && (seed_samples[15:8] == seed_samples[7:0]);

  clock_gate u_seed_value_gate (
    .clk        (core_clk),
    .enable     (seed_steady),
    .test_enable(scan_en),
    .gated_clk  (seed_value_clk)
  );

  always_ff @(posedge seed_value_clk) begin
    seed_value <= seed_samples[7:0];
  end

  // Core side of the handshake. The core takes no command in reset, so the read
  // hold keeps the value taken at the acknowledge until the request level falls.
  assign command_taken = request_seen && !core_ack && !csr_reset_seen && !clear_command && !core_reset;
  assign read_command = command[3];
  assign seed_load = command_taken && (command == ADDR_SEED);
  assign clear_request = command_taken && (command == ADDR_CLEAR);
  assign clear_done = clear_command && !clear_pending && clear_last;

  // A core reset keeps the acknowledge of a finished command while its request
  // level is up, so that command is not taken again after the reset, and forgets
  // the clear command, so a clear that was not acknowledged is taken again. A
  // register domain reset forgets the clear command; the clear goes on
  // unacknowledged.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_ack <= core_ack && request_seen;
      clear_command <= 1'b0;
    end else begin
      core_ack <= (command_taken && (read_command || seed_load)) || clear_done || (core_ack && request_seen);
      clear_command <= clear_request || (clear_command && !clear_done && !csr_reset_seen);
    end
  end

  // Event counters
  assign events = {event_redirect, event_lowmargin, event_mispredicted, event_trained, event_prediction};

  for (genvar i = 0; i < 5; i++) begin : g_counter
    logic [31:0] count;
    logic        counter_clk;

    clock_gate u_gate (
      .clk        (core_clk),
      .enable     (events[i] || core_reset),
      .test_enable(scan_en),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (core_reset) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counters[i] = count;
  end

  // Read hold
  always_comb begin
    case (command)
      4'd8: read_value = counters[0];
      4'd9: read_value = counters[1];
      4'd10: read_value = counters[2];
      4'd11: read_value = counters[3];
      4'd12: read_value = counters[4];
      default: read_value = {24'b0, threshold};
    endcase
  end

  clock_gate u_read_hold_gate (
    .clk        (core_clk),
    .enable     (command_taken && read_command),
    .test_enable(scan_en),
    .gated_clk  (read_hold_clk)
  );

  always_ff @(posedge read_hold_clk) begin
    read_hold <= read_value;
  end

endmodule
