module acs_redetector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beam_valid,
  input  logic [15:0] beam_i,
  input  logic [15:0] beam_q,
  input  logic        beam_first,
  input  logic        beam_last,
  input  logic        beam_channel,
  input  logic [11:0] beam_number,
  input  logic [2:0]  beam_source,
  input  logic        job_end,
  input  logic        job_end_channel,
  input  logic [11:0] job_end_number,
  output logic        ev_dropped,
  input  logic [31:0] counts,
  output logic        counts_clear,
  output logic        push_valid,
  output logic [31:0] push_data,
  output logic        push_first,
  output logic        push_last,
  input  logic [8:0]  room,
  output logic        eng_busy
);

  logic               sample_valid;
  logic               sample_first;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;
  logic signed [15:0] earlier_i;
  logic signed [15:0] earlier_q;

  logic               product_valid;
  logic               product_first;
  logic signed [24:0] cross_high;
  logic signed [24:0] cross_low;
  logic signed [32:0] cross_sum;

  logic [2:0]         sample_index;
  logic               sample_phase;
  logic [2:0]         index_next;
  logic               phase_next;
  logic               level;
  logic               level_1;
  logic               level_2;

  logic               bit_valid;
  logic               bit_value;
  logic               bit_phase;
  logic               restart;

  logic               beam_open;
  logic               pass_channel;
  logic [11:0]        pass_number;
  logic [2:0]         pass_source;
  logic               drained;
  logic               writer_busy;

  logic               phase0_ready;
  logic [4:0]         phase0_bytes;
  logic [15:0]        phase0_check;
  logic [223:0]       phase0_payload;
  logic               phase0_take;
  logic               phase1_ready;
  logic [4:0]         phase1_bytes;
  logic [15:0]        phase1_check;
  logic [223:0]       phase1_payload;
  logic               phase1_take;

  // beam input and the two samples before it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_i     <= 16'sd0;
      sample_q     <= 16'sd0;
      previous_i   <= 16'sd0;
      previous_q   <= 16'sd0;
      earlier_i    <= 16'sd0;
      earlier_q    <= 16'sd0;
    end else begin
      sample_valid <= beam_valid;
      if (beam_valid) begin
        sample_first <= beam_first;
        sample_i     <= beam_i;
        sample_q     <= beam_q;
        previous_i   <= sample_i;
        previous_q   <= sample_q;
        earlier_i    <= previous_i;
        earlier_q    <= previous_q;
      end
    end
  end

  // pass of the beam
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_open    <= 1'b0;
      pass_channel <= 1'b0;
      pass_number  <= 12'd0;
      pass_source  <= 3'd0;
    end else if (beam_valid) begin
      if (beam_last) begin
        beam_open <= 1'b0;
      end else if (beam_first) begin
        beam_open <= 1'b1;
      end
      if (beam_first) begin
        pass_channel <= beam_channel;
        pass_number  <= beam_number;
        pass_source  <= beam_source;
      end
    end
  end

  // q = vi[n] vr[n-2] - vr[n] vi[n-2], split on the bytes of the older sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      cross_high    <= 25'sd0;
      cross_low     <= 25'sd0;
    end else begin
      product_valid <= sample_valid;
      if (sample_valid) begin
        product_first <= sample_first;
        cross_high    <= sample_q * $signed(earlier_i[15:8]) - sample_i * $signed(earlier_q[15:8]);
        cross_low     <= sample_q * $signed({1'b0, earlier_i[7:0]}) - sample_i * $signed({1'b0, earlier_q[7:0]});
      end
    end
  end

  // level, nrzi bit and phase
  always_comb begin
    cross_sum = $signed({cross_high, 8'd0}) + 33'(cross_low);
    level = cross_sum > 33'sd0;
    if (product_first) begin
      index_next = 3'd0;
      phase_next = 1'b0;
    end else begin
      index_next = (sample_index == 3'd4) ? 3'd4 : sample_index + 3'd1;
      phase_next = !sample_phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= 3'd0;
      sample_phase <= 1'b0;
      level_1      <= 1'b0;
      level_2      <= 1'b0;
      bit_valid    <= 1'b0;
      bit_value    <= 1'b0;
      bit_phase    <= 1'b0;
      restart      <= 1'b0;
    end else begin
      bit_valid <= product_valid && index_next == 3'd4;
      restart   <= product_valid && product_first;
      if (product_valid) begin
        sample_index <= index_next;
        sample_phase <= phase_next;
        level_1      <= level;
        level_2      <= level_1;
        bit_value    <= level == level_2;
        bit_phase    <= phase_next;
      end
    end
  end

  acs_hdlc_receiver u_receiver0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (restart),
    .bit_valid      (bit_valid && !bit_phase),
    .bit_value      (bit_value),
    .take           (phase0_take),
    .ready          (phase0_ready),
    .byte_count     (phase0_bytes),
    .check_sequence (phase0_check),
    .payload        (phase0_payload)
  );

  acs_hdlc_receiver u_receiver1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (restart),
    .bit_valid      (bit_valid && bit_phase),
    .bit_value      (bit_value),
    .take           (phase1_take),
    .ready          (phase1_ready),
    .byte_count     (phase1_bytes),
    .check_sequence (phase1_check),
    .payload        (phase1_payload)
  );

  // the status waits until every frame of the pass has left the detector
  assign drained = !beam_open && !sample_valid && !product_valid && !bit_valid;

  acs_msg_writer u_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase0_ready    (phase0_ready),
    .phase0_bytes    (phase0_bytes),
    .phase0_check    (phase0_check),
    .phase0_payload  (phase0_payload),
    .phase0_take     (phase0_take),
    .phase1_ready    (phase1_ready),
    .phase1_bytes    (phase1_bytes),
    .phase1_check    (phase1_check),
    .phase1_payload  (phase1_payload),
    .phase1_take     (phase1_take),
    .pass_channel    (pass_channel),
    .pass_number     (pass_number),
    .pass_source     (pass_source),
    .drained         (drained),
    .job_end         (job_end),
    .job_end_channel (job_end_channel),
    .job_end_number  (job_end_number),
    .counts          (counts),
    .counts_clear    (counts_clear),
    .ev_dropped      (ev_dropped),
    .push_valid      (push_valid),
    .push_data       (push_data),
    .push_first      (push_first),
    .push_last       (push_last),
    .room            (room),
    .busy            (writer_busy)
  );

  assign eng_busy = sample_valid || product_valid || bit_valid || restart
                 || phase0_ready || phase1_ready || writer_busy;

endmodule
