# pin groups of the partition by the top's driver that reaches them; pair_id
# is tied and has no transition
set boundary_groups {
  core_clk {core_clk}
  cmd_in {cmd_in_*}
  err_in {err_in_*}
  scan_in {scan_in*}
  scan_control {scan_en scan_mode}
  reset {core_rst_n}
}
set boundary_clocks {core_clk}
