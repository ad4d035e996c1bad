# SCAN PORTS
# Every chain holds the flops of one clock, so its two pins are timed against that clock alone, the one at
# its first and its last flop. Before stitching a pin reaches no flop and is timed against every clock.
proc scan_port_clocks {pins} {
  foreach pin $pins {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $clock_pin lib_pin_name] ne "CLK"} continue
      set clocks {}
      foreach clock [get_property $clock_pin clocks] { lappend clocks [get_name $clock] }
      if {[llength $clocks]} { return [lsort -unique $clocks] }
    }
  }
  return {rx_clk sys_clk pclk}
}

foreach port [get_ports {scan_in[*]}] {
  set add {}
  foreach clock [scan_port_clocks [all_fanout -from $port -endpoints_only -flat]] {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $delay(test,$clock) {*}$add $port
    set_input_delay {*}$outside -min 0.0 -add_delay $port
    set add -add_delay
  }
}

foreach port [get_ports {scan_out[*]}] {
  set add {}
  foreach clock [scan_port_clocks [all_fanin -to $port -startpoints_only -flat]] {
    set outside [at_mean_arrival $clock]
    set_output_delay {*}$outside -max $delay(test,$clock) {*}$add $port
    set_output_delay {*}$outside -min 0.0 -add_delay $port
    set add -add_delay
  }
}
