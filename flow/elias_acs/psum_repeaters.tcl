# The partial sums of u_pair1 to u_pair3 cross the nearer partitions on
# TopMetal2, the only layer that runs east to west over them. Their pins sit
# in a band about 220 um tall, which holds about 40 TopMetal2 tracks between
# the supply stripes, so each bit is given a height of its own, spread over
# the whole core. The pin reaches that height in the channel west of its
# partition, where a repeater drives the bit straight along its track to a
# second repeater beside the top region. Over a partition TopMetal2 has no
# vertical layer to jog on, so the bit must not change height there. The
# repeaters and the nets between them are kept from later repair, which
# would scatter repeaters over the channels and cross the partitions again.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 3.78]
set repeater_master [[ord::get_db] findMaster $::env(PSUM_REPEATER_CELL)]

# bits that cross a partition, interleaved by instance
set crossing {}
foreach index {1 2 3} {
  set bits {}
  foreach pin [[$block findInst u_pair$index] getITerms] {
    set name [[$pin getMTerm] getName]
    if { [string match psum_* $name] && [$pin getNet] ne "NULL" } {
      lappend bits [list $name $index $pin]
    }
  }
  lappend crossing [lsort -dictionary -index 0 $bits]
}
set ordered {}
for {set bit 0} {$bit < [llength [lindex $crossing 0]]} {incr bit} {
  foreach group $crossing {
    if { $bit < [llength $group] } {
      lappend ordered [lindex $group $bit]
    }
  }
}

# Timing-driven placement has already buffered the long nets, and its buffers
# lie in whichever channel was nearest. They are taken out first, so that the
# repeaters drive the capture logic directly.
proc strip_buffers { net } {
  set found 1
  while { $found } {
    set found 0
    foreach load [$net getITerms] {
      set buffer [$load getInst]
      if { [$load isInputSignal] && [string match sg13g2_buf_* [[$buffer getMaster] getName]] } {
        set output [[$buffer findITerm X] getNet]
        set sinks {}
        foreach sink [$output getITerms] {
          if { [$sink getInst] ne $buffer } {
            lappend sinks $sink
          }
        }
        odb::dbInst_destroy $buffer
        foreach sink $sinks {
          $sink disconnect
          $sink connect $net
        }
        odb::dbNet_destroy $output
        incr ::stripped_buffers
        set found 1
        break
      }
    }
  }
}
set ::stripped_buffers 0

# one free TopMetal2 track a bit, evenly over the core, clear of the supply
# stripes by half a wire and a spacing
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set stripes {}
foreach supply [$block getNets] {
  if { [$supply getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [$wire getTechLayer] eq $layer } {
        lappend stripes [list [$wire yMin] [$wire yMax]]
      }
    }
  }
}
set clearance [expr [$layer getWidth] / 2 + [$layer getSpacing]]
# Tracks within 20 um of the core's north and south edges are left out. A
# bit there was routed through the margin beside the partitions on Metal4
# and Metal5, and global_route.tcl now closes that margin below TopMetal2.
set edge [ord::microns_to_dbu 20]
set free {}
foreach track [[$block findTrackGrid $layer] getGridY] {
  if { $track < [$core yMin] + $edge || $track > [$core yMax] - $edge } {
    continue
  }
  set clear 1
  foreach stripe $stripes {
    lassign $stripe low high
    if { $track > $low - $clearance && $track < $high + $clearance } {
      set clear 0
    }
  }
  if { $clear } {
    lappend free $track
  }
}
if { [llength $free] < [llength $ordered] } {
  utl::error FLW 931 "[llength $free] free TopMetal2 tracks for [llength $ordered] partial-sum bits."
}
set count 0
set region_east [ord::microns_to_dbu $::env(TOP_REGION_WIDTH)]
foreach entry $ordered {
  lassign $entry bit_name index pin
  set track [lindex $free [expr int(($count + 0.5) * [llength $free] / [llength $ordered])]]
  set y [expr (($track - [$core yMin]) / $row_height) * $row_height + [$core yMin]]
  set net [$pin getNet]
  strip_buffers $net
  set bit_name [string map {[ _ ] {}} $bit_name]

  foreach channel [list $index 0] {
    if { $channel == 0 } {
      set west $region_east
    } else {
      set west [[[$block findInst u_pair[expr $channel - 1]] getBBox] xMax]
    }
    set east [[[$block findInst u_pair$channel] getBBox] xMin]
    set x [expr ($west + $east) / 2]
    set name psum_repeater_${index}_${channel}_$bit_name
    set repeater [odb::dbInst_create $block $repeater_master $name]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        $load disconnect
        $load connect $output
      }
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $output
    $repeater setDoNotTouch 1
    $net setDoNotTouch 1
    set net $output
  }
  incr count
}
utl::info FLW 930 "Partial sums: $count bits cross partitions on $count of [llength $free] free TopMetal2 tracks, with two repeaters each, $::stripped_buffers placement buffers removed."
