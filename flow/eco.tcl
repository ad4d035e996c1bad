source flow/settings.tcl
set_thread_count $::env(BACKEND_THREADS)
set stage_dir $::env(BACKEND_OUT)
set reports $stage_dir/reports

read_db $stage_dir/route.odb
set block [ord::get_db_block]
read_routed_views

# TEST BYPASS
# In shift, test_mode takes each reset pin past its synchroniser to the whole domain, under the same 9.645 ns
# bound as every asynchronous input, but the functional constraints hold test_mode at 0 and hide that path
# (shift recovery -2.64 ns on the sixth full pass). test_mode is freed here so that repair sees the reset pins'
# bypass. It is constant in every mode, so nothing is timed from it.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# FLOP SIZES
# The scan flops stay out of synthesis and placement, which would otherwise map plain registers to them, but
# here they may be resized to their stronger twins: on the final database of run sixth-pass-eco the worst setup
# path started at an sg13g2_sdfrbp_1 whose Q drove 0.23 pF at a 1.18 ns slew, which repair could only buffer.
unset_dont_use {sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Placement estimates go in first and the extraction over them, so that the nets that repair adds or changes
# are estimated from their pins. Without them the resizer timed those nets on wire load models (EST-0027), with
# no wire at all: on the sixth full pass it put 297 fanout buffers in, 272 of them the smallest, which then
# drove up to 0.66 pF of routed wire, and setup went from -1.71 to -6.40 ns.
proc read_extracted {} {
  estimate_parasitics -placement
  read_corner_spef $::stage_dir/eco.spef {slow fast}
}

proc extracted_timing {title} {
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  write_spef $::stage_dir/eco.spef
  read_extracted
  set handle [open $::reports/eco_timing.txt a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $handle [format "%-14s %-5s setup worst %.3f ns, total %.3f ns, hold worst %.3f ns" $title $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  close $handle
}

# TIMING OF THE ROUTE
file delete $reports/eco_timing.txt
extracted_timing "routed"

# REPAIR ON EXTRACTED PARASITICS
# Fill and decap cells give way to the new and resized cells, and decap comes back after legalisation, with one-
# and two-site fill cells for the remainder of each gap.
set cells_before [llength [$block getInsts]]
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# The route's antenna nets are counted. They get no diodes here, since every wire is routed again below and the
# new route has antenna nets of its own.
set antenna_before [check_antennas -report_file $reports/eco_antenna_route.rpt]
# Once the fill and decap cells are out, repair_design stops with EST-0104 (inconsistent parasitics) unless the
# estimates and the extraction are read again.
read_extracted
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# Setup repair runs in rounds while a round gains. On run pointer-channels-eco one call met 2,136 endpoints, most of
# them the test_mode bypass into reset pins (-3.346 ns at a RESET_B), and stopped at -0.498 ns after 1,400
# iterations with 67 left; the same call on that ECO's database (run second-eco) took its 238 endpoints from
# -1.278 ns to +0.020 ns in 354.
# The margins are those of this stage alone. Setup keeps 0.1 ns for the new route against the placement
# estimates of the nets that repair adds; hold keeps 0.04 ns, since the fast corner read -0.003 ns at finish on
# run rtl-mends with 0.02.
set eco_setup_margin 0.1
set eco_hold_margin 0.04
proc worst_setup {} {
  set worst 1e9
  foreach corner {slow fast} {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]])}]
  }
  return $worst
}
set setup_rounds {}
for {set round 1} {$round <= $eco_setup_rounds} {incr round} {
  set before [worst_setup]
  if {$before >= $eco_setup_margin} break
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $setup_repair_tns -max_iterations $setup_repair_iterations
  set after [worst_setup]
  lappend setup_rounds [format "setup repair round %d: %.3f ns to %.3f ns on the estimate" $round $before $after]
  puts [lindex $setup_rounds end]
  if {$after < $before + 0.005} break
}
# Hold repair on the route may need more buffers than the tree stage's limit. It stops with RSZ-0060 at its
# limit, and the stage goes on with what it inserted, so that the count and the slack left are reported.
set hold_first [catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 20} hold_message]
# Hold repair inserts the smallest buffers, and on run sixth-pass-eco chains of sg13g2_buf_1 drove pointer macro
# 2's data inputs at up to 1.83 ns against the macro's 0.60 ns limit, with nets that run round the macro; the
# stage's repair_design had run before them. It runs again on what hold repair left, and hold once more on the
# paths that its resizing sped up.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set hold_second [catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 20} hold_again]
set hold_stopped [expr {$hold_first || $hold_second}]
if {$hold_second} { set hold_message $hold_again }
# Cells that repair left as they were are locked while legalisation runs, so that only new and resized cells
# move and the clock tree and the placement that the route was timed on stay where they were.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} continue
  if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement $legalise_reach
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# TOUCHED NETS
# Nets on a new, resized or moved cell, counted for the summary. Global routing gives them new guides.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
puts "nets on changed cells: [dict size $touched]"

