// Uplink long scrambling code generator, four chips a cycle.
module che_longcode
  import che_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       load,
  input  logic [LFSR_BITS-1:0]       load_x,
  input  logic [LFSR_BITS-1:0]       load_y,
  output logic [LFSR_BITS-1:0]       state_x,
  output logic [LFSR_BITS-1:0]       state_y,
  output logic [CHIPS_PER_CYCLE-1:0] code_i,
  output logic [CHIPS_PER_CYCLE-1:0] code_q
);

  logic [LFSR_BITS-1:0] x_q;
  logic [LFSR_BITS-1:0] y_q;
  logic [LFSR_BITS-1:0] x_next;
  logic [LFSR_BITS-1:0] y_next;
  logic [CHIPS_PER_CYCLE-1:0] code_i_q;
  logic [CHIPS_PER_CYCLE-1:0] code_q_q;
  logic [CHIPS_PER_CYCLE-1:0] chip_i;
  logic [CHIPS_PER_CYCLE-1:0] chip_q;

  // SEQUENCE STEP
  always_comb begin
    x_next = x_q;
    y_next = y_q;
    for (int step = 0; step < CHIPS_PER_CYCLE; step++) begin
      x_next = x_step(x_next);
      y_next = y_step(y_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_q <= '0;
      y_q <= '0;
    end else if (load) begin
      x_q <= load_x;
      y_q <= load_y;
    end else begin
      x_q <= x_next;
      y_q <= y_next;
    end
  end

  // CODE CHIPS
  // The state is always at an even chip, so chips 2t and 2t+1 share the masked bit of the second sequence.
  always_comb begin
    for (int chip = 0; chip < CHIPS_PER_CYCLE; chip++) begin
      int pair;
      pair = chip - chip % 2;
      chip_i[chip] = x_q[chip] ^ y_q[chip];
      chip_q[chip] = x_q[chip] ^ y_q[chip] ^ 1'(chip % 2)
                   ^ x_q[pair+4] ^ x_q[pair+7] ^ x_q[pair+18] ^ y_q[pair+4] ^ y_q[pair+6] ^ y_q[pair+17];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_i_q <= '0;
      code_q_q <= '0;
    end else begin
      code_i_q <= chip_i;
      code_q_q <= chip_q;
    end
  end

  assign state_x = x_q;
  assign state_y = y_q;
  assign code_i = code_i_q;
  assign code_q = code_q_q;

endmodule
