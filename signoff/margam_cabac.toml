include = "signoff/margam_cabac.limits.toml"
design = "designs/margam_cabac.json"

# The top is large: drc and lvs of the 3 x 2 mm die and the bench runs with
# four engines take several times a block's time.
patience = 6

# A run can be pointed at another copy of the top's flow folder (its database,
# GDS, synthesized netlist and engine views) with -D layout=FOLDER, so that
# the flow can go on meanwhile.
[vars]
layout = "build/flow/margam_cabac_top"

[files]
synth = "$layout/orfs/results/ihp-sg13g2/margam_cabac/base/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# SRAMs, the engine's three and the top's two
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The hardened engine, four copies. The top is built against its own copy of
# the engine's views (make flow-top-views), so these are the views that the
# layout was made with, whatever the engine flow has written since. The report
# is the engine's sign-off run on that same GDS.
[[macro]]
name = "cabac_engine"
lef = "$layout/views/cabac_engine.lef"
gds = "$layout/views/cabac_engine.gds"
lib = { slow = "$layout/views/cabac_engine_slow.lib", typical = "$layout/views/cabac_engine_typ.lib", fast = "$layout/views/cabac_engine_fast.lib" }
report = "build/signoff/cabac_engine/report.json"

# Modes
# The SDC reads SIGNOFF_MODE: func holds test_mode and scan_en low, shift holds
# both high and runs both clocks at 40 ns.
[[mode]]
name = "func"
sdc = ["flow/margam_cabac.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/margam_cabac.sdc"]

# Port budgets
# Drivers and loads: a buf_4 drives every input, clocks too. The NoC port and
# the scan pins see 10 fF, the west edge 20 fF.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ahb_*"
load_ff = 20

[[timing.port]]
name = "rc_*"
load_ff = 20

[[timing.port]]
name = "irq"
load_ff = 20

# rst_fab_n is HRESETn, deasserted synchronously to clk_fab, so it has the AHB
# inputs' budget.
[[timing.port]]
name = "rst_fab_n"
input_ns = [0.0, 6.7]

# Scan data, half the period of the chain's clock each way
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Shift mode keeps the functional budgets of the SDC on the functional ports.
[[timing.port]]
name = "axi*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "rc_*"
modes = ["shift"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 6.7]

# Scan
# Scan flops, the enable's wiring and the chains are added by the flow, after
# synthesis. The RTL declares the ports and ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched by location after global placement"

# Resets and clock-domain crossings
# rst_core_n is asserted asynchronously and released through reset
# synchronizers: u_core_reset_sync for the core side, the west end's
# u_core_reset_flag for the fab side's core-in-reset flag. In shift mode
# test_mode bypasses them.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.*", "u_west_end.u_core_reset_flag.*"]
modes = ["func"]
reason = "asynchronous assertion, deassertion through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_engine*.rst_core_n"]
modes = ["func"]
reason = "each engine synchronizes rst_core_n again at its pin, inside its own sign-off"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, and the tester holds the reset inactive while shifting"

