source flow/settings.tcl
set_thread_count $threads

# READ
foreach lef $lef_files { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $out/synth.v
link_design rxfp
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
proc snap {value step} { expr {round(ceil($value / $step - 1e-9)) * $step} }
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [snap [expr {sqrt($core_area / $aspect)}] $row_height]
set core_width [snap [expr {$core_area / $core_height}] $site_width]
set margin_x [snap $core_margin $site_width]
set margin_y [snap $core_margin $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# The platform's tracks miss the cell grid. These follow the site width and the row pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACRO QUERIES
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  lsort -dictionary $found
}
set pointer_macros [macros_of $pointer_macro]
set deskew_macros [macros_of $deskew_macro]
if {[llength $pointer_macros] != 4 || [llength $deskew_macros] != 9} {
  error "expected 4 pointer and 9 deskew macros, found [llength $pointer_macros] and [llength $deskew_macros]"
}
set master [[ord::get_db] findMaster $pointer_macro]
set pointer_width [expr {double([$master getWidth]) / $dbu}]
set pointer_height [expr {double([$master getHeight]) / $dbu}]
set master [[ord::get_db] findMaster $deskew_macro]
set deskew_width [expr {double([$master getWidth]) / $dbu}]
set deskew_height [expr {double([$master getHeight]) / $dbu}]

# COLUMNS, WEST TO EAST
set array_width [expr {3 * $deskew_width + 2 * $bank_gap}]
set spare_width [expr {$core_width - $framer_width - $pointer_width - $macro_spacing - $array_width - $east_width}]
if {$spare_width < 0} {
  error "core width $core_width um leaves [format %.1f $spare_width] um for the west-to-east macro columns"
}
set pointer_x [snap [expr {$framer_width + 0.4 * $spare_width}] $site_width]
set array_x [snap [expr {$pointer_x + $pointer_width + $macro_spacing + 0.2 * $spare_width}] $site_width]

# BANK ROWS, SOUTH TO NORTH
# Bank 2 faces the south channel, bank 1 is mirrored to face bank 0 across the middle channel, and banks 1
# and 2 stand back to back.
set spare_height [expr {$core_height - 3 * $deskew_height - 2 * $pin_channel - $macro_spacing - $north_strip}]
if {$spare_height < 0} {
  error "core height $core_height um leaves [format %.1f $spare_height] um for the deskew banks and channels"
}
set south_channel [expr {$pin_channel + [lindex $channel_shares 0] * $spare_height}]
set middle_channel [expr {$pin_channel + [lindex $channel_shares 1] * $spare_height}]
set bank_y(2) [snap $south_channel $row_height]
set bank_y(1) [snap [expr {$bank_y(2) + $deskew_height + $macro_spacing}] $row_height]
set bank_y(0) [snap [expr {$bank_y(1) + $deskew_height + $middle_channel}] $row_height]
set bank_orientation(0) R0
set bank_orientation(1) MX
set bank_orientation(2) R0

# MACRO PLACEMENT
proc place_at {name x y orientation} {
  place_macro -macro_name $name -location [list [expr {$::margin_x + $x}] [expr {$::margin_y + $y}]] \
    -orientation $orientation
}
foreach name $deskew_macros index {0 1 2 3 4 5 6 7 8} {
  set bank [expr {$index / 3}]
  set x [snap [expr {$array_x + ($index % 3) * ($deskew_width + $bank_gap)}] $site_width]
  place_at $name $x $bank_y($bank) $bank_orientation($bank)
}

# The even pointer macros sit at the north end of the lane stack with their pins south, the odd ones at the
# south end mirrored, so every pointer macro faces the lane logic or the channel inside its end pair.
set top_y [expr {$bank_y(0) + $deskew_height}]
set pointer_y(0) [snap [expr {$top_y - $pointer_height}] $row_height]
set pointer_y(2) [expr {$pointer_y(0) - [snap [expr {$pointer_height + $pointer_channel}] $row_height]}]
set pointer_y(1) $bank_y(2)
set pointer_y(3) [expr {$pointer_y(1) + [snap [expr {$pointer_height + $pointer_channel}] $row_height]}]
foreach name $pointer_macros index {0 1 2 3} {
  place_at $name $pointer_x $pointer_y($index) [expr {$index % 2 ? "MX" : "R0"}]
}

# ROWS
# Row pieces shorter than a TopMetal1 strap pitch, in the gaps between the macros of a bank, are removed.
# No strap pair is sure to cross them, so their rails would float, and pdngen would try to repair them on
# the Metal5 layer, which runs parallel to the rails, and fail (PDN-0179).
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set removed_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < $min_row_length * $dbu} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
puts "removed $removed_rows short row pieces"

