source flow/settings.tcl
source flow/repair.tcl
set_thread_count $::env(BACKEND_THREADS)
set stage_dir $::env(BACKEND_OUT)
set reports $stage_dir/reports

# Signal nets with a wire path whose last point carries an extension. The detailed router wrote them (its end
# at an off-grid macro or port pin), and in a new session it reads such a path together with the next one as a
# single non-orthogonal wire (DRT-1010).
proc nets_with_extended_path_ends {block} {
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set last ""
    set hit 0
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set last $op
      } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || \
                  $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE || \
                  $op == $odb::dbWireDecoder_END_DECODE} {
        if {$last == $odb::dbWireDecoder_POINT_EXT} { set hit 1 }
        set last ""
        if {$op == $odb::dbWireDecoder_END_DECODE} break
      } else {
        set last ""
      }
    }
    if {$hit} { lappend found $net }
  }
  return $found
}

# Pins of every signal net, by net name. Repair swaps the pins of commutative gates and removes buffers without
# moving or resizing a cell, and a net whose pins changed so keeps a wire that misses one of them (DRT-0206, 24
# nets with a pin not visited on run b2-readout).
proc net_connections {block} {
  set connections {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# LOOPBACK TRUNK REPEATERS
# The loopback trunks' fanout trees (clock tree stage) hang a branch on a buffer up to 2 mm away: on run
# b2-postroute the east trunk's upper buffer at x 2,672 um drove the branch at x 4,477 um over 1,885 um, and the
# loopback output registers below that branch arrived up to 3.698 ns, 0.528 ns after rx_clk's mean, where the
# port registers' limit is 0.5 ns; the same trunk's other registers arrived from 2.90 ns. Each load of a loopback
# clock net that lies beyond the reach from its driver gets a repeater of its own halfway. Returns one line for
# each repeater.
proc repeat_far_trunk_loads {block pattern reach master} {
  set micron [$block getDbUnitsPerMicron]
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match $pattern [$net getName]]} continue
    set driver [net_driver $net]
    if {![llength $driver]} continue
    lassign $driver - driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {!$found || $distance <= $reach * $micron} continue
      lappend far [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName] \
        [expr {($driver_x + $x) / 2.0 / $micron}] [expr {($driver_y + $y) / 2.0 / $micron}] \
        [expr {double($distance) / $micron}]]
    }
  }
  set lines {}
  foreach load $far {
    lassign $load pin net x y distance
    insert_buffer -buffer_cell $master -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name loopback_repeater -net_name loopback_repeated
    lappend lines [format "repeater for %s on %s, %.0f um from its driver, at (%.0f, %.0f) um" $pin $net \
      $distance $x $y]
  }
  return $lines
}

# DETOURED NETS
# Nets that the detailed router laid far longer than their pins' spread, in this stage's route of the changed
# nets among kept wires or earlier: on run b2-rounds' second round 281 signal nets ran over twice the
# half-perimeter of their pins (times half the square root of the pin count when that is over 1) plus 100 um,
# among them an o21ai_1's net of 105 um laid in 828 um and a nand2b_2's of 769 um in 2,864 um, which then drove
# 0.18 pF at slews of 2.9 to 3.7 ns (setup -1.092 ns). Repair times such a net on its extraction until it changes
# one of its cells, and then on a placement estimate that has no detour, so it leaves them as they are. Returns
# the signal nets, clock nets aside, whose routed length is over that bound.
proc detoured_nets {block} {
  set micron [$block getDbUnitsPerMicron]
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL RESET SCAN}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] located x y
      if {$located} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] < 2} continue
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set bound [expr {2.0 * $spread * max(1.0, sqrt([llength $xs]) / 2.0) + 100.0 * $micron}]
    set length 0
    set last ""
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
        if {$last ne ""} {
          incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || \
                  $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set last ""
      }
    }
    if {$length > $bound} { lappend found $net }
  }
  return $found
}

