`timescale 1ns/1ps

module che_tb;

  // LIMITS
  localparam int STREAM_SIZE = 65536;
  localparam int EXPECTED_SIZE = 32768;
  localparam int SETUP_SIZE = 4096;
  localparam int CONTEXT_SIZE = 256;
  localparam int PARAM_SIZE = 64;
  localparam int RESULT_SLOTS = 4096;
  localparam int MAX_PACKETS = 2048;
  localparam int MAX_ERRORS = 40;

  // A packet can leave no earlier than its completion word, at least 641 words after the strobe of its
  // timeline (642 unless the timeline continues the frame position of the one before)
  localparam int EPOCH_LAG_BEATS = 4 * 640;

  // The readies fall on the AXI edge that is 3rd or 4th after rst_n falls, one edge later with metastability
  localparam int RESET_SEEN_CYCLES = 5;

  // The slave sees the core reset through two stages, so a transfer taken on an AXI edge after three low core
  // edges is pending in the core while the reset is seen
  localparam int RESET_SAMPLED_EDGES = 3;

  // The core reset takes effect one clk cycle after the readies fall, so tap_valid is low by the 6th edge
  localparam int CORE_RESET_CYCLES = 6;

  // Shortest sample reset that the bench applies, in sample clock cycles
  localparam int SAMPLE_RESET_CYCLES = 8;

  // PARAMETER INDICES
  localparam int P_BEATS = 0;
  localparam int P_ENTRIES = 1;
  localparam int P_WATCHDOG = 2;
  localparam int P_PARITY = 3;
  localparam int P_SETUP_LINES = 4;
  localparam int P_CONTEXT_LINES = 5;
  localparam int P_COMPLETIONS = 6;
  localparam int P_RELEASE_BEAT = 7;
  localparam int P_INCOMPLETE = 8;
  localparam int P_FIRST_STROBE = 9;
  localparam int P_JITTER = 10;
  localparam int P_GAP_START = 11;
  localparam int P_GAP_BEATS = 12;
  localparam int P_TEST = 16;

  // REGISTER ADDRESSES
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CTRL = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] A_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] A_NOISE_SCALE = 16'h0014;
  localparam logic [15:0] A_TAP_SHIFT = 16'h0018;
  localparam logic [15:0] A_DROP_COUNT = 16'h0020;
  localparam logic [15:0] A_OVERFLOW_COUNT = 16'h0024;
  localparam logic [15:0] A_STROBE_ERROR_COUNT = 16'h0028;
  localparam logic [15:0] A_INCOMPLETE_COUNT = 16'h002C;
  localparam logic [15:0] A_SLOT_COUNT = 16'h0030;
  localparam logic [15:0] A_PILOT = 16'h0040;
  localparam logic [15:0] A_WEIGHT = 16'h0080;
  localparam logic [15:0] A_CONTEXT = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h43484531;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // DUT PORTS
  logic        clk;
  logic        rst_n;
  logic        clk_sample;
  logic        rst_sample_n;
  logic        sample_valid;
  logic [15:0] sample_data;
  logic        sample_frame;
  logic        s_axi_aclken;
  logic        s_axi_aresetn;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        tap_valid;
  logic        tap_ready;
  logic [63:0] tap_data;
  logic        tap_last;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  che dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_sample    (clk_sample),
    .rst_sample_n  (rst_sample_n),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .sample_frame  (sample_frame),
    .s_axi_aclken  (s_axi_aclken),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .tap_valid     (tap_valid),
    .tap_ready     (tap_ready),
    .tap_data      (tap_data),
    .tap_last      (tap_last),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN FILES
  string       test_name;
  string       case_dir;
  logic [16:0] stream [STREAM_SIZE];
  logic [63:0] expected [EXPECTED_SIZE];
  logic [47:0] setup [SETUP_SIZE];
  logic [79:0] context_check [CONTEXT_SIZE];
  logic [31:0] param [PARAM_SIZE];

  int          expected_lookup [logic [31:0]];
  bit          slot_required [logic [31:0]];
  bit          slot_seen [logic [31:0]];

  // STATE
  real         clk_half_ns;
  real         sample_half_ns;
  longint      cycle;
  int          error_count;
  bit          monitors_on;
  bit          finished;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS) $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count == MAX_ERRORS) begin
      $display("ERROR too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // CLOCKS
  initial begin
    clk_half_ns = 8.51 / 2.0;
    if ($value$plusargs("period_ns=%f", clk_half_ns)) clk_half_ns = clk_half_ns / 2.0;
    clk = 1'b0;
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    sample_half_ns = 32.55 / 2.0;
    clk_sample = 1'b0;
    #(3.3);
    forever #(sample_half_ns) clk_sample = ~clk_sample;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // SAMPLE STREAM
  int          beat_divider;
  int          sample_tick;
  int          beat_next;
  int          beat_on_pins;
  int          beats_captured;
  int          stream_beats;
  int          strobe_beats [$];
  int          marker_beat [8];
  longint      marker_cycle [8];
  int          marker_count;

  // Spacings around the nominal eight cycles, so the packer sees both even and odd gaps between beats
  localparam int SPACING [4] = '{7, 9, 5, 11};

  // Beats of an idle stretch are zero and are not in stream.hex
  function automatic logic [16:0] stream_beat(input int beat);
    int gap_start;
    int gap_beats;
    gap_start = int'(param[P_GAP_START]);
    gap_beats = int'(param[P_GAP_BEATS]);
    if (beat < gap_start) return stream[beat];
    if (beat < gap_start + gap_beats) return '0;
    return stream[beat - gap_beats];
  endfunction

  function automatic int beat_spacing();
    if (param[P_JITTER] != 0 && beat_divider == 8) return SPACING[beat_next % 4];
    return beat_divider;
  endfunction

  always @(posedge clk_sample) begin
    logic [31:0] noise;
    if (sample_tick >= beat_spacing() - 1) sample_tick <= 0;
    else sample_tick <= sample_tick + 1;
    if (sample_tick == 0 && beat_next < stream_beats) begin
      sample_valid <= 1'b1;
      sample_data <= stream_beat(beat_next)[15:0];
      sample_frame <= stream_beat(beat_next)[16];
      beat_on_pins <= beat_next;
      beat_next <= beat_next + 1;
    end else begin
      // Data and strobe carry noise between beats, which the port must ignore
      noise = $urandom;
      sample_valid <= 1'b0;
      sample_data <= noise[15:0];
      sample_frame <= noise[16];
    end
  end

  // Record the core cycle at which the port captures each beat of interest
  always @(posedge clk_sample) begin
    if (sample_valid === 1'b1) begin
      beats_captured <= beat_on_pins + 1;
      if (stream_beat(beat_on_pins)[16]) strobe_beats.push_back(beat_on_pins);
      for (int k = 0; k < marker_count; k++) begin
        if (marker_beat[k] == beat_on_pins) marker_cycle[k] = cycle;
      end
    end
  end

  task automatic wait_beat(input int beat);
    wait (beats_captured > beat);
  endtask

  // AXI EDGES
  // Bit k of the schedule is set when the k-th core edge from now is an AXI edge.
  logic [2:0]  axi_schedule;
  int          phase_skip_requests;
  int          phase_skips_done;
  longint      axi_edges;

  always @(posedge clk) begin
    s_axi_aclken <= axi_schedule[2];
    if (phase_skip_requests != phase_skips_done && !axi_schedule[2]) begin
      axi_schedule <= {1'b0, axi_schedule[2:1]};
      phase_skips_done <= phase_skips_done + 1;
    end else begin
      axi_schedule <= {~axi_schedule[2], axi_schedule[2:1]};
    end
  end

  // AXI MASTER
  typedef struct {
    int          id;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          aw_delay;
    int          w_delay;
  } axi_op_t;

  axi_op_t     write_queue [$];
  axi_op_t     read_queue [$];
  int          write_pending [$];
  int          read_pending [$];
  int          next_id;
  logic        op_done [RESULT_SLOTS];
  logic        op_killed [RESULT_SLOTS];
  logic [1:0]  op_resp [RESULT_SLOTS];
  logic [31:0] op_rdata [RESULT_SLOTS];
  longint      op_accept [RESULT_SLOTS];
  longint      op_issue [RESULT_SLOTS];
  bit          op_reset_seen [RESULT_SLOTS];
  bit          op_taken_in_reset [RESULT_SLOTS];

  logic        m_aresetn;
  logic        m_awvalid;
  logic [15:0] m_awaddr;
  logic        m_wvalid;
  logic [31:0] m_wdata;
  logic [3:0]  m_wstrb;
  logic        m_bready;
  logic        m_arvalid;
  logic [15:0] m_araddr;
  logic        m_rready;
  logic        aw_sent;
  logic        w_sent;
  int          aw_wait;
  int          w_wait;
  int          ar_wait;
  int          bready_percent;
  int          rready_percent;
  int          axi_reset_request;
  int          axi_reset_hold;
  logic        b_stall;
  logic [1:0]  b_held;
  logic        r_stall;
  logic [33:0] r_held;
  logic [1:0]  aresetn_history;
  int          core_reset_age;

  // AXI inputs carry noise in the first core cycle after each AXI edge, since the slave must sample them
  // only on AXI edges.
  always @(posedge clk) begin
    logic [95:0] noise;
    if (axi_schedule[0]) begin
      noise = {$urandom, $urandom, $urandom};
      s_axi_aresetn <= noise[0];
      s_axi_awvalid <= noise[1];
      s_axi_wvalid <= noise[2];
      s_axi_bready <= noise[3];
      s_axi_arvalid <= noise[4];
      s_axi_rready <= noise[5];
      s_axi_awprot <= noise[8:6];
      s_axi_arprot <= noise[11:9];
      s_axi_wstrb <= noise[15:12];
      s_axi_awaddr <= noise[31:16];
      s_axi_araddr <= noise[47:32];
      s_axi_wdata <= noise[95:64];
    end else begin
      s_axi_aresetn <= m_aresetn;
      s_axi_awvalid <= m_awvalid;
      s_axi_awaddr <= m_awaddr;
      s_axi_awprot <= s_axi_arprot;
      s_axi_wvalid <= m_wvalid;
      s_axi_wdata <= m_wdata;
      s_axi_wstrb <= m_wstrb;
      s_axi_bready <= m_bready;
      s_axi_arvalid <= m_arvalid;
      s_axi_araddr <= m_araddr;
      s_axi_arprot <= s_axi_awprot;
      s_axi_rready <= m_rready;
    end
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) core_reset_age <= core_reset_age + 1;
    else core_reset_age <= 0;
    if (axi_schedule[0]) master_step();
  end

  function automatic void kill_all();
    foreach (write_queue[i]) begin
      op_killed[write_queue[i].id % RESULT_SLOTS] = 1'b1;
      op_done[write_queue[i].id % RESULT_SLOTS] = 1'b1;
    end
    foreach (read_queue[i]) begin
      op_killed[read_queue[i].id % RESULT_SLOTS] = 1'b1;
      op_done[read_queue[i].id % RESULT_SLOTS] = 1'b1;
    end
    foreach (write_pending[i]) begin
      op_killed[write_pending[i] % RESULT_SLOTS] = 1'b1;
      op_done[write_pending[i] % RESULT_SLOTS] = 1'b1;
    end
    foreach (read_pending[i]) begin
      op_killed[read_pending[i] % RESULT_SLOTS] = 1'b1;
      op_done[read_pending[i] % RESULT_SLOTS] = 1'b1;
    end
    write_queue.delete();
    read_queue.delete();
    write_pending.delete();
    read_pending.delete();
    aw_sent = 1'b0;
    w_sent = 1'b0;
    aw_wait = 0;
    w_wait = 0;
    ar_wait = 0;
  endfunction

  function automatic void master_step();
    int id;
    bit slave_in_reset;
    logic [63:0] noise;
    axi_edges++;

    // Ports of a slave whose channel state is in reset. The reset was presented low for the last two AXI
    // edges, so the check holds whether the slave registers s_axi_aresetn at its pin or not.
    slave_in_reset = !aresetn_history[0] && !aresetn_history[1];
    if (monitors_on && slave_in_reset) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("AXI slave handshakes while s_axi_aresetn is asserted");
    end
    if (monitors_on && core_reset_age >= RESET_SEEN_CYCLES) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail("AXI ready high while the core is in reset");
    end
    if (monitors_on && core_reset_shown && rst_n !== 1'b1) begin
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1)
        fail("AXI ready high on an AXI edge after the core reset reached the ports");
    end
    if (rst_n !== 1'b1) begin
      foreach (write_pending[i]) op_reset_seen[write_pending[i] % RESULT_SLOTS] = 1'b1;
      foreach (read_pending[i]) op_reset_seen[read_pending[i] % RESULT_SLOTS] = 1'b1;
      if (write_queue.size() > 0) op_reset_seen[write_queue[0].id % RESULT_SLOTS] = 1'b1;
      if (read_queue.size() > 0) op_reset_seen[read_queue[0].id % RESULT_SLOTS] = 1'b1;
    end

    // Responses hold until taken
    if (monitors_on && aresetn_history[0] && aresetn_history[1]) begin
      if (b_stall && !(s_axi_bvalid === 1'b1 && s_axi_bresp === b_held))
        fail("B response changed before it was taken");
      if (r_stall && !(s_axi_rvalid === 1'b1 && {s_axi_rresp, s_axi_rdata} === r_held))
        fail("R response changed before it was taken");
    end
    b_stall = s_axi_bvalid === 1'b1 && !m_bready;
    b_held = s_axi_bresp;
    r_stall = s_axi_rvalid === 1'b1 && !m_rready;
    r_held = {s_axi_rresp, s_axi_rdata};

    // Responses
    if (m_bready && s_axi_bvalid === 1'b1) begin
      if (write_pending.size() == 0) begin
        if (monitors_on) fail("B response without an accepted write");
      end else begin
        id = write_pending.pop_front();
        op_resp[id % RESULT_SLOTS] = s_axi_bresp;
        op_done[id % RESULT_SLOTS] = 1'b1;
        if (op_taken_in_reset[id % RESULT_SLOTS] && s_axi_bresp !== SLVERR)
          fail($sformatf("write %0d taken while the slave saw the core reset: response %0d", id, s_axi_bresp));
      end
    end
    if (m_rready && s_axi_rvalid === 1'b1) begin
      if (read_pending.size() == 0) begin
        if (monitors_on) fail("R response without an accepted read");
      end else begin
        id = read_pending.pop_front();
        op_resp[id % RESULT_SLOTS] = s_axi_rresp;
        op_rdata[id % RESULT_SLOTS] = s_axi_rdata;
        op_done[id % RESULT_SLOTS] = 1'b1;
        if (op_taken_in_reset[id % RESULT_SLOTS] && (s_axi_rresp !== SLVERR || s_axi_rdata !== 0))
          fail($sformatf("read %0d taken while the slave saw the core reset: response %0d, data 0x%08h", id,
                         s_axi_rresp, s_axi_rdata));
      end
    end

    // Address and data handshakes
    if (m_awvalid && s_axi_awready === 1'b1) begin
      aw_sent = 1'b1;
      m_awvalid = 1'b0;
    end
    if (m_wvalid && s_axi_wready === 1'b1) begin
      w_sent = 1'b1;
      m_wvalid = 1'b0;
    end
    if (aw_sent && w_sent) begin
      id = write_queue[0].id;
      void'(write_queue.pop_front());
      write_pending.push_back(id);
      op_accept[id % RESULT_SLOTS] = axi_edges;
      op_taken_in_reset[id % RESULT_SLOTS] = core_reset_age >= RESET_SAMPLED_EDGES;
      aw_sent = 1'b0;
      w_sent = 1'b0;
      if (write_queue.size() > 0) begin
        aw_wait = write_queue[0].aw_delay;
        w_wait = write_queue[0].w_delay;
      end
    end
    if (m_arvalid && s_axi_arready === 1'b1) begin
      id = read_queue[0].id;
      void'(read_queue.pop_front());
      read_pending.push_back(id);
      op_accept[id % RESULT_SLOTS] = axi_edges;
      op_taken_in_reset[id % RESULT_SLOTS] = core_reset_age >= RESET_SAMPLED_EDGES;
      m_arvalid = 1'b0;
      if (read_queue.size() > 0) ar_wait = read_queue[0].aw_delay;
    end

    // Interconnect reset of the channel state
    aresetn_history = {aresetn_history[0], m_aresetn};
    if (axi_reset_request > 0) begin
      kill_all();
      axi_reset_hold = axi_reset_request;
      axi_reset_request = 0;
    end
    if (axi_reset_hold > 0) begin
      axi_reset_hold--;
      m_aresetn = 1'b0;
      m_awvalid = 1'b0;
      m_wvalid = 1'b0;
      m_arvalid = 1'b0;
      m_bready = 1'b0;
      m_rready = 1'b0;
      return;
    end
    m_aresetn = 1'b1;

    // Next transfers
    if (write_queue.size() > 0) begin
      if (!aw_sent && !m_awvalid) begin
        if (aw_wait > 0) begin
          aw_wait--;
        end else begin
          m_awvalid = 1'b1;
          m_awaddr = write_queue[0].addr;
        end
      end
      if (!w_sent && !m_wvalid) begin
        if (w_wait > 0) begin
          w_wait--;
        end else begin
          m_wvalid = 1'b1;
          m_wdata = write_queue[0].data;
          m_wstrb = write_queue[0].strb;
        end
      end
    end
    if (read_queue.size() > 0 && !m_arvalid) begin
      if (ar_wait > 0) begin
        ar_wait--;
      end else begin
        m_arvalid = 1'b1;
        m_araddr = read_queue[0].addr;
      end
    end
    // Idle channels carry noise
    if (!m_awvalid || !m_wvalid || !m_arvalid) begin
      noise = {$urandom, $urandom};
      if (!m_awvalid) m_awaddr = noise[15:0];
      if (!m_arvalid) m_araddr = noise[31:16];
      if (!m_wvalid) begin
        m_wdata = noise[63:32];
        m_wstrb = noise[35:32];
      end
    end
    m_bready = (bready_percent >= 100) || ($urandom_range(99) < bready_percent);
    m_rready = (rready_percent >= 100) || ($urandom_range(99) < rready_percent);

    // Every accepted transfer must be answered
    if (monitors_on && write_pending.size() > 0) begin
      if (cycle - op_issue[write_pending[0] % RESULT_SLOTS] > 20000) begin
        fail($sformatf("write %0d never answered", write_pending[0]));
        op_done[write_pending[0] % RESULT_SLOTS] = 1'b1;
        op_killed[write_pending[0] % RESULT_SLOTS] = 1'b1;
        void'(write_pending.pop_front());
      end
    end
    if (monitors_on && read_pending.size() > 0) begin
      if (cycle - op_issue[read_pending[0] % RESULT_SLOTS] > 20000) begin
        fail($sformatf("read %0d never answered", read_pending[0]));
        op_done[read_pending[0] % RESULT_SLOTS] = 1'b1;
        op_killed[read_pending[0] % RESULT_SLOTS] = 1'b1;
        void'(read_pending.pop_front());
      end
    end
  endfunction

  function automatic int new_op();
    int id;
    id = next_id;
    next_id++;
    op_done[id % RESULT_SLOTS] = 1'b0;
    op_killed[id % RESULT_SLOTS] = 1'b0;
    op_resp[id % RESULT_SLOTS] = 2'b11;
    op_rdata[id % RESULT_SLOTS] = '0;
    op_accept[id % RESULT_SLOTS] = 0;
    op_issue[id % RESULT_SLOTS] = cycle;
    op_reset_seen[id % RESULT_SLOTS] = (rst_n !== 1'b1);
    op_taken_in_reset[id % RESULT_SLOTS] = 1'b0;
    return id;
  endfunction

  function automatic int queue_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                     input int aw_delay, input int w_delay);
    axi_op_t op;
    op.id = new_op();
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    op.aw_delay = aw_delay;
    op.w_delay = w_delay;
    if (write_queue.size() == 0 && !aw_sent && !w_sent) begin
      aw_wait = aw_delay;
      w_wait = w_delay;
    end
    write_queue.push_back(op);
    return op.id;
  endfunction

  function automatic int queue_read(input logic [15:0] addr, input int delay);
    axi_op_t op;
    op.id = new_op();
    op.addr = addr;
    op.data = '0;
    op.strb = '0;
    op.aw_delay = delay;
    op.w_delay = 0;
    if (read_queue.size() == 0) ar_wait = delay;
    read_queue.push_back(op);
    return op.id;
  endfunction

  task automatic wait_op(input int id);
    while (!op_done[id % RESULT_SLOTS]) @(posedge clk);
  endtask

  task automatic axi_idle();
    while (write_queue.size() > 0 || read_queue.size() > 0 || write_pending.size() > 0
           || read_pending.size() > 0) @(posedge clk);
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp);
    int id;
    id = queue_write(addr, data, 4'hF, 0, 0);
    wait_op(id);
    resp = op_resp[id % RESULT_SLOTS];
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int id;
    id = queue_read(addr, 0);
    wait_op(id);
    data = op_rdata[id % RESULT_SLOTS];
    resp = op_resp[id % RESULT_SLOTS];
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expected_resp);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== expected_resp)
      fail($sformatf("write 0x%04h = 0x%08h: response %0d, expected %0d", addr, data, resp, expected_resp));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask,
                             input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== expected_resp)
      fail($sformatf("read 0x%04h: response %0d, expected %0d", addr, resp, expected_resp));
    else if ((data & mask) !== (value & mask))
      fail($sformatf("read 0x%04h: 0x%08h, expected 0x%08h under mask 0x%08h", addr, data, value, mask));
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== OKAY) fail($sformatf("read 0x%04h: response %0d", addr, resp));
  endtask

  function automatic logic [15:0] context_address(input int user, input int word, input int half);
    return 16'(A_CONTEXT + 16 * user + 8 * word + 4 * half);
  endfunction

  // AXI OUTPUT TIMING
  // Every AXI output may change only on an AXI edge. An asynchronous core reset may clear irq.
  logic [41:0] axi_outputs_now;
  logic [41:0] axi_outputs_before;
  logic        irq_before;
  logic        last_edge_axi;
  logic        rst_low_recent;
  bit          irq_seen;

  assign axi_outputs_now = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                            s_axi_rdata, s_axi_rresp};

  always @(posedge clk) begin
    if (monitors_on && !last_edge_axi) begin
      if (axi_outputs_now !== axi_outputs_before)
        fail($sformatf("AXI outputs changed off an AXI edge: 0x%011h -> 0x%011h", axi_outputs_before,
                       axi_outputs_now));
      if (irq !== irq_before && !(irq === 1'b0 && (rst_low_recent || rst_n !== 1'b1)))
        fail("irq changed off an AXI edge");
    end
    axi_outputs_before <= axi_outputs_now;
    irq_before <= irq;
    last_edge_axi <= axi_schedule[0];
    rst_low_recent <= (rst_n !== 1'b1);
    if (monitors_on && irq === 1'b1) irq_seen <= 1'b1;
  end

  // OUTPUT EDGES
  // Every output comes from a register on clk, so none may change between clk edges, in reset either. An
  // output register that a reset clears asynchronously shows here.
  realtime     clk_edge_ns;
  logic        ready_before_edge;
  logic        tap_ready_before_edge;
  bit          core_reset_shown;

  always @(posedge clk) begin
    clk_edge_ns = $realtime;
    ready_before_edge = s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1;
    tap_ready_before_edge = tap_ready === 1'b1;
    if (rst_n === 1'b1) core_reset_shown = 1'b0;
  end

  always @(tap_valid, tap_last, tap_data, irq, axi_outputs_now) begin
    if (monitors_on && $realtime != clk_edge_ns)
      fail($sformatf("outputs changed between clk edges (tap_valid %b, irq %b, AXI 0x%011h)", tap_valid, irq,
                     axi_outputs_now));
  end

  // CORE RESET AT THE PORTS
  // A tap beat that disappears untaken, or irq falling, while rst_n is low shows that the core reset has taken
  // effect. The slave must have lowered its ready signals at the pins before that, and keeps them low.
  function automatic void core_reset_effect(input string where);
    bit ready_then;
    ready_then = ($realtime == clk_edge_ns) ? ready_before_edge
                 : (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1);
    if (ready_then && !core_reset_shown)
      fail($sformatf("the core reset reached %s while an AXI ready was high at the pins", where));
    core_reset_shown = 1'b1;
  endfunction

  always @(negedge tap_valid) begin
    if (monitors_on && rst_n !== 1'b1 && ($realtime != clk_edge_ns || !tap_ready_before_edge))
      core_reset_effect("tap_valid");
  end

  always @(negedge irq) begin
    if (monitors_on && rst_n !== 1'b1) core_reset_effect("irq");
  end

  // TAP STREAM
  int          tap_ready_percent;
  bit          tap_ready_force_low;
  logic        tap_stall;
  logic [64:0] tap_held;
  logic [63:0] packet [9];
  int          packet_beats;
  int          packets_total;
  int          packets_since_core_reset;
  int          min_epoch;
  longint      packet_cycle [MAX_PACKETS];
  int          packet_slot [MAX_PACKETS];
  int          packet_user [MAX_PACKETS];
  int          packet_epoch [MAX_PACKETS];
  int          packet_hist [MAX_PACKETS];
  bit          packet_good [MAX_PACKETS];
  int          packet_group [MAX_PACKETS];
  int          packet_previous [MAX_PACKETS];
  int          last_dispatched;
  int          packets_by_epoch [16];
  int          user_last_epoch [128];
  int          user_last_group [128];

  always @(posedge clk) begin
    if (tap_ready_force_low) tap_ready <= 1'b0;
    else tap_ready <= (tap_ready_percent >= 100) || ($urandom_range(99) < tap_ready_percent);
  end

  always @(posedge clk) begin
    if (monitors_on) begin
      if (rst_n !== 1'b1) begin
        if (core_reset_age >= CORE_RESET_CYCLES && tap_valid !== 1'b0)
          fail($sformatf("tap_valid high %0d cycles into the core reset", core_reset_age));
        packet_beats = 0;
      end else begin
        if (tap_stall && !rst_low_recent && !(tap_valid === 1'b1 && {tap_last, tap_data} === tap_held))
          fail("tap beat changed while tap_ready was low");
        if (tap_valid === 1'b1 && tap_ready === 1'b1) begin
          if (packet_beats < 9) packet[packet_beats] = tap_data;
          packet_beats++;
          if (tap_last === 1'b1) begin
            if (packet_beats != 9) fail($sformatf("packet of %0d beats", packet_beats));
            else check_packet();
            packet_beats = 0;
          end else if (packet_beats >= 9) begin
            fail("ninth tap beat without tap_last");
            packet_beats = 0;
          end
        end else if (tap_valid !== 1'b1 && tap_valid !== 1'b0) begin
          fail("tap_valid unknown");
        end
      end
    end
    tap_stall <= tap_valid === 1'b1 && tap_ready !== 1'b1;
    tap_held <= {tap_last, tap_data};
  end

  // CONTEXT TRACKING
  // The bench follows word A of each user by the restore and save rules to know the history count and rebuild
  // flag that each packet must carry.
  bit          ctx_valid [128];
  int          ctx_tag [128];
  int          ctx_hist [128];
  bit          ctx_drop_after_pass [128];
  bit          ctx_unchecked [128];
  int          ctx_last_epoch [128];
  int          restarts_after_gap;
  int          restores_seen;
  int          consecutive_passes;
  int          previous_user;
  int          previous_slot;
  int          previous_epoch;

  function automatic void ctx_clear_all();
    for (int u = 0; u < 128; u++) begin
      ctx_valid[u] = 1'b0;
      ctx_drop_after_pass[u] = 1'b0;
    end
  endfunction

  function automatic int epoch_of(input int beats);
    int epoch;
    epoch = -1;
    foreach (strobe_beats[i]) if (beats - strobe_beats[i] >= EPOCH_LAG_BEATS) epoch = i;
    return epoch;
  endfunction

  function automatic void check_packet();
    logic [63:0] header;
    logic [31:0] key;
    logic [31:0] slot_key;
    int user;
    int slot;
    int hist;
    int rebuilt;
    int epoch;
    int index;
    int expected_hist;
    int group;
    bit consecutive;
    bit good;
    header = packet[0];
    group = 0;
    user = int'(header[6:0]);
    slot = int'(header[10:7]);
    hist = int'(header[12:11]);
    rebuilt = int'(header[13]);
    epoch = epoch_of(beats_captured);
    good = 1'b1;

    if (packets_total < MAX_PACKETS) begin
      packet_cycle[packets_total] = cycle;
      packet_slot[packets_total] = slot;
      packet_user[packets_total] = user;
      packet_epoch[packets_total] = epoch;
      packet_hist[packets_total] = hist;
    end
    if (epoch >= 0 && epoch < 16) packets_by_epoch[epoch]++;

    if (epoch < min_epoch) begin
      fail($sformatf("packet user %0d slot %0d from before the core reset", user, slot));
      good = 1'b0;
    end
    if (slot > 14 || header[31:19] != 0 || header[63:48] != 0) begin
      fail($sformatf("malformed header 0x%016h", header));
      good = 1'b0;
    end

    // History count and rebuild flag from the context rules. A slot of a user whose previous slot is still in
    // the pipeline waits for that pass's save and history write, so it always finds them.
    if (ctx_valid[user] && ctx_tag[user] == slot) expected_hist = ctx_hist[user];
    else expected_hist = 0;
    consecutive = previous_user == user && previous_epoch == epoch && (previous_slot + 1) % 15 == slot;
    if (consecutive) consecutive_passes++;
    if (!ctx_unchecked[user]) begin
      if (hist != expected_hist || rebuilt != (expected_hist == 0)) begin
        fail($sformatf("user %0d slot %0d: history %0d rebuilt %0d, expected history %0d rebuilt %0d", user, slot,
                       hist, rebuilt, expected_hist, expected_hist == 0));
        good = 1'b0;
      end
      if (expected_hist > 0 && ctx_last_epoch[user] != epoch)
        fail($sformatf("user %0d slot %0d restored across timelines; the case cannot check it", user, slot));
    end
    if (ctx_valid[user] && ctx_tag[user] != slot && ctx_last_epoch[user] == epoch && hist == 0)
      restarts_after_gap++;
    if (hist > 0) restores_seen++;
    ctx_unchecked[user] = 1'b0;
    ctx_valid[user] = !ctx_drop_after_pass[user];
    ctx_drop_after_pass[user] = 1'b0;
    ctx_tag[user] = (slot + 1) % 15;
    ctx_hist[user] = (hist + 1 > 3) ? 3 : hist + 1;
    ctx_last_epoch[user] = epoch;
    previous_user = user;
    previous_slot = slot;
    previous_epoch = epoch;

    // Taps against the model
    key = {8'(epoch), 1'b0, 7'(user), 4'(0), 4'(slot), 6'(0), 2'(hist)};
    slot_key = {8'(epoch), 1'b0, 7'(user), 4'(0), 4'(slot), 8'(0)};
    if (!expected_lookup.exists(key)) begin
      fail($sformatf("unexpected packet: timeline %0d user %0d slot %0d history %0d", epoch, user, slot, hist));
      good = 1'b0;
    end else begin
      index = expected_lookup[key];
      group = int'(expected[index][55:32]);
      for (int b = 0; b < 9; b++) begin
        if (packet[b] !== expected[index + 1 + b]) begin
          fail($sformatf("timeline %0d user %0d slot %0d history %0d beat %0d: 0x%016h, expected 0x%016h", epoch,
                         user, slot, hist, b, packet[b], expected[index + 1 + b]));
          good = 1'b0;
        end
      end
      if (slot_seen.exists(slot_key)) begin
        fail($sformatf("second packet for timeline %0d user %0d slot %0d", epoch, user, slot));
        good = 1'b0;
      end
      slot_seen[slot_key] = 1'b1;

      // Slots of one user leave oldest first
      if (user_last_epoch[user] == epoch && group <= user_last_group[user])
        fail($sformatf("user %0d slot %0d left after a later slot of the same user", user, slot));
      user_last_epoch[user] = epoch;
      user_last_group[user] = group;
    end
    if (packets_total < MAX_PACKETS) packet_good[packets_total] = good;
    check_round_robin(user, epoch, group);
    packets_total++;
    packets_since_core_reset++;
  endfunction

  // ROUND ROBIN
  // Slots that complete on one word are pending together, so each packet of such a group names the first
  // pending user at or after the one dispatched before it. A later packet of the same group whose user lies
  // between those two was passed over. The user dispatched before is left out, since its next slot waits
  // while its pass is in flight.
  function automatic bit cyclic_between(input int user, input int from, input int to);
    return user != from && ((user - from) & 127) < ((to - from) & 127);
  endfunction

  function automatic void check_round_robin(input int user, input int epoch, input int group);
    int count;
    count = (packets_total < MAX_PACKETS) ? packets_total : MAX_PACKETS;
    if (group != 0) begin
      for (int i = 0; i < count; i++) begin
        if (packet_group[i] == group && packet_epoch[i] == epoch && packet_previous[i] >= 0
            && cyclic_between(user, packet_previous[i], packet_user[i]))
          fail($sformatf("user %0d went after user %0d, though user %0d completed on the same word and lies between",
                         packet_user[i], packet_previous[i], user));
      end
    end
    if (packets_total < MAX_PACKETS) begin
      packet_group[packets_total] = group;
      packet_previous[packets_total] = last_dispatched;
    end
    last_dispatched = user;
  endfunction

  // WATCHDOG
  always @(posedge clk) begin
    if (!finished && param[P_WATCHDOG] != 0 && cycle > longint'(param[P_WATCHDOG])) begin
      fail($sformatf("watchdog: run not finished after %0d core cycles", cycle));
      report_missing();
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic void report_missing();
    int missing;
    missing = 0;
    foreach (slot_required[key]) begin
      if (!slot_seen.exists(key)) begin
        missing++;
        if (missing <= 10)
          fail($sformatf("missing packet: timeline %0d user %0d slot %0d", key[31:24], key[22:16], key[11:8]));
      end
    end
    if (missing > 10) fail($sformatf("%0d packets missing in all", missing));
  endfunction

  // RUN START
  task automatic load_files();
    int lines;
    for (int i = 0; i < PARAM_SIZE; i++) param[i] = '0;
    $readmemh({case_dir, "/params.hex"}, param);
    $readmemh({case_dir, "/stream.hex"}, stream, 0, int'(param[P_BEATS]) - int'(param[P_GAP_BEATS]) - 1);
    if (param[P_ENTRIES] > 0)
      $readmemh({case_dir, "/expected.hex"}, expected, 0, 10 * int'(param[P_ENTRIES]) - 1);
    if (param[P_SETUP_LINES] > 0)
      $readmemh({case_dir, "/setup.hex"}, setup, 0, int'(param[P_SETUP_LINES]) - 1);
    if (param[P_CONTEXT_LINES] > 0)
      $readmemh({case_dir, "/context.hex"}, context_check, 0, int'(param[P_CONTEXT_LINES]) - 1);
    stream_beats = int'(param[P_BEATS]);
    if (stream_beats == 0) begin
      $display("ERROR no stream in %s", case_dir);
      $display("BENCH FAIL");
      $finish;
    end
    lines = int'(param[P_ENTRIES]);
    for (int e = 0; e < lines; e++) begin
      logic [63:0] key_word;
      logic [31:0] slot_key;
      key_word = expected[10 * e];
      expected_lookup[key_word[31:0]] = 10 * e;
      slot_key = {key_word[31:8], 8'(0)};
      if (key_word[63]) slot_required[slot_key] = 1'b1;
    end
  endtask

  function automatic void init_state();
    cycle = 0;
    error_count = 0;
    monitors_on = 1'b0;
    finished = 1'b0;
    beat_divider = 8;
    sample_tick = 0;
    beat_next = 0;
    beat_on_pins = 0;
    beats_captured = 0;
    marker_count = 0;
    axi_edges = 0;
    phase_skip_requests = 0;
    phase_skips_done = 0;
    next_id = 0;
    aw_sent = 1'b0;
    w_sent = 1'b0;
    aw_wait = 0;
    w_wait = 0;
    ar_wait = 0;
    bready_percent = 100;
    rready_percent = 100;
    axi_reset_request = 8;
    axi_reset_hold = 0;
    aresetn_history = 2'b00;
    core_reset_age = 0;
    m_aresetn = 1'b0;
    m_awvalid = 1'b0;
    m_wvalid = 1'b0;
    m_arvalid = 1'b0;
    m_bready = 1'b0;
    m_rready = 1'b0;
    m_awaddr = '0;
    m_wdata = '0;
    m_wstrb = '0;
    m_araddr = '0;
    b_stall = 1'b0;
    r_stall = 1'b0;
    b_held = '0;
    r_held = '0;
    axi_outputs_before = '0;
    irq_before = 1'b0;
    strobe_beats.delete();
    section_in_pass = 1'b0;
    background_reads_on = 1'b0;
    traffic_on = 1'b0;
    traffic_okay = 0;
    traffic_slverr = 0;
    last_edge_axi = 1'b1;
    rst_low_recent = 1'b1;
    irq_seen = 1'b0;
    tap_ready_percent = 100;
    tap_ready_force_low = 1'b0;
    tap_stall = 1'b0;
    tap_held = '0;
    packet_beats = 0;
    packets_total = 0;
    packets_since_core_reset = 0;
    min_epoch = 0;
    restarts_after_gap = 0;
    restores_seen = 0;
    consecutive_passes = 0;
    previous_user = -1;
    previous_slot = -1;
    previous_epoch = -1;
    last_dispatched = -1;
    for (int e = 0; e < 16; e++) packets_by_epoch[e] = 0;
    for (int i = 0; i < RESULT_SLOTS; i++) op_done[i] = 1'b0;
    for (int u = 0; u < 128; u++) begin
      ctx_valid[u] = 1'b0;
      ctx_tag[u] = 0;
      ctx_hist[u] = 0;
      ctx_drop_after_pass[u] = 1'b0;
      ctx_unchecked[u] = 1'b0;
      ctx_last_epoch[u] = -1;
      user_last_epoch[u] = -1;
      user_last_group[u] = 0;
    end
    sample_valid = 1'b0;
    sample_data = '0;
    sample_frame = 1'b0;
    tap_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    s_axi_aclken = 1'b0;
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
  endfunction

  // Releases rst_sample_n just after the port took the beat before first_beat, so the packer sees first_beat
  // and the beats after it.
  task automatic release_sample_reset(input int first_beat);
    wait_beat(first_beat - 1);
    #(2.0 * sample_half_ns * 0.4);
    rst_sample_n = 1'b1;
  endtask

  task automatic wait_axi_edge();
    do @(posedge clk); while (!axi_schedule[0]);
  endtask

  task automatic assert_core_reset();
    @(posedge clk);
    #(2.0 * clk_half_ns * 0.37);
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(2.0 * clk_half_ns * 0.61);
    rst_n = 1'b1;
  endtask

  // Writes one section of setup.hex, pipelined, and checks that every write completes with OKAY
  int          section_start [16];
  int          section_count;
  bit          section_in_pass;

  function automatic void index_sections();
    int lines;
    lines = int'(param[P_SETUP_LINES]);
    section_count = 0;
    section_start[0] = 0;
    for (int i = 0; i < lines; i++) begin
      if (setup[i] == 48'hFFFF_FFFF_FFFF) begin
        section_count++;
        if (section_count < 16) section_start[section_count] = i + 1;
      end
    end
  endfunction

  function automatic void note_context_write(input logic [15:0] addr);
    int user;
    if (addr >= A_CONTEXT && addr < A_CONTEXT + 16 * 128 && addr[3]) begin
      user = int'((addr - A_CONTEXT) >> 4);
      if (section_in_pass) ctx_drop_after_pass[user] = 1'b1;
      else ctx_valid[user] = 1'b0;
    end
  endfunction

  task automatic run_setup(input int section);
    int ids [$];
    int i;
    i = section_start[section];
    while (setup[i] != 48'hFFFF_FFFF_FFFF) begin
      note_context_write(setup[i][47:32]);
      ids.push_back(queue_write(setup[i][47:32], setup[i][31:0], 4'hF, 0, 0));
      i++;
    end
    foreach (ids[k]) begin
      wait_op(ids[k]);
      if (op_resp[ids[k] % RESULT_SLOTS] !== OKAY)
        fail($sformatf("setup section %0d write %0d: response %0d", section, k, op_resp[ids[k] % RESULT_SLOTS]));
    end
  endtask

  // Reads every setup register of a section back (CTRL and the counters excepted)
  task automatic check_setup(input int section);
    int i;
    logic [15:0] addr;
    i = section_start[section];
    while (setup[i] != 48'hFFFF_FFFF_FFFF) begin
      addr = setup[i][47:32];
      if (addr != A_CTRL) read_expect(addr, setup[i][31:0], field_mask(addr), OKAY);
      i++;
    end
  endtask

  function automatic logic [31:0] field_mask(input logic [15:0] addr);
    logic [15:0] word;
    word = {addr[15:2], 2'b00};
    if (word == A_ID) return 32'hFFFF_FFFF;
    if (word == A_CTRL) return 32'h1;
    if (word == A_STATUS) return 32'h3;
    if (word == A_IRQ_STATUS || word == A_IRQ_ENABLE) return 32'hF;
    if (word == A_NOISE_SCALE) return 32'hFF;
    if (word == A_TAP_SHIFT) return 32'hF;
    if (word >= A_DROP_COUNT && word <= A_INCOMPLETE_COUNT) return 32'hFFFF;
    if (word == A_SLOT_COUNT) return 32'hFFFF_FFFF;
    if (word >= A_PILOT && word < A_PILOT + 60) return 32'hFFFF_FFFF;
    if (word >= A_WEIGHT && word < A_WEIGHT + 64) return 32'h0FFF_0FFF;
    if (word >= A_CONTEXT && word < A_CONTEXT + 16 * 128) return 32'hFFFF_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  // Setup value of one address, if the section writes it
  function automatic bit setup_value(input int section, input logic [15:0] addr, output logic [31:0] value);
    int i;
    bit found;
    found = 1'b0;
    i = section_start[section];
    while (setup[i] != 48'hFFFF_FFFF_FFFF) begin
      if (setup[i][47:32] == addr) begin
        value = setup[i][31:0];
        found = 1'b1;
      end
      i++;
    end
    return found;
  endfunction

  // Checks word A of the users listed under one check number in context.hex
  task automatic check_context(input int check);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] word;
    for (int i = 0; i < int'(param[P_CONTEXT_LINES]); i++) begin
      if (int'(context_check[i][79:72]) == check) begin
        read_value(context_address(int'(context_check[i][71:64]), 0, 0), low);
        read_value(context_address(int'(context_check[i][71:64]), 0, 1), high);
        word = context_check[i][63:0];
        if ({high[24:0], low} !== word[56:0])
          fail($sformatf("user %0d word A 0x%016h, expected 0x%016h", context_check[i][71:64], {high, low}, word));
      end
    end
  endtask

  function automatic logic [63:0] context_value(input int check, input int user);
    for (int i = 0; i < int'(param[P_CONTEXT_LINES]); i++) begin
      if (int'(context_check[i][79:72]) == check && int'(context_check[i][71:64]) == user)
        return context_check[i][63:0];
    end
    return '0;
  endfunction

  // Users whose word B a setup section writes
  function automatic void section_users(input int section, ref int users [$]);
    int i;
    int user;
    users.delete();
    i = section_start[section];
    while (setup[i] != 48'hFFFF_FFFF_FFFF) begin
      if (setup[i][47:32] >= A_CONTEXT && setup[i][47:32] < A_CONTEXT + 16 * 128 && setup[i][35]) begin
        user = int'((setup[i][47:32] - A_CONTEXT) >> 4);
        if (!(user inside {users})) users.push_back(user);
      end
      i++;
    end
  endfunction

  // Word A of a user as the tag, history count and valid flag of CTX_A_HI
  task automatic read_word_a(input int user, output int tag, output int hist, output bit valid);
    logic [31:0] high;
    read_value(context_address(user, 0, 1), high);
    tag = int'(high[21:18]);
    hist = int'(high[23:22]);
    valid = high[24];
  endtask

  // Every listed user's valid flag is clear, since a slot of each was dropped or its word B written
  task automatic expect_invalid(ref int users [$], input string reason);
    int tag;
    int hist;
    bit valid;
    int stale;
    int first;
    stale = 0;
    first = -1;
    foreach (users[i]) begin
      read_word_a(users[i], tag, hist, valid);
      if (valid) begin
        stale++;
        if (first < 0) first = users[i];
      end
    end
    if (stale > 0) fail($sformatf("%0d users (user %0d first) keep a valid word A after %s", stale, first, reason));
  endtask

  task automatic start_run();
    init_state();
    if (!$value$plusargs("test=%s", test_name)) test_name = "latency";
    case_dir = {"tests/cases/", test_name};
    load_files();
    index_sections();
    axi_schedule = param[P_PARITY][0] ? 3'b010 : 3'b101;
    rst_n = 1'b0;
    rst_sample_n = 1'b0;

    // Test mode while the resets are asserted only bypasses the reset synchronizers
    repeat (4) @(posedge clk);
    test_mode = 1'b1;
    repeat (4) @(posedge clk);
    test_mode = 1'b0;
    repeat (12) @(posedge clk);
    #(2.0 * clk_half_ns * 0.3);
    rst_n = 1'b1;
    fork
      release_sample_reset(int'(param[P_RELEASE_BEAT]));
    join_none
    while (axi_reset_request > 0 || axi_reset_hold > 0 || !aresetn_history[1]) @(posedge clk);
    repeat (4) @(posedge clk);
    monitors_on = 1'b1;
  endtask

  // RUN END
  task automatic wait_required();
    bit all_seen;
    int seen_now;
    all_seen = 1'b0;
    while (!all_seen) begin
      all_seen = 1'b1;
      seen_now = packets_total;
      foreach (slot_required[key]) if (!slot_seen.exists(key)) all_seen = 1'b0;
      if (!all_seen) wait (packets_total > seen_now);
    end
  endtask

  task automatic wait_required_timeline(input int epoch);
    bit all_seen;
    int seen_now;
    all_seen = 1'b0;
    while (!all_seen) begin
      all_seen = 1'b1;
      seen_now = packets_total;
      foreach (slot_required[key]) if (int'(key[31:24]) == epoch && !slot_seen.exists(key)) all_seen = 1'b0;
      if (!all_seen) wait (packets_total > seen_now);
    end
  endtask

  task automatic check_counters(input int drops, input int overflows, input int strobe_errors,
                                input int incompletes);
    if (drops >= 0) read_expect(A_DROP_COUNT, 32'(drops), 32'hFFFF, OKAY);
    if (overflows >= 0) read_expect(A_OVERFLOW_COUNT, 32'(overflows), 32'hFFFF, OKAY);
    if (strobe_errors >= 0) read_expect(A_STROBE_ERROR_COUNT, 32'(strobe_errors), 32'hFFFF, OKAY);
    if (incompletes >= 0) read_expect(A_INCOMPLETE_COUNT, 32'(incompletes), 32'hFFFF, OKAY);
  endtask

  // Counters and the status bits that they set
  task automatic check_counters_and_status(input int drops, input int overflows, input int strobe_errors,
                                           input int incompletes);
    logic [31:0] value;
    logic [31:0] mask;
    check_counters(drops, overflows, strobe_errors, incompletes);
    value = '0;
    mask = '0;
    if (drops >= 0) {mask[0], value[0]} = {1'b1, drops > 0};
    if (overflows >= 0) {mask[1], value[1]} = {1'b1, overflows > 0};
    if (strobe_errors >= 0) {mask[2], value[2]} = {1'b1, strobe_errors > 0};
    if (incompletes >= 0) {mask[3], value[3]} = {1'b1, incompletes > 0};
    read_expect(A_IRQ_STATUS, value, mask, OKAY);
  endtask

  function automatic int expected_incomplete();
    return int'(param[P_INCOMPLETE]);
  endfunction

  // The first setup must be complete before the first strobe, so the counts above are exact
  task automatic first_setup();
    run_setup(0);
    if (beats_captured >= int'(param[P_FIRST_STROBE])) fail("the first setup ended after the first strobe");
  endtask

  task automatic finish_run();
    wait_required();
    repeat (3000) @(posedge clk);
    axi_idle();
    read_expect(A_SLOT_COUNT, 32'(packets_since_core_reset), 32'hFFFF_FFFF, OKAY);
    if (packet_beats != 0) fail("a packet was left unfinished");
    report_missing();
    finished = 1'b1;
    $display("packets %0d (%0d restored, %0d rebuilt after a gap, %0d right after the same user's previous slot), %s",
             packets_total, restores_seen, restarts_after_gap, consecutive_passes,
             $sformatf("errors %0d, core cycles %0d", error_count, cycle));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // BACKGROUND READS
  // Reads word B of configured users while the array works, since the context SRAM is shared with restores
  // and saves.
  bit          background_reads_on;

  task automatic background_context_reads();
    logic [31:0] value;
    logic [15:0] addr;
    int i;
    int lines;
    lines = section_start[1] - 1;
    while (background_reads_on) begin
      repeat (200 + $urandom_range(300)) @(posedge clk);
      if (!background_reads_on) break;
      i = $urandom_range(lines - 1);
      addr = setup[i][47:32];
      if (addr >= A_CONTEXT && addr < A_CONTEXT + 16 * 128 && addr[3])
        read_expect(addr, setup[i][31:0], 32'hFFFF_FFFF, OKAY);
    end
  endtask

  // Sequential traffic on one word B half and one register around a reset. Writes that complete with OKAY
  // must have taken effect; SLVERR is allowed only around a core reset, and reads then return zero.
  bit          traffic_on;
  logic [15:0] traffic_addr;
  logic [31:0] traffic_value;
  logic [31:0] traffic_alternative;
  bit          traffic_ambiguous;
  logic [31:0] traffic_register;
  int          traffic_slverr;
  int          traffic_okay;
  bit          traffic_core_reset;

  task automatic reset_traffic();
    int id;
    int step;
    logic [31:0] value;
    logic [31:0] noise_scale;
    step = 0;
    noise_scale = traffic_register;
    while (traffic_on) begin
      case (step % 3)
        0: begin
          value = $urandom;
          id = queue_write(traffic_addr, value, 4'hF, 0, 0);
          wait_op(id);
          if (op_killed[id % RESULT_SLOTS]) begin
            traffic_alternative = value;
            traffic_ambiguous = 1'b1;
          end else if (op_resp[id % RESULT_SLOTS] == OKAY) begin
            traffic_value = value;
            traffic_ambiguous = 1'b0;
            traffic_okay++;
          end else if (op_resp[id % RESULT_SLOTS] == SLVERR && traffic_core_reset
                       && op_reset_seen[id % RESULT_SLOTS]) begin
            traffic_slverr++;
          end else begin
            fail($sformatf("traffic write: response %0d", op_resp[id % RESULT_SLOTS]));
          end
        end
        1: begin
          id = queue_read(traffic_addr, 0);
          wait_op(id);
          value = op_rdata[id % RESULT_SLOTS];
          if (op_killed[id % RESULT_SLOTS]) begin
          end else if (op_resp[id % RESULT_SLOTS] == OKAY) begin
            if (value === traffic_value) begin
              traffic_ambiguous = 1'b0;
            end else if (traffic_ambiguous && value === traffic_alternative) begin
              traffic_value = value;
              traffic_ambiguous = 1'b0;
            end else begin
              fail($sformatf("traffic read 0x%08h, expected 0x%08h", value, traffic_value));
            end
            traffic_okay++;
          end else if (op_resp[id % RESULT_SLOTS] == SLVERR && traffic_core_reset
                       && op_reset_seen[id % RESULT_SLOTS]) begin
            if (value !== 0) fail($sformatf("read with SLVERR returned 0x%08h", value));
            traffic_slverr++;
          end else begin
            fail($sformatf("traffic read: response %0d", op_resp[id % RESULT_SLOTS]));
          end
        end
        default: begin
          id = queue_read(A_NOISE_SCALE, 0);
          wait_op(id);
          value = op_rdata[id % RESULT_SLOTS] & 32'hFF;
          if (op_killed[id % RESULT_SLOTS]) begin
          end else if (op_resp[id % RESULT_SLOTS] == OKAY) begin
            if (!(value === noise_scale || (traffic_core_reset && value === 0)))
              fail($sformatf("NOISE_SCALE read 0x%02h during traffic", value));
          end else if (op_resp[id % RESULT_SLOTS] == SLVERR && traffic_core_reset
                       && op_reset_seen[id % RESULT_SLOTS]) begin
            if (op_rdata[id % RESULT_SLOTS] !== 0) fail("read with SLVERR returned data");
          end else begin
            fail($sformatf("NOISE_SCALE read: response %0d", op_resp[id % RESULT_SLOTS]));
          end
        end
      endcase
      step++;
    end
  endtask

  // TESTS
  initial begin
    start_run();
    case (test_name)
      "latency": test_latency();
      "workload": test_workload();
      "rst_core": test_rst_core();
      "rst_sample": test_rst_sample();
      "rst_axi": test_rst_axi();
      "axi": test_axi();
      "phases": test_phases();
      "overload": test_overload();
      "backpressure": test_backpressure();
      "wordb": test_wordb();
      "frame": test_frame();
      "history": test_history();
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    finish_run();
  end

  // One user's slot without contention, for the latency. Then its next slot waits behind other users' passes
  // at a blocked tap output until just before the slot after it completes, which then must wait for that
  // pass's save and history write although no other user waits.
  task automatic test_latency();
    logic [31:0] value;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [31:0] slot_key;
    bit busy_seen;
    int second;
    int third;
    longint latency;
    int user;
    marker_count = 3;
    marker_beat[0] = int'(param[P_TEST + 1]);
    marker_beat[1] = int'(param[P_TEST + 2]);
    marker_beat[2] = int'(param[P_TEST + 7]);
    user = int'(param[P_TEST + 3]);
    first_setup();

    // Array busy while the first slot is processed
    busy_seen = 1'b0;
    wait_beat(marker_beat[0]);
    while (packets_total < 1) begin
      read_value(A_STATUS, value);
      if (value[1]) busy_seen = 1'b1;
    end
    repeat (200) @(posedge clk);
    read_expect(A_STATUS, 32'h1, 32'h3, OKAY);
    if (!busy_seen) fail("STATUS never showed the array busy during a pass");
    latency = packet_cycle[0] - marker_cycle[0];
    $display("slot %0d of user %0d: %0d core cycles from its last chip to its last tap beat", packet_slot[0],
             packet_user[0], latency);

    // The other users' passes fill the blocked output, then they are disabled, which drops their waiting slots
    wait_beat(int'(param[P_TEST + 4]));
    tap_ready_force_low = 1'b1;
    wait_beat(int'(param[P_TEST + 5]));
    for (int i = section_start[1]; setup[i] != 48'hFFFF_FFFF_FFFF; i++)
      ctx_unchecked[int'((setup[i][47:32] - A_CONTEXT) >> 4)] = 1'b1;
    run_setup(1);
    wait_beat(int'(param[P_TEST + 6]));
    tap_ready_force_low = 1'b0;

    // Word A read while the second slot is restored and saved is the old or the new word, half by half
    old_word = context_value(1, user);
    new_word = context_value(2, user);
    slot_key = {8'(0), 1'b0, 7'(user), 4'(0), 4'(0), 8'(0)};
    while (!slot_seen.exists(slot_key)) begin
      read_value(context_address(user, 0, 0), value);
      if (value !== new_word[31:0] && value !== old_word[31:0])
        fail($sformatf("word A low half 0x%08h mixes two saves", value));
      read_value(context_address(user, 0, 1), value);
      if (value[24:0] !== new_word[56:32] && value[24:0] !== old_word[56:32])
        fail($sformatf("word A high half 0x%08h mixes two saves", value));
    end

    // The third slot completed shortly before the second's packet, so before that pass's save and history write
    wait_required();
    second = -1;
    third = -1;
    for (int k = 0; k < packets_total && k < MAX_PACKETS; k++) begin
      if (packet_user[k] == user && packet_slot[k] == 0) second = k;
      if (packet_user[k] == user && packet_slot[k] == 1) third = k;
    end
    if (second < 0 || third < 0) fail("the user's later slots are missing");
    else if (marker_cycle[2] < packet_cycle[second] - 2000 || marker_cycle[2] > packet_cycle[second])
      fail($sformatf("the third slot completed %0d cycles before the second's packet, not close to its pass",
                     packet_cycle[second] - marker_cycle[2]));
    else
      $display("third slot completed %0d cycles before the second's packet, sent %0d cycles after it",
               packet_cycle[second] - marker_cycle[2], packet_cycle[third] - packet_cycle[second]);
    check_context(0);

    // The other users' waiting slots are counted as dropped
    read_value(A_DROP_COUNT, value);
    if (packets_total + int'(value[15:0]) != int'(param[P_COMPLETIONS]))
      fail($sformatf("%0d packets and %0d drops of %0d completed slots", packets_total, value[15:0],
                     param[P_COMPLETIONS]));
    check_counters_and_status(-1, 0, 0, expected_incomplete());
    read_expect(A_IRQ_STATUS, {31'h0, value[15:0] != 0}, 32'h1, OKAY);
    $display("FIGURE slot_latency_cycles %0d", latency);
  endtask

  // 112 users whose slots complete together, for throughput and power
  task automatic test_workload();
    int bursts;
    int burst_slot [4];
    longint previous;
    longint spacing;
    longint longest;
    int served;
    int fewest;
    int chips;
    longint first_cycle;
    longint last_cycle;
    bursts = int'(param[P_TEST]);
    for (int b = 0; b < bursts; b++) burst_slot[b] = int'(param[P_TEST + 1 + b]);
    marker_count = 1;
    marker_beat[0] = int'(param[P_TEST + 5]);
    first_setup();
    background_reads_on = 1'b1;
    fork
      background_context_reads();
    join_none
    wait_required();
    background_reads_on = 1'b0;
    check_counters_and_status(0, 0, 0, expected_incomplete());

    longest = 0;
    fewest = 128;
    first_cycle = 0;
    last_cycle = 0;
    for (int b = 0; b < bursts; b++) begin
      previous = -1;
      served = 0;
      for (int p = 0; p < packets_total && p < MAX_PACKETS; p++) begin
        if (packet_slot[p] != burst_slot[b]) continue;
        if (packet_good[p]) served++;
        if (first_cycle == 0) first_cycle = packet_cycle[p];
        last_cycle = packet_cycle[p];
        if (previous >= 0) begin
          spacing = packet_cycle[p] - previous;
          if (spacing > longest) longest = spacing;
        end
        previous = packet_cycle[p];
      end
      $display("burst of slot %0d: %0d users served", burst_slot[b], served);
      if (served < fewest) fewest = served;
    end

    // The smallest whole number of chips a cycle that fits a user slot into the measured hold
    chips = (longest > 0) ? int'((2560 + longest - 1) / longest) : 0;
    $display("longest spacing of consecutive packets inside a burst: %0d core cycles", longest);
    $display("FIGURE user_slot_cycles %0d", longest);
    $display("FIGURE chips_per_cycle %0d", chips);
    $display("FIGURE workload_users %0d", fewest);
    $display("FIGURE workload_start_ns %0d", longint'(real'(marker_cycle[0]) * 2.0 * clk_half_ns));
    $display("FIGURE workload_end_ns %0d", longint'(real'(last_cycle) * 2.0 * clk_half_ns));
  endtask

  // Core reset alone in mid-traffic and mid-transfer
  task automatic test_rst_core();
    int id_read;
    int id_write;
    int id_check;
    logic [31:0] value;
    int deadline;
    deadline = int'(param[P_TEST]);
    first_setup();
    void'(setup_value(0, A_NOISE_SCALE, traffic_register));

    // Reset while the array works on the third slot of the burst
    wait (packets_total >= 2 || beats_captured > deadline);
    if (packets_total < 2) fail("the first packets did not come before the reset");
    traffic_addr = context_address(100, 1, 1);
    traffic_value = $urandom;
    write_expect(traffic_addr, traffic_value, OKAY);
    traffic_ambiguous = 1'b0;
    traffic_core_reset = 1'b1;
    traffic_on = 1'b1;
    fork
      reset_traffic();
    join_none
    repeat (250 + $urandom_range(40)) @(posedge clk);
    if (irq !== 1'b1) fail("irq low before the core reset with an incomplete slot counted");

    // The next packet is held at the tap port, so that the moment at which the core reset takes effect shows
    // there, while the slave's ready signals are high and transfers are in flight
    tap_ready_force_low = 1'b1;
    wait (tap_valid === 1'b1);
    repeat ($urandom_range(20)) @(posedge clk);
    assert_core_reset();
    min_epoch = strobe_beats.size();
    repeat (40) @(posedge clk);
    if (!core_reset_shown) fail("the core reset did not reach tap_valid or irq");
    ctx_clear_all();
    packets_since_core_reset = 0;
    last_dispatched = -1;

    // An access in the first AXI cycle after the release; a traffic transfer held at the ports goes first
    traffic_on = 1'b0;
    tap_ready_force_low = 1'b0;
    release_core_reset();
    wait_axi_edge();
    id_read = queue_read(A_ID, 0);
    id_write = queue_write(A_TAP_SHIFT, 32'h7, 4'hF, 0, 0);
    id_check = queue_read(A_TAP_SHIFT, 0);
    wait_op(id_read);
    wait_op(id_write);
    wait_op(id_check);
    if (op_resp[id_read % RESULT_SLOTS] !== OKAY || op_rdata[id_read % RESULT_SLOTS] !== ID_VALUE)
      fail("ID read right after the core reset failed");
    if (op_resp[id_write % RESULT_SLOTS] !== OKAY) fail("write right after the core reset failed");
    if (op_resp[id_check % RESULT_SLOTS] !== OKAY || op_rdata[id_check % RESULT_SLOTS][3:0] !== 4'h7)
      fail("TAP_SHIFT written right after the core reset reads back wrong");
    axi_idle();
    $display("traffic around the core reset: %0d OKAY, %0d SLVERR", traffic_okay, traffic_slverr);

    // Registers are back at their reset values and the SRAM word keeps its last written value
    read_expect(A_CTRL, 32'h0, 32'h1, OKAY);
    read_expect(A_NOISE_SCALE, 32'h0, 32'hFF, OKAY);
    read_expect(A_IRQ_ENABLE, 32'h0, 32'hF, OKAY);
    read_expect(A_PILOT, 32'h0, 32'hFFFF_FFFF, OKAY);
    read_expect(A_WEIGHT, 32'h0, 32'h0FFF_0FFF, OKAY);
    read_expect(A_STATUS, 32'h0, 32'h1, OKAY);
    check_counters_and_status(0, 0, 0, 0);
    if (irq !== 1'b0) fail("irq high after the core reset");
    read_value(traffic_addr, value);
    if (!(value === traffic_value || (traffic_ambiguous && value === traffic_alternative)))
      fail($sformatf("word B after the core reset 0x%08h, expected 0x%08h", value, traffic_value));
    read_value(context_address(int'(param[P_TEST + 2]), 0, 1), value);
    if (value[24]) fail("word A valid after the core reset");
    reset_at_acceptance();
    run_setup(0);
    if (beats_captured >= int'(param[P_TEST + 1])) fail("the setup after the core reset ended after the strobe");

    // Taps of the next timeline
    wait_beat(int'(param[P_TEST + 1]) + 40);
    read_expect(A_STATUS, 32'h1, 32'h1, OKAY);
    wait_required();
    check_counters_and_status(0, 0, 0, expected_incomplete());
  endtask

  // Sample reset alone in mid-traffic
  task automatic test_rst_sample();
    int users_configured [$];
    int users;
    int incomplete_late;
    int id_status;
    int id_write;
    int id_check;
    users = int'(param[P_TEST + 3]);
    incomplete_late = int'(param[P_TEST + 4]);
    first_setup();

    wait (packets_total >= 2 || beats_captured > int'(param[P_TEST]));
    if (packets_total < 2) fail("the first packets did not come before the reset");

    // Near the end of the next pass, when the array reads the last words of the slot and the newest words are
    // likely to wait in the crossing FIFO for the same SRAM
    repeat (500 + $urandom_range(30)) @(posedge clk);
    @(posedge clk_sample);
    #(2.0 * sample_half_ns * 0.3);
    rst_sample_n = 1'b0;

    // Release at the chosen beat phase, then an access in the first AXI cycle
    release_sample_reset(int'(param[P_TEST + 1]));
    wait_axi_edge();
    id_status = queue_read(A_STATUS, 0);
    id_write = queue_write(A_NOISE_SCALE, 32'h21, 4'hF, 0, 0);
    id_check = queue_read(A_NOISE_SCALE, 0);
    wait_op(id_status);
    wait_op(id_write);
    wait_op(id_check);
    if (op_resp[id_status % RESULT_SLOTS] !== OKAY || op_rdata[id_status % RESULT_SLOTS][0] !== 1'b0)
      fail("STATUS right after the sample reset: not OKAY or still frame-aligned");
    if (op_resp[id_write % RESULT_SLOTS] !== OKAY) fail("write right after the sample reset failed");
    if (op_resp[id_check % RESULT_SLOTS] !== OKAY || op_rdata[id_check % RESULT_SLOTS][7:0] !== 8'h21)
      fail("NOISE_SCALE written right after the sample reset reads back wrong");
    write_expect(A_NOISE_SCALE, setup_noise_scale(), OKAY);

    // Registers and contexts survive
    check_setup(0);
    wait_beat(int'(param[P_TEST + 2]) + 40);
    read_expect(A_STATUS, 32'h1, 32'h1, OKAY);

    // Every user completed a slot on word 2 of the new timeline, counted as incomplete, which clears its valid
    // flag, also for the users whose slot of the first timeline was saved
    section_users(0, users_configured);
    expect_invalid(users_configured, "an incomplete slot");
    wait_required();

    // Slots waiting at the reset and slots that started before the new strobe are counted as incomplete
    check_counters_and_status(0, 0, 0, incomplete_late + users - packets_by_epoch[0]);
    if (irq !== 1'b1) fail("irq low with the incomplete status bit set and enabled");
    $display("timeline 0 packets %0d of %0d", packets_by_epoch[0], users);
  endtask

  // A write and a read presented on the AXI edge at which the slave first sees a core reset. Taken then, they
  // are answered with SLVERR and write nothing; taken after the release, they are performed.
  task automatic reset_at_acceptance();
    int id_write;
    int id_read;
    longint release_edge;
    axi_idle();
    wait_axi_edge();
    #(2.0 * clk_half_ns * 0.2);
    id_write = queue_write(A_NOISE_SCALE, 32'h5A, 4'hF, 0, 0);
    id_read = queue_read(A_ID, 0);
    #(2.0 * clk_half_ns * 0.17);
    rst_n = 1'b0;
    repeat (40) @(posedge clk);
    release_core_reset();
    release_edge = axi_edges;
    wait_op(id_write);
    wait_op(id_read);
    if (op_accept[id_write % RESULT_SLOTS] < release_edge) begin
      read_expect(A_NOISE_SCALE, 32'h0, 32'hFF, OKAY);
    end else begin
      if (op_resp[id_write % RESULT_SLOTS] !== OKAY) fail("write taken after the core reset failed");
      read_expect(A_NOISE_SCALE, 32'h5A, 32'hFF, OKAY);
    end
    $display("write and read at the core reset: taken %0s, responses %0d and %0d",
             op_taken_in_reset[id_write % RESULT_SLOTS] ? "while the reset was seen" : "outside it",
             op_resp[id_write % RESULT_SLOTS], op_resp[id_read % RESULT_SLOTS]);
    last_dispatched = -1;
  endtask

  function automatic logic [31:0] setup_word_b(input int user);
    logic [31:0] value;
    value = 0;
    void'(setup_value(0, context_address(user, 1, 0), value));
    return value;
  endfunction

  function automatic logic [31:0] setup_noise_scale();
    logic [31:0] value;
    value = 0;
    void'(setup_value(0, A_NOISE_SCALE, value));
    return value;
  endfunction

  // Interconnect reset alone in mid-traffic
  task automatic test_rst_axi();
    int id_read;
    int id_write;
    int id_check;
    logic [31:0] value;
    first_setup();
    void'(setup_value(0, A_NOISE_SCALE, traffic_register));

    wait (packets_total >= 2 || beats_captured > int'(param[P_TEST]));
    if (packets_total < 2) fail("the first packets did not come before the reset");
    traffic_addr = context_address(100, 1, 1);
    traffic_value = $urandom;
    write_expect(traffic_addr, traffic_value, OKAY);
    traffic_ambiguous = 1'b0;
    traffic_core_reset = 1'b0;
    traffic_on = 1'b1;
    bready_percent = 60;
    rready_percent = 60;
    fork
      reset_traffic();
    join_none
    repeat (200 + $urandom_range(40)) @(posedge clk);
    axi_reset_request = 4;
    traffic_on = 1'b0;
    while (axi_reset_request > 0) @(posedge clk);

    // The first transfers are presented in the first AXI cycle after the reset ends
    id_read = queue_read(A_ID, 0);
    id_write = queue_write(A_TAP_SHIFT, setup_tap_shift(), 4'hF, 0, 0);
    id_check = queue_read(A_NOISE_SCALE, 0);
    wait_op(id_read);
    wait_op(id_write);
    wait_op(id_check);
    if (op_resp[id_read % RESULT_SLOTS] !== OKAY || op_rdata[id_read % RESULT_SLOTS] !== ID_VALUE)
      fail("ID read right after the AXI reset failed");
    bready_percent = 100;
    rready_percent = 100;
    axi_idle();

    // Registers and contexts went on
    check_setup(0);
    read_value(traffic_addr, value);
    if (!(value === traffic_value || (traffic_ambiguous && value === traffic_alternative)))
      fail($sformatf("word B after the AXI reset 0x%08h, expected 0x%08h", value, traffic_value));

    // A context read taken on the AXI edge before the interconnect reset finishes in the core, unanswered
    wait_axi_edge();
    #(2.0 * clk_half_ns * 0.2);
    id_read = queue_read(context_address(int'(param[P_TEST + 1]), 1, 0), 0);
    repeat (2) @(posedge clk);
    #(2.0 * clk_half_ns * 0.2);
    axi_reset_request = 4;
    while (axi_reset_request > 0 || axi_reset_hold > 0 || !aresetn_history[1]) @(posedge clk);
    if (!op_killed[id_read % RESULT_SLOTS]) fail("the context read was answered before the AXI reset");
    read_expect(context_address(int'(param[P_TEST + 1]), 1, 0), setup_word_b(int'(param[P_TEST + 1])), 32'hFFFF_FFFF,
                OKAY);
    wait_required();
    check_counters_and_status(0, 0, 0, expected_incomplete());
  endtask

  function automatic logic [31:0] setup_tap_shift();
    logic [31:0] value;
    value = 4;
    void'(setup_value(0, A_TAP_SHIFT, value));
    return value;
  endfunction

  // Registers, responses, ordering and interrupts
  typedef struct {
    logic [15:0] addr;
    logic [31:0] reset;
    logic [31:0] mask;
  } register_t;

  task automatic register_reset_values();
    register_t list [$];
    list.push_back('{A_ID, ID_VALUE, 32'hFFFF_FFFF});
    list.push_back('{A_CTRL, 32'h0, 32'h1});
    list.push_back('{A_STATUS, 32'h0, 32'h3});
    list.push_back('{A_IRQ_STATUS, 32'h0, 32'hF});
    list.push_back('{A_IRQ_ENABLE, 32'h0, 32'hF});
    list.push_back('{A_NOISE_SCALE, 32'h0, 32'hFF});
    list.push_back('{A_TAP_SHIFT, 32'h4, 32'hF});
    list.push_back('{A_DROP_COUNT, 32'h0, 32'hFFFF});
    list.push_back('{A_OVERFLOW_COUNT, 32'h0, 32'hFFFF});
    list.push_back('{A_STROBE_ERROR_COUNT, 32'h0, 32'hFFFF});
    list.push_back('{A_INCOMPLETE_COUNT, 32'h0, 32'hFFFF});
    list.push_back('{A_SLOT_COUNT, 32'h0, 32'hFFFF_FFFF});
    for (int s = 0; s < 15; s++) list.push_back('{16'(A_PILOT + 4 * s), 32'h0, 32'hFFFF_FFFF});
    for (int w = 0; w < 16; w++) list.push_back('{16'(A_WEIGHT + 4 * w), 32'h0, 32'h0FFF_0FFF});
    foreach (list[i]) read_expect(list[i].addr, list[i].reset, list[i].mask, OKAY);
    for (int u = 0; u < 128; u += 9) read_expect(context_address(u, 0, 1), 32'h0, 32'h0100_0000, OKAY);
  endtask

  task automatic register_access();
    logic [31:0] patterns [4];
    logic [15:0] rw [$];
    logic [15:0] unmapped [$];
    logic [31:0] value;
    patterns = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    rw.push_back(A_IRQ_ENABLE);
    rw.push_back(A_NOISE_SCALE);
    rw.push_back(A_TAP_SHIFT);
    for (int s = 0; s < 15; s++) rw.push_back(16'(A_PILOT + 4 * s));
    for (int w = 0; w < 16; w++) rw.push_back(16'(A_WEIGHT + 4 * w));
    rw.push_back(context_address(5, 1, 1));
    rw.push_back(context_address(127, 1, 1));
    // Reserved bits of word B are written as zero
    foreach (patterns[p]) begin
      foreach (rw[i]) write_expect(rw[i], pattern_value(rw[i], patterns[p] ^ 32'(i)), OKAY);
      foreach (rw[i]) read_expect(rw[i], pattern_value(rw[i], patterns[p] ^ 32'(i)), field_mask(rw[i]), OKAY);
    end
    write_expect(A_CTRL, 32'h1, OKAY);
    read_expect(A_CTRL, 32'h1, 32'h1, OKAY);
    write_expect(A_CTRL, 32'h0, OKAY);
    read_expect(A_CTRL, 32'h0, 32'h1, OKAY);

    // Read-only and unmapped addresses
    write_expect(A_NOISE_SCALE, 32'h33, OKAY);
    write_expect(A_ID, 32'h0, SLVERR);
    read_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);
    write_expect(A_STATUS, 32'hFFFF_FFFF, SLVERR);
    read_expect(A_STATUS, 32'h0, 32'h3, OKAY);
    write_expect(context_address(3, 0, 0), 32'hFFFF_FFFF, SLVERR);
    write_expect(context_address(3, 0, 1), 32'hFFFF_FFFF, SLVERR);
    read_expect(context_address(3, 0, 1), 32'h0, 32'h0100_0000, OKAY);
    unmapped = '{16'h001C, 16'h0034, 16'h0038, 16'h003C, 16'h007C, 16'h00C0, 16'h0100, 16'h0FFC, 16'h1800,
                 16'h2000, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      write_expect(unmapped[i], 32'hFFFF_FFFF, SLVERR);
      read_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, SLVERR);
    end
    read_expect(A_NOISE_SCALE, 32'h33, 32'hFF, OKAY);

    // Partial strobes change nothing
    foreach (patterns[p]) begin
      int id;
      logic [3:0] strobe;
      strobe = (p == 0) ? 4'h1 : (p == 1) ? 4'h7 : (p == 2) ? 4'h0 : 4'hE;
      id = queue_write(A_NOISE_SCALE, 32'hCC, strobe, 0, 0);
      wait_op(id);
      if (op_resp[id % RESULT_SLOTS] !== SLVERR) fail($sformatf("write with strobe %b not SLVERR", strobe));
      id = queue_write(context_address(5, 1, 0), 32'hFFFF_FF00, strobe, 0, 0);
      wait_op(id);
      if (op_resp[id % RESULT_SLOTS] !== SLVERR) fail($sformatf("word B write with strobe %b not SLVERR", strobe));
    end
    read_expect(A_NOISE_SCALE, 32'h33, 32'hFF, OKAY);

    // The low address bits are ignored
    write_expect(16'(A_NOISE_SCALE + 3), 32'h44, OKAY);
    read_expect(16'(A_NOISE_SCALE + 2), 32'h44, 32'hFF, OKAY);

    // Timing offset limit on word B
    write_expect(context_address(9, 1, 0), {7'h0, 17'd76799, 8'h00}, OKAY);
    read_expect(context_address(9, 1, 0), {7'h0, 17'd76799, 8'h00}, 32'hFFFF_FFFF, OKAY);
    write_expect(context_address(9, 1, 0), {7'h0, 17'd76800, 8'h00}, SLVERR);
    write_expect(context_address(9, 1, 0), {7'h0, 17'h1FFFF, 8'h00}, SLVERR);
    read_expect(context_address(9, 1, 0), {7'h0, 17'd76799, 8'h00}, 32'hFFFF_FFFF, OKAY);
    write_expect(context_address(9, 1, 1), 32'h00AB_CDEF, OKAY);
    write_expect(context_address(9, 1, 0), 32'h0, OKAY);
    read_expect(context_address(9, 1, 1), 32'h00AB_CDEF, 32'hFFFF_FFFF, OKAY);
    read_expect(context_address(9, 1, 0), 32'h0, 32'hFFFF_FFFF, OKAY);
  endtask

  function automatic logic [31:0] pattern_value(input logic [15:0] addr, input logic [31:0] value);
    return (addr >= A_CONTEXT) ? (value & 32'h00FF_FFFF) : value;
  endfunction

  // Writes and reads queued together, so each address follows the last accepted one
  task automatic back_to_back(input int seed);
    int ids [$];
    logic [31:0] values [8];
    int id_write;
    int id_read;
    logic [31:0] old_value;
    for (int k = 0; k < 8; k++) values[k] = $urandom ^ 32'(seed);
    for (int k = 0; k < 8; k++)
      ids.push_back(queue_write(16'(A_PILOT + 4 * k), values[k], 4'hF, (k == 3) ? 2 : 0, (k == 5) ? 3 : 0));
    for (int k = 0; k < 8; k++) ids.push_back(queue_read(16'(A_PILOT + 4 * k), 0));
    foreach (ids[i]) wait_op(ids[i]);
    for (int k = 0; k < 8; k++) begin
      if (op_resp[ids[k] % RESULT_SLOTS] !== OKAY) fail($sformatf("back-to-back write %0d failed", k));
    end

    // A read accepted before the write of the same address returns the old value
    for (int k = 0; k < 8; k++) begin
      logic [31:0] data;
      data = op_rdata[ids[8 + k] % RESULT_SLOTS];
      if (op_accept[ids[8 + k] % RESULT_SLOTS] >= op_accept[ids[k] % RESULT_SLOTS]) begin
        if (data !== values[k])
          fail($sformatf("back-to-back read %0d: 0x%08h, expected 0x%08h", k, data, values[k]));
      end else begin
        if (data === values[k] && values[k] != 0)
          fail($sformatf("back-to-back read %0d accepted before its write saw the new value", k));
      end
    end

    // A read and a write of one address accepted on the same edge: the write is performed first
    for (int k = 0; k < 6; k++) begin
      read_value(A_NOISE_SCALE, old_value);
      id_write = queue_write(A_NOISE_SCALE, 32'(8'(k * 37 + seed)), 4'hF, 0, k % 2);
      id_read = queue_read(A_NOISE_SCALE, (k / 2) % 2);
      wait_op(id_write);
      wait_op(id_read);
      if (op_accept[id_read % RESULT_SLOTS] >= op_accept[id_write % RESULT_SLOTS]) begin
        if (op_rdata[id_read % RESULT_SLOTS][7:0] !== 8'(k * 37 + seed))
          fail("read accepted with or after a write returned the old value");
      end else if (op_rdata[id_read % RESULT_SLOTS][7:0] !== old_value[7:0]) begin
        fail("read accepted before a write returned the new value");
      end
    end
  endtask

  task automatic test_axi();
    logic [31:0] value;
    int strobe_beat;
    int resync_beat;
    int early_beat;
    int late_beat;
    int last_beat;
    early_beat = int'(param[P_TEST]);
    late_beat = int'(param[P_TEST + 1]);
    strobe_beat = int'(param[P_TEST + 2]);
    resync_beat = int'(param[P_TEST + 3]);

    // Reset values, access types and responses, all before the first strobe
    register_reset_values();
    register_access();
    bready_percent = 50;
    rready_percent = 50;
    back_to_back(1);
    phase_skip_requests++;
    repeat (8) @(posedge clk);
    back_to_back(2);
    bready_percent = 100;
    rready_percent = 100;
    if (beats_captured >= strobe_beat) fail("register checks ran past the first strobe");
    run_setup(0);
    read_expect(A_CTRL, 32'h0, 32'h1, OKAY);

    // A completion while RUN is 0 is ignored
    wait_beat(early_beat);
    repeat (300) @(posedge clk);
    check_counters(0, 0, 0, 0);
    read_expect(A_STATUS, 32'h1, 32'h3, OKAY);
    write_expect(A_CTRL, 32'h1, OKAY);

    // Incomplete slot, its status bit, enable and clear
    wait_beat(late_beat);
    repeat (300) @(posedge clk);
    check_counters(0, 0, 0, 1);
    read_expect(A_IRQ_STATUS, 32'h8, 32'hF, OKAY);
    if (irq !== 1'b0) fail("irq high while disabled");
    write_expect(A_IRQ_ENABLE, 32'h8, OKAY);
    repeat (8) @(posedge clk);
    if (irq !== 1'b1) fail("irq low with an enabled status bit");
    write_expect(A_IRQ_STATUS, 32'h7, OKAY);
    read_expect(A_IRQ_STATUS, 32'h8, 32'hF, OKAY);
    write_expect(A_IRQ_STATUS, 32'h8, OKAY);
    read_expect(A_IRQ_STATUS, 32'h0, 32'hF, OKAY);
    repeat (8) @(posedge clk);
    if (irq !== 1'b0) fail("irq high after its status bit was cleared");
    write_expect(A_INCOMPLETE_COUNT, 32'h1234, OKAY);
    check_counters(0, 0, 0, 0);

    // Strobe off its phase, then the two incomplete slots of the new timeline
    wait_beat(resync_beat);
    repeat (300) @(posedge clk);
    check_counters(0, 0, 1, 0);
    read_expect(A_IRQ_STATUS, 32'h4, 32'hF, OKAY);
    read_expect(A_STATUS, 32'h1, 32'h1, OKAY);
    write_expect(A_IRQ_ENABLE, 32'hF, OKAY);
    wait_beat(resync_beat + 4 * int'(param[P_TEST + 4]));
    repeat (300) @(posedge clk);
    check_counters(0, 0, 1, 2);
    read_expect(A_IRQ_STATUS, 32'hC, 32'hF, OKAY);
    if (irq !== 1'b1) fail("irq low with enabled status bits");
    write_expect(A_STROBE_ERROR_COUNT, 32'h0, OKAY);
    write_expect(A_IRQ_STATUS, 32'hF, OKAY);
    check_counters(0, 0, 0, 2);
    read_expect(A_IRQ_STATUS, 32'h0, 32'hF, OKAY);

    // Sample words faster than the core can take them fill the crossing FIFO
    @(posedge clk_sample);
    sample_half_ns = 0.5;
    beat_divider = 1;
    repeat (400) @(posedge clk_sample);
    beat_divider = 8;
    sample_half_ns = 32.55 / 2.0;
    repeat (400) @(posedge clk);
    read_value(A_OVERFLOW_COUNT, value);
    if (value[15:0] == 0) fail("no overflow counted after a burst of sample words");
    read_expect(A_IRQ_STATUS, 32'h2, 32'h2, OKAY);
    write_expect(A_OVERFLOW_COUNT, 32'h0, OKAY);
    write_expect(A_IRQ_STATUS, 32'hF, OKAY);
    read_expect(A_IRQ_STATUS, 32'h0, 32'h2, OKAY);
    write_expect(A_SLOT_COUNT, 32'h0, OKAY);
    write_expect(A_CTRL, 32'h0, OKAY);

    // A sample reset of the shortest length, a few words after a strobe, clears both sides of the crossing
    // FIFO, so no word of that strobe is seen again
    last_beat = int'(param[P_TEST + 5]);
    if (beats_captured >= last_beat - 60) fail("register checks ran past the last strobe");
    wait_beat(last_beat - 60);
    @(posedge clk_sample);
    #(2.0 * sample_half_ns * 0.3);
    rst_sample_n = 1'b0;
    repeat (6) @(posedge clk_sample);
    release_sample_reset(last_beat - 20);
    wait_beat(last_beat + 6);
    repeat (60) @(posedge clk);
    read_expect(A_STATUS, 32'h1, 32'h1, OKAY);
    wait_beat(last_beat + 18);
    @(posedge clk_sample);
    #(2.0 * sample_half_ns * 0.3);
    rst_sample_n = 1'b0;
    repeat (SAMPLE_RESET_CYCLES) @(posedge clk_sample);
    #(2.0 * sample_half_ns * 0.3);
    rst_sample_n = 1'b1;
    repeat (300) @(posedge clk);
    read_expect(A_STATUS, 32'h0, 32'h1, OKAY);
  endtask

  // Sample reset released at each beat phase before a strobe, and a strobe off its phase
  task automatic test_phases();
    int releases;
    int users;
    releases = int'(param[P_TEST]);
    users = int'(param[P_TEST + 1]);
    first_setup();
    for (int r = 0; r < releases; r++) begin
      wait (packets_by_epoch[r] >= users || beats_captured > int'(param[P_TEST + 2 + 2 * r]));
      if (packets_by_epoch[r] < users) fail($sformatf("timeline %0d packets missing before the reset", r));
      @(posedge clk_sample);
      #(2.0 * sample_half_ns * 0.3);
      rst_sample_n = 1'b0;
      repeat (12) @(posedge clk_sample);
      release_sample_reset(int'(param[P_TEST + 3 + 2 * r]));
    end
    wait_required();
    check_counters_and_status(0, 0, 1, expected_incomplete());
  endtask

  // More users than fit a slot, then fewer. The last users still wait with their first slot when the second
  // completes, and both are served, oldest first.
  task automatic test_overload();
    int disabled;
    int completions;
    int counted;
    int late_first;
    logic [31:0] drops;
    logic [31:0] cleared;
    completions = int'(param[P_COMPLETIONS]);
    disabled = int'(param[P_TEST + 1]);
    marker_count = 1;
    marker_beat[0] = int'(param[P_TEST + 2]);
    first_setup();
    background_reads_on = 1'b1;
    fork
      background_context_reads();
    join_none
    wait_beat(int'(param[P_TEST]));
    background_reads_on = 1'b0;

    // Up to here a user completed its next slot while one waited, and nothing was dropped
    read_expect(A_DROP_COUNT, 32'h0, 32'hFFFF, OKAY);
    if (irq_seen) fail("irq raised with no slot dropped");

    // A disabled user may finish the slot in its pass, with its history count from before the write. The
    // slots that it leaves waiting are dropped and counted.
    for (int i = section_start[1]; setup[i] != 48'hFFFF_FFFF_FFFF; i++)
      ctx_unchecked[int'((setup[i][47:32] - A_CONTEXT) >> 4)] = 1'b1;
    section_in_pass = 1'b1;
    run_setup(1);
    section_in_pass = 1'b0;
    wait_required();
    repeat (2000) @(posedge clk);

    // First slots whose pass began after the second slot end. A packet leaves less than 900 cycles after its
    // pass starts.
    late_first = 0;
    for (int k = 0; k < packets_total && k < MAX_PACKETS; k++) begin
      if (packet_slot[k] == 0 && packet_cycle[k] > marker_cycle[0] + 900) late_first++;
    end

    // Every completed slot was sent or, left waiting by a disabled user, counted
    read_value(A_DROP_COUNT, drops);
    counted = packets_total + int'(drops[15:0]);
    $display("completions %0d, packets %0d, drops %0d, first slots served after the second completed %0d",
             completions, packets_total, drops[15:0], late_first);
    if (late_first == 0) fail("no user waited with two slots, so the run shows nothing of them");
    if (drops[15:0] == 0 || int'(drops[15:0]) > 2 * disabled)
      fail($sformatf("%0d slots dropped by disabling %0d users", drops[15:0], disabled));
    if (counted != completions)
      fail($sformatf("packets and drops add to %0d of %0d completions", counted, completions));
    check_counters_and_status(-1, 0, 0, expected_incomplete());
    read_expect(A_IRQ_STATUS, 32'h1, 32'h1, OKAY);
    if (irq !== 1'b1) fail("irq low after slots were dropped");

    // A write of any value clears the count. Every completion is sent or counted by now, so no drop can meet
    // the write and the count must read back as 0.
    write_expect(A_DROP_COUNT, 32'hFFFF_FFFF, OKAY);
    read_value(A_DROP_COUNT, cleared);
    if (cleared !== 32'd0)
      fail($sformatf("DROP_COUNT reads %0d after a write, expected 0: the write did not clear the %0d drops",
                     cleared, drops[15:0]));
  endtask

  // Polls STATUS while the tap output is blocked. Once the passes that had room are done, no pass may hold
  // the array, since a started pass must never wait for the output.
  bit          idle_watch_on;
  int          idle_reads;

  task automatic watch_idle_array();
    logic [31:0] value;
    while (idle_watch_on) begin
      read_value(A_STATUS, value);
      idle_reads++;
      if (value[1] && idle_watch_on) fail("a pass holds the array while the tap output is blocked");
      repeat (1500 + $urandom_range(500)) @(posedge clk);
    end
  endtask

  // Long back-pressure on the tap output across three slot ends. Slots that wait keep their place while their
  // samples are intact: the second waiting slot drops nothing, a third completion drops the oldest, and a
  // slot whose samples are overwritten before it can start is dropped at dispatch. Every drop is counted and
  // clears the user's valid flag.
  task automatic test_backpressure();
    int users [$];
    int tag;
    int hist;
    bit valid;
    int not_run;
    int stale;
    int served [4];
    logic [31:0] drops;
    logic [31:0] early_drops;
    tap_ready_percent = 70;
    first_setup();
    section_users(0, users);
    wait_beat(int'(param[P_TEST]));
    tap_ready_force_low = 1'b1;
    wait_beat(int'(param[P_TEST + 4]));
    idle_watch_on = 1'b1;
    idle_reads = 0;
    fork
      watch_idle_array();
    join_none

    // The next slot end leaves two slots waiting per user
    wait_beat(int'(param[P_TEST + 1]));
    read_expect(A_DROP_COUNT, 32'h0, 32'hFFFF, OKAY);
    if (irq !== 1'b0) fail("irq raised at the second waiting slot");

    // The one after drops the oldest of three. A user whose slot 1 never ran still has the tag of slot 0's save.
    wait_beat(int'(param[P_TEST + 2]));
    read_value(A_DROP_COUNT, early_drops);
    not_run = 0;
    stale = 0;
    foreach (users[i]) begin
      read_word_a(users[i], tag, hist, valid);
      if (tag == 1) begin
        not_run++;
        if (valid) stale++;
      end else if (tag != 2 || !valid) begin
        fail($sformatf("user %0d word A tag %0d valid %0d while its slots wait", users[i], tag, valid));
      end
    end
    $display("slots dropped at the third waiting slot %0d, users whose second slot never ran %0d",
             early_drops[15:0], not_run);
    if (stale > 0) fail($sformatf("%0d users keep a valid word A after a slot was dropped", stale));
    if (int'(early_drops[15:0]) != not_run)
      fail($sformatf("%0d slots dropped at the third waiting slot, expected %0d", early_drops[15:0], not_run));
    if (irq !== 1'b1) fail("irq low after slots were dropped");

    // Released after the samples of the next waiting slot are overwritten
    wait_beat(int'(param[P_TEST + 3]));
    idle_watch_on = 1'b0;
    tap_ready_force_low = 1'b0;
    wait_required();
    repeat (2000) @(posedge clk);
    for (int k = 0; k < 4; k++) served[k] = 0;
    for (int k = 0; k < packets_total && k < MAX_PACKETS; k++) if (packet_slot[k] < 4) served[packet_slot[k]]++;
    read_value(A_DROP_COUNT, drops);
    $display("completions %0d, packets %0d (%0d, %0d, %0d, %0d by slot), drops %0d, STATUS reads while blocked %0d",
             param[P_COMPLETIONS], packets_total, served[0], served[1], served[2], served[3], drops[15:0],
             idle_reads);
    if (idle_reads < 10) fail("too few STATUS reads while the tap output was blocked");
    if (served[1] != users.size() - not_run) fail("slots that ran before the block are missing");
    if (served[2] != 0) fail("a slot whose samples were overwritten was served");
    if (packets_total + int'(drops[15:0]) != int'(param[P_COMPLETIONS]))
      fail("packets and drops do not add up to the completed slots");
    if (restarts_after_gap == 0) fail("no user restarted its history after a dropped slot");
    check_counters_and_status(-1, 0, 0, expected_incomplete());
    read_expect(A_IRQ_STATUS, 32'h1, 32'h1, OKAY);
  endtask

  // Word B rewritten during a pass and between passes
  task automatic test_wordb();
    int changed [$];
    int offset;
    offset = int'(param[P_TEST + 3]);
    marker_count = 2;
    marker_beat[0] = int'(param[P_TEST + 1]);
    marker_beat[1] = int'(param[P_TEST + 2]);
    first_setup();

    // During the passes of the first two users
    for (int k = 0; k < 2; k++) begin
      wait_beat(marker_beat[k]);
      while (cycle < marker_cycle[k] + offset) @(posedge clk);
      if (packets_total != k) fail("word B rewrite came after the pass had ended");
      section_in_pass = 1'b1;
      run_setup(1 + k);
      section_in_pass = 1'b0;
    end

    // Between passes: a write to either half clears the valid flag at once
    wait (packets_total >= int'(param[P_TEST]));
    run_setup(3);
    section_users(3, changed);
    expect_invalid(changed, "a word B write");
    wait_required();
    check_counters_and_status(0, 0, 0, expected_incomplete());
    check_context(0);
  endtask

  // Four slots of users at several offsets, the picker wrapping on each burst
  task automatic test_history();
    first_setup();
    wait_required();
    check_counters_and_status(0, 0, 0, expected_incomplete());
    check_context(0);
  endtask

  // Slot 14 of one frame and slot 0 of the next, then the next strobe of the antenna frame in its place
  task automatic test_frame();
    first_setup();
    wait_required_timeline(0);
    check_counters_and_status(0, 0, 0, expected_incomplete());
    check_context(0);

    // The idle rest of the antenna frame comes 32 times faster to save run time. RUN is 0 meanwhile, so no
    // pass competes for the sample SRAMs and the crossing FIFO keeps up.
    write_expect(A_CTRL, 32'h0, OKAY);
    wait_beat(int'(param[P_GAP_START]));
    @(posedge clk_sample);
    sample_half_ns = 32.55 / 8.0;
    beat_divider = 1;
    wait_beat(int'(param[P_TEST]));
    @(posedge clk_sample);
    beat_divider = 8;
    sample_half_ns = 32.55 / 2.0;
    write_expect(A_CTRL, 32'h1, OKAY);

    // A strobe where the frame position expects word 0 keeps the slot that straddles it
    wait_required();
    check_counters_and_status(0, 0, 0, expected_incomplete());
    check_context(1);
  endtask

endmodule
