# floorplan and scan targets of the placed design, from CHECK_ODB
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um { value } {
  return [ord::dbu_to_microns $value]
}

proc verdict { ok text } {
  if { $ok } {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc macro_named { block pattern } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 920 "No macro matches $pattern."
}

# what-if: move a macro before checking, as "instance dx dy" in um
if { [info exists ::env(CHECK_SHIFT)] && $::env(CHECK_SHIFT) ne "" } {
  lassign $::env(CHECK_SHIFT) pattern dx dy
  set inst [macro_named $block $pattern]
  set location [$inst getLocation]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr [lindex $location 0] + [ord::microns_to_dbu $dx]] \
    [expr [lindex $location 1] + [ord::microns_to_dbu $dy]]
  puts "note  $pattern moved by $dx $dy um for this check"
}

# level targets
switch $::env(DESIGN_NAME) {
  acs_pair {
    set aspect_target 1.3
    set aspect_of core
    set utilization_limit 60.0
    set top_layer TopMetal1
    set macro_plan {
      *slot_mem0* R0 north
      *slot_mem1* MX south
    }
  }
  elias_acs {
    set aspect_target 4.0
    set aspect_of die
    set utilization_limit 60.0
    set top_layer TopMetal2
    set macro_plan {
      *covar_mem* R0 north
      *msg_mem* MX south
      u_pair0 R0 row
      u_pair1 R0 row
      u_pair2 R0 row
      u_pair3 R0 row
    }
  }
  default {
    utl::error FLW 921 "No floorplan targets for $::env(DESIGN_NAME)."
  }
}
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set partition_halo [ord::microns_to_dbu $::env(PARTITION_HALO)]
set tolerance [ord::microns_to_dbu 1.0]

# aspect ratio
set box [expr {$aspect_of eq "core" ? $core : $die}]
if { $aspect_of eq "core" } {
  set aspect [expr double([$box dy]) / [$box dx]]
} else {
  set aspect [expr double([$box dx]) / [$box dy]]
}
verdict [expr abs($aspect - $aspect_target) <= 0.05 * $aspect_target] \
  [format "aspect ratio of the %s %.3f, target %.1f" $aspect_of $aspect $aspect_target]

# macros: position, orientation and halos
set keepouts {}
set partitions {}
foreach {pattern orientation edge} $macro_plan {
  set inst [macro_named $block $pattern]
  set bbox [$inst getBBox]
  set name [$inst getName]
  verdict [expr {[$inst getOrient] eq $orientation}] "$name orientation [$inst getOrient], planned $orientation"
  switch $edge {
    north {
      verdict [expr abs([$bbox yMax] - [$core yMax]) <= $tolerance] "$name against the north edge of the core"
    }
    south {
      verdict [expr abs([$bbox yMin] - [$core yMin]) <= $tolerance] "$name against the south edge of the core"
    }
    row {
      lappend partitions $inst
    }
  }
  if { $::env(DESIGN_NAME) eq "acs_pair" } {
    set offset [expr ([$bbox xMin] + [$bbox xMax]) / 2 - ([$core xMin] + [$core xMax]) / 2]
    verdict [expr abs($offset) <= $tolerance] [format "%s centred, offset %.2f um" $name [um $offset]]
  }
  set margin [expr {$edge eq "row" ? $partition_halo : $halo}]
  lappend keepouts [list $inst [expr [$bbox xMin] - $margin] [expr [$bbox yMin] - $margin] \
    [expr [$bbox xMax] + $margin] [expr [$bbox yMax] + $margin]]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [lsearch -index 0 $keepouts $inst] < 0 } {
    verdict 0 "macro [$inst getName] has no planned place"
  }
}

# partitions west to east in one row, with narrow channels
if { [llength $partitions] } {
  set east_of_top [ord::microns_to_dbu $::env(TOP_REGION_WIDTH)]
  set previous_east $east_of_top
  foreach inst $partitions {
    set bbox [$inst getBBox]
    set channel [expr [$bbox xMin] - $previous_east]
    verdict [expr $channel > 0 && $channel <= [ord::microns_to_dbu 40.0] + $tolerance] \
      [format "channel west of %s %.2f um, at most 40" [$inst getName] [um $channel]]
    set previous_east [$bbox xMax]
  }
  verdict [expr $previous_east <= [$die xMax]] "u_pair3 inside the die"
}

