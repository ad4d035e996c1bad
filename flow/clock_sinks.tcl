# CLOCK SINKS
# One line per register clock pin of the clock-tree stage's database: the clock, the pin, its latency at the
# slow corner (the same latencies as the tree report), its place, and the clock gate above it, if any. The
# gate is the first cell up the clock net that is not a buffer or an inverter. flow/clock_sinks.py sums it.
source flow/settings.tcl
set_thread_count $::env(BACKEND_THREADS)
set stage_dir $::env(BACKEND_OUT)

read_db $stage_dir/cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
define_corners slow
foreach lib $slow_libs { read_liberty -corner slow $lib }
read_wire_models {slow}
# Latencies are wanted with placement parasitics in place before the SDC computes its port budgets.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc gate_above {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$net ne "NULL" && $level < 64} {incr level} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set out [open $stage_dir/reports/clock_sinks.tsv w]
puts $out "clock\tpin\tlatency_ns\tx_um\ty_um\tgate"
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    if {![dict exists $corners slow]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_name [$pin port]]]
    lassign [$inst getLocation] x y
    set gate [gate_above $iterm]
    if {$gate eq ""} { set gate "-" }
    puts $out [format "%s\t%s\t%.4f\t%.1f\t%.1f\t%s" $clock [get_full_name $pin] \
      [sta::time_sta_ui [dict get $corners slow]] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [string map {\\ ""} $gate]]
  }
}
close $out
