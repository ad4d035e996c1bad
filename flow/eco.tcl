source flow/settings.tcl
source flow/repair.tcl
set_thread_count $::env(BACKEND_THREADS)
set stage_dir $::env(BACKEND_OUT)
set reports $stage_dir/reports

read_db $stage_dir/route.odb
set block [ord::get_db_block]
read_repair_views

# TIMING OF THE ROUTE
set spef $stage_dir/eco.spef
file delete $reports/eco_timing.txt
extracted_timing "routed" $spef $reports/eco_timing.txt

# REPAIR ON EXTRACTED PARASITICS
# Fill and decap cells give way to the new and resized cells, and decap comes back after legalisation, with one-
# and two-site fill cells for the remainder of each gap.
set cells_before [llength [$block getInsts]]
remove_fillers
set placed [placement_record $block]
# The route's antenna nets are counted. They get no diodes here, since every wire is routed again below and the
# new route has antenna nets of its own.
set antenna_before [check_antennas -report_file $reports/eco_antenna_route.rpt]
# Once the fill and decap cells are out, repair_design stops with EST-0104 (inconsistent parasitics) unless the
# estimates and the extraction are read again, and so does insert_buffer; after the clock sinks' buffers they are
# read once more.
read_extracted $spef
set far_sinks [buffer_far_clock_sinks $block 400.0 sg13g2_buf_4]
read_extracted $spef
# The margins are those of this stage alone. Setup keeps 0.1 ns for the new route against the placement
# estimates of the nets that repair adds; hold keeps 0.04 ns, since the fast corner read -0.003 ns at finish on
# run rtl-mends with 0.02.
set repair_lines [repair_routed 0.1 0.04]
legalise_changed $block $placed

# TOUCHED NETS
# Nets on a new, resized or moved cell, counted for the summary. Global routing gives them new guides.
set touched [changed_nets $block $placed]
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
  set route_message [route_round $reports/eco_drc.rpt $reports/eco_antenna.rpt]
  set antenna_round [expr {$route_message eq "" ? "routed" : \
    "stopped, the routed block before it kept: $route_message"}]
}

# TIMING AFTER THE NEW ROUTE
# The database is written before the extraction, which drops the router's patches. A stopped antenna round
# leaves the routed block from before it, which the post-route stage takes.
if {$antenna_round eq "routed" || $antenna_round eq "not needed"} {
  write_db $stage_dir/eco.odb
  extracted_timing "after the eco" $spef $reports/eco_timing.txt
} else {
  file copy -force $stage_dir/eco_routed.odb $stage_dir/eco.odb
}

set handle [open $reports/eco_summary.txt w]
puts $handle "instances before $cells_before, after [llength [$block getInsts]]"
puts $handle "antenna violations on the route $antenna_before"
puts $handle "clock sinks over 400 um from their driver, each given a buffer: $far_sinks"
foreach line $repair_lines { puts $handle $line }
puts $handle "nets on changed cells [dict size $touched], wires destroyed and routed again $destroyed"
puts $handle "routing rule violations $drc_count"
puts $handle "antenna round $antenna_round"
if {[info exists congested_guides]} { puts $handle "guides marked congested before the antenna round's route $congested_guides" }
puts $handle "antenna violations $antenna_count"
close $handle
