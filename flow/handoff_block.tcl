source flow/settings.tcl
source flow/handoff_settings.tcl
set corner $::env(HANDOFF_CORNER)
set final $::env(BACKEND_OUT)

read_db $final/final.odb
foreach lib $corner_libs($corner) { read_liberty $lib }
read_spef $::env(HANDOFF_OUT)/rxfp_$corner_name($corner).spef
# The block is timed as its models were made: the top drives the clock pins.
set ::clock_tree_built 1
read_sdc_without_clock_drivers constraints/func.sdc
set_propagated_clock [all_clocks]
# A load set after the parasitics is timed wrongly until they are read again.
read_spef $::env(HANDOFF_OUT)/rxfp_$corner_name($corner).spef

write_port_slacks $::env(HANDOFF_TRIAL)/block_$corner.tsv
