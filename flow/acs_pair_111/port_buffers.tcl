# The station's output registers sit at the west edge and the chain outputs
# leave on the east edge, so each port buffer drives up to 0.9 mm of wire.
# The placer's repair left them at sg13g2_buf_1 with up to 1.0 ns of
# transition at the port against the constraints' 0.400 ns, because it does
# not repair a limit set on an output port. They are swapped for a larger
# buffer before the tree.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set swapped 0
foreach port [get_ports {cmd_out_* err_out_*}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    }
  }
  if { [llength $drivers] != 1 || ![string match sg13g2_buf_* [[[lindex $drivers 0] getMaster] getName]] } {
    utl::error FLW 960 "[get_full_name $port] is not driven by one port buffer."
  }
  set driver [lindex $drivers 0]
  if { [[$driver getMaster] getName] ne [$master getName] } {
    $driver swapMaster $master
    incr swapped
  }
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
utl::info FLW 961 "$swapped chain output buffers swapped for $::env(PORT_BUFFER_CELL)."
