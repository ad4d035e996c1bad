source flow/settings.tcl
set_thread_count $threads

read_db $out/pdn.odb
foreach lib $slow_libs { read_liberty $lib }
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL PLACEMENT
global_placement -density $place_density -pad_left 1 -pad_right 1

# REPAIR
# Every tie-high load gets its own tie cell. The single tie-low net feeds every unstitched scan input, so
# repair would build a buffer tree for 28,000 pins that stitching removes again. It is left untouched.
repair_tie_fanout sg13g2_tiehi/L_HI
set tie_low_cells [get_cells -quiet * -filter "ref_name == sg13g2_tielo"]
set tie_low_pins [get_pins -quiet -of_objects $tie_low_cells -filter "direction == output"]
if {[llength $tie_low_pins]} {
  set_dont_touch [get_nets -of_objects $tie_low_pins]
}
# scan_en reaches every flop and is held low in func. repair_design made no progress for over 15 minutes on
# this net, so its buffer tree is left to the scan step, which builds it together with the chains.
set_dont_touch [get_nets scan_en]
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AT SLOW_1P08V_125C
estimate_parasitics -placement
set reports $out/reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
check_setup -verbose > $reports/place_check_setup.txt
report_tns > $reports/place_timing.txt
report_wns >> $reports/place_timing.txt
foreach clock {rx_clk sys_clk pclk} {
  report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    >> $reports/place_timing.txt
  report_checks -path_delay min -path_group $clock -digits 3 >> $reports/place_timing.txt
}
report_checks -path_delay max -path_group asynchronous -group_path_count 3 -digits 3 >> $reports/place_timing.txt
report_design_area > $reports/place_area.txt

# CROSSINGS
# Every path between two clocks must end under a set_max_delay of the crossing groups. One that is timed as
# a plain synchronous path has lost its bound, usually because a register name missed the patterns.
set crossings [open $reports/place_crossings.txt w]
set uncovered 0
foreach from {rx_clk sys_clk pclk} {
  foreach to {rx_clk sys_clk pclk} {
    if {$from eq $to} continue
    set path_ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set bounded 0
    set worst ""
    foreach path_end $path_ends {
      if {[$path_end is_path_delay]} {
        incr bounded
        set slack [$path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      } else {
        incr uncovered
        puts $crossings "unbounded $from -> $to at [get_full_name [[$path_end path] pin]]"
      }
    }
    set worst [expr {$worst eq "" ? "none" : [sta::format_time $worst 3]}]
    puts $crossings "$from -> $to: [llength $path_ends] endpoints, $bounded bounded, worst slack $worst"
  }
}
close $crossings

write_db $out/place.odb

# GATES
if {$uncovered} {
  error "$uncovered clock crossings have no set_max_delay, see $reports/place_crossings.txt"
}
set handle [open $reports/place_check_setup.txt r]
set setup_findings [string trim [read $handle]]
close $handle
if {$setup_findings ne ""} {
  error "check_setup reports unconstrained or unclocked items, see $reports/place_check_setup.txt"
}
