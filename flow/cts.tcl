source flow/settings.tcl
source flow/fanout.tcl
set_thread_count $::env(BACKEND_THREADS)
set stage_dir $::env(BACKEND_OUT)
set reports $stage_dir/reports

read_db $stage_dir/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LIBERTY, SLOW AND FAST
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_sdc $::env(BACKEND_SDC)
read_wire_models {slow fast}
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*}

# SPARE CELLS
# Clusters stand on a square grid over the core. A grid point inside a macro or its halo moves to the
# nearest free edge, and a moved point close to another cluster is dropped. The pitch gives about 1% of the
# cell area, and never more than 240 um, so that every cell lies within 250 um (Manhattan) of a cluster.
set spare_masters {sg13g2_dfrbp_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_tielo sg13g2_tiehi}
set spare_share 0.01
set spare_pitch_limit 240.0
set spare_reach 250.0

set cell_area 0.0
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set cluster_area 0.0
set cluster_width 0
foreach name $spare_masters {
  set master [[ord::get_db] findMaster $name]
  set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cluster_width [$master getWidth]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  set macro_area [expr {$macro_area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
}
set clusters_wanted [expr {$spare_share * $cell_area / $cluster_area}]
set pitch [expr {min($spare_pitch_limit, sqrt(($core_area - $macro_area) / $clusters_wanted))}]
set step [expr {round($pitch * $dbu)}]

# Free means clear of every macro by the halo plus the cluster's own width, so legalization keeps it
# in the channel.
set clearance [expr {round(($macro_halo + 5.0) * $dbu) + $cluster_width}]
set row_step [expr {round($row_height * $dbu)}]
proc blocking_box {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $::clearance && $x < $x1 + $::clearance && $y > $y0 - $::clearance && $y < $y1 + $::clearance} {
      return $box
    }
  }
  return ""
}
proc free_point {x y} {
  if {[blocking_box $x $y] eq ""} { return [list $x $y] }
  set best ""
  set best_distance 1e30
  foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
    set cx $x
    set cy $y
    while {[set box [blocking_box $cx $cy]] ne ""} {
      lassign $box x0 y0 x1 y1
      if {$dx < 0} { set cx [expr {$x0 - $::clearance}] }
      if {$dx > 0} { set cx [expr {$x1 + $::clearance}] }
      if {$dy < 0} { set cy [expr {$y0 - $::clearance}] }
      if {$dy > 0} { set cy [expr {$y1 + $::clearance}] }
    }
    if {$cx < [$::core xMin] || $cx > [$::core xMax] - $::cluster_width} continue
    if {$cy < [$::core yMin] || $cy > [$::core yMax] - $::row_step} continue
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} { set best_distance $distance; set best [list $cx $cy] }
  }
  return $best
}

set kept {}
set moved {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax] - $cluster_width} {incr x $step} {
    set point [free_point $x $y]
    if {$point eq [list $x $y]} { lappend kept $point } elseif {$point ne ""} { lappend moved $point }
  }
}
foreach point $moved {
  lassign $point x y
  set near 0
  foreach other $kept {
    if {abs($x - [lindex $other 0]) + abs($y - [lindex $other 1]) < $step / 2} { set near 1; break }
  }
  if {!$near} { lappend kept $point }
}

# Each cluster gets its own tie cells. The flop takes the clock of the nearest scan flop, so the tree
# reaches it and it can be used without a new clock route.
set flop_points {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flop_points [list $x $y $inst]
  }
}
proc nearest_flop {x y} {
  set best ""
  set best_distance 1e30
  foreach point $::flop_points {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best_distance} { set best_distance $distance; set best [lindex $point 2] }
  }
  return $best
}

