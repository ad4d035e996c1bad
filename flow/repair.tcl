# Procedures that the ECO and post-route stages share, and the global route stage in part: the views and limits
# of repair on a routed block, timing on its extraction, the repair itself, legalisation of the cells that repair
# changed, and drivers over the slew or capacitance limit.

# The routed views with the test bypass timed, the stronger scan flops allowed, and the routing layers of the
# global route stage.
proc read_repair_views {} {
  read_routed_views
  # TEST BYPASS
  # In shift, test_mode takes each reset pin past its synchroniser to the whole domain, under the same 9.645 ns
  # bound as every asynchronous input, but the functional constraints hold test_mode at 0 and hide that path
  # (shift recovery -2.64 ns on the sixth full pass). test_mode is freed here so that repair sees the reset
  # pins' bypass. It is constant in every mode, so nothing is timed from it.
  unset_case_analysis [get_ports test_mode]
  set_false_path -from [get_ports test_mode]
  # FLOP SIZES
  # The scan flops stay out of synthesis and placement, which would otherwise map plain registers to them, but
  # here they may be resized to their stronger twins: on the final database of run sixth-pass-eco the worst
  # setup path started at an sg13g2_sdfrbp_1 whose Q drove 0.23 pF at a 1.18 ns slew, which repair could only
  # buffer.
  unset_dont_use {sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2}
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Placement estimates go in first and the extraction over them, so that the nets that repair adds or changes
# are estimated from their pins. Without them the resizer timed those nets on wire load models (EST-0027), with
# no wire at all: on the sixth full pass it put 297 fanout buffers in, 272 of them the smallest, which then
# drove up to 0.66 pF of routed wire, and setup went from -1.71 to -6.40 ns.
proc read_extracted {spef} {
  estimate_parasitics -placement
  read_corner_spef $spef {slow fast}
}

# Extraction of the routed block into the given SPEF, read back, and each corner's slack appended to a report.
proc extracted_timing {title spef report} {
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  write_spef $spef
  read_extracted $spef
  set handle [open $report a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $handle [format "%-14s %-5s setup worst %.3f ns, total %.3f ns, hold worst %.3f ns" $title $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  close $handle
}

proc worst_setup {} {
  set worst 1e9
  foreach corner {slow fast} {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]])}]
  }
  return $worst
}

# Master, place and orientation of every cell, by name.
proc placement_record {block} {
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $placed
}

# Slew and capacitance repair, setup repair in rounds while a round gains, and hold repair, with the given
# margins. Returns the summary lines. On run pointer-channels-eco one setup call met 2,136 endpoints, most of
# them the test_mode bypass into reset pins (-3.346 ns at a RESET_B), and stopped at -0.498 ns after 1,400
# iterations with 67 left; the same call on that ECO's database (run second-eco) took its 238 endpoints from
# -1.278 ns to +0.020 ns in 354.
proc repair_routed {setup_margin hold_margin} {
  set lines {}
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  for {set round 1} {$round <= $::eco_setup_rounds} {incr round} {
    set before [worst_setup]
    if {$before >= $setup_margin} break
    repair_timing -setup -setup_margin $setup_margin -repair_tns $::setup_repair_tns \
      -max_iterations $::setup_repair_iterations
    set after [worst_setup]
    lappend lines [format "setup repair round %d: %.3f ns to %.3f ns on the estimate" $round $before $after]
    puts [lindex $lines end]
    if {$after < $before + 0.005} break
  }
  # Hold repair on the route may need more buffers than the tree stage's limit. It stops with RSZ-0060 at its
  # limit, and the stage goes on with what it inserted, so that the count and the slack left are reported.
  set hold_first [catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20} hold_message]
  # Hold repair inserts the smallest buffers, and on run sixth-pass-eco chains of sg13g2_buf_1 drove pointer
  # macro 2's data inputs at up to 1.83 ns against the macro's 0.60 ns limit, with nets that run round the
  # macro; the stage's repair_design had run before them. It runs again on what hold repair left, and hold once
  # more on the paths that its resizing sped up.
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  set hold_second [catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20} hold_again]
  if {$hold_second} { set hold_message $hold_again }
  lappend lines [expr {$hold_first || $hold_second ? "hold repair stopped: $hold_message" : "hold repair ended"}]
  return $lines
}

# Cells that repair left as they were are locked while legalisation runs, so that only new and resized cells
# move and the clock tree and the placement that the route was timed on stay where they were.
proc legalise_changed {block placed} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} continue
    if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement $::legalise_reach
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Signal nets on a new, resized or moved cell, by name.
proc changed_nets {block placed} {
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  return $touched
}

# The output pin of a net's driving cell with its location, or an empty list for a net driven from a port or
# from a pin with no shape.
proc net_driver {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { return {} }
  lassign [$driver getAvgXY] found x y
  if {!$found} { return {} }
  return [list $driver $x $y]
}

