# SCAN PORTS
# Every chain holds the flops of one clock, so its two pins are timed against that clock alone, the clock of
# the flop that the pin reaches through buffers. Before stitching a pin reaches no flop and is timed
# against every clock.
proc scan_port_clock {net direction} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set next ""
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne $direction} continue
      set cell [get_cells -of_objects $pin]
      set cell_name [get_property $cell ref_name]
      if {[string match sg13g2_sdf* $cell_name]} {
        foreach clock_pin [get_pins -of_objects $cell] {
          if {[get_property $clock_pin lib_pin_name] ne "CLK"} continue
          foreach clock [get_property $clock_pin clocks] { return [get_name $clock] }
        }
      }
      if {[string match sg13g2_buf_* $cell_name] || [string match sg13g2_dlygate* $cell_name]} {
        foreach other [get_pins -of_objects $cell] {
          if {[get_property $other direction] ne $direction} { set next [get_nets -of_objects $other] }
        }
      }
    }
    if {$next eq ""} break
    set net $next
  }
  return ""
}

foreach port [get_ports {scan_in[*]}] {
  set clocks [scan_port_clock [get_nets -quiet [get_full_name $port]] input]
  if {$clocks eq ""} { set clocks {rx_clk sys_clk pclk} }
  set add {}
  foreach clock $clocks {
    set outside $mean_arrival($clock)
    set_input_delay {*}$outside -max $delay(test,$clock) {*}$add $port
    set_input_delay {*}$outside -min 0.0 -add_delay $port
    set add -add_delay
  }
}

foreach port [get_ports {scan_out[*]}] {
  set clocks [scan_port_clock [get_nets -quiet [get_full_name $port]] output]
  if {$clocks eq ""} { set clocks {rx_clk sys_clk pclk} }
  set add {}
  foreach clock $clocks {
    set outside $mean_arrival($clock)
    set_output_delay {*}$outside -max $delay(test,$clock) {*}$add $port
    set_output_delay {*}$outside -min 0.0 -add_delay $port
    set add -add_delay
  }
}