set spare_cells {}
set index 0
foreach point $kept {
  lassign $point x y
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_step) * $row_step}]
  set cells {}
  set offset 0
  foreach name $spare_masters kind {flop nand nor inv_a inv_b low high} {
    set master [[ord::get_db] findMaster $name]
    set inst [odb::dbInst_create $block $master "spare_${index}_$kind"]
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    incr offset [$master getWidth]
    dict set cells $kind $inst
    lappend spare_cells $inst
  }
  set low [odb::dbNet_create $block "spare_${index}_zero"]
  set high [odb::dbNet_create $block "spare_${index}_one"]
  [[dict get $cells low] findITerm L_LO] connect $low
  [[dict get $cells high] findITerm L_HI] connect $high
  foreach {kind pin} {flop D nand A nand B nor A nor B inv_a A inv_b A} {
    [[dict get $cells $kind] findITerm $pin] connect $low
  }
  [[dict get $cells flop] findITerm RESET_B] connect $high
  set clock_net [[[nearest_flop $x $y] findITerm CLK] getNet]
  [[dict get $cells flop] findITerm CLK] connect $clock_net
  incr index
}
global_connect
# The flops stay free for the tree builder, which stops on a dont_touch sink.
foreach inst $spare_cells {
  if {![string match *_flop [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}
detailed_placement -max_displacement $legalise_reach
set spare_report [open $reports/spares.txt w]
puts $spare_report [format "clusters %d at pitch %.1f um, %.0f um2 = %.2f%% of %.0f um2 of cells" $index $pitch \
  [expr {$index * $cluster_area}] [expr {100.0 * $index * $cluster_area / $cell_area}] $cell_area]
close $spare_report

# LOOPBACK TRUNK
# The loopback registers stand alone at mid-die and at the east edge, far from the rest of rx_clk, and the
# tree builder hangs them on a distant tap of the rx_clk tree, about 1.3 ns late. They get a trunk of their
# own from the clock pin instead, with a fanout tree of at most 8 below it, and the trunk is connected and
# padded to the tree's mean latency once the tree is built. Until then its input is left open, so the tree
# builder does not see it.
set trunk_master [[ord::get_db] findMaster sg13g2_buf_8]
set trunk_spacing [expr {round($clock_buffer_distance * $dbu)}]

proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

proc register_behind {net} {
  set inst [driver_of $net]
  while {$inst ne "" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  if {$inst ne "" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} { return $inst }
  return ""
}

proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc new_buffer {name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::trunk_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# Loads are split in two across the longer side of their spread, again and again, into groups of at most
# eight, one buffer a group, level by level up to one buffer. A group of registers is also split while it
# spans more than the reach, so that no leaf net runs far. Groups of eight taken in row order had mixed
# registers up to 3 mm apart on the sixth full pass, and their leaf nets gave 0.86 ns of clock slew.
set leaf_reach [expr {round(150.0 * $dbu)}]

proc split_groups {items reach {size 8}} {
  set count [llength $items]
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $size && ($count == 1 || $width + $height <= $reach)} { return [list $items] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set first_count [expr {$count <= $size ? $count / 2 : $size * (($count + $size - 1) / $size / 2)}]
  concat [split_groups [lrange $sorted 0 [expr {$first_count - 1}]] $reach $size] \
    [split_groups [lrange $sorted $first_count end] $reach $size]
}

proc fanout_tree {name loads} {
  set level 0
  while {1} {
    set items {}
    foreach load $loads {
      lassign [centre_of [list [$load getInst]]] x y
      lappend items [list $load $x $y]
    }
    set drivers {}
    set index 0
    set reach [expr {$level == 0 ? $::leaf_reach : 1 << 40}]
    foreach group [split_groups $items $reach] {
      set insts {}
      foreach item $group { lappend insts [[lindex $item 0] getInst] }
      lassign [centre_of $insts] x y
      set buffer [new_buffer "${name}_${level}_$index" $x $y]
      foreach item $group {
        set load [lindex $item 0]
        $load disconnect
        $load connect [[$buffer findITerm X] getNet]
      }
      lappend drivers [$buffer findITerm A]
      incr index
    }
    if {[llength $drivers] == 1} { return [lindex $drivers 0] }
    set loads $drivers
    incr level
  }
}

set east_registers {}
foreach bterm [$block getBTerms] {
  if {![string match lb_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  set register [register_behind [$bterm getNet]]
  if {$register ne ""} { lappend east_registers $register }
}
set mid_registers {}
foreach register [lsort -unique $east_registers] {
  set source [register_behind [[$register findITerm D] getNet]]
  if {$source ne "" && $source ni $east_registers} { lappend mid_registers $source }
}
set clock_pin [lindex [[$block findBTerm rx_clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set trunk_starts {}
foreach {group registers} [list mid [lsort -unique $mid_registers] east [lsort -unique $east_registers]] {
  if {![llength $registers]} continue
  set loads {}
  foreach register $registers { lappend loads [$register findITerm CLK] }
  set root [fanout_tree "loopback_${group}_clock" $loads]
  lassign [centre_of [list [$root getInst]]] x1 y1
  set x0 [expr {[$core xMin] + 10 * $dbu}]
  set y0 [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set count [expr {max(1, int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $trunk_spacing)))}]
  set next $root
  for {set index $count} {$index > 0} {incr index -1} {
    set fraction [expr {double($index - 1) / $count}]
    set buffer [new_buffer "loopback_${group}_trunk_$index" [expr {round($x0 + $fraction * ($x1 - $x0))}] \
      [expr {round($y0 + $fraction * ($y1 - $y0))}]]
    $next connect [[$buffer findITerm X] getNet]
    set next [$buffer findITerm A]
  }
  dict set trunk_starts $group [list $next $registers]
}

# CLOCK GATES SPLIT BY PLACE
# A gate whose registers are spread over the die gets a subtree as wide as the die, and the tree builder pads
# every other branch of its clock with delay buffers to that subtree's latency. In run layer-capacitance the
# frame B2 snapshot gate (1,536 registers over 4,360 um) set rx_clk's latency, and the memory test capture gate
# of the deskew B ports (288 over 4,575 um) set sys_clk's: on most register paths 13 to 16 of rx_clk's 34 cells
# and 18 to 20 of sys_clk's 35 were delay buffers (run clock-gate-copies, make clock-depth). Such a gate is
# copied, with the same clock, enable and test enable, and its registers are split across the longer side of
# their spread into groups of at most gate_group_sinks within gate_group_reach, one copy a group.
set gate_groups_made 0
set gate_split 0
set enable_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [centre_of [list [$iterm getInst]]] x y
    lappend items [list $iterm $x $y]
  }
  if {[llength $items] <= $gate_group_sinks} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    if {![llength $items] || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= round($gate_group_reach * $dbu)} continue
  }
  set groups [split_groups $items [expr {round($gate_group_reach * $dbu)}] $gate_group_sinks]
  if {[llength $groups] < 2} continue
  incr gate_split
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part$index"]
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$input_net eq "NULL" || [[$iterm getMTerm] getName] eq "GCLK"} continue
      [$copy findITerm [[$iterm getMTerm] getName]] connect $input_net
      if {[[$iterm getMTerm] getName] ne "CLK"} { dict set enable_nets [$input_net getName] $input_net }
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_part$index"]
    $copy_net setSigType [$net getSigType]
    [$copy findITerm GCLK] connect $copy_net
    foreach item $group {
      set load [lindex $item 0]
      $load disconnect
      $load connect $copy_net
    }
    incr gate_groups_made
  }
}
puts "clock gates split: $gate_split, copies made: $gate_groups_made"

# CLOCK GATES AMONG THEIR SINKS
# The placer puts a clock gate by its enable logic, up to a millimetre from the registers it clocks, and the
# tree builder then hangs a whole subtree off that point. Each gate moves to the centre of its sinks.
set moved_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [$iterm getInst] }
  }
  if {![llength $sinks]} continue
  lassign [centre_of $sinks] x y
  $inst setLocation $x $y
  incr moved_gates
}
puts "clock gates moved to their sinks: $moved_gates"
# The copies share their original's enable and test enable nets, which placement had cut to the fanout limit:
# with a tree's leaf net reaching 85 copies, test enables had up to 8.1 ns of slew on global routes, which
# repair left as it was (run clock-gate-copies). Once the copies stand among their registers, those nets get
# fanout trees of their own again.
set gate_tree_buffers 0
dict for {name input_net} $enable_nets {
  incr gate_tree_buffers [fanout_tree_of $input_net gate_tree_ $gate_tree_buffers]
}
puts "enable tree buffers for clock gate copies: $gate_tree_buffers"
global_connect
detailed_placement -max_displacement $legalise_reach

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so leaves cluster at most 8 sinks. Clock nets are
# routed on Metal4 and Metal5 only, where their resistance is a third of Metal2's, so the tree is estimated
# on those layers. The builder gets no non-default rule, because repair after the tree stops on it
# (ODB-0445); global routing puts one on the trunk nets.
read_clock_wire_models {Metal4 Metal5} {slow fast}
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers $clock_buffer_distance -balance_levels -repair_clock_nets -dont_use_dummy_load \
  -apply_ndr none
set_propagated_clock [all_clocks]
detailed_placement -max_displacement $legalise_reach

# LOOPBACK TRUNK, CONNECTED AND PADDED
# Each trunk starts at the clock pin and gets buffers in front until its registers arrive near the mean
# rx_clk latency at the slow corner.
set ::clock_tree_built 1
set pad_report {}
dict for {group entry} $trunk_starts {
  lassign $entry start registers
  $start connect [[$block findBTerm rx_clk] getNet]
  set names {}
  # Names are compared without escapes, which odb keeps and the timer drops.
  foreach register $registers { lappend names [string map {\\ ""} "[$register getName]/CLK"] }
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] rx_clk]
    set all {}
    set own {}
    dict for {pin corners} $latencies {
      set value [dict get $corners slow]
      lappend all $value
      if {[string map {\\ ""} [get_full_name $pin]] in $names} { lappend own $value }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set own_mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
    set count [expr {int(floor(($mean - $own_mean) / 0.15e-9))}]
    if {$count <= 0} break
    lassign [centre_of [list [$start getInst]]] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [[$start getInst] getName]/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name "loopback_${group}_delay" -net_name "loopback_${group}_delayed"
      set start [[driver_of [$start getNet]] findITerm A]
    }
  }
  puts [format "%s loopback: %d registers, mean latency %.3f ns against %.3f ns for rx_clk" $group \
    [llength $registers] [expr {$own_mean * 1e9}] [expr {$mean * 1e9}]]
  lappend pad_report [format "%s loopback: %d registers, mean latency %.3f ns against %.3f ns for rx_clk" $group \
    [llength $registers] [expr {$own_mean * 1e9}] [expr {$mean * 1e9}]]
}
detailed_placement -max_displacement $legalise_reach

