# CORNERS
set corner_name(slow) slow_1p08V_125C
set corner_name(fast) fast_1p32V_m40C
set corner_libs(slow) $slow_libs
set corner_libs(fast) [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${pointer_macro}_fast_1p32V_m55C.lib \
  $sram_dir/lib/${deskew_macro}_fast_1p32V_m55C.lib]

# PORT PATHS
# The worst setup and hold slack through each port, from it for an input and to it for an output. The block and
# the trial top write the same table, so the two can be compared line by line.
proc write_port_slacks {file} {
  set handle [open $file w]
  puts $handle "port\tdirection\tcheck\tslack_ns\tclock"
  set inputs [lsort [lmap port [all_inputs -no_clocks] { get_full_name $port }]]
  set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]
  foreach {direction option names} [list input -from $inputs output -to $outputs] {
    foreach name $names {
      foreach {side check} {max setup min hold} {
        set worst ""
        set clock -
        # A path end lives only until the next search, so its slack is read at once.
        foreach end [find_timing_paths $option [get_ports $name] -path_delay $side -group_path_count 1] {
          set slack [$end slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set target [$end target_clk]
            set clock [expr {$target eq "NULL" ? "-" : [get_name $target]}]
          }
        }
        set shown [expr {$worst eq "" ? "none" : [format %.4f [sta::time_sta_ui $worst]]}]
        puts $handle "$name\t$direction\t$check\t$shown\t$clock"
      }
    }
  }
  close $handle
}
