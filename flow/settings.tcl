# PLATFORM
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set pointer_macro RM_IHPSG13_1P_64x64_c2_bm_bist
set deskew_macro RM_IHPSG13_2P_1024x32_c2_bm_bist
set lef_files [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $sram_dir/lef/$pointer_macro.lef \
  $sram_dir/lef/$deskew_macro.lef]
set slow_libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${pointer_macro}_slow_1p08V_125C.lib \
  $sram_dir/lib/${deskew_macro}_slow_1p08V_125C.lib]
# The kit ships the SRAMs' fast view at -55 C only. It stands in for -40 C.
set fast_libs [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${pointer_macro}_fast_1p32V_m55C.lib \
  $sram_dir/lib/${deskew_macro}_fast_1p32V_m55C.lib]
set out $::env(FLOW_OUT)
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# FLOORPLAN
set core_size {4533.12 2271.78}       ;# the outline of the frozen RTL at 54% utilization
set core_margin 17.5                  ;# room for the core ring outside the rows
set site_width 0.48
set row_height 3.78
set pin_channel 150.0                 ;# least channel in front of a macro pin edge
set macro_spacing 40.0                ;# least gap between macros, or between a macro and the core edge
set pointer_channel 150.0             ;# between the two pointer macros at each end of the west column
set min_passage 60.0                  ;# least passage east of a pointer pair
set band_height 1200.0                ;# least height of the central band between the north and south macro rows
set macro_halo 10.0
set min_row_length 82.0               ;# a TopMetal1 strap pitch and width, so that every row piece meets a VDD and a VSS strap

# PINS
set pin_sides {
  west  {rx_*}
  east  {gfp_* lb_* sys_clk sys_rst_n}
  north {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr irq}
  south {test_mode scan_* mbist_*}
}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# POWER GRID
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set topmetal1_strap_width 6.0
set topmetal2_strap_width 6.0
set rail_via_columns 5                ;# cuts across a rail-to-TopMetal1 stack, as under a 2.2 um strap
set top_strap_pitch 75.6
set core_strap_width 1.0              ;# Metal5, midway between two rails
set macro_strap_width 2.0
set macro_strap_pitch 15.0
set feed_points 5                     ;# per rail on each of the north and south ring segments

# PLACEMENT AND ROUTING
set min_routing_layer Metal2
set max_routing_layer Metal5
set min_clock_layer Metal4              ;# clock nets on Metal4 and Metal5, a third of the resistance of Metal2
set gate_group_sinks 64                ;# registers under one clock gate copy at most
set gate_group_reach 600.0             ;# um, width plus height of one clock gate copy's registers
# Clock buffers along a long wire, in the tree and the loopback trunks. At 200 um (250 in the trunks) the
# rx_clk path from its pin to a west register passed 19 sg13g2_buf_16, most of them repeaters driving one
# load; at 600 um the mean insertion fell from 4.19 to 3.23 ns (rx_clk) and from 3.52 to 2.85 ns (sys_clk),
# with clock gates split (run clock-gate-copies).
set clock_buffer_distance 600.0
# Share of each layer's tracks that global routing leaves to pin access and detailed routing. At 0.05 on every
# layer the fourth full pass overflowed by only 1,262, but the detailed router's first pass left 336,973
# violations, nine tenths of them Metal2 and Metal3 shorts: the global routes promised tracks that pin access
# takes. With 0.5 on Metal3, the macro rows overflowed by 235 at global routing (run fifth-full-pass), 189 of it
# on Metal5 in the reader's east end, with Metal3 72% used against 43% on Metal4: horizontal tracks were the
# scarce ones, the worst paths' nets ran at 2 to 5 times their half-perimeter, and routed clock nets at up to
# 1.9 times theirs, which put 0.4 to 1.1 ns into single clock stages. Metal3 now keeps 70% of its tracks.
set layer_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15}
# The router's extra iterations against overflow, each about a minute at this size. On the placement of run
# floorplan-channels, 5 left 1,144 and 30 left none, in 30 minutes on 4 threads.
set global_route_iterations 30
set global_route_repair 1              ;# timing repair on global routes
set global_antenna_repair 1            ;# diodes on global routes
# The router's last pass, counted from 0. With only its first pass the fourth full pass kept 336,973
# violations; 64, the router's default, lets its repair passes run until none is left.
set detail_route_iterations 64
set antenna_repair_drc_limit 1000     ;# ECO antenna diodes only once its route has at most this many rule violations
set place_density 0.60
set place_timing_driven 0              ;# the placer also weights the nets of the worst paths
set max_fanout 8                       ;# the Liberty limit, also for tie cells and fanout trees
# Percent below the Liberty limit of 2.5 ns, so 1.5 ns. At 60 (1.0 ns) repair_design put 13,911 repeaters on
# long wires, 40% of the cell area in the middle channel's east end; 40 put 7,861 (run floorplan-channels).
set slew_margin 40
set cap_margin 20
set legalise_reach {1000 500}          ;# um in x and y
set setup_repair_tns 100               ;# every violating endpoint: with thousands of them the first full runs took over 20 minutes, so only the worst was repaired then
set setup_repair_iterations 600        ;# WNS stopped improving after about 650 on the first full run
set eco_setup_rounds 3                 ;# the ECO repeats setup repair while a round gains, at most this often
set timing_corner slow_1p08V_125C