# REPAIR ON THE ECO'S ROUTE, IN ROUNDS
# The ECO's repair is timed on the route stage's wires, and its new route lays every net again. On run
# b2-readout that left setup at -1.538 ns against +0.101 ns on the repair's estimate: a nand4_1 whose net the new
# route laid at 801 um (442 um before) drove it at a 3.16 ns slew. This stage repairs once more on the
# extraction of the ECO's route, and routes again only the nets of new, resized or moved cells. The nets that
# one round changes are timed on placement estimates and then laid longer by the route (setup -0.231 ns on the
# estimate and -0.449 ns routed, 44 slew misses, on run b2-postroute), so the stage runs in rounds, each in a
# session of its own on the database and extraction of the round before: POSTROUTE_INPUT and POSTROUTE_OUTPUT
# name them (eco, then one database a round), and each round's lines go to its own reports.
set input $::env(POSTROUTE_INPUT)
set output $::env(POSTROUTE_OUTPUT)
read_db $stage_dir/$input.odb
set block [ord::get_db_block]
read_repair_views
# SCAN ENABLE
# The functional constraints hold scan_en at 0, and the timer then checks no capacitance on its fanout tree: on
# run b2-postroute a buffer of that tree drove 857 fF in shift, against the 600 fF limit, and its SCE pins had
# slews up to 3.547 ns in every mode. scan_en is freed here so that repair sizes and buffers that tree. Its
# paths are timed in shift alone, at the tester's 40 ns period, so none is timed here.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set spef $stage_dir/$input.spef
file delete $reports/${output}_timing.txt

# The ECO's own extraction of its route is read, and no extraction runs here before the detailed route: the
# extractor drops the router's patches from the wires that the detailed router then reads back.
set cells_before [llength [$block getInsts]]
remove_fillers
# Estimates and extraction are read once the fill and decap cells are out (EST-0104 otherwise). Repair times the
# changed nets on placement estimates and every other net on the extraction. The global router holds no routes
# in this session until repair is over: with routes held, repair took its parasitics from them and stopped in
# its first iteration (GRT-0703: no segment that reaches a pin position).
read_extracted $spef
set handle [open $reports/${output}_timing.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $handle [format "%-14s %-5s setup worst %.3f ns, total %.3f ns, hold worst %.3f ns" "before repair" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $handle
set placed [placement_record $block]
set connected [net_connections $block]
set repeater_lines [repeat_far_trunk_loads $block loopback_* 1200.0 sg13g2_buf_16]
# Estimates and extraction are read again over the repeaters' nets (EST-0104 otherwise).
read_extracted $spef
set upsized [upsize_limit_drivers $block $reports/${output}_limits_before.txt [list read_extracted $spef]]
set detoured [detoured_nets $block]
read_extracted $spef
# Setup keeps 0.05 ns and hold 0.04 ns, since the other nets keep their wires.
set repair_lines [repair_routed 0.05 0.04]
legalise_changed $block $placed
set touched [changed_nets $block $placed]
set repinned 0
dict for {name pins} [net_connections $block] {
  if {[dict exists $touched $name]} continue
  if {[dict exists $connected $name] && [dict get $connected $name] eq $pins} continue
  dict set touched $name [$block findNet $name]
  incr repinned
}

# WIRES THAT THE DETAILED ROUTER MISREADS
# In a new session the detailed router reads a path that ends on an extended point (the router's own end at an
# off-grid macro or port pin) together with the next path as one non-orthogonal wire, and stops (DRT-1010, 56
# nets in the first post-route try on run b2-readout). A path that starts on such a point is read right. Those
# nets are routed again too.
set misread [nets_with_extended_path_ends $block]
foreach net [concat $misread $detoured] {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# The global router routes the nets that have no wire; the detailed router keeps the wires of the others.
global_route -congestion_iterations $global_route_iterations -allow_congestion \
  -congestion_report_file $reports/${output}_congestion.rpt -verbose
filler_placement -prefix DECAP_POST_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DETAILED ROUTING OF THE CHANGED NETS
set drc_count -
set antenna_count -
set route_message [route_round $reports/${output}_drc.rpt $reports/${output}_antenna.rpt]
if {$route_message ne ""} {
  error "the detailed route of the changed nets stopped: $route_message"
}
# The routed block is written for the round's antenna step (flow/postroute_antenna.tcl), which takes it in a
# session of its own: in this session, on run b2-rounds' second round, the antenna round's route stopped
# while reading its guides (DRT-0352, input route guides are congested, after 140 diodes on 44 nets), and the
# same round from the written database in a new session routed.
write_db $stage_dir/${output}_routed.odb

set handle [open $reports/${output}_summary.txt w]
puts $handle "input $input, output $output"
puts $handle "instances before $cells_before (fill cells included), after [llength [$block getInsts]]"
foreach line $repeater_lines { puts $handle $line }
puts $handle "drivers over a limit on the extraction given a stronger cell [llength $upsized]"
foreach line $upsized { puts $handle "  $line" }
puts $handle "detoured nets routed again [llength $detoured]"
foreach line $repair_lines { puts $handle $line }
puts $handle "nets on changed cells and nets with a path ending on an extended point [dict size $touched], routed again"
puts $handle "nets whose pins changed on cells that kept their place and master $repinned"
puts $handle "nets with a path ending on an extended point [llength $misread]"
puts $handle "routing rule violations $drc_count"
puts $handle "antenna violations $antenna_count"
close $handle
