# The partitions' clock pins leave core_clk while the tree builder works on
# the top's own registers, and clock_trunk.tcl joins them again by a trunk.
# The tree builder would otherwise delay the top's leaves to the partitions'
# insertion and balance the near partition against the far ones by buffers.
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "acs_pair" } {
    set pin [$inst findITerm core_clk]
    if { [$pin getNet] eq "NULL" } {
      utl::error FLW 940 "[$inst getName]/core_clk is not connected."
    }
    $pin disconnect
    lappend ::partition_clock_pins [$inst getName]
  }
}
if { [llength $::partition_clock_pins] != 4 } {
  utl::error FLW 940 "core_clk reaches [llength $::partition_clock_pins] partitions, not 4."
}
