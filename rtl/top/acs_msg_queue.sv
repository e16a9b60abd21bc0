module acs_msg_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push_valid,
  input  logic [31:0] push_data,
  input  logic        push_first,
  input  logic        push_last,
  output logic [8:0]  room,
  output logic        m_axis_tvalid,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  output logic        mem_write,
  output logic [7:0]  mem_write_address,
  output logic [31:0] mem_write_data,
  output logic        mem_read,
  output logic [7:0]  mem_read_address,
  input  logic [31:0] mem_read_data,
  output logic        busy
);

  localparam int PREFETCH_DEPTH = 4;

  logic [8:0]  write_pointer;
  logic [8:0]  commit_pointer;
  logic [8:0]  read_pointer;
  logic [8:0]  sent_pointer;
  logic [8:0]  write_address;

  logic        address_valid;
  logic [7:0]  read_address;
  logic        data_valid;
  logic [31:0] memory_data;
  logic        read_valid;
  logic [31:0] read_word;

  logic [3:0]  words_left;
  logic        read_header;
  logic        read_last;

  logic [33:0] prefetch [PREFETCH_DEPTH];
  logic [1:0]  prefetch_head;
  logic [1:0]  prefetch_tail;
  logic [2:0]  prefetch_count;
  logic        prefetch_empty;

  logic        issue;
  logic [2:0]  in_flight;
  logic        output_free;
  logic        bypass;
  logic        pop;
  logic        fill;

  // write side
  // room counts a word as taken until it leaves on m_axis, so the queue holds exactly
  // 256 words however many sit in the prefetch and output registers
  assign write_address = push_first ? commit_pointer : write_pointer;
  assign room = 9'd256 - (write_pointer - sent_pointer);

  assign mem_write = push_valid;
  assign mem_write_address = write_address[7:0];
  assign mem_write_data = push_data;
  assign mem_read = address_valid;
  assign mem_read_address = read_address;
  assign memory_data = mem_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer  <= 9'd0;
      commit_pointer <= 9'd0;
    end else if (push_valid) begin
      write_pointer <= write_address + 9'd1;
      if (push_last) begin
        commit_pointer <= write_address + 9'd1;
      end
    end
  end

  // clock request
  // Every committed word that has not left on m_axis is either unread, in flight
  // from the macro, in the prefetch or in the output register, so the queue is
  // at rest exactly when the sent pointer has caught up with the commit pointer.
  assign busy = (sent_pointer != commit_pointer);

  // read issue, one slot of prefetch reserved per word in flight
  assign in_flight = {2'b00, address_valid} + {2'b00, data_valid} + {2'b00, read_valid};
  assign issue = (read_pointer != commit_pointer) && (prefetch_count + in_flight < 3'(PREFETCH_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= 9'd0;
      address_valid <= 1'b0;
      read_address  <= 8'd0;
      data_valid    <= 1'b0;
      read_valid    <= 1'b0;
      read_word     <= 32'd0;
    end else begin
      if (issue) begin
        read_pointer <= read_pointer + 9'd1;
        read_address <= read_pointer[7:0];
      end
      address_valid <= issue;
      data_valid    <= address_valid;
      read_valid    <= data_valid;

      // loaded only with read data, so a reset in mid-read leaves no edge for the gate to miss
      if (data_valid) begin
        read_word <= memory_data;
      end
    end
  end

  // message framing from the header's byte count
  assign read_header = (words_left == 4'd0);
  assign read_last   = (words_left == 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= 4'd0;
    end else if (read_valid) begin
      if (read_header) begin
        words_left <= 4'(({1'b0, read_word[4:0]} + 6'd3) >> 2);
      end else begin
        words_left <= words_left - 4'd1;
      end
    end
  end

  // prefetch and output register
  // m_axis_tready arrives late, so it only steers the output load and the prefetch pointers
  assign prefetch_empty = (prefetch_count == 3'd0);
  assign output_free    = !m_axis_tvalid || m_axis_tready;
  assign pop            = output_free && !prefetch_empty;
  assign bypass         = output_free && prefetch_empty && read_valid;
  assign fill           = read_valid && !bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < PREFETCH_DEPTH; i++) begin
        prefetch[i] <= 34'd0;
      end
    end else if (read_valid) begin
      prefetch[prefetch_tail] <= {read_header, read_last, read_word};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_head  <= 2'd0;
      prefetch_tail  <= 2'd0;
      prefetch_count <= 3'd0;
    end else begin
      if (pop) begin
        prefetch_head <= prefetch_head + 2'd1;
      end
      if (fill) begin
        prefetch_tail <= prefetch_tail + 2'd1;
      end
      prefetch_count <= prefetch_count + {2'b00, fill} - {2'b00, pop};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_pointer <= 9'd0;
    end else if (m_axis_tvalid && m_axis_tready) begin
      sent_pointer <= sent_pointer + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= 32'd0;
      m_axis_tuser  <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else if (output_free) begin
      m_axis_tvalid <= pop || bypass;
      if (pop) begin
        {m_axis_tuser, m_axis_tlast, m_axis_tdata} <= prefetch[prefetch_head];
      end else if (bypass) begin
        {m_axis_tuser, m_axis_tlast, m_axis_tdata} <= {read_header, read_last, read_word};
      end
    end
  end

endmodule
