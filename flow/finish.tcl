source flow/settings.tcl
set_thread_count $::env(BACKEND_THREADS)
set stage_dir $::env(BACKEND_OUT)
set reports $stage_dir/reports

read_db $stage_dir/postroute.odb
set block [ord::get_db_block]

# METAL FILL
# The platform's rules fill Metal1 to TopMetal2 in the database, so the fill reaches the DEF and the GDS.
density_fill -rules $platform/fill.json

# SUPPLY PINS
# The grid of an older database may still carry pins on every TopMetal2 strap.
source flow/supply_pins.tcl

# VIEWS
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v
write_verilog -include_pwr_gnd $stage_dir/final_power.v

# FINAL TIMING
# Parasitics come from the platform's extraction rules, one corner at a time to keep the views apart.
read_routed_views
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $stage_dir/final.spef
# extract_parasitics alone leaves the two corners without parasitics here: on the fourth pass's database this
# report then gave the timing of ideal wires (setup -0.365 ns), where the same database with its SPEF read gives
# -18.93 ns at the slow corner. The written SPEF is therefore read back into each corner before the reports.
read_corner_spef $stage_dir/final.spef {slow fast}
set handle [open $reports/finish_timing.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $handle [format "%-5s setup worst %.3f ns, total %.3f ns, hold worst %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish_electrical.txt
