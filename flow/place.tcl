source flow/settings.tcl
source flow/fanout.tcl
set_thread_count $threads
set step $::env(PLACE_STEP)
set reports $out/reports

if {$step eq "global"} {
  read_db $out/pdn.odb
} else {
  read_db $out/gpl.odb
}
read_placement_views
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROWS IN FRONT OF MACRO PINS
# Sets each cell {inst x wanted reached} in the row nearest to the wanted height that has room at its x, fills each
# row to a third, left to right, so that later legalisation moves the cells little, and holds the cells there
# (FIRM). Returns the cells set.
proc set_in_rows {rows cells handle place} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set site [expr {round($::site_width * $dbu)}]
  set moved {}
  foreach row $rows { set cursor([lrange $row 0 1]) [lindex $row 1] }
  foreach cell [lsort -real -index 1 $cells] {
    lassign $cell inst x wanted reached
    set width [[$inst getMaster] getWidth]
    set chosen ""
    foreach row [lsort -real -index 1 [lmap row $rows { list $row [expr {abs([lindex $row 0] - $wanted)}] }]] {
      lassign [lindex $row 0] y x0 x1
      set key [list $y $x0]
      set at [expr {int(max($cursor($key), $x - $width / 2))}]
      set at [expr {$x0 + (($at - $x0 + $site - 1) / $site) * $site}]
      if {$at + $width > $x1} continue
      if {$cursor($key) <= $x - $width / 2 + 20 * $dbu} { set chosen [list $key $at]; break }
      if {$chosen eq ""} { set chosen [list $key $at] }
    }
    if {$chosen eq ""} { error "no room in $place for [$inst getName]" }
    lassign $chosen key at
    set y [lindex $key 0]
    if {[$inst getPlacementStatus] eq "FIRM"} { error "cell [$inst getName] is set twice in front of macro pins" }
    set cursor($key) [expr {$at + 3 * $width}]
    $inst setLocation $at $y
    $inst setPlacementStatus FIRM
    lappend moved $inst
    puts $handle [join [list [$inst getName] [[$inst getMaster] getName] $reached \
      [format %.2f [expr {double($at) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]] \t]
  }
  return $moved
}

# POINTER PAIR CELLS
# Both macros of a pointer pair face the pair's channel, and over a macro no signal layer runs north to south, so a
# net between a pointer macro's pin and a cell behind the inner macro goes round that macro (pointer pair review,
# PP-1). Before global placement, the cell on the far side of each pin's net (the driver of an input pin, the
# loads of an output pin) is therefore set in the pair's channel in front of its pins, if it reaches no other
# macro. Where it does (the address, enable and write strobe that one register gives a north and a south macro,
# the memory-test nets of all four, the read multiplexers over all four), a buffer in front of the pins takes
# the net into the channel instead. The cells are held there (FIRM) while the rest is placed round them. A cell
# on both macros of the pair (the shared write word) starts mid-channel, a cell on one macro in front of it. Each
# row of the channel is filled to a third, left to right, so that later legalisation moves the cells little.
# Returns the cells set.
proc place_pointer_cells {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_pins {A_CLK A_BIST_CLK}
  set pointers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::pointer_macro} { lappend pointers $inst }
  }
  # The pin edge of each macro and the side that it faces.
  foreach macro $pointers {
    set box [$macro getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      lassign [$iterm getAvgXY] found x y
      if {$found} { set sum [expr {$sum + $y}]; incr count }
    }
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set faces($macro) [expr {$sum / $count > $centre ? 1 : -1}]
    set edge($macro) [expr {$faces($macro) > 0 ? [$box yMax] : [$box yMin]}]
  }
  # A pair is two macros whose pin edges face each other across the nearest gap.
  foreach macro $pointers {
    set partner($macro) ""
    foreach other $pointers {
      if {$faces($other) == $faces($macro)} continue
      set gap [expr {($edge($other) - $edge($macro)) * $faces($macro)}]
      if {$gap > 0 && ($partner($macro) eq "" || $gap < $channel_gap)} {
        set partner($macro) $other
        set channel_gap $gap
      }
    }
    if {$partner($macro) eq ""} { error "pointer macro [$macro getName] faces no other pointer macro" }
  }
  foreach macro $pointers {
    if {$partner($partner($macro)) ne $macro} { error "pointer macro [$macro getName] is in no pair" }
    set pair($macro) [lsort [list $macro $partner($macro)]]
  }

  # Each net of a pointer macro's signal pin, with the cells on its other side: the driver of an input pin, the
  # loads of an output pin. Nets of tie cells are left out.
  set nets {}
  set candidates {}
  foreach macro $pointers {
    foreach iterm [$macro getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] in $clock_pins} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      # A tie net reaches thousands of pins, so it is searched once.
      if {[info exists tie_net([$net getName])]} continue
      set input [$iterm isInputSignal]
      set cells {}
      set tied 0
      set shared 0
      foreach other [$net getITerms] {
        set inst [$other getInst]
        set master [$inst getMaster]
        if {[$master getName] in {sg13g2_tiehi sg13g2_tielo}} { set tied 1; break }
        if {[$master isBlock]} {
          if {$inst ni $pair($macro)} { set shared 1 }
        } elseif {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend cells $inst
        } else {
          set shared 1
        }
      }
      if {$tied} { set tie_net([$net getName]) 1; continue }
      # An input net that also reaches other cells or macros keeps its driver where the placer puts it.
      if {$input && $shared} { set cells {} }
      lassign [$iterm getAvgXY] found x y
      foreach inst $cells { dict lappend candidates $inst [list $macro $x] }
      dict set nets [$net getName] [list $net $input $cells]
      dict lappend net_pins [$net getName] [list $iterm $macro $x]
    }
  }

  # A cell that reaches no macro but those of its pair is moved. The macros on each net are found once: the nets
  # of reset, scan and test reach thousands of cells.
  set placed {}
  dict for {inst pins} $candidates {
    set macros [lsort -unique [lmap pin $pins { lindex $pin 0 }]]
    set own $pair([lindex $macros 0])
    set alone 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set name [$net getName]
      if {![info exists net_macros($name)]} {
        set net_macros($name) {}
        foreach other [$net getITerms] {
          set far [$other getInst]
          set master [$far getMaster]
          if {[$master getName] in {sg13g2_tiehi sg13g2_tielo}} { set net_macros($name) {}; break }
          if {[$master isBlock] && [[$other getMTerm] getName] ni $clock_pins} { lappend net_macros($name) $far }
        }
      }
      foreach far $net_macros($name) {
        if {$far ni $own} { set alone 0; break }
      }
      if {!$alone} break
    }
    if {!$alone} continue
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [lindex $pin 1]}] }
    lappend placed [list $inst [expr {$sum / [llength $pins]}] $macros]
    set moved_cell($inst) 1
  }
  set cell_count [llength $placed]

  # Where the cell on the far side of a net stays behind, a buffer in front of the pins takes the net into the
  # channel: on an input net one for each pair's pins, driven by the net; on an output net one driven by the
  # macro, driving the net.
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
  set buffer_count 0
  dict for {name entry} $nets {
    lassign $entry net input cells
    set kept [expr {[llength $cells] == 0}]
    foreach inst $cells { if {![info exists moved_cell($inst)]} { set kept 1 } }
    if {!$kept} continue
    set groups {}
    foreach pin [dict get $net_pins $name] {
      dict lappend groups [expr {$input ? $pair([lindex $pin 1]) : [lindex $pin 0]}] $pin
    }
    dict for {key pins} $groups {
      set buffer_name pointer_pin_buffer_${buffer_count}
      incr buffer_count
      set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
      set inner [odb::dbNet_create $block ${buffer_name}_net]
      set sum 0.0
      foreach pin $pins {
        [lindex $pin 0] disconnect
        [lindex $pin 0] connect $inner
        set sum [expr {$sum + [lindex $pin 2]}]
      }
      [$buffer findITerm A] connect [expr {$input ? $net : $inner}]
      [$buffer findITerm X] connect [expr {$input ? $inner : $net}]
      set macros [lsort -unique [lmap pin $pins { lindex $pin 1 }]]
      lappend placed [list $buffer [expr {$sum / [llength $pins]}] $macros]
    }
  }
  global_connect

  # The rows of each channel half, and the cells' positions in them.
  set handle [open $report w]
  puts $handle "cell	master	macros	x_um	y_um"
  set moved {}
  foreach macro $pointers {
    set low [expr {min($edge($macro), $edge($partner($macro)))}]
    set high [expr {max($edge($macro), $edge($partner($macro)))}]
    set middle [expr {($low + $high) / 2.0}]
    set box [$macro getBBox]
    set macro_x0 [$box xMin]
    set macro_x1 [$box xMax]
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $low || [$box yMax] > $high || [$box xMax] <= $macro_x0 || [$box xMin] >= $macro_x1} continue
      lappend rows [list [$box yMin] [$box xMin] [$box xMax]]
    }
    if {![llength $rows]} { error "no rows between pointer macro [$macro getName] and its partner" }
    # This macro's cells are those on it alone; those on both macros go with the pair's first macro.
    set cells {}
    foreach item $placed {
      lassign $item inst x macros
      if {[llength $macros] == 1 && [lindex $macros 0] eq $macro} {
        lappend cells [list $inst $x $edge($macro) 1]
      } elseif {[lsort $macros] eq $pair($macro) && $macro eq [lindex $pair($macro) 0]} {
        lappend cells [list $inst $x $middle 2]
      }
    }
    set moved [concat $moved [set_in_rows $rows $cells $handle "the channel of pointer macro [$macro getName]"]]
  }
  close $handle
  puts "pointer pair cells: $cell_count cells and $buffer_count new buffers set in the channels"
  return $moved
}

