module acs_hdlc_receiver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic         bit_valid,
  input  logic         bit_value,
  input  logic         take,
  output logic         ready,
  output logic [4:0]   byte_count,
  output logic [15:0]  check_sequence,
  output logic [223:0] payload
);

  localparam logic [15:0] CRC_RESIDUE = 16'hf0b8;

  logic        hunting;
  logic [2:0]  ones;
  logic [2:0]  delay_fill;
  logic [7:0]  frame_bits;
  logic [15:0] crc;
  logic [21:0] history;

  logic        data_bit;
  logic        flag;
  logic        abort;
  logic        feed;
  logic        feed_bit;
  logic        too_long;
  logic        frame_good;
  logic        byte_done;
  logic [7:0]  byte_value;
  logic [15:0] crc_next;

  // bit classes by the count of ones before the bit
  always_comb begin
    data_bit = bit_value ? (ones < 3'd5) : (ones < 3'd5 || ones == 3'd7);
    flag     = !bit_value && ones == 3'd6;
    abort    = bit_value && ones >= 3'd6;
  end

  // the newest six data bits may still turn out to be the flag, so the crc and the
  // payload take each data bit only once six more have followed it
  always_comb begin
    feed       = bit_valid && data_bit && !hunting && delay_fill == 3'd6;
    feed_bit   = history[16];
    too_long   = frame_bits == 8'd240;
    byte_done  = frame_bits[2:0] == 3'd7 && frame_bits[7:3] < 5'd28;
    byte_value = {feed_bit, history[15:9]};
    crc_next   = {1'b0, crc[15:1]} ^ ((crc[0] ^ feed_bit) ? 16'h8408 : 16'h0000);
    frame_good = !hunting && frame_bits[2:0] == 3'd0 && frame_bits >= 8'd32 && crc == CRC_RESIDUE;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunting    <= 1'b1;
      ones       <= 3'd0;
      delay_fill <= 3'd0;
      frame_bits <= 8'd0;
      crc        <= 16'hffff;
      history    <= 22'd0;
    end else if (restart) begin
      hunting <= 1'b1;
      ones    <= 3'd0;
    end else if (bit_valid) begin
      if (bit_value) begin
        if (ones != 3'd7) begin
          ones <= ones + 3'd1;
        end
      end else begin
        ones <= 3'd0;
      end

      if (flag) begin
        hunting    <= 1'b0;
        delay_fill <= 3'd0;
        frame_bits <= 8'd0;
        crc        <= 16'hffff;
      end else if (abort) begin
        hunting <= 1'b1;
      end else if (data_bit && !hunting) begin
        if (delay_fill != 3'd6) begin
          delay_fill <= delay_fill + 3'd1;
          history    <= {bit_value, history[21:1]};
        end else if (too_long) begin
          hunting <= 1'b1;
        end else begin
          frame_bits <= frame_bits + 8'd1;
          crc        <= crc_next;
          history    <= {bit_value, history[21:1]};
        end
      end
    end
  end

  // payload bytes, first received bit in bit 0
  // one compare per byte, because yosys writes a variable part-select store as a
  // select at a negative offset, which verilator reads wrongly in the netlist
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload <= 224'd0;
    end else if (feed && !too_long && byte_done) begin
      for (int b = 0; b < 28; b++) begin
        if (frame_bits[7:3] == 5'(b)) begin
          payload[8 * b +: 8] <= byte_value;
        end
      end
    end
  end

  // closed frame waiting for the writer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready          <= 1'b0;
      byte_count     <= 5'd0;
      check_sequence <= 16'd0;
    end else if (bit_valid && !restart && flag && frame_good) begin
      ready          <= 1'b1;
      byte_count     <= frame_bits[7:3] - 5'd2;
      check_sequence <= history[15:0];
    end else if (take) begin
      ready <= 1'b0;
    end
  end

endmodule
