// Pilot estimates, symbol decisions across delays and refined estimates.
module che_combiner
  import che_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // PASS START
  input  logic                                 pass_start,
  input  logic [3:0]                           pass_slot,
  input  logic [1:0]                           pass_format,
  input  logic [SLOTS_PER_FRAME*32-1:0]        pilot,

  // SYMBOLS
  input  logic                                 sym_valid,
  input  logic [3:0]                           sym_index,
  input  logic [NUM_DELAYS*SYMBOL_BITS-1:0]    sym_i,
  input  logic [NUM_DELAYS*SYMBOL_BITS-1:0]    sym_q,

  // ESTIMATES
  output logic                                 est_valid,
  output logic [3:0]                           est_delay,
  output logic [ESTIMATE_BITS-1:0]             est_i,
  output logic [ESTIMATE_BITS-1:0]             est_q
);

  localparam int ROUND = NUM_DELAYS;
  localparam int SPLIT = 7;
  localparam int PARTIAL_BITS = PILOT_BITS + SPLIT;
  localparam int DOT_BITS = PARTIAL_BITS + 1;
  localparam int DECISION_BITS = PILOT_BITS + SYMBOL_BITS + 1 + DELAY_BITS;
  localparam int REFINE_BITS = ESTIMATE_BITS;
  localparam int SUM_BITS = PILOT_BITS + 1;
  localparam logic [ESTIMATE_BITS-1:0] EST_MAX = {1'b0, {(ESTIMATE_BITS - 1){1'b1}}};
  localparam logic [ESTIMATE_BITS-1:0] EST_MIN = {1'b1, {(ESTIMATE_BITS - 1){1'b0}}};
  // Cycles of a decision symbol: low and high partial products in the first two rounds, the decision at
  // DECISION_CYCLE and the refinement in the fourth round
  localparam int DOT_FIRST_CYCLE = 3;
  localparam int DECISION_CYCLE = DOT_FIRST_CYCLE + 2 * ROUND;
  localparam int REFINE_CYCLE = 3 * ROUND;
  localparam int LAST_CYCLE = 4 * ROUND - 1;

  // SLOT FORMAT AND PILOT BITS
  // The next pass starts after symbol 8 of the current one, and symbol 9 is a TPC symbol in every format,
  // so the format and pilot bits are taken at the pass start. The pilot bits are selected one cycle later
  // by a one-hot slot register, well before the first symbol, which keeps a decoder out of the wide
  // selection from the pilot registers.
  logic [SLOTS_PER_FRAME-1:0] slot_select_q;
  logic [1:0]                 format_q;
  logic                       pilot_load_q;
  logic [31:0]                slot_pilot;
  logic [7:0]                 pilot_q;
  logic [1:0]                 kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_select_q <= '0;
      format_q <= '0;
      pilot_load_q <= 1'b0;
    end else begin
      pilot_load_q <= pass_start;
      if (pass_start) begin
        slot_select_q <= SLOTS_PER_FRAME'(1 << pass_slot);
        format_q <= pass_format;
      end
    end
  end

  always_comb begin
    slot_pilot = '0;
    for (int slot = 0; slot < SLOTS_PER_FRAME; slot++) begin
      slot_pilot |= pilot[32*slot +: 32] & {32{slot_select_q[slot]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_q <= '0;
    end else if (pilot_load_q) begin
      pilot_q <= slot_pilot[8*format_q +: 8];
    end
  end

  assign kind = symbol_kind(format_q, sym_index);

  // SEQUENCE
  // A pilot symbol takes one round of sixteen cycles, a TFCI or TPC symbol four, which fills the time to
  // the next symbol. FBI symbols are not captured. Capture is cycle 0 of the first round.
  logic                         capture;
  logic                         active_q;
  logic [5:0]                   cycle_q;
  logic                         span_end;
  logic                         op_capture_q;
  logic                         op_pilot_q;
  logic                         op_first_q;
  logic                         op_sign_q;
  logic                         op_last_q;
  logic                         refine_round;
  logic                         combiner_enable;

  // The symbol index stands still for a whole symbol before its strobe, so the operation of the next symbol
  // is decoded while the combiner is idle or in the last cycle of a span, and the strobe finds it registered.
  assign span_end = active_q && cycle_q == (op_pilot_q ? 6'(ROUND - 1) : 6'(LAST_CYCLE));
  assign capture = sym_valid && op_capture_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_capture_q <= 1'b0;
      op_pilot_q <= 1'b0;
      op_first_q <= 1'b0;
      op_sign_q <= 1'b0;
      op_last_q <= 1'b0;
    end else if (!active_q || span_end) begin
      op_capture_q <= kind != 2'd2;
      op_pilot_q <= kind == 2'd0;
      op_first_q <= sym_index == 4'd0;
      op_sign_q <= pilot_q[sym_index[2:0]];
      op_last_q <= sym_index == 4'(SYMBOLS_PER_SLOT - 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      cycle_q <= '0;
    end else if (capture) begin
      active_q <= 1'b1;
      cycle_q <= 6'd1;
    end else if (active_q) begin
      cycle_q <= cycle_q + 1'b1;
      if (span_end) active_q <= 1'b0;
    end
  end

  assign refine_round = active_q && cycle_q >= 6'(REFINE_CYCLE);
  assign combiner_enable = capture || active_q;

  logic combiner_clk;

  che_clock_gate u_gate_combiner (
    .clk         (clk),
    .enable      (combiner_enable),
    .test_enable (scan_en),
    .gated_clk   (combiner_clk)
  );

  // ROTATING STORES
  // Symbol buffer, pilot estimates and refinement sums rotate by one delay in every enabled cycle. Every
  // enabled span is a whole number of rounds, so delay j is at the head in cycle j of each round.
  logic [ROUND-1:0][SYMBOL_BITS-1:0] symbol_i_q;
  logic [ROUND-1:0][SYMBOL_BITS-1:0] symbol_q_q;
  logic [ROUND-1:0][PILOT_BITS-1:0]  pilot_i_q;
  logic [ROUND-1:0][PILOT_BITS-1:0]  pilot_q_q;
  logic [ROUND-1:0][REFINE_BITS-1:0] refine_i_q;
  logic [ROUND-1:0][REFINE_BITS-1:0] refine_q_q;
  logic signed [SYMBOL_BITS-1:0] head_i;
  logic signed [SYMBOL_BITS-1:0] head_q;
  logic signed [SYMBOL_BITS-1:0] stored_i;
  logic signed [SYMBOL_BITS-1:0] stored_q;
  logic signed [PILOT_BITS-1:0]  pilot_i_head;
  logic signed [PILOT_BITS-1:0]  pilot_q_head;
  logic signed [REFINE_BITS-1:0] refine_i_head;
  logic signed [REFINE_BITS-1:0] refine_q_head;
  logic signed [PILOT_BITS-1:0]  pilot_i_next;
  logic signed [PILOT_BITS-1:0]  pilot_q_next;
  logic signed [REFINE_BITS-1:0] refine_i_next;
  logic signed [REFINE_BITS-1:0] refine_q_next;
  logic                          negative_q;

  // Delay 0 is taken straight from the array in the capture cycle. An FBI strobe comes while the combiner is
  // idle and its clock is stopped, so behind the clock gate every strobe is a capture, and the strobe itself
  // selects, which keeps the decode of the index out of the arithmetic. The refinement round never meets a
  // strobe and reads the stored symbol.
  assign head_i = sym_valid ? signed'(sym_i[0 +: SYMBOL_BITS]) : signed'(symbol_i_q[0]);
  assign head_q = sym_valid ? signed'(sym_q[0 +: SYMBOL_BITS]) : signed'(symbol_q_q[0]);
  assign stored_i = signed'(symbol_i_q[0]);
  assign stored_q = signed'(symbol_q_q[0]);
  assign pilot_i_head = signed'(pilot_i_q[0]);
  assign pilot_q_head = signed'(pilot_q_q[0]);
  assign refine_i_head = signed'(refine_i_q[0]);
  assign refine_q_head = signed'(refine_q_q[0]);

  // PILOT ESTIMATES
  // A pilot symbol spans exactly its first round, so behind the clock gate the operation bits alone select
  // the pilot update and the clearing of the refinement sums. A negated term is the inverted term plus a
  // carry in. The update is formed both for the symbol from the array and for the stored one, and the
  // strobe and the first symbol of a slot choose after the adders, where the fanout of each select runs
  // beside them.
  logic signed [PILOT_BITS-1:0] array_i_term;
  logic signed [PILOT_BITS-1:0] array_q_term;
  logic signed [PILOT_BITS-1:0] stored_i_term;
  logic signed [PILOT_BITS-1:0] stored_q_term;

  assign array_i_term = PILOT_BITS'(signed'(sym_i[0 +: SYMBOL_BITS])) ^ {PILOT_BITS{op_sign_q}};
  assign array_q_term = PILOT_BITS'(signed'(sym_q[0 +: SYMBOL_BITS])) ^ {PILOT_BITS{op_sign_q}};
  assign stored_i_term = PILOT_BITS'(stored_i) ^ {PILOT_BITS{op_sign_q}};
  assign stored_q_term = PILOT_BITS'(stored_q) ^ {PILOT_BITS{op_sign_q}};

  always_comb begin
    pilot_i_next = pilot_i_head;
    pilot_q_next = pilot_q_head;
    if (op_pilot_q && op_first_q) begin
      pilot_i_next = (sym_valid ? array_i_term : stored_i_term) + PILOT_BITS'(op_sign_q);
      pilot_q_next = (sym_valid ? array_q_term : stored_q_term) + PILOT_BITS'(op_sign_q);
    end else if (op_pilot_q && sym_valid) begin
      pilot_i_next = pilot_i_head + array_i_term + PILOT_BITS'(op_sign_q);
      pilot_q_next = pilot_q_head + array_q_term + PILOT_BITS'(op_sign_q);
    end else if (op_pilot_q) begin
      pilot_i_next = pilot_i_head + stored_i_term + PILOT_BITS'(op_sign_q);
      pilot_q_next = pilot_q_head + stored_q_term + PILOT_BITS'(op_sign_q);
    end
  end

  // REFINEMENT
  // The sums of the decided symbols are cleared in the first round of symbol 0. Both the sum and the
  // difference are formed, and the decision picks one after the adders.
  always_comb begin
    refine_i_next = refine_i_head;
    refine_q_next = refine_q_head;
    if (op_first_q) begin
      refine_i_next = '0;
      refine_q_next = '0;
    end else if (refine_round && negative_q) begin
      refine_i_next = refine_i_head - REFINE_BITS'(stored_i);
      refine_q_next = refine_q_head - REFINE_BITS'(stored_q);
    end else if (refine_round) begin
      refine_i_next = refine_i_head + REFINE_BITS'(stored_i);
      refine_q_next = refine_q_head + REFINE_BITS'(stored_q);
    end
  end

  // The capture loads delay 0 at the tail, because it is at the head in the capture cycle itself.
  always_ff @(posedge combiner_clk) begin
    if (capture) begin
      symbol_i_q <= {sym_i[0 +: SYMBOL_BITS], sym_i[NUM_DELAYS*SYMBOL_BITS-1:SYMBOL_BITS]};
      symbol_q_q <= {sym_q[0 +: SYMBOL_BITS], sym_q[NUM_DELAYS*SYMBOL_BITS-1:SYMBOL_BITS]};
    end else begin
      symbol_i_q <= {symbol_i_q[0], symbol_i_q[ROUND-1:1]};
      symbol_q_q <= {symbol_q_q[0], symbol_q_q[ROUND-1:1]};
    end
    pilot_i_q <= {pilot_i_next, pilot_i_q[ROUND-1:1]};
    pilot_q_q <= {pilot_q_next, pilot_q_q[ROUND-1:1]};
    refine_i_q <= {refine_i_next, refine_i_q[ROUND-1:1]};
    refine_q_q <= {refine_q_next, refine_q_q[ROUND-1:1]};
  end

  // DECISION
  // u = sum over delays of PI yI + PQ yQ. The symbol parts are split at bit 7: the first round multiplies
  // by the unsigned low parts, the second by the signed high parts, which are weighted by 128 in the sum.
  // The factor is registered before the product, which then takes PI and PQ of the same delay from the tail
  // of the rotation, and the dot product is registered with its weight applied.
  logic                            high_round;
  logic signed [SPLIT:0]           factor_i;
  logic signed [SPLIT:0]           factor_q;
  logic signed [SPLIT:0]           factor_i_q;
  logic signed [SPLIT:0]           factor_q_q;
  logic                            factor_high_q;
  logic signed [PARTIAL_BITS-1:0]  partial_i_q;
  logic signed [PARTIAL_BITS-1:0]  partial_q_q;
  logic                            partial_high_q;
  logic signed [DOT_BITS-1:0]      dot;
  logic signed [DECISION_BITS-1:0] dot_q;
  logic signed [DECISION_BITS-1:0] decision_q;

  assign high_round = active_q && cycle_q >= 6'(ROUND) && cycle_q < 6'(2 * ROUND);
  assign factor_i = high_round ? signed'({head_i[SYMBOL_BITS-1], head_i[SYMBOL_BITS-1:SPLIT]})
                               : signed'({1'b0, head_i[SPLIT-1:0]});
  assign factor_q = high_round ? signed'({head_q[SYMBOL_BITS-1], head_q[SYMBOL_BITS-1:SPLIT]})
                               : signed'({1'b0, head_q[SPLIT-1:0]});
  assign dot = DOT_BITS'(partial_i_q) + DOT_BITS'(partial_q_q);

  always_ff @(posedge combiner_clk) begin
    factor_i_q <= factor_i;
    factor_q_q <= factor_q;
    factor_high_q <= high_round;
    partial_i_q <= PARTIAL_BITS'(signed'(pilot_i_q[ROUND-1])) * PARTIAL_BITS'(factor_i_q);
    partial_q_q <= PARTIAL_BITS'(signed'(pilot_q_q[ROUND-1])) * PARTIAL_BITS'(factor_q_q);
    partial_high_q <= factor_high_q;
    dot_q <= partial_high_q ? DECISION_BITS'(dot) <<< SPLIT : DECISION_BITS'(dot);
    if (cycle_q == 6'(DOT_FIRST_CYCLE)) begin
      decision_q <= dot_q;
    end else begin
      decision_q <= decision_q + dot_q;
    end
    if (cycle_q == 6'(DECISION_CYCLE)) begin
      negative_q <= decision_q[DECISION_BITS-1];
    end
  end

  // ESTIMATES
  // In the refinement round of the last symbol the tail of the rotation holds delay j one cycle after
  // delay j was at the head. The sum is registered before the saturation, because the estimate registers
  // sit by the post-processor.
  logic                         est_load_q;
  logic [3:0]                   est_load_delay_q;
  logic                         sum_valid_q;
  logic [3:0]                   sum_delay_q;
  logic [SUM_BITS-1:0]          sum_i_q;
  logic [SUM_BITS-1:0]          sum_q_q;
  logic                         est_valid_q;
  logic [3:0]                   est_delay_q;
  logic [ESTIMATE_BITS-1:0]     est_i_q;
  logic [ESTIMATE_BITS-1:0]     est_q_q;

  function automatic logic [ESTIMATE_BITS-1:0] saturate(input logic signed [SUM_BITS-1:0] value);
    logic overflow;
    overflow = value[SUM_BITS-1:ESTIMATE_BITS-1] != {(SUM_BITS - ESTIMATE_BITS + 1){value[SUM_BITS-1]}};
    if (overflow) begin
      return value[SUM_BITS-1] ? EST_MIN : EST_MAX;
    end
    return value[ESTIMATE_BITS-1:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_load_q <= 1'b0;
      est_load_delay_q <= '0;
      sum_valid_q <= 1'b0;
      sum_delay_q <= '0;
      sum_i_q <= '0;
      sum_q_q <= '0;
      est_valid_q <= 1'b0;
      est_delay_q <= '0;
      est_i_q <= '0;
      est_q_q <= '0;
    end else begin
      est_load_q <= refine_round && op_last_q;
      est_load_delay_q <= cycle_q[3:0];
      sum_valid_q <= est_load_q;
      if (est_load_q) begin
        sum_delay_q <= est_load_delay_q;
        sum_i_q <= SUM_BITS'(signed'(pilot_i_q[ROUND-1])) + SUM_BITS'(signed'(refine_i_q[ROUND-1]));
        sum_q_q <= SUM_BITS'(signed'(pilot_q_q[ROUND-1])) + SUM_BITS'(signed'(refine_q_q[ROUND-1]));
      end
      est_valid_q <= sum_valid_q;
      if (sum_valid_q) begin
        est_delay_q <= sum_delay_q;
        est_i_q <= saturate(sum_i_q);
        est_q_q <= saturate(sum_q_q);
      end
    end
  end

  assign est_valid = est_valid_q;
  assign est_delay = est_delay_q;
  assign est_i = est_i_q;
  assign est_q = est_q_q;

  // ASSERTIONS
  strobe_when_idle: assert property (@(posedge clk) !(sym_valid && active_q));

endmodule
