# scan chains by location, one clock per chain, from SCAN_CHAINS as
# triples of scan input, scan output and clock
set block [ord::get_db_block]

proc port_net { block name } {
  set port [$block findBTerm $name]
  if { $port eq "NULL" } {
    utl::error FLW 910 "Scan port $name is missing."
  }
  return [$port getNet]
}

proc output_net { block inst } {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# Ports were buffered before the chains existed, so each scan port gets its
# own buffer beside the port. The buffer takes the given net, and its new
# output net is returned.
proc port_buffer { block net port_name direction } {
  set port [$block findBTerm $port_name]
  set core [$block getCoreArea]
  set box [$port getBBox]
  set x [expr max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))]
  set y [expr max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${direction}_scan_buffer_[string map {[ _ ] {}} $port_name]"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "[$buffer getName]_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  return $inner
}

proc centre { inst axis } {
  set box [$inst getBBox]
  if { $axis eq "x" } {
    return [expr ([$box xMin] + [$box xMax]) / 2]
  }
  return [expr ([$box yMin] + [$box yMax]) / 2]
}

# scan enable
set enable_net [port_net $block scan_en]
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    dict set scan_flops [$inst getName] $inst
    set pin [$inst findITerm SCE]
    $pin disconnect
    $pin connect $enable_net
  }
}

# chains of each clock
set chains_by_clock [dict create]
foreach {scan_in scan_out clock} $::env(SCAN_CHAINS) {
  dict lappend chains_by_clock $clock [list $scan_in $scan_out]
}

set stitched 0
dict for {clock chains} $chains_by_clock {
  set members {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [dict exists $scan_flops [$inst getName]] } {
      lappend members [list [centre $inst x] [centre $inst y] $inst]
    }
  }
  set members [lsort -integer -index 0 $members]

  # one vertical strip per chain, walked up and down in 20 um rows
  set count [llength $chains]
  set size [expr ([llength $members] + $count - 1) / $count]
  set row [ord::microns_to_dbu 20]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $chains $index] scan_in scan_out
    set strip [lrange $members [expr $index * $size] [expr ($index + 1) * $size - 1]]
    set ordered {}
    foreach member $strip {
      lassign $member x y inst
      set band [expr $y / $row]
      set key [expr ($band % 2) ? -$x : $x]
      lappend ordered [list $band $key $inst]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    set flops [lmap entry $ordered { lindex $entry 2 }]

    # a chain never ends on a synchronizer's first stage
    set last [lindex $flops end]
    if { [string match *stage1* [$last getName]] && [llength $flops] > 1 } {
      set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
    }

    set previous [port_buffer $block [port_net $block $scan_in] $scan_in input]
    foreach inst $flops {
      set pin [$inst findITerm SCD]
      $pin disconnect
      $pin connect $previous
      set previous [output_net $block $inst]
    }
    set out_port [$block findBTerm $scan_out]
    set tie_net [$out_port getNet]
    $out_port disconnect
    $out_port connect [port_buffer $block $previous $scan_out output]
    if { $tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 } {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    utl::info FLW 911 "Scan chain $scan_in to $scan_out on $clock: [llength $flops] flops."
    incr stitched [llength $flops]
  }
}

if { $stitched != [dict size $scan_flops] } {
  utl::error FLW 912 "[expr [dict size $scan_flops] - $stitched] scan flops are on no chain."
}
