# NOT PART OF THE FLOW. A repair on the extraction of the ECO's route in a session of its own, kept as it ran on
# run b2-readout (commit 8a5f434, then as a make stage between eco and finish): its detailed route stopped on the
# kept wires (DRT-1010), so no database came of it, and the make rules no longer run it.
source flow/settings.tcl
source flow/repair.tcl
set_thread_count $::env(BACKEND_THREADS)
set stage_dir $::env(BACKEND_OUT)
set reports $stage_dir/reports

# REPAIR ON THE ECO'S ROUTE
# The ECO's repair is timed on the route stage's wires, and its new route lays every net again. On run
# rtl-mends that left setup at -2.134 ns at finish against +0.095 ns on the repair's estimate: nets of the worst
# paths came out at 0.55 to 0.87 pF behind drivers sized for less (17 capacitance misses, the worst 0.89 pF), and
# a loopback clock stage ran 0.65 ns slower at the fast corner than its sibling, so that scan paths under it that
# hold repair had mended missed hold by 0.340 ns. This stage repairs once more on the extraction of that route
# and routes only the nets of new, resized or moved cells. It runs in a session of its own: in the ECO's
# session, after its detailed routes, OpenROAD stopped on signal 11 between legalisation and the global
# router's incremental update (run b2-readout).
read_db $stage_dir/eco.odb
set block [ord::get_db_block]
read_repair_views
set spef $stage_dir/postroute.spef
file delete $reports/postroute_timing.txt
extracted_timing "after the eco" $spef $reports/postroute_timing.txt

set cells_before [llength [$block getInsts]]
remove_fillers
# Repair times the changed nets on placement estimates and every other net on the extraction. With the global
# router holding routes in this session, repair takes its parasitics from them instead, and it stopped in its
# first iteration (GRT-0703: no segment that reaches a pin position) on run b2-readout, both with the router
# started on the database's guides and after a global_route call at the start of the session.
# Estimates and extraction are read again once the fill and decap cells are out (EST-0104 otherwise).
read_extracted $spef
set placed [placement_record $block]
# Setup keeps 0.05 ns and hold 0.04 ns, since the other nets keep their wires.
set repair_lines [repair_routed 0.05 0.04]
legalise_changed $block $placed
set touched [changed_nets $block $placed]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# A global route of the whole block gives the changed nets their guides; the detailed router keeps the wires of
# the others.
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
# The database is written before the extraction, which drops the router's patches.
write_db $stage_dir/postroute.odb
extracted_timing "after repair" $spef $reports/postroute_timing.txt

set handle [open $reports/postroute_summary.txt w]
puts $handle "instances before $cells_before (fill cells included), after [llength [$block getInsts]]"
foreach line $repair_lines { puts $handle $line }
puts $handle "nets on changed cells [dict size $touched], routed again"
puts $handle "routing rule violations $drc_count"
puts $handle "antenna violations $antenna_count"
close $handle
