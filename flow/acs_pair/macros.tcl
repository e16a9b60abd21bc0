# slot memories against the north and south edges, pins towards the band
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [ord::microns_to_dbu 0.48]

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr [$core xMin] + ([$core dx] - $width) / 2]
  set x [expr ($x / $site_width) * $site_width]
  switch -glob [$inst getName] {
    *slot_mem0* {
      set orientation R0
      set y [expr [$core yMax] - $height]
    }
    *slot_mem1* {
      set orientation MX
      set y [$core yMin]
    }
    default {
      utl::error FLW 902 "No place is planned for macro [$inst getName]."
    }
  }
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 903 "Placed [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orientation."
}
