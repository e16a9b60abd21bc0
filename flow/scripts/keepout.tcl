# rows stop at every macro, and a hard placement blockage keeps standard
# cells out of each macro's halo
cut_rows
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
  if { [[$inst getMaster] getName] eq "acs_pair" } {
    set halo [ord::microns_to_dbu $::env(PARTITION_HALO)]
  }
  set box [$inst getBBox]
  set x1 [expr max([$box xMin] - $halo, [$core xMin])]
  set y1 [expr max([$box yMin] - $halo, [$core yMin])]
  set x2 [expr min([$box xMax] + $halo, [$core xMax])]
  set y2 [expr min([$box yMax] + $halo, [$core yMax])]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2 $inst
}
