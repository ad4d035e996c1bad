source flow/settings.tcl
set_thread_count $threads

read_db $out/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $top_strap_pitch -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_strap_width -pitch $top_strap_pitch -offset 13.6 \
  -extend_to_core_ring
# Each Metal5 strap lies midway between two rails, VDD strap and VSS strap one row apart. A strap over a
# rail, or 2 um wide beside one, blocks that rail's via stack to TopMetal1, and pdngen then tries to repair
# the rails on Metal5, which runs parallel to them, and fails (PDN-0179).
set core_strap_offset [expr {$row_height / 2}]            ;# pdngen takes the offset to the strap centre
add_pdn_stripe -grid core -layer Metal5 -width $core_strap_width -spacing [expr {$row_height - $core_strap_width}] \
  -pitch $top_strap_pitch -offset $core_strap_offset -extend_to_core_ring
# The via stack from a rail to a TopMetal1 strap closes the Metal2 and Metal4 tracks under it. Its cuts are
# capped to the count of a 2.2 um strap, so that a wider strap for the drop costs no routing tracks.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5 straps cross them, and TopMetal1
# picks the straps up from above. The pointer macros' VDDARRAY! band (18.9 um) gets one VDD strap in either
# orientation, every other band at least two.
define_pdn_grid -name sram -macro -cells [list $pointer_macro $deskew_macro] -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 4.0 \
  -spacing 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# SUPPLY PINS
source flow/supply_pins.tcl

# SUPPLY CHECKS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD -error_file $out/reports/pdn_VDD.rpt
check_power_grid -net VSS -error_file $out/reports/pdn_VSS.rpt

write_db $out/pdn.odb
