# MODE
set period(rx_clk) 9.645
set period(sys_clk) 9.645
set period(pclk) 20.0
set setup_uncertainty(rx_clk) 0.289
set setup_uncertainty(sys_clk) 0.289
set setup_uncertainty(pclk) 0.6
set delay(west) 3.9
set delay(east) 4.3
set delay(apb) 10.0
set delay(test,rx_clk) 3.858
set delay(test,sys_clk) 3.858
set delay(test,pclk) 8.0
set crossing_bound 9.645

source constraints/clocks.tcl

# CASE ANALYSIS
# Memory test: the BIST engines own every macro port, no test bypass, no shift.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_en]

source constraints/ports.tcl

# BIST ENABLE
set outside $mean_arrival(sys_clk)
set_input_delay {*}$outside -max $delay(test,sys_clk) [get_ports mbist_en]
set_input_delay {*}$outside -min 0.0 [get_ports mbist_en]

source constraints/crossings.tcl
