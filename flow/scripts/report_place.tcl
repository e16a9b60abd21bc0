source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/place_timing.txt w]
set scene [sta::find_scene slow]

# slow corner figures
set worst [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
puts $report [format "slow corner  wns %.3f ns  tns %.2f ns" [expr min(0, $worst)] $total]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $name -scenes slow]
  if { [llength $paths] } {
    puts $report [format "%-10s  worst slack %.3f ns" $name [get_property [lindex $paths 0] slack]]
  }
}

# worst paths by endpoint, from ports and from registers
proc path_line { path } {
  set depth 0
  set units {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if { [get_property [get_property $point pin] direction] eq "output" && [string first / $name] >= 0 } {
      incr depth
    }
    if { [regexp {^([^/.]+)\.} $name -> unit] && [lsearch -exact $units $unit] < 0 } {
      lappend units $unit
    }
  }
  return [format "%7.3f  %5d  %s -> %s  (%s)" [get_property $path slack] $depth \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [join $units " "]]
}

puts $report "\nslack    depth  startpoint -> endpoint  (units passed)"
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack -scenes slow] {
  puts $report [path_line $path]
}
puts $report "\nregister to register"
foreach path [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack -scenes slow] {
  puts $report [path_line $path]
}
close $report

report_checks -path_delay max -group_path_count 5 -scenes slow -fields {fanout input_pin} > $::env(REPORTS_DIR)/place_paths.txt
check_setup -verbose > $::env(REPORTS_DIR)/place_check_setup.txt
