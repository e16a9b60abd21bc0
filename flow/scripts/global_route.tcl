# routing capacity by layer, set here so that placement keeps the flat
# adjustment of fastroute.tcl
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# A partition's abstract has no antenna data, so a net across its edge can
# break the antenna rule at a gate that the other level cannot see. Every
# input port gets a diode beside its first gate, and at the top every gate
# that a partition drives gets one too.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(EDGE_DIODE_CELL)]
set ::edge_diodes 0

proc add_diode { block diode net x y } {
  set inst [odb::dbInst_create $block $diode "edge_diode_$::edge_diodes"]
  incr ::edge_diodes
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # the partial sums' repeater nets are held from repair, not from a diode
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
}

proc sink_gates { net } {
  set gates {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if { [$pin getIoType] eq "INPUT" && ![[$inst getMaster] isBlock] } {
      lappend gates $inst
    }
  }
  return $gates
}

foreach port [$block getBTerms] {
  set net [$port getNet]
  if { $net eq "NULL" || [$port getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK" } {
    continue
  }
  set gates [sink_gates $net]
  if { [llength $gates] } {
    set location [[lindex $gates 0] getLocation]
    add_diode $block $diode $net {*}$location
  }
}
set port_diodes $::edge_diodes

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "acs_pair" } {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { $net eq "NULL" || [$pin getIoType] ne "OUTPUT" } {
      continue
    }
    foreach gate [sink_gates $net] {
      add_diode $block $diode $net {*}[$gate getLocation]
    }
  }
}
utl::info FLW 920 "Edge diodes: $port_diodes at input ports, [expr $::edge_diodes - $port_diodes] at gates driven by partitions."

global_connect
detailed_placement
check_placement -verbose