# CLOCK SINKS FAR FROM THEIR DRIVER
# The tree builder hangs a few registers straight on an upper-level net, up to 1.2 mm from its buffer (35 sinks
# over 400 um on the tree of run b2-readout). At the end of such a wire the edge is slow: on run rtl-mends
# sign-off read 1,002.6 ps of clock slew against 150 ps at the typical corner at a register 1.05 mm from its
# driver. Each such sink gets a buffer of its own beside it, which the repair that follows times and the new
# route lays; the new nets are clock nets, as the one they leave. The tool appends a number to each name.
# Returns the number of buffers.
proc buffer_far_clock_sinks {block reach master} {
  set micron [$block getDbUnitsPerMicron]
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {![llength $driver]} continue
    lassign $driver - driver_x driver_y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set master_name [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_*df* $master_name] && ![string match sg13g2_dl* $master_name] && \
          [[[$iterm getInst] getMaster] getType] ne "BLOCK"} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach * $micron} {
        lappend far [list [$iterm getInst] [[$iterm getMTerm] getName] $x $y]
      }
    }
  }
  set count 0
  foreach sink $far {
    lassign $sink inst pin x y
    set pin_name "[$inst getName]/$pin"
    insert_buffer -buffer_cell $master -load_pins [get_pins $pin_name] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name far_sink -net_name far_sink_clock
    incr count
  }
  return $count
}

# A detailed route in this session of the nets that have no wires, after a round of changes. Returns an empty
# string when the router ends, with its rule violations and the antenna nets in ::drc_count and
# ::antenna_count, or the router's message when it stops.
proc route_round {drc_report antenna_report} {
  if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $::detail_route_iterations -verbose 1} \
      message]} {
    return $message
  }
  set ::drc_count [detailed_route_num_drvs]
  set ::antenna_count [check_antennas -report_file $antenna_report]
  return ""
}

# DRIVERS OVER THE LIMITS
# A driver whose net misses the slew or capacitance limit on the parasitics read is given the next stronger cell
# of its family, or a buffer beside it where the family has none. repair_design leaves such nets as they are
# once they are routed, since it times a net that it changes on a placement estimate (on run b2-rounds' second
# round it found 92 slew misses after hold repair and changed none of them), and on global routes it was not run
# at all. Clock nets, ports and macros are left out. refresh is the command that reads the stage's parasitics
# again. Returns one line for each cell changed.
proc upsize_limit_drivers {block report refresh} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set handle [open $report r]
  set text [read $handle]
  close $handle
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $cell]
      dict set drivers [$inst getName] [list $inst $net $cell]
    }
  }
  set lines {}
  set unswapped {}
  dict for {name found} $drivers {
    lassign $found inst net cell
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} continue
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [$master getName] -> family drive]} continue
    if {[string match sg13g2_sdf* $family] && $family ni {sg13g2_sdfrbp sg13g2_sdfrbpq}} continue
    if {[string match sg13g2_dl* $family] || [string match sg13g2_*lgcp* $family] || $family eq "sg13g2_dfrbp"} continue
    set swapped 0
    foreach stronger {2 4 8 16} {
      if {$stronger <= $drive} continue
      set candidate [[ord::get_db] findMaster ${family}_$stronger]
      if {$candidate eq "NULL"} continue
      # Through the timer, so that the timing read next sees the new cell.
      replace_cell $cell [$candidate getName]
      lappend lines "[$inst getName] [$master getName] to [$candidate getName]"
      set swapped 1
      break
    }
    if {!$swapped} { lappend unswapped [list $inst $net $master] }
  }
  # A swap leaves the wire estimates inconsistent for insert_buffer (EST-0104), so the caller's command reads
  # them again before the buffers.
  if {[llength $lines] && [llength $unswapped]} { {*}$refresh }
  foreach found $unswapped {
    lassign $found inst net master
    # No stronger cell in the family (the kit has nand4, o21ai and others in one drive only): a buffer beside
    # the driver takes its loads. On run b2-rounds' third round a nand4_1 and an o21ai_1 in pointer lane 4
    # drove 0.225 and 0.174 pF at slews of 3.98 and 3.08 ns (setup -1.605 ns).
    set output_iterm ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output_iterm $iterm }
    }
    if {$output_iterm eq "" || [llength [[$output_iterm getNet] getBTerms]]} continue
    # The loads are taken from the timer as pins, not by name: a name such as
    # u_ptr.g_lane[5].u_lane.head_active[7]_reg/D, read back as a pattern, found no pin, and insert_buffer with
    # no loads stopped the global route stage on signal 8 (RSZ-3015).
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {![llength $loads]} continue
    lassign [$output_iterm getAvgXY] located x y
    if {!$located} continue
    set micron [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name limit_buffer -net_name limit_buffered
    lappend lines "[$inst getName] [$master getName] given an sg13g2_buf_8 for its [llength $loads] loads"
  }
  return $lines
}
