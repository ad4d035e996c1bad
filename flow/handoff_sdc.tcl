source flow/settings.tcl
source flow/handoff_settings.tcl
set mode $::env(HANDOFF_MODE)
set final $::env(BACKEND_OUT)
set handoff $::env(HANDOFF_OUT)

read_db $final/final.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HANDOFF_OUT)/rxfp_$corner_name($corner).spef
}

# CONSTRAINTS
# Both corners are loaded, as in the flow, so the register chosen for each clock's mean arrival is the one
# nearest the mean at both.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp -digits 4 $handoff/rxfp_$mode.sdc.body

# HEADER
# The clock arrivals are read from the timing graph, which the constraints have left out of date.
sta::worst_slack_cmd max
set handle [open $handoff/rxfp_$mode.sdc w]
puts $handle "# Written by flow/handoff_sdc.tcl from constraints/$mode.sdc on $final/final.odb with its SPEF."
puts $handle "# Port delays count from the clock arrival at the reference pin of each clock:"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  set times [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock]
  set shown [lmap corner {slow fast} { format "%s %.3f ns" $corner [sta::time_sta_ui [dict get $times $corner]] }]
  puts $handle "#   $clock at $label, [join $shown {, }]"
}
set body [open $handoff/rxfp_$mode.sdc.body]
puts -nonewline $handle [read $body]
close $body
close $handle
file delete $handoff/rxfp_$mode.sdc.body
