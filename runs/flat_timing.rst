============================
Flat timing and clock skew
============================

These runs read the top at its clock-tree stage (``4_3_cts_hold``) with placement-estimated parasitics and the
engine's routed netlist and parasitics, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flat setup WNS / TNS (ns)
     - Top alone
     - Flat hold WNS / TNS (ns)
     - Top alone
   * - func, slow
     - -0.267 / -9.825
     - -0.264 / -9.664
     - -0.026 / -0.119
     - +0.097 / 0
   * - func, fast
     - +2.352
     - +2.365
     - -0.084 / -1.461
     - -0.013 / -0.028
   * - shift, slow
     - +16.557
     - +16.541
     - -0.026
     - +0.097
   * - shift, fast
     - +18.117
     - +18.129
     - -0.084
     - -0.013

The setup miss is in the top's own paths before routing, the same flat and alone. Paths across an engine's edge
met (setup +1.283 ns, hold +0.034 ns at fast). Inside the engines flat hold was -0.084 ns at the context RAM's
B_ADDR against -0.056 ns in the engine's own sign-off of that version, 28 ps worse flat; the engine views of run 3
clear it (+0.005 ns).

clk_core insertion from the top's pin was 4.535 ns (limit 5.1) and the skew 0.421 ns (limit 0.8) over 11,990
register and SRAM clock pins. The top reached the engine pins at 2.650 ns, over its 2.5 ns share, and the engines
took 1.879 ns inside (share 2.3). Clock gates are reported on their own (2.571 to 4.001 ns), since a gate sits a few
stages up the tree. The scan shift simulation passed every chain: the engine's 4 of 462 flops and the top's 22 with
12,467 flops in all. Each check was seen to fail on a broken input.

Top run 14, routed
==================

The same scripts on the routed top (run 14, its final netlist and extracted parasitics) with the netlist and
parasitics of the engine that it was built on (engine route 5, before the ECO):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flat setup WNS / TNS (ns)
     - Top alone
     - Flat hold WNS / TNS (ns)
     - Top alone
   * - func, slow
     - -0.350 / -2.432
     - -0.350 / -2.090
     - -0.147 / -0.318
     - -0.018 / -0.039
   * - func, fast
     - +2.649
     - +2.726
     - -0.124 / -21.410
     - -0.109 / -8.223
   * - shift, slow
     - +17.049
     - +17.214
     - -0.147 / -0.318
     - -0.018 / -0.039
   * - shift, fast
     - +18.651
     - +18.729
     - -0.124 / -21.411
     - -0.109 / -8.223

The setup miss is the top's own, the same flat and alone: channel 2's reader drives a clock-gating check in the
completion queue over long wires. Inside the engines, four setup endpoints miss by up to 0.107 ns flat. They are
the link-input registers that the engine's ECO later mended, so they belong to the engine views this top was built
on. At the fast corner 225 paths across the engines' edges miss hold flat (WNS -0.124 ns), against the top's own
-0.109 ns on its Liberty view of the engine. The top's clock now reaches the engine pins at 1.539 to 1.622 ns,
where the engine's view and the tree's balance expected about 1.67 ns, so engine outputs launch early into top
registers that the tree clocks late.

clk_core insertion from the top's pin is 3.935 ns (limit 5.1) and the skew 0.925 ns (limit 0.8) over 12,066
register and SRAM clock pins: the engines' registers span 3.010 to 3.637 ns and the top's 3.112 to 3.935 ns. The
top's own clock report on the routed database gives 2.729 to 3.557 ns (0.828 ns) with the engine's Liberty
insertion in place of its netlist. The scan shift simulation passed every chain of the routed top (22 chains,
12,543 flops) and of the engine.


Top run 19b
===========

On top run 19b (engine route 6, the open trunk nets routed again, e04901b), with TOP_DIR pointed at that run's
folder, the clock check passed and the flat timing check did not::

    clock_skew insertion 4.198 ns (limit 5.100), skew 0.778 ns (limit 0.800) over 12107 registers and SRAM clock pins
    timing flat-func-slow setup WNS -0.086 TNS -0.086
    timing flat-func-fast hold WNS -0.061 TNS -0.627
    timing flat-func-fast hold across endpoints    756 failing     3 WNS   -0.004 TNS -0.007

