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
proc snap_down {value step} { expr {round(floor($value / $step + 1e-9)) * $step} }
# The outline was frozen with the RTL, at 54% of the netlist of that time. Synthesis that keeps every register
# of the RTL has 142 flops more, and the derived outline would grow past the die area that the specification
# allows, so the core keeps the frozen size.
lassign $core_size core_width core_height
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

# MACRO ROWS
# The macros stand in a north and a south row, with every pin edge facing the central band or a pointer channel,
# so that no connection between the units has to cross a macro: over a macro only Metal5 is free, and it runs
# west to east. The pointer pairs take the west end of both rows, the framer lies between them at the rx_* pins,
# and the deskew macros fill the rest, four in the north row and five in the south row. The north-east corner is
# left to the APB pins and the reader.
# The two macros of a pointer pair face each other across the pointer channel, so that the write word that both
# take reaches them there. With both pin edges facing south, each bit to the outer macro went round the 785 um
# inner one (run sixth-pass-eco). The nets leave through the passages at the channel's ends: east of the pair the
# passage is as wide as the row allows, up to the pointer channel. place_macro moves a macro by up to a site onto
# the tracks, so every gap gets a site more.
set gap [expr {$macro_spacing + $site_width}]
set pointer_x [snap $gap $site_width]
set pointer_y(0) [snap_down [expr {$core_height - $pointer_height}] 0.005]
set pointer_y(2) [snap_down [expr {$pointer_y(0) - $pointer_channel - $pointer_height}] 0.005]
set pointer_y(1) 0.0
set pointer_y(3) [snap [expr {$pointer_height + $pointer_channel}] 0.005]
set pair_height [expr {2 * $pointer_height + $pointer_channel}]
set pair_end [expr {$pointer_x + $pointer_width}]
set north_count 4
foreach {row count} [list north $north_count south [expr {9 - $north_count}]] {
  set room [expr {$core_width - $gap - $site_width - $pair_end - $count * $deskew_width - ($count - 1) * $gap}]
  set passage($row) [expr {min($pointer_channel, $room)}]
  if {$passage($row) < $min_passage} {
    error "core width $core_width um leaves a passage of [format %.1f $passage($row)] um east of the $row pointer pair"
  }
  set deskew_x0($row) [snap [expr {$pair_end + $passage($row)}] $site_width]
  set row_end($row) [expr {$deskew_x0($row) + $count * $deskew_width + ($count - 1) * $gap}]
}
if {$core_height - 2 * $deskew_height < $band_height} {
  error "core height $core_height um leaves [format %.1f [expr {$core_height - 2 * $deskew_height}]] um for the band"
}

# MACRO PLACEMENT
proc place_at {name x y orientation} {
  place_macro -macro_name $name -location [list [expr {$::margin_x + $x}] [expr {$::margin_y + $y}]] \
    -orientation $orientation
}
foreach name $deskew_macros index {0 1 2 3 4 5 6 7 8} {
  if {$index < $north_count} {
    set row north
    set column $index
    set y [snap_down [expr {$core_height - $deskew_height}] 0.005]
    set orientation R0
  } else {
    set row south
    set column [expr {$index - $north_count}]
    set y 0.0
    set orientation MX
  }
  set x [snap [expr {$deskew_x0($row) + $column * ($deskew_width + $gap)}] $site_width]
  place_at $name $x $y $orientation
}
foreach name $pointer_macros index {0 1 2 3} {
  place_at $name $pointer_x $pointer_y($index) [expr {$index in {1 2} ? "MX" : "R0"}]
}

# ROWS
# Row pieces shorter than a TopMetal1 strap pitch, in the gaps between the macros of a row, are removed.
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

# PINS
# Pins stay clear of the macro rows: the rx_* pins and the east pins face the band, the APB pins the free
# north-east corner, and the test pins the passage east of the south pointer pair.
set pin_names {}
foreach bterm [$block getBTerms] { lappend pin_names [$bterm getName] }
set band_low [expr {$margin_y + $pair_height + $macro_spacing}]
set band_high [expr {$margin_y + $core_height - $pair_height - $macro_spacing}]
set pin_regions [list \
  west  "left:$band_low-$band_high" \
  east  "right:[expr {$margin_y + $deskew_height + $macro_spacing}]-[expr {$margin_y + $core_height}]" \
  north "top:[expr {$margin_x + $row_end(north) + $macro_spacing}]-[expr {$margin_x + $core_width}]" \
  south "bottom:[expr {$margin_x + $pair_end + $macro_halo}]-[expr {$margin_x + $deskew_x0(south) - $macro_halo}]"]
foreach {side patterns} $pin_sides {
  set names {}
  foreach name $pin_names {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  set_io_pin_constraint -pin_names $names -region [dict get $pin_regions $side]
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
