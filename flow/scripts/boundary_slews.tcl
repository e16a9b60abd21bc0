# transitions at the partitions' pins in the top's routed layout, by pin group
set corner $::env(CHECK_CORNER)
set views $::env(CHECK_DIR)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set cell_lib {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_lib {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_lib($corner).lib
foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $pdk/sg13g2_sram/lib/${macro}_$sram_lib($corner).lib
}
read_liberty $views/acs_pair_$corner.lib
read_verilog $views/elias_acs.v
link_design elias_acs
read_spef $views/elias_acs_$corner.spef

# the flow's constraints, in which the scan controls switch too
source constraints/elias_acs.sdc
set_propagated_clock [all_clocks]

source flow/acs_pair/boundary_groups.tcl
set report [open $::env(CHECK_REPORT) w]
foreach {group patterns} $::boundary_groups {
  set fastest ""
  set slowest ""
  foreach instance {u_pair0 u_pair1 u_pair2 u_pair3} {
    foreach pin [get_pins [lmap pattern $patterns { string cat $instance/$pattern }]] {
      foreach transition {rise fall} {
        set low [get_property $pin slew_min_$transition]
        set high [get_property $pin slew_max_$transition]
        if { ![string is double -strict $low] || ![string is double -strict $high] } {
          puts "Error: no transition at [get_full_name $pin]"
          exit 1
        }
        if { $fastest eq "" || $low < $fastest } {
          set fastest $low
          set fastest_pin [get_full_name $pin]
        }
        if { $slowest eq "" || $high > $slowest } {
          set slowest $high
          set slowest_pin [get_full_name $pin]
        }
      }
    }
  }
  if { $fastest eq "" } {
    puts "Error: no pins in group $group"
    exit 1
  }
  puts $report [join [list $corner $group [format %.4f $fastest] [format %.4f $slowest] $fastest_pin $slowest_pin] "\t"]
}
close $report
