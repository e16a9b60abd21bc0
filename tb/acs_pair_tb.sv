`timescale 1ns/1ps

module acs_pair_tb;

  localparam int MULTS = acs_config_pkg::LANE_MULTS;
  localparam int SAMPLES = 512;
  localparam int SPACING = (MULTS == 2) ? 1 : 2;
  localparam int UPDATE_DELAY = 16 / SPACING;
  localparam int HOLD_CYCLES = (MULTS == 2) ? 529 : 1040;
  localparam int SWEEP_PERIOD = (MULTS == 2) ? 528 : 1040;
  localparam int FIRST_PSUM = 6;
  localparam int ERROR_ARRIVAL = 16;
  localparam int UPDATE_LANDS = 19;
  localparam real RESET_LENGTH = 163.0;
  localparam longint CYCLE_LIMIT = 200000;

  localparam int OFFSET_COUNT = 13;
  localparam int RESET_OFFSETS [OFFSET_COUNT] = '{0, 1, 2, 4, 6, 7, 300, 517, 518, 524, 527, 530, 531};

  localparam logic [2:0] OP_WRITE0 = 3'd1;
  localparam logic [2:0] OP_WRITE1 = 3'd2;
  localparam logic [2:0] OP_SEED = 3'd3;
  localparam logic [2:0] OP_SWEEP = 3'd4;

  typedef struct packed {
    logic        valid;
    logic [2:0]  op;
    logic [11:0] addr;
    logic [31:0] data;
  } command_t;

  typedef struct packed {
    logic        valid;
    logic [15:0] i;
    logic [15:0] q;
  } error_t;

  logic        core_clk;
  logic        core_rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;
  logic [1:0]  pair_id;
  logic        cmd_in_valid;
  logic [2:0]  cmd_in_op;
  logic [11:0] cmd_in_addr;
  logic [31:0] cmd_in_data;
  logic        err_in_valid;
  logic [15:0] err_in_i;
  logic [15:0] err_in_q;
  logic        cmd_out_valid;
  logic [2:0]  cmd_out_op;
  logic [11:0] cmd_out_addr;
  logic [31:0] cmd_out_data;
  logic        err_out_valid;
  logic [15:0] err_out_i;
  logic [15:0] err_out_q;
  logic        psum_valid;
  logic [19:0] psum_i;
  logic [19:0] psum_q;

  acs_pair dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pair_id       (pair_id),
    .cmd_in_valid  (cmd_in_valid),
    .cmd_in_op     (cmd_in_op),
    .cmd_in_addr   (cmd_in_addr),
    .cmd_in_data   (cmd_in_data),
    .err_in_valid  (err_in_valid),
    .err_in_i      (err_in_i),
    .err_in_q      (err_in_q),
    .cmd_out_valid (cmd_out_valid),
    .cmd_out_op    (cmd_out_op),
    .cmd_out_addr  (cmd_out_addr),
    .cmd_out_data  (cmd_out_data),
    .err_out_valid (err_out_valid),
    .err_out_i     (err_out_i),
    .err_out_q     (err_out_q),
    .psum_valid    (psum_valid),
    .psum_i        (psum_i),
    .psum_q        (psum_q)
  );

  // settings
  string test_name;
  int    seed;
  int    pair;
  real   period;
  int    reset_cycles;

  // progress
  longint edge_count;
  bit     checking;
  int     sweeps_seen;
  int     psums_checked;
  int     resets_done;
  int     saturations;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s pair %0d at %0.3f ns (edge %0d): %s", test_name, pair, $realtime,
             edge_count, reason);
    $finish;
  endfunction

  // own generator, so that every simulator repeats a run
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit random_bit();
    return random_word() % 2 == 1;
  endfunction

  function automatic logic [15:0] random_signed(int bits);
    return 16'($signed(random_word()) >>> (31 - bits));
  endfunction

  function automatic command_t random_command();
    command_t command;
    command = 48'({random_word(), random_word()});
    return command;
  endfunction

  function automatic command_t idle_command();
    command_t command;
    command = random_command();
    command.valid = 1'b0;
    return command;
  endfunction

  function automatic error_t idle_error();
    error_t error;
    error = 33'(random_word()) << 1;
    error.valid = 1'b0;
    return error;
  endfunction

  function automatic error_t random_error();
    error_t error;
    error = 33'(random_word()) << 1;
    error.valid = random_word() % 2 == 0;
    return error;
  endfunction

  function automatic command_t make_command(logic [2:0] op, logic [11:0] addr, logic [31:0] data);
    command_t command;
    command.valid = 1'b1;
    command.op = op;
    command.addr = addr;
    command.data = data;
    return command;
  endfunction

  // slot memory contents of this pair
  logic [31:0] memory [2][1024];
  bit          known [2][1024];

  // weight accumulators A of antennas 2k and 2k+1
  longint weight_i [2];
  longint weight_q [2];

  function automatic bit weights_zero();
    return weight_i[0] == 0 && weight_q[0] == 0 && weight_i[1] == 0 && weight_q[1] == 0;
  endfunction

  function automatic longint saturate24(longint value);
    if (value > 64'sd8388607)
      return 64'sd8388607;
    if (value < -64'sd8388608)
      return -64'sd8388608;
    return value;
  endfunction

  function automatic longint sample_part(logic [31:0] word, int antenna, int part);
    return longint'($signed(word[16 * antenna + 8 * part +: 8]));
  endfunction

  // sweep in flight
  bit          sweep_active;
  longint      sweep_start;
  bit          sweep_checked;
  logic [19:0] expect_i [SAMPLES];
  logic [19:0] expect_q [SAMPLES];
  error_t      sweep_errors [SAMPLES];
  int          error_bits;
  int          error_gap;
  bit          large_samples;
  longint      updates_landed;
  int          stray_sample;

  function automatic void apply_update(bit channel, int base, int sample);
    logic [31:0] word;
    longint xr;
    longint xi;
    longint er;
    longint ei;
    longint next_i;
    longint next_q;

    if (!sweep_errors[sample].valid)
      return;
    word = memory[channel][base + sample];
    er = longint'($signed(sweep_errors[sample].i));
    ei = longint'($signed(sweep_errors[sample].q));
    for (int antenna = 0; antenna < 2; antenna++) begin
      xr = sample_part(word, antenna, 0);
      xi = sample_part(word, antenna, 1);
      next_i = weight_i[antenna] - ((xr * er + xi * ei) >>> 2);
      next_q = weight_q[antenna] - ((xi * er - xr * ei) >>> 2);
      if (saturate24(next_i) != next_i || saturate24(next_q) != next_q)
        saturations++;
      weight_i[antenna] = saturate24(next_i);
      weight_q[antenna] = saturate24(next_q);
    end
  endfunction

  function automatic void start_sweep(longint start_edge, logic [11:0] addr);
    bit     channel;
    int     base;
    bit     all_known;
    bit     with_errors;
    longint sum_i;
    longint sum_q;
    longint wr;
    longint wi;
    longint xr;
    longint xi;
    logic [31:0] word;

    channel = addr[9];
    base = addr[8] ? SAMPLES : 0;
    all_known = 1'b1;
    for (int n = 0; n < SAMPLES; n++)
      if (!known[channel][base + n])
        all_known = 1'b0;

    // an unwritten half has a defined sum only while every weight is 0
    sweep_checked = all_known || weights_zero();
    with_errors = addr[0] && all_known;

    for (int n = 0; n < SAMPLES; n++) begin
      sweep_errors[n].valid = with_errors && (error_gap == 0 || random_below(error_gap) != 0);
      sweep_errors[n].i = random_signed(error_bits);
      sweep_errors[n].q = random_signed(error_bits);
    end

    for (int m = 0; m < SAMPLES; m++) begin
      if (m >= UPDATE_DELAY)
        apply_update(channel, base, m - UPDATE_DELAY);
      word = memory[channel][base + m];
      sum_i = 0;
      sum_q = 0;
      for (int antenna = 0; antenna < 2; antenna++) begin
        wr = weight_i[antenna] >>> 8;
        wi = weight_q[antenna] >>> 8;
        xr = sample_part(word, antenna, 0);
        xi = sample_part(word, antenna, 1);
        sum_i += wr * xr + wi * xi;
        sum_q += wr * xi - wi * xr;
      end
      expect_i[m] = 20'(sum_i >>> 6);
      expect_q[m] = 20'(sum_q >>> 6);
    end
    for (int n = SAMPLES - UPDATE_DELAY; n < SAMPLES; n++)
      apply_update(channel, base, n);

    sweep_active = 1'b1;
    sweep_start = start_edge;
    updates_landed = start_edge + UPDATE_LANDS + SPACING * (SAMPLES - 1);
    sweeps_seen++;
  endfunction

  function automatic int sample_at(longint at_edge, int offset);
    longint distance;
    distance = at_edge - sweep_start - offset;
    if (!sweep_active || distance < 0 || distance % SPACING != 0 || distance / SPACING >= SAMPLES)
      return -1;
    return int'(distance / SPACING);
  endfunction

  // reset synchronizer (two stages), station and lane gate
  bit       sync_first;
  bit       sync_second;
  bit       internal_rst_n;
  command_t station_command;
  error_t   station_error;
  int       hold;
  logic [40:0] psum_seen;

  function automatic bit lane_wake();
    return (station_command.valid && station_command.op == OP_SWEEP)
        || (station_command.valid && station_command.op == OP_SEED
            && station_command.addr[11:10] == pair_id)
        || station_error.valid;
  endfunction

  function automatic void act_on_command(command_t command);
    bit channel;
    int index;
    if (!command.valid || (command.op != OP_SWEEP && command.addr[11:10] != pair_id))
      return;
    case (command.op)
      OP_WRITE0, OP_WRITE1: begin
        channel = command.op == OP_WRITE1;
        index = int'(command.addr[9:0]);
        memory[channel][index] = command.data;
        known[channel][index] = 1'b1;
      end
      OP_SEED: begin
        weight_i[command.addr[9]] = longint'($signed(command.data[15:0])) <<< 8;
        weight_q[command.addr[9]] = longint'($signed(command.data[31:16])) <<< 8;
      end
      OP_SWEEP: begin
        start_sweep(edge_count, command.addr);
      end
      default: ;
    endcase
  endfunction

  function automatic void model_reset();
    sync_first = 1'b0;
    sync_second = 1'b0;
    internal_rst_n = 1'b0;
    station_command = '0;
    station_error = '0;
    hold = 0;
    sweep_active = 1'b0;
    for (int antenna = 0; antenna < 2; antenna++) begin
      weight_i[antenna] = 0;
      weight_q[antenna] = 0;
    end
    for (int channel = 0; channel < 2; channel++)
      for (int index = 0; index < 1024; index++)
        known[channel][index] = 1'b0;
  endfunction

  function automatic void check_outputs(string when, command_t want_command, error_t want_error,
                                        bit want_valid, bit check_data, logic [39:0] want_data);
    command_t got_command;
    error_t   got_error;
    got_command = {cmd_out_valid, cmd_out_op, cmd_out_addr, cmd_out_data};
    got_error = {err_out_valid, err_out_i, err_out_q};
    if (got_command !== want_command)
      fail($sformatf("%s: command bus out %012h, expected %012h", when, got_command, want_command));
    if (got_error !== want_error)
      fail($sformatf("%s: error bus out %09h, expected %09h", when, got_error, want_error));
    if (psum_valid !== want_valid)
      fail($sformatf("%s: psum_valid %b, expected %b", when, psum_valid, want_valid));
    if (check_data && {psum_i, psum_q} !== want_data)
      fail($sformatf("%s: psum %05h %05h, expected %05h %05h", when, psum_i, psum_q,
                     want_data[39:20], want_data[19:0]));
  endfunction

  // after each edge, with the inputs still as they were at the edge
  function automatic void check_edge();
    bit          gate_open;
    bit          want_valid;
    bit          check_data;
    logic [39:0] want_data;
    int          sample;

    gate_open = scan_mode || lane_wake() || hold != 0;

    if (!internal_rst_n)
      hold = 0;
    else if (station_command.valid && station_command.op == OP_SWEEP)
      hold = HOLD_CYCLES;
    else if (station_error.valid && hold <= 2)
      hold = 2;
    else if (hold != 0)
      hold--;

    if (internal_rst_n) begin
      station_command = {cmd_in_valid, cmd_in_op, cmd_in_addr, cmd_in_data};
      station_error = {err_in_valid, err_in_i, err_in_q};
    end else begin
      station_command = '0;
      station_error = '0;
    end

    if (core_rst_n) begin
      sync_second = sync_first;
      sync_first = 1'b1;
    end
    internal_rst_n = scan_mode ? core_rst_n : sync_second;

    if (sweep_active && edge_count > updates_landed)
      sweep_active = 1'b0;
    if (internal_rst_n)
      act_on_command(station_command);

    want_valid = 1'b0;
    check_data = 1'b0;
    want_data = '0;
    sample = sample_at(edge_count, FIRST_PSUM);
    if (!internal_rst_n) begin
      check_data = 1'b1;
    end else if (sample >= 0) begin
      want_valid = 1'b1;
      check_data = sweep_checked;
      want_data = {expect_i[sample], expect_q[sample]};
      if (check_data)
        psums_checked++;
    end else if (!gate_open) begin
      // the lane clock is stopped, so the partial sum holds
      check_data = 1'b1;
      want_data = psum_seen[39:0];
    end

    check_outputs("after the edge", station_command, station_error, want_valid, check_data,
                  want_data);
    psum_seen = {psum_valid, psum_i, psum_q};
  endfunction

  // every output comes from a register, and an asserted reset clears it at once
  function automatic void check_between_edges();
    if (!internal_rst_n)
      check_outputs("in reset", '0, '0, 1'b0, 1'b1, '0);
    else
      check_outputs("between edges", station_command, station_error, psum_seen[40], 1'b1,
                    psum_seen[39:0]);
  endfunction

  bit       reset_next;
  bit       release_next;
  bit       release_due;
  longint   edge_checked;
  longint   edge_driven;
  command_t next_command;
  error_t   next_error;

  // each cycle has the edge and its checks, then the inputs that the test hands over, then
  // a reset change in mid-cycle, then the check between edges
  initial begin
    forever begin
      @(posedge core_clk);
      edge_count++;
      #(period / 4.0);
      if (checking)
        check_edge();
      if (edge_count > CYCLE_LIMIT)
        fail("cycle limit reached");
      edge_checked = edge_count;

      wait (edge_driven == edge_count);
      drive_inputs();

      #(period / 4.0);
      if (reset_next) begin
        core_rst_n = 1'b0;
        model_reset();
        checking = 1'b1;
        resets_done++;
        reset_next = 1'b0;
      end else if (release_next) begin
        core_rst_n = 1'b1;
        if (scan_mode)
          internal_rst_n = 1'b1;
        release_next = 1'b0;
      end

      #(period / 4.0);
      if (checking)
        check_between_edges();
    end
  end

  function automatic void drive_inputs();
    int     sample;
    error_t error;
    sample = sample_at(edge_count + 1, ERROR_ARRIVAL);
    if (sample >= 0 && sweep_errors[sample].valid)
      error = sweep_errors[sample];
    else if (stray_sample >= 0 && sample_at(edge_count, ERROR_ARRIVAL) == stray_sample)
      error = {1'b1, 32'(random_word())};
    else if (next_error.valid)
      error = next_error;
    else
      error = idle_error();
    {cmd_in_valid, cmd_in_op, cmd_in_addr, cmd_in_data} = next_command;
    {err_in_valid, err_in_i, err_in_q} = error;
    scan_in = 2'(random_word());
  endfunction

  task automatic wait_edge();
    wait (edge_checked > edge_driven);
    if (release_due) begin
      release_next = 1'b1;
      release_due = 1'b0;
    end
  endtask

  task automatic finish_cycle(command_t command, error_t error = '0);
    next_command = command;
    next_error = error;
    edge_driven = edge_checked;
  endtask

  task automatic step(command_t command);
    wait_edge();
    finish_cycle(command);
  endtask

  // the next command is taken by the station at the coming edge
  function automatic bit accepting();
    if (reset_next)
      return 1'b0;
    if (scan_mode)
      return core_rst_n || release_next;
    return internal_rst_n;
  endfunction

  // traffic
  bit next_channel;
  bit next_half;
  int next_index;

  function automatic logic [31:0] random_sample();
    logic [31:0] word;
    word = random_word();
    if (large_samples) begin
      for (int part = 0; part < 4; part++)
        word[8 * part +: 8] = word[8 * part + 7] ? 8'(-96 - random_below(33)) : 8'(96 + random_below(32));
    end else if (random_below(16) == 0)
      word = {random_bit() ? 8'h80 : 8'h7f, random_bit() ? 8'h80 : 8'h7f, word[15:0]};
    return word;
  endfunction

  function automatic logic [1:0] other_pair();
    return pair_id + 2'(1 + random_below(3));
  endfunction

  // what dispatch and the other pairs put on the bus around a sweep of one half
  function automatic command_t background(bit busy_channel, bit busy_half, bit busy);
    int choice;
    logic [11:0] addr;
    choice = random_below(16);
    if (choice < 5) begin
      if (!busy || next_channel != busy_channel || next_half != busy_half) begin
        addr = {pair_id, next_half, 9'(next_index)};
        next_index = (next_index + 1) % SAMPLES;
        return make_command(next_channel ? OP_WRITE1 : OP_WRITE0, addr, random_sample());
      end
    end else if (choice < 9) begin
      return make_command(random_bit() ? OP_WRITE1 : OP_WRITE0, {other_pair(), 10'(random_word())},
                          random_word());
    end else if (choice < 10) begin
      return make_command(OP_SEED, {other_pair(), 10'(random_word())}, random_word());
    end else if (choice < 11) begin
      return make_command(3'(random_bit() ? 0 : 5 + random_below(3)), 12'(random_word()),
                          random_word());
    end
    return idle_command();
  endfunction

  task automatic idle(int cycles);
    for (int count = 0; count < cycles; count++)
      step(background(1'b0, 1'b0, 1'b0));
  endtask

  // write every word of a half, with other traffic in between
  task automatic fill(bit channel, bit half);
    int order [SAMPLES];
    int swap;
    int other;
    for (int n = 0; n < SAMPLES; n++)
      order[n] = n;
    if (random_bit()) begin
      for (int n = SAMPLES - 1; n > 0; n--) begin
        other = random_below(n + 1);
        swap = order[n];
        order[n] = order[other];
        order[other] = swap;
      end
    end
    for (int n = 0; n < SAMPLES; n++) begin
      while (random_below(4) == 0)
        step(background(channel, half, 1'b1));
      step(make_command(channel ? OP_WRITE1 : OP_WRITE0, {pair_id, half, 9'(order[n])},
                        random_sample()));
    end
  endtask

  task automatic fill_missing(bit channel, bit half);
    int base;
    base = half ? SAMPLES : 0;
    for (int n = 0; n < SAMPLES; n++)
      if (!known[channel][base + n])
        step(make_command(channel ? OP_WRITE1 : OP_WRITE0, {pair_id, half, 9'(n)},
                          random_sample()));
  endtask

  function automatic logic [15:0] random_seed_part();
    return random_below(4) == 0 ? 16'(random_word()) : random_signed(13);
  endfunction

  // eight seeds, antennas 0 to 7 in any order
  task automatic seed_all();
    int order [8];
    int swap;
    int other;
    for (int antenna = 0; antenna < 8; antenna++)
      order[antenna] = antenna;
    for (int antenna = 7; antenna > 0; antenna--) begin
      other = random_below(antenna + 1);
      swap = order[antenna];
      order[antenna] = order[other];
      order[other] = swap;
    end
    for (int antenna = 0; antenna < 8; antenna++) begin
      while (random_below(3) == 0)
        step(background(1'b0, 1'b0, 1'b0));
      step(make_command(OP_SEED, {2'(order[antenna] / 2), 1'(order[antenna] % 2), 9'(random_word())},
                        {random_seed_part(), random_seed_part()}));
    end
  endtask

  // a sweep, then traffic until the next seed or sweep may follow
  task automatic sweep(bit channel, bit half, bit update, int extra);
    step(make_command(OP_SWEEP, {2'(random_word()), channel, half, 7'd0, update}, 32'd0));
    for (int count = 1; count < SWEEP_PERIOD + extra; count++)
      step(background(channel, half, 1'b1));
  endtask

  task automatic await_updates();
    while (sweep_active && edge_count + 1 <= updates_landed)
      step(background(1'b0, 1'b0, 1'b0));
  endtask

  task automatic job(bit channel, bit half, int updates, bit reseed, bit rewrite = 1'b0);
    if (rewrite)
      fill(channel, half);
    fill_missing(channel, half);
    await_updates();
    if (reseed)
      seed_all();
    idle(random_below(4));
    next_channel = random_bit();
    next_half = channel == next_channel ? !half : random_bit();
    next_index = 0;
    for (int count = 0; count < updates; count++) begin
      error_bits = large_samples ? 15 : 6 + random_below(10);
      error_gap = random_below(3) == 0 ? 8 : 0;
      sweep(channel, half, 1'b1, random_below(8) == 0 ? random_below(40) : random_below(3));
    end
    sweep(channel, half, 1'b0, random_below(3));
  endtask

  // reset in the given cycle count, with random traffic while it is asserted
  task automatic reset_pulse(int cycles);
    wait_edge();
    reset_next = 1'b1;
    finish_cycle(random_command(), error_t'({1'b1, 32'(random_word())}));
    for (int count = 1; count < cycles; count++) begin
      wait_edge();
      finish_cycle(random_command(), random_error());
    end
    release_due = 1'b1;
  endtask

  // traffic up to the first cycle that the station takes after a release, then one access
  // in that cycle, and lone errors that may follow it
  task automatic first_access(int kind, bit channel, bit half);
    command_t command;
    error_t error;
    while (1) begin
      wait_edge();
      if (accepting())
        break;
      // own seeds and writes here must be dropped
      command = random_command();
      if (random_bit())
        command = make_command(random_bit() ? OP_SEED : OP_WRITE0, {pair_id, 10'(random_word())},
                               random_word());
      finish_cycle(command, error_t'({1'b1, 32'(random_word())}));
    end

    error = '0;
    case (kind)
      0: command = make_command(OP_SEED, {pair_id, random_bit(), 9'd0},
                                {random_seed_part(), random_seed_part()});
      1: command = make_command(channel ? OP_WRITE1 : OP_WRITE0,
                                {pair_id, half, 9'(random_word())}, random_sample());
      2: command = make_command(OP_SWEEP, {2'd0, channel, half, 8'd0}, 32'd0);
      default: begin
        command = background(1'b0, 1'b0, 1'b0);
        error = {1'b1, 32'(random_word())};
      end
    endcase
    finish_cycle(command, error);

    // samples held in the lane are 0 after a reset, so lone errors here change no weight
    if (kind == 2) begin
      for (int count = 1; count < SWEEP_PERIOD; count++)
        step(background(channel, half, 1'b1));
    end else begin
      for (int count = 0; count < 3; count++) begin
        wait_edge();
        finish_cycle(background(1'b0, 1'b0, 1'b0),
                     random_bit() ? error_t'({1'b1, 32'(random_word())}) : error_t'('0));
      end
    end
  endtask

  task automatic reset_in_traffic(int cycles, int kind);
    bit channel;
    bit half;
    channel = random_bit();
    half = random_bit();
    for (int count = random_below(200); count > 0; count--) begin
      if (random_below(8) == 0)
        step(make_command(OP_SEED, {pair_id, 10'(random_word())}, random_word()));
      else
        step(background(1'b0, 1'b0, 1'b0));
    end
    reset_pulse(cycles);
    first_access(kind, channel, half);
    job(channel, half, 1 + random_bit(), random_below(3) != 0);
  endtask

  // a second reset while the synchronizer still holds the first
  task automatic reset_twice(int cycles, int kind);
    bit channel;
    bit half;
    channel = random_bit();
    half = random_bit();
    reset_pulse(cycles);
    step(random_command());
    reset_pulse(cycles);
    first_access(kind, channel, half);
    job(channel, half, 1, 1'b1);
  endtask

  // reset a given number of cycles after the station holds a sweep
  task automatic reset_in_sweep(int offset, int cycles, int kind);
    bit channel;
    bit half;
    channel = random_bit();
    half = random_bit();
    fill_missing(channel, half);
    await_updates();
    if (random_bit())
      seed_all();
    error_bits = 6 + random_below(10);
    error_gap = 0;
    step(make_command(OP_SWEEP, {2'd0, channel, half, 7'd0, 1'b1}, 32'd0));
    for (int count = 0; count < offset; count++)
      step(background(channel, half, 1'b1));
    reset_pulse(cycles);
    first_access(kind, channel, half);
    job(channel, half, 1, 1'b0);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sweeps";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("pair=%d", pair))
      pair = 0;
    if (!$value$plusargs("period_ns=%f", period))
      period = 10.0;
    random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
    if (random_state == 0)
      random_state = 32'h1;
    reset_cycles = int'($ceil(RESET_LENGTH / period));

    core_clk = 1'b0;
    core_rst_n = 1'b1;
    scan_en = 1'b0;
    scan_mode = test_name == "scan";
    pair_id = 2'(pair);
    reset_next = 1'b0;
    release_next = 1'b0;
    release_due = 1'b0;
    checking = 1'b0;
    edge_count = 0;
    edge_checked = 0;
    edge_driven = 0;
    large_samples = 1'b0;
    sweep_active = 1'b0;
    stray_sample = -1;
    {cmd_in_valid, cmd_in_op, cmd_in_addr, cmd_in_data} = random_command();
    {err_in_valid, err_in_i, err_in_q} = {1'b1, 32'(random_word())};
    scan_in = 2'b00;

    fork
      forever #(period / 2.0) core_clk = !core_clk;
      begin
        #(period * (CYCLE_LIMIT + 10));
        fail("watchdog");
      end
    join_none

    // Random traffic before the first reset, which the checks only start from. The
    // one-multiplier lane takes no error in a beam cycle, so its errors stay invalid here.
    for (int count = 0; count < 3 + random_below(20); count++) begin
      wait_edge();
      finish_cycle(random_command(), error_t'({MULTS == 2, 32'(random_word())}));
    end
    reset_pulse(reset_cycles);

    case (test_name)
      "sweeps": begin
        first_access(0, 1'b0, 1'b0);
        for (int count = 0; count < 7; count++)
          job(random_bit(), random_bit(), 1 + random_below(3), count == 0 || random_below(4) != 0,
              random_bit());
      end
      "saturate": begin
        first_access(0, 1'b0, 1'b0);
        large_samples = 1'b1;
        for (int count = 0; count < 6; count++)
          job(1'(count % 2), 1'(count / 2 % 2), 1 + random_bit(), 1'b1, 1'b1);
        if (saturations == 0)
          fail("no weight reached a limit");
      end
      "reset", "scan": begin
        first_access(2, 1'b0, 1'b0);
        reset_in_traffic(reset_cycles, 0);
        reset_in_traffic(reset_cycles + random_below(30), 1);
        reset_twice(reset_cycles, 3);
        foreach (RESET_OFFSETS[index])
          reset_in_sweep(RESET_OFFSETS[index], index % 3 == 0 ? reset_cycles + random_below(20) : reset_cycles,
                         index % 4);
      end
      // not a signed-off run: the lane's assertion must stop it at the stray error
      "beam_error": begin
        if (MULTS != 1)
          fail("beam_error needs the one-multiplier lane");
        first_access(0, 1'b0, 1'b0);
        stray_sample = 16 + random_below(480);
        $display("stray error in the beam cycle after the error of sample %0d", stray_sample);
        job(random_bit(), random_bit(), 1, 1'b1);
        fail($sformatf("an error in the beam cycle after sample %0d was taken without an assertion",
                       stray_sample));
      end
      default: fail({"unknown test ", test_name});
    endcase

    $display("acs_pair_tb %s pair %0d seed %0d: %0d cycles, %0d sweeps, %0d partial sums checked, %0d resets, %0d saturated updates",
             test_name, pair, seed, edge_count, sweeps_seen, psums_checked, resets_done, saturations);
    $display("BENCH PASS");
    $finish;
  end

endmodule
