module elias_acs #(
  parameter int LANE_MULTS = acs_config_pkg::LANE_MULTS
) (
  input  logic        core_clk,
  input  logic        cap_clk,
  input  logic        core_rst_n,
  input  logic        cap_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [14:0] scan_in,
  output logic [14:0] scan_out
);

  logic         rst_n;
  logic         cap_rst_sync_n;

  logic         always_clk;
  logic         dispatch_clk;
  logic         covar_clk;
  logic         record_clk;
  logic         queue_clk;
  logic         launch_clk;
  logic         eng_clk;
  logic         dispatch_enable;
  logic         covar_enable;
  logic         record_enable;
  logic         queue_enable;
  logic         launch_enable;
  logic         engine_enable;
  logic         dispatch_busy;
  logic         covar_busy;
  logic         queue_busy;
  logic         launch_busy;

  logic         beat_valid;
  logic         beat_ready;
  logic [63:0]  beat_data;
  logic [2:0]   beat_user;
  logic         beat_last;
  logic         flush;

  logic         inst_valid;
  logic         inst_ready;
  logic [127:0] inst_data;
  logic         inst_channel;
  logic         inst_half;
  logic         inst_first;

  logic         samp_valid;
  logic         samp_ready;
  logic [2:0]   samp_op;
  logic [11:0]  samp_addr;
  logic [31:0]  samp_data;

  logic         slot_start;
  logic         slot_start_channel;
  logic         slot_start_half;
  logic         slot_done;
  logic         slot_done_channel;
  logic         slot_done_half;
  logic [11:0]  slot_done_number;
  logic [15:0]  slot_done_mu;
  logic [15:0]  slot_done_r2;
  logic [3:0]   slot_done_sources;
  logic [7:0]   slot_done_sweeps;

  logic         job_valid;
  logic         job_take;
  logic         job_channel;
  logic         job_half;
  logic [11:0]  job_number;
  logic [15:0]  job_mu;
  logic [15:0]  job_r2;
  logic [3:0]   job_sources;
  logic [7:0]   job_sweeps;

  logic         col_req;
  logic         col_channel;
  logic         col_half;
  logic [2:0]   col_source;
  logic         col_valid;
  logic [2:0]   col_antenna;
  logic [31:0]  col_re;
  logic [31:0]  col_im;
  logic         col_done;

  logic         covar_read;
  logic         covar_write;
  logic [7:0]   covar_address;
  logic [63:0]  covar_write_data;
  logic [63:0]  covar_read_data;

  logic         seq_valid;
  logic         seq_ready;
  logic [2:0]   seq_op;
  logic [11:0]  seq_addr;
  logic [31:0]  seq_data;

  logic         sweep_issue;
  logic         sweep_update;
  logic [15:0]  sweep_mu;
  logic [15:0]  sweep_r2;
  logic         sweep_channel;
  logic [11:0]  sweep_number;
  logic [2:0]   sweep_source;

  logic         beam_valid;
  logic [15:0]  beam_i;
  logic [15:0]  beam_q;
  logic         beam_first;
  logic         beam_last;
  logic         beam_channel;
  logic [11:0]  beam_number;
  logic [2:0]   beam_source;

  logic         job_end;
  logic         job_end_channel;
  logic [11:0]  job_end_number;

  logic         ev_discard;
  logic         ev_malformed;
  logic         ev_abandon_table;
  logic [3:0]   ev_abandon_count_table;
  logic         ev_abandon_sequencer;
  logic [3:0]   ev_abandon_count_sequencer;
  logic         ev_dropped;
  logic [31:0]  counts;
  logic         counts_clear;

  logic         push_valid;
  logic [31:0]  push_data;
  logic         push_first;
  logic         push_last;
  logic [8:0]   room;

  logic         sequencer_busy;
  logic         redetector_busy;

  // command and error chain, index k enters u_pairk
  logic [4:0]   cmd_valid;
  logic [2:0]   cmd_op [5];
  logic [11:0]  cmd_addr [5];
  logic [31:0]  cmd_data [5];
  logic [4:0]   err_valid;
  logic [15:0]  err_i [5];
  logic [15:0]  err_q [5];

  logic [3:0]   psum_valid;
  logic [19:0]  psum_i [4];
  logic [19:0]  psum_q [4];

  // resets
  acs_reset_sync u_core_rst_sync (
    .clk       (always_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  acs_reset_sync u_cap_rst_sync (
    .clk       (cap_clk),
    .rst_n_in  (cap_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cap_rst_sync_n)
  );

  // root clock gates
  // u_always_gate never closes. It puts the registers that see every edge
  // behind the same kind of cell as the gated units, so the tree balances
  // gates alone and needs no delay buffers in front of leaf clusters.
  acs_clock_gate u_always_gate (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_mode),
    .gated_clk   (always_clk)
  );

  // A unit's enable is the request it can receive or its own busy flag. It is
  // not registered, so the edge of the cycle in which a request is first seen
  // already passes.
  assign dispatch_enable = (beat_valid && beat_ready) || flush || inst_ready || dispatch_busy;
  assign covar_enable    = inst_valid || col_req || covar_busy;
  assign record_enable   = slot_start || slot_done || job_take || ev_abandon_table || ev_abandon_sequencer
                        || ev_discard || ev_malformed || ev_dropped || counts_clear;
  assign queue_enable    = push_valid || queue_busy;
  assign launch_enable   = seq_valid || samp_valid || launch_busy;

  acs_clock_gate u_dispatch_gate (
    .clk         (core_clk),
    .enable      (dispatch_enable),
    .test_enable (scan_mode),
    .gated_clk   (dispatch_clk)
  );

  acs_clock_gate u_covar_gate (
    .clk         (core_clk),
    .enable      (covar_enable),
    .test_enable (scan_mode),
    .gated_clk   (covar_clk)
  );

  acs_clock_gate u_record_gate (
    .clk         (core_clk),
    .enable      (record_enable),
    .test_enable (scan_mode),
    .gated_clk   (record_clk)
  );

  acs_clock_gate u_queue_gate (
    .clk         (core_clk),
    .enable      (queue_enable),
    .test_enable (scan_mode),
    .gated_clk   (queue_clk)
  );

  acs_clock_gate u_launch_gate (
    .clk         (core_clk),
    .enable      (launch_enable),
    .test_enable (scan_mode),
    .gated_clk   (launch_clk)
  );

  // engine clock gate
  // The enable is not registered. The sequencer takes a job in the first cycle
  // job_valid is seen, so the gate must pass that cycle's edge already.
  assign engine_enable = job_valid || sequencer_busy || redetector_busy;

  acs_clock_gate u_engine_gate (
    .clk         (core_clk),
    .enable      (engine_enable),
    .test_enable (scan_mode),
    .gated_clk   (eng_clk)
  );

  // sample path
  acs_ingress u_ingress (
    .cap_clk       (cap_clk),
    .cap_rst_n     (cap_rst_sync_n),
    .core_clk      (always_clk),
    .core_rst_n    (rst_n),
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

  acs_dispatch #(.LANE_MULTS(LANE_MULTS)) u_dispatch (
    .clk                (dispatch_clk),
    .rst_n              (rst_n),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_data          (beat_data),
    .beat_user          (beat_user),
    .beat_last          (beat_last),
    .flush              (flush),
    .inst_valid         (inst_valid),
    .inst_ready         (inst_ready),
    .inst_data          (inst_data),
    .inst_channel       (inst_channel),
    .inst_half          (inst_half),
    .inst_first         (inst_first),
    .samp_valid         (samp_valid),
    .samp_ready         (samp_ready),
    .samp_op            (samp_op),
    .samp_addr          (samp_addr),
    .samp_data          (samp_data),
    .slot_start         (slot_start),
    .slot_start_channel (slot_start_channel),
    .slot_start_half    (slot_start_half),
    .slot_done          (slot_done),
    .slot_done_channel  (slot_done_channel),
    .slot_done_half     (slot_done_half),
    .slot_done_number   (slot_done_number),
    .slot_done_mu       (slot_done_mu),
    .slot_done_r2       (slot_done_r2),
    .slot_done_sources  (slot_done_sources),
    .slot_done_sweeps   (slot_done_sweeps),
    .ev_discard         (ev_discard),
    .ev_malformed       (ev_malformed),
    .busy               (dispatch_busy)
  );

  // covariance and its memory
  acs_covariance u_covariance (
    .clk            (covar_clk),
    .rst_n          (rst_n),
    .inst_valid     (inst_valid),
    .inst_ready     (inst_ready),
    .inst_data      (inst_data),
    .inst_channel   (inst_channel),
    .inst_half      (inst_half),
    .inst_first     (inst_first),
    .col_req        (col_req),
    .col_channel    (col_channel),
    .col_half       (col_half),
    .col_source     (col_source),
    .col_valid      (col_valid),
    .col_antenna    (col_antenna),
    .col_re         (col_re),
    .col_im         (col_im),
    .col_done       (col_done),
    .mem_read       (covar_read),
    .mem_write      (covar_write),
    .mem_address    (covar_address),
    .mem_write_data (covar_write_data),
    .mem_read_data  (covar_read_data),
    .busy           (covar_busy)
  );

  acs_covar_mem u_covar_mem (
    .clk          (covar_clk),
    .read_enable  (covar_read),
    .write_enable (covar_write),
    .address      (covar_address),
    .write_data   (covar_write_data),
    .read_data    (covar_read_data)
  );

  // jobs
  acs_job_table u_job_table (
    .clk                (record_clk),
    .rst_n              (rst_n),
    .slot_start         (slot_start),
    .slot_start_channel (slot_start_channel),
    .slot_start_half    (slot_start_half),
    .slot_done          (slot_done),
    .slot_done_channel  (slot_done_channel),
    .slot_done_half     (slot_done_half),
    .slot_done_number   (slot_done_number),
    .slot_done_mu       (slot_done_mu),
    .slot_done_r2       (slot_done_r2),
    .slot_done_sources  (slot_done_sources),
    .slot_done_sweeps   (slot_done_sweeps),
    .job_valid          (job_valid),
    .job_take           (job_take),
    .job_channel        (job_channel),
    .job_half           (job_half),
    .job_number         (job_number),
    .job_mu             (job_mu),
    .job_r2             (job_r2),
    .job_sources        (job_sources),
    .job_sweeps         (job_sweeps),
    .ev_abandon         (ev_abandon_table),
    .ev_abandon_count   (ev_abandon_count_table)
  );

  // engine
  acs_sequencer #(.LANE_MULTS(LANE_MULTS)) u_sequencer (
    .clk                (eng_clk),
    .rst_n              (rst_n),
    .job_valid          (job_valid),
    .job_take           (job_take),
    .job_channel        (job_channel),
    .job_half           (job_half),
    .job_number         (job_number),
    .job_mu             (job_mu),
    .job_r2             (job_r2),
    .job_sources        (job_sources),
    .job_sweeps         (job_sweeps),
    .slot_start         (slot_start),
    .slot_start_channel (slot_start_channel),
    .slot_start_half    (slot_start_half),
    .col_req            (col_req),
    .col_channel        (col_channel),
    .col_half           (col_half),
    .col_source         (col_source),
    .col_valid          (col_valid),
    .col_antenna        (col_antenna),
    .col_re             (col_re),
    .col_im             (col_im),
    .col_done           (col_done),
    .seq_valid          (seq_valid),
    .seq_ready          (seq_ready),
    .seq_op             (seq_op),
    .seq_addr           (seq_addr),
    .seq_data           (seq_data),
    .sweep_issue        (sweep_issue),
    .sweep_update       (sweep_update),
    .sweep_mu           (sweep_mu),
    .sweep_r2           (sweep_r2),
    .sweep_channel      (sweep_channel),
    .sweep_number       (sweep_number),
    .sweep_source       (sweep_source),
    .job_end            (job_end),
    .job_end_channel    (job_end_channel),
    .job_end_number     (job_end_number),
    .ev_abandon         (ev_abandon_sequencer),
    .ev_abandon_count   (ev_abandon_count_sequencer),
    .eng_busy           (sequencer_busy)
  );

  acs_cmd_launch u_cmd_launch (
    .clk        (launch_clk),
    .rst_n      (rst_n),
    .seq_valid  (seq_valid),
    .seq_ready  (seq_ready),
    .seq_op     (seq_op),
    .seq_addr   (seq_addr),
    .seq_data   (seq_data),
    .samp_valid (samp_valid),
    .samp_ready (samp_ready),
    .samp_op    (samp_op),
    .samp_addr  (samp_addr),
    .samp_data  (samp_data),
    .cmd_valid  (cmd_valid[0]),
    .cmd_op     (cmd_op[0]),
    .cmd_addr   (cmd_addr[0]),
    .cmd_data   (cmd_data[0]),
    .busy       (launch_busy)
  );

  acs_combiner u_combiner (
    .clk           (eng_clk),
    .rst_n         (rst_n),
    .psum0_valid   (psum_valid[0]),
    .psum0_i       (psum_i[0]),
    .psum0_q       (psum_q[0]),
    .psum1_valid   (psum_valid[1]),
    .psum1_i       (psum_i[1]),
    .psum1_q       (psum_q[1]),
    .psum2_valid   (psum_valid[2]),
    .psum2_i       (psum_i[2]),
    .psum2_q       (psum_q[2]),
    .psum3_valid   (psum_valid[3]),
    .psum3_i       (psum_i[3]),
    .psum3_q       (psum_q[3]),
    .sweep_issue   (sweep_issue),
    .sweep_update  (sweep_update),
    .sweep_mu      (sweep_mu),
    .sweep_r2      (sweep_r2),
    .sweep_channel (sweep_channel),
    .sweep_number  (sweep_number),
    .sweep_source  (sweep_source),
    .err_out_valid (err_valid[0]),
    .err_out_i     (err_i[0]),
    .err_out_q     (err_q[0]),
    .beam_valid    (beam_valid),
    .beam_i        (beam_i),
    .beam_q        (beam_q),
    .beam_first    (beam_first),
    .beam_last     (beam_last),
    .beam_channel  (beam_channel),
    .beam_number   (beam_number),
    .beam_source   (beam_source)
  );

  acs_redetector u_redetector (
    .clk             (eng_clk),
    .rst_n           (rst_n),
    .beam_valid      (beam_valid),
    .beam_i          (beam_i),
    .beam_q          (beam_q),
    .beam_first      (beam_first),
    .beam_last       (beam_last),
    .beam_channel    (beam_channel),
    .beam_number     (beam_number),
    .beam_source     (beam_source),
    .job_end         (job_end),
    .job_end_channel (job_end_channel),
    .job_end_number  (job_end_number),
    .ev_dropped      (ev_dropped),
    .counts          (counts),
    .counts_clear    (counts_clear),
    .push_valid      (push_valid),
    .push_data       (push_data),
    .push_first      (push_first),
    .push_last       (push_last),
    .room            (room),
    .eng_busy        (redetector_busy)
  );

  // status and message output
  acs_status_counts u_status_counts (
    .clk                (record_clk),
    .rst_n              (rst_n),
    .ev_discard         (ev_discard),
    .ev_abandon_a       (ev_abandon_table),
    .ev_abandon_count_a (ev_abandon_count_table),
    .ev_abandon_b       (ev_abandon_sequencer),
    .ev_abandon_count_b (ev_abandon_count_sequencer),
    .ev_dropped         (ev_dropped),
    .ev_malformed       (ev_malformed),
    .counts_clear       (counts_clear),
    .counts             (counts)
  );

  logic        msg_mem_write;
  logic [7:0]  msg_mem_write_address;
  logic [31:0] msg_mem_write_data;
  logic        msg_mem_read;
  logic [7:0]  msg_mem_read_address;
  logic [31:0] msg_mem_read_data;

  acs_msg_queue u_msg_queue (
    .clk           (queue_clk),
    .rst_n         (rst_n),
    .push_valid    (push_valid),
    .push_data     (push_data),
    .push_first    (push_first),
    .push_last     (push_last),
    .room          (room),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .mem_write         (msg_mem_write),
    .mem_write_address (msg_mem_write_address),
    .mem_write_data    (msg_mem_write_data),
    .mem_read          (msg_mem_read),
    .mem_read_address  (msg_mem_read_address),
    .mem_read_data     (msg_mem_read_data),
    .busy              (queue_busy)
  );

  acs_msg_mem u_msg_mem (
    .clk           (queue_clk),
    .write_enable  (msg_mem_write),
    .write_address (msg_mem_write_address),
    .write_data    (msg_mem_write_data),
    .read_enable   (msg_mem_read),
    .read_address  (msg_mem_read_address),
    .read_data     (msg_mem_read_data)
  );

  // partitions, west to east
  acs_pair u_pair0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[4:3]),
    .scan_out      (scan_out[4:3]),
    .pair_id       (2'd0),
    .cmd_in_valid  (cmd_valid[0]),
    .cmd_in_op     (cmd_op[0]),
    .cmd_in_addr   (cmd_addr[0]),
    .cmd_in_data   (cmd_data[0]),
    .err_in_valid  (err_valid[0]),
    .err_in_i      (err_i[0]),
    .err_in_q      (err_q[0]),
    .cmd_out_valid (cmd_valid[1]),
    .cmd_out_op    (cmd_op[1]),
    .cmd_out_addr  (cmd_addr[1]),
    .cmd_out_data  (cmd_data[1]),
    .err_out_valid (err_valid[1]),
    .err_out_i     (err_i[1]),
    .err_out_q     (err_q[1]),
    .psum_valid    (psum_valid[0]),
    .psum_i        (psum_i[0]),
    .psum_q        (psum_q[0])
  );

  acs_pair u_pair1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[6:5]),
    .scan_out      (scan_out[6:5]),
    .pair_id       (2'd1),
    .cmd_in_valid  (cmd_valid[1]),
    .cmd_in_op     (cmd_op[1]),
    .cmd_in_addr   (cmd_addr[1]),
    .cmd_in_data   (cmd_data[1]),
    .err_in_valid  (err_valid[1]),
    .err_in_i      (err_i[1]),
    .err_in_q      (err_q[1]),
    .cmd_out_valid (cmd_valid[2]),
    .cmd_out_op    (cmd_op[2]),
    .cmd_out_addr  (cmd_addr[2]),
    .cmd_out_data  (cmd_data[2]),
    .err_out_valid (err_valid[2]),
    .err_out_i     (err_i[2]),
    .err_out_q     (err_q[2]),
    .psum_valid    (psum_valid[1]),
    .psum_i        (psum_i[1]),
    .psum_q        (psum_q[1])
  );

  acs_pair u_pair2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[8:7]),
    .scan_out      (scan_out[8:7]),
    .pair_id       (2'd2),
    .cmd_in_valid  (cmd_valid[2]),
    .cmd_in_op     (cmd_op[2]),
    .cmd_in_addr   (cmd_addr[2]),
    .cmd_in_data   (cmd_data[2]),
    .err_in_valid  (err_valid[2]),
    .err_in_i      (err_i[2]),
    .err_in_q      (err_q[2]),
    .cmd_out_valid (cmd_valid[3]),
    .cmd_out_op    (cmd_op[3]),
    .cmd_out_addr  (cmd_addr[3]),
    .cmd_out_data  (cmd_data[3]),
    .err_out_valid (err_valid[3]),
    .err_out_i     (err_i[3]),
    .err_out_q     (err_q[3]),
    .psum_valid    (psum_valid[2]),
    .psum_i        (psum_i[2]),
    .psum_q        (psum_q[2])
  );

  // the east outputs of u_pair3 leave the chain unused
  acs_pair u_pair3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[10:9]),
    .scan_out      (scan_out[10:9]),
    .pair_id       (2'd3),
    .cmd_in_valid  (cmd_valid[3]),
    .cmd_in_op     (cmd_op[3]),
    .cmd_in_addr   (cmd_addr[3]),
    .cmd_in_data   (cmd_data[3]),
    .err_in_valid  (err_valid[3]),
    .err_in_i      (err_i[3]),
    .err_in_q      (err_q[3]),
    .cmd_out_valid (cmd_valid[4]),
    .cmd_out_op    (cmd_op[4]),
    .cmd_out_addr  (cmd_addr[4]),
    .cmd_out_data  (cmd_data[4]),
    .err_out_valid (err_valid[4]),
    .err_out_i     (err_i[4]),
    .err_out_q     (err_q[4]),
    .psum_valid    (psum_valid[3]),
    .psum_i        (psum_i[3]),
    .psum_q        (psum_q[3])
  );

  // top chains are stitched after placement
  assign scan_out[2:0]   = 3'b000;
  assign scan_out[14:11] = 4'b0000;

endmodule
