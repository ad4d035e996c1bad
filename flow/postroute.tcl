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

# REPAIR ON THE ECO'S ROUTE
# The ECO's repair is timed on the route stage's wires, and its new route lays every net again. On run
# b2-readout that left setup at -1.538 ns against +0.101 ns on the repair's estimate: a nand4_1 whose net the new
# route laid at 801 um (442 um before) drove it at a 3.16 ns slew. This stage repairs once more on the
# extraction of the ECO's route, and routes again only the nets of new, resized or moved cells.
read_db $stage_dir/eco.odb
set block [ord::get_db_block]
read_repair_views
set spef $stage_dir/eco.spef
file delete $reports/postroute_timing.txt

# The ECO's own extraction of its route is read, and no extraction runs here before the detailed route: the
# extractor drops the router's patches from the wires that the detailed router then reads back.
set cells_before [llength [$block getInsts]]
remove_fillers
# Estimates and extraction are read once the fill and decap cells are out (EST-0104 otherwise). Repair times the
# changed nets on placement estimates and every other net on the extraction. The global router holds no routes
# in this session until repair is over: with routes held, repair took its parasitics from them and stopped in
# its first iteration (GRT-0703: no segment that reaches a pin position).
read_extracted $spef
set handle [open $reports/postroute_timing.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $handle [format "%-14s %-5s setup worst %.3f ns, total %.3f ns, hold worst %.3f ns" "after the eco" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $handle
set placed [placement_record $block]
set connected [net_connections $block]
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
foreach net $misread {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# The global router routes the nets that have no wire; the detailed router keeps the wires of the others.
global_route -congestion_iterations $global_route_iterations -allow_congestion \
  -congestion_report_file $reports/postroute_congestion.rpt -verbose
filler_placement -prefix DECAP_POST_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DETAILED ROUTING OF THE CHANGED NETS
set drc_count -
set antenna_count -
set route_message [route_round $reports/postroute_drc.rpt $reports/postroute_antenna.rpt]
if {$route_message ne ""} {
  error "the detailed route of the changed nets stopped: $route_message"
}
# Antenna nets on the new wires get diodes and one more route in this session, as in the ECO's antenna round.
set antenna_round "not needed"
if {$antenna_count > 0 && $drc_count <= $antenna_repair_drc_limit} {
  write_db $stage_dir/postroute_routed.odb
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  filler_placement -prefix DECAP_POST_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  set route_message [route_round $reports/postroute_drc.rpt $reports/postroute_antenna.rpt]
  set antenna_round [expr {$route_message eq "" ? "routed" : "stopped: $route_message"}]
  if {$route_message ne ""} {
    error "the antenna round's route stopped: $route_message"
  }
}
# The database is written before the extraction, which drops the router's patches.
write_db $stage_dir/postroute.odb
extracted_timing "after repair" $stage_dir/postroute.spef $reports/postroute_timing.txt

set handle [open $reports/postroute_summary.txt w]
puts $handle "instances before $cells_before (fill cells included), after [llength [$block getInsts]]"
foreach line $repair_lines { puts $handle $line }
puts $handle "nets on changed cells and nets with a path ending on an extended point [dict size $touched], routed again"
puts $handle "nets whose pins changed on cells that kept their place and master $repinned"
puts $handle "nets with a path ending on an extended point [llength $misread]"
puts $handle "routing rule violations $drc_count"
puts $handle "antenna round $antenna_round"
puts $handle "antenna violations $antenna_count"
close $handle
