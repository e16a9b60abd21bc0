# timing of the whole block with both levels' netlists and parasitics, for one
# corner and one mode: FLAT_CORNER, FLAT_MODE, FLAT_TOP, FLAT_PAIR, FLAT_REPORT,
# and FLAT_GRADE (111) for a speed grade's constraints
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set cell_lib {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
array set sram_lib {slow slow_1p08V_125C fast fast_1p32V_m55C}
array set extraction {slow slow_1p08V_125C fast fast_1p32V_m40C}

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_lib($corner).lib
foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $pdk/sg13g2_sram/lib/${macro}_$sram_lib($corner).lib
}
read_verilog $::env(FLAT_PAIR)/layout/final.v
read_verilog $::env(FLAT_TOP)/layout/final.v
link_design elias_acs

# parasitics of the top, and of the partition once for each instance
read_spef $::env(FLAT_TOP)/parasitics/$extraction($corner).spef
set partitions {u_pair0 u_pair1 u_pair2 u_pair3}
foreach instance $partitions {
  read_spef -path $instance $::env(FLAT_PAIR)/parasitics/$extraction($corner).spef
}

# the port budgets count from the built tree, so the clocks are propagated
# before the interface constraints are read
set constraints elias_acs
if { [info exists ::env(FLAT_GRADE)] && $::env(FLAT_GRADE) ne "" } {
  set constraints elias_acs_$::env(FLAT_GRADE)
}
source constraints/${constraints}_$mode.sdc
set_propagated_clock [all_clocks]
source constraints/${constraints}_interface.sdc
if { [info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne "" } {
  source $::env(FLAT_EXTRA_SDC)
}

set report [open $::env(FLAT_REPORT) w]
set failures 0
proc line { text } {
  puts $::report $text
  puts $text
}

# The core clock must have the period that the level's locked limits give
# for this mode, or a grade's layout could be timed at another grade's clock.
set limits_file [open signoff/$constraints.limits.toml]
set limits [read $limits_file]
close $limits_file
set limit_period ""
foreach block [lrange [split [string map {"\[\[timing.clock\]\]" \x01} $limits] \x01] 1 end] {
  if { [regexp {name = "([^"]+)"} $block -> name] && [regexp {modes = \[([^\]]*)\]} $block -> modes]
       && [regexp {period_ns = ([0-9.]+)} $block -> period]
       && ($name eq "core_clk" || $name eq "*") && [string first "\"$mode\"" $modes] >= 0 } {
    set limit_period $period
    break
  }
}
set timed_period [get_property [get_clocks core_clk] period]
if { $limit_period eq "" } {
  line "FLAT TIMING FAIL $corner $mode: signoff/$constraints.limits.toml gives no core_clk period for $mode"
  incr failures
} elseif { abs($timed_period - $limit_period) > 1e-6 } {
  line [format "FLAT TIMING FAIL %s %s: core_clk timed at %.3f ns, the limits give %.3f ns" $corner $mode $timed_period $limit_period]
  incr failures
} else {
  line [format "%-5s %-5s core_clk %.3f ns, as signoff/%s.limits.toml gives" $corner $mode $timed_period $constraints]
}

# and the sign-off runs that extracted both layouts must have timed them at
# the same functional period
if { $mode eq "func" } {
  foreach run [list $::env(FLAT_TOP) $::env(FLAT_PAIR)] {
    set run_period ""
    if { [file exists $run/report.json] } {
      set report_file [open $run/report.json]
      regexp {"period_ns": ([0-9.]+)} [read $report_file] -> run_period
      close $report_file
    }
    if { $run_period eq "" } {
      line "FLAT TIMING FAIL $corner $mode: $run/report.json gives no period_ns"
      incr failures
    } elseif { abs($timed_period - $run_period) > 1e-6 } {
      line [format "FLAT TIMING FAIL %s %s: %s was signed off at %.3f ns" $corner $mode $run $run_period]
      incr failures
    }
  }
}

# whole block
foreach {check delay} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  line [format "%-5s %-5s %-5s  worst %8.3f ns  total %9.3f ns" $corner $mode $check $worst $total]
  if { $worst < 0 } {
    incr failures
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    line [format "%-5s %-5s %-5s  worst path %s -> %s" $corner $mode $check \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# paths that cross a partition's edge
proc path_text { path } {
  return [format "%8.3f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach instance $partitions {
  set inputs [get_pins -quiet $instance/* -filter "direction==input"]
  set outputs [get_pins -quiet $instance/* -filter "direction==output"]
  foreach {check delay} {setup max hold min} {
    foreach {way pins} [list into $inputs out_of $outputs] {
      set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
      if { [llength $paths] == 0 } {
        line [format "%-5s %-5s %-5s  %-8s %-7s no path" $corner $mode $check $instance $way]
        continue
      }
      line [format "%-5s %-5s %-5s  %-8s %-7s %s" $corner $mode $check $instance $way [path_text [lindex $paths 0]]]
    }
  }
}

# worst path of each bus at each partition
# The scan pins are kept apart, because in func their paths to SCD are the
# worst ones into a partition and would hide the functional buses.
set buses {
  command {cmd_in_*}
  error {err_in_*}
  psum {psum_*}
  scan {scan_in* scan_out*}
}
foreach instance $partitions {
  foreach {bus patterns} $buses {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $instance/$pattern]
    }
    foreach {check delay} {setup max hold min} {
      set paths {}
      if { [llength $pins] } {
        set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
      }
      if { [llength $paths] == 0 || [get_property [lindex $paths 0] slack] eq "INF" } {
        line [format "bus   %-5s %-5s %-5s  %-8s %-7s no timed path through %d pins" \
          $corner $mode $check $instance $bus [llength $pins]]
        incr failures
        continue
      }
      line [format "bus   %-5s %-5s %-5s  %-8s %-7s %s" $corner $mode $check $instance $bus [path_text [lindex $paths 0]]]
    }
  }
}

# clock arrival at every register, top and partitions together, by clock
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set groups [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set group top
    foreach instance $partitions {
      if { [string match $instance/* $name] } {
        set group $instance
      }
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      continue
    }
    dict lappend groups $group $arrival
  }
  set all_arrivals {}
  dict for {group arrivals} $groups {
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr [tcl::mathfunc::double [expr [join $arrivals +]]] / [llength $arrivals]]
    line [format "%-5s %-5s %-8s %-8s registers %5d  insertion %.3f to %.3f ns, mean %.3f, spread %.3f" \
      $corner $mode $clock_name $group [llength $arrivals] $low $high $mean [expr $high - $low]]
    lappend all_arrivals {*}$arrivals
  }
  if { [llength $all_arrivals] } {
    set low [tcl::mathfunc::min {*}$all_arrivals]
    set high [tcl::mathfunc::max {*}$all_arrivals]
    line [format "%-5s %-5s %-8s %-8s registers %5d  insertion %.3f to %.3f ns, spread %.3f" \
      $corner $mode $clock_name all [llength $all_arrivals] $low $high [expr $high - $low]]
  }
}

report_checks -path_delay max -group_path_count 3 -fields {input_pin slew cap} -digits 3 > $::env(FLAT_REPORT).setup
report_checks -path_delay min -group_path_count 3 -fields {input_pin slew cap} -digits 3 > $::env(FLAT_REPORT).hold

line [expr {$failures ? "FLAT TIMING FAIL $corner $mode" : "FLAT TIMING PASS $corner $mode"}]
close $report
exit [expr {$failures ? 1 : 0}]
