// Sample port registers and the packer that builds frame-aligned 64-bit sample words.
module che_sample_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample_valid,
  input  logic [15:0] sample_data,
  input  logic        sample_frame,

  output logic        wr_valid,
  output logic [64:0] wr_data,
  input  logic        wr_full,

  output logic        overflow_toggle,
  output logic        strobe_error_toggle
);

  logic        valid_q;
  logic [15:0] data_q;
  logic        frame_q;
  logic        aligned_q;             // a marked beat has been seen since reset
  logic [1:0]  count_q;               // beats held for the current word
  logic        mark_q;                // current word started with a marked beat
  logic [47:0] beats_q;               // beats 0 to 2, oldest at the bottom
  logic        overflow_q;
  logic        strobe_error_q;

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      data_q <= '0;
      frame_q <= 1'b0;
    end else begin
      valid_q <= sample_valid;
      data_q <= sample_data;
      frame_q <= sample_frame;
    end
  end

  // PACKER
  logic marked_beat;
  logic word_done;

  assign marked_beat = valid_q && frame_q;
  assign word_done = valid_q && !frame_q && count_q == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_q <= 1'b0;
      count_q <= '0;
      mark_q <= 1'b0;
      beats_q <= '0;
    end else if (valid_q) begin
      beats_q <= {data_q, beats_q[47:16]};
      if (frame_q) begin
        aligned_q <= 1'b1;
        count_q <= 2'd1;
        mark_q <= 1'b1;
      end else if (aligned_q) begin
        count_q <= count_q + 2'd1;
        if (count_q == 2'd0) mark_q <= 1'b0;
      end
    end
  end

  assign wr_valid = word_done;
  assign wr_data = {mark_q, data_q, beats_q};

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_q <= 1'b0;
      strobe_error_q <= 1'b0;
    end else begin
      if (word_done && wr_full) overflow_q <= !overflow_q;
      if (marked_beat && aligned_q && count_q != 2'd0) strobe_error_q <= !strobe_error_q;
    end
  end

  assign overflow_toggle = overflow_q;
  assign strobe_error_toggle = strobe_error_q;

endmodule