# rst_fab_n is HRESETn, released synchronously to clk_fab. The core side sees
# it only through the west end's two-flop copy u_fab_reset_copy.
[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_west_end.u_fab_reset_copy.stage1"]
reason = "the core side takes HRESETn through its own two-flop synchronizer"

# Mailboxes, fab to core (descriptors, table words) and core to fab
# (completion records): four-phase request and acknowledge, each into a
# two-flop synchronizer on the far side. Both halves of both sit in the west
# end.
[[crossing]]
scheme = "synchroniser"
from = ["u_west_end.u_message_tx.req", "u_west_end.u_message_rx.ack", "u_west_end.u_record_tx.req",
  "u_west_end.u_record_rx.ack"]
reason = "four-phase handshake of the two mailboxes, each request and acknowledge into a two-flop synchronizer"

# The hold registers are loaded one cycle before the request rises and do not
# change until the acknowledge is seen, so the far side takes them on its
# synchronized request. The receiver's response bit is set with its
# acknowledge and read by the sender on its synchronized acknowledge. The
# message hold register's body is read through a plain copy, body, whose name
# its flops take in the netlist; the west end's clk_core link sender loads its
# words from it only while the synchronized request holds (message_valid).
[[crossing]]
scheme = "qualified"
from = ["u_west_end.message_hold", "u_west_end.body", "u_west_end.g_record_half*.half",
  "u_west_end.u_message_rx.ack_response"]
reason = "held stable across the handshake and taken only on the synchronized request or acknowledge"

# Constant outputs and unread inputs
[[allow]]
what = "constant_output"
names = ["axi*_arid", "axi*_awid", "axi*_arsize", "axi*_awsize", "axi*_arburst", "axi*_awburst", "axi*_arlock",
  "axi*_awlock", "axi*_arcache", "axi*_awcache", "axi*_arprot", "axi*_awprot", "axi*_wstrb", "axi*_araddr[0]",
  "axi*_araddr[1]", "axi*_araddr[2]", "axi*_awaddr[0]", "axi*_awaddr[1]", "axi*_awaddr[2]"]
reason = "the masters' AXI4 profile fixes them: ID 0, INCR bursts of 8-byte beats on 8-byte addresses, normal non-secure data access, cache 0011, every byte lane written"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]",
  "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]",
  "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]",
  "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst", "ahb_hprot", "ahb_hsize",
  "ahb_htrans[0]", "axi*_rid", "axi*_bid", "axi*_rresp[0]", "axi*_bresp[0]"]
reason = "the slave decodes HADDR[11:2] and takes every access as a word, HTRANS[1] alone marks a transfer, IDs are always 0 and RESP[1] alone marks an error"