# WIRES AND GUIDES
# Every signal wire is destroyed and the whole block is routed again. The detailed router does not take back its
# own wires in a new session: it reads an extended point at an off-grid macro or port pin as a non-orthogonal
# wire and stops (DRT-1010, 3,033 nets of run fifth-full-pass). With those nets' wires destroyed as well, its
# first pass over the kept wires of the same route ended with 3.8 million violations, shorts and minimum areas
# on Metal2 to Metal5, where the route stage had ended with none.
# The global route is a new one of the whole block, as in the global route stage. On run rtl-mends the
# router's incremental mode, started on the route's guides in this session, ended with congestion (GRT-0115)
# where the global route stage had ended with no overflow. At finish a repair buffer's net then had 0.88 pF and
# a fanout tree net 1.24 pF, with a 5.66 ns slew at loads that had none over the limit after the route stage,
# and setup read -4.107 ns against +0.021 ns on the repair's estimate. The antenna round's own incremental route
# then marked guides congested, which the detailed router refused (DRT-0352).
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "wires destroyed: $destroyed"
global_route -congestion_iterations $global_route_iterations -allow_congestion \
  -congestion_report_file $reports/eco_congestion.rpt -verbose
# Diodes on the new global routes, with the global route stage's margin, so that the detailed route starts with
# few antenna nets.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
filler_placement -prefix DECAP_ECO_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DETAILED ROUTING
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
set drc_count [detailed_route_num_drvs]
set antenna_count [check_antennas -report_file $reports/eco_antenna.rpt]
# The routed block is kept before the antenna round, so that a round that stops still leaves a whole database.
write_db $stage_dir/eco_routed.odb

# Antennas left by the new route get diodes as well: jumpers mended none of the route stage's 1,230 nets on the
# sixth full pass. The fill and decap cells give way to them and come back before the router's repair passes.
# The round takes one iteration, since the router's wires are its source (GRT-0121). On run rtl-mends three
# iterations added jumpers, and the detailed router then refused the guides as congested (DRT-0352).
set antenna_round "not needed"
if {$antenna_count > 0 && $drc_count <= $antenna_repair_drc_limit} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  filler_placement -prefix DECAP_ECO_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  set congested_guides 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} { incr congested_guides }
    }
  }
  puts "guides marked congested before the antenna round's route: $congested_guides"
  if {[catch {detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $detail_route_iterations \
      -verbose 1} route_message]} {
    set antenna_round "stopped, the routed block before it kept: $route_message"
  } else {
    set antenna_round "routed"
    set drc_count [detailed_route_num_drvs]
    set antenna_count [check_antennas -report_file $reports/eco_antenna.rpt]
  }
}

# TIMING AFTER THE ECO
# The database is written before the extraction, which drops the router's patches. A stopped antenna round
# leaves the routed block from before it, which the finish stage times.
if {$antenna_round eq "routed" || $antenna_round eq "not needed"} {
  write_db $stage_dir/eco.odb
  extracted_timing "after the eco"
} else {
  file copy -force $stage_dir/eco_routed.odb $stage_dir/eco.odb
}
set handle [open $reports/eco_summary.txt w]
puts $handle "instances before $cells_before, after [llength [$block getInsts]]"
puts $handle "antenna violations on the route $antenna_before"
foreach line $setup_rounds { puts $handle $line }
puts $handle "nets on changed cells [dict size $touched], wires destroyed and routed again $destroyed"
puts $handle [expr {$hold_stopped ? "hold repair stopped: $hold_message" : "hold repair ended"}]
puts $handle "routing rule violations $drc_count"
puts $handle "antenna round $antenna_round"
if {[info exists congested_guides]} { puts $handle "guides marked congested before the antenna round's route $congested_guides" }
puts $handle "antenna violations $antenna_count"
close $handle
