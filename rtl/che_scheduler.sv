// User table, slot completion, pending set and round-robin dispatch.
module che_scheduler
  import che_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  table_we,
  input  logic [USER_BITS-1:0]  table_user,
  input  logic                  table_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]           table_tau,    // half-chips, only whole words are used
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                  run,

  input  logic                  word_valid,
  input  logic [9:0]            word_q,
  input  logic [3:0]            word_k,
  input  logic [RING_BITS-1:0]  word_ring,
  input  logic                  word_contiguous,
  input  logic                  position_lost,

  output logic                  disp_valid,
  input  logic                  disp_ready,
  output logic [USER_BITS-1:0]  disp_user,
  output logic [3:0]            disp_slot,
  output logic [RING_BITS-1:0]  disp_ring_start,

  output logic [7:0]            drop_inc,
  output logic [8:0]            incomplete_inc
);

  localparam int FRAME_WORD_BITS = 14;

  // Adder tree over 16 bits
  function automatic logic [4:0] popcount16(input logic [15:0] bits);
    logic [1:0] pairs [8];
    logic [2:0] quads [4];
    logic [3:0] octets [2];
    for (int i = 0; i < 8; i++) pairs[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    for (int i = 0; i < 4; i++) quads[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
    for (int i = 0; i < 2; i++) octets[i] = 4'(quads[2*i]) + 4'(quads[2*i+1]);
    return 5'(octets[0]) + 5'(octets[1]);
  endfunction

  // Lowest set bit as a binary tree, the lower half winning at every node
  function automatic logic [USER_BITS:0] first_set(input logic [NUM_USERS-1:0] bits);
    logic [NUM_USERS-1:0] found;
    logic [USER_BITS-1:0] index [NUM_USERS];
    for (int i = 0; i < NUM_USERS; i++) begin
      found[i] = bits[i];
      index[i] = '0;
    end
    for (int level = 0; level < USER_BITS; level++) begin
      for (int i = 0; i < (NUM_USERS >> (level + 1)); i++) begin
        index[i] = found[2*i] ? index[2*i] : (index[2*i+1] | USER_BITS'(1 << level));
        found[i] = found[2*i] || found[2*i+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // TABLE ENTRY PIPELINE
  // The completion word E0 = (floor(tau/8) + 642) mod 9600 is split into e = E0 mod 640 and f = E0 / 640
  // over two cycles before the entry is written.
  logic                       entry_stage_q;
  logic [USER_BITS-1:0]       entry_user_q;
  logic                       entry_enable_q;
  logic [FRAME_WORD_BITS-1:0] entry_word_q;
  logic [FRAME_WORD_BITS-1:0] entry_word_sum;

  assign entry_word_sum = FRAME_WORD_BITS'(table_tau[16:3]) + FRAME_WORD_BITS'(WORDS_PER_PASS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_stage_q <= 1'b0;
      entry_user_q <= '0;
      entry_enable_q <= 1'b0;
      entry_word_q <= '0;
    end else begin
      entry_stage_q <= table_we;
      if (table_we) begin
        entry_user_q <= table_user;
        entry_enable_q <= table_enable;
        if (entry_word_sum >= FRAME_WORD_BITS'(WORDS_PER_FRAME)) begin
          entry_word_q <= entry_word_sum - FRAME_WORD_BITS'(WORDS_PER_FRAME);
        end else begin
          entry_word_q <= entry_word_sum;
        end
      end
    end
  end

  logic [3:0] entry_slot;
  logic [9:0] entry_phase;

  always_comb begin
    entry_slot = '0;
    for (int j = 1; j < SLOTS_PER_FRAME; j++) begin
      if (entry_word_q >= FRAME_WORD_BITS'(j * WORDS_PER_SLOT)) entry_slot = 4'(j);
    end
    entry_phase = 10'(entry_word_q - FRAME_WORD_BITS'(entry_slot) * FRAME_WORD_BITS'(WORDS_PER_SLOT));
  end

  logic                      write_q;
  logic [USER_BITS-1:0]      write_user_q;
  logic                      write_enable_q;
  logic [9:0]                write_phase_q;
  logic [3:0]                write_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      write_user_q <= '0;
      write_enable_q <= 1'b0;
      write_phase_q <= '0;
      write_slot_q <= '0;
    end else begin
      write_q <= entry_stage_q;
      if (entry_stage_q) begin
        write_user_q <= entry_user_q;
        write_enable_q <= entry_enable_q;
        write_phase_q <= entry_phase;
        write_slot_q <= entry_slot;
      end
    end
  end

  // USER TABLE
  logic table_clk;

  che_clock_gate u_gate_table (
    .clk(clk),
    .enable(write_q),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  logic [NUM_USERS-1:0] user_enable_q;
  logic [9:0]           user_phase_q [NUM_USERS];  // e
  logic [3:0]           user_slot_q [NUM_USERS];   // f

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      user_enable_q <= '0;
      for (int u = 0; u < NUM_USERS; u++) begin
        user_phase_q[u] <= '0;
        user_slot_q[u] <= '0;
      end
    end else begin
      for (int u = 0; u < NUM_USERS; u++) begin
        if (write_q && write_user_q == USER_BITS'(u)) begin
          user_enable_q[u] <= write_enable_q;
          user_phase_q[u] <= write_phase_q;
          user_slot_q[u] <= write_slot_q;
        end
      end
    end
  end

  // COMPLETION MATCH
  // The newest word's ring address is kept as ring - 642 - q, which is the ring start of a slot completed
  // at this word when its phase is q, so the dispatch only adds the phase e of the picked user.
  logic [NUM_USERS-1:0]  match_q;
  logic                  match_valid_q;
  logic                  match_contiguous_q;
  logic [9:0]            position_phase_q;
  logic [3:0]            position_slot_q;
  logic [RING_BITS:0]    position_base_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_q <= '0;
      match_valid_q <= 1'b0;
      match_contiguous_q <= 1'b0;
      position_phase_q <= '0;
      position_slot_q <= '0;
      position_base_q <= '0;
    end else begin
      match_valid_q <= word_valid && run;
      if (word_valid) begin
        match_contiguous_q <= word_contiguous;
        position_phase_q <= word_q;
        position_slot_q <= word_k;
        position_base_q <= {1'b0, word_ring} - (RING_BITS+1)'(WORDS_PER_PASS - 1) - (RING_BITS+1)'(word_q);
        for (int u = 0; u < NUM_USERS; u++) begin
          match_q[u] <= run && user_enable_q[u] && user_phase_q[u] == word_q;
        end
      end
    end
  end

  // PENDING SET
  // A picked user leaves the set one cycle after the pick, before the completions of that cycle are
  // entered. A loss of the frame position in the same cycle as a match comes after that match's word, so
  // the matched slots are entered first and then dropped with the rest.
  logic [NUM_USERS-1:0] pending_q;
  logic [NUM_USERS-1:0] pending_next;
  logic [NUM_USERS-1:0] completed;
  logic [NUM_USERS-1:0] event_vector;
  logic [NUM_USERS-1:0] lost_vector;
  logic                 pick_valid_q;
  logic [NUM_USERS-1:0] pick_select_q;    // one-hot picked user

  always_comb begin
    pending_next = pending_q;
    if (pick_valid_q) pending_next = pending_next & ~pick_select_q;

    completed = match_valid_q ? (match_q & user_enable_q) : '0;
    if (match_contiguous_q) begin
      event_vector = pending_next & completed;
      pending_next = pending_next | completed;
    end else begin
      event_vector = completed;
    end

    lost_vector = '0;
    if (position_lost) begin
      lost_vector = pending_next;
      pending_next = '0;
    end

    if (write_q && !write_enable_q) pending_next[write_user_q] = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pending_q <= '0;
    else pending_q <= pending_next;
  end

  // EVENT COUNTS
  // Each 128-bit popcount is split over two cycles at 16-bit groups.
  logic [4:0] event_part_q [8];
  logic [4:0] lost_part_q [8];
  logic       event_is_drop_q;
  logic [7:0] event_sum;
  logic [7:0] lost_sum;
  logic [7:0] drop_inc_q;
  logic [8:0] incomplete_inc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 8; g++) begin
        event_part_q[g] <= '0;
        lost_part_q[g] <= '0;
      end
      event_is_drop_q <= 1'b0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        event_part_q[g] <= popcount16(event_vector[16*g +: 16]);
        lost_part_q[g] <= popcount16(lost_vector[16*g +: 16]);
      end
      event_is_drop_q <= match_contiguous_q;
    end
  end

  always_comb begin
    logic [5:0] event_pair [4];
    logic [5:0] lost_pair [4];
    for (int g = 0; g < 4; g++) begin
      event_pair[g] = 6'(event_part_q[2*g]) + 6'(event_part_q[2*g+1]);
      lost_pair[g] = 6'(lost_part_q[2*g]) + 6'(lost_part_q[2*g+1]);
    end
    event_sum = (8'(event_pair[0]) + 8'(event_pair[1])) + (8'(event_pair[2]) + 8'(event_pair[3]));
    lost_sum = (8'(lost_pair[0]) + 8'(lost_pair[1])) + (8'(lost_pair[2]) + 8'(lost_pair[3]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_inc_q <= '0;
      incomplete_inc_q <= '0;
    end else begin
      drop_inc_q <= event_is_drop_q ? event_sum : '0;
      incomplete_inc_q <= 9'(lost_sum) + (event_is_drop_q ? 9'd0 : 9'(event_sum));
    end
  end

  assign drop_inc = drop_inc_q;
  assign incomplete_inc = incomplete_inc_q;

  // ROUND-ROBIN PICKER
  // The candidate is formed every cycle from the pending set and registered, and a pick takes it one
  // cycle later if it is still pending. One pick is in flight at a time, so a picked user is never picked
  // again before it leaves the set.
  logic [USER_BITS-1:0] last_user_q;
  logic                 read_valid_q;
  logic                 disp_valid_q;
  logic [NUM_USERS-1:0] pending_upper;
  logic [USER_BITS:0]   first_upper;
  logic [USER_BITS:0]   first_any;
  logic                 candidate_valid_q;
  logic [USER_BITS-1:0] candidate_q;
  logic                 pick_fire;

  always_comb begin
    for (int u = 0; u < NUM_USERS; u++) pending_upper[u] = pending_q[u] && USER_BITS'(u) >= last_user_q;
    first_upper = first_set(pending_upper);
    first_any = first_set(pending_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
      candidate_q <= '0;
    end else begin
      candidate_valid_q <= first_any[USER_BITS];
      candidate_q <= first_upper[USER_BITS] ? first_upper[USER_BITS-1:0] : first_any[USER_BITS-1:0];
    end
  end

  // No pick while a word's completions are entered, so the position taken with the pick belongs to the
  // pending set that the pick saw.
  assign pick_fire = candidate_valid_q && pending_q[candidate_q] && disp_ready && !match_valid_q &&
                     !pick_valid_q && !read_valid_q && !disp_valid_q;

  logic [9:0]         pick_position_phase_q;
  logic [3:0]         pick_position_slot_q;
  logic [RING_BITS:0] pick_position_base_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_user_q <= '0;
      pick_valid_q <= 1'b0;
      pick_select_q <= '0;
      pick_position_phase_q <= '0;
      pick_position_slot_q <= '0;
      pick_position_base_q <= '0;
    end else begin
      pick_valid_q <= pick_fire;
      if (pick_fire) begin
        last_user_q <= candidate_q;
        for (int u = 0; u < NUM_USERS; u++) pick_select_q[u] <= candidate_q == USER_BITS'(u);
        pick_position_phase_q <= position_phase_q;
        pick_position_slot_q <= position_slot_q;
        pick_position_base_q <= position_base_q;
      end
    end
  end

  // DISPATCH
  // The table entry of the picked user is read in one cycle and the slot number and ring start are formed
  // in the next. The slot ended (q - e) mod 640 words before the newest word.
  logic [9:0]           picked_phase;
  logic [3:0]           picked_slot;

  always_comb begin
    picked_phase = '0;
    picked_slot = '0;
    for (int u = 0; u < NUM_USERS; u++) begin
      picked_phase = picked_phase | (user_phase_q[u] & {10{pick_select_q[u]}});
      picked_slot = picked_slot | (user_slot_q[u] & {4{pick_select_q[u]}});
    end
  end

  logic [USER_BITS-1:0] read_user_q;
  logic [9:0]           read_phase_q;
  logic [3:0]           read_slot_q;
  logic [9:0]           read_position_phase_q;
  logic [3:0]           read_position_slot_q;
  logic [RING_BITS:0]   read_position_base_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_user_q <= '0;
      read_phase_q <= '0;
      read_slot_q <= '0;
      read_position_phase_q <= '0;
      read_position_slot_q <= '0;
      read_position_base_q <= '0;
    end else begin
      read_valid_q <= pick_valid_q;
      if (pick_valid_q) begin
        read_user_q <= last_user_q;
        read_phase_q <= picked_phase;
        read_slot_q <= picked_slot;
        read_position_phase_q <= pick_position_phase_q;
        read_position_slot_q <= pick_position_slot_q;
        read_position_base_q <= pick_position_base_q;
      end
    end
  end

  logic                 read_wraps;
  logic [RING_BITS:0]   phase_offset;
  logic [RING_BITS:0]   ring_diff;
  logic [RING_BITS-1:0] ring_start;
  logic [4:0]           slot_diff;
  logic [USER_BITS-1:0] disp_user_q;
  logic [3:0]           disp_slot_q;
  logic [RING_BITS-1:0] disp_ring_q;

  always_comb begin
    read_wraps = read_position_phase_q < read_phase_q;

    phase_offset = (RING_BITS+1)'(read_phase_q);
    if (read_wraps) phase_offset = phase_offset - (RING_BITS+1)'(WORDS_PER_SLOT);
    ring_diff = read_position_base_q + phase_offset;
    if (ring_diff[RING_BITS]) ring_diff = ring_diff + (RING_BITS+1)'(RING_WORDS);
    ring_start = ring_diff[RING_BITS-1:0];

    slot_diff = 5'(read_position_slot_q) - 5'(read_slot_q) - 5'(read_wraps);
    if (slot_diff[4]) slot_diff = slot_diff + 5'(SLOTS_PER_FRAME);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_valid_q <= 1'b0;
      disp_user_q <= '0;
      disp_slot_q <= '0;
      disp_ring_q <= '0;
    end else begin
      if (read_valid_q) begin
        disp_valid_q <= 1'b1;
        disp_user_q <= read_user_q;
        disp_slot_q <= slot_diff[3:0];
        disp_ring_q <= ring_start;
      end else if (disp_ready) begin
        disp_valid_q <= 1'b0;
      end
    end
  end

  assign disp_valid = disp_valid_q;
  assign disp_user = disp_user_q;
  assign disp_slot = disp_slot_q;
  assign disp_ring_start = disp_ring_q;

  // CHECKS
  dispatch_slot_range: assert property (@(posedge clk) !disp_valid || disp_slot < 4'(SLOTS_PER_FRAME));
  dispatch_ring_range: assert property (@(posedge clk) !disp_valid || disp_ring_start < RING_BITS'(RING_WORDS));

endmodule