# DESKEW READ CAPTURES
# Read data leaves a deskew macro's A_DOUT and B_DOUT pins 7.9 ns into the 9.645 ns cycle at the slow corner, so
# the registers that take it (the reader's pin register on the B port, the memory test's captures on both ports)
# must stand at the pins. Each reader pin register drives the columns of seven members in the reader's east block,
# and global placement pulled it there, up to 2.5 mm from the west macros. Before global placement every register
# on a read data net is therefore set in the rows in front of its pin and held there.
proc place_read_captures {report} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
  set handle [open $report w]
  puts $handle "cell\tmaster\tpin\tx_um\ty_um"
  set moved {}
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $::deskew_macro} continue
    set box [$macro getBBox]
    set faces [expr {[$box yMax] < $middle ? 1 : -1}]
    set edge [expr {$faces > 0 ? [$box yMax] : [$box yMin]}]
    set rows {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
      if {($faces > 0 && [$row_box yMin] < $edge) || ($faces < 0 && [$row_box yMax] > $edge)} continue
      if {abs([$row_box yMin] - $edge) > 100 * [$block getDbUnitsPerMicron]} continue
      lappend rows [list [$row_box yMin] [$row_box xMin] [$row_box xMax]]
    }
    set cells {}
    foreach iterm [$macro getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match {[AB]_DOUT*} $pin]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lassign [$iterm getAvgXY] found x y
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $macro || ![[$inst getMaster] isSequential]} continue
        lappend cells [list $inst $x $edge "[$macro getName]/$pin"]
      }
    }
    if {![llength $rows]} { error "no rows in front of deskew macro [$macro getName]" }
    set moved [concat $moved [set_in_rows $rows $cells $handle "front of deskew macro [$macro getName]"]]
  }
  close $handle
  puts "deskew read captures: [llength $moved] registers set in front of their macro pins"
  return $moved
}

