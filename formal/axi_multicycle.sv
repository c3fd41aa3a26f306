module che_regs_axi_multicycle #(
  parameter int NUM_REGS = 1
) (
  input logic                clk,
  input logic                aclken_q,

  input logic [10:2]         write_addr_q,
  input logic [NUM_REGS-1:0] write_select_q,
  input logic                write_context_q,
  input logic                write_allowed_q,
  input logic [31:0]         write_data_q,
  input logic [3:0]          write_strb_q,
  input logic [10:2]         read_addr_q,
  input logic [NUM_REGS-1:0] read_select_q,
  input logic                read_context_q,
  input logic                read_mapped_q,
  input logic                aw_held_q,
  input logic                w_held_q,
  input logic                ar_held_q,
  input logic                write_abort_q,
  input logic                read_abort_q,

  input logic                awready_q,
  input logic                wready_q,
  input logic                bvalid_q,
  input logic [1:0]          bresp_q,
  input logic                arready_q,
  input logic                rvalid_q,
  input logic [1:0]          rresp_q,
  input logic [31:0]         rdata_q,
  input logic                irq_q
);

  // AXI EDGES
  // The first cycle has no past to compare with, so it counts as an edge.
  logic off_edge = 1'b0;     // the last core cycle did not end on an AXI edge

  always_ff @(posedge clk) off_edge <= !aclken_q;

  // REGISTERS AN AXI INPUT REACHES
  // The AXI ports are timed over a two-cycle multicycle path, which holds only while every one of these keeps
  // its value after a core cycle that did not end on an AXI edge.
  write_addr_held: assert property (@(posedge clk) !off_edge || write_addr_q == $past(write_addr_q));
  write_select_held: assert property (@(posedge clk) !off_edge || write_select_q == $past(write_select_q));
  write_context_held: assert property (@(posedge clk) !off_edge || write_context_q == $past(write_context_q));
  write_allowed_held: assert property (@(posedge clk) !off_edge || write_allowed_q == $past(write_allowed_q));
  write_data_held: assert property (@(posedge clk) !off_edge || write_data_q == $past(write_data_q));
  write_strb_held: assert property (@(posedge clk) !off_edge || write_strb_q == $past(write_strb_q));
  read_addr_held: assert property (@(posedge clk) !off_edge || read_addr_q == $past(read_addr_q));
  read_select_held: assert property (@(posedge clk) !off_edge || read_select_q == $past(read_select_q));
  read_context_held: assert property (@(posedge clk) !off_edge || read_context_q == $past(read_context_q));
  read_mapped_held: assert property (@(posedge clk) !off_edge || read_mapped_q == $past(read_mapped_q));
  aw_held_held: assert property (@(posedge clk) !off_edge || aw_held_q == $past(aw_held_q));
  w_held_held: assert property (@(posedge clk) !off_edge || w_held_q == $past(w_held_q));
  ar_held_held: assert property (@(posedge clk) !off_edge || ar_held_q == $past(ar_held_q));
  write_abort_held: assert property (@(posedge clk) !off_edge || write_abort_q == $past(write_abort_q));
  read_abort_held: assert property (@(posedge clk) !off_edge || read_abort_q == $past(read_abort_q));

  // REGISTERS THAT DRIVE AN AXI OUTPUT
  awready_held: assert property (@(posedge clk) !off_edge || awready_q == $past(awready_q));
  wready_held: assert property (@(posedge clk) !off_edge || wready_q == $past(wready_q));
  bvalid_held: assert property (@(posedge clk) !off_edge || bvalid_q == $past(bvalid_q));
  bresp_held: assert property (@(posedge clk) !off_edge || bresp_q == $past(bresp_q));
  arready_held: assert property (@(posedge clk) !off_edge || arready_q == $past(arready_q));
  rvalid_held: assert property (@(posedge clk) !off_edge || rvalid_q == $past(rvalid_q));
  rresp_held: assert property (@(posedge clk) !off_edge || rresp_q == $past(rresp_q));
  rdata_held: assert property (@(posedge clk) !off_edge || rdata_q == $past(rdata_q));
  irq_held: assert property (@(posedge clk) !off_edge || irq_q == $past(irq_q));

endmodule

bind che_regs che_regs_axi_multicycle #(.NUM_REGS(NUM_REGS)) u_axi_multicycle (.*);
