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

# CLOCK PORTS
# The models' clock arcs start at the block's clock pins, where the top's own tree ends, and write_timing_model
# counts a clock port's driving cell into every arc. The models are therefore made, and the block timed against
# them, with no driving cell on the clock ports; the block's own constraints keep sg13g2_buf_4 on every input.
proc read_sdc_without_clock_drivers {file} {
  rename ::set_driving_cell ::sdc_set_driving_cell
  proc ::set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni {rx_clk sys_clk pclk}} { lappend ports $port }
    }
    ::sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
  read_sdc $file
  rename ::set_driving_cell {}
  rename ::sdc_set_driving_cell ::set_driving_cell
}
