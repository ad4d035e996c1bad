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
# A violation left by detailed routing is repaired with jumpers, which need no free sites, and the touched
# nets are routed again.
# Jumpers make the router run its repair passes again over the whole block. While thousands of rule violations
# remain, those passes take hours and the jumpers can't be judged, so the repair then waits for a cleaner route.
# The router's own count: its report lists at most 10,000 violations of each type, so counting the report's
# lines read 32,761 where the router had 362,834 (run third-full-pass).
set drc_count [detailed_route_num_drvs]
set antenna_count [check_antennas -report_file $reports/route_antenna.rpt]
if {$antenna_count > 0 && $drc_count <= $antenna_repair_drc_limit} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10 -jumper_only
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
  set drc_count [detailed_route_num_drvs]
  set antenna_count [check_antennas -report_file $reports/route_antenna.rpt]
}

# FILL CELLS
filler_placement -prefix FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# REPORT
set handle [open $reports/route_summary.txt w]
puts $handle "routing rule violations $drc_count"
puts $handle "antenna violations $antenna_count"
if {$antenna_count > 0 && $drc_count > $antenna_repair_drc_limit} {
  puts $handle "antenna repair not run: $drc_count routing rule violations, above $antenna_repair_drc_limit"
}
close $handle
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt

write_db $stage_dir/route.odb
