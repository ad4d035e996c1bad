# MODE
foreach clock {rx_clk sys_clk pclk} {
  set period($clock) 40.0
  set setup_uncertainty($clock) 1.2
  set delay(test,$clock) 16.0
}
set delay(west) 16.0
set delay(east) 16.0
set delay(apb) 16.0
set crossing_bound 9.645

source constraints/clocks.tcl

# CASE ANALYSIS
# Scan shift: resets come straight from the pins and scan_en is left free, so that both the shift and the
# capture paths are timed at the tester's rate.
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.tcl

# SCAN ENABLE BETWEEN CLOCKS
# The tester drives scan_en once for the three clocks, which the 40 ns waveforms align, so the pin's delays
# against the three mean arrivals hold together. For hold, each clock's flops are timed against that clock's
# delay alone, which is never optimistic. From another clock's reference, scan_en would seem to change up to
# 3.3 ns before the rx_clk flops' edge, which the rx_clk delay rules out. Setup stays timed between clocks.
foreach launch {rx_clk sys_clk pclk} {
  foreach capture {rx_clk sys_clk pclk} {
    if {$launch eq $capture} continue
    # scan_en hold from another clock's reference
    set_false_path -hold -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture]
  }
}

# BIST ENABLE
# mbist_en is free in shift. It is synchronised on sys_clk like a level flag, so a zero input delay ties it
# to that clock and the crossing bound limits it.
set_input_delay {*}$mean_arrival(sys_clk) 0.0 [get_ports mbist_en]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports mbist_en]
set_false_path -hold -from [get_ports mbist_en]

source constraints/crossings.tcl
