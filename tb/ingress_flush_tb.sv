`timescale 1ns/1ps

module ingress_flush_tb;

  localparam real CORE_PERIOD = 10.0;
  localparam real CAP_PERIOD = 40.69;
  localparam real CAP_START = 3.1;
  localparam real RESET_LENGTH = 163.0;
  localparam int  READY_LIMIT = 12;
  localparam int  READY_LOW_LIMIT = 3;
  localparam real PHASE_TOLERANCE = 0.2;
  localparam int  FOLLOWING_BEATS = 4;
  localparam int  MESSAGE_LIMIT = 8;
  localparam real WATCHDOG = 4.0e6;

  localparam int CAP_RESET = 0;
  localparam int CORE_RESET = 1;

  logic        core_clk;
  logic        cap_clk;
  logic        core_rst_n;
  logic        cap_rst_n;
  logic        core_rst_sync_n;
  logic        cap_rst_sync_n;

  logic [63:0] s_axis_tdata;
  logic [2:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;

  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic [2:0]  beat_user;
  logic        beat_last;
  logic        flush;

  // block reset synchronizers
  acs_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_sync_n)
  );

  acs_reset_sync u_cap_reset_sync (
    .clk       (cap_clk),
    .rst_n_in  (cap_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (cap_rst_sync_n)
  );

  acs_ingress dut (
    .cap_clk       (cap_clk),
    .cap_rst_n     (cap_rst_sync_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_user     (beat_user),
    .beat_last     (beat_last),
    .flush         (flush)
  );

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    cap_clk = 1'b0;
    #(CAP_START);
    forever begin
      cap_clk = 1'b1;
      #(CAP_PERIOD / 2.0);
      cap_clk = 1'b0;
      #(CAP_PERIOD / 2.0);
    end
  end

  // failures
  int    failures;
  int    group_messages;
  bit    case_failed;
  string case_name;
  string first_failure;

  function automatic void fail(string reason);
    if (failures == 0)
      first_failure = $sformatf("%s: %s", case_name, reason);
    failures++;
    case_failed = 1'b1;
    if (group_messages < MESSAGE_LIMIT)
      $display("FAIL %s at %0.3f ns: %s", case_name, $realtime, reason);
    else if (group_messages == MESSAGE_LIMIT)
      $display("further failure lines of this group suppressed");
    group_messages++;
  endfunction

  initial begin
    #(WATCHDOG);
    $display("BENCH FAIL watchdog at %0.3f ns in %s", $realtime, case_name);
    $finish(0);
  end

  // late flush request
  // The request's first synchronizer stage is overridden with a copy of the
  // request one core_clk edge late, so the pointer can cross one edge ahead of
  // the request as with a longer path or a setup miss. The port d is not
  // forced because Icarus would force the driving flush_request with it.
  bit   late_request;
  logic request_copy;
  logic request_copy_late;

  always @(posedge core_clk) begin
    request_copy      <= dut.flush_request;
    request_copy_late <= request_copy;
  end

  task automatic set_late_request(input bit enable);
    late_request = enable;
    if (enable)
      force dut.u_request_seen.stage1 = request_copy_late;
    else
      release dut.u_request_seen.stage1;
  endtask

  // beats
  typedef logic [67:0] beat_t;

  beat_t pending [$];
  beat_t expected [$];
  beat_t offered;
  int    case_index;
  int    round_index;

  function automatic beat_t make_beat();
    logic [2:0]  user;
    logic        last;
    logic [63:0] data;
    data = {16'(case_index), 16'(round_index), 32'(round_index * 32'h9e3779b9 + case_index)};
    if (round_index % 8 == 5) begin
      user = 3'b001;
      last = 1'b0;
    end else begin
      user = {round_index == 0, 1'b0, 1'b0};
      last = round_index[0];
    end
    round_index++;
    return {last, user, data};
  endfunction

  function automatic string describe(beat_t beat);
    return $sformatf("data 0x%016h tuser 3'b%03b tlast %0b", beat[63:0], beat[66:64], beat[67]);
  endfunction

  function automatic logic [3:0] gray(int value);
    logic [3:0] binary;
    binary = 4'(value);
    return binary ^ (binary >> 1);
  endfunction

  // capture side driver and checks
  int  cap_edges;
  bit  ready_low_required;
  int  ready_check_from;
  int  assertion_edges;
  bit  awaiting_ready;
  int  first_ready_edge;
  bit  first_beat_pending;
  int  first_accept_edge;
  bit  ready_low_reported;

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tuser  = '0;
    s_axis_tlast  = 1'b0;
    beat_ready    = 1'b1;
  end

  always @(posedge cap_clk) begin
    cap_edges++;

    if (ready_low_required && cap_edges >= ready_check_from && s_axis_tready !== 1'b0 && !ready_low_reported) begin
      ready_low_reported = 1'b1;
      fail($sformatf("s_axis_tready is %b before cap_clk edge %0d after the assertion", s_axis_tready, cap_edges - assertion_edges));
    end

    if (awaiting_ready && s_axis_tready === 1'b1) begin
      first_ready_edge = cap_edges;
      awaiting_ready   = 1'b0;
    end

    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      expected.push_back(offered);
      if (first_beat_pending) begin
        first_accept_edge  = cap_edges;
        first_beat_pending = 1'b0;
      end
    end

    if (!s_axis_tvalid || s_axis_tready === 1'b1) begin
      if (pending.size() > 0) begin
        offered = pending.pop_front();
        s_axis_tvalid <= 1'b1;
        {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= offered;
      end else begin
        s_axis_tvalid <= 1'b0;
        {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= {1'b1, 3'b111, 64'hffff_0000_ffff_0000};
      end
    end
  end

  // core side scoreboard
  bit    scoring;
  bit    window;
  int    window_edges;
  bit    window_wait_low;
  int    popped;
  beat_t allowed_beat;
  bit    allowed_pending;
  bit    allowed_popped;
  beat_t stale_words [$];

  function automatic string origin(beat_t beat);
    foreach (stale_words[i])
      if (stale_words[i] === beat)
        return ", written before the first reset";
    return "";
  endfunction

  // The beat accepted just before a back-to-back reset may be lost with the
  // FIFO. It is dropped from the expected beats once the flush is seen.
  function automatic void drop_allowed();
    int i;
    i = 0;
    while (i < expected.size() && expected[i] !== allowed_beat)
      i++;
    if (i < expected.size())
      expected.delete(i);
    allowed_pending = 1'b0;
  endfunction

  always @(posedge core_clk) begin
    if (scoring) begin
      if (beat_valid !== 1'b0 && beat_valid !== 1'b1)
        fail($sformatf("beat_valid is %b", beat_valid));

      if (window)
        window_edges++;

      if (beat_valid === 1'b1 && beat_ready) begin
        if (window && !(allowed_pending && {beat_last, beat_user, beat_data} === allowed_beat))
          fail($sformatf("stale beat popped %0d core_clk edges after the assertion, before flush was seen: %s%s",
                         window_edges, describe({beat_last, beat_user, beat_data}),
                         origin({beat_last, beat_user, beat_data})));
        else if (expected.size() == 0)
          fail($sformatf("beat popped that was not accepted or was already popped: %s",
                         describe({beat_last, beat_user, beat_data})));
        else if ({beat_last, beat_user, beat_data} !== expected[0])
          fail($sformatf("beat popped out of order: %s, expected %s",
                         describe({beat_last, beat_user, beat_data}), describe(expected[0])));
        else begin
          if (expected[0] === allowed_beat) begin
            allowed_popped  = 1'b1;
            allowed_pending = 1'b0;
          end
          void'(expected.pop_front());
          popped++;
        end
      end

      // a window opened during an earlier flush closes only on the next one
      if (window && flush === 1'b0)
        window_wait_low = 1'b0;
      if (window && flush === 1'b1 && !window_wait_low) begin
        window = 1'b0;
        if (allowed_pending)
          drop_allowed();
      end
    end
  end

  // waits
  task automatic wait_drained(input string step);
    int edges;
    edges = 0;
    while ((pending.size() > 0 || s_axis_tvalid || expected.size() > 0) && edges < 2000) begin
      @(posedge core_clk);
      edges++;
    end
    if (edges >= 2000)
      fail($sformatf("%s: %0d beats not accepted and %0d not popped after 2000 core_clk cycles",
                     step, pending.size() + s_axis_tvalid, expected.size()));
    repeat (8) @(posedge cap_clk);
  endtask

  task automatic wait_for_phase(input real core_before, input real cap_after, output real cap_phase);
    realtime assertion_time;
    int      edges;
    bit      found;
    edges = 0;
    found = 1'b0;
    while (!found) begin
      @(posedge core_clk);
      assertion_time = $realtime + CORE_PERIOD - core_before;
      cap_phase = assertion_time - CAP_START - CAP_PERIOD * $rtoi((assertion_time - CAP_START) / CAP_PERIOD);
      found = cap_phase > cap_after - PHASE_TOLERANCE && cap_phase < cap_after + PHASE_TOLERANCE;
      edges++;
      if (edges > 2000) begin
        fail($sformatf("no assertion time found %0.1f ns before core_clk and %0.1f ns after cap_clk", core_before, cap_after));
        found = 1'b1;
      end
    end
    #(CORE_PERIOD - core_before);
  endtask

  // results
  int      ready_worst;
  realtime ready_worst_time;
  string   ready_worst_case;
  int      group_cases;
  int      group_failures;
  int      group_ready_worst;

  // one reset case
  task automatic run_case(input int kind, input int position, input real core_before, input real cap_after);
    string   kind_name;
    string   request_name;
    int      count;
    real     cap_phase;
    realtime assertion_time;
    realtime release_time;
    int      release_edges;
    int      edges;
    int      rise;

    case_index++;
    case_failed = 1'b0;
    ready_low_reported = 1'b0;

    // fill to the pointer position
    count = (position - round_index) & 15;
    repeat (count)
      pending.push_back(make_beat());
    kind_name = kind == CAP_RESET ? "cap" : "core";
    request_name = late_request ? "late" : "same-edge";
    case_name = $sformatf("%s reset, request %s, pointer %0d", kind_name, request_name, position);
    wait_drained("fill");
    if (dut.read_gray !== gray(position) || dut.write_gray_seen !== gray(position) || beat_valid !== 1'b0)
      fail($sformatf("FIFO not empty at pointer %0d before the assertion: read_gray %b write_gray_seen %b",
                     position, dut.read_gray, dut.write_gray_seen));

    // assertion
    wait_for_phase(core_before, cap_after, cap_phase);
    assertion_time = $realtime;
    case_name = $sformatf("%s reset, request %s, pointer %0d, asserted %0.2f ns before core_clk and %0.2f ns after cap_clk",
                          kind_name, request_name, position, core_before, cap_phase);
    window = 1'b1;
    window_edges = 0;
    assertion_edges = cap_edges;
    ready_check_from = cap_edges + (kind == CAP_RESET ? 1 : READY_LOW_LIMIT + 1);
    ready_low_required = 1'b1;
    if (kind == CAP_RESET)
      cap_rst_n = 1'b0;
    else
      core_rst_n = 1'b0;

    // next beats offered once tready is low
    edges = 0;
    while (s_axis_tready !== 1'b0 && edges <= READY_LOW_LIMIT) begin
      @(posedge cap_clk);
      #0.1;
      edges++;
    end
    round_index = 0;
    first_beat_pending = 1'b1;
    repeat (FOLLOWING_BEATS + 1)
      pending.push_back(make_beat());

    // release at the minimum length
    #(assertion_time + RESET_LENGTH - $realtime);
    if (kind == CAP_RESET)
      cap_rst_n = 1'b1;
    else
      core_rst_n = 1'b1;
    release_time = $realtime;
    release_edges = cap_edges;
    ready_low_required = 1'b0;
    awaiting_ready = 1'b1;

    // tready after the release
    edges = 0;
    while (s_axis_tready !== 1'b1 && edges < 4 * READY_LIMIT) begin
      @(posedge cap_clk);
      #0.1;
      edges++;
    end
    rise = cap_edges - release_edges;
    if (s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready still low %0d cap_clk cycles after the release", rise));
    else begin
      if (rise > READY_LIMIT)
        fail($sformatf("s_axis_tready rose %0d cap_clk cycles after the release, limit %0d", rise, READY_LIMIT));
      if (rise > ready_worst) begin
        ready_worst = rise;
        ready_worst_time = $realtime - 0.1 - release_time;
        ready_worst_case = case_name;
      end
      if (rise > group_ready_worst)
        group_ready_worst = rise;
    end

    // first beat and its followers
    wait_drained("after the release");
    if (first_beat_pending)
      fail("the first beat after the reset was never accepted");
    else if (first_accept_edge != first_ready_edge)
      fail($sformatf("the first beat was accepted at cap_clk edge %0d, s_axis_tready was first high at edge %0d",
                     first_accept_edge - release_edges, first_ready_edge - release_edges));
    if (window) begin
      fail("flush never rose after the assertion");
      window = 1'b0;
    end

    group_cases++;
    if (case_failed)
      group_failures++;
  endtask

  // sweeps
  int  positions [5];
  real core_phases [3];
  real cap_phases [5];
  int  group_failed;

  task automatic run_group(input int kind, input bit late);
    string kind_name;
    string request_name;
    kind_name = kind == CAP_RESET ? "cap" : "core";
    request_name = late ? "one core_clk edge late" : "same-edge";
    group_messages = 0;
    group_cases = 0;
    group_failures = 0;
    group_ready_worst = 0;
    set_late_request(late);
    foreach (positions[p])
      foreach (core_phases[c])
        foreach (cap_phases[q])
          run_case(kind, positions[p], core_phases[c], cap_phases[q]);
    $display("%s reset alone, request %s: %0d cases, %0d failed, s_axis_tready at most %0d cap_clk cycles after the release",
             kind_name, request_name, group_cases, group_failures, group_ready_worst);
    if (group_failures > 0)
      group_failed++;
  endtask

  // back-to-back resets
  // E is the cap_clk edge at which s_axis_tready rises after the first reset,
  // and one beat is accepted at E+1. The second reset is asserted a phase
  // after edge E+1, or for an early core reset after edge E-2 so that its
  // request can rise at E+1. E of the early case is predicted from the cases
  // before it with the same first reset, which the simulation repeats exactly.
  localparam real FIRST_CAP_PHASE = 20.3;
  localparam int  FIFO_DEPTH = 8;

  real     first_core_phases [3];
  real     second_phases [6];
  int      flush_end_edges [2][2][3];
  int      request_rise_edge;
  realtime request_rise_time;
  int      group_count;
  real     group_phase_first;
  real     group_phase_last;
  real     group_before_first;
  real     group_before_last;
  int      group_rise_first;
  int      group_rise_last;
  int      group_async_first;
  int      group_async_last;

  always @(posedge dut.flush_request) begin
    if (request_rise_edge < 0) begin
      request_rise_edge = cap_edges;
      request_rise_time = $realtime;
    end
  end

  function automatic realtime edge_time(input int number);
    return CAP_START + (number - 1) * CAP_PERIOD;
  endfunction

  function automatic real time_to_core_clk(input realtime moment);
    real offset;
    offset = moment - CORE_PERIOD / 2.0;
    return CORE_PERIOD - (offset - CORE_PERIOD * $floor(offset / CORE_PERIOD));
  endfunction

  function automatic string edge_name(input int offset);
    if (offset < 0)
      return $sformatf("E%0d", offset);
    return $sformatf("E+%0d", offset);
  endfunction

  task automatic wait_until(input realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  task automatic await_ready(input int limit);
    int edges;
    edges = 0;
    while (s_axis_tready !== 1'b1 && edges < limit) begin
      @(posedge cap_clk);
      #0.1;
      edges++;
    end
  endtask

  task automatic check_release_ready(input int ready_edge, input int release_edges, input realtime release_time,
                                     input string step);
    int rise;
    rise = ready_edge - release_edges;
    if (ready_edge < 0)
      fail($sformatf("s_axis_tready still low %0d cap_clk cycles after the %s release", 4 * READY_LIMIT, step));
    else begin
      if (rise > READY_LIMIT)
        fail($sformatf("s_axis_tready rose %0d cap_clk cycles after the %s release, limit %0d", rise, step, READY_LIMIT));
      if (rise > ready_worst) begin
        ready_worst = rise;
        ready_worst_time = edge_time(ready_edge) - release_time;
        ready_worst_case = case_name;
      end
      if (rise > group_ready_worst)
        group_ready_worst = rise;
    end
  endtask

  task automatic set_reset(input int kind, input logic level);
    if (kind == CAP_RESET)
      cap_rst_n = level;
    else
      core_rst_n = level;
  endtask

  // one back-to-back case
  task automatic run_back_case(input int first_kind, input int first_index, input int second_kind,
                               input int second_edge, input real phase);
    string   first_name;
    string   second_name;
    string   request_name;
    string   first_case;
    real     cap_phase;
    real     second_before;
    beat_t   first_beat;
    realtime assertion_time;
    realtime release_time;
    realtime second_time;
    int      release_edges;
    int      ready_edge;
    int      predicted;
    int      edges;
    int      offset;

    case_index++;
    case_failed = 1'b0;
    ready_low_reported = 1'b0;
    first_name = first_kind == CAP_RESET ? "cap" : "core";
    second_name = second_kind == CAP_RESET ? "cap" : "core";
    request_name = late_request ? "late" : "same-edge";
    case_name = $sformatf("%s then %s reset, request %s", first_name, second_name, request_name);

    // stale words in every address
    stale_words.delete();
    repeat (FIFO_DEPTH)
      stale_words.push_back(make_beat());
    foreach (stale_words[i])
      pending.push_back(stale_words[i]);
    wait_drained("stale fill");

    // first reset
    wait_for_phase(first_core_phases[first_index], FIRST_CAP_PHASE, cap_phase);
    assertion_time = $realtime;
    first_case = $sformatf("%s, first asserted %0.2f ns before core_clk and %0.2f ns after cap_clk",
                           case_name, first_core_phases[first_index], cap_phase);
    case_name = first_case;
    window = 1'b1;
    window_edges = 0;
    window_wait_low = 1'b0;
    assertion_edges = cap_edges;
    ready_check_from = cap_edges + (first_kind == CAP_RESET ? 1 : READY_LOW_LIMIT + 1);
    ready_low_required = 1'b1;
    set_reset(first_kind, 1'b0);

    // one beat for edge E+1
    edges = 0;
    while (s_axis_tready !== 1'b0 && edges <= READY_LOW_LIMIT) begin
      @(posedge cap_clk);
      #0.1;
      edges++;
    end
    case_index++;
    round_index = 0;
    first_beat = make_beat();
    pending.push_back(first_beat);
    first_beat_pending = 1'b1;
    allowed_beat = first_beat;
    allowed_popped = 1'b0;

    // first release
    wait_until(assertion_time + RESET_LENGTH);
    set_reset(first_kind, 1'b1);
    release_time = $realtime;
    release_edges = cap_edges;
    ready_low_required = 1'b0;
    awaiting_ready = 1'b1;

    // second assertion time
    predicted = flush_end_edges[late_request][first_kind][first_index];
    ready_edge = -1;
    if (second_edge > 0) begin
      await_ready(4 * READY_LIMIT);
      if (s_axis_tready === 1'b1) begin
        ready_edge = cap_edges;
        flush_end_edges[late_request][first_kind][first_index] = ready_edge - release_edges;
      end
      second_time = edge_time(ready_edge + second_edge) + phase;
    end else begin
      if (predicted < 0) begin
        fail("no earlier case with this first reset to predict edge E from");
        predicted = READY_LIMIT;
      end
      second_time = edge_time(release_edges + predicted + second_edge) + phase;
      if (second_time <= $realtime)
        fail($sformatf("edge E%0d predicted before the first release", second_edge));
    end
    wait_until(second_time);
    if (s_axis_tready === 1'b1 && second_edge <= 0)
      fail("s_axis_tready rose before the predicted edge E");
    if (window) begin
      fail("flush never rose after the first assertion");
      window = 1'b0;
    end

    // second reset
    second_before = time_to_core_clk($realtime);
    case_name = $sformatf("%s, second asserted %0.2f ns after edge %s and %0.2f ns before core_clk",
                          first_case, phase, edge_name(second_edge), second_before);
    assertion_time = $realtime;
    window = 1'b1;
    window_edges = 0;
    window_wait_low = flush === 1'b1;
    allowed_pending = !allowed_popped;
    request_rise_edge = -1;
    assertion_edges = cap_edges;
    ready_check_from = cap_edges + (second_kind == CAP_RESET ? 1 : READY_LOW_LIMIT + 1);
    ready_low_required = 1'b1;
    set_reset(second_kind, 1'b0);

    // edge E of an early reset
    if (second_edge <= 0) begin
      await_ready(4 * READY_LIMIT);
      if (s_axis_tready === 1'b1)
        ready_edge = cap_edges;
      if (ready_edge != release_edges + predicted)
        fail($sformatf("s_axis_tready rose at cap_clk edge %0d after the first release, %0d predicted from the earlier cases",
                       ready_edge - release_edges, predicted));
    end
    check_release_ready(ready_edge, release_edges, release_time, "first");

    // beat of edge E+1
    edges = 0;
    while ((s_axis_tready !== 1'b0 || first_beat_pending) && edges <= READY_LOW_LIMIT + 2) begin
      @(posedge cap_clk);
      #0.1;
      edges++;
    end
    if (first_beat_pending)
      fail("the beat offered at the first release was not accepted before the second reset");
    else if (first_accept_edge != first_ready_edge || first_ready_edge != ready_edge + 1)
      fail($sformatf("the beat offered at the first release was accepted at cap_clk edge %s, s_axis_tready was first high at edge %s",
                     edge_name(first_accept_edge - ready_edge), edge_name(first_ready_edge - ready_edge)));

    // next beats
    first_beat_pending = 1'b1;
    repeat (FOLLOWING_BEATS + 1)
      pending.push_back(make_beat());

    // second release
    wait_until(assertion_time + RESET_LENGTH);
    set_reset(second_kind, 1'b1);
    release_time = $realtime;
    release_edges = cap_edges;
    ready_low_required = 1'b0;
    awaiting_ready = 1'b1;
    await_ready(4 * READY_LIMIT);
    check_release_ready(s_axis_tready === 1'b1 ? cap_edges : -1, release_edges, release_time, "second");

    // first beat and its followers
    wait_drained("after the release");
    if (first_beat_pending)
      fail("the first beat after the second reset was never accepted");
    else if (first_accept_edge != first_ready_edge)
      fail($sformatf("the first beat was accepted at cap_clk edge %0d, s_axis_tready was first high at edge %0d",
                     first_accept_edge - release_edges, first_ready_edge - release_edges));
    if (window) begin
      fail("flush never rose after the second assertion");
      window = 1'b0;
      allowed_pending = 1'b0;
    end

    // request rise
    if (request_rise_edge >= 0 && ready_edge >= 0) begin
      offset = request_rise_edge - ready_edge;
      if (request_rise_time - edge_time(request_rise_edge) > 0.001) begin
        group_async_first = offset < group_async_first ? offset : group_async_first;
        group_async_last = offset > group_async_last ? offset : group_async_last;
      end else begin
        group_rise_first = offset < group_rise_first ? offset : group_rise_first;
        group_rise_last = offset > group_rise_last ? offset : group_rise_last;
      end
    end

    group_phase_first = phase < group_phase_first ? phase : group_phase_first;
    group_phase_last = phase > group_phase_last ? phase : group_phase_last;
    group_before_first = second_before < group_before_first ? second_before : group_before_first;
    group_before_last = second_before > group_before_last ? second_before : group_before_last;
    group_cases++;
    if (case_failed)
      group_failures++;
  endtask

  function automatic string describe_rises();
    string text;
    text = "";
    if (group_rise_first <= group_rise_last) begin
      if (group_rise_first == group_rise_last)
        text = $sformatf("at edge %s", edge_name(group_rise_first));
      else
        text = $sformatf("at edges %s to %s", edge_name(group_rise_first), edge_name(group_rise_last));
    end
    if (group_async_first <= group_async_last) begin
      if (text != "")
        text = {text, " and "};
      text = {text, $sformatf("with the assertion before edge %s", edge_name(group_async_last + 1))};
    end
    if (text == "")
      text = "never";
    return {"requests rose ", text};
  endfunction

  task automatic run_back_group(input int second_kind, input int second_edge, input bit late);
    string kind_name;
    string request_name;
    kind_name = second_kind == CAP_RESET ? "cap" : "core";
    request_name = late ? "one core_clk edge late" : "same-edge";
    group_messages = 0;
    group_cases = 0;
    group_failures = 0;
    group_ready_worst = 0;
    group_phase_first = CAP_PERIOD;
    group_phase_last = 0.0;
    group_before_first = CORE_PERIOD;
    group_before_last = 0.0;
    group_rise_first = 1000;
    group_rise_last = -1000;
    group_async_first = 1000;
    group_async_last = -1000;
    set_late_request(late);
    foreach (first_core_phases[f])
      foreach (second_phases[q])
        for (int first_kind = CAP_RESET; first_kind <= CORE_RESET; first_kind++)
          run_back_case(first_kind, f, second_kind, second_edge, second_phases[q]);
    $display("%s reset after a flush, request %s: %0d cases, %0d failed, asserted %0.2f to %0.2f ns after edge %s and %0.2f to %0.2f ns before core_clk, %s, s_axis_tready at most %0d cap_clk cycles after the release",
             kind_name, request_name, group_cases, group_failures, group_phase_first, group_phase_last,
             edge_name(second_edge), group_before_first, group_before_last, describe_rises(), group_ready_worst);
    group_count++;
    if (group_failures > 0)
      group_failed++;
  endtask

  initial begin
    case_name = "power-up";
    core_rst_n = 1'b0;
    cap_rst_n = 1'b0;
    late_request = 1'b0;

    positions[0] = 13;
    positions[1] = 3;
    positions[2] = 8;
    positions[3] = 15;
    positions[4] = 6;
    core_phases[0] = 0.3;
    core_phases[1] = 4.7;
    core_phases[2] = 9.7;
    cap_phases[0] = 0.3;
    cap_phases[1] = 10.2;
    cap_phases[2] = 20.3;
    cap_phases[3] = 30.5;
    cap_phases[4] = 40.39;
    first_core_phases[0] = 1.8;
    first_core_phases[1] = 5.1;
    first_core_phases[2] = 8.4;
    second_phases[0] = 0.3;
    second_phases[1] = 9.1;
    second_phases[2] = 17.9;
    second_phases[3] = 26.7;
    second_phases[4] = 35.5;
    second_phases[5] = 40.39;
    foreach (flush_end_edges[l, k, f])
      flush_end_edges[l][k][f] = -1;
    request_rise_edge = 0;

    // power-up with both resets
    #300;
    cap_rst_n = 1'b1;
    #50;
    core_rst_n = 1'b1;
    awaiting_ready = 1'b0;
    repeat (40) begin
      if (s_axis_tready !== 1'b1)
        @(posedge cap_clk);
    end
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready low after power-up");
    repeat (8) @(posedge core_clk);
    round_index = 0;
    scoring = 1'b1;

    run_group(CAP_RESET, 1'b1);
    run_group(CORE_RESET, 1'b1);
    run_group(CAP_RESET, 1'b0);
    run_group(CORE_RESET, 1'b0);
    group_count = 4;

    $display("back-to-back resets: a cap or core reset and its flush, s_axis_tready high from cap_clk edge E, one beat accepted at E+1, then a second reset");
    run_back_group(CAP_RESET, 1, 1'b1);
    run_back_group(CORE_RESET, 1, 1'b1);
    run_back_group(CORE_RESET, -2, 1'b1);
    run_back_group(CAP_RESET, 1, 1'b0);
    run_back_group(CORE_RESET, 1, 1'b0);
    run_back_group(CORE_RESET, -2, 1'b0);

    $display("worst release to s_axis_tready: %0d cap_clk cycles (%0.2f ns) after the later release, limit %0d, in %s",
             ready_worst, ready_worst_time, READY_LIMIT, ready_worst_case);
    $display("%0d beats popped and scored, simulated %0.1f us", popped, $realtime / 1000.0);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures in %0d of %0d groups, first in %s", failures, group_failed, group_count, first_failure);
    $finish(0);
  end

endmodule
