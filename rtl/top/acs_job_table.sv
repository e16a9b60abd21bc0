module acs_job_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        slot_start,
  input  logic        slot_start_channel,
  input  logic        slot_start_half,

  input  logic        slot_done,
  input  logic        slot_done_channel,
  input  logic        slot_done_half,
  input  logic [11:0] slot_done_number,
  input  logic [15:0] slot_done_mu,
  input  logic [15:0] slot_done_r2,
  input  logic [3:0]  slot_done_sources,
  input  logic [7:0]  slot_done_sweeps,

  output logic        job_valid,
  input  logic        job_take,
  output logic        job_channel,
  output logic        job_half,
  output logic [11:0] job_number,
  output logic [15:0] job_mu,
  output logic [15:0] job_r2,
  output logic [3:0]  job_sources,
  output logic [7:0]  job_sweeps,

  output logic        ev_abandon,
  output logic [3:0]  ev_abandon_count
);

  logic [1:0]  waiting;
  logic [1:0]  half;
  logic [11:0] number  [2];
  logic [15:0] mu      [2];
  logic [15:0] r2      [2];
  logic [3:0]  sources [2];
  logic [7:0]  sweeps  [2];
  logic        older;

  logic        head;
  logic [1:0]  dropped;
  logic [1:0]  taken;
  logic [1:0]  entering;
  logic [1:0]  replaced;
  logic [1:0]  lost;

  // oldest waiting job
  assign head = (waiting == 2'b11) ? older : waiting[1];

  assign job_valid   = |waiting;
  assign job_channel = head;
  assign job_half    = half[head];
  assign job_number  = number[head];
  assign job_mu      = mu[head];
  assign job_r2      = r2[head];
  assign job_sources = sources[head];
  assign job_sweeps  = sweeps[head];

  // per channel events
  // A drop by a start flag wins over a take in the same cycle, so the sequencer
  // holds back job_take in that cycle and the job ends without a status message.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      dropped[c]  = slot_start && (slot_start_channel == 1'(c)) && waiting[c] && (half[c] == slot_start_half);
      taken[c]    = job_take && waiting[c] && (head == 1'(c)) && !dropped[c];
      entering[c] = slot_done && (slot_done_channel == 1'(c));
      replaced[c] = entering[c] && waiting[c] && !dropped[c] && !taken[c];
      lost[c]     = dropped[c] || replaced[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      half    <= '0;
      older   <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        number[c]  <= '0;
        mu[c]      <= '0;
        r2[c]      <= '0;
        sources[c] <= '0;
        sweeps[c]  <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (entering[c]) begin
          waiting[c] <= 1'b1;
          half[c]    <= slot_done_half;
          number[c]  <= slot_done_number;
          mu[c]      <= slot_done_mu;
          r2[c]      <= slot_done_r2;
          sources[c] <= slot_done_sources;
          sweeps[c]  <= slot_done_sweeps;
        end else if (dropped[c] || taken[c]) begin
          waiting[c] <= 1'b0;
        end
      end

      // a new job is always the younger one
      if (entering[0]) begin
        older <= 1'b1;
      end else if (entering[1]) begin
        older <= 1'b0;
      end
    end
  end

  // abandon count
  // Dispatch raises slot_done only together with or after a start flag of the
  // same channel, so at most one job is lost in a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_abandon       <= 1'b0;
      ev_abandon_count <= '0;
    end else begin
      ev_abandon       <= |lost;
      ev_abandon_count <= lost[0] ? sources[0] : lost[1] ? sources[1] : 4'd0;
    end
  end

endmodule