# CLOCK FANOUT
# The tree builder drives a small gated tree of up to 16 sinks from one buffer, against the kit's limit of 8.
# Such a net is split into groups of 8 in order of position, each behind a buffer of its own.
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] <= $max_fanout} continue
  set sorted {}
  foreach load $loads {
    lassign [centre_of [list [$load getInst]]] x y
    lappend sorted [list $load [expr {wide($y) * 10000000 + $x}]]
  }
  set sorted [lsort -integer -index 1 $sorted]
  for {set first 0} {$first < [llength $sorted]} {incr first $max_fanout} {
    set group {}
    foreach entry [lrange $sorted $first [expr {$first + $max_fanout - 1}]] { lappend group [lindex $entry 0] }
    set insts {}
    foreach load $group { lappend insts [$load getInst] }
    lassign [centre_of $insts] x y
    set buffer [new_buffer "clock_split_${split_nets}_[expr {$first / $max_fanout}]" $x $y]
    foreach load $group {
      $load disconnect
      $load connect [[$buffer findITerm X] getNet]
    }
    [$buffer findITerm A] connect $net
  }
  incr split_nets
}
puts "clock nets split to the fanout limit: $split_nets"
detailed_placement -max_displacement $legalise_reach

# MACRO NEIGHBOURS
# Registers wired straight to a macro port's data pins, taken before hold repair puts buffers between them.
set facing_of {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach clock_pin {A_CLK B_CLK} {
    set clock_term [$inst findITerm $clock_pin]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} continue
    set side [string index $clock_pin 0]
    set facing {}
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![string match ${side}_* $pin_name] || [string match *CLK $pin_name] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![string match sg13g2_sdf* [[$other_inst getMaster] getName]]} continue
        dict set facing [$other_inst getName] 1
      }
    }
    dict set facing_of "[$inst getName]/$clock_pin" [dict keys $facing]
  }
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean register arrival once the tree is built, so the SDC is read again.
read_sdc $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_stage {file title} {
  set handle [open $file a]
  puts $handle "== $title"
  foreach corner {slow fast} {
    foreach clock {rx_clk sys_clk pclk} {
      # A path end lives only until the next search, so its slack is read at once.
      set slacks {}
      foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -path_group $clock -scenes $corner -group_path_count 1]
        lappend slacks [expr {[llength $ends] ? [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "none"}]
      }
      puts $handle [format "%-5s %-8s setup %8s  hold %8s" $corner $clock {*}$slacks]
    }
    puts $handle [format "%-5s total negative slack %.3f ns, worst %.3f ns, worst hold %.3f ns" $corner \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
  close $handle
}
file delete $reports/cts_timing.txt
report_stage $reports/cts_timing.txt "after the tree"

# TIMING REPAIR
# Scan inputs have unconditional hold checks, so the functional constraints also repair the shift paths.
# repair_design leaves a net under case analysis as it is, and test_mode is held at 0 here, so test enable nets
# over the slew limit stay as they are until the ECO, which frees test_mode (run clock-gate-copies: 15 pins up to
# 5.47 ns on this stage's report). Freeing it here as well repaired them, but global routing's repair then
# stopped with GRT-0228 on that netlist.
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns $setup_repair_tns -max_iterations $setup_repair_iterations
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 20
# Hold repair can drop a buffer over a macro, beyond the default search window of the legalizer.
detailed_placement -max_displacement {2000 400}
check_placement -verbose
estimate_parasitics -placement
report_stage $reports/cts_timing.txt "after repair"

# TREE REPORT
# Skew and latency are taken over register clock pins from the latencies that the signoff SDC procedures compute, at
# each corner. Macro clock pins are compared with the registers wired straight to their data pins.
set tree [open $reports/cts_tree.txt w]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock pins} $latencies {
  foreach corner {slow fast} {
    set values {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} { lappend values [dict get $corners $corner] }
    }
    if {![llength $values]} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $tree [format "%-8s %-5s sinks %6d  latency min %.3f mean %.3f max %.3f ns  skew %.3f ns" $clock $corner \
      [llength $values] [sta::time_sta_ui $low] [sta::time_sta_ui $mean] [sta::time_sta_ui $high] \
      [sta::time_sta_ui [expr {$high - $low}]]]
  }
}

proc register_arrival {pin_name corner} {
  set pin [get_pins $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $found {
    if {[dict exists $corners $corner]} { return [dict get $corners $corner] }
  }
  return ""
}
dict for {macro_pin registers} $facing_of {
  set macro_arrival [register_arrival $macro_pin slow]
  set arrivals {}
  foreach name $registers {
    set arrival [register_arrival "$name/CLK" slow]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  if {$macro_arrival eq "" || ![llength $arrivals]} {
    puts $tree "$macro_pin: no facing registers found"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $tree [format "%s slow: macro %.3f ns, %d facing registers mean %.3f ns, macro minus registers %.3f ns" \
    $macro_pin [sta::time_sta_ui $macro_arrival] [llength $arrivals] [sta::time_sta_ui $mean] \
    [sta::time_sta_ui [expr {$macro_arrival - $mean}]]]
}
foreach line $pad_report { puts $tree $line }
close $tree
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

write_db $stage_dir/cts.odb
