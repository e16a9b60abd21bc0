module acs_sequencer #(
  parameter int LANE_MULTS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        job_valid,
  output logic        job_take,
  input  logic        job_channel,
  input  logic        job_half,
  input  logic [11:0] job_number,
  input  logic [15:0] job_mu,
  input  logic [15:0] job_r2,
  input  logic [3:0]  job_sources,
  input  logic [7:0]  job_sweeps,

  input  logic        slot_start,
  input  logic        slot_start_channel,
  input  logic        slot_start_half,

  output logic        col_req,
  output logic        col_channel,
  output logic        col_half,
  output logic [2:0]  col_source,
  input  logic        col_valid,
  input  logic [2:0]  col_antenna,
  input  logic [31:0] col_re,
  input  logic [31:0] col_im,
  input  logic        col_done,

  output logic        seq_valid,
  input  logic        seq_ready,
  output logic [2:0]  seq_op,
  output logic [11:0] seq_addr,
  output logic [31:0] seq_data,

  output logic        sweep_issue,
  output logic        sweep_update,
  output logic [15:0] sweep_mu,
  output logic [15:0] sweep_r2,
  output logic        sweep_channel,
  output logic [11:0] sweep_number,
  output logic [2:0]  sweep_source,

  output logic        job_end,
  output logic        job_end_channel,
  output logic [11:0] job_end_number,

  output logic        ev_abandon,
  output logic [3:0]  ev_abandon_count,

  output logic        eng_busy
);

  localparam logic [10:0] PAUSE_CYCLES = (LANE_MULTS == 1) ? 11'd1040 : 11'd528;

  localparam logic [2:0] OP_SEED  = 3'd3;
  localparam logic [2:0] OP_SWEEP = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    COLUMN,
    SCALE,
    SEED,
    SWEEP,
    PAUSE
  } state_t;

  state_t      state;

  logic        active_channel;
  logic        active_half;
  logic [11:0] active_number;
  logic [15:0] active_mu;
  logic [15:0] active_r2;
  logic [3:0]  active_sources;
  logic [7:0]  active_sweeps;

  logic [2:0]  source;
  logic [3:0]  seed_count;
  logic [7:0]  update_count;
  logic        final_started;
  logic [10:0] pause_count;
  logic        abandoned;

  logic [31:0] entry_re [8];
  logic [31:0] entry_im [8];
  logic [31:0] magnitude;
  logic [4:0]  top_bit;

  logic        take_blocked;
  logic        restart;
  logic        abandon_now;
  logic        command_free;
  logic        more_sources;
  logic        next_update;
  logic        finish;
  logic [3:0]  sources_left;
  logic [4:0]  magnitude_top;
  logic [2:0]  antenna;
  logic [15:0] seed_i;
  logic [15:0] seed_q;

  // job hand-over
  // A job whose half is rewritten from this cycle on is dropped by the job
  // table, so it must not be taken in the same cycle.
  assign take_blocked = slot_start && (slot_start_channel == job_channel) && (slot_start_half == job_half);
  assign job_take     = (state == IDLE) && job_valid && !take_blocked;

  assign restart      = slot_start && (slot_start_channel == active_channel) && (slot_start_half == active_half);
  assign abandon_now  = abandoned || restart;
  assign command_free = !seq_valid || seq_ready;
  assign more_sources = ({1'b0, source} + 4'd1) < active_sources;
  assign next_update  = update_count < active_sweeps;
  assign sources_left = active_sources - {1'b0, source} - {3'b000, final_started};

  // a sweep in progress always completes its pause before the job ends
  assign finish = (state == SEED && command_free && abandon_now) ||
                  (state == PAUSE && pause_count == 11'd1 && (abandon_now || (final_started && !more_sources)));

  // normalization
  always_comb begin
    magnitude_top = '0;
    for (int b = 1; b < 32; b++) begin
      if (magnitude[b]) begin
        magnitude_top = 5'(b);
      end
    end
  end

  assign antenna = seed_count[2:0];

  // c << 13 >>> h gives both the right shift by h - 13 and the left shift by 13 - h
  assign seed_i = 16'($signed({entry_re[antenna], 13'd0}) >>> top_bit);
  assign seed_q = 16'($signed({entry_im[antenna], 13'd0}) >>> top_bit);

  // column entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < 8; a++) begin
        entry_re[a] <= '0;
        entry_im[a] <= '0;
      end
      magnitude <= '0;
      top_bit   <= '0;
    end else begin
      if (state == COLUMN && col_valid) begin
        entry_re[col_antenna] <= col_re;
        entry_im[col_antenna] <= col_im;
        magnitude <= magnitude | (col_re ^ {32{col_re[31]}}) | (col_im ^ {32{col_im[31]}});
      end else if (state == SEED) begin
        magnitude <= '0;
      end
      if (state == SCALE) begin
        top_bit <= magnitude_top;
      end
    end
  end

  // job and command sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      active_channel   <= 1'b0;
      active_half      <= 1'b0;
      active_number    <= '0;
      active_mu        <= '0;
      active_r2        <= '0;
      active_sources   <= '0;
      active_sweeps    <= '0;
      source           <= '0;
      seed_count       <= '0;
      update_count     <= '0;
      final_started    <= 1'b0;
      pause_count      <= '0;
      abandoned        <= 1'b0;
      col_req          <= 1'b0;
      seq_valid        <= 1'b0;
      seq_op           <= '0;
      seq_addr         <= '0;
      seq_data         <= '0;
      sweep_issue      <= 1'b0;
      sweep_update     <= 1'b0;
      job_end          <= 1'b0;
      ev_abandon       <= 1'b0;
      ev_abandon_count <= '0;
      eng_busy         <= 1'b0;
    end else begin
      col_req     <= 1'b0;
      sweep_issue <= 1'b0;
      job_end     <= 1'b0;
      ev_abandon  <= 1'b0;

      if (restart && (state != IDLE)) begin
        abandoned <= 1'b1;
      end

      case (state)
        IDLE: begin
          eng_busy <= job_take;
          if (job_take) begin
            active_channel <= job_channel;
            active_half    <= job_half;
            active_number  <= job_number;
            active_mu      <= job_mu;
            active_r2      <= job_r2;
            active_sources <= job_sources;
            active_sweeps  <= job_sweeps;
            source         <= '0;
            update_count   <= '0;
            final_started  <= 1'b0;
            abandoned      <= 1'b0;
            col_req        <= 1'b1;
            state          <= COLUMN;
          end
        end

        // the covariance unit always completes a column, so wait for it
        COLUMN: begin
          if (col_valid && col_done) begin
            state <= SCALE;
          end
        end

        SCALE: begin
          seed_count <= '0;
          state      <= SEED;
        end

        SEED: begin
          if (command_free) begin
            if (finish) begin
              seq_valid <= 1'b0;
              state     <= IDLE;
            end else if (!seed_count[3]) begin
              seq_valid  <= 1'b1;
              seq_op     <= OP_SEED;
              seq_addr   <= {antenna[2:1], antenna[0], 9'd0};
              seq_data   <= {seed_q, seed_i};
              seed_count <= seed_count + 4'd1;
            end else begin
              seq_valid <= 1'b1;
              seq_op    <= OP_SWEEP;
              seq_addr  <= {2'b00, active_channel, active_half, 7'd0, next_update};
              seq_data  <= '0;
              state     <= SWEEP;
            end
          end
        end

        SWEEP: begin
          if (seq_ready) begin
            seq_valid    <= 1'b0;
            sweep_issue  <= 1'b1;
            sweep_update <= seq_addr[0];
            pause_count  <= PAUSE_CYCLES - 11'd1;
            state        <= PAUSE;
            if (seq_addr[0]) begin
              update_count <= update_count + 8'd1;
            end else begin
              final_started <= 1'b1;
            end
          end
        end

        PAUSE: begin
          pause_count <= pause_count - 11'd1;
          if (pause_count == 11'd1) begin
            if (finish) begin
              state <= IDLE;
            end else if (final_started) begin
              source        <= source + 3'd1;
              update_count  <= '0;
              final_started <= 1'b0;
              col_req       <= 1'b1;
              state         <= COLUMN;
            end else begin
              seq_valid <= 1'b1;
              seq_op    <= OP_SWEEP;
              seq_addr  <= {2'b00, active_channel, active_half, 7'd0, next_update};
              seq_data  <= '0;
              state     <= SWEEP;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // job end
      // eng_busy stays high through the cycle of job_end, so the engine gate
      // is still open when the pulse falls.
      if (finish) begin
        job_end          <= 1'b1;
        ev_abandon       <= abandon_now && (sources_left != 4'd0);
        ev_abandon_count <= abandon_now ? sources_left : 4'd0;
      end
    end
  end

  assign col_channel     = active_channel;
  assign col_half        = active_half;
  assign col_source      = source;

  assign sweep_mu        = active_mu;
  assign sweep_r2        = active_r2;
  assign sweep_channel   = active_channel;
  assign sweep_number    = active_number;
  assign sweep_source    = source;

  assign job_end_channel = active_channel;
  assign job_end_number  = active_number;

endmodule
