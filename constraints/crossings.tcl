# RESET PINS
# The reset pins are asserted asynchronously and released through sync_reset. A zero input delay ties each
# pin to its own clock so that it counts as constrained, and the bound keeps the release inside one period at
# every flop that the pin reaches, including the whole domain in shift, where test_mode bypasses the
# synchroniser.
foreach {pin clock} {rx_rst_n rx_clk sys_rst_n sys_clk presetn pclk} {
  set_input_delay {*}$mean_arrival($clock) 0.0 [get_ports $pin]
}
set reset_pins [get_ports {rx_rst_n sys_rst_n presetn}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# LEVEL FLAGS
# Only the first stage of a sync_bit sees the other clock. The bound keeps wire delay from eating the
# settling time before the second stage.
set flag_stages [get_pins {*.stage1_reg/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $flag_stages
set_false_path -hold -to $flag_stages

# GRAY COUNTS
# The bits of a sync_gray count change one at a time, so their skew must stay within one period or the
# receiver can see two bits move in one sample.
set count_stages [get_pins {*.stage1[*]_reg/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $count_stages
set_false_path -hold -to $count_stages

# APB REQUESTS
# apb_regs holds the address, direction and write data of an access stable from before its request toggle
# until the acknowledge returns, and the rx and sys banks read them directly. The bound keeps them settled
# before the synchronised request arrives.
set request_registers [get_cells {*held_address*_reg *held_write*_reg *held_wdata*_reg}]
set_max_delay $crossing_bound -ignore_clock_latency -from $request_registers -to [get_clocks {rx_clk sys_clk}]
set_false_path -hold -from $request_registers -to [get_clocks {rx_clk sys_clk}]

# APB READ-BACK AND EVENTS
# The banks load their read word, and the rx bank its event word, before toggling the acknowledge or event
# flag, and hold them until the next request, so pclk samples them directly once the flag has crossed.
set reply_registers [get_cells {*read_data*_reg *event_held*_reg *reader_active*_reg}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reply_registers -to [get_clocks pclk]
set_false_path -hold -from $reply_registers -to [get_clocks pclk]

# DESKEW GROUP TABLES
# A group's start word, size and member entries stay fixed from before its dsk_aligned rises until the writer
# has seen rd_idle again, so the reader uses them without a synchroniser. The member group and enable entries
# end at the reader's copy registers and, through one compare, at member_live.
set table_registers [get_cells {*.g_group*.first_ring*_reg *.g_group*.first_word*_reg *.g_group*.size*_reg \
  *.group_entry*_reg *.sq_entry*_reg *.in_entry*_reg}]
set_max_delay $crossing_bound -ignore_clock_latency -from $table_registers -to [get_clocks sys_clk]
set_false_path -hold -from $table_registers -to [get_clocks sys_clk]

# BIST RESULT
# The rx engine's fail flag settles in the cycle that its done flag rises and holds while done is high, so the
# sys side samples it directly once done has crossed.
set result_registers [get_cells {*.rx_fail_reg}]
set_max_delay $crossing_bound -ignore_clock_latency -from $result_registers -to [get_clocks sys_clk]
set_false_path -hold -from $result_registers -to [get_clocks sys_clk]
