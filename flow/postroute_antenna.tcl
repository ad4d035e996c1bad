source flow/settings.tcl
source flow/repair.tcl
set_thread_count $::env(BACKEND_THREADS)
set stage_dir $::env(BACKEND_OUT)
set reports $stage_dir/reports

# ANTENNA STEP OF A POST-ROUTE ROUND
# The round's routed block (flow/postroute.tcl) is read in a session of its own. Antenna nets on it get diodes,
# with the global route stage's margin and one iteration, since the router's wires are their source
# (GRT-0121), and one more detailed route; the block is then written and extracted, and the round's timing
# report gets the extraction's slack.
set output $::env(POSTROUTE_OUTPUT)
read_db $stage_dir/${output}_routed.odb
set block [ord::get_db_block]
read_repair_views
# As in the round itself: scan_en free, its paths timed in shift alone.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set antenna_before [check_antennas -report_file $reports/${output}_antenna_routed.rpt]
set drc_count -
set antenna_count $antenna_before
set antenna_round "not needed"
if {$antenna_before > 0} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  filler_placement -prefix DECAP_POST_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  set route_message [route_round $reports/${output}_drc.rpt $reports/${output}_antenna.rpt]
  if {$route_message ne ""} {
    error "the antenna step's route stopped: $route_message"
  }
  set antenna_round "routed"
}

# The database is written before the extraction, which drops the router's patches.
write_db $stage_dir/$output.odb
extracted_timing "after repair" $stage_dir/$output.spef $reports/${output}_timing.txt

set handle [open $reports/${output}_summary.txt a]
puts $handle "antenna nets on the routed block $antenna_before"
puts $handle "antenna step $antenna_round"
puts $handle "routing rule violations after the antenna step $drc_count"
puts $handle "antenna violations after the antenna step $antenna_count"
close $handle
