# every top port on the west edge, core_clk at the height of the partitions'
# clock pins, where its trunk runs east
set block [ord::get_db_block]
set clock_pin [[$block findInst u_pair0] findITerm core_clk]
set clock_y [ord::dbu_to_microns [expr ([[$clock_pin getBBox] yMin] + [[$clock_pin getBBox] yMax]) / 2]]
set_io_pin_constraint -region left:[expr $clock_y - 10]-[expr $clock_y + 10] -pin_names core_clk

set other_ports {}
foreach port [get_ports *] {
  if { [get_name $port] ne "core_clk" } {
    lappend other_ports [get_name $port]
  }
}
set_io_pin_constraint -region left:* -pin_names $other_ports
