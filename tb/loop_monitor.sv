`timescale 1ns/1ps

module loop_monitor;

  localparam int LOOP_LIMIT = 16;
  localparam int SWEEP_SAMPLES = 512;
  localparam int REPORT_LIMIT = 20;

  elias_acs_tb bench ();

  longint cycle;
  int     faults;
  bit     summary;

  initial begin
    cycle = 0;
    faults = 0;
    summary = 1'b0;
  end

  always @(posedge bench.core_clk)
    cycle <= cycle + 1;

  function automatic void fault(string text);
    faults++;
    if (faults <= REPORT_LIMIT || summary)
      $display("LOOP FAIL cycle %0d: %s", cycle, text);
  endfunction

`ifndef LOOP_NETLIST

  typedef struct {
    int          tag;
    logic [19:0] psum_i;
    logic [19:0] psum_q;
  } launch_t;

  typedef struct {
    int          tag;
    logic [15:0] error_i;
    logic [15:0] error_q;
  } error_t;

  // lane probes
  logic [3:0]              lane_clock;
  logic [3:0]              sweep_command;
  logic [3:0]              read_strobe;
  logic [8:0]              read_index [4];
  logic [3:0]              sample_valid;
  logic [31:0]             sample_word [4];
  logic [3:0]              psum_valid;
  logic [19:0]             psum_i [4];
  logic [19:0]             psum_q [4];
  logic [3:0]              station_valid;
  logic [15:0]             station_i [4];
  logic [15:0]             station_q [4];
  logic [3:0]              update_valid;
  logic [1:0][23:0]        update_ii [4];
  logic [1:0][23:0]        update_qq [4];
  logic [1:0][23:0]        update_iq [4];
  logic [1:0][23:0]        update_qi [4];
  logic [3:0]              delta_valid;
  logic [1:0][22:0]        delta_i [4];
  logic [1:0][22:0]        delta_q [4];
  logic [1:0][23:0]        weight_i [4];
  logic [1:0][23:0]        weight_q [4];
  logic [3:0]              seed_load;
  logic [3:0]              seed_antenna;

