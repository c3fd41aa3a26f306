// Output FIFO and east port registers of the tap stream.
module che_tap_out (
  input  logic        clk,
  input  logic        rst_n,

  // PACKETS
  input  logic        pkt_valid,
  output logic        pkt_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] pkt_data,     // [31:25] and [63:57] are zero in every beat
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pkt_last,
  output logic [4:0]  fifo_free,

  // TAP PORT
  output logic        tap_valid,
  input  logic        tap_ready,
  output logic [63:0] tap_data,
  output logic        tap_last
);

  localparam int FIFO_BEATS = 18;
  localparam int PAYLOAD_BITS = 50;

  // FIFO
  // Only the bits that a header or a tap beat can set are stored. The header fields fall within the bit
  // ranges of the tap fields.
  logic [PAYLOAD_BITS:0] entry_q [FIFO_BEATS];
  logic [4:0]            write_q;
  logic [4:0]            read_q;
  logic [4:0]            count_q;
  logic                  push;
  logic                  pop;
  logic                  load;

  assign pkt_ready = (count_q != 5'(FIFO_BEATS));
  assign fifo_free = 5'(FIFO_BEATS) - count_q;
  assign push = pkt_valid && pkt_ready;
  assign load = !tap_valid || tap_ready;
  assign pop = load && (count_q != 5'd0);

  always_ff @(posedge clk) begin
    if (push) entry_q[write_q] <= {pkt_last, pkt_data[56:32], pkt_data[24:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 5'd0;
      read_q <= 5'd0;
      count_q <= 5'd0;
    end else begin
      if (push) write_q <= (write_q == 5'(FIFO_BEATS - 1)) ? 5'd0 : write_q + 5'd1;
      if (pop) read_q <= (read_q == 5'(FIFO_BEATS - 1)) ? 5'd0 : read_q + 5'd1;
      if (push && !pop) count_q <= count_q + 5'd1;
      if (!push && pop) count_q <= count_q - 5'd1;
    end
  end

  // PORT REGISTERS
  logic                    tap_valid_q;
  logic                    tap_last_q;
  logic [PAYLOAD_BITS-1:0] tap_payload_q;
  logic [PAYLOAD_BITS:0]   head;

  assign head = entry_q[read_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid_q <= 1'b0;
      tap_last_q <= 1'b0;
    end else if (load) begin
      tap_valid_q <= (count_q != 5'd0);
      tap_last_q <= (count_q != 5'd0) && head[PAYLOAD_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) tap_payload_q <= head[PAYLOAD_BITS-1:0];
  end

  assign tap_valid = tap_valid_q;
  assign tap_last = tap_last_q;
  assign tap_data = {7'd0, tap_payload_q[49:25], 7'd0, tap_payload_q[24:0]};

  // ASSERTIONS
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) count_q <= 5'(FIFO_BEATS));
  /* verilator lint_on SYNCASYNCNET */

endmodule
