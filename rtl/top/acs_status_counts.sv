module acs_status_counts (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ev_discard,
  input  logic        ev_abandon_a,
  input  logic [3:0]  ev_abandon_count_a,
  input  logic        ev_abandon_b,
  input  logic [3:0]  ev_abandon_count_b,
  input  logic        ev_dropped,
  input  logic        ev_malformed,
  input  logic        counts_clear,
  output logic [31:0] counts
);

  logic [7:0] discarded;
  logic [7:0] abandoned;
  logic [7:0] dropped;
  logic [7:0] malformed;

  logic [7:0] discarded_base;
  logic [7:0] abandoned_base;
  logic [7:0] dropped_base;
  logic [7:0] malformed_base;
  logic [9:0] abandoned_sum;

  // an event in the clearing cycle counts from zero
  always_comb begin
    discarded_base = counts_clear ? 8'd0 : discarded;
    abandoned_base = counts_clear ? 8'd0 : abandoned;
    dropped_base   = counts_clear ? 8'd0 : dropped;
    malformed_base = counts_clear ? 8'd0 : malformed;
    abandoned_sum  = {2'b00, abandoned_base}
                   + {6'd0, ev_abandon_a ? ev_abandon_count_a : 4'd0}
                   + {6'd0, ev_abandon_b ? ev_abandon_count_b : 4'd0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarded <= 8'd0;
      abandoned <= 8'd0;
      dropped   <= 8'd0;
      malformed <= 8'd0;
    end else begin
      if (ev_discard && discarded_base != 8'hff) begin
        discarded <= discarded_base + 8'd1;
      end else begin
        discarded <= discarded_base;
      end

      if (abandoned_sum[9:8] != 2'b00) begin
        abandoned <= 8'hff;
      end else begin
        abandoned <= abandoned_sum[7:0];
      end

      if (ev_dropped && dropped_base != 8'hff) begin
        dropped <= dropped_base + 8'd1;
      end else begin
        dropped <= dropped_base;
      end

      if (ev_malformed && malformed_base != 8'hff) begin
        malformed <= malformed_base + 8'd1;
      end else begin
        malformed <= malformed_base;
      end
    end
  end

  assign counts = {malformed, dropped, abandoned, discarded};

endmodule