`define LOOP_PAIR(k) \
  assign lane_clock[k]    = bench.dut.u_pair``k.lane_clk; \
  assign sweep_command[k] = bench.dut.u_pair``k.cmd_out_valid && bench.dut.u_pair``k.cmd_out_op == 3'd4; \
  assign read_strobe[k]   = bench.dut.u_pair``k.u_lane.read_strobe; \
  assign read_index[k]    = bench.dut.u_pair``k.u_lane.read_address[8:0]; \
  assign sample_valid[k]  = bench.dut.u_pair``k.u_lane.sample_valid; \
  assign sample_word[k]   = bench.dut.u_pair``k.u_lane.sample; \
  assign psum_valid[k]    = bench.dut.u_pair``k.u_lane.psum_valid; \
  assign psum_i[k]        = bench.dut.u_pair``k.u_lane.psum_i; \
  assign psum_q[k]        = bench.dut.u_pair``k.u_lane.psum_q; \
  assign station_valid[k] = bench.dut.u_pair``k.err_out_valid; \
  assign station_i[k]     = bench.dut.u_pair``k.err_out_i; \
  assign station_q[k]     = bench.dut.u_pair``k.err_out_q; \
  assign update_valid[k]  = bench.dut.u_pair``k.u_lane.update_valid; \
  assign update_ii[k]     = {bench.dut.u_pair``k.u_lane.update_ii[1], bench.dut.u_pair``k.u_lane.update_ii[0]}; \
  assign update_qq[k]     = {bench.dut.u_pair``k.u_lane.update_qq[1], bench.dut.u_pair``k.u_lane.update_qq[0]}; \
  assign update_iq[k]     = {bench.dut.u_pair``k.u_lane.update_iq[1], bench.dut.u_pair``k.u_lane.update_iq[0]}; \
  assign update_qi[k]     = {bench.dut.u_pair``k.u_lane.update_qi[1], bench.dut.u_pair``k.u_lane.update_qi[0]}; \
  assign delta_valid[k]   = bench.dut.u_pair``k.u_lane.delta_valid; \
  assign delta_i[k]       = {bench.dut.u_pair``k.u_lane.delta_i[1], bench.dut.u_pair``k.u_lane.delta_i[0]}; \
  assign delta_q[k]       = {bench.dut.u_pair``k.u_lane.delta_q[1], bench.dut.u_pair``k.u_lane.delta_q[0]}; \
  assign weight_i[k]      = {bench.dut.u_pair``k.u_lane.accumulator_i[1], bench.dut.u_pair``k.u_lane.accumulator_i[0]}; \
  assign weight_q[k]      = {bench.dut.u_pair``k.u_lane.accumulator_q[1], bench.dut.u_pair``k.u_lane.accumulator_q[0]}; \
  assign seed_load[k]     = bench.dut.u_pair``k.u_lane.seed_load; \
  assign seed_antenna[k]  = bench.dut.u_pair``k.cmd_out_addr[9];

  `LOOP_PAIR(0)
  `LOOP_PAIR(1)
  `LOOP_PAIR(2)
  `LOOP_PAIR(3)

`undef LOOP_PAIR

  // combiner probes
  logic        engine_clock;
  logic        stage1_valid;
  logic        beam_valid;
  logic [15:0] stage1_v_i;
  logic [15:0] stage1_v_q;
  logic        error_valid;
  logic [15:0] error_i;
  logic [15:0] error_q;

  assign engine_clock = bench.dut.eng_clk;
  assign stage1_valid = bench.dut.u_combiner.stage1_valid;
  assign beam_valid   = bench.dut.u_combiner.beam_valid;
  assign stage1_v_i   = bench.dut.u_combiner.stage1_v_i;
  assign stage1_v_q   = bench.dut.u_combiner.stage1_v_q;
  assign error_valid  = bench.dut.u_combiner.err_out_valid;
  assign error_i      = bench.dut.u_combiner.err_out_i;
  assign error_q      = bench.dut.u_combiner.err_out_q;

  // edge counts
  // Every event is judged at the falling edge of core_clk, after the rising
  // edge has loaded the registers. A gated clock is counted separately, so a
  // valid flag held while its clock stops is not taken as a second load.
  int     lane_edges [4];
  int     engine_edges;

  for (genvar k = 0; k < 4; k++) begin : lane_edge
    int count;

    initial count = 0;

    always @(posedge lane_clock[k])
      count <= count + 1;

    assign lane_edges[k] = count;
  end

  initial engine_edges = 0;

  always @(posedge engine_clock)
    engine_edges <= engine_edges + 1;

  // tags are sweep * 512 + sample index, the index taken from the read address
  int      read_queue [4][$];
  int      sample_queue [4][$];
  launch_t capture_queue [4][$];
  int      combine_queue [$];
  error_t  error_queue [4][$];
  error_t  update_queue [4][$];
  int      weight_queue [4][$];

  longint      launch_cycle [4][int];
  longint      update_cycle [4][int];
  logic [31:0] sample_record [4][int];
  bit          update_sample [int];

  int               sweep [4];
  int               lane_seen [4];
  int               engine_seen;
  bit               last_strobe [4];
  int               last_tag [4];
  bit               last_delta_valid [4];
  logic [1:0][22:0] last_delta_i [4];
  logic [1:0][22:0] last_delta_q [4];
  logic [1:0][23:0] last_weight_i [4];
  logic [1:0][23:0] last_weight_q [4];
  bit               last_seed_load [4];
  bit               last_seed_antenna [4];

  int detail_loop [4];
  bit detail_measured [4];

  initial begin
    engine_seen = 0;
    for (int k = 0; k < 4; k++) begin
      sweep[k] = 0;
      lane_seen[k] = 0;
      last_strobe[k] = 1'b0;
      last_tag[k] = 0;
      last_delta_valid[k] = 1'b0;
      last_seed_load[k] = 1'b0;
    end
  end

  function automatic string sample_name(int tag);
    return $sformatf("sweep %0d sample %0d", tag / SWEEP_SAMPLES, tag % SWEEP_SAMPLES);
  endfunction

  function automatic logic [23:0] saturate(logic [23:0] weight, logic [22:0] delta);
    logic [24:0] next;
    next = 25'($signed(weight)) - 25'($signed(delta));
    if (next[24] != next[23])
      return {next[24], {23{!next[24]}}};
    return next[23:0];
  endfunction

  function automatic logic [23:0] product(logic [15:0] error, logic [7:0] sample);
    return 24'($signed(error) * $signed(sample));
  endfunction

  always @(negedge bench.core_clk) begin
    bit lane_tick [4];
    bit engine_tick;

    for (int k = 0; k < 4; k++) begin
      lane_tick[k] = lane_edges[k] != lane_seen[k];
      lane_seen[k] = lane_edges[k];
    end
    engine_tick = engine_edges != engine_seen;
    engine_seen = engine_edges;

    // launch side of each lane
    for (int k = 0; k < 4; k++) begin
      if (lane_tick[k]) begin
        if (last_strobe[k])
          read_queue[k].push_back(last_tag[k]);

        if (sample_valid[k]) begin
          if (read_queue[k].size() == 0) begin
            fault($sformatf("u_pair%0d sample register loaded without a read", k));
          end else begin
            int tag;
            tag = read_queue[k].pop_front();
            sample_record[k][tag] = sample_word[k];
            sample_queue[k].push_back(tag);
          end
        end

        if (psum_valid[k]) begin
          if (sample_queue[k].size() == 0) begin
            fault($sformatf("u_pair%0d partial sum launched without a sample", k));
          end else begin
            int tag;
            tag = sample_queue[k].pop_front();
            launch_cycle[k][tag] = cycle;
            capture_queue[k].push_back('{tag, psum_i[k], psum_q[k]});
          end
        end
      end
    end

    // combiner, the sum of stage 1 must hold the same sample of all four pairs
    if (engine_tick && (stage1_valid || beam_valid)) begin
      launch_t     joined [4];
      logic [21:0] sum_i;
      logic [21:0] sum_q;
      bit          complete;

      complete = 1'b1;
      sum_i = '0;
      sum_q = '0;
      for (int k = 0; k < 4; k++) begin
        if (capture_queue[k].size() == 0) begin
          fault($sformatf("combiner stage 1 loaded without a partial sum of u_pair%0d", k));
          complete = 1'b0;
        end else begin
          joined[k] = capture_queue[k].pop_front();
          sum_i = sum_i + 22'($signed(joined[k].psum_i));
          sum_q = sum_q + 22'($signed(joined[k].psum_q));
        end
      end

      if (complete) begin
        for (int k = 1; k < 4; k++)
          if (joined[k].tag != joined[0].tag)
            fault($sformatf("combiner joined %s of u_pair0 with %s of u_pair%0d",
                            sample_name(joined[0].tag), sample_name(joined[k].tag), k));
        if (stage1_v_i != sum_i[21:6] || stage1_v_q != sum_q[21:6])
          fault($sformatf("combiner sum of %s differs from the launched partial sums", sample_name(joined[0].tag)));
        if (stage1_valid) begin
          update_sample[joined[0].tag] = 1'b1;
          combine_queue.push_back(joined[0].tag);
        end
      end
    end

    if (engine_tick && error_valid) begin
      if (combine_queue.size() == 0) begin
        fault("error launched without a combined sample");
      end else begin
        int tag;
        tag = combine_queue.pop_front();
        error_queue[0].push_back('{tag, error_i, error_q});
      end
    end

    // error chain, each station runs on core_clk without a gate
    for (int k = 0; k < 4; k++) begin
      if (station_valid[k]) begin
        if (error_queue[k].size() == 0) begin
          fault($sformatf("station of u_pair%0d loaded an error that was never launched", k));
        end else begin
          error_t error;
          error = error_queue[k].pop_front();
          if (station_i[k] != error.error_i || station_q[k] != error.error_q)
            fault($sformatf("station of u_pair%0d holds another error than that of %s", k, sample_name(error.tag)));
          if (k < 3)
            error_queue[k + 1].push_back(error);
          update_queue[k].push_back(error);
        end
      end
    end

    // update side of each lane
    for (int k = 0; k < 4; k++) begin
      if (lane_tick[k]) begin
        if (last_delta_valid[k]) begin
          if (weight_queue[k].size() == 0) begin
            fault($sformatf("u_pair%0d weights updated without an update product", k));
          end else begin
            int tag;
            tag = weight_queue[k].pop_front();
            update_cycle[k][tag] = cycle;
            for (int a = 0; a < 2; a++) begin
              if (last_seed_load[k] && last_seed_antenna[k] == 1'(a))
                continue;
              if (weight_i[k][a] != saturate(last_weight_i[k][a], last_delta_i[k][a])
                  || weight_q[k][a] != saturate(last_weight_q[k][a], last_delta_q[k][a]))
                fault($sformatf("u_pair%0d antenna %0d weight not written with the update of %s", k, a, sample_name(tag)));
            end
          end
        end

        if (update_valid[k]) begin
          if (update_queue[k].size() == 0) begin
            fault($sformatf("u_pair%0d update product loaded without an error", k));
          end else begin
            error_t error;
            error = update_queue[k].pop_front();
            if (!sample_record[k].exists(error.tag)) begin
              fault($sformatf("u_pair%0d has no sample register record of %s", k, sample_name(error.tag)));
            end else begin
              logic [31:0] word;
              word = sample_record[k][error.tag];
              for (int a = 0; a < 2; a++) begin
                logic [7:0] sample_i;
                logic [7:0] sample_q;
                sample_i = word[16 * a +: 8];
                sample_q = word[16 * a + 8 +: 8];
                if (update_ii[k][a] != product(error.error_i, sample_i)
                    || update_qq[k][a] != product(error.error_q, sample_q)
                    || update_iq[k][a] != product(error.error_i, sample_q)
                    || update_qi[k][a] != product(error.error_q, sample_i))
                  fault($sformatf("u_pair%0d antenna %0d update of %s does not use that sample", k, a, sample_name(error.tag)));
              end
            end
            weight_queue[k].push_back(error.tag);
          end
        end
      end
    end

    // values before the next rising edge
    for (int k = 0; k < 4; k++) begin
      last_strobe[k] = read_strobe[k];
      last_tag[k] = sweep[k] * SWEEP_SAMPLES + int'(read_index[k]);
      if (sweep_command[k])
        sweep[k]++;
      last_delta_valid[k] = delta_valid[k];
      last_delta_i[k] = delta_i[k];
      last_delta_q[k] = delta_q[k];
      last_weight_i[k] = weight_i[k];
      last_weight_q[k] = weight_q[k];
      last_seed_load[k] = seed_load[k];
      last_seed_antenna[k] = seed_antenna[k];
    end
  end

  // result of the sample tags
  function automatic void detail_result();
    for (int k = 0; k < 4; k++) begin
      int matched;
      int unmatched;
      int shortest;
      int longest;
      int complete_sweeps;
      int sweep_count [int];

      sweep_count.delete();
      matched = 0;
      unmatched = 0;
      shortest = 0;
      longest = 0;
      foreach (launch_cycle[k][tag]) begin
        if (!update_sample.exists(tag))
          continue;
        if (!update_cycle[k].exists(tag)) begin
          unmatched++;
          if (unmatched <= 3)
            fault($sformatf("u_pair%0d %s launched at cycle %0d has no weight update", k, sample_name(tag), launch_cycle[k][tag]));
          continue;
        end
        begin
          int loop;
          loop = int'(update_cycle[k][tag] - launch_cycle[k][tag]);
          if (matched == 0 || loop < shortest)
            shortest = loop;
          if (matched == 0 || loop > longest)
            longest = loop;
        end
        matched++;
        if (sweep_count.exists(tag / SWEEP_SAMPLES))
          sweep_count[tag / SWEEP_SAMPLES]++;
        else
          sweep_count[tag / SWEEP_SAMPLES] = 1;
      end

      complete_sweeps = 0;
      foreach (sweep_count[s])
        if (sweep_count[s] == SWEEP_SAMPLES)
          complete_sweeps++;

      if (shortest == longest)
        $display("u_pair%0d  loop %0d cycles  %0d samples matched in %0d update sweeps (%0d complete)",
                 k, longest, matched, sweep_count.num(), complete_sweeps);
      else
        $display("u_pair%0d  loop %0d to %0d cycles  %0d samples matched in %0d update sweeps (%0d complete)",
                 k, shortest, longest, matched, sweep_count.num(), complete_sweeps);

      detail_measured[k] = matched > 0;
      detail_loop[k] = longest;
      if (unmatched > 0)
        fault($sformatf("u_pair%0d has %0d launched samples without an update", k, unmatched));
      if (matched == 0)
        fault($sformatf("u_pair%0d has no matched sample", k));
      if (complete_sweeps == 0)
        fault($sformatf("u_pair%0d has no complete update sweep", k));
      if (shortest != longest)
        fault($sformatf("u_pair%0d loop varies from %0d to %0d cycles", k, shortest, longest));
      if (longest > LOOP_LIMIT)
        fault($sformatf("u_pair%0d loop of %0d cycles exceeds %0d", k, longest, LOOP_LIMIT));
      if (read_queue[k].size() + sample_queue[k].size() + capture_queue[k].size() + error_queue[k].size()
          + update_queue[k].size() + weight_queue[k].size() > 0)
        fault($sformatf("u_pair%0d still has samples in flight at the end", k));
    end

    if (combine_queue.size() > 0)
      fault("combiner still has samples in flight at the end");

    for (int k = 1; k < 4; k++)
      if (detail_measured[0] && detail_measured[k] && detail_loop[k] != detail_loop[0])
        fault($sformatf("loop of u_pair%0d is %0d cycles against %0d in u_pair0", k, detail_loop[k], detail_loop[0]));

  endfunction

`endif

  // launch and update registers
  // These are found by the names that synthesis keeps, so the count runs on
  // the netlists as well. The update is the first edge of the lane clock after
  // the delta valid register is set, which is when the accumulator loads.
  logic [3:0] launch_clock;
  logic [3:0] launch_valid;
  logic [3:0] update_clock;
  logic [3:0] delta_flag;
  logic [3:0] station_sweep;
  logic [3:0] station_update;

`ifdef LOOP_NETLIST
`include "loop_registers.svh"
`else
`define LOOP_REGISTERS(k) \
  assign launch_clock[k] = bench.dut.u_pair``k.u_lane.clk; \
  assign launch_valid[k] = bench.dut.u_pair``k.u_lane.psum_valid; \
  assign update_clock[k] = bench.dut.u_pair``k.u_lane.clk; \
  assign delta_flag[k]   = bench.dut.u_pair``k.u_lane.delta_valid;

  `LOOP_REGISTERS(0)
  `LOOP_REGISTERS(1)
  `LOOP_REGISTERS(2)
  `LOOP_REGISTERS(3)

`undef LOOP_REGISTERS
`endif

`define LOOP_STATION(k) \
  assign station_sweep[k]  = bench.dut.u_pair``k.cmd_out_valid && bench.dut.u_pair``k.cmd_out_op == 3'd4; \
  assign station_update[k] = bench.dut.u_pair``k.cmd_out_addr[0];

  `LOOP_STATION(0)
  `LOOP_STATION(1)
  `LOOP_STATION(2)
  `LOOP_STATION(3)

`undef LOOP_STATION

  int launch_edges [4];
  int update_edges [4];

  for (genvar k = 0; k < 4; k++) begin : register_edge
    int launch_count;
    int update_count;

    initial begin
      launch_count = 0;
      update_count = 0;
    end

    always @(posedge launch_clock[k])
      launch_count <= launch_count + 1;

    always @(posedge update_clock[k])
      update_count <= update_count + 1;

    assign launch_edges[k] = launch_count;
    assign update_edges[k] = update_count;
  end

  int     launch_seen [4];
  int     update_seen [4];
  bit     last_delta_flag [4];
  int     sweeps [4];
  int     update_sweeps [4];
  bit     sweep_updates [4];
  int     sweep_launches [4];
  longint pending_launch [4][$];
  int     register_matched [4];
  int     register_shortest [4];
  int     register_longest [4];

  initial begin
    for (int k = 0; k < 4; k++) begin
      launch_seen[k] = 0;
      update_seen[k] = 0;
      last_delta_flag[k] = 1'b0;
      sweeps[k] = 0;
      update_sweeps[k] = 0;
      sweep_updates[k] = 1'b0;
      sweep_launches[k] = 0;
      register_matched[k] = 0;
      register_shortest[k] = 0;
      register_longest[k] = 0;
    end
  end

  // launches of update sweeps wait in order for their update
  always @(negedge bench.core_clk) begin
    for (int k = 0; k < 4; k++) begin
      bit launch_tick;
      bit update_tick;

      launch_tick = launch_edges[k] != launch_seen[k];
      launch_seen[k] = launch_edges[k];
      update_tick = update_edges[k] != update_seen[k];
      update_seen[k] = update_edges[k];

      if (update_tick && last_delta_flag[k]) begin
        if (pending_launch[k].size() == 0) begin
          fault($sformatf("u_pair%0d accumulator loaded without a launch of an update sweep", k));
        end else begin
          int loop;
          loop = int'(cycle - pending_launch[k].pop_front());
          if (register_matched[k] == 0 || loop < register_shortest[k])
            register_shortest[k] = loop;
          if (register_matched[k] == 0 || loop > register_longest[k])
            register_longest[k] = loop;
          register_matched[k]++;
        end
      end

      if (station_sweep[k]) begin
        if (sweeps[k] > 0 && sweep_launches[k] != SWEEP_SAMPLES)
          fault($sformatf("u_pair%0d sweep %0d launched %0d partial sums", k, sweeps[k] - 1, sweep_launches[k]));
        sweeps[k]++;
        sweep_updates[k] = station_update[k];
        sweep_launches[k] = 0;
        if (station_update[k])
          update_sweeps[k]++;
      end

      if (launch_tick && launch_valid[k]) begin
        if (sweeps[k] == 0) begin
          fault($sformatf("u_pair%0d partial sum launched before any sweep", k));
        end else begin
          sweep_launches[k]++;
          if (sweep_updates[k])
            pending_launch[k].push_back(cycle);
        end
      end

      last_delta_flag[k] = delta_flag[k];
    end
  end

  function automatic void register_result();
    for (int k = 0; k < 4; k++) begin
      if (register_shortest[k] == register_longest[k])
        $display("u_pair%0d  registers  loop %0d cycles  %0d samples matched in %0d update sweeps of %0d",
                 k, register_longest[k], register_matched[k], update_sweeps[k], sweeps[k]);
      else
        $display("u_pair%0d  registers  loop %0d to %0d cycles  %0d samples matched in %0d update sweeps of %0d",
                 k, register_shortest[k], register_longest[k], register_matched[k], update_sweeps[k], sweeps[k]);

      if (register_matched[k] == 0)
        fault($sformatf("u_pair%0d has no launch matched to an update", k));
      if (register_matched[k] != update_sweeps[k] * SWEEP_SAMPLES)
        fault($sformatf("u_pair%0d matched %0d launches in %0d update sweeps", k, register_matched[k], update_sweeps[k]));
      if (pending_launch[k].size() > 0)
        fault($sformatf("u_pair%0d has %0d launches without an update at the end", k, pending_launch[k].size()));
      if (sweeps[k] > 0 && sweep_launches[k] != SWEEP_SAMPLES)
        fault($sformatf("u_pair%0d last sweep launched %0d partial sums", k, sweep_launches[k]));
      if (register_shortest[k] != register_longest[k])
        fault($sformatf("u_pair%0d loop varies from %0d to %0d cycles", k, register_shortest[k], register_longest[k]));
      if (register_longest[k] > LOOP_LIMIT)
        fault($sformatf("u_pair%0d loop of %0d cycles exceeds %0d", k, register_longest[k], LOOP_LIMIT));
      if (k > 0 && register_longest[k] != register_longest[0])
        fault($sformatf("loop of u_pair%0d is %0d cycles against %0d in u_pair0", k, register_longest[k], register_longest[0]));
`ifndef LOOP_NETLIST
      if (register_longest[k] != detail_loop[k])
        fault($sformatf("u_pair%0d loop of %0d cycles at the registers against %0d from the sample tags",
                        k, register_longest[k], detail_loop[k]));
`endif
    end
  endfunction

  // result
  final begin
    // every fault of the summary is printed
    summary = 1'b1;
    if (faults > REPORT_LIMIT)
      $display("LOOP FAIL %0d more faults during the run", faults - REPORT_LIMIT);

`ifndef LOOP_NETLIST
    detail_result();
`endif
    register_result();

    if (faults == 0)
      $display("loop monitor pass");
    else
      $display("loop monitor fail, %0d faults", faults);
  end

endmodule
