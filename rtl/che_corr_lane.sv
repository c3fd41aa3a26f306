// One delay of the correlator array: chip products, adder tree and symbol accumulator.
module che_corr_lane
  import che_pkg::*;
(
  input  logic                                       clk,
  input  logic [CHIPS_PER_CYCLE*SAMPLE_SUM_BITS-1:0] sample_sum,   // xI + xQ + 16 of chip j at [5j +: 5]
  input  logic [CHIPS_PER_CYCLE*SAMPLE_SUM_BITS-1:0] sample_diff,  // xQ - xI + 16 of chip j at [5j +: 5]
  input  logic [CHIPS_PER_CYCLE-1:0]                 code_i,
  input  logic [CHIPS_PER_CYCLE-1:0]                 code_q,
  input  logic                                       first,        // first cycle of a symbol
  output logic [SYMBOL_BITS-1:0]                     sym_i,
  output logic [SYMBOL_BITS-1:0]                     sym_q
);

  localparam int CHIP_SUM_BITS = SAMPLE_SUM_BITS + 3;
  // Each of the four terms carries an offset of 16, so a symbol of 64 cycles carries 4096.
  localparam logic [SYMBOL_BITS-1:0] SYMBOL_OFFSET = SYMBOL_BITS'(CHIPS_PER_SYMBOL * (1 << (SAMPLE_SUM_BITS - 1)));

  logic [CHIP_SUM_BITS-1:0] chip_sum_i;
  logic [CHIP_SUM_BITS-1:0] chip_sum_q;
  logic [CHIP_SUM_BITS-1:0] sum_i_q;
  logic [CHIP_SUM_BITS-1:0] sum_q_q;
  logic [SYMBOL_BITS-1:0]   acc_i_q;
  logic [SYMBOL_BITS-1:0]   acc_q_q;
  logic                     first_q;

  // CHIP PRODUCTS
  // With x = xI + j xQ and the code chip C = (1 - 2 cI) + j (1 - 2 cQ), the symbol takes -j x conj(C). Its I
  // part is +-(xQ - xI) or +-(xI + xQ), and its Q part the other one of the two, so each is a selection and a
  // negation. The sum and difference come in offset binary, where a negation is an inversion plus one, and
  // the ones of all four chips are added in the tree.
  always_comb begin
    chip_sum_i = '0;
    chip_sum_q = '0;
    for (int chip = 0; chip < CHIPS_PER_CYCLE; chip++) begin
      logic swap;
      logic negate_i;
      logic negate_q;
      logic [SAMPLE_SUM_BITS-1:0] sum;
      logic [SAMPLE_SUM_BITS-1:0] diff;
      logic [SAMPLE_SUM_BITS-1:0] term_i;
      logic [SAMPLE_SUM_BITS-1:0] term_q;
      swap = code_i[chip] ^ code_q[chip];
      negate_i = code_i[chip];
      negate_q = !code_q[chip];
      sum = sample_sum[SAMPLE_SUM_BITS*chip +: SAMPLE_SUM_BITS];
      diff = sample_diff[SAMPLE_SUM_BITS*chip +: SAMPLE_SUM_BITS];
      term_i = (swap ? sum : diff) ^ {SAMPLE_SUM_BITS{negate_i}};
      term_q = (swap ? diff : sum) ^ {SAMPLE_SUM_BITS{negate_q}};
      chip_sum_i = chip_sum_i + CHIP_SUM_BITS'(term_i) + CHIP_SUM_BITS'(negate_i);
      chip_sum_q = chip_sum_q + CHIP_SUM_BITS'(term_q) + CHIP_SUM_BITS'(negate_q);
    end
  end

  // ADDER TREE REGISTER
  always_ff @(posedge clk) begin
    sum_i_q <= chip_sum_i;
    sum_q_q <= chip_sum_q;
    first_q <= first;
  end

  // SYMBOL ACCUMULATOR
  // Starting from minus the offset needs no adder, because the first chip sum is below 4096.
  always_ff @(posedge clk) begin
    if (first_q) begin
      acc_i_q <= SYMBOL_BITS'(sum_i_q) - SYMBOL_OFFSET;
      acc_q_q <= SYMBOL_BITS'(sum_q_q) - SYMBOL_OFFSET;
    end else begin
      acc_i_q <= acc_i_q + SYMBOL_BITS'(sum_i_q);
      acc_q_q <= acc_q_q + SYMBOL_BITS'(sum_q_q);
    end
  end

  assign sym_i = acc_i_q;
  assign sym_q = acc_q_q;

endmodule
