source flow/settings.tcl
source flow/repair.tcl
set_thread_count $::env(BACKEND_THREADS)
set stage_dir $::env(BACKEND_OUT)
set reports $stage_dir/reports

read_db $stage_dir/cts.odb
set block [ord::get_db_block]
read_routed_views

# GLOBAL ROUTING
# Metal1 carries the rails and the pins, so signals start on Metal2. The layer adjustments are settings, with
# the global routes that chose them. Clock nets get no non-default rule: with a double rule on the 243 nets
# between clock buffers that span over 400 um, the router disabled it net by net (GRT-0273) and ran another
# 30 extra iterations after each, 30 minutes a round, and on all 3,943 nets between clock buffers or onto
# clock gates it spent three rounds taking it off in the dense framer.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_clock_wire_models [list $min_clock_layer $max_routing_layer] {slow fast}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $global_route_iterations -allow_congestion \
  -congestion_report_file $reports/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_tns > $reports/route_global_timing.txt
report_wns >> $reports/route_global_timing.txt
report_worst_slack -min >> $reports/route_global_timing.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $reports/route_global_paths.txt
# Slew and capacitance were repaired at placement and after the tree. repair_design on global-route
# parasitics ran for over 45 minutes at 72,000 nets without a result, so only timing is repaired here (and the
# drivers over a limit below), and only above a floor. With the design's own layer
# capacitances the same placement reads about 0.5 ns worse here than on the kit's (-1.40 against -0.93 ns,
# runs layer-capacitance and pointer-cells). The ECO stage repairs the rest on extracted parasitics.
# Worst setup slack on global routes below which the stage does not repair timing. At -3.51 ns on the macro
# rows repair_timing spent 20 minutes in its first iteration, and at -17.7 ns on the first full pass it made
# no progress in 25. At -2.0 the stage would have left run b2-readout unrepaired at -2.449 ns even without its one
# slew-bound net, and the ECO then repaired 2,047 hold endpoints and setup in rounds on the routed block.
set global_repair_floor -3.0

# Legalisation of the cells that repair changed, a new global route and its timing, appended to the report.
proc route_changed {name} {
  detailed_placement -max_displacement $::legalise_reach
  global_route -congestion_iterations $::global_route_iterations -allow_congestion \
    -congestion_report_file $::reports/route_congestion_$name.rpt -verbose
  estimate_parasitics -global_routing
  report_tns >> $::reports/route_global_timing.txt
  report_wns >> $::reports/route_global_timing.txt
  report_worst_slack -min >> $::reports/route_global_timing.txt
}

# DRIVERS OVER THE LIMITS ON GLOBAL ROUTES
# A net that its global route lays longer than placement estimated can leave its driver far over the slew limit,
# and one such path decided whether the stage repaired: on run b2-readout a nand4_1 of the pointer macros' BIST
# compare drove 0.54 pF at a 9.65 ns slew, setup read -4.349 ns from that path alone, and the route was laid on
# unrepaired global routes (the next path, -2.449 ns, was the deskew reader's output). Such drivers get the next
# stronger cell of their family, or a buffer beside them, and the block is legalised and routed globally again
# before the slack is judged.
# The detailed placer is set up first: insert_buffer legalises each buffer through it, and after a global route
# in the same session with the placer not yet run it stopped on signal 8 (Opendp::pointOffMacro). The placement
# is legal since the tree stage, so nothing moves; the estimates are read again after it (EST-0104 otherwise).
# Between the swaps and the buffers the estimates are read on placement, since the global-route estimates
# left insert_buffer inconsistent there (EST-0104); the new global route below times the result.
detailed_placement -max_displacement $legalise_reach
estimate_parasitics -global_routing
set limit_lines [upsize_limit_drivers $block $reports/route_global_limits.txt {estimate_parasitics -placement}]
puts "drivers over a limit on global routes given a stronger cell or a buffer: [llength $limit_lines]"
foreach line $limit_lines { puts "  $line" }
if {[llength $limit_lines]} {
  route_changed limits
}
set global_wns [sta::worst_slack -max]
puts "worst setup slack on global routes $global_wns ns"
# The router's incremental mode is not used: on run rtl-mends it stopped in repair's first iteration with
# GRT-0229 (a vertical edge's usage of 65,533, an underflow), as it had with GRT-0228 when the tree stage freed
# test_mode. Repair works on the first global routes' parasitics, and the block is routed again after it.
# Hold is repaired on the global routes' parasitics written out and read back, so that a net that repair
# changes is timed on its placement estimate. On the global-route estimates repair updated them after each
# hold buffer by an incremental global route of the whole grid (RSZ makeHoldDelay into
# GlobalRouter::updateDirtyRoutes): 518 endpoints had not ended after 25 minutes on run rebuild-grt-limits'
# rerun, and 692 after 80 minutes before; the same repair on the written parasitics of one global route of the
# tree database took 20 s for 325 buffers. The new global route below times the result.
if {$global_route_repair && $global_wns > $global_repair_floor} {
  repair_timing -setup -setup_margin 0.05 -repair_tns $setup_repair_tns -max_iterations $setup_repair_iterations
  estimate_parasitics -global_routing -spef_file $stage_dir/route_global.spef
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/route_global_$corner.spef
  }
  repair_timing -hold -hold_margin 0.03 -max_buffer_percent 20
  route_changed repair
}

