# Every net that crosses a partition runs over it on TopMetal2, the only
# layer that the top has there, and TopMetal2 has no vertical layer to jog on
# over a partition. Each such net (the partial sums of u_pair1 to u_pair3,
# their scan inputs and outputs, scan_en, scan_mode and core_rst_n) is
# therefore given a TopMetal2 track of its own, and a repeater at that
# track's height in every channel where it starts or ends. The repeaters are
# placed on the row whose pin lies nearest the track and fixed there before
# legalization, so both ends of every crossing segment sit under the same
# track. The repeaters and the nets between them are kept from later repair,
# which would scatter buffers over the channels and cross the partitions
# again.
set block [ord::get_db_block]
set core [$block getCoreArea]
# shared with channel_repeater, hence global
set ::row_height [ord::microns_to_dbu 3.78]
set ::repeater_master [[ord::get_db] findMaster $::env(PSUM_REPEATER_CELL)]
set ::region_east [ord::microns_to_dbu $::env(TOP_REGION_WIDTH)]

proc pin_height { pin } {
  set box [$pin getBBox]
  return [expr ([$box yMin] + [$box yMax]) / 2]
}

# crossing nets by partition
# Outputs of a partition are followed to the top region, inputs are fed from
# it, and scan_en, scan_mode and core_rst_n reach u_pair1 to u_pair3 through
# one chain of repeaters.
set broadcast {scan_en scan_mode core_rst_n}
set lists {}
set chains {}
foreach index {1 2 3} {
  set entries {}
  foreach pin [[$block findInst u_pair$index] getITerms] {
    set name [[$pin getMTerm] getName]
    if { [$pin getNet] eq "NULL" } {
      continue
    }
    if { [string match psum_* $name] || [string match scan_out* $name] } {
      lappend entries [list [pin_height $pin] output $name [list $index] [list $pin]]
    } elseif { [string match scan_in* $name] } {
      lappend entries [list [pin_height $pin] input $name [list $index] [list $pin]]
    } elseif { $name in $broadcast } {
      dict lappend chains $name $index $pin
      if { $index == 1 } {
        lappend entries [list [pin_height $pin] input $name {} {}]
      }
    }
  }
  lappend lists [lsort -real -index 0 $entries]
}

# pin order kept within each partition, the three interleaved
set keyed {}
foreach entries $lists {
  set rank 0
  foreach entry $entries {
    lassign $entry height direction name indices pins
    if { $direction eq "input" && $pins eq "" } {
      set indices {}
      set pins {}
      foreach {index pin} [dict get $chains $name] {
        lappend indices $index
        lappend pins $pin
      }
    }
    lappend keyed [list [expr ($rank + 0.5) / [llength $entries]] $direction $name $indices $pins]
    incr rank
  }
}
set ordered [lsort -real -index 0 $keyed]

