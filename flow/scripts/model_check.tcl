# worst slack of each port group of the partition in one timing view
set view $::env(CHECK_VIEW)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set views $::env(CHECK_DIR)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set cell_lib {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_lib {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set partitions {u_pair0 u_pair1 u_pair2 u_pair3}

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_lib($corner).lib
foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $pdk/sg13g2_sram/lib/${macro}_$sram_lib($corner).lib
}

# netlists and parasitics: the top with the partition as its Liberty cell,
# both levels flat, or the partition alone
switch $view {
  model {
    read_liberty $views/acs_pair_$corner.lib
    read_verilog $views/elias_acs.v
    link_design elias_acs
    read_spef $views/elias_acs_$corner.spef
  }
  flat {
    read_verilog $views/acs_pair.v
    read_verilog $views/elias_acs.v
    link_design elias_acs
    read_spef $views/elias_acs_$corner.spef
    foreach instance $partitions {
      read_spef -path $instance $views/acs_pair_$corner.spef
    }
  }
  partition {
    read_verilog $views/acs_pair.v
    link_design acs_pair
    read_spef $views/acs_pair_$corner.spef
  }
}

# the port budgets count from the built tree, so the clocks are propagated
# before the interface constraints are read
set level [expr {$view eq "partition" ? "acs_pair" : "elias_acs"}]
set constraints $level
if { [info exists ::env(MODEL_CHECK_GRADE)] && $::env(MODEL_CHECK_GRADE) ne "" } {
  set constraints ${level}_$::env(MODEL_CHECK_GRADE)
}
source constraints/${constraints}_$mode.sdc
set_propagated_clock [all_clocks]

# The top's port budgets count from a register near the mean clock arrival,
# which moves once the partitions' registers count too. Flat timing takes
# the register that the model timing chose, so that a difference between
# the two comes from the model alone.
set references $::env(CHECK_REFERENCES)
switch $view {
  model {
    source constraints/${constraints}_interface.sdc
    set file [open $references w]
    foreach key [array names ::clock_arrival::chosen] {
      puts $file [split $key ,]
    }
    close $file
  }
  flat {
    set file [open $references]
    set chosen [split [string trim [read $file]] "\n"]
    close $file

    # A grade's interface file sources the release's, so the project's own
    # files are read in line before the reference registers replace the mean.
    proc constraint_text { path } {
      set file [open $path]
      set lines [split [read $file] "\n"]
      close $file
      set text {}
      foreach line $lines {
        if { [regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner] } {
          set line [constraint_text $inner]
        }
        lappend text $line
      }
      return [join $text "\n"]
    }
    set text [constraint_text constraints/${constraints}_interface.sdc]
    foreach line $chosen {
      lassign $line clock pin
      set mean "\[at_mean_arrival $clock\]"
      if { [string first $mean $text] < 0 } {
        puts "Error: $mean is not in constraints/${constraints}_interface.sdc"
        exit 1
      }
      set text [string map [list $mean "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
    }
    eval $text
  }
  partition {
    source constraints/${constraints}_interface.sdc
  }
}

set report [open $::env(CHECK_REPORT) w]
proc line { args } {
  puts $::report [join $args "\t"]
}

proc worst { instance group check delay pins } {
  set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    line $instance $group $check none - -
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
    line $instance $group $check none - -
    return
  }
  line $instance $group $check [format %.3f $slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# Outputs that drive nothing at the top (the chain out of u_pair3) are not
# timed there, and are reported as open instead of as a missing path.
proc loaded { pins } {
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] } {
      return 1
    }
  }
  return 0
}

set groups {
  cmd_in {cmd_in_*}
  err_in {err_in_*}
  psum {psum_*}
  chain_out {cmd_out_* err_out_*}
  scan {scan_in* scan_out*}
}

if { $view eq "partition" } {
  foreach {group patterns} $groups {
    foreach {check delay} {setup max hold min} {
      worst acs_pair $group $check $delay [get_ports $patterns]
    }
  }
} else {
  foreach instance $partitions {
    foreach {group patterns} $groups {
      set pins [get_pins [lmap pattern $patterns { string cat $instance/$pattern }]]
      if { $group eq "chain_out" && ![loaded $pins] } {
        line $instance $group setup open - -
        line $instance $group hold open - -
        continue
      }
      foreach {check delay} {setup max hold min} {
        worst $instance $group $check $delay $pins
      }
    }
  }
}

# clock arrival at the partition's registers, all of them and those that the
# port groups start or end at
if { $view eq "partition" } {
  set inputs [get_ports {cmd_in_* err_in_* scan_in*}]
  set outputs [get_ports {psum_* cmd_out_* err_out_* scan_out*}]
  set port_cells {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                  [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
    lappend port_cells [get_full_name $cell]
  }
  set port_cells [lsort -unique $port_cells]

  set all_arrivals {}
  set port_arrivals {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      continue
    }
    lappend all_arrivals $arrival
    if { [get_full_name [get_cells -of_objects $pin]] in $port_cells } {
      lappend port_arrivals $arrival
    }
  }
  foreach {name arrivals} [list registers $all_arrivals port_registers $port_arrivals] {
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr [tcl::mathfunc::double [expr [join $arrivals +]]] / [llength $arrivals]]
    line acs_pair clock $name [llength $arrivals] [format %.3f $low] [format %.3f $high] \
      [format %.3f $mean] [format %.3f [expr $high - $low]]
  }
}
close $report