if {$step eq "global"} {

  # GLOBAL PLACEMENT
  # Routability mode inflates cells where its global routes crowd, which moves logic out of the band around the
  # middle and east banks that the wires crossing them need.
  set placement_modes {-routability_driven}
  if {$place_timing_driven} { lappend placement_modes -timing_driven }
  set pointer_cells [place_pointer_cells $reports/gpl_pointer_cells.txt]
  lappend pointer_cells {*}[place_read_captures $reports/gpl_read_captures.txt]
  foreach inst $pointer_cells { set held($inst) [$inst getLocation] }
  global_placement -density $place_density -pad_left 1 -pad_right 1 {*}$placement_modes
  set shifted 0
  foreach inst $pointer_cells {
    if {[$inst getLocation] ne $held($inst)} { incr shifted }
    $inst setPlacementStatus PLACED
  }
  if {$shifted} { error "global placement moved $shifted of the pointer pair cells that it was to hold" }
  detailed_placement
  check_placement -verbose

  # SUPPLY PINS
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr open_supplies
      }
    }
  }

  # CONSTRAINTS
  check_setup -verbose > $reports/gpl_check_setup.txt

  # CROSSINGS
  # Every path between two clocks must end under a set_max_delay of the crossing groups. One that is timed
  # as a plain synchronous path has lost its bound, usually because a register name missed the patterns.
  set crossings [open $reports/gpl_crossings.txt w]
  set uncovered 0
  foreach from {rx_clk sys_clk pclk} {
    foreach to {rx_clk sys_clk pclk} {
      if {$from eq $to} continue
      set path_ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      set bounded 0
      foreach path_end $path_ends {
        if {[$path_end is_path_delay]} {
          incr bounded
        } else {
          incr uncovered
          puts $crossings "unbounded $from -> $to at [get_full_name [[$path_end path] pin]]"
        }
      }
      puts $crossings "$from -> $to: [llength $path_ends] endpoints, $bounded bounded"
    }
  }
  close $crossings

  report_design_area > $reports/gpl_area.txt
  write_db $out/gpl.odb

  # GATES
  if {$open_supplies} {
    error "$open_supplies supply pins are not connected"
  }
  if {$uncovered} {
    error "$uncovered clock crossings have no set_max_delay, see $reports/gpl_crossings.txt"
  }
  if {[file size $reports/gpl_check_setup.txt]} {
    error "check_setup reports unconstrained or unclocked items, see $reports/gpl_check_setup.txt"
  }
  exit
}