# Timing-driven placement has already buffered the long nets, and its buffers
# lie in whichever channel was nearest. They are taken out of the partition
# outputs first, so that the repeaters drive the capture logic directly. A
# port's own buffer stays.
proc strip_buffers { net } {
  set found 1
  while { $found } {
    set found 0
    foreach load [$net getITerms] {
      set buffer [$load getInst]
      if { [$load isInputSignal] && [string match sg13g2_buf_* [[$buffer getMaster] getName]] } {
        set output [[$buffer findITerm X] getNet]
        if { [llength [$output getBTerms]] } {
          continue
        }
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

# free TopMetal2 tracks
# A track must clear the supply stripes by half a wire and a spacing, and
# the tracks near the partitions' clock pin are left to the core_clk trunk.
# Tracks within 20 um of the core's north and south edges are left out,
# because a net there was routed through the margin beside the partitions.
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
set clock_height [pin_height [[$block findInst u_pair0] findITerm core_clk]]
lappend stripes [list $clock_height $clock_height]
set clock_clearance [ord::microns_to_dbu 8]
set edge [ord::microns_to_dbu 20]
set free {}
foreach track [[$block findTrackGrid $layer] getGridY] {
  if { $track < [$core yMin] + $edge || $track > [$core yMax] - $edge } {
    continue
  }
  if { abs($track - $clock_height) < $clock_clearance } {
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
  utl::error FLW 931 "[llength $free] free TopMetal2 tracks for [llength $ordered] crossing nets."
}

# rows by height, for the repeaters' sites
set ::rows [dict create]
foreach row [$block getRows] {
  dict lappend ::rows [[$row getBBox] yMin] $row
}
set ::fixed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
    lappend ::fixed $inst
  }
}

# One repeater at the track's height in the middle of a channel, on the row
# whose input pin lies nearest the track, at a legal site and fixed there.
# Different tracks are at least 4.0 um apart and rows 3.78 um, so no two
# repeaters of a channel share a row.
proc channel_repeater { name channel track } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  if { $channel == 0 } {
    set west $::region_east
  } else {
    set west [[[$block findInst u_pair[expr $channel - 1]] getBBox] xMax]
  }
  set east [[[$block findInst u_pair$channel] getBBox] xMin]
  set width [$::repeater_master getWidth]
  set x [expr ($west + $east - $width) / 2]
  set row_index [expr round(double($track - [$core yMin] - $::row_height / 2) / $::row_height)]
  set y [expr [$core yMin] + $row_index * $::row_height]
  set site_row NULL
  foreach row [dict get $::rows $y] {
    set box [$row getBBox]
    if { $x >= [$box xMin] && $x + $width <= [$box xMax] } {
      set site_row $row
    }
  }
  if { $site_row eq "NULL" } {
    utl::error FLW 932 "No row holds $name at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um."
  }
  set origin [[$site_row getBBox] xMin]
  set site [$site_row getSpacing]
  set x [expr $origin + (($x - $origin) / $site) * $site]
  foreach other $::fixed {
    set box [$other getBBox]
    if { $x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $::row_height > [$box yMin] } {
      utl::error FLW 933 "$name at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um overlaps [$other getName]."
    }
  }
  set repeater [odb::dbInst_create $block $::repeater_master $name]
  $repeater setOrient [$site_row getOrient]
  $repeater setLocation $x $y
  $repeater setPlacementStatus FIRM
  return $repeater
}

# chains
set count 0
set repeaters 0
foreach entry $ordered {
  lassign $entry key direction name indices pins
  set track [lindex $free [expr int(($count + 0.5) * [llength $free] / [llength $ordered])]]
  set label [string map {[ _ ] {}} $name]

  if { $direction eq "output" } {
    set index [lindex $indices 0]
    set net [[lindex $pins 0] getNet]
    strip_buffers $net
    set held {}
    foreach channel [list $index 0] {
      set repeater [channel_repeater cross_repeater_${index}_${channel}_$label $channel $track]
      set output [odb::dbNet_create $block [$repeater getName]_out]
      foreach load [$net getITerms] {
        if { [$load isInputSignal] } {
          $load disconnect
          $load connect $output
        }
      }
      foreach port [$net getBTerms] {
        $port disconnect
        $port connect $output
      }
      [$repeater findITerm A] connect $net
      [$repeater findITerm X] connect $output
      $repeater setDoNotTouch 1
      lappend held $net
      set net $output
      incr repeaters
    }
    foreach net $held {
      $net setDoNotTouch 1
    }
  } else {
    set net [[lindex $pins 0] getNet]
    foreach pin $pins {
      $pin disconnect
    }
    set last [lindex $indices end]
    set held {}
    foreach channel [list 0 {*}$indices] {
      set repeater [channel_repeater cross_repeater_${last}_${channel}_$label $channel $track]
      set output [odb::dbNet_create $block [$repeater getName]_out]
      [$repeater findITerm A] connect $net
      [$repeater findITerm X] connect $output
      set position [lsearch $indices $channel]
      if { $position >= 0 } {
        [lindex $pins $position] connect $output
      }
      $repeater setDoNotTouch 1
      lappend held $output
      set net $output
      incr repeaters
    }
    foreach net $held {
      $net setDoNotTouch 1
    }
  }
  incr count
}
utl::info FLW 930 "Crossing nets: $count on $count of [llength $free] free TopMetal2 tracks, $repeaters fixed repeaters, $::stripped_buffers placement buffers removed."
