source flow/settings.tcl
source flow/handoff_settings.tcl
set corner $::env(HANDOFF_CORNER)
set final $::env(BACKEND_OUT)
set handoff $::env(HANDOFF_OUT)

# One corner a session: with several loaded, write_timing_model gives the fast view the slow delays.
read_db $final/final.odb
foreach lib $corner_libs($corner) { read_liberty $lib }
read_spef $::env(HANDOFF_OUT)/rxfp_$corner_name($corner).spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc_without_clock_drivers constraints/func.sdc
set_propagated_clock [all_clocks]
# A load set after the parasitics is timed wrongly until they are read again.
read_spef $::env(HANDOFF_OUT)/rxfp_$corner_name($corner).spef

# MODEL
write_timing_model -library_name rxfp_$corner_name($corner) -cell_name rxfp $handoff/rxfp_$corner_name($corner).raw.lib
# Outputs timed after write_timing_model have lost their load until the parasitics are read again.
read_spef $::env(HANDOFF_OUT)/rxfp_$corner_name($corner).spef

# CLOCK ARRIVALS
# The early and late arrival at the reference pin of each clock in the hand-off SDC turn its budgets into
# figures at the block's pins, and the mean over the registers is what the budgets were meant to count from.
set handle [open $handoff/rxfp_func.sdc]
set text [read $handle]
close $handle
set references {}
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] [^\[]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin
}
sta::worst_slack_cmd max
set handle [open $handoff/rxfp_$corner_name($corner)_clocks.tsv w]
puts $handle "clock\treference_pin\tearly_ns\tlate_ns\tmean_register_ns"
foreach clock {rx_clk sys_clk pclk} {
  set pin [dict get $references $clock]
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set found [dict filter [::clock_arrival::edges $vertex rise $side] script {key time} {
      expr {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"}
    }]
    lappend times [format %.4f [sta::time_sta_ui [tcl::mathfunc::$side {*}[dict values $found]]]]
  }
  puts $handle [join [list $clock $pin {*}$times [format %.4f [mean_clock_arrival $clock]]] \t]
}
close $handle

# ARC TIMES
# write_timing_model leaves out the derates, so every arc is measured again on the block's own paths with them,
# and without them to be compared with the tool's figure. The sums are the tool's: a constraint from the input
# delay to each register against that register's clock latency and check margin, a clock-to-output delay from
# the clock pin, and an insertion delay over the register clock pins.
proc keep_time {name key value side} {
  upvar $name times
  if {![dict exists $times $key] || [tcl::mathfunc::$side $value [dict get $times $key]] != [dict get $times $key]} {
    dict set times $key $value
  }
}

proc arc_times {} {
  set times {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach {side check} {max setup min hold} {
        # A path end lives only until the next search, so its times are read at once.
        foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000000 \
          -endpoint_path_count 1] {
          set clock [$end target_clk]
          if {$clock eq "NULL"} continue
          set internal [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          set latency [$end target_clk_delay]
          set value [expr {$side eq "max" ? $internal - $latency + [$end margin] : $latency - $internal + [$end margin]}]
          set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
          keep_time times [list $check $name [get_name $clock] $edge $rf] [sta::time_sta_ui $value] max
        }
      }
    }
  }
  sta::worst_slack_cmd max
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      foreach {side kind} {max late min early} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] -> clock mark]} continue
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set value [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
          keep_time times [list $kind $name $clock $edge $rf] [sta::time_sta_ui $value] $side
        }
        $paths finish
      }
    }
  }
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach rf {rise fall} {
      foreach {side kind} {max late min early} {
        dict for {key value} [::clock_arrival::edges $vertex $rf $side] {
          lassign $key clock corner edge
          keep_time times [list $kind $clock $clock $edge $edge] [sta::time_sta_ui $value] $side
        }
      }
    }
  }
  return $times
}

set derated [arc_times]
unset_timing_derate
set underated [arc_times]
set handle [open $handoff/rxfp_$corner_name($corner)_arcs.tsv w]
puts $handle "kind\tpin\tclock\tedge\ttransition\tderated_ns\tunderated_ns"
if {[lsort [dict keys $derated]] ne [lsort [dict keys $underated]]} {
  error "the arcs timed with the derates and without them differ"
}
dict for {key value} $derated {
  puts $handle [join [list {*}$key [format %.5f $value] [format %.5f [dict get $underated $key]]] \t]
}
close $handle
