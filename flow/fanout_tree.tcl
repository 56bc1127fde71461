# Buffer tree of a net with thousands of loads, built by location: the loads are cut into groups of at most
# group_size, in vertical strips by x and then by y within a strip, and each group gets one buffer at its centre.
# The same is done for those buffers, level by level, until the net has at most group_size loads. The buffers of a
# level are that level's entry in buffer_cells, or its last entry. The cells are placed where the groups' centres
# lie, for detailed placement to legalize.
proc build_fanout_tree {net buffer_cells group_size} {
  set block [ord::get_db_block]
  set base [regsub -all {[^A-Za-z0-9_]+} [$net getName] _]
  set level 0
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
      }
    }
    set count [llength $loads]
    if {$count <= $group_size} {
      break
    }
    set cell [lindex $buffer_cells [expr {min($level, [llength $buffer_cells] - 1)}]]
    set master [[ord::get_db] findMaster $cell]
    set groups [expr {($count + $group_size - 1) / $group_size}]
    set strips [expr {int(ceil(sqrt($groups)))}]
    set per_strip [expr {(($groups + $strips - 1) / $strips) * $group_size}]
    set by_x [lsort -integer -index 1 $loads]
    set made 0
    for {set first 0} {$first < $count} {incr first $per_strip} {
      set strip [lsort -integer -index 2 [lrange $by_x $first [expr {$first + $per_strip - 1}]]]
      for {set start 0} {$start < [llength $strip]} {incr start $group_size} {
        set group [lrange $strip $start [expr {$start + $group_size - 1}]]
        set name ${base}_tree_${level}_$made
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block $name]
        set sum_x 0
        set sum_y 0
        foreach load $group {
          lassign $load iterm x y
          $iterm disconnect
          $iterm connect $output
          incr sum_x $x
          incr sum_y $y
        }
        set n [llength $group]
        $buffer setLocation [expr {$sum_x / $n}] [expr {$sum_y / $n}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        incr made
      }
    }
    puts "fanout tree of [$net getName]: level $level, $count loads in $made groups, $cell"
    incr level
  }
}
