`timescale 1ns/1ps

// Compiled only by tb/regress.sh, because it reads nets inside the top.
module top_gate_monitor (
  input logic         core_clk,
  input logic         rst_n,

  input logic         always_gate_enable,
  input logic         dispatch_gate_enable,
  input logic         covar_gate_enable,
  input logic         record_gate_enable,
  input logic         queue_gate_enable,
  input logic         launch_gate_enable,
  input logic         engine_gate_enable,

  input logic         beat_valid,
  input logic         beat_ready,
  input logic         flush,

  input logic         inst_valid,
  input logic         inst_ready,
  input logic [127:0] inst_data,
  input logic         inst_channel,
  input logic         inst_half,
  input logic         inst_first,

  input logic         samp_valid,
  input logic         samp_ready,
  input logic [2:0]   samp_op,
  input logic [11:0]  samp_addr,
  input logic [31:0]  samp_data,

  input logic         slot_start,
  input logic         slot_start_channel,
  input logic         slot_start_half,
  input logic         slot_done,
  input logic         slot_done_channel,
  input logic         slot_done_half,
  input logic [11:0]  slot_done_number,
  input logic [15:0]  slot_done_mu,
  input logic [15:0]  slot_done_r2,
  input logic [3:0]   slot_done_sources,
  input logic [7:0]   slot_done_sweeps,
  input logic         ev_discard,
  input logic         ev_malformed,

  input logic         job_valid,
  input logic         job_take,
  input logic         job_channel,
  input logic         job_half,
  input logic [11:0]  job_number,
  input logic [15:0]  job_mu,
  input logic [15:0]  job_r2,
  input logic [3:0]   job_sources,
  input logic [7:0]   job_sweeps,

  input logic         col_req,
  input logic         col_channel,
  input logic         col_half,
  input logic [2:0]   col_source,
  input logic         col_valid,
  input logic [2:0]   col_antenna,
  input logic [31:0]  col_re,
  input logic [31:0]  col_im,
  input logic         col_done,

  input logic         covar_read,
  input logic         covar_write,
  input logic [7:0]   covar_address,

  input logic         seq_valid,
  input logic         seq_ready,
  input logic [2:0]   seq_op,
  input logic [11:0]  seq_addr,
  input logic [31:0]  seq_data,

  input logic         sweep_issue,
  input logic         beam_valid,
  input logic         beam_first,
  input logic         beam_last,

  input logic         job_end,
  input logic         job_end_channel,
  input logic [11:0]  job_end_number,
  input logic         ev_abandon_table,
  input logic [3:0]   ev_abandon_count_table,
  input logic         ev_abandon_sequencer,
  input logic [3:0]   ev_abandon_count_sequencer,
  input logic         ev_dropped,
  input logic [31:0]  counts,
  input logic         counts_clear,

  input logic         push_valid,
  input logic [31:0]  push_data,
  input logic         push_first,
  input logic         push_last,
  input logic [8:0]   room,

  input logic         sequencer_busy,
  input logic         redetector_busy,
  input logic         dispatch_busy,
  input logic         covar_busy,
  input logic         queue_busy,
  input logic         launch_busy,

  input logic         msg_mem_write,
  input logic         msg_mem_read,
  input logic         m_axis_tvalid,
  input logic [31:0]  m_axis_tdata,
  input logic         m_axis_tuser,
  input logic         m_axis_tlast,

  input logic [4:0]   cmd_valid,
  input logic [2:0]   cmd_op [5],
  input logic [11:0]  cmd_addr [5],
  input logic [31:0]  cmd_data [5],
  input logic [4:0]   err_valid,
  input logic [15:0]  err_i [5],
  input logic [15:0]  err_q [5],
  input logic [3:0]   psum_valid
);

  logic dispatch_request;
  logic covar_request;
  logic record_request;
  logic queue_request;
  logic launch_request;
  logic engine_request;

  assign dispatch_request = (beat_valid && beat_ready) || flush || inst_ready || (samp_valid && samp_ready);
  assign covar_request    = inst_valid || col_req || covar_read || covar_write;
  assign record_request   = slot_start || slot_done || job_take || ev_abandon_table || ev_abandon_sequencer
                         || ev_discard || ev_malformed || ev_dropped || counts_clear;
  assign queue_request    = push_valid || m_axis_tvalid || msg_mem_write || msg_mem_read;
  assign launch_request   = seq_valid || samp_valid;
  assign engine_request   = job_valid || col_valid || (psum_valid != 4'd0);

  // ingress read side and core reset synchronizer
  gate_rule_check #(.NAME("u_always_gate"), .WIDTH(1)) u_always_check (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .enable  (always_gate_enable),
    .request (!always_gate_enable),
    .outputs (1'b0)
  );

  gate_rule_check #(.NAME("u_dispatch_gate"), .WIDTH(246)) u_dispatch_check (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .enable  (dispatch_gate_enable),
    .request (dispatch_request),
    .outputs ({beat_ready, inst_valid, inst_data, inst_channel, inst_half, inst_first,
               samp_valid, samp_op, samp_addr, samp_data,
               slot_start, slot_start_channel, slot_start_half,
               slot_done, slot_done_channel, slot_done_half, slot_done_number, slot_done_mu,
               slot_done_r2, slot_done_sources, slot_done_sweeps,
               ev_discard, ev_malformed, dispatch_busy})
  );

  // covariance and u_covar_mem, whose port enables must be low as well
  gate_rule_check #(.NAME("u_covar_gate"), .WIDTH(81)) u_covar_check (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .enable  (covar_gate_enable),
    .request (covar_request),
    .outputs ({inst_ready, col_valid, col_antenna, col_re, col_im, col_done, covar_busy,
               covar_read, covar_write, covar_address})
  );

  // job table and status counts
  gate_rule_check #(.NAME("u_record_gate"), .WIDTH(96)) u_record_check (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .enable  (record_gate_enable),
    .request (record_request),
    .outputs ({job_valid, job_channel, job_half, job_number, job_mu, job_r2, job_sources,
               job_sweeps, ev_abandon_table, ev_abandon_count_table, counts})
  );

  // message queue and u_msg_mem
  gate_rule_check #(.NAME("u_queue_gate"), .WIDTH(46)) u_queue_check (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .enable  (queue_gate_enable),
    .request (queue_request),
    .outputs ({room, m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast, msg_mem_read,
               queue_busy})
  );

  gate_rule_check #(.NAME("u_launch_gate"), .WIDTH(49)) u_launch_check (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .enable  (launch_gate_enable),
    .request (launch_request),
    .outputs ({cmd_valid[0], cmd_op[0], cmd_addr[0], cmd_data[0], launch_busy})
  );

  // sequencer, combiner and redetector
  gate_rule_check #(.NAME("u_engine_gate"), .WIDTH(149)) u_engine_check (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .enable  (engine_gate_enable),
    .request (engine_request),
    .outputs ({col_req, col_channel, col_half, col_source,
               seq_valid, seq_op, seq_addr, seq_data, sweep_issue,
               job_end, job_end_channel, job_end_number,
               ev_abandon_sequencer, ev_abandon_count_sequencer, sequencer_busy,
               err_valid[0], err_i[0], err_q[0],
               beam_valid, beam_first, beam_last,
               ev_dropped, counts_clear, push_valid, push_data, push_first, push_last,
               redetector_busy})
  );

  // Each +gate_fault run forces one enable low for one edge at which its
  // unit has a request, or with +fault_on_busy one at which it is busy with
  // none, so that the regression sees the checks above fail.
  string fault;
  bit    on_busy;

  task automatic close_once(string name);
    case (name)
      "always":   force elias_acs.u_always_gate.enable = 1'b0;
      "dispatch": force elias_acs.u_dispatch_gate.enable = 1'b0;
      "covar":    force elias_acs.u_covar_gate.enable = 1'b0;
      "record":   force elias_acs.u_record_gate.enable = 1'b0;
      "queue":    force elias_acs.u_queue_gate.enable = 1'b0;
      "launch":   force elias_acs.u_launch_gate.enable = 1'b0;
      "engine":   force elias_acs.u_engine_gate.enable = 1'b0;
      default:    ;
    endcase
    @(negedge core_clk);
    case (name)
      "always":   release elias_acs.u_always_gate.enable;
      "dispatch": release elias_acs.u_dispatch_gate.enable;
      "covar":    release elias_acs.u_covar_gate.enable;
      "record":   release elias_acs.u_record_gate.enable;
      "queue":    release elias_acs.u_queue_gate.enable;
      "launch":   release elias_acs.u_launch_gate.enable;
      "engine":   release elias_acs.u_engine_gate.enable;
      default:    ;
    endcase
  endtask

  function automatic bit has_work(string name);
    if (on_busy)
      case (name)
        "dispatch": return dispatch_busy && !dispatch_request;
        "covar":    return covar_busy && !covar_request;
        "queue":    return queue_busy && !queue_request;
        "launch":   return cmd_valid[0] && !launch_request;
        "engine":   return (sequencer_busy || redetector_busy) && !engine_request;
        default:    return 1'b0;
      endcase
    case (name)
      "always":   return 1'b1;
      "dispatch": return beat_valid && beat_ready;
      "covar":    return inst_valid;
      "record":   return slot_start;
      "queue":    return push_valid;
      "launch":   return samp_valid;
      "engine":   return job_valid;
      default:    return 1'b0;
    endcase
  endfunction

  initial begin
    on_busy = $test$plusargs("fault_on_busy");
    if ($value$plusargs("gate_fault=%s", fault)) begin
      do
        @(negedge core_clk);
      while (!(rst_n && has_work(fault)));
      $display("gate fault: %s enable forced low at %0.3f ns", fault, $realtime);
      close_once(fault);
    end
  end

endmodule

bind elias_acs top_gate_monitor u_gate_monitor (
  .always_gate_enable   (u_always_gate.enable),
  .dispatch_gate_enable (u_dispatch_gate.enable),
  .covar_gate_enable    (u_covar_gate.enable),
  .record_gate_enable   (u_record_gate.enable),
  .queue_gate_enable    (u_queue_gate.enable),
  .launch_gate_enable   (u_launch_gate.enable),
  .engine_gate_enable   (u_engine_gate.enable),
  .*
);
