# Fanout trees by location, shared by placement (every non-clock net above the Liberty fanout limit) and the
# clock tree stage (the enable nets of clock gate copies).

# LOAD CLUSTERS
# Loads are ordered along a serpentine of horizontal bands and cut into runs of at most $size, so each run
# stays within about one band height. Items are {object x y}. With a reach (database units), a run also ends
# before an item farther than that from the run's first item, across x and y.
proc clusters {items size {reach 0}} {
  set x0 1e30; set y0 1e30; set x1 -1e30; set y1 -1e30
  foreach item $items {
    lassign $item object x y
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
  }
  set count [llength $items]
  set size [expr {int(ceil(double($count) / ceil(double($count) / $size)))}]
  set band [expr {max(sqrt(double($x1 - $x0 + 1) * ($y1 - $y0 + 1) * $size / $count), 1.0)}]
  set keyed {}
  foreach item $items {
    lassign $item object x y
    set row [expr {int(($y - $y0) / $band)}]
    set along [expr {$row % 2 ? $x1 - $x : $x - $x0}]
    lappend keyed [list $item [expr {wide($row) * 1000000000 + $along}]]
  }
  set groups {}
  set group {}
  foreach entry [lsort -integer -index 1 $keyed] {
    set item [lindex $entry 0]
    if {$reach > 0 && [llength $group]} {
      lassign [lindex $group 0] first first_x first_y
      if {abs([lindex $item 1] - $first_x) + abs([lindex $item 2] - $first_y) > $reach} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $item
    if {[llength $group] == $size} {
      lappend groups $group
      set group {}
    }
  }
  if {[llength $group]} { lappend groups $group }
  return $groups
}

proc load_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend items [list $iterm $x $y]
  }
  return $items
}

# Creates one cell of $master for a group of loads at their centre, moves the loads to its output and
# returns the new cell's input as an item, or the cell itself for a tie cell.
proc drive_group {group master input output name} {
  set block [ord::get_db_block]
  set sum_x 0; set sum_y 0
  foreach item $group {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm $output] connect $net
  foreach item $group {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$input eq ""} { return $inst }
  return [list [$inst findITerm $input] $x $y]
}

# Gives a net a tree of sg13g2_buf_2 by location, each driving at most max_fanout loads, and returns the count
# of buffers made; they are named $prefix followed by a number from $first.
proc fanout_tree_of {net prefix first} {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set count 0
  set items [load_items $net]
  while {[llength $items] > $::max_fanout} {
    set next {}
    foreach group [clusters $items $::max_fanout] {
      lappend next [drive_group $group $master A X $prefix[expr {$first + $count}]]
      incr count
    }
    set items $next
  }
  foreach item $items {
    [lindex $item 0] connect $net
  }
  return $count
}
