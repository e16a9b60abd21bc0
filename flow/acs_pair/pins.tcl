# all pins on the west and east edges, centred on the band between the slot
# memories; the chain outputs leave at the heights of their inputs
set block [ord::get_db_block]
set die [$block getDieArea]
set pitch 1.68
set gap 5.04
set west [ord::dbu_to_microns [$die xMin]]
set east [ord::dbu_to_microns [$die xMax]]

proc port_names { patterns } {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set groups [list \
  [port_names psum_*] \
  [port_names {core_clk core_rst_n scan_* pair_id*}] \
  [port_names cmd_in_*] \
  [port_names err_in_*]]

set count 0
foreach group $groups {
  incr count [llength $group]
}
set span [expr $count * $pitch + ([llength $groups] - 1) * $gap]

# the band's centre lies halfway between the two macros
set macro_tops {}
set macro_bottoms {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_tops [ord::dbu_to_microns [[$inst getBBox] yMax]]
    lappend macro_bottoms [ord::dbu_to_microns [[$inst getBBox] yMin]]
  }
}
set centre [expr ([tcl::mathfunc::min {*}$macro_tops] + [tcl::mathfunc::max {*}$macro_bottoms]) / 2]
set y [expr round(($centre - $span / 2) / 0.42) * 0.42]

foreach group $groups {
  foreach name $group {
    place_pin -pin_name $name -layer Metal3 -location [list $west $y] -force_to_die_boundary
    if { [string match *_in_* $name] } {
      set output [string map {_in_ _out_} $name]
      place_pin -pin_name $output -layer Metal3 -location [list $east $y] -force_to_die_boundary
    }
    set y [expr $y + $pitch]
  }
  set y [expr $y + $gap]
}