The setup miss is the AHB read data path from the register file to ahb_hrdata[2]; the hold misses are channel 2's
AXI inputs, which fail only with the engines flat. Run 19 itself could not be checked, since its three open
trunk nets left 8 driven pins without parasitics and both scripts stopped on them. Both runs are recorded with
the top's detailed routing, under Run 19.

Port budget references (top run 19c, flow at 0bb1355, check at the next commit)
================================================================================

The port budgets stand against the mean clock arrival of the top's own registers, the register nearest it being
the reference (the SDC asks the sign-off tool's at_mean_arrival). The top's timing views and the integration
notes give the chip that reference. With the engines flat, their some 7,500 registers counted into the mean as
well, so the flat sessions timed the ports against another register, and channel 2's AXI inputs missed hold by
0.061 ns at the fast corner in the flat view only (run 19b). Each flat session now takes the registers that the
top view's session of its mode and corner chose (``FLAT_OUT/top-MODE-CORNER.reference``), and stops when that
file is missing, names no register for a clock that the SDC asks about, or names a pin that the flat netlist
lacks (each seen once: ``cannot read .../top-func-fast.reference``, ``the top view chose no reference register
for clk_fab``, ``no pin nosuch/CLK in the flat netlist``). On run 19c (run 19
carried through the open-net and final stages by make, in the main build)::

    timing flat-func-fast hold WNS -0.007 TNS -0.021
    timing flat-func-slow setup WNS -0.086 TNS -0.086
    timing flat-func-slow hold WNS -0.000 TNS -0.000
    flat_timing flat-func-fast FAIL: hold WNS -0.007

The references are u_channel0/u_reader/axi_araddr[18] (clk_core, fast), u_channel1/u_reader/words_left[12]
(clk_core, slow) and u_reg_file/fifo_entry[126] (clk_fab). The fast hold miss is now 7 ps on axi2_rdata[28] into
u_channel2/u_reader/stage_data[28], a path of the top alone, whose capture clock runs 7 ps later with the
engines' clock pins loaded by their netlists; the setup miss is unchanged (the AHB read data from the register
file in the spine to ahb_hrdata[2]).

Top runs 21 and 22 (the electrical ECO stage)
=============================================

Run 21 sizes up place10602, the sg13g2_buf_2 behind ahb_hrdata[2], so the setup miss goes; six hold misses of
at most 4 ps stay at the fast corner::

    timing flat-func-slow setup WNS 0.087 TNS 0.000
    timing flat-func-fast hold WNS -0.004 TNS -0.014
    compare func-fast hold boundary pins 748 flat minus top: mean -0.017 min -0.061 max 0.034
    compare func-fast hold worst u_engine2/out_data[16]                   output flat  -0.004 top   0.011

Two are channel 2's AXI read data inputs, which also miss in the top's own session at that corner, and four are
engine outputs into the top's registers, which pass with the engine's Liberty view and miss with its netlist.
Sign-off reads +0.037 ns on u_channel2/out_data_q[16] and +0.051 ns on axi2_rdata[28]. Its reference register for
clk_core at the fast corner is u_channel3/u_writer/bursts_out[1], where this check's top session chose
u_channel3/u_reader/stage_data[2]; the reference path gets no credit for reconvergence pessimism, so the choice
moves the ports' hold by tens of picoseconds.

Run 22 (a copy of run 21's folder, the ECO stage at eea714c) gives those registers a hold margin in the flow, 65 ps
behind the engines and 100 ps behind the input ports, and the check passes::

    timing flat-func-fast hold WNS 0.008 TNS 0.000
    timing flat-func-slow setup WNS 0.080 TNS 0.000
    timing flat-func-slow hold WNS 0.004 TNS 0.000
    flat_timing: PASS
    clock_skew insertion 4.198 ns (limit 5.100), skew 0.778 ns (limit 0.800) over 12107 registers and SRAM clock pins
