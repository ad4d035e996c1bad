# Global routing of the repaired placement, before scan and the clock tree, to judge a floorplan or placement
# change. Nothing is written back: the report and the router's summary go to reports/.
source flow/settings.tcl
set_thread_count $threads
read_db $out/place.odb
read_placement_views
global_route -congestion_iterations $global_route_iterations -allow_congestion \
  -congestion_report_file $out/reports/place_congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns
report_tns