# SHARED TIE CELLS
# Synthesis leaves one tie-high cell (reset pins of flops without a reset, A_DLY and B_DLY) and one tie-low
# cell (SCD of every scan flop until stitching) for the whole block. Each is replaced by a tie cell for
# every cluster of eight neighbouring pins, the Liberty fanout limit, in place of one cell per pin. A cluster
# spans at most $tie_reach um across x and y: on run rtl-mends one tie cell drove pointer macro 0's A_BIST_BM[63]
# and reset pins 3 mm away, at a 2.43 ns slew against the macro's limit.
set tie_reach 200.0
set tie_count 0
foreach {cell_name output} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set master [[ord::get_db] findMaster $cell_name]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} continue
    set reach [expr {round($tie_reach * [$block getDbUnitsPerMicron])}]
    foreach group [clusters [load_items $net] $max_fanout $reach] {
      drive_group $group $master "" $output tie_${tie_count}
      incr tie_count
    }
    if {[llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}
puts "shared tie cells: $tie_count"

# FANOUT TREES
# Every non-clock net above the Liberty fanout limit gets a tree of buffers by location, each driving at most
# eight loads. repair_design stalls on nets of thousands of pins (scan_en, test_mode, the synchronised
# resets), and on smaller nets it splits the loads into chains of the smallest buffer, six deep on the
# deskew select lines. repair_design then only sizes the trees and repeats long wires. Clock nets are left
# to the tree builder.
set clock_pins {CLK A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set loads 0
  set clocked 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[[$iterm getMTerm] getName] in $clock_pins} { set clocked 1; break }
  }
  if {!$clocked && $loads > $max_fanout} { lappend tree_nets $net }
}
set buffer_count 0
foreach net $tree_nets {
  incr buffer_count [fanout_tree_of $net tree_ $buffer_count]
}
puts "nets above the fanout limit [llength $tree_nets], tree buffers $buffer_count"

# TIMING SUMMARY
# Setup WNS, TNS and violating endpoints, and hold WNS, per capturing clock. A query to a clock returns the
# worst path of each path group that ends there.
proc worst_slack {path_ends} {
  set worst ""
  foreach path_end $path_ends {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return "-" }
  return [format %.3f $worst]
}

proc timing_summary {file_name} {
  set summary [open $file_name w]
  puts $summary [format "%-8s %10s %12s %10s %10s" clock "setup WNS" "setup TNS" violating "hold WNS"]
  foreach clock {rx_clk sys_clk pclk} {
    set setup_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0.0 -to [get_clocks $clock]]
    set tns 0.0
    foreach path_end $setup_ends { set tns [expr {$tns + [sta::time_sta_ui [$path_end slack]]}] }
    set setup [worst_slack [find_timing_paths -path_delay max -group_path_count 1 -to [get_clocks $clock]]]
    set hold [worst_slack [find_timing_paths -path_delay min -group_path_count 1 -to [get_clocks $clock]]]
    puts $summary [format "%-8s %10s %12.1f %10d %10s" $clock $setup $tns [llength $setup_ends] $hold]
  }
  close $summary
}

# REPAIR
# Repeaters on wires across the deskew banks land over the macros, up to 400 um from the nearest row, so
# legalisation may move a cell further than its default reach.
estimate_parasitics -placement
repair_design -verbose -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement -max_displacement $legalise_reach
estimate_parasitics -placement
timing_summary $reports/place_timing_repair_design.txt
foreach clock {rx_clk sys_clk} {
  report_checks -path_delay max -to [get_clocks $clock] -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports/place_paths_repair_design_$clock.txt
}

# SETUP
repair_timing -setup -verbose -repair_tns $setup_repair_tns -max_iterations $setup_repair_iterations
detailed_placement -max_displacement $legalise_reach
optimize_mirroring
check_placement -verbose

# TIMING AT SLOW_1P08V_125C
estimate_parasitics -placement
timing_summary $reports/place_timing.txt
foreach clock {rx_clk sys_clk pclk} {
  report_checks -path_delay max -to [get_clocks $clock] -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports/place_paths_$clock.txt
  report_checks -path_delay min -to [get_clocks $clock] -group_path_count 10 -endpoint_path_count 1 \
    -digits 3 > $reports/place_hold_$clock.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt

write_db $out/place.odb
