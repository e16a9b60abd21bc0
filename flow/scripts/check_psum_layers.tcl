read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set top_layer TopMetal2

# Vias and stubs within this distance of a pin or a repeater on the bit are
# allowed, because every layer change to and from TopMetal2 happens there.
set allowance [ord::microns_to_dbu 20.0]
set tolerance [ord::microns_to_dbu 0.5]

proc um { value } {
  return [format %.1f [ord::dbu_to_microns $value]]
}

# partitions and the margins between them and the die edge
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match u_pair* [$inst getName]] } {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if { [llength $partitions] != 4 } {
  utl::error FLW 930 "Expected four partitions u_pair0 to u_pair3, found [llength $partitions]."
}

set regions {}
set west [$die xMax]
set south [$die yMax]
set north [$die yMin]
foreach inst $partitions {
  set bbox [$inst getBBox]
  lappend regions [list [$inst getName] [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  set west [expr min($west, [$bbox xMin])]
  set south [expr min($south, [$bbox yMin])]
  set north [expr max($north, [$bbox yMax])]
}
lappend regions [list "south margin" $west [$die yMin] [$die xMax] $south]
lappend regions [list "north margin" $west $north [$die xMax] [$die yMax]]
foreach region $regions {
  lassign $region name x1 y1 x2 y2
  puts [format "region %-13s x %7s to %7s  y %7s to %7s um" $name [um $x1] [um $x2] [um $y1] [um $y2]]
}

# nets of one bit, from the partition pin through its repeaters
proc is_repeater { inst } {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc bit_nets { net } {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![is_repeater $inst] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend nets {*}[bit_nets [$output getNet]]
      }
    }
  }
  return $nets
}

# pins and repeaters of a net, widened by the allowance
proc allowed_boxes { net } {
  set boxes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set bbox [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
    lappend boxes [list [expr [$bbox xMin] - $::allowance] [expr [$bbox yMin] - $::allowance] \
      [expr [$bbox xMax] + $::allowance] [expr [$bbox yMax] + $::allowance]]
  }
  return $boxes
}

# length of a shape inside a region and outside every allowed box, along
# the shape's long side
proc exposed_length { shape region boxes } {
  lassign $region name rx1 ry1 rx2 ry2
  set x1 [expr max([$shape xMin], $rx1)]
  set y1 [expr max([$shape yMin], $ry1)]
  set x2 [expr min([$shape xMax], $rx2)]
  set y2 [expr min([$shape yMax], $ry2)]
  if { $x2 <= $x1 || $y2 <= $y1 } {
    return 0
  }
  set horizontal [expr {[$shape xMax] - [$shape xMin] >= [$shape yMax] - [$shape yMin]}]
  if { $horizontal } {
    set intervals [list [list $x1 $x2]]
  } else {
    set intervals [list [list $y1 $y2]]
  }
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if { $bx2 <= $x1 || $bx1 >= $x2 || $by2 <= $y1 || $by1 >= $y2 } {
      continue
    }
    set cut [expr {$horizontal ? [list $bx1 $bx2] : [list $by1 $by2]}]
    set remaining {}
    foreach interval $intervals {
      lassign $interval low high
      lassign $cut cut_low cut_high
      if { $cut_high <= $low || $cut_low >= $high } {
        lappend remaining $interval
        continue
      }
      if { $cut_low > $low } {
        lappend remaining [list $low $cut_low]
      }
      if { $cut_high < $high } {
        lappend remaining [list $cut_high $high]
      }
    }
    set intervals $remaining
  }
  set length 0
  foreach interval $intervals {
    set length [expr $length + [lindex $interval 1] - [lindex $interval 0]]
  }
  return $length
}

# routed shapes of every bit
set bits 0
set failing_bits 0
set segments 0
set report {}
foreach inst $partitions {
  set instance [$inst getName]
  set worst($instance) 0
  set worst_text($instance) ""
  set bad($instance) 0
  foreach iterm [$inst getITerms] {
    if { ![string match psum_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    incr bits
    set bit_length 0
    set bit_text ""
    set by_layer [dict create]
    foreach net [bit_nets [$iterm getNet]] {
      set wire [$net getWire]
      if { $wire eq "NULL" } {
        utl::warn FLW 931 "[$net getName] has no routed wire."
        incr segments
        set bit_text "[$net getName] unrouted"
        set bit_length 1
        continue
      }
      set boxes [allowed_boxes $net]
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $paths begin $wire
      while { [$paths getNextPath $path] } {
        while { [$paths getNextShape $path_shape] } {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if { [$shape isVia] } {
            set layer via
          } else {
            set layer [[odb::dbWirePathShape_layer_get $path_shape] getName]
            if { $layer eq $top_layer } {
              continue
            }
          }
          foreach region $regions {
            set length [exposed_length $shape $region $boxes]
            if { $length <= $tolerance } {
              continue
            }
            incr segments
            dict incr by_layer $layer $length
            set text [format "%s %s um over %s at x %s to %s, y %s to %s (net %s)" $layer [um $length] \
              [lindex $region 0] [um [$shape xMin]] [um [$shape xMax]] [um [$shape yMin]] [um [$shape yMax]] \
              [$net getName]]
            if { $length > $bit_length } {
              set bit_length $length
              set bit_text $text
            }
          }
        }
      }
    }
    if { $bit_length > 0 } {
      incr failing_bits
      incr bad($instance)
      set total 0
      set layers {}
      foreach layer [lsort [dict keys $by_layer]] {
        set total [expr $total + [dict get $by_layer $layer]]
        lappend layers "$layer [um [dict get $by_layer $layer]]"
      }
      puts "FAIL  $instance/[[$iterm getMTerm] getName]: [um $total] um off $top_layer ([join $layers {, }]), longest $bit_text"
      if { $total > $worst($instance) } {
        set worst($instance) $total
        set worst_text($instance) "$instance/[[$iterm getMTerm] getName] with [um $total] um"
      }
    }
  }
}

# one line a partition
foreach inst $partitions {
  set instance [$inst getName]
  if { $bad($instance) } {
    puts "FAIL  $instance: $bad($instance) partial-sum bits leave $top_layer over a partition or margin, most on $worst_text($instance)"
  } else {
    puts "pass  $instance: every partial-sum bit on $top_layer over the partitions and margins"
  }
}

if { $bits == 0 } {
  puts "FAIL  no partial-sum pin found"
  incr failing_bits
}
puts [expr {$failing_bits ? "PSUM LAYER CHECK FAILED: $failing_bits of $bits bits, $segments segments" \
  : "PSUM LAYER CHECK PASSED: $bits bits"}]
exit [expr {$failing_bits ? 1 : 0}]
