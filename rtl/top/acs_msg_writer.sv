module acs_msg_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         phase0_ready,
  input  logic [4:0]   phase0_bytes,
  input  logic [15:0]  phase0_check,
  input  logic [223:0] phase0_payload,
  output logic         phase0_take,
  input  logic         phase1_ready,
  input  logic [4:0]   phase1_bytes,
  input  logic [15:0]  phase1_check,
  input  logic [223:0] phase1_payload,
  output logic         phase1_take,
  input  logic         pass_channel,
  input  logic [11:0]  pass_number,
  input  logic [2:0]   pass_source,
  input  logic         drained,
  input  logic         job_end,
  input  logic         job_end_channel,
  input  logic [11:0]  job_end_number,
  input  logic [31:0]  counts,
  output logic         counts_clear,
  output logic         ev_dropped,
  output logic         push_valid,
  output logic [31:0]  push_data,
  output logic         push_first,
  output logic         push_last,
  input  logic [8:0]   room,
  output logic         busy
);

  localparam int KEY_ENTRIES = 16;

  typedef enum logic [1:0] {
    IDLE,
    DECIDE,
    WRITE
  } state_t;

  state_t      state;
  logic        older_phase;
  logic        current_status;
  logic        current_phase;
  logic [4:0]  current_bytes;
  logic [15:0] current_check;
  logic        current_seen;
  logic [4:0]  bytes_left;
  logic [2:0]  word_index;

  logic [20:0] key_table [KEY_ENTRIES];
  logic [4:0]  key_count;
  logic        key_full;

  logic [12:0] job_head;
  logic [12:0] job_tail;
  logic [1:0]  job_count;
  logic [1:0]  job_remaining;
  logic        job_pop;

  logic        select_phase;
  logic [20:0] select_key;
  logic        select_seen;
  logic        take;
  logic        start_status;
  logic [3:0]  message_words;
  logic        message_fits;
  logic        status_fits;
  logic [31:0] payload_word;
  logic [31:0] masked_word;

  // oldest closed frame first
  always_comb begin
    if (phase0_ready && phase1_ready) begin
      select_phase = older_phase;
    end else begin
      select_phase = phase1_ready;
    end
    select_key   = select_phase ? {phase1_bytes, phase1_check} : {phase0_bytes, phase0_check};
    take         = state == IDLE && (phase0_ready || phase1_ready);
    start_status = state == IDLE && !phase0_ready && !phase1_ready && job_count != 2'd0 && drained;
    phase0_take  = take && !select_phase;
    phase1_take  = take && select_phase;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_phase <= 1'b0;
    end else if (phase0_ready != phase1_ready) begin
      older_phase <= phase1_ready;
    end
  end

  // duplicate keys written in this job
  assign key_full = key_count == 5'(KEY_ENTRIES);

  always_comb begin
    select_seen = 1'b0;
    for (int i = 0; i < KEY_ENTRIES; i++) begin
      if (5'(i) < key_count && key_table[i] == select_key) begin
        select_seen = 1'b1;
      end
    end
  end

  // the receiver keeps its closed frame until its next close, long after the writer is done
  assign current_bytes = current_phase ? phase1_bytes : phase0_bytes;
  assign current_check = current_phase ? phase1_check : phase0_check;

  // room is read in DECIDE, one cycle after the previous message's last push
  always_comb begin
    message_words = 4'd1 + 4'(({1'b0, current_bytes} + 6'd3) >> 2);
    message_fits  = room >= {5'd0, message_words};
    status_fits   = room >= 9'd2;
  end

  // payload words, bytes past the length read as 0
  always_comb begin
    payload_word = current_phase ? phase1_payload[32 * word_index +: 32] : phase0_payload[32 * word_index +: 32];
    for (int b = 0; b < 4; b++) begin
      masked_word[8 * b +: 8] = (bytes_left > 5'(b)) ? payload_word[8 * b +: 8] : 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      current_status <= 1'b0;
      current_phase  <= 1'b0;
      current_seen   <= 1'b0;
      bytes_left     <= 5'd0;
      word_index     <= 3'd0;
      push_valid     <= 1'b0;
      push_data      <= 32'd0;
      push_first     <= 1'b0;
      push_last      <= 1'b0;
      ev_dropped     <= 1'b0;
      counts_clear   <= 1'b0;
    end else begin
      push_valid   <= 1'b0;
      ev_dropped   <= 1'b0;
      counts_clear <= 1'b0;

      case (state)
        IDLE: begin
          if (take) begin
            current_status <= 1'b0;
            current_phase  <= select_phase;
            current_seen   <= select_seen;
            state          <= DECIDE;
          end else if (start_status) begin
            current_status <= 1'b1;
            state          <= DECIDE;
          end
        end

        DECIDE: begin
          if (current_status) begin
            if (status_fits) begin
              push_valid   <= 1'b1;
              push_data    <= {1'b1, job_head[12], job_head[11:0], 3'd0, 1'b0, 6'd0, 8'd4};
              push_first   <= 1'b1;
              push_last    <= 1'b0;
              counts_clear <= 1'b1;
              state        <= WRITE;
            end else begin
              state <= IDLE;
            end
          end else if (current_seen && !key_full) begin
            state <= IDLE;
          end else if (!message_fits) begin
            ev_dropped <= 1'b1;
            state      <= IDLE;
          end else begin
            push_valid <= 1'b1;
            push_data  <= {1'b0, pass_channel, pass_number, pass_source, current_phase, 6'd0, 3'd0, current_bytes};
            push_first <= 1'b1;
            push_last  <= 1'b0;
            bytes_left <= current_bytes;
            word_index <= 3'd0;
            state      <= WRITE;
          end
        end

        WRITE: begin
          push_valid <= 1'b1;
          push_first <= 1'b0;
          if (current_status) begin
            // counts_clear is high in this cycle, so the word and the clear see the same counts
            push_data <= counts;
            push_last <= 1'b1;
            state     <= IDLE;
          end else begin
            push_data  <= masked_word;
            push_last  <= (bytes_left <= 5'd4);
            bytes_left <= bytes_left - 5'd4;
            word_index <= word_index + 3'd1;
            if (bytes_left <= 5'd4) begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // key entry on write, table cleared with the job's status
  assign job_pop = current_status && ((state == DECIDE && !status_fits) || state == WRITE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_count <= 5'd0;
      for (int i = 0; i < KEY_ENTRIES; i++) begin
        key_table[i] <= 21'd0;
      end
    end else if (job_pop) begin
      key_count <= 5'd0;
    end else if (state == DECIDE && !current_status && !current_seen && !key_full && message_fits) begin
      key_table[key_count[3:0]] <= {current_bytes, current_check};
      key_count                 <= key_count + 5'd1;
    end
  end

  // job ends waiting for their status message
  assign job_remaining = job_count - {1'b0, job_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_head  <= 13'd0;
      job_tail  <= 13'd0;
      job_count <= 2'd0;
    end else begin
      if (job_pop) begin
        job_head <= job_tail;
      end
      if (job_end) begin
        if (job_remaining == 2'd0) begin
          job_head <= {job_end_channel, job_end_number};
        end else begin
          job_tail <= {job_end_channel, job_end_number};
        end
      end
      if (job_end && job_remaining != 2'd2) begin
        job_count <= job_remaining + 2'd1;
      end else begin
        job_count <= job_remaining;
      end
    end
  end

  assign busy = state != IDLE || push_valid || ev_dropped || counts_clear || job_count != 2'd0;

endmodule
