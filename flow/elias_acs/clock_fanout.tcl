# The tree builder joins the sixteen branches of a small gated region straight
# to the root buffer, twice the Liberty fanout limit, because the region is
# narrower than the buffer distance. Each such driver gets one more level: its
# loads are split by position into groups of eight, each driven by a copy of
# the driver at the group's centre.
set block [ord::get_db_block]
set fanout_limit 8
set split_buffers 0

foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] } {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach pin [$output getITerms] {
    if { [$pin getInst] ne $inst } {
      lappend loads [list [lindex [[$pin getInst] getLocation] 0] $pin]
    }
  }
  if { [llength $loads] <= $fanout_limit } {
    continue
  }

  set loads [lsort -integer -index 0 $loads]
  set groups [expr ([llength $loads] + $fanout_limit - 1) / $fanout_limit]
  set size [expr ([llength $loads] + $groups - 1) / $groups]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr $first + $size - 1]]
    set x 0
    set y 0
    foreach load $group {
      lassign [[[lindex $load 1] getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set name clock_split_$split_buffers
    set buffer [odb::dbInst_create $block [$inst getMaster] $name]
    $buffer setLocation [expr $x / [llength $group]] [expr $y / [llength $group]]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_out]
    $branch setSigType CLOCK
    foreach load $group {
      set pin [lindex $load 1]
      $pin disconnect
      $pin connect $branch
    }
    [$buffer findITerm A] connect $output
    [$buffer findITerm X] connect $branch
    incr split_buffers
  }
}
utl::info FLW 960 "Clock drivers over a fanout of $fanout_limit: $split_buffers buffers added below them."
