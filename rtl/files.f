rtl/common/acs_config_pkg.sv
rtl/common/acs_sync.sv
rtl/common/acs_reset_sync.sv
rtl/common/acs_clock_gate.sv
rtl/pair/acs_slot_mem.sv
rtl/pair/acs_station.sv
rtl/pair/acs_capture.sv
rtl/pair/acs_lane.sv
rtl/pair/acs_pair.sv
rtl/top/acs_ingress.sv
rtl/top/acs_dispatch.sv
rtl/top/acs_covar_mem.sv
rtl/top/acs_covariance.sv
rtl/top/acs_job_table.sv
rtl/top/acs_cmd_launch.sv
rtl/top/acs_sequencer.sv
rtl/top/acs_combiner.sv
rtl/top/acs_hdlc_receiver.sv
rtl/top/acs_msg_writer.sv
rtl/top/acs_redetector.sv
rtl/top/acs_status_counts.sv
rtl/top/acs_msg_mem.sv
rtl/top/acs_msg_queue.sv
rtl/top/elias_acs.sv