# INTERCONNECT CORNERS
# Sign-off times the slow corner on maximum RC and the fast corner on minimum RC: the extraction with its
# capacitance scaled by 1.12 and 0.88 (the C_UNIT of each corner's SPEF), resistance as extracted. The flow had
# timed both corners on the nominal extraction and on the platform's nominal wire models, and so read the final
# database of run sixth-pass-eco at -0.645 ns where sign-off read -1.402 ns: the worst path's nets carry 11% more
# capacitance there, and its slews of about 1 ns grow with it. Every wire estimate and every read of an
# extraction now takes its corner's scale; with one corner loaded, that corner is the slow one.
set rc_scale {slow 1.12 fast 0.88}

# LAYER CAPACITANCE
# The kit's layer capacitances come from small designs. Fitted to this design's own extraction by least squares
# (scripts/fit_layer_capacitance.py, make layer-capacitance), each net's extracted capacitance against its
# routed length on each layer (159,226 nets of the detailed route of run pointer-channels), Metal5 carries
# 0.203 fF/um against the kit's 0.086 and Metal2 0.119 against 0.169; Metal3 and Metal4 agree with the kit within
# 5%. The final databases of runs pointer-channels (after its ECO) and sixth-pass-eco, the latter on the earlier
# pointer floorplan, give each layer within 0.008 fF/um of these. On the kit's figures the global-route estimate
# of the 20 worst routed paths' nets was a median 0.69 of their extracted capacitance, and the kit's Metal5
# figure is 0.42 of the fitted one. Vias carry about 0.19 fF each there, which the estimates leave out. In pF/um,
# replacing the kit's figure for those layers before each corner's scale.
set layer_capacitance {Metal2 1.19e-04 Metal3 1.87e-04 Metal4 1.59e-04 Metal5 2.03e-04}

# The platform's wire models, each -capacitance scaled for each corner named (none: the one loaded, as slow), and
# each routing layer's capacitance that of the design.
proc read_wire_models {{corners {}}} {
  set ::rc_corners $corners
  rename ::set_layer_rc ::kit_set_layer_rc
  rename ::set_wire_rc ::kit_set_wire_rc
  proc ::set_layer_rc {args} { corner_rc kit_set_layer_rc $args }
  proc ::set_wire_rc {args} { corner_rc kit_set_wire_rc $args }
  try {
    source $::platform/setRC.tcl
  } finally {
    rename ::set_layer_rc {}
    rename ::set_wire_rc {}
    rename ::kit_set_layer_rc ::set_layer_rc
    rename ::kit_set_wire_rc ::set_wire_rc
  }
}

proc corner_rc {command arguments} {
  set layer_at [lsearch -exact $arguments -layer]
  set at [lsearch -exact $arguments -capacitance]
  if {$layer_at >= 0 && $at >= 0 && [dict exists $::layer_capacitance [lindex $arguments $layer_at+1]]} {
    lset arguments $at+1 [dict get $::layer_capacitance [lindex $arguments $layer_at+1]]
  }
  foreach corner [expr {[llength $::rc_corners] ? $::rc_corners : {slow}}] {
    set scaled $arguments
    set at [lsearch -exact $scaled -capacitance]
    if {$at >= 0} {
      incr at
      lset scaled $at [expr {[lindex $scaled $at] * [dict get $::rc_scale $corner]}]
    }
    if {[llength $::rc_corners]} { lappend scaled -corner $corner }
    $command {*}$scaled
  }
}

# Clock wires estimated on the given layers (the kit's figures for them, averaged), with each corner's scale.
proc read_clock_wire_models {layers corners} {
  set_wire_rc -clock -layers $layers
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    # Ohm and farad per metre into the command's kilo-ohm and picofarad per micrometre.
    set resistance [expr {[est::wire_clk_resistance $scene] * 1e-9}]
    set capacitance [expr {[est::wire_clk_capacitance $scene] * 1e6 * [dict get $::rc_scale $corner]}]
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance -corner $corner
  }
}

# A copy of a nominal extraction with the corner's capacitance unit, as sign-off writes each corner's SPEF.
proc write_corner_spef {spef corner copy} {
  set scale [dict get $::rc_scale $corner]
  exec sed -e "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $spef > $copy
  if {![string match "*\n*C_UNIT $scale PF\n*" [exec head -c 65536 $copy]]} {
    error "$spef has no nominal C_UNIT line to scale"
  }
  return $copy
}

# A nominal extraction read into each loaded corner (none: the one loaded, as slow) with the corner's
# capacitance unit. The scaled copies stand beside the SPEF.
proc read_corner_spef {spef {corners {}}} {
  foreach corner [expr {[llength $corners] ? $corners : {slow}}] {
    set copy [write_corner_spef $spef $corner [file rootname $spef].$corner.spef]
    if {[llength $corners]} {
      read_spef -corner $corner $copy
    } else {
      read_spef $copy
    }
  }
}

# The slow corner's views, the functional SDC, the platform's wire models and the routing layers, as the
# placement stages and the placement's global routing read them.
proc read_placement_views {} {
  foreach lib $::slow_libs { read_liberty $lib }
  read_sdc constraints/func.sdc
  read_wire_models
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Both corners, the mode's SDC with propagated clocks, and the platform's wire models, as the stages after the
# clock tree read them.
proc read_routed_views {} {
  define_corners slow fast
  foreach lib $::slow_libs { read_liberty -corner slow $lib }
  foreach lib $::fast_libs { read_liberty -corner fast $lib }
  set ::clock_tree_built 1
  read_sdc $::env(BACKEND_SDC)
  set_propagated_clock [all_clocks]
  read_wire_models {slow fast}
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*}
}
