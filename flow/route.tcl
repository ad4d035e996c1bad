source flow/settings.tcl
set_thread_count $::env(BACKEND_THREADS)
set stage_dir $::env(BACKEND_OUT)
set reports $stage_dir/reports

read_db $stage_dir/route_global.odb
set block [ord::get_db_block]
read_routed_views

# DETAILED ROUTING
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1

# ANTENNAS AFTER ROUTING
# The route's antenna violations are counted and reported here and repaired in the ECO stage, which puts diodes
# on them while the fill cells are out. Jumpers here were thrown away: the ECO destroys every signal wire and
# routes the block again from its guides, and the jumper round made the router run all its passes a second time
# (run pointer-cells: five passes to no violation, then the jumper round, at 4 threads). The router's own count
# of rule violations is used: its report lists at most 10,000 violations of each type, so counting the report's
# lines read 32,761 where the router had 362,834 (run third-full-pass).
set drc_count [detailed_route_num_drvs]
set antenna_count [check_antennas -report_file $reports/route_antenna.rpt]

# FILL CELLS
filler_placement -prefix FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# REPORT
set handle [open $reports/route_summary.txt w]
puts $handle "routing rule violations $drc_count"
puts $handle "antenna violations $antenna_count"
if {$antenna_count > 0} {
  puts $handle "antenna violations left to the ECO stage's diodes"
}
close $handle
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt

write_db $stage_dir/route.odb
