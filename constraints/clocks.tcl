# CLOCKS
create_clock -name rx_clk -period $period(rx_clk) [get_ports rx_clk]
create_clock -name sys_clk -period $period(sys_clk) [get_ports sys_clk]
create_clock -name pclk -period $period(pclk) [get_ports pclk]

# UNCERTAINTY
foreach clock {rx_clk sys_clk pclk} {
  set_clock_uncertainty -setup $setup_uncertainty($clock) [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