# Power
# The block's supply pins are TopMetal2 straps that run the full width of the
# die. The chip's grid continues them beyond both edges, so each strap is fed
# at its west and east ends. The two lists are written by
# scripts/power_sources.tcl from the power-grid stage.
[power]
mode = "func"
sources.VDD = [["TopMetal2", 12.08, 1986.34], ["TopMetal2", 3038.32, 1986.34], ["TopMetal2", 12.08, 1946.34], ["TopMetal2", 3038.32, 1946.34], ["TopMetal2", 12.08, 1906.34], ["TopMetal2", 3038.32, 1906.34], ["TopMetal2", 12.08, 1866.34], ["TopMetal2", 3038.32, 1866.34], ["TopMetal2", 12.08, 1826.34], ["TopMetal2", 3038.32, 1826.34], ["TopMetal2", 12.08, 1786.34], ["TopMetal2", 3038.32, 1786.34], ["TopMetal2", 12.08, 1746.34], ["TopMetal2", 3038.32, 1746.34], ["TopMetal2", 12.08, 1706.34], ["TopMetal2", 3038.32, 1706.34], ["TopMetal2", 12.08, 1666.34], ["TopMetal2", 3038.32, 1666.34], ["TopMetal2", 12.08, 1626.34], ["TopMetal2", 3038.32, 1626.34], ["TopMetal2", 12.08, 1586.34], ["TopMetal2", 3038.32, 1586.34], ["TopMetal2", 12.08, 1546.34], ["TopMetal2", 3038.32, 1546.34], ["TopMetal2", 12.08, 1506.34], ["TopMetal2", 3038.32, 1506.34], ["TopMetal2", 12.08, 1466.34], ["TopMetal2", 3038.32, 1466.34], ["TopMetal2", 12.08, 1426.34], ["TopMetal2", 3038.32, 1426.34], ["TopMetal2", 12.08, 1386.34], ["TopMetal2", 3038.32, 1386.34], ["TopMetal2", 12.08, 1346.34], ["TopMetal2", 3038.32, 1346.34], ["TopMetal2", 12.08, 1306.34], ["TopMetal2", 3038.32, 1306.34], ["TopMetal2", 12.08, 1266.34], ["TopMetal2", 3038.32, 1266.34], ["TopMetal2", 12.08, 1226.34], ["TopMetal2", 3038.32, 1226.34], ["TopMetal2", 12.08, 1186.34], ["TopMetal2", 3038.32, 1186.34], ["TopMetal2", 12.08, 1146.34], ["TopMetal2", 3038.32, 1146.34], ["TopMetal2", 12.08, 1106.34], ["TopMetal2", 3038.32, 1106.34], ["TopMetal2", 12.08, 1066.34], ["TopMetal2", 3038.32, 1066.34], ["TopMetal2", 12.08, 1026.34], ["TopMetal2", 3038.32, 1026.34], ["TopMetal2", 12.08, 986.34], ["TopMetal2", 3038.32, 986.34], ["TopMetal2", 12.08, 946.34], ["TopMetal2", 3038.32, 946.34], ["TopMetal2", 12.08, 906.34], ["TopMetal2", 3038.32, 906.34], ["TopMetal2", 12.08, 866.34], ["TopMetal2", 3038.32, 866.34], ["TopMetal2", 12.08, 826.34], ["TopMetal2", 3038.32, 826.34], ["TopMetal2", 12.08, 786.34], ["TopMetal2", 3038.32, 786.34], ["TopMetal2", 12.08, 746.34], ["TopMetal2", 3038.32, 746.34], ["TopMetal2", 12.08, 706.34], ["TopMetal2", 3038.32, 706.34], ["TopMetal2", 12.08, 666.34], ["TopMetal2", 3038.32, 666.34], ["TopMetal2", 12.08, 626.34], ["TopMetal2", 3038.32, 626.34], ["TopMetal2", 12.08, 586.34], ["TopMetal2", 3038.32, 586.34], ["TopMetal2", 12.08, 546.34], ["TopMetal2", 3038.32, 546.34], ["TopMetal2", 12.08, 506.34], ["TopMetal2", 3038.32, 506.34], ["TopMetal2", 12.08, 466.34], ["TopMetal2", 3038.32, 466.34], ["TopMetal2", 12.08, 426.34], ["TopMetal2", 3038.32, 426.34], ["TopMetal2", 12.08, 386.34], ["TopMetal2", 3038.32, 386.34], ["TopMetal2", 12.08, 346.34], ["TopMetal2", 3038.32, 346.34], ["TopMetal2", 12.08, 306.34], ["TopMetal2", 3038.32, 306.34], ["TopMetal2", 12.08, 266.34], ["TopMetal2", 3038.32, 266.34], ["TopMetal2", 12.08, 226.34], ["TopMetal2", 3038.32, 226.34], ["TopMetal2", 12.08, 186.34], ["TopMetal2", 3038.32, 186.34], ["TopMetal2", 12.08, 146.34], ["TopMetal2", 3038.32, 146.34], ["TopMetal2", 12.08, 106.34], ["TopMetal2", 3038.32, 106.34], ["TopMetal2", 12.08, 66.34], ["TopMetal2", 3038.32, 66.34], ["TopMetal2", 12.08, 26.34], ["TopMetal2", 3038.32, 26.34]]
sources.VSS = [["TopMetal2", 12.08, 2016.34], ["TopMetal2", 3038.32, 2016.34], ["TopMetal2", 12.08, 1976.34], ["TopMetal2", 3038.32, 1976.34], ["TopMetal2", 12.08, 1936.34], ["TopMetal2", 3038.32, 1936.34], ["TopMetal2", 12.08, 1896.34], ["TopMetal2", 3038.32, 1896.34], ["TopMetal2", 12.08, 1856.34], ["TopMetal2", 3038.32, 1856.34], ["TopMetal2", 12.08, 1816.34], ["TopMetal2", 3038.32, 1816.34], ["TopMetal2", 12.08, 1776.34], ["TopMetal2", 3038.32, 1776.34], ["TopMetal2", 12.08, 1736.34], ["TopMetal2", 3038.32, 1736.34], ["TopMetal2", 12.08, 1696.34], ["TopMetal2", 3038.32, 1696.34], ["TopMetal2", 12.08, 1656.34], ["TopMetal2", 3038.32, 1656.34], ["TopMetal2", 12.08, 1616.34], ["TopMetal2", 3038.32, 1616.34], ["TopMetal2", 12.08, 1576.34], ["TopMetal2", 3038.32, 1576.34], ["TopMetal2", 12.08, 1536.34], ["TopMetal2", 3038.32, 1536.34], ["TopMetal2", 12.08, 1496.34], ["TopMetal2", 3038.32, 1496.34], ["TopMetal2", 12.08, 1456.34], ["TopMetal2", 3038.32, 1456.34], ["TopMetal2", 12.08, 1416.34], ["TopMetal2", 3038.32, 1416.34], ["TopMetal2", 12.08, 1376.34], ["TopMetal2", 3038.32, 1376.34], ["TopMetal2", 12.08, 1336.34], ["TopMetal2", 3038.32, 1336.34], ["TopMetal2", 12.08, 1296.34], ["TopMetal2", 3038.32, 1296.34], ["TopMetal2", 12.08, 1256.34], ["TopMetal2", 3038.32, 1256.34], ["TopMetal2", 12.08, 1216.34], ["TopMetal2", 3038.32, 1216.34], ["TopMetal2", 12.08, 1176.34], ["TopMetal2", 3038.32, 1176.34], ["TopMetal2", 12.08, 1136.34], ["TopMetal2", 3038.32, 1136.34], ["TopMetal2", 12.08, 1096.34], ["TopMetal2", 3038.32, 1096.34], ["TopMetal2", 12.08, 1056.34], ["TopMetal2", 3038.32, 1056.34], ["TopMetal2", 12.08, 1016.34], ["TopMetal2", 3038.32, 1016.34], ["TopMetal2", 12.08, 976.34], ["TopMetal2", 3038.32, 976.34], ["TopMetal2", 12.08, 936.34], ["TopMetal2", 3038.32, 936.34], ["TopMetal2", 12.08, 896.34], ["TopMetal2", 3038.32, 896.34], ["TopMetal2", 12.08, 856.34], ["TopMetal2", 3038.32, 856.34], ["TopMetal2", 12.08, 816.34], ["TopMetal2", 3038.32, 816.34], ["TopMetal2", 12.08, 776.34], ["TopMetal2", 3038.32, 776.34], ["TopMetal2", 12.08, 736.34], ["TopMetal2", 3038.32, 736.34], ["TopMetal2", 12.08, 696.34], ["TopMetal2", 3038.32, 696.34], ["TopMetal2", 12.08, 656.34], ["TopMetal2", 3038.32, 656.34], ["TopMetal2", 12.08, 616.34], ["TopMetal2", 3038.32, 616.34], ["TopMetal2", 12.08, 576.34], ["TopMetal2", 3038.32, 576.34], ["TopMetal2", 12.08, 536.34], ["TopMetal2", 3038.32, 536.34], ["TopMetal2", 12.08, 496.34], ["TopMetal2", 3038.32, 496.34], ["TopMetal2", 12.08, 456.34], ["TopMetal2", 3038.32, 456.34], ["TopMetal2", 12.08, 416.34], ["TopMetal2", 3038.32, 416.34], ["TopMetal2", 12.08, 376.34], ["TopMetal2", 3038.32, 376.34], ["TopMetal2", 12.08, 336.34], ["TopMetal2", 3038.32, 336.34], ["TopMetal2", 12.08, 296.34], ["TopMetal2", 3038.32, 296.34], ["TopMetal2", 12.08, 256.34], ["TopMetal2", 3038.32, 256.34], ["TopMetal2", 12.08, 216.34], ["TopMetal2", 3038.32, 216.34], ["TopMetal2", 12.08, 176.34], ["TopMetal2", 3038.32, 176.34], ["TopMetal2", 12.08, 136.34], ["TopMetal2", 3038.32, 136.34], ["TopMetal2", 12.08, 96.34], ["TopMetal2", 3038.32, 96.34], ["TopMetal2", 12.08, 56.34], ["TopMetal2", 3038.32, 56.34], ["TopMetal2", 12.08, 16.34], ["TopMetal2", 3038.32, 16.34]]