# Slew and capacitance on global-route parasitics, at the macro pins above all, where a net that goes round a
# macro shows first.
report_check_types -max_slew -max_capacitance -violators > $reports/route_global_electrical.txt

# ANTENNAS ON GLOBAL ROUTES
# Diodes go in here, where legalising them moves nothing else far, so that the route starts with few antenna
# nets (1,072 on the route of run pointer-channels, which the ECO then mended in two rounds of diodes and
# detailed routing, leaving 35). On the first full pass this legalisation stopped on repeaters that stood far
# over the macros (DPL-0036); since the macro rows every cell is legalised into a row before this stage. The
# margin is the ECO's second round's.
if {$global_antenna_repair} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  check_placement -verbose
}

# DECAP
# Every gap takes decap cells now, before detailed routing, so that Metal1 around them is routed clean. The
# filler stops on a gap that its cells can't fill exactly (DPL-0002), so the one- and two-site fill cells
# take the remainder of each gap.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# GUIDES OVER MACROS
# Over a macro only Metal5 is free, so a global route on Metal2 to Metal4 across a macro's interior is
# overflow. The detailed router leaves it as shorts to the macro's supply pins, its grid straps and its inner
# metal, which merged VDD with VSS on the fourth full pass (118 nets), so the stage stops when more than a few
# do. Those few are listed in reports/route_global_macros.txt for the detailed router and the ECO to judge.
set macro_crossing_limit 20
set margin [expr {round(8.0 * [$block getDbUnitsPerMicron])}]
set interiors {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend interiors [list [$inst getName] [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
    [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
}
set crossings {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni {Metal2 Metal3 Metal4}} continue
    set box [$guide getBox]
    foreach interior $interiors {
      lassign $interior name x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        dict lappend crossings $name [$net getName]
      }
    }
  }
}
set crossing_nets {}
dict for {name nets} $crossings {
  puts "$name: [llength [lsort -unique $nets]] nets routed across it on Metal2 to Metal4: [lsort -unique $nets]"
  lappend crossing_nets {*}$nets
}
set crossing_nets [lsort -unique $crossing_nets]
set handle [open $reports/route_global_macros.txt w]
puts $handle "nets routed across a macro on Metal2 to Metal4: [llength $crossing_nets]"
foreach net $crossing_nets { puts $handle $net }
close $handle
if {[llength $crossing_nets] > $macro_crossing_limit} {
  error "[llength $crossing_nets] nets cross macros on Metal2 to Metal4, more than $macro_crossing_limit"
}

# GLOBAL ROUTES
# Detailed routing starts from this database in a stage of its own.
write_db $stage_dir/route_global.odb
