module acs_dispatch #(
  parameter int LANE_MULTS = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [63:0]  beat_data,
  input  logic [2:0]   beat_user,
  input  logic         beat_last,
  input  logic         flush,

  output logic         inst_valid,
  input  logic         inst_ready,
  output logic [127:0] inst_data,
  output logic         inst_channel,
  output logic         inst_half,
  output logic         inst_first,

  output logic         samp_valid,
  input  logic         samp_ready,
  output logic [2:0]   samp_op,
  output logic [11:0]  samp_addr,
  output logic [31:0]  samp_data,

  output logic         slot_start,
  output logic         slot_start_channel,
  output logic         slot_start_half,

  output logic         slot_done,
  output logic         slot_done_channel,
  output logic         slot_done_half,
  output logic [11:0]  slot_done_number,
  output logic [15:0]  slot_done_mu,
  output logic [15:0]  slot_done_r2,
  output logic [3:0]   slot_done_sources,
  output logic [7:0]   slot_done_sweeps,

  output logic         ev_discard,
  output logic         ev_malformed,

  output logic         busy
);

  // only the one-multiplier build bounds K below the field's range
  localparam logic [7:0] KMAX = (LANE_MULTS == 1) ? 8'd127 : 8'd255;

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    START,
    SEND
  } state_t;

  // held first beat, cleared by flush and not by rst_n
  logic        first_valid;
  logic [63:0] first_data;
  logic        first_channel;
  logic        first_flag;
  logic [63:0] second_data;

  state_t      state;
  logic [2:0]  samples_sent;
  logic        inst_taken;

  // slot framing per channel
  logic [1:0]  active;
  logic [1:0]  accepting;
  logic [1:0]  long_slot;
  logic [9:0]  count [2];
  logic [11:0] number [2];

  // pending configuration and slot record per channel
  logic [15:0] pending_mu [2];
  logic [15:0] pending_r2 [2];
  logic [3:0]  pending_sources [2];
  logic [7:0]  pending_sweeps [2];
  logic [15:0] record_mu [2];
  logic [15:0] record_r2 [2];
  logic [3:0]  record_sources [2];
  logic [7:0]  record_sweeps [2];

  logic        pop;
  logic        is_config;
  logic        beat_channel;
  logic        malformed;
  logic        complete;
  logic [3:0]  field_sources;
  logic [7:0]  field_sweeps;
  logic [3:0]  clamped_sources;
  logic [7:0]  clamped_sweeps;

  logic        channel;
  logic        exact;
  logic [11:0] next_number;
  logic        samples_done;
  logic        handed_over;

  // beat classification
  always_comb begin
    beat_ready   = (state == IDLE);
    pop          = beat_valid && beat_ready;
    is_config    = beat_user[0];
    beat_channel = beat_user[1];
    if (first_valid)
      malformed = is_config || !beat_last || (beat_channel != first_channel);
    else
      malformed = !is_config && beat_last;
    complete = first_valid && !malformed;
  end

  // configuration clamps
  always_comb begin
    field_sources = beat_data[35:32];
    field_sweeps  = beat_data[47:40];

    if (field_sources == 4'd0)
      clamped_sources = 4'd1;
    else if (field_sources > 4'd8)
      clamped_sources = 4'd8;
    else
      clamped_sources = field_sources;

    if (field_sweeps == 8'd0)
      clamped_sweeps = 8'd1;
    else if ((LANE_MULTS == 1) && field_sweeps[7])
      clamped_sweeps = KMAX;
    else
      clamped_sweeps = field_sweeps;
  end

  always_ff @(posedge clk) begin
    if (flush)
      first_valid <= 1'b0;
    else if (pop)
      first_valid <= !first_valid && !is_config && !beat_last;
  end

  always_ff @(posedge clk) begin
    if (pop && !first_valid) begin
      first_data    <= beat_data;
      first_channel <= beat_channel;
      first_flag    <= beat_user[2];
    end
    if (pop && complete)
      second_data <= beat_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ev_malformed <= 1'b0;
    else
      ev_malformed <= pop && malformed;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        pending_mu[c]      <= 16'd64;
        pending_r2[c]      <= 16'd4096;
        pending_sources[c] <= 4'd2;
        pending_sweeps[c]  <= 8'd4;
      end
    end else if (pop && is_config) begin
      pending_mu[beat_channel]      <= beat_data[15:0];
      pending_r2[beat_channel]      <= beat_data[31:16];
      pending_sources[beat_channel] <= clamped_sources;
      pending_sweeps[beat_channel]  <= clamped_sweeps;
    end
  end

  // instant in hand
  always_comb begin
    channel      = first_channel;
    exact        = (count[channel] == 10'd512) && !long_slot[channel];
    next_number  = active[channel] ? number[channel] + 12'd1 : 12'd0;
    samples_done = (samples_sent == 3'd4) || ((samples_sent == 3'd3) && samp_ready);
    handed_over  = inst_taken || inst_ready;

    inst_data    = {second_data, first_data};
    inst_channel = channel;
    inst_half    = number[channel][0];
    inst_first   = first_flag;
    inst_valid   = (state == SEND) && !inst_taken;

    samp_valid   = (state == SEND) && (samples_sent != 3'd4);
    samp_op      = channel ? 3'd2 : 3'd1;
    samp_addr    = {samples_sent[1:0], number[channel][0], count[channel][8:0]};
    samp_data    = inst_data[32 * samples_sent[1:0] +: 32];

    slot_done          = (state == CHECK) && first_flag && active[channel] && exact;
    slot_done_channel  = channel;
    slot_done_half     = number[channel][0];
    slot_done_number   = number[channel];
    slot_done_mu       = record_mu[channel];
    slot_done_r2       = record_r2[channel];
    slot_done_sources  = record_sources[channel];
    slot_done_sweeps   = record_sweeps[channel];
    ev_discard         = (state == CHECK) && first_flag && active[channel] && !exact;

    slot_start         = (state == START);
    slot_start_channel = channel;
    slot_start_half    = next_number[0];
  end

  // clock request
  // A held first beat needs no edge until its second beat or a flush arrives,
  // and an instant whose samples are sent needs none until inst_ready. All
  // three open the gate from outside.
  assign busy = ev_malformed
             || (state == CHECK)
             || (state == START)
             || ((state == SEND) && ((samples_sent != 3'd4) || inst_taken));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      samples_sent <= 3'd0;
      inst_taken   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (pop && complete)
            state <= CHECK;
        end
        CHECK: begin
          if (first_flag)
            state <= START;
          else if (accepting[channel] && (count[channel] != 10'd512))
            state <= SEND;
          else
            state <= IDLE;
        end
        START: begin
          state <= SEND;
        end
        SEND: begin
          if (samp_valid && samp_ready)
            samples_sent <= samples_sent + 3'd1;
          if (inst_valid && inst_ready)
            inst_taken <= 1'b1;
          if (samples_done && handed_over) begin
            state        <= IDLE;
            samples_sent <= 3'd0;
            inst_taken   <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // slot framing
  // A flush clears accepting after a start in the same cycle, because the
  // instants that follow the flushed beats belong to an unknown part of the slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 2'b00;
      accepting <= 2'b00;
      long_slot <= 2'b00;
      for (int c = 0; c < 2; c++) begin
        count[c]  <= 10'd0;
        number[c] <= 12'd0;
      end
    end else begin
      if ((state == CHECK) && !first_flag && accepting[channel] && (count[channel] == 10'd512))
        long_slot[channel] <= 1'b1;

      if (state == START) begin
        active[channel]    <= 1'b1;
        accepting[channel] <= 1'b1;
        long_slot[channel] <= 1'b0;
        count[channel]     <= 10'd0;
        number[channel]    <= next_number;
      end

      if ((state == SEND) && samples_done && handed_over)
        count[channel] <= count[channel] + 10'd1;

      if (flush)
        accepting <= 2'b00;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        record_mu[c]      <= 16'd64;
        record_r2[c]      <= 16'd4096;
        record_sources[c] <= 4'd2;
        record_sweeps[c]  <= 8'd4;
      end
    end else if (state == START) begin
      record_mu[channel]      <= pending_mu[channel];
      record_r2[channel]      <= pending_r2[channel];
      record_sources[channel] <= pending_sources[channel];
      record_sweeps[channel]  <= pending_sweeps[channel];
    end
  end

endmodule
