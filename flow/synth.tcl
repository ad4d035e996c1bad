# SETTINGS
set top rxfp
set out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_libs [list \
  $sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib]
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl*}
set liberty_args [list -liberty $stdcell_lib]
foreach lib $sram_libs { lappend liberty_args -liberty $lib }
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# READ
foreach lib [concat [list $stdcell_lib] $sram_libs] {
  yosys read_liberty -lib $lib
}
yosys read_slang --keep-hierarchy --top $top {*}$::env(FLOW_RTL)
yosys hierarchy -check -top $top
yosys chformal -remove

# UNITS
# The frontend gives every instance its own module, named base$top.path. A unit is a module instantiated by
# the top itself, possibly inside a generate scope (g_*). Everything below a unit is flattened into it, so
# mapping and the cell count run once per unit.
yosys tee -q -o $out/modules.txt ls
set handle [open $out/modules.txt r]
set units {}
foreach line [split [read $handle] "\n"] {
  set name [string trim $line]
  if {![regexp "^\\S+\\\$$top\\.(\\S+)\$" $name -> path]} continue
  set scopes [lsearch -all -inline -not -regexp [split $path .] {^g_}]
  if {[llength $scopes] == 1} { lappend units $name }
}
close $handle
# Brackets are pattern classes in a Yosys selection, so they are matched as single characters.
proc selection {name} { string map {[ ? ] ?} $name }
foreach unit $units {
  yosys setattr -mod -set keep_hierarchy 1 [selection $unit]
}

# GENERIC SYNTHESIS
# Flops keep the names and bits of the RTL registers, because the RTL comparison pairs registers by name.
# Arrays are mapped before any memory pass, since opt_mem_widen folds eight 3-bit entries into two 12-bit
# words and numbers the bits anew. Every flop then gets keep, or registers with the same next state (the low
# address bits of the two pointer-memory pairs, a march engine's read enable and check strobe) are merged
# once their logic is mapped. Constant flops are still removed. FSM recoding is left out for the same reason.
yosys synth -top $top -run :coarse
yosys proc
yosys memory_collect
yosys memory_map
yosys setattr -set keep 1 t:\$*dff*
yosys synth -top $top -nofsm -nordff -run coarse:fine
yosys flatten
yosys synth -top $top -run fine:check
yosys rename -wire -suffix _reg t:\$_*DFF*
yosys opt -purge

# MAPPING
yosys dfflibmap -liberty $stdcell_lib {*}$dont_use_args
yosys opt
yosys setundef -zero
# ABC's own area-flow script. The delay script (dch, map -B 0.9, sizing) gave 21% more cells and worse
# timing once placed and repaired, because its extra cells cost wire. A delay target (-D) leaves this
# script's mapping unchanged, so none is given.
yosys abc -liberty $stdcell_lib {*}$dont_use_args
yosys opt_clean -purge

# ABC BUFFERS
# Buffers from the mapper are dissolved into wires, so that counts and area exclude them, and placement
# repair buffers from real wire loads.
set buffer_map [open $out/unbuffer.v w]
foreach size {1 2 4 8 16} {
  puts $buffer_map "module sg13g2_buf_$size (input A, output X);\n  assign X = A;\nendmodule"
}
close $buffer_map
yosys techmap -map $out/unbuffer.v t:sg13g2_buf_*
yosys opt_clean -purge

# UNIT REPORT
set report [open $out/reports/synth_units.txt w]
puts $report [format "%-44s %8s %8s %12s" unit cells flops area_um2]
foreach unit [lsort $units] {
  yosys tee -q -o $out/unit_stat.txt stat {*}$liberty_args [selection $unit]
  set handle [open $out/unit_stat.txt r]
  set text [read $handle]
  close $handle
  set cells 0
  set area 0
  set flops 0
  regexp -line {^\s*(\d+)\s+\S+\s+cells$} $text -> cells
  regexp -line {Chip area for module .*: ([0-9.]+)} $text -> area
  regexp -line {^\s*(\d+)\s+\S+\s+sg13g2_dfrbp_1$} $text -> flops
  puts $report [format "%-44s %8d %8d %12.0f" [lindex [split $unit \$] end] $cells $flops $area]
}
close $report
yosys setattr -mod -unset keep_hierarchy

# FLATTEN
yosys flatten
yosys opt_clean -purge

# SCAN FLOPS
# Every flop becomes the scan flop with SCE on scan_en and SCD low. The stitching step later drives SCD.
yosys chtype -map sg13g2_dfrbp_1 sg13g2_sdfrbp_1 t:sg13g2_dfrbp_1
yosys tee -q -o $out/scan_cells.txt select -list t:sg13g2_sdfrbp_1
set handle [open $out/scan_cells.txt r]
set scan_cells [split [string trim [read $handle]] "\n"]
close $handle
yosys add -wire scan_shift_in_zero 1
yosys connect -set scan_shift_in_zero 1'b0
foreach cell $scan_cells {
  set name [lindex [split $cell /] end]
  yosys connect -port $name SCE scan_en
  yosys connect -port $name SCD scan_shift_in_zero
}

# CLEANUP
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys insbuf -buf sg13g2_buf_1 A X
yosys check -assert

# WRITE
yosys tee -q -o $out/reports/synth_stat.txt stat {*}$liberty_args
yosys write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