# Banks 1 and 2 stand back to back, macro_spacing apart. Cells placed in that gap can reach the channels only by
# wires over the banks: on the third full pass they were the ends of 60% of the nets that overflowed over a
# deskew macro, and 1,174 of them lay beyond the reach of a spare cluster. The rows there are cut over the
# array's width, and the gap is left to the router.
set gap_y0 [expr {round(($margin_y + $bank_y(2) + $deskew_height) * $dbu)}]
set gap_y1 [expr {round(($margin_y + $bank_y(1)) * $dbu)}]
set gap_x0 [expr {round(($margin_x + $array_x - $macro_halo) * $dbu)}]
set gap_x1 [expr {round(($margin_x + $array_x + $array_width + $macro_halo) * $dbu)}]
set gap_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $gap_y0 || [$box yMax] > $gap_y1} continue
  if {[$box xMax] <= $gap_x0 || [$box xMin] >= $gap_x1} continue
  set site [$row getSite]
  set site_dbu [$site getWidth]
  set pieces {}
  if {[$box xMin] < $gap_x0} {
    lappend pieces [$box xMin] [expr {([$box xMin] + ($gap_x0 - [$box xMin]) / $site_dbu * $site_dbu)}]
  }
  if {[$box xMax] > $gap_x1} {
    set start [expr {[$box xMin] + (($gap_x1 - [$box xMin] + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    lappend pieces $start [$box xMax]
  }
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set y [$box yMin]
  odb::dbRow_destroy $row
  incr gap_rows
  foreach {x0 x1} $pieces {
    if {$x1 - $x0 < $min_row_length * $dbu} continue
    odb::dbRow_create $block "${name}_$x0" $site $x0 $y $orient $direction [expr {($x1 - $x0) / $site_dbu}] $site_dbu
  }
}
puts "cut $gap_rows rows in the gap between banks 1 and 2"

# CHANNEL BLOCKAGES
# On the third full pass the middle and south channels overflowed in the rows in front of the east bank column,
# where the nets local to the channel meet those bound for the reader: the placer packs them to the same density
# as open rows. A partial blockage caps the cell density over the east end of both channels.
set channel_blockages 0
if {$channel_max_density < 100} {
  set x1 [expr {$margin_x + $array_x + $array_width}]
  set x0 [expr {$x1 - $channel_blockage_length}]
  foreach {y0 y1} [list $margin_y [expr {$margin_y + $bank_y(2)}] \
                        [expr {$margin_y + $bank_y(1) + $deskew_height}] [expr {$margin_y + $bank_y(0)}]] {
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setMaxDensity $channel_max_density
    incr channel_blockages
  }
}
puts "$channel_blockages channel blockages at $channel_max_density% density"

# PINS
set pin_names {}
foreach bterm [$block getBTerms] { lappend pin_names [$bterm getName] }
array set edge_of {west left east right north top south bottom}
foreach {side patterns} $pin_sides {
  set names {}
  foreach name $pin_names {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  set_io_pin_constraint -pin_names $names -region $edge_of($side):*
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# REPORT
set report [open $out/reports/floorplan.txt w]
puts $report [format "cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
puts $report [format "core %.2f x %.2f um = %.0f um2, utilization %.1f%%" $core_width $core_height \
  [expr {$core_width * $core_height}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "die %.2f x %.2f um" $die_width $die_height]
foreach inst [concat $pointer_macros $deskew_macros] {
  set box [[$block findInst $inst] getBBox]
  puts $report [format "%-40s %-3s %9.3f %9.3f %9.3f %9.3f" $inst [[$block findInst $inst] getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report

write_db $out/floorplan.odb