# keep-outs and utilization
set cell_area 0
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" } {
    continue
  }
  set bbox [$inst getBBox]
  set cell_area [expr $cell_area + double([$master getWidth]) * [$master getHeight]]
  foreach keepout $keepouts {
    lassign $keepout macro x1 y1 x2 y2
    if { [$bbox xMax] > $x1 && [$bbox xMin] < $x2 && [$bbox yMax] > $y1 && [$bbox yMin] < $y2 } {
      incr intruders
      if { $intruders <= 5 } {
        puts "      [$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
verdict [expr $intruders == 0] "no standard cell in a macro keep-out ($intruders found)"

set free_area [expr double([$core dx]) * [$core dy]]
foreach keepout $keepouts {
  lassign $keepout macro x1 y1 x2 y2
  set width [expr min($x2, [$core xMax]) - max($x1, [$core xMin])]
  set height [expr min($y2, [$core yMax]) - max($y1, [$core yMin])]
  if { $width > 0 && $height > 0 } {
    set free_area [expr $free_area - double($width) * $height]
  }
}
set utilization [expr 100.0 * $cell_area / $free_area]
verdict [expr $utilization <= $utilization_limit] [format "utilization %.1f%% of %.0f um2 left free by macros and halos, at most %.0f%%" \
  $utilization [expr $free_area / 1e6] $utilization_limit]

# pin sides
set wrong_side 0
set misaligned 0
foreach port [$block getBTerms] {
  if { [$port getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$port getName]
  set bbox [$port getBBox]
  set east [expr {[$bbox xMax] >= [$die xMax]}]
  set west [expr {[$bbox xMin] <= [$die xMin]}]
  set wants_east [expr {$::env(DESIGN_NAME) eq "acs_pair" && [regexp {^(cmd|err)_out_} $name]}]
  if { ($wants_east && !$east) || (!$wants_east && !$west) } {
    incr wrong_side
    puts "      $name is not on the [expr {$wants_east ? "east" : "west"}] edge"
  }
  if { $wants_east } {
    set input [$block findBTerm [string map {_out_ _in_} $name]]
    if { $input eq "NULL" || [[$input getBBox] yMin] != [$bbox yMin] } {
      incr misaligned
      puts "      $name is not at the height of its input"
    }
  }
}
verdict [expr $wrong_side == 0] "every pin on its planned edge ($wrong_side misplaced)"
if { $::env(DESIGN_NAME) eq "acs_pair" } {
  verdict [expr $misaligned == 0] "chain outputs at the heights of their inputs ($misaligned misaligned)"

  # signal pins in the band between the memories
  set band_bottom [[[macro_named $block *slot_mem1*] getBBox] yMax]
  set band_top [[[macro_named $block *slot_mem0*] getBBox] yMin]
  set outside 0
  foreach port [$block getBTerms] {
    set bbox [$port getBBox]
    if { [$port getSigType] ni {POWER GROUND} && ([$bbox yMin] < $band_bottom || [$bbox yMax] > $band_top) } {
      incr outside
    }
  }
  verdict [expr $outside == 0] [format "signal pins between the memories, %.1f to %.1f um (%d outside)" \
    [um $band_bottom] [um $band_top] $outside]
}

# routing layers
set limit [[$tech findLayer $top_layer] getRoutingLevel]
set max_routing [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
verdict [expr $max_routing <= $limit] "signal routing up to $::env(MAX_ROUTING_LAYER), at most $top_layer"
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if { [$wire isVia] } {
        set layer [[$wire getBlockVia] getTopLayer]
      }
      if { $layer ne "NULL" && [$layer getRoutingLevel] > $limit } {
        incr high_shapes
      }
    }
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach pin_box [$pin getBoxes] {
      if { [[$pin_box getTechLayer] getRoutingLevel] > $limit } {
        incr high_shapes
      }
    }
  }
}
verdict [expr $high_shapes == 0] "no supply or pin shape above $top_layer ($high_shapes found)"

# scan
set plain 0
set unchained 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_df* $master] } {
    incr plain
  } elseif { [string match sg13g2_sdf* $master] } {
    set data [[$inst findITerm SCD] getNet]
    if { $data eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL" } {
      incr unchained
    }
  }
}
verdict [expr $plain == 0] "every flop is a scan flop ($plain without scan)"
verdict [expr $unchained == 0] "every scan flop is on a chain ($unchained open)"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
