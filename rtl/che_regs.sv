// AXI4-Lite slave with the register map, event counters and interrupt.
module che_regs
  import che_pkg::*;
(
  input  logic                               clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                               rst_n,      // also sampled by the slave
  /* verilator lint_on SYNCASYNCNET */

  input  logic                               s_axi_aclken,
  input  logic                               s_axi_aresetn,
  input  logic                               s_axi_awvalid,
  output logic                               s_axi_awready,
  input  logic [15:2]                        s_axi_awaddr,
  input  logic                               s_axi_wvalid,
  output logic                               s_axi_wready,
  input  logic [31:0]                        s_axi_wdata,
  input  logic [3:0]                         s_axi_wstrb,
  output logic                               s_axi_bvalid,
  input  logic                               s_axi_bready,
  output logic [1:0]                         s_axi_bresp,
  input  logic                               s_axi_arvalid,
  output logic                               s_axi_arready,
  input  logic [15:2]                        s_axi_araddr,
  output logic                               s_axi_rvalid,
  input  logic                               s_axi_rready,
  output logic [31:0]                        s_axi_rdata,
  output logic [1:0]                         s_axi_rresp,
  output logic                               irq,

  output logic                               run,
  output logic [SLOTS_PER_FRAME*32-1:0]      pilot,
  output logic [8*4*WEIGHT_BITS-1:0]         weights,
  output logic [7:0]                         noise_scale,
  output logic [3:0]                         tap_shift,

  input  logic                               frame_aligned,
  input  logic                               busy,

  input  logic [7:0]                         drop_inc,
  input  logic [8:0]                         incomplete_inc,
  input  logic                               overflow_pulse,
  input  logic                               strobe_error_pulse,
  input  logic                               slot_done,

  output logic                               ctx_req,
  output logic                               ctx_write,
  output logic [USER_BITS-1:0]               ctx_user,
  output logic                               ctx_word,
  output logic                               ctx_half,
  output logic [31:0]                        ctx_wdata,
  input  logic                               ctx_done,
  input  logic                               ctx_error,
  input  logic [31:0]                        ctx_rdata
);

  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] BLOCK_ID = 32'h4348_4531;

  // Word addresses (byte address / 4)
  localparam logic [13:0] ADDR_ID = 14'h000;
  localparam logic [13:0] ADDR_CTRL = 14'h001;
  localparam logic [13:0] ADDR_STATUS = 14'h002;
  localparam logic [13:0] ADDR_IRQ_STATUS = 14'h003;
  localparam logic [13:0] ADDR_IRQ_ENABLE = 14'h004;
  localparam logic [13:0] ADDR_NOISE_SCALE = 14'h005;
  localparam logic [13:0] ADDR_TAP_SHIFT = 14'h006;
  localparam logic [13:0] ADDR_DROP_COUNT = 14'h008;
  localparam logic [13:0] ADDR_OVERFLOW_COUNT = 14'h009;
  localparam logic [13:0] ADDR_STROBE_ERROR_COUNT = 14'h00A;
  localparam logic [13:0] ADDR_INCOMPLETE_COUNT = 14'h00B;
  localparam logic [13:0] ADDR_SLOT_COUNT = 14'h00C;
  localparam logic [13:0] ADDR_PILOT = 14'h010;
  localparam logic [13:0] ADDR_WEIGHT = 14'h020;

  // AXI CLOCK PHASE
  // aclken_q is high in the core cycles that end on an AXI edge, and every slave register loads only then.
  logic aclken_q;

  always_ff @(posedge clk) aclken_q <= s_axi_aclken;

  // CORE RESET SEEN BY THE SLAVE
  logic core_up;

  che_sync u_sync_core_reset (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(core_up)
  );

  // WRITE CHANNELS
  // The slave state has no asynchronous reset. It is cleared on AXI edges while s_axi_aresetn is low.
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic        write_abort_q;      // core reset seen while the write was open
  logic [15:2] write_addr_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strb_q;
  logic        write_done_q;
  logic        write_error_q;

  logic        aw_take;
  logic        w_take;
  logic        b_take;
  logic        aw_held_next;
  logic        w_held_next;
  logic        write_reply;

  assign aw_take = s_axi_awvalid && awready_q;
  assign w_take = s_axi_wvalid && wready_q;
  assign b_take = bvalid_q && s_axi_bready;
  assign aw_held_next = (aw_held_q || aw_take) && !b_take;
  assign w_held_next = (w_held_q || w_take) && !b_take;
  assign write_reply = aw_held_q && w_held_q && !bvalid_q && (write_done_q || write_abort_q);

  always_ff @(posedge clk) begin
    if (aclken_q) begin
      if (aw_take) write_addr_q <= s_axi_awaddr;
      if (w_take) begin
        write_data_q <= s_axi_wdata;
        write_strb_q <= s_axi_wstrb;
      end

      if (!s_axi_aresetn) begin
        awready_q <= 1'b0;
        wready_q <= 1'b0;
        bvalid_q <= 1'b0;
        bresp_q <= RESP_OKAY;
        aw_held_q <= 1'b0;
        w_held_q <= 1'b0;
        write_abort_q <= 1'b0;
      end else begin
        aw_held_q <= aw_held_next;
        w_held_q <= w_held_next;
        awready_q <= !aw_held_next && core_up;
        wready_q <= !w_held_next && core_up;

        if (b_take) begin
          bvalid_q <= 1'b0;
        end else if (write_reply) begin
          bvalid_q <= 1'b1;
          bresp_q <= (write_abort_q || write_error_q) ? RESP_SLVERR : RESP_OKAY;
        end

        if (b_take) write_abort_q <= 1'b0;
        else if (!core_up && (aw_held_next || w_held_next) && !write_done_q) write_abort_q <= 1'b1;
      end
    end
  end

  assign s_axi_awready = awready_q;
  assign s_axi_wready = wready_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = bresp_q;

  // READ CHANNELS
  logic        arready_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic        ar_held_q;
  logic        read_abort_q;
  logic [15:2] read_addr_q;
  logic        read_done_q;
  logic        read_error_q;
  logic [31:0] read_data_q;

  logic        ar_take;
  logic        r_take;
  logic        ar_held_next;
  logic        read_reply;

  assign ar_take = s_axi_arvalid && arready_q;
  assign r_take = rvalid_q && s_axi_rready;
  assign ar_held_next = (ar_held_q || ar_take) && !r_take;
  assign read_reply = ar_held_q && !rvalid_q && (read_done_q || read_abort_q);

  always_ff @(posedge clk) begin
    if (aclken_q) begin
      if (ar_take) read_addr_q <= s_axi_araddr;

      if (!s_axi_aresetn) begin
        arready_q <= 1'b0;
        rvalid_q <= 1'b0;
        rresp_q <= RESP_OKAY;
        rdata_q <= '0;
        ar_held_q <= 1'b0;
        read_abort_q <= 1'b0;
      end else begin
        ar_held_q <= ar_held_next;
        arready_q <= !ar_held_next && core_up;

        if (r_take) begin
          rvalid_q <= 1'b0;
        end else if (read_reply) begin
          rvalid_q <= 1'b1;
          rresp_q <= (read_abort_q || read_error_q) ? RESP_SLVERR : RESP_OKAY;
          rdata_q <= (read_abort_q || read_error_q) ? 32'd0 : read_data_q;
        end

        if (r_take) read_abort_q <= 1'b0;
        else if (!core_up && ar_held_next && !read_done_q) read_abort_q <= 1'b1;
      end
    end
  end

  assign s_axi_arready = arready_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rresp = rresp_q;
  assign s_axi_rdata = rdata_q;

  // ACCESS ENGINE
  // Performs one access at a time in core cycles, the write first when both are waiting. The engine's
  // busy flag is cleared by the core reset together with the context unit it waits for.
  logic        engine_busy_q;
  logic        engine_write_q;
  logic        engine_cancel_q;
  logic        write_waiting;
  logic        read_waiting;
  logic        engine_start;
  logic        start_write;
  logic [15:2] access_addr;
  logic [13:0] access_word;
  logic        access_context;
  logic        access_mapped;
  logic        access_read_only;
  logic        write_bad;
  logic        register_write;
  logic        context_finish;
  logic        engine_held;

  assign write_waiting = aw_held_q && w_held_q && !write_done_q && !write_abort_q;
  assign read_waiting = ar_held_q && !read_done_q && !read_abort_q;
  assign engine_start = !engine_busy_q && core_up && (write_waiting || read_waiting);
  assign start_write = write_waiting;
  assign access_addr = start_write ? write_addr_q : read_addr_q;
  assign access_word = access_addr[15:2];
  assign access_context = access_addr[15:11] == 5'b00010;

  always_comb begin
    access_mapped = 1'b0;
    access_read_only = 1'b0;
    case (access_word)
      ADDR_ID, ADDR_STATUS: begin
        access_mapped = 1'b1;
        access_read_only = 1'b1;
      end
      ADDR_CTRL, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_NOISE_SCALE, ADDR_TAP_SHIFT,
      ADDR_DROP_COUNT, ADDR_OVERFLOW_COUNT, ADDR_STROBE_ERROR_COUNT, ADDR_INCOMPLETE_COUNT,
      ADDR_SLOT_COUNT: access_mapped = 1'b1;
      default: begin
        access_mapped = access_context ||
                        (access_word >= ADDR_PILOT && access_word < ADDR_PILOT + 14'(SLOTS_PER_FRAME)) ||
                        (access_word >= ADDR_WEIGHT && access_word < ADDR_WEIGHT + 14'd16);
      end
    endcase
  end

  assign write_bad = !access_mapped || access_read_only || write_strb_q != 4'b1111;
  assign register_write = engine_start && start_write && !write_bad && !access_context;
  assign context_finish = engine_busy_q && ctx_done;
  assign engine_held = engine_write_q ? (aw_held_q && w_held_q) : ar_held_q;

  logic                 ctx_req_q;
  logic                 ctx_write_q;
  logic [USER_BITS-1:0] ctx_user_q;
  logic                 ctx_word_q;
  logic                 ctx_half_q;
  logic [31:0]          ctx_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy_q <= 1'b0;
      engine_write_q <= 1'b0;
      engine_cancel_q <= 1'b0;
      ctx_req_q <= 1'b0;
      ctx_write_q <= 1'b0;
      ctx_user_q <= '0;
      ctx_word_q <= 1'b0;
      ctx_half_q <= 1'b0;
      ctx_wdata_q <= '0;
    end else begin
      ctx_req_q <= 1'b0;
      if (engine_start && access_context && !(start_write && write_bad)) begin
        engine_busy_q <= 1'b1;
        engine_write_q <= start_write;
        engine_cancel_q <= 1'b0;
        ctx_req_q <= 1'b1;
        ctx_write_q <= start_write;
        ctx_user_q <= access_addr[10:4];
        ctx_word_q <= access_addr[3];
        ctx_half_q <= access_addr[2];
        ctx_wdata_q <= write_data_q;
      end else if (context_finish) begin
        engine_busy_q <= 1'b0;
      end else if (engine_busy_q && !engine_held) begin
        engine_cancel_q <= 1'b1;
      end
    end
  end

  assign ctx_req = ctx_req_q;
  assign ctx_write = ctx_write_q;
  assign ctx_user = ctx_user_q;
  assign ctx_word = ctx_word_q;
  assign ctx_half = ctx_half_q;
  assign ctx_wdata = ctx_wdata_q;

  // Results are kept until the slave closes the transfer, so a core reset after completion leaves them.
  logic        context_result;
  logic [31:0] register_rdata;

  assign context_result = context_finish && !engine_cancel_q && engine_held;

  always_ff @(posedge clk) begin
    if (!(aw_held_q && w_held_q)) begin
      write_done_q <= 1'b0;
      write_error_q <= 1'b0;
    end else if (engine_start && start_write && (write_bad || !access_context)) begin
      write_done_q <= 1'b1;
      write_error_q <= write_bad;
    end else if (context_result && engine_write_q) begin
      write_done_q <= 1'b1;
      write_error_q <= ctx_error;
    end

    if (!ar_held_q) begin
      read_done_q <= 1'b0;
      read_error_q <= 1'b0;
      read_data_q <= '0;
    end else if (engine_start && !start_write && !access_context) begin
      read_done_q <= 1'b1;
      read_error_q <= !access_mapped;
      read_data_q <= register_rdata;
    end else if (context_result && !engine_write_q) begin
      read_done_q <= 1'b1;
      read_error_q <= ctx_error;
      read_data_q <= ctx_rdata;
    end
  end

  // REGISTERS
  logic                   run_q;
  logic [3:0]             irq_status_q;
  logic [3:0]             irq_enable_q;
  logic [7:0]             noise_scale_q;
  logic [3:0]             tap_shift_q;
  logic [31:0]            pilot_q [SLOTS_PER_FRAME];
  logic [WEIGHT_BITS-1:0] weight_q [8][4];


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      irq_enable_q <= '0;
      noise_scale_q <= '0;
      tap_shift_q <= 4'd4;
      for (int s = 0; s < SLOTS_PER_FRAME; s++) pilot_q[s] <= '0;
      for (int d = 0; d < 8; d++) begin
        for (int j = 0; j < 4; j++) weight_q[d][j] <= '0;
      end
    end else if (register_write) begin
      if (access_word == ADDR_CTRL) run_q <= write_data_q[0];
      if (access_word == ADDR_IRQ_ENABLE) irq_enable_q <= write_data_q[3:0];
      if (access_word == ADDR_NOISE_SCALE) noise_scale_q <= write_data_q[7:0];
      if (access_word == ADDR_TAP_SHIFT) tap_shift_q <= write_data_q[3:0];
      for (int s = 0; s < SLOTS_PER_FRAME; s++) begin
        if (access_word == ADDR_PILOT + 14'(s)) pilot_q[s] <= write_data_q;
      end
      for (int d = 0; d < 8; d++) begin
        for (int k = 0; k < 2; k++) begin
          if (access_word == ADDR_WEIGHT + 14'(2 * d + k)) begin
            weight_q[d][2*k] <= write_data_q[11:0];
            weight_q[d][2*k+1] <= write_data_q[27:16];
          end
        end
      end
    end
  end

  assign run = run_q;
  assign noise_scale = noise_scale_q;
  assign tap_shift = tap_shift_q;

  always_comb begin
    for (int s = 0; s < SLOTS_PER_FRAME; s++) pilot[32*s +: 32] = pilot_q[s];
    for (int d = 0; d < 8; d++) begin
      for (int j = 0; j < 4; j++) weights[WEIGHT_BITS*(4*d+j) +: WEIGHT_BITS] = weight_q[d][j];
    end
  end

  // COUNTERS
  // A write clears a counter and wins over a count in the same cycle.
  logic        clear_drop;
  logic        clear_overflow;
  logic        clear_strobe_error;
  logic        clear_incomplete;
  logic        clear_slot;
  logic [15:0] drop_count_q;
  logic [15:0] overflow_count_q;
  logic [15:0] strobe_error_count_q;
  logic [15:0] incomplete_count_q;
  logic [31:0] slot_count_q;
  logic [16:0] drop_sum;
  logic [16:0] incomplete_sum;
  logic [3:0]  irq_set;

  assign clear_drop = register_write && access_word == ADDR_DROP_COUNT;
  assign clear_overflow = register_write && access_word == ADDR_OVERFLOW_COUNT;
  assign clear_strobe_error = register_write && access_word == ADDR_STROBE_ERROR_COUNT;
  assign clear_incomplete = register_write && access_word == ADDR_INCOMPLETE_COUNT;
  assign clear_slot = register_write && access_word == ADDR_SLOT_COUNT;
  assign drop_sum = {1'b0, drop_count_q} + 17'(drop_inc);
  assign incomplete_sum = {1'b0, incomplete_count_q} + 17'(incomplete_inc);
  assign irq_set = {incomplete_inc != '0, strobe_error_pulse, overflow_pulse, drop_inc != '0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count_q <= '0;
      overflow_count_q <= '0;
      strobe_error_count_q <= '0;
      incomplete_count_q <= '0;
      slot_count_q <= '0;
      irq_status_q <= '0;
    end else begin
      if (clear_drop) drop_count_q <= '0;
      else if (drop_sum[16]) drop_count_q <= '1;
      else drop_count_q <= drop_sum[15:0];

      if (clear_overflow) overflow_count_q <= '0;
      else if (overflow_pulse && overflow_count_q != '1) overflow_count_q <= overflow_count_q + 1'b1;

      if (clear_strobe_error) strobe_error_count_q <= '0;
      else if (strobe_error_pulse && strobe_error_count_q != '1) strobe_error_count_q <= strobe_error_count_q + 1'b1;

      if (clear_incomplete) incomplete_count_q <= '0;
      else if (incomplete_sum[16]) incomplete_count_q <= '1;
      else incomplete_count_q <= incomplete_sum[15:0];

      if (clear_slot) slot_count_q <= '0;
      else if (slot_done) slot_count_q <= slot_count_q + 1'b1;

      // Set wins over a clear in the same cycle
      if (register_write && access_word == ADDR_IRQ_STATUS) begin
        irq_status_q <= (irq_status_q & ~write_data_q[3:0]) | irq_set;
      end else begin
        irq_status_q <= irq_status_q | irq_set;
      end
    end
  end

  // READ DATA
  always_comb begin
    register_rdata = '0;
    case (access_word)
      ADDR_ID: register_rdata = BLOCK_ID;
      ADDR_CTRL: register_rdata[0] = run_q;
      ADDR_STATUS: register_rdata[1:0] = {busy, frame_aligned};
      ADDR_IRQ_STATUS: register_rdata[3:0] = irq_status_q;
      ADDR_IRQ_ENABLE: register_rdata[3:0] = irq_enable_q;
      ADDR_NOISE_SCALE: register_rdata[7:0] = noise_scale_q;
      ADDR_TAP_SHIFT: register_rdata[3:0] = tap_shift_q;
      ADDR_DROP_COUNT: register_rdata[15:0] = drop_count_q;
      ADDR_OVERFLOW_COUNT: register_rdata[15:0] = overflow_count_q;
      ADDR_STROBE_ERROR_COUNT: register_rdata[15:0] = strobe_error_count_q;
      ADDR_INCOMPLETE_COUNT: register_rdata[15:0] = incomplete_count_q;
      ADDR_SLOT_COUNT: register_rdata = slot_count_q;
      default: begin
        for (int s = 0; s < SLOTS_PER_FRAME; s++) begin
          if (access_word == ADDR_PILOT + 14'(s)) register_rdata = pilot_q[s];
        end
        for (int d = 0; d < 8; d++) begin
          for (int k = 0; k < 2; k++) begin
            if (access_word == ADDR_WEIGHT + 14'(2 * d + k)) begin
              register_rdata[11:0] = weight_q[d][2*k];
              register_rdata[27:16] = weight_q[d][2*k+1];
            end
          end
        end
      end
    endcase
  end

  // INTERRUPT
  logic irq_q;

  always_ff @(posedge clk) begin
    if (aclken_q) irq_q <= |(irq_status_q & irq_enable_q);
  end

  assign irq = irq_q;

  // AXI TIMING CHECKS
  // The AXI ports are timed with a two-cycle multicycle path, which holds only while these registers
  // change on AXI edges alone.
  axi_outputs_on_edges: assert property (@(posedge clk) $past(aclken_q) ||
    {awready_q, wready_q, bvalid_q, bresp_q, arready_q, rvalid_q, rresp_q, rdata_q, irq_q} ==
    $past({awready_q, wready_q, bvalid_q, bresp_q, arready_q, rvalid_q, rresp_q, rdata_q, irq_q}));
  axi_inputs_on_edges: assert property (@(posedge clk) $past(aclken_q) ||
    {write_addr_q, write_data_q, write_strb_q, read_addr_q} ==
    $past({write_addr_q, write_data_q, write_strb_q, read_addr_q}));

endmodule
