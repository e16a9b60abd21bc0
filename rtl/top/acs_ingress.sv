module acs_ingress (
  input  logic        cap_clk,
  input  logic        cap_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic [2:0]  beat_user,
  output logic        beat_last,
  output logic        flush
);

  logic [67:0] storage [8];

  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic        flush_request;
  logic        ack_armed;
  logic        core_running;
  logic        ack_seen;
  logic [3:0]  read_gray_seen;

  logic [3:0]  read_binary;
  logic [3:0]  read_gray;
  logic        flush_ack;
  logic [3:0]  write_gray_seen;

  logic        accept;
  logic        flush_done;
  logic        request_next;
  logic [3:0]  write_next;
  logic [3:0]  read_binary_seen;
  logic [3:0]  level_next;
  logic        pop;
  logic [3:0]  read_next;

  // crossings into cap_clk
  acs_sync u_core_reset_seen (
    .clk   (cap_clk),
    .rst_n (cap_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  acs_sync u_ack_seen (
    .clk   (cap_clk),
    .rst_n (cap_rst_n),
    .d     (flush_ack),
    .q     (ack_seen)
  );

  acs_sync #(.WIDTH(4)) u_read_pointer_seen (
    .clk   (cap_clk),
    .rst_n (cap_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  // flush request and write pointer
  // An acknowledge counts only after it has been seen low during this request,
  // so a late acknowledge of the previous flush cannot end a new one.
  always_comb begin
    accept           = s_axis_tvalid && s_axis_tready;
    flush_done       = core_running && ack_armed && ack_seen && (read_gray_seen == 4'd0);
    request_next     = !core_running || (flush_request && !flush_done);
    write_next       = request_next ? 4'd0 : write_binary + {3'd0, accept};
    read_binary_seen = read_gray_seen ^ {1'b0, read_gray_seen[3:1]} ^ {2'b0, read_gray_seen[3:2]} ^ {3'b0, read_gray_seen[3]};
    level_next       = write_next - read_binary_seen;
  end

  always_ff @(posedge cap_clk or negedge cap_rst_n) begin
    if (!cap_rst_n) begin
      flush_request <= 1'b1;
      ack_armed     <= 1'b0;
      write_binary  <= 4'd0;
      write_gray    <= 4'd0;
      s_axis_tready <= 1'b0;
    end else begin
      flush_request <= request_next;
      ack_armed     <= request_next && (ack_armed || !ack_seen);
      write_binary  <= write_next;
      write_gray    <= write_next ^ {1'b0, write_next[3:1]};
      s_axis_tready <= !request_next && (level_next != 4'd8);
    end
  end

  always_ff @(posedge cap_clk) begin
    if (accept)
      storage[write_binary[2:0]] <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
  end

  // crossings into core_clk
  // The read side has no reset. The flush request, set by cap_rst_n, clears it
  // within four core_clk cycles of power-up.
  acs_sync u_request_seen (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (flush_request),
    .q     (flush)
  );

  acs_sync #(.WIDTH(4)) u_write_pointer_seen (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  // read pointer and acknowledge
  always_comb begin
    beat_valid = !flush && (read_gray != write_gray_seen);
    pop        = beat_valid && beat_ready;
    read_next  = read_binary + 4'd1;
    {beat_last, beat_user, beat_data} = storage[read_binary[2:0]];
  end

  always_ff @(posedge core_clk) begin
    if (flush) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
    end else if (pop) begin
      read_binary <= read_next;
      read_gray   <= read_next ^ {1'b0, read_next[3:1]};
    end
    flush_ack <= flush && (read_gray == 4'd0) && (write_gray_seen == 4'd0);
  end

endmodule
