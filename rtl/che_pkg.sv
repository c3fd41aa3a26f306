// Sizes, formats and long-code constants shared by the channel estimator units.
package che_pkg;

  // ARRAY
  localparam int CHIPS_PER_CYCLE = 4;
  localparam int NUM_DELAYS = 16;
  localparam int DELAY_BITS = 4;
  localparam int NUM_USERS = 128;
  localparam int USER_BITS = 7;
  localparam int SYMBOLS_PER_SLOT = 10;
  localparam int CHIPS_PER_SYMBOL = 256;
  localparam int CHIPS_PER_SLOT = 2560;
  localparam int SLOTS_PER_FRAME = 15;
  localparam int CYCLES_PER_SYMBOL = CHIPS_PER_SYMBOL / CHIPS_PER_CYCLE;

  // SAMPLE RING
  localparam int HALF_CHIPS_PER_WORD = 8;
  localparam int WORDS_PER_SLOT = 640;
  localparam int WORDS_PER_FRAME = 9600;
  localparam int RING_WORDS = 1536;
  localparam int RING_BITS = 11;
  localparam int WORDS_PER_PASS = 643;
  localparam int FRAME_HALF_CHIPS = 76800;

  // WIDTHS
  localparam int SAMPLE_BITS = 4;
  localparam int SAMPLE_SUM_BITS = SAMPLE_BITS + 1;
  localparam int SYMBOL_BITS = 14;
  localparam int PILOT_BITS = 17;
  localparam int ESTIMATE_BITS = 16;
  localparam int WEIGHT_BITS = 12;
  localparam int FILTER_BITS = 30;
  localparam int TAP_BITS = 12;
  localparam int LFSR_BITS = 25;

  // SLOT FORMATS
  function automatic int pilot_count(input logic [1:0] slot_format);
    case (slot_format)
      2'd0: pilot_count = 6;
      2'd1: pilot_count = 8;
      2'd2: pilot_count = 5;
      default: pilot_count = 7;
    endcase
  endfunction

  // Symbol kinds: 0 pilot, 1 TFCI, 2 FBI, 3 TPC
  function automatic logic [1:0] symbol_kind(input logic [1:0] slot_format, input logic [3:0] symbol);
    logic [1:0] kind;
    kind = 2'd3;
    case (slot_format)
      2'd0: kind = (symbol < 6) ? 2'd0 : (symbol < 8) ? 2'd1 : 2'd3;
      2'd1: kind = (symbol < 8) ? 2'd0 : 2'd3;
      2'd2: kind = (symbol < 5) ? 2'd0 : (symbol < 7) ? 2'd1 : (symbol < 8) ? 2'd2 : 2'd3;
      default: kind = (symbol < 7) ? 2'd0 : (symbol < 8) ? 2'd2 : 2'd3;
    endcase
    return kind;
  endfunction

  // LONG CODE SEQUENCES
  function automatic logic [LFSR_BITS-1:0] x_step(input logic [LFSR_BITS-1:0] state);
    return {state[3] ^ state[0], state[LFSR_BITS-1:1]};
  endfunction

  function automatic logic [LFSR_BITS-1:0] y_step(input logic [LFSR_BITS-1:0] state);
    return {state[3] ^ state[2] ^ state[1] ^ state[0], state[LFSR_BITS-1:1]};
  endfunction

  function automatic logic [LFSR_BITS-1:0] x_start(input logic [23:0] code_number);
    return {1'b1, code_number};
  endfunction

  localparam logic [LFSR_BITS-1:0] Y_START = '1;

  // Column j of a jump matrix is the state reached from the unit vector j after CHIPS_PER_SLOT steps.
  function automatic logic [LFSR_BITS*LFSR_BITS-1:0] x_jump_columns();
    logic [LFSR_BITS*LFSR_BITS-1:0] columns;
    logic [LFSR_BITS-1:0] state;
    for (int j = 0; j < LFSR_BITS; j++) begin
      state = '0;
      state[j] = 1'b1;
      for (int step = 0; step < CHIPS_PER_SLOT; step++) state = x_step(state);
      columns[j*LFSR_BITS +: LFSR_BITS] = state;
    end
    return columns;
  endfunction

  function automatic logic [LFSR_BITS*LFSR_BITS-1:0] y_jump_columns();
    logic [LFSR_BITS*LFSR_BITS-1:0] columns;
    logic [LFSR_BITS-1:0] state;
    for (int j = 0; j < LFSR_BITS; j++) begin
      state = '0;
      state[j] = 1'b1;
      for (int step = 0; step < CHIPS_PER_SLOT; step++) state = y_step(state);
      columns[j*LFSR_BITS +: LFSR_BITS] = state;
    end
    return columns;
  endfunction

  localparam logic [LFSR_BITS*LFSR_BITS-1:0] X_JUMP = x_jump_columns();
  localparam logic [LFSR_BITS*LFSR_BITS-1:0] Y_JUMP = y_jump_columns();

  function automatic logic [LFSR_BITS-1:0] apply_jump(input logic [LFSR_BITS*LFSR_BITS-1:0] columns,
                                                     input logic [LFSR_BITS-1:0] state);
    logic [LFSR_BITS-1:0] result;
    result = '0;
    for (int j = 0; j < LFSR_BITS; j++) begin
      if (state[j]) result = result ^ columns[j*LFSR_BITS +: LFSR_BITS];
    end
    return result;
  endfunction

endpackage
