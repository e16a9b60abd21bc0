# routing capacity by layer, set here so that placement keeps the flat
# adjustment of fastroute.tcl
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# The metal inside a hardened block is part of its pins' nets in the GDS but
# not in check_antennas, which sees only the block's abstract, and a gate on
# the far side of a partition's edge is not seen at all. So a diode goes
# beside every input pin of a block (SRAM or partition), beside every gate
# that a block drives, and beside every gate on an input port's net.
set ::edge_diode_master [[ord::get_db] findMaster $::env(EDGE_DIODE_CELL)]
set ::edge_diodes 0

proc is_diode { inst } {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

# A diode of the net within reach counts as beside the point. The halo
# keeps a block pin's diode 20 to 45 um from the pin.
proc add_diode { net x y reach } {
  set reach [ord::microns_to_dbu $reach]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if { [is_diode $inst] } {
      lassign [$inst getLocation] diode_x diode_y
      if { abs($diode_x - $x) + abs($diode_y - $y) <= $reach } {
        return 0
      }
    }
  }
  set inst [odb::dbInst_create [ord::get_db_block] $::edge_diode_master "edge_diode_$::edge_diodes"]
  incr ::edge_diodes
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # the partial sums' repeater nets are held from repair, not from a diode
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
  return 1
}

proc sink_gates { net } {
  set gates {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if { [$pin getIoType] eq "INPUT" && ![[$inst getMaster] isBlock] && ![is_diode $inst] } {
      lappend gates $inst
    }
  }
  return $gates
}

proc is_signal { net } {
  return [expr { $net ne "NULL" && ([$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK") }]
}

proc place_edge_diodes { } {
  set block [ord::get_db_block]
  set port_diodes 0
  set input_diodes 0
  set driven_diodes 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if { [$port getIoType] ne "INPUT" || ![is_signal $net] } {
      continue
    }
    foreach gate [sink_gates $net] {
      incr port_diodes [add_diode $net {*}[$gate getLocation] 30]
    }
  }
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if { ![is_signal $net] } {
        continue
      }
      if { [$pin getIoType] eq "INPUT" } {
        set box [$pin getBBox]
        incr input_diodes [add_diode $net [$box xCenter] [$box yCenter] 60]
      } elseif { [$pin getIoType] eq "OUTPUT" } {
        foreach gate [sink_gates $net] {
          incr driven_diodes [add_diode $net {*}[$gate getLocation] 30]
        }
      }
    }
  }
  utl::info FLW 920 "Edge diodes added: $port_diodes on input ports' nets, $input_diodes at block inputs, $driven_diodes at gates driven by blocks."
  return [expr $port_diodes + $input_diodes + $driven_diodes]
}

place_edge_diodes
global_connect
detailed_placement
check_placement -verbose

# Timing repair runs after this hook and can put a new gate on such a net,
# such as a hold buffer between an input port and its diode's gate, so the
# diodes are placed again where one is missing, ahead of antenna repair.
rename repair_antennas repair_antennas_only
proc repair_antennas { args } {
  global_route -start_incremental
  place_edge_diodes
  global_connect
  detailed_placement
  global_route -end_incremental
  return [repair_antennas_only {*}$args]
}
