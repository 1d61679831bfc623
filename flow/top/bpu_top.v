// Test top for the hand-off views: bpu as a black box with a kit flop on each bit of its data ports

module port_register #(
  parameter WIDTH = 1
) (
  input              clk,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);
  genvar index;
  generate
    for (index = 0; index < WIDTH; index = index + 1) begin : bit_flop
      DFFHQNx1_ASAP7_75t_L flop (.CLK(clk), .D(d[index]), .QN(q[index]));
    end
  endgenerate
endmodule

module bpu_top (
  input         core_clk,
  input         core_rst_n,
  input         csr_clk,
  input         csr_rst_n,
  input         scan_en,

  input         req_valid,
  input  [47:0] req_addr,
  input  [15:0] req_mask,
  output        req_ready,

  output        pred_valid,
  output [15:0] pred_taken,
  output [15:0] pred_low,
  output [95:0] pred_meta,

  input         redir_valid,
  input  [3:0]  redir_tag,
  input  [3:0]  redir_pos,
  input         redir_taken,

  input         ret_valid,
  input  [95:0] ret_meta,
  input  [15:0] ret_outcome,
  output        ret_ready,

  input         csr_req,
  input         csr_write,
  input  [3:0]  csr_addr,
  input  [31:0] csr_wdata,
  output        csr_ack,
  output [31:0] csr_rdata,

  input  [15:0] scan_in,
  output [15:0] scan_out
);
  wire        block_req_valid, block_req_ready;
  wire [47:0] block_req_addr;
  wire [15:0] block_req_mask;
  wire        block_pred_valid;
  wire [15:0] block_pred_taken, block_pred_low;
  wire [95:0] block_pred_meta;
  wire        block_redir_valid, block_redir_taken;
  wire [3:0]  block_redir_tag, block_redir_pos;
  wire        block_ret_valid, block_ret_ready;
  wire [95:0] block_ret_meta;
  wire [15:0] block_ret_outcome;
  wire        block_csr_req, block_csr_write, block_csr_ack;
  wire [3:0]  block_csr_addr;
  wire [31:0] block_csr_wdata, block_csr_rdata;
  wire [15:0] block_scan_in, block_scan_out;

  // Request and prediction
  port_register #(1)  req_valid_reg   (core_clk, req_valid, block_req_valid);
  port_register #(48) req_addr_reg    (core_clk, req_addr, block_req_addr);
  port_register #(16) req_mask_reg    (core_clk, req_mask, block_req_mask);
  port_register #(1)  req_ready_reg   (core_clk, block_req_ready, req_ready);
  port_register #(1)  pred_valid_reg  (core_clk, block_pred_valid, pred_valid);
  port_register #(16) pred_taken_reg  (core_clk, block_pred_taken, pred_taken);
  port_register #(16) pred_low_reg    (core_clk, block_pred_low, pred_low);
  port_register #(96) pred_meta_reg   (core_clk, block_pred_meta, pred_meta);

  // Redirect and retire
  port_register #(1)  redir_valid_reg (core_clk, redir_valid, block_redir_valid);
  port_register #(4)  redir_tag_reg   (core_clk, redir_tag, block_redir_tag);
  port_register #(4)  redir_pos_reg   (core_clk, redir_pos, block_redir_pos);
  port_register #(1)  redir_taken_reg (core_clk, redir_taken, block_redir_taken);
  port_register #(1)  ret_valid_reg   (core_clk, ret_valid, block_ret_valid);
  port_register #(96) ret_meta_reg    (core_clk, ret_meta, block_ret_meta);
  port_register #(16) ret_outcome_reg (core_clk, ret_outcome, block_ret_outcome);
  port_register #(1)  ret_ready_reg   (core_clk, block_ret_ready, ret_ready);

  // Register port
  port_register #(1)  csr_req_reg     (csr_clk, csr_req, block_csr_req);
  port_register #(1)  csr_write_reg   (csr_clk, csr_write, block_csr_write);
  port_register #(4)  csr_addr_reg    (csr_clk, csr_addr, block_csr_addr);
  port_register #(32) csr_wdata_reg   (csr_clk, csr_wdata, block_csr_wdata);
  port_register #(1)  csr_ack_reg     (csr_clk, block_csr_ack, csr_ack);
  port_register #(32) csr_rdata_reg   (csr_clk, block_csr_rdata, csr_rdata);

  // Scan chains 0 to 14 shift on core_clk, chain 15 on csr_clk
  port_register #(15) scan_in_reg     (core_clk, scan_in[14:0], block_scan_in[14:0]);
  port_register #(1)  scan_in_csr_reg (csr_clk, scan_in[15], block_scan_in[15]);
  port_register #(15) scan_out_reg    (core_clk, block_scan_out[14:0], scan_out[14:0]);
  port_register #(1)  scan_out_csr_reg (csr_clk, block_scan_out[15], scan_out[15]);

  bpu u_bpu (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .csr_clk     (csr_clk),
    .csr_rst_n   (csr_rst_n),
    .req_valid   (block_req_valid),
    .req_addr    (block_req_addr),
    .req_mask    (block_req_mask),
    .req_ready   (block_req_ready),
    .pred_valid  (block_pred_valid),
    .pred_taken  (block_pred_taken),
    .pred_low    (block_pred_low),
    .pred_meta   (block_pred_meta),
    .redir_valid (block_redir_valid),
    .redir_tag   (block_redir_tag),
    .redir_pos   (block_redir_pos),
    .redir_taken (block_redir_taken),
    .ret_valid   (block_ret_valid),
    .ret_meta    (block_ret_meta),
    .ret_outcome (block_ret_outcome),
    .ret_ready   (block_ret_ready),
    .csr_req     (block_csr_req),
    .csr_write   (block_csr_write),
    .csr_addr    (block_csr_addr),
    .csr_wdata   (block_csr_wdata),
    .csr_ack     (block_csr_ack),
    .csr_rdata   (block_csr_rdata),
    .scan_en     (scan_en),
    .scan_in     (block_scan_in),
    .scan_out    (block_scan_out)
  );
endmodule
