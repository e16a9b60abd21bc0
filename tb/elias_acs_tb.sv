`timescale 1ns/1ps

module elias_acs_tb;

  localparam int STIM_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 32768;
  localparam int SLOT_LIMIT = 64;
  localparam real CAP_PERIOD = 40.690;
  localparam real RESET_LENGTH = 163.0;

  logic        core_clk;
  logic        cap_clk;
  logic        core_rst_n;
  logic        cap_rst_n;
  logic [63:0] s_axis_tdata;
  logic [2:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        scan_en;
  logic        scan_mode;
  logic [14:0] scan_in;
  logic [14:0] scan_out;

  elias_acs dut (
    .core_clk      (core_clk),
    .cap_clk       (cap_clk),
    .core_rst_n    (core_rst_n),
    .cap_rst_n     (cap_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // settings
  string test_name;
  string case_root;
  int    seed;
  int    mults;
  real   core_period;
  real   cap_phase;
  bit    gates_open;
  int    sweep_period;
  int    sweep_limit;

  // failure and progress
  int    failures;
  bit    checking;
  realtime last_progress;
  realtime stall_limit;
  realtime time_limit;

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, reason);
    $finish;
  endfunction

  // random numbers, own generator so that runs repeat on any simulator
  logic [31:0] random_state;
  logic [31:0] ready_state;

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int random_below(int limit);
    random_state = next_random(random_state);
    return int'(random_state % limit);
  endfunction

  function automatic logic [63:0] random_data();
    logic [63:0] value;
    random_state = next_random(random_state);
    value[31:0] = random_state;
    random_state = next_random(random_state);
    value[63:32] = random_state;
    return value;
  endfunction

  // case files
  logic [87:0] case_stim [STIM_DEPTH];
  logic [33:0] case_expect [EXPECT_DEPTH];
  int          case_stim_count;
  int          case_expect_count;
  string       case_name;

  task automatic load_case(string name, string variant = "");
    string directory;
    string stim_path;
    string expect_path;
    int    handle;

    if ({name, variant} == case_name)
      return;
    case_name = {name, variant};
    directory = {case_root, "/", name};
    stim_path = {directory, "/stim.hex"};
    expect_path = {directory, (mults == 1) ? "/expect_m1" : "/expect_m2", variant, ".hex"};

    handle = $fopen(stim_path, "r");
    if (handle == 0) begin
      fail({"cannot read ", stim_path});
      return;
    end
    $fclose(handle);
    handle = $fopen(expect_path, "r");
    if (handle == 0) begin
      fail({"cannot read ", expect_path});
      return;
    end
    $fclose(handle);

    for (int i = 0; i < STIM_DEPTH; i++)
      case_stim[i] = '1;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      case_expect[i] = '1;
    $readmemh(stim_path, case_stim);
    $readmemh(expect_path, case_expect);

    // the all-ones word marks the end, because it has reserved bits set
    case_stim_count = 0;
    while (case_stim_count < STIM_DEPTH && case_stim[case_stim_count] !== '1)
      case_stim_count++;
    case_expect_count = 0;
    while (case_expect_count < EXPECT_DEPTH && case_expect[case_expect_count] !== '1)
      case_expect_count++;
    if (case_stim_count == 0 || case_stim_count == STIM_DEPTH)
      fail($sformatf("%s holds %0d beats", stim_path, case_stim_count));
    if (case_expect_count == 0 || case_expect_count == EXPECT_DEPTH)
      fail($sformatf("%s holds %0d words", expect_path, case_expect_count));
    $display("case %s: %0d beats, %0d words expected (%s)", name, case_stim_count,
             case_expect_count, expect_path);
  endtask

  // beats to send
  logic [87:0] play_words [STIM_DEPTH];
  int          play_count;

  task automatic play_case_beats();
    for (int i = 0; i < case_stim_count; i++)
      play_words[i] = case_stim[i];
    play_count = case_stim_count;
  endtask

  function automatic logic [87:0] sample_beat(int idle, bit channel, bit flag, bit last,
                                              logic [63:0] data);
    logic [87:0] word;
    word = '0;
    word[87:72] = 16'(idle);
    word[70:68] = {flag, channel, 1'b0};
    word[64] = last;
    word[63:0] = data;
    return word;
  endfunction

  // expected words
  logic [33:0] score_words [EXPECT_DEPTH];
  int          score_count;
  int          score_position;
  int          mismatches;
  int          mismatch_limit;
  bit          score_loose_status;
  int          loose_discard_low;
  int          loose_discard_high;
  int          loose_malformed_high;

  task automatic expect_case_words(int offset0, int offset1);
    logic [33:0] word;
    int offset;
    for (int i = 0; i < case_expect_count; i++) begin
      word = case_expect[i];
      if (word[33]) begin
        offset = word[30] ? offset1 : offset0;
        word[29:18] = 12'((int'(word[29:18]) + offset) % 4096);
      end
      score_words[i] = word;
    end
    score_count = case_expect_count;
    score_position = 0;
    score_loose_status = 1'b0;
  endtask

  task automatic expect_nothing();
    score_count = 0;
    score_position = 0;
    score_loose_status = 1'b0;
  endtask

  // message framing seen at m_axis
  int          message_word;
  int          message_words;
  bit          message_status;
  logic [31:0] message_header;
  int          words_received;
  int          messages_received;
  int          status_received;

  // figures of the workload
  realtime flag_time [2][SLOT_LIMIT];
  int      slot_sources [2][SLOT_LIMIT];
  int      slot_sweeps [2][SLOT_LIMIT];
  realtime first_message_time [2][SLOT_LIMIT];
  realtime status_time [2][SLOT_LIMIT];
  realtime last_accept_time;

  function automatic string header_text(logic [31:0] header);
    return $sformatf("%0s ch%0d slot %0d source %0d phase %0d length %0d",
                     header[31] ? "status" : "ais", header[30], header[29:18], header[17:15],
                     header[14], header[7:0]);
  endfunction

  function automatic void compare_word(logic [33:0] word);
    logic [33:0] want;
    int got_field;
    int want_field;

    if (score_position >= score_count) begin
      fail($sformatf("unexpected word %09h (%0d expected in all)%s", word, score_count,
                     word[33] ? {", ", header_text(word[31:0])} : ""));
      return;
    end
    want = score_words[score_position];

    if (score_loose_status && message_status && message_word == 1 && want[33:32] == word[33:32]) begin
      // counts from before a capture reset may add to the first status after it
      got_field = int'(word[7:0]);
      want_field = int'(want[7:0]);
      $display("discard count after the capture reset %0d: %0d from the case, %0d from traffic, %0d allowed for the interrupted slots",
               got_field, want_field, loose_discard_low, loose_discard_high - loose_discard_low);
      if (got_field < want_field + loose_discard_low
          || got_field > want_field + loose_discard_high)
        fail($sformatf("discard count %0d, expected %0d plus %0d to %0d", got_field, want_field,
                       loose_discard_low, loose_discard_high));
      got_field = int'(word[31:24]);
      want_field = int'(want[31:24]);
      if (got_field < want_field || got_field > want_field + loose_malformed_high)
        fail($sformatf("malformed count %0d, expected %0d plus up to %0d", got_field,
                       want_field, loose_malformed_high));
      if (word[23:8] !== want[23:8])
        fail($sformatf("status word %08h, expected %08h in bits 23:8", word[31:0], want[31:0]));
      score_loose_status = 1'b0;
    end else if (word !== want) begin
      mismatches++;
      $display("mismatch at word %0d of %0d: got %09h expected %09h", score_position,
               score_count, word, want);
      if (word[33])
        $display("  got      %s", header_text(word[31:0]));
      if (want[33])
        $display("  expected %s", header_text(want[31:0]));
      $display("  in message %s", header_text(message_header));
      for (int i = score_position + 1; i < score_count && i < score_position + 4; i++)
        $display("  then expected %09h", score_words[i]);
      if (mismatches > mismatch_limit)
        fail($sformatf("m_axis word %0d differs from case %s", score_position, case_name));
    end
    score_position++;
  endfunction

  function automatic void receive_word(logic [33:0] word);
    int length;
    int channel;
    int slot;

    words_received++;
    last_progress = $realtime;

    if (word[33]) begin
      if (message_word >= 0)
        fail($sformatf("header %08h inside a message of %0d words at word %0d", word[31:0],
                       message_words, message_word));
      message_header = word[31:0];
      message_status = word[31];
      message_word = 0;
      length = int'(word[7:0]);
      message_words = 1 + (length + 3) / 4;
      messages_received++;
      if (word[13:8] != 0)
        fail($sformatf("header %08h has bits 13:8 set", word[31:0]));
      if (message_status && (length != 4 || word[17:14] != 0))
        fail($sformatf("status header %08h malformed", word[31:0]));
      if (!message_status && (length < 2 || length > 28))
        fail($sformatf("message header %08h has length %0d", word[31:0], length));

      channel = int'(word[30]);
      slot = int'(word[29:18]) % SLOT_LIMIT;
      if (message_status) begin
        status_received++;
        status_time[channel][slot] = $realtime;
      end else if (first_message_time[channel][slot] < 0) begin
        first_message_time[channel][slot] = $realtime;
      end
    end else begin
      if (message_word < 0)
        fail($sformatf("payload word %08h without a header", word[31:0]));
      message_word++;
    end

    if (word[32] != (message_word == message_words - 1))
      fail($sformatf("tlast %0d on word %0d of a %0d-word message (%s)", word[32], message_word,
                     message_words, header_text(message_header)));

    if (message_word == message_words - 1 && message_word > 0) begin
      length = int'(message_header[7:0]) % 4;
      if (length != 0 && (word[31:0] >> (8 * length)) != 0)
        fail($sformatf("bytes past the length are not 0 in %08h", word[31:0]));
    end

    compare_word(word);

    if (word[32])
      message_word = -1;
  endfunction

  // m_axis checks
  bit          hold_valid;
  logic [33:0] hold_word;

  always @(posedge core_clk) begin
    if (checking) begin
      if (!core_rst_n) begin
        if (m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid is not 0 during core_rst_n");
        hold_valid = 1'b0;
        message_word = -1;
      end else begin
        if ($isunknown({m_axis_tvalid, m_axis_tuser, m_axis_tlast}))
          fail("m_axis control output unknown after reset");
        if (m_axis_tvalid && $isunknown(m_axis_tdata))
          fail("m_axis_tdata unknown while valid");
        if (hold_valid && (!m_axis_tvalid
                           || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== hold_word))
          fail($sformatf("m_axis changed while stalled: %09h then valid %0d %09h", hold_word,
                         m_axis_tvalid, {m_axis_tuser, m_axis_tlast, m_axis_tdata}));
        if (m_axis_tvalid && m_axis_tready)
          receive_word({m_axis_tuser, m_axis_tlast, m_axis_tdata});
        hold_valid = m_axis_tvalid && !m_axis_tready;
        hold_word = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      end
    end
  end

  // output hash, with +output_hash
  bit          hash_outputs;
  logic [63:0] core_hash;
  logic [63:0] cap_hash;
  longint      core_edges;
  longint      cap_edges;

  // Every step is invertible, so a single cycle in which any output differs always changes
  // the final value.
  function automatic logic [63:0] fold_outputs(logic [63:0] hash);
    logic [63:0] value;
    value = {hash[58:0], hash[63:59]}
            ^ {13'd0, scan_out, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser,
               m_axis_tdata};
    value = value * 64'h0000_0100_0000_01b3;
    return value ^ (value >> 29);
  endfunction

  initial begin
    hash_outputs = $test$plusargs("output_hash");
    core_hash = 64'hcbf2_9ce4_8422_2325;
    cap_hash = 64'hcbf2_9ce4_8422_2325;
    core_edges = 0;
    cap_edges = 0;
  end

  always @(core_clk) begin
    if (hash_outputs) begin
      core_hash = fold_outputs(core_hash);
      core_edges++;
    end
  end

  always @(cap_clk) begin
    if (hash_outputs) begin
      cap_hash = fold_outputs(cap_hash);
      cap_edges++;
    end
  end

  final begin
    if (hash_outputs)
      $display("OUTPUT HASH core %016h after %0d edges, cap %016h after %0d edges", core_hash,
               core_edges, cap_hash, cap_edges);
  end

  // m_axis_tready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  int ready_mode;
  int ready_run;
  bit ready_level;

  always @(posedge core_clk) begin
    if (ready_mode == READY_HIGH) begin
      m_axis_tready <= 1'b1;
    end else if (ready_mode == READY_LOW) begin
      m_axis_tready <= 1'b0;
    end else begin
      if (ready_run > 0) begin
        ready_run--;
      end else begin
        ready_state = next_random(ready_state);
        if (ready_state[5:0] == 0) begin
          ready_level = 1'b0;
          ready_run = 100 + int'(ready_state[15:6]);
        end else begin
          ready_level = ready_state[17:16] != 0;
          ready_run = int'(ready_state[19:18]);
        end
      end
      m_axis_tready <= ready_level;
    end
  end

  // s_axis checks
  int  core_reset_edges;
  int  release_edges;
  bit  awaiting_ready;
  int  beats_accepted;
  int  trace_limit;

  always @(posedge cap_clk) begin
    if (checking) begin
      if (s_axis_tvalid && s_axis_tready) begin
        if (!cap_rst_n)
          fail("beat accepted while cap_rst_n is asserted");
        else if (!core_rst_n && core_reset_edges >= 3)
          fail($sformatf("beat accepted %0d cap_clk cycles into core_rst_n", core_reset_edges));
        beats_accepted++;
        last_progress = $realtime;
        if (beats_accepted <= trace_limit)
          $display("beat %0d at %0.3f ns: user %03b last %0d data %016h", beats_accepted,
                   $realtime, s_axis_tuser, s_axis_tlast, s_axis_tdata);
      end
      if (!cap_rst_n && s_axis_tready !== 1'b0)
        fail("s_axis_tready is not 0 during cap_rst_n");
      if (!core_rst_n && core_reset_edges >= 3 && s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready still 1 %0d cap_clk cycles into core_rst_n",
                       core_reset_edges));
      if (cap_rst_n && core_rst_n && $isunknown(s_axis_tready))
        fail("s_axis_tready unknown after reset");
      if (!core_rst_n)
        core_reset_edges++;
      if (awaiting_ready && cap_rst_n && core_rst_n) begin
        if (s_axis_tready === 1'b1)
          awaiting_ready = 1'b0;
        else if (release_edges >= 13)
          fail("s_axis_tready did not rise within 12 cap_clk cycles of the later release");
        release_edges++;
      end
    end
  end

  // what the block has been sent, as far as the bench can tell
  int          pending_sources [2];
  int          pending_sweeps [2];
  int          slots_started [2];
  bit          slot_open [2];
  int          slot_instants [2];
  int          discard_events;
  bit          first_held;
  logic [87:0] first_beat;
  int          largest_job;

  function automatic int clamp_sources(logic [3:0] field);
    if (field == 0)
      return 1;
    if (field > 8)
      return 8;
    return int'(field);
  endfunction

  function automatic int clamp_sweeps(logic [7:0] field);
    if (field == 0)
      return 1;
    if (int'(field) > sweep_limit)
      return sweep_limit;
    return int'(field);
  endfunction

  function automatic void note_sent(logic [87:0] word);
    int channel;
    int slot;
    channel = int'(word[69]);
    last_accept_time = $realtime;

    if (word[68]) begin
      pending_sources[channel] = clamp_sources(word[35:32]);
      pending_sweeps[channel] = clamp_sweeps(word[47:40]);
      if (pending_sources[channel] * (pending_sweeps[channel] + 2) > largest_job)
        largest_job = pending_sources[channel] * (pending_sweeps[channel] + 2);
      first_held = 1'b0;
      return;
    end

    if (!word[64]) begin
      first_held = 1'b1;
      first_beat = word;
      return;
    end

    if (!first_held || first_beat[69] != word[69]) begin
      first_held = 1'b0;
      return;
    end
    first_held = 1'b0;

    if (first_beat[70]) begin
      if (slot_open[channel] && slot_instants[channel] != 512)
        discard_events++;
      slot = slots_started[channel] % SLOT_LIMIT;
      flag_time[channel][slot] = $realtime;
      slot_sources[channel][slot] = pending_sources[channel];
      slot_sweeps[channel][slot] = pending_sweeps[channel];
      first_message_time[channel][slot] = -1.0;
      slots_started[channel]++;
      slot_open[channel] = 1'b1;
      slot_instants[channel] = 1;
    end else if (slot_open[channel]) begin
      slot_instants[channel]++;
    end
  endfunction

  task automatic forget_core_state();
    for (int channel = 0; channel < 2; channel++) begin
      pending_sources[channel] = 2;
      pending_sweeps[channel] = 4;
      slots_started[channel] = 0;
      slot_open[channel] = 1'b0;
      slot_instants[channel] = 0;
      for (int slot = 0; slot < SLOT_LIMIT; slot++) begin
        flag_time[channel][slot] = -1.0;
        first_message_time[channel][slot] = -1.0;
        status_time[channel][slot] = -1.0;
      end
    end
    discard_events = 0;
    first_held = 1'b0;
    message_word = -1;
  endtask

  // s_axis driver
  localparam int TIMING_RECORDED = 0;
  localparam int TIMING_FAST = 1;
  localparam int TIMING_RANDOM = 2;
  int  timing_mode;
  bit  play_abort;
  int  play_position;
  bit  play_busy;

  // these assignments run as blocking ones in Verilator, so they wait 1 ns to keep clear of
  // the edge on which the block samples them
  task automatic drive_beat(logic [87:0] word);
    #1;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = word[63:0];
    s_axis_tuser = word[70:68];
    s_axis_tlast = word[64];
  endtask

  task automatic drive_idle();
    #1;
    s_axis_tvalid = 1'b0;
  endtask

  // sends beats first to last-1, offering the first at once when asked
  task automatic play(int first, int last, bit offer_now);
    play_busy = 1'b1;
    play_beats(first, last, offer_now);
    play_busy = 1'b0;
  endtask

  task automatic play_beats(int first, int last, bit offer_now);
    int idle;
    for (int i = first; i < last; i++) begin
      play_position = i;
      idle = int'(play_words[i][87:72]);
      if (timing_mode == TIMING_FAST)
        idle = 0;
      else if (timing_mode == TIMING_RANDOM)
        idle = random_below(4);
      if (i == first && offer_now)
        idle = 0;
      if (idle > 0) begin
        drive_idle();
        for (int wait_cycle = 0; wait_cycle < idle; wait_cycle++) begin
          @(posedge cap_clk);
          last_progress = $realtime;
          if (play_abort)
            return;
        end
      end
      drive_beat(play_words[i]);
      do begin
        @(posedge cap_clk);
        if (play_abort)
          return;
      end while (s_axis_tready !== 1'b1);
      note_sent(play_words[i]);
    end
    drive_idle();
    play_position = last;
  endtask

  // reset pulses
  task automatic assert_resets(bit capture, bit core);
    if (core) begin
      core_reset_edges = 0;
      core_rst_n = 1'b0;
    end
    if (capture)
      cap_rst_n = 1'b0;
    awaiting_ready = 1'b0;
    #0.5;
    if (capture && s_axis_tready !== 1'b0)
      fail("s_axis_tready did not fall with cap_rst_n");
    if (core && m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid did not fall with core_rst_n");
  endtask

  // releases both after the minimum length, in random order when both are held
  task automatic release_resets(realtime asserted_at, int gap_ns);
    realtime remaining;
    remaining = asserted_at + RESET_LENGTH - $realtime;
    if (remaining > 0)
      #(remaining);
    if (!core_rst_n && !cap_rst_n) begin
      if (random_below(2) == 0) begin
        core_rst_n = 1'b1;
        #(gap_ns);
        cap_rst_n = 1'b1;
      end else begin
        cap_rst_n = 1'b1;
        #(gap_ns);
        core_rst_n = 1'b1;
      end
    end else begin
      core_rst_n = 1'b1;
      cap_rst_n = 1'b1;
    end
    release_edges = 0;
    awaiting_ready = 1'b1;
  endtask

  // random instants ahead of a reset, with start flags only well before the end
  bit traffic_stop;
  int traffic_flags [2];

  task automatic random_traffic(int flagged_beats, bit sparse, int tail_channel);
    logic [87:0] word;
    int sent;
    bit channel;
    bit flag;
    int gap;
    sent = 0;
    traffic_flags[0] = 0;
    traffic_flags[1] = 0;
    forever begin
      channel = random_below(2) == 1;
      if (sent >= flagged_beats && tail_channel >= 0)
        channel = tail_channel == 1;

      // a flag after exactly 512 instants would make a job
      flag = sent < flagged_beats && (random_below(6) == 0 || slot_instants[channel] >= 500);
      if (sent == 0 && tail_channel >= 0) begin
        channel = tail_channel == 0;
        flag = 1'b1;
      end
      if (slot_open[channel] && slot_instants[channel] == 512)
        flag = 1'b0;

      for (int half = 0; half < 2; half++) begin
        word = sample_beat(0, channel, half == 0 && flag, half == 1, random_data());
        if (sparse)
          gap = (half == 0) ? random_below(30) : 2 + random_below(7);
        else
          gap = (random_below(4) == 0) ? 1 : 0;
        if (gap > 0) begin
          drive_idle();
          repeat (gap) begin
            @(posedge cap_clk);
            if (traffic_stop)
              return;
          end
        end
        drive_beat(word);
        do begin
          @(posedge cap_clk);
          if (traffic_stop)
            return;
        end while (s_axis_tready !== 1'b1);
        if (flag && half == 1)
          traffic_flags[channel]++;
        note_sent(word);
        sent++;
      end
    end
  endtask

  // watchdog
  task automatic watchdog();
    forever begin
      #1000;
      if ($realtime - last_progress > stall_limit)
        fail($sformatf("no progress for %0.0f ns (beat %0d of %0d, word %0d of %0d)",
                       $realtime - last_progress, play_position, play_count, score_position,
                       score_count));
      if ($realtime > time_limit)
        fail($sformatf("run exceeds %0.0f ns", time_limit));
    end
  endtask

  // a whole job can pass without a word when its early sources decode nothing
  task automatic set_stall_limit();
    realtime job;
    job = 1.5 * largest_job * sweep_period * core_period;
    stall_limit = (job > 400000.0) ? job : 400000.0;
  endtask

  task automatic wait_output();
    wait (score_position >= score_count);
  endtask

  task automatic wait_quiet(realtime length);
    #(length);
    if (score_position != score_count)
      fail($sformatf("%0d words still missing", score_count - score_position));
  endtask

  task automatic print_latencies();
    for (int channel = 0; channel < 2; channel++)
      for (int slot = 0; slot + 1 < slots_started[channel] && slot + 1 < SLOT_LIMIT; slot++)
        if (status_time[channel][slot] > 0)
          $display("job channel %0d slot %0d: S %0d K %0d, status %0.0f ns after the completing flag",
                   channel, slot, slot_sources[channel][slot], slot_sweeps[channel][slot],
                   status_time[channel][slot] - flag_time[channel][slot + 1]);
  endtask

  task automatic pass();
    wait_quiet(20000.0);
    if ($test$plusargs("latency"))
      print_latencies();
    if (mismatches > 0)
      fail($sformatf("%0d words differ", mismatches));
    $display("%0d beats accepted, %0d words and %0d messages (%0d status) received",
             beats_accepted, words_received, messages_received, status_received);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  // start of a run: both resets from time 0
  task automatic power_on();
    realtime start;
    forget_core_state();
    start = $realtime;
    // A reset that is low from time zero has no falling edge, so in a
    // netlist from a random start the synchronizers clear only at the first
    // clock edges. Outputs are judged only after two edges of each clock.
    fork
      repeat (2) @(posedge core_clk);
      repeat (2) @(posedge cap_clk);
    join
    #(1.0);
    checking = 1'b1;
    last_progress = $realtime;
    release_resets(start, random_below(50));
    repeat (20) @(posedge core_clk);
  endtask

  // a case played as it is, compared word for word
  task automatic run_case(string name);
    load_case(name);
    play_case_beats();
    expect_case_words(0, 0);
    play(0, play_count, 1'b0);
    set_stall_limit();
    wait_output();
  endtask

  // reset of one or both domains in random traffic, then a clean case
  task automatic reset_iteration(string clean, int kind, int position, bit sparse, bit after_first,
                                 bit fill);
    int beats;
    int accepted_before;
    realtime asserted_at;
    realtime offset;
    int discards_before;
    int open_slots;
    bit capture;
    bit core;

    capture = kind != 1;
    core = kind != 0;
    ready_mode = READY_HIGH;
    expect_nothing();

    beats = 40 + random_below(160);
    accepted_before = beats_accepted;
    discards_before = discard_events;
    traffic_stop = 1'b0;
    fork
      random_traffic(beats - 32, sparse, fill ? 1 : -1);
    join_none
    wait (beats_accepted - accepted_before >= beats);
    do
      @(posedge cap_clk);
    while (!(s_axis_tvalid && s_axis_tready && s_axis_tlast != after_first));

    // assertion point: quarter cap_clk steps after a transfer, plus a core_clk phase
    offset = (position % 12) * CAP_PERIOD / 4.0
             + ((position * 37 + seed * 13) % 100) * core_period / 100.0 + 0.05;
    #(offset);
    asserted_at = $realtime;
    open_slots = int'(slot_open[0]) + int'(slot_open[1]);
    fill_instants = fill ? 512 - slot_instants[0] : 0;
    $display("reset %0s at %0.3f ns, %0.3f ns after a %0s beat, %0d beats of %0s traffic, flags %0d %0d%0s",
             (kind == 0) ? "cap_rst_n" : (kind == 1) ? "core_rst_n" : "both", asserted_at, offset,
             after_first ? "first" : "second", beats_accepted - accepted_before,
             sparse ? "sparse" : "dense", traffic_flags[0], traffic_flags[1],
             fill ? $sformatf(", channel 0 slot at %0d instants", slot_instants[0]) : "");
    assert_resets(capture, core);

    // junk may be taken in the first three cycles of a core reset, never later
    repeat (3)
      @(posedge cap_clk);
    traffic_stop = 1'b1;
    @(posedge cap_clk);

    load_case(clean);
    if (core) begin
      forget_core_state();
      expect_case_words(0, 0);
    end else begin
      expect_case_words(slots_started[0], slots_started[1]);
      score_loose_status = 1'b1;
      loose_discard_low = discard_events - discards_before;
      loose_discard_high = loose_discard_low + open_slots;
      loose_malformed_high = 0;
      slot_open[0] = 1'b0;
      slot_open[1] = 1'b0;
      first_held = 1'b0;
    end
    play_clean_beats();
    drive_beat(play_words[0]);

    release_resets(asserted_at, kind == 2 ? random_below(60) : 0);
    play(0, play_count, 1'b1);
    wait_output();
  endtask

  // with a fill, channel 0 gets exactly the instants that would make the interrupted slot
  // 512 long, so a block that kept its framing through the reset makes a job of it
  int fill_instants;

  // ignored instants ahead of the clean case: after any reset nothing counts before a flag
  task automatic play_clean_beats();
    int extra;
    int last;
    int statuses;
    extra = (fill_instants > 0) ? 2 * fill_instants : 2 * (1 + random_below(4));
    for (int i = 0; i < extra; i += 2) begin
      play_words[i] = sample_beat(0, (fill_instants > 0) ? 1'b0 : random_below(2) == 1, 1'b0, 1'b0,
                                  random_data());
      play_words[i + 1] = sample_beat(0, play_words[i][69], 1'b0, 1'b1, random_data());
    end
    for (int i = 0; i < case_stim_count; i++)
      play_words[extra + i] = case_stim[i];
    play_count = extra + case_stim_count;

    // up to the second start flag of both channels, which completes their slot 0
    last = flag_beat(1, 1);
    if (last < 0 || flag_beat(0, 1) > last)
      fail({case_name, " has no second start flag on channel 1 after channel 0"});
    play_count = last + 1;
    fill_instants = 0;
    statuses = 0;
    for (int i = 0; i < score_count; i++)
      if (score_words[i][33] && score_words[i][31]) begin
        statuses++;
        if (statuses == 2) begin
          score_count = i + 2;
          break;
        end
      end
  endtask

  // figures of the workload: a window of full load and one of idle
  task automatic workload_figures();
    realtime load_start;
    realtime load_end;
    realtime idle_start;
    realtime idle_end;
    realtime last_status;

    // full load while the jobs of slot 0 run and slot 1 is captured
    load_start = ((flag_time[0][1] > flag_time[1][1]) ? flag_time[0][1] : flag_time[1][1]) + 1000.0;
    load_end = ((status_time[0][0] > status_time[1][0]) ? status_time[0][0] : status_time[1][0])
               - 1000.0;

    // idle after the last job, while the last slot is still captured
    last_status = 0.0;
    for (int channel = 0; channel < 2; channel++)
      for (int slot = 0; slot < SLOT_LIMIT; slot++)
        if (status_time[channel][slot] > last_status)
          last_status = status_time[channel][slot];
    idle_start = last_status + 1000.0;
    idle_end = last_accept_time - 1000.0;

    if (flag_time[0][1] < 0 || flag_time[1][1] < 0 || status_time[0][0] < 0
        || status_time[1][0] < 0)
      fail("workload has no jobs of slot 0 on both channels");
    if (load_end - load_start < 50000.0)
      fail($sformatf("full-load window only %0.0f ns long", load_end - load_start));
    if (idle_end - idle_start < 50000.0)
      fail($sformatf("idle window only %0.0f ns long: traffic ends at %0.0f ns, last job at %0.0f ns",
                     idle_end - idle_start, last_accept_time, last_status));
    $display("FIGURE load_start_ns %0d", longint'(load_start));
    $display("FIGURE load_end_ns %0d", longint'(load_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
  endtask

  // sweep period from the status latency of two jobs of one channel with different K
  task automatic sweep_figure();
    realtime latency [SLOT_LIMIT];
    realtime first_latency [SLOT_LIMIT];
    int best_a;
    int best_b;
    real cycles;
    real first_cycles;

    best_a = -1;
    best_b = -1;
    for (int slot = 0; slot + 1 < SLOT_LIMIT && slot + 1 < slots_started[0]; slot++) begin
      latency[slot] = status_time[0][slot] - flag_time[0][slot + 1];
      first_latency[slot] = first_message_time[0][slot] - flag_time[0][slot + 1];
      $display("channel 0 slot %0d: S %0d K %0d, status %0.1f ns and first message %0.1f ns after the completing flag",
               slot, slot_sources[0][slot], slot_sweeps[0][slot], latency[slot], first_latency[slot]);
    end
    for (int a = 0; a + 1 < slots_started[0] && a < SLOT_LIMIT; a++)
      for (int b = a + 1; b + 1 < slots_started[0] && b < SLOT_LIMIT; b++)
        if (status_time[0][a] > 0 && status_time[0][b] > 0
            && slot_sources[0][a] == slot_sources[0][b] && slot_sweeps[0][a] != slot_sweeps[0][b])
          if (best_a < 0 || (slot_sweeps[0][b] - slot_sweeps[0][a]) ** 2
                            > (slot_sweeps[0][best_b] - slot_sweeps[0][best_a]) ** 2) begin
            best_a = a;
            best_b = b;
          end
    if (best_a < 0) begin
      fail("no two jobs with the same S and different K");
      return;
    end
    cycles = (latency[best_b] - latency[best_a])
             / ((slot_sweeps[0][best_b] - slot_sweeps[0][best_a]) * slot_sources[0][best_a])
             / core_period;
    $display("sweep period from the status messages of slots %0d and %0d: %0.2f cycles", best_a,
             best_b, cycles);
    if (first_message_time[0][best_a] > 0 && first_message_time[0][best_b] > 0) begin
      first_cycles = (first_latency[best_b] - first_latency[best_a])
                     / (slot_sweeps[0][best_b] - slot_sweeps[0][best_a]) / core_period;
      $display("sweep period from the first messages: %0.2f cycles", first_cycles);
    end
    $display("FIGURE sweep_cycles %0d", int'(cycles + 0.5));
  endtask

  // a pause after each start flag instant keeps the column read clear of later instants
  task automatic pause_after_flags(int cap_cycles);
    for (int i = 1; i < play_count - 1; i++)
      if (play_words[i][68] == 1'b0 && play_words[i][64] && play_words[i - 1][70]
          && !play_words[i - 1][68] && !play_words[i - 1][64])
        play_words[i + 1][87:72] = 16'(int'(play_words[i + 1][87:72]) + cap_cycles);
  endtask

  // position of the second beat of start flag instant number slot of a channel
  function automatic int flag_beat(int channel, int slot);
    int seen;
    seen = 0;
    for (int i = 1; i < play_count; i++)
      if (!play_words[i][68] && play_words[i][64] && !play_words[i - 1][68] && !play_words[i - 1][64]
          && play_words[i - 1][70] && int'(play_words[i - 1][69]) == channel
          && int'(play_words[i][69]) == channel) begin
        if (seen == slot)
          return i;
        seen++;
      end
    return -1;
  endfunction

  task automatic insert_beats(int after, logic [87:0] first, logic [87:0] second);
    for (int i = play_count - 1; i > after; i--)
      play_words[i + 2] = play_words[i];
    play_words[after + 1] = first;
    play_words[after + 2] = second;
    play_count += 2;
  endtask

  // expected words after an abandon: the job's messages go, its counts move to a status
  logic [33:0] edit_words [EXPECT_DEPTH];

  task automatic abandon_in_expected(int channel, int slot, int sources, bit waiting,
                                     int target_channel, int target_slot);
    int count;
    int header;
    int length;
    bit drop;
    count = 0;
    header = 0;
    while (header < score_count) begin
      length = 1 + (int'(score_words[header][7:0]) + 3) / 4;
      drop = int'(score_words[header][30]) == channel && int'(score_words[header][29:18]) == slot
             && (!score_words[header][31] || waiting);
      if (!drop)
        for (int i = 0; i < length; i++) begin
          edit_words[count] = score_words[header + i];
          if (i == 1 && score_words[header][31] && int'(score_words[header][30]) == target_channel
              && int'(score_words[header][29:18]) == target_slot) begin
            edit_words[count][7:0] = edit_words[count][7:0] + 8'd1;
            edit_words[count][15:8] = edit_words[count][15:8] + 8'(sources);
          end
          if (i == 0 && int'(score_words[header][30]) == channel
              && int'(score_words[header][29:18]) > slot)
            edit_words[count][29:18] = edit_words[count][29:18] + 12'd1;
          count++;
        end
      header += length;
    end
    for (int i = 0; i < count; i++)
      score_words[i] = edit_words[i];
    score_count = count;
  endtask

  // start flags of slot n+2 while the jobs of slot n wait or run
  task automatic abandon_test();
    int position;
    int sources;
    load_case("collide");
    play_case_beats();
    expect_case_words(0, 0);
    sources = 0;
    for (int i = 0; i < play_count && sources == 0; i++)
      if (play_words[i][68])
        sources = clamp_sources(play_words[i][35:32]);

    // the channel 1 job of slot 0 waits behind channel 0 and is dropped
    position = flag_beat(1, 1);
    if (position < 0)
      fail("collide has no second start flag on channel 1");
    insert_beats(position, play_words[position - 1] & ~(88'hffff << 72), play_words[position]);
    abandon_in_expected(1, 0, sources, 1'b1, 0, 0);

    // the channel 0 job of slot 1 runs and is abandoned
    position = flag_beat(1, 3);
    if (position < 0)
      fail("collide has no third start flag on channel 1");
    insert_beats(position, play_words[flag_beat(0, 2) - 1] & ~(88'hffff << 72),
                 play_words[flag_beat(0, 2)]);
    abandon_in_expected(0, 1, sources, 1'b0, 0, 1);

    ready_mode = READY_RANDOM;
    play(0, play_count, 1'b0);
    set_stall_limit();
    wait_output();
  endtask

  // the queue is left full until every job has ended, then drained
  task automatic full_queue_test();
    logic [33:0] normal [EXPECT_DEPTH];
    int normal_count;
    bit differs;
    realtime job_time;

    load_case("dup_queue");
    normal_count = case_expect_count;
    for (int i = 0; i < normal_count; i++)
      normal[i] = case_expect[i];
    load_case("dup_queue", "_full");
    differs = normal_count != case_expect_count;
    for (int i = 0; i < normal_count && !differs; i++)
      differs = normal[i] !== case_expect[i];
    if (!differs)
      fail("dup_queue: the full-queue expectation equals the normal one, so no message is dropped");

    play_case_beats();
    expect_case_words(0, 0);
    ready_mode = READY_LOW;
    play(0, play_count, 1'b0);
    job_time = 2.0 * slot_sources[0][0] * (300 + (slot_sweeps[0][0] + 1) * sweep_period) * core_period;
    stall_limit = 2.0 * job_time + 400000.0;
    #(2.0 * job_time + 50000.0);
    if (score_position != 0)
      fail("words left the queue while m_axis_tready was low");
    ready_mode = READY_RANDOM;
    set_stall_limit();
    wait_output();
  endtask

  // column reads of a job while instants of both channels arrive back to back
  task automatic column_wait_test();
    int position;
    int added;
    realtime base;
    real excess;
    int limit;
    logic [87:0] flag_first;
    logic [87:0] flag_second;

    load_case("sweep_k");
    play_case_beats();
    expect_case_words(0, 0);
    for (int i = 0; i < play_count; i++)
      play_words[i][87:72] = '0;

    // channel 1 opens a slot just before the flag that completes channel 0 slot 0, and its
    // instants follow every channel 0 instant. That slot never closes, so it counts nothing.
    position = flag_beat(0, 1) - 1;
    if (position < 0)
      fail("sweep_k has no second start flag");
    flag_first = sample_beat(0, 1'b1, 1'b1, 1'b0, random_data());
    flag_second = sample_beat(0, 1'b1, 1'b0, 1'b1, random_data());
    insert_beats(position - 1, flag_first, flag_second);
    position += 2;
    added = 0;
    for (int i = position + 1; i < play_count && added < 200; i++)
      if (!play_words[i][68] && play_words[i][64] && !play_words[i][69]) begin
        insert_beats(i, sample_beat(0, 1'b1, 1'b0, 1'b0, random_data()),
                     sample_beat(0, 1'b1, 1'b0, 1'b1, random_data()));
        added++;
        i += 2;
      end

    play(0, play_count, 1'b0);
    set_stall_limit();
    wait_output();

    // the job of slot 1 runs without traffic, and less its extra sweeps it gives the base
    if (slots_started[0] < 3 || status_time[0][0] < 0 || status_time[0][1] < 0)
      fail("column wait: jobs of slots 0 and 1 missing");
    base = (status_time[0][1] - flag_time[0][2])
           - (slot_sweeps[0][1] - slot_sweeps[0][0]) * sweep_period * core_period;
    excess = ((status_time[0][0] - flag_time[0][1]) - base) / core_period;
    limit = 148;
    $display("column read under traffic of both channels: job %0.0f cycles longer than without traffic",
             excess);
    if (excess > limit + 8)
      fail($sformatf("column read waited about %0.0f cycles, the limit is %0d", excess, limit));
  endtask

  // core reset with nothing in flight, so that slot numbers start again
  task automatic quiet_core_reset();
    realtime asserted_at;
    asserted_at = $realtime;
    assert_resets(1'b0, 1'b1);
    forget_core_state();
    expect_nothing();
    release_resets(asserted_at, 0);
    repeat (20)
      @(posedge core_clk);
  endtask

  // core reset while a message is on m_axis, then the whole case again
  task automatic message_cut(string name, bit stalled);
    int header;
    int cut_word;

    load_case(name);
    play_case_beats();
    expect_case_words(0, 0);

    // the first message of at least four words is cut after its third word
    header = -1;
    for (int i = 0; i < score_count && header < 0; i++)
      if (score_words[i][33] && 1 + (int'(score_words[i][7:0]) + 3) / 4 >= 4)
        header = i;
    if (header < 0) begin
      header = 0;
      for (int i = 0; i < score_count && header == 0; i++)
        if (score_words[i][33] && 1 + (int'(score_words[i][7:0]) + 3) / 4 >= 3)
          header = i;
    end
    cut_word = header + (stalled ? 2 : 3);

    ready_mode = READY_RANDOM;
    play_abort = 1'b0;
    fork
      play(0, play_count, 1'b0);
    join_none
    wait (score_position >= cut_word);
    if (stalled) begin
      ready_mode = READY_LOW;
      repeat (5 + random_below(20))
        @(posedge core_clk);
      if (!(m_axis_tvalid && !m_axis_tready))
        fail("m_axis not stalled before the cut");
    end
    #(random_below(100) / 10.0);
    $display("core_rst_n at %0.3f ns after word %0d of the message at word %0d (%s)%s", $realtime,
             score_position - header, header, header_text(score_words[header][31:0]),
             stalled ? ", m_axis stalled" : "");
    replay_after_reset(1'b0);
  endtask

  // core reset, alone or with the capture reset, in the case being played, then the whole
  // case again with its exact output
  task automatic replay_after_reset(bit capture);
    realtime asserted_at;
    asserted_at = $realtime;
    assert_resets(capture, 1'b1);
    play_abort = 1'b1;
    wait (!play_busy);
    play_abort = 1'b0;
    drive_idle();
    forget_core_state();
    expect_case_words(0, 0);
    release_resets(asserted_at, capture ? random_below(60) : 0);
    ready_mode = READY_RANDOM;
    play(0, play_count, 1'b1);
    set_stall_limit();
    wait_output();
  endtask

  // Reset in a random update sweep of one of the two jobs of the case, placed by the nominal
  // schedule from the flag that completes channel 0. Words sent before it must be a prefix
  // of the case's output.
  task automatic job_reset(string name, bit capture);
    int sources;
    int sweeps;
    int source;
    int sweep;
    int cycle;
    realtime source_time;

    quiet_core_reset();
    load_case(name);
    play_case_beats();
    expect_case_words(0, 0);
    ready_mode = READY_RANDOM;
    play_abort = 1'b0;
    fork
      play(0, play_count, 1'b0);
    join_none
    wait (slots_started[0] >= 2);

    sources = slot_sources[0][0];
    sweeps = slot_sweeps[0][0];
    source = random_below(2 * sources);
    sweep = random_below(sweeps);
    cycle = 40 + random_below(sweep_period - 80);
    source_time = (300 + (sweeps + 1) * sweep_period) * core_period;
    #(200 * core_period + source * source_time + (300 + sweep * sweep_period + cycle) * core_period);
    $display("%0s at %0.3f ns, nominally cycle %0d of update sweep %0d of source %0d of channel %0d, after %0d of %0d words",
             capture ? "both resets" : "core_rst_n", $realtime, cycle, sweep, source % sources,
             source / sources, score_position, score_count);
    if (score_position >= score_count)
      fail("the case ended before the reset");
    replay_after_reset(capture);
  endtask

  // With scan_mode high and scan_en low the reset synchronizers are bypassed and the clock
  // gates held open, and the block must still leave reset and give the case exactly.
  task automatic scan_mode_case(string name);
    realtime asserted_at;
    scan_mode = 1'b1;
    repeat (3)
      @(posedge core_clk);
    asserted_at = $realtime;
    assert_resets(1'b1, 1'b1);
    forget_core_state();
    load_case(name);
    play_case_beats();
    expect_case_words(0, 0);
    release_resets(asserted_at, random_below(60));
    ready_mode = READY_RANDOM;
    play(0, play_count, 1'b0);
    set_stall_limit();
    wait_output();
    wait_quiet(20000.0);
    scan_mode = gates_open;
  endtask

  // main
  initial begin
    real value;

    checking = 1'b0;
    failures = 0;
    core_rst_n = 1'b0;
    cap_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    ready_mode = READY_HIGH;
    ready_run = 0;
    ready_level = 1'b1;
    play_abort = 1'b0;
    play_position = 0;
    play_count = 0;
    play_busy = 1'b0;
    score_count = 0;
    score_position = 0;
    score_loose_status = 1'b0;
    words_received = 0;
    messages_received = 0;
    status_received = 0;
    beats_accepted = 0;
    hold_valid = 1'b0;
    awaiting_ready = 1'b0;
    release_edges = 0;
    core_reset_edges = 0;
    largest_job = 12;
    fill_instants = 0;
    case_name = "";
    last_accept_time = 0.0;
    last_progress = 0.0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "collide";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("mults=%d", mults))
      mults = 2;
    mismatches = 0;
    if (!$value$plusargs("timing=%d", timing_mode))
      timing_mode = TIMING_RECORDED;
    if (!$value$plusargs("trace=%d", trace_limit))
      trace_limit = 0;
    if (!$value$plusargs("mismatches=%d", mismatch_limit))
      mismatch_limit = 0;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    // scan_mode holds every root clock gate open, which the regression uses to see whether a
    // closed gate ever skipped an edge that would have changed a register
    gates_open = $test$plusargs("gates_open");
    scan_mode = gates_open;
    core_period = 10.0;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    sweep_period = (mults == 1) ? 1040 : 528;
    sweep_limit = (mults == 1) ? 127 : 255;
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (random_state == 0)
      random_state = 1;
    ready_state = random_state ^ 32'h5bd1e995;
    cap_phase = ((seed * 7919) % 40690) / 1000.0;
    stall_limit = 400000.0;
    time_limit = 1.0e9;
    $display("test %s seed %0d mults %0d core_clk %0.3f ns cap_clk %0.3f ns from %0.3f ns",
             test_name, seed, mults, core_period, CAP_PERIOD, cap_phase);

    fork
      begin
        core_clk = 1'b0;
        forever
          #(core_period / 2.0) core_clk = ~core_clk;
      end
      begin
        cap_clk = 1'b0;
        #(cap_phase);
        forever
          #(CAP_PERIOD / 2.0) cap_clk = ~cap_clk;
      end
      watchdog();
    join_none

    power_on();

    case (test_name)
      "collide", "config_mid", "framing": begin
        ready_mode = READY_RANDOM;
        run_case(test_name);
        pass();
      end
      "largest": begin
        string name;
        if (!$value$plusargs("case=%s", name))
          name = (mults == 1) ? "largest_m1" : "largest";
        run_case(name);
        pass();
      end
      "reset_cap", "reset_core", "reset_both": begin
        int kind;
        int count;
        int job_resets;
        kind = (test_name == "reset_cap") ? 0 : (test_name == "reset_core") ? 1 : 2;
        if (!$value$plusargs("resets=%d", count))
          count = 6;
        if (!$value$plusargs("job_resets=%d", job_resets))
          job_resets = (kind == 1) ? 2 : (kind == 2) ? 1 : 0;
        for (int i = 0; i < count; i++)
          reset_iteration((kind == 1) ? "sensitive" : "collide", kind, i * 5 + seed, i % 2 == 1,
                          (i / 2) % 2 == 1, kind == 0 && i == 0);
        for (int i = 0; i < job_resets; i++)
          job_reset("sensitive", kind == 2);
        if (kind == 2)
          scan_mode_case("sensitive");
        pass();
      end
      "workload": begin
        run_case("workload");
        wait_quiet(20000.0);
        workload_figures();
        pass();
      end
      "sweep_k": begin
        int pause;
        if (!$value$plusargs("pause=%d", pause))
          pause = 100;
        load_case("sweep_k");
        play_case_beats();
        pause_after_flags(pause);
        expect_case_words(0, 0);
        play(0, play_count, 1'b0);
        set_stall_limit();
        wait_output();
        sweep_figure();
        pass();
      end
      "column_wait": begin
        column_wait_test();
        pass();
      end
      "abandon": begin
        abandon_test();
        pass();
      end
      "dup_queue": begin
        full_queue_test();
        pass();
      end
      "msg_reset": begin
        message_cut("collide", 1'b0);
        quiet_core_reset();
        message_cut("collide", 1'b1);
        pass();
      end
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase
  end

endmodule
