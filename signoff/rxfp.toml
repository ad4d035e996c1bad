include = "signoff/rxfp.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/flow/synth.v"
odb = "build/backend/final.odb"
gds = "build/backend/final_filled.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL ties scan_out low"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["penable", "paddr[0]", "paddr[1]"]
reason = """an APB access starts on psel while the slave is idle, so penable is not used (design specification,
Register access); registers are word-addressed by paddr[11:2]. pwdata[31:9], which no field reads, is held in
the write-data register, whose every bit synthesis keeps, so those inputs are read"""

# CROSSINGS
# Resets are released through sync_reset in the functional and memory-test modes. In shift mode test_mode
# bypasses the synchronisers and the reset pins reach the flops directly, so that mode has its own entry.
[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "sys_rst_n", "presetn"]
modes = ["func", "bist"]
reason = "each reset pin is asserted asynchronously and released through a two-stage sync_reset of its own clock"

[[crossing]]
scheme = "other"
from = ["rx_rst_n", "sys_rst_n", "presetn"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses sync_reset and the tester holds every reset pin inactive while it shifts"

[[crossing]]
scheme = "reset"
from = ["u_apb_regs.u_bank_rx.alive_reg", "u_apb_regs.u_bank_sys.alive_reg"]
reason = "a bank's alive flag falls with its own reset and clears the APB side's pending request through a reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
reason = "the memory-test enable is a static tester input, taken through a two-stage sync_bit on sys_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.event_acknowledge_q_reg", "u_apb_regs.event_ready_reg", "u_apb_regs.rx_request_reg",
  "u_apb_regs.sys_request_reg", "u_apb_regs.u_bank_rx.acknowledge_reg", "u_apb_regs.u_bank_rx.alarm_level*",
  "u_apb_regs.u_bank_rx.event_request_reg", "u_apb_regs.u_bank_sys.acknowledge_reg", "u_dsk_align.aligned_q*", "u_dsk_align.g_group*.limit_gray*",
  "u_dsk_read.rd_count*", "u_dsk_read.rd_idle*", "u_mbist_ctrl.a_request_reg", "u_mbist_ctrl.rx_done_reg"]
reason = "request and acknowledge toggles, the event-ready flag, alarm levels and the deskew handshake flags are single bits through sync_bit; the safe read limit and the read count are Gray counts through sync_gray"

# Held words. Each is loaded before the toggle or flag that announces it and stays fixed until that has been
# answered, so the receiving side samples it directly once the synchronised flag has arrived.
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_address*", "u_apb_regs.held_write_reg", "u_apb_regs.held_wdata*"]
reason = "APB address, direction and write data, held from before the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_bank_rx.read_data*", "u_apb_regs.u_bank_sys.reader_active_reg", "u_apb_regs.u_bank_rx.event_held*"]
reason = "read word and event word, loaded before the acknowledge or event toggle and held until the next request"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.rx_fail_reg"]
reason = "the rx engine's fail flag settles in the cycle that its done flag rises and holds while done is high"

[[crossing]]
scheme = "other"
from = ["u_dsk_align.g_table*.group_entry*", "u_dsk_align.g_table*.in_entry*"]
to = ["u_dsk_read.member_group_copy*", "u_dsk_read.member_in_copy*"]
reason = "the reader samples the member table every cycle with no select, enable or clock gate; every use of the copy is qualified by member_live, which needs the group to run and the copy to equal a second registered sample of it one cycle later (design specification, Crossing rules)"

[[crossing]]
scheme = "qualified"
from = ["u_dsk_align.g_group*.first_ring*", "u_dsk_align.g_group*.size*", "u_dsk_align.g_table*.sq_entry*"]
reason = "a group's start ring word, size and member entries stay fixed from before its aligned flag rises until the writer has seen the reader idle again"

# RULE DECKS
# Over 10,000 cells the release bars leave the kit's extra rules out; a plain run does the same here. On the
# third pass's route the extra decks that started ran for 47 to over 100 minutes each without ending, so with
# them a whole run does not end in a working day. The main deck and the density deck run.
[decks]
extra_rules = false
