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

# The pins are placed before the memories, so the band is found from the
# memories' heights, which macros.tcl puts against the north and south edges
# of the core
set core [$block getCoreArea]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  set height [[$inst getMaster] getHeight]
  switch -glob [$inst getName] {
    *slot_mem0* { set band_top [expr [$core yMax] - $height] }
    *slot_mem1* { set band_bottom [expr [$core yMin] + $height] }
  }
}
set centre [ord::dbu_to_microns [expr ($band_bottom + $band_top) / 2]]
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
