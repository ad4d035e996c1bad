source flow/settings.tcl
source flow/handoff_settings.tcl
set trial $::env(HANDOFF_TRIAL)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $::env(HANDOFF_LEF)

# PINS AS READ
# Pin shapes and obstructions of the macro as OpenROAD reads them from the LEF, in microns.
set master [[ord::get_db] findMaster rxfp]
if {$master eq "NULL"} { error "the LEF holds no macro rxfp" }
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {double($value) / $::dbu}] }
}
set handle [open $trial/$::env(HANDOFF_PINS) w]
puts $handle [join [list size [format %.3f [expr {double([$master getWidth]) / $dbu}]] \
  [format %.3f [expr {double([$master getHeight]) / $dbu}]]] \t]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $handle [join [list pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
        [[$box getTechLayer] getName] {*}[microns $box]] \t]
    }
  }
}
foreach box [$master getObstructions] {
  puts $handle [join [list obs [[$box getTechLayer] getName] {*}[microns $box]] \t]
}
close $handle
if {![info exists ::env(HANDOFF_CORNER)]} { exit }

# TOP LEVEL
set corner $::env(HANDOFF_CORNER)
foreach lib $corner_libs($corner) {
  if {[string match *stdcell* $lib]} { read_liberty $lib }
}
read_liberty -max $::env(HANDOFF_OUT)/rxfp_$corner_name($corner).lib
read_liberty -min $::env(HANDOFF_OUT)/rxfp_$corner_name($corner)_early.lib
read_verilog $trial/top.v
link_design rxfp_top
read_sdc $trial/top_$corner.sdc
write_port_slacks $trial/top_$corner.tsv
