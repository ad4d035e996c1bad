# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# CLOCK ARRIVALS
# Each call of at_mean_arrival times the whole block again, so the reference of each clock is taken once.
foreach clock {rx_clk sys_clk pclk} {
  set mean_arrival($clock) [at_mean_arrival $clock]
}

# WEST, LINE SIDE
set outside $mean_arrival(rx_clk)
set_input_delay {*}$outside -max $delay(west) [get_ports {rx_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {rx_data[*]}]

# EAST, DESKEW OUTPUT
set outside $mean_arrival(sys_clk)
set_input_delay {*}$outside -max $delay(east) [get_ports gfp_ready]
set_input_delay {*}$outside -min 0.0 [get_ports gfp_ready]
set_output_delay {*}$outside -max $delay(east) [get_ports {gfp_data[*] gfp_group[*] gfp_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {gfp_data[*] gfp_group[*] gfp_valid}]

# EAST, LOOPBACK
set outside $mean_arrival(rx_clk)
set_output_delay {*}$outside -max $delay(east) [get_ports {lb_data[*] lb_frame}]
set_output_delay {*}$outside -min 0.0 [get_ports {lb_data[*] lb_frame}]

# NORTH, APB
set outside $mean_arrival(pclk)
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$outside -max $delay(apb) $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max $delay(apb) $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# SOUTH, TEST
# The scan enable and the test mode reach flops of every clock, so they are timed against every clock. The
# scan pins follow, each against the clock of its chain.
set add {}
foreach clock {rx_clk sys_clk pclk} {
  set outside $mean_arrival($clock)
  set_input_delay {*}$outside -max $delay(test,$clock) {*}$add [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0.0 -add_delay [get_ports {scan_en test_mode}]
  set add -add_delay
}
source constraints/scan_ports.tcl
set outside $mean_arrival(sys_clk)
set_output_delay {*}$outside -max $delay(test,sys_clk) [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$outside -min 0.0 [get_ports {mbist_done mbist_fail}]
