=======================
Top detailed route
=======================

Run 7 stuck over the (m,n) table
================================

Detailed routing of the run 7 global route fell quickly and then stalled at about 1,100 violations, all on Metal4
and above::

    [INFO DRT-0199]   Number of violations = 14376.
    [INFO DRT-0199]   Number of violations = 3579.
    [INFO DRT-0199]   Number of violations = 1352.
    [INFO DRT-0199]   Number of violations = 1093.
    Viol/Layer      Metal4   Via4 Metal5 To..a1 To..l1
    Short              476      0     71      2    108

The count fell by about 2% a pass, so the run was stopped after 57 minutes. A DRC report after the second pass put
1,145 of 3,346 markers over the (m,n) table and most of the rest over the inner staging SRAMs. The Metal4 shorts
were with VDD and VSS. Each SRAM's LEF blocks Metal4 in strips and leaves gaps of 3.3 to 4.9 um where its own Metal4
supply pins run. Global routing counted those gaps as capacity, and with the lowered Metal4 reserve it sent vertical
nets over the table through them. TopMetal1 had no reserve at all, although its wires need 3.28 um on a 2.28 um
track pitch.

Global route again
==================

``flow/margam_cabac/route_layers.tcl`` now closes Metal4 over every SRAM and keeps 30% of TopMetal1. That left the
upper clock nets too little vertical room on TopMetal1 alone, so they may use Metal4 too, and Metal4 is closed in
a 20 um strip along the trunk's run up the spine to keep the trunk on TopMetal1.

.. list-table::
   :header-rows: 1

   * - Global route
     - Change
     - Result
   * - grt3
     - SRAMs closed on Metal4, TopMetal1 reserve 0.3
     - not settled after 46 of 50 extra iterations (20 min), stopped
   * - grt4
     - upper clock nets on Metal4 to TopMetal1, trunk strip closed on Metal4
     - overflow 1 (3 nets for 2 tracks at engine 0's northeast corner)
   * - grt6
     - Metal3 and Metal5 reserves 0.45 and 0.1, up to 100 iterations
     - overflow 0, but a leaf clock net detoured 1.6 mm, WNS -5.84 ns
   * - grt7
     - no reserve on Metal4 and 0.2 on Metal2 only within 40 um of the table
     - overflow 0, WNS -0.10 ns, +0.10 ns after repair

With Metal4 closed over the table, the vertical capacity past it (two 66 um side channels and TopMetal1) is about
550 tracks for about as many nets. In grt6 the router found room for the leaf net of
``u_channel3/slice_clk`` only by a detour to the band's edge and back, which clocked the ``start_*`` registers of
channel 3 nanoseconds late. grt7 gives the tracks back only in the strip across the table and keeps the usual
reserves elsewhere. grt6 also showed that the stage read a congestion report left by an earlier run, since the
router writes one only when overflow remains; the stage now deletes it first.

Run 13 converged
================

Run 13 routed the grt7 global route in detail on 8 threads. It reached no violations in eight passes, then three
rounds of antenna repair (53, 11 and 1 nets) each routed clean::

    [INFO DRT-0199]   Number of violations = 13128.
    [INFO DRT-0199]   Number of violations = 3343.
    [INFO DRT-0199]   Number of violations = 2932.
    [INFO DRT-0199]   Number of violations = 52.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.

The first pass took 4.6 minutes and the eight passes about 25. Run 13 was built against older engine views (from
before engine route 4), so it served only to judge the route settings. Its last step could not write its DRC report
after the run's folder had been renamed, so it left no database.

Run 14 to GDS
=============

Run 14 rebuilt the top from synthesis against the views of engine route 5 (RTL b130ee0, before the engine's ECO),
with the clock balance estimating clock wires as Metal5. Detailed routing reached no violations in twelve passes
(12,002 at first), and the antenna rounds routed clean after 38, 3 and 2 nets. Its first try stopped at the first
antenna round::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clk_core_up_net

The trunk's run up the spine needed a diode and is dont_touch. The detailed-route stage now frees such nets for the
repair, as the global-route stage already did. The GDS stream then stopped on its own warning check with
``Warning: No mapping for purpose 'BLOCKAGE' - layer is ignored``, from the floorplan's placement blockages, which
have no layer; that warning is now expected. Two nets were still over the antenna ratio after three rounds, so the
stage now runs up to five.

Run 14 sign-off
===============

The whole sign-off of run 14 (``signoff run signoff/margam_cabac.toml -D layout=...``, patience 6) passed lock,
design, size, structure, placement, crossings, equiv, grid, bench, parasitics, power, corners, routing, exceptions,
constrained, sdc, ir, coverage, rtl, macros and mutants. Its misses::

    FAIL  antenna      fail nets: 2 nets break an antenna rule (ratio 342.46 and 568.98, at most 200)
    FAIL  electrical   slew: 5 pins over (2.885 ns, at most 2.507); capacitance: 32 pins over at the slow corner
                       (391 fF, at most 300, u_rc_status/rc_engine[1]), 4 SRAM B_DOUT pins at the fast corner (88 fF, at most 64)
    FAIL  slack        setup/func/slow: -0.20383 ns, u_channel2/u_reader/stage_valid to the clock gate of a
                       completion-queue entry, 5 of 10932 endpoints; hold/func/fast: -0.077504 ns, 133 endpoints;
                       hold/func/typ: -0.033673 ns, 12 endpoints
    FAIL  clocks       slew/func/typ: 151.1 ps (at most 150), 2 of 5075 pins
    FAIL  lvs          macro/cabac_engine: 1 faults at the macro's edge: a wire touches its inner Metal3 at (1255.82, 509.88)
    FAIL  gatesim      0 of 24: every run fails from random start states seed2 and seed3 on
                       cabac_bit_buffer.sv:146, an assertion of the engine's RTL

Of the 133 fast-corner hold misses, 113 are top registers that take engine outputs and 20 are scan inputs of top
registers. The static drop passed its check. The gate-level failure is an assertion on the bit buffer's credits
with no reset guard: at a random start it sees the credit count before the first edge resets it. With the guard,
the engine's synthesized netlist changes by five cells, so the change waits for the next engine rebuild. The run
took 2 h 28 min, most of it in ``drc``, and ended::

    FAIL  drc          fail rule/M3.b: 3 of 'Min. Metal3 space or notch: 0.21 um' at (1255.80, 1287.30),
                       (1255.80, 1200.26), (1811.88, 1200.36)
    FAIL  levels       fail cabac_engine: build/signoff/cabac_engine/report.json says FAIL
    PASS  goals        2 of 2 items passed
    ERROR record       runs/signoff.csv has no row for margam_cabac
    SIGNOFF FAIL margam_cabac (not signed off): 22 passed; failed: gatesim, antenna, drc, lvs, slack, clocks,
    electrical, levels, record

The DRC markers and the LVS fault all lie on the engines' pin edges (x = 1255.80 is engine 0's and engine 2's east
edge, x = 1811.88 engine 1's west edge), in the strip where the engine's abstract leaves Metal3 open for the top's
pin access. ``levels`` read the engine run that the top's views came from (route 5, before the ECO).

.. image:: images/top_run14.png
   :width: 600

Run 15
======

Run 15 is run 14's flow on the views of the engine after its ECO, from synthesis to GDS in 87 minutes on 8 threads.
A partial sign-off (slack, electrical, clocks, antenna) read setup -0.785 ns (303 endpoints) on the same
reader-to-completion-queue paths, fast-corner hold -0.016 ns (27 endpoints, against 133 in run 14), clock slew
166 ps on 6 pins and 1 antenna net. The placed database had read +0.393 ns. On both runs the worst paths run from
channel 2's reader in the band to the completion queue in the spine, through small gates that drive long wires
(a nand2b_1 into 0.18 pF, 1.7 ns of slew), and the flow does no repair after detailed routing. clk_core skew over
both levels is 0.894 ns (run 14: 0.925 ns). Not run on run 15: DRC, LVS, the gate-level runs and the other
checks of a whole sign-off, and flat timing beyond its setup (-0.939 ns) and hold (-0.154 ns slow, -0.135 ns fast)
summaries.

Runs 16 and 17
==============

Both runs start from the engine of route 6 and from a flow that sees the wires as sign-off does (capacitance
scaled by corner, the SDC read again after every estimate, repairs with both corners loaded). They stopped early
and decided what run 18 changes.

Run 16 took the RTL that registers every signal between band and spine at both ends (cb9ab81, f006960). At
placement the worst slack at the slow corner rose to +0.447 ns, against -0.785 ns at sign-off on run 15, so the
band-to-spine paths were mended. But the registers added 56,330 um2 to the top (810 scan flops):

::

    u_channel0..3          +5,257 to +5,398 um2 each (their copies of SE base, SE words and output address)
    u_completion_queue     +11,886 um2 (the results sampled again)
    u_scheduler            +10,567 um2 (a 144-bit head register)
    top level              +10,260 um2 (the mailbox word captured on the core side)

The die grew to 3,074.88 x 2,048.76 um (6.30 mm2, goal at most 6.22 mm2), the five core scan chains to 1,075
flops each (plan about 1,000), and the tree builder padded the band and engine branches with 208 delay buffers to
match the deeper gated trees, which took the insertion to 5.22 ns at the slow corner (limit 5.1 ns). The RTL then
kept the registers on the controls only (complete, recorded, dispatch, open, oldest, engine idle, init request)
and dropped the wide copies, whose sources are registers held stable while they are read (7eb61d0, 7802fa8):
41 flops added in all.

Run 17, on that RTL, placed at 51.7% with a worst slack of +0.206 ns at placement (an AXI W-ready input path) and
built a tree of 3.81 ns insertion and 0.539 ns skew over both levels at the slow corner (estimates). Its global
route ended with 6 gcell edges of overflow after 100 extra iterations, all beside the north-east engine's
top-west corner::

    violation type: Horizontal congestion
        srcs: net:out_data\[53\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (1792.8000, 1677.6000) - (1800.0000, 1684.8000) on Layer -

The spine was 550.56 um wide there, since the outline search took the narrowest width that meets 52%. Run 14,
with the same links, routed at 555.36 um. The floorplan now keeps the spine at least 555 um wide.

Run 18
======

Run 18 is the first top run on the frozen RTL (7802fa8), the views of engine route 6 and the present flow. It was
started at a645810 and, after each stop below was mended, continued from the stage that had changed, on 8
threads. The outline search gave a band of 310.80 um, a spine of 555.36 um and a die of 3050.40 x 2029.86 um
(6.192 mm2). The floorplan check passed 36 of 37 items on the placed design (utilization 51.77%, chains of 921
to 924 flops, channels 29.82 um, outline 1.5028) and failed the new bound on the west-edge registers (2,067 um
against 900 um).

The tree came out at 3.81 ns of insertion and 0.648 ns of skew over both levels at the slow corner on placement
estimates at maximum RC, with 13 early clock gates delayed. Global routing ended without overflow after 26 extra
iterations. There the engine pins came 0.2 to 0.3 ns early again, and balancing on the routed estimate (eight
delay cells ahead of the engine branches and taps) brought the skew from 0.773 to 0.570 ns::

    clock slow all clk_core registers: 2.903 to 3.676 ns, skew 0.773 ns
    balance: 8 delay cells
    clock slow all clk_core registers: 3.219 to 3.789 ns, skew 0.570 ns

The global-route stage stopped four times on the router's incremental mode, each time on a different edit, and
each fix is in the flow:

- ``[ERROR RSZ-3017] insertBufferBeforeLoad`` on a trunk buffer held dont_touch since the tree stage;
- ``[ERROR EST-0104] inconsistent parasitics state`` after global_connect inside the incremental pass, after the
  second incremental pass of a session, and on the resizer's first edit after a pass had ended; the balance now
  runs in the hold stage's single pass, ahead of hold repair;
- a segmentation fault in ``grt::GlobalRouter::addDirtyNet`` when a cell was moved off an engine, or when the
  legalizer moved cells that the repairs had made before the pass opened; the repairs now run inside the pass.

With those fixes the global-route stage ran through. Before its repairs the routed estimate read -0.40 ns of
setup, after them +0.05 ns, and antenna repair ended with no violation. But the stage also left one group of
spine registers with their clock up to 1.2 ns late, and hold at -1.01 ns::

    clock slow tap spine: 2170 registers, 3.140 to 4.531 ns, mean 3.323 ns
    clock slow all clk_core registers: 2.903 to 4.531 ns, skew 1.628 ns

The hold stage then balanced the taps and the engine branches again (eight delay cells) and repaired hold with
both corners loaded, ending at setup +0.05 ns, hold -0.37 ns and a skew of 1.425 ns over both levels at the slow
corner on the routed estimate. A probe of the hold stage's database found the top's flops between 1.92 and
4.88 ns, against 3.16 to 3.81 ns after the tree, the latest being completion-queue entries (entry[282] to
entry[302] at 4.64 ns). So the global-route stage's repairs changed clock nets, which run 14's same repairs did
not. One lead, not verified: every estimate is now followed by a new reading of the SDC, after which the resizer
may take clock nets for data until the clocks are propagated again. Detailed routing was started but not
finished within this run, and nothing after it (route repair, extraction, sign-off, flat checks) has been run on
run 18.

.. list-table::
   :header-rows: 1

   * - Run 18, slow corner, maximum RC
     - After the tree
     - Global route, before repair
     - Global route, after repair
     - Hold stage
   * - setup
     - +0.30 ns
     - -0.40 ns
     - +0.05 ns
     - +0.05 ns
   * - hold (both corners)
     - +0.05 ns
     - -0.15 ns
     - -1.01 ns
     - -0.37 ns
   * - skew over both levels
     - 0.648 ns
     - 0.773 ns (0.570 after balance, earlier attempt)
     - 1.628 ns
     - 1.425 ns

.. image:: images/top_run18_grt.png
   :width: 600

Run 18 after the hold stage, before detailed routing (TopMetal2 hidden): the band with the staging SRAMs, the
engines 2x2 at 1237.44 x 824.04 um, and the spine of 555.36 um with the (m,n) table at mid-height. The Metal1
rails of the placed rows fill the band and the spine.


Run 19
======

Run 19 continues run 18 from the clock tree, on the same RTL, engine views and 8 threads, with the fixes below
(f8afc0d and 801d54b).

Run 18's clock fault came from one net. A probe of run 18's global-route database timed the worst hold path into
completion-queue entry[302] and found its clock leaf, ``clknet_3_0__leaf_u_completion_queue/entry_clk[0]``, at
0.65 pF with 1.86 ns of slew at the registers and 0.98 ns of wire delay::

     5    0.65    0.08    0.20    3.78 ^ clkbuf_3_0__f_u_completion_queue/entry_clk[0]/X (sg13g2_buf_16)
                  1.86    0.98    4.76 ^ u_completion_queue/entry[302]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -1.01   slack (VIOLATED)

Its guides ran 4.7 mm for a span of 0.5 mm: east along the channel between u_engine1 and u_engine3 to the die's
edge, north past u_engine1 and back west under the band. It was the only clock net of the 1,609 routed like that.
The buffer stood 40 um south of the (m,n) table and its five registers 250 to 350 um north of it, and after the
legalizer had moved the buffer 15 um during the stage's repairs, the incremental route found no vertical track
left past the table on the clock layers (Metal4 to TopMetal1). The lead of run 18 was wrong: the clocks stay
propagated after each new reading of the SDC, since the port-budget helper sets them whenever the tree is built.

The tree builder had set that buffer up. It places each buffer at the middle of its sinks, and entry 0's
registers lie on both sides of the table, so the middle fell inside the SRAM and legalization put the tree's
root and six of its eight leaf buffers at the table's south edge, while the clock gate and most registers are
north of it. The gate (sg13g2_slgcp_1) drove 0.10 pF down across the table at 0.63 ns of slew, and most leaf
nets crossed back. We changed three things:

- After the builder, each of its buffers that stands beyond an SRAM's edge from most of the registers below it
  moves to the SRAM's far edge, from the root down (46 buffers in this run).
- With the gate nets short, the queue's gates came 0.53 to 0.60 ns ahead of the top's mean (the slow edge had
  delayed them before), more than one dlygate4sd1 makes up. The delay cell ahead of an early gate is now the
  longest that does not put it behind (buf_2, dlygate4sd1, 2 or 3 at about 0.12, 0.24, 0.32 and 0.58 ns).
- The global-route stage lists every clock net routed over twice its span plus 300 um, and stops when one runs
  more than 2 mm beyond its span. On run 18's database it stops on the one net above. In run 19 it lists two
  nets round the staging SRAMs (1,750 um for 695 um on a clk_fab delay net, 1,253 um for 385 um on a west-tap
  buffer) and goes on.

With these the tree stage ended at 3.82 ns of insertion and 0.660 ns of skew over both levels at the slow corner
(0.372 ns fast) on placement estimates. Global routing left no overflow. Its repairs ended at -0.77 ns of setup
in the flow's own mode, where scan_en is free (scan_en into channel 1's output registers, and ahb_hrdata[8]
behind a long wire from the register file), and +0.03 ns of hold. The hold stage balanced the engine branches
again (six delay cells, the engine pins having come 0.24 ns early once routed) and brought the skew from 0.806
to 0.676 ns, with hold at +0.05 ns::

    clock slow all clk_core registers: 2.901 to 3.708 ns, skew 0.806 ns
    balance: 6 delay cells
    clock slow all clk_core registers: 3.032 to 3.708 ns, skew 0.676 ns

Detailed routing converged to no violation in seven passes (2,956, 2,621, 90, then single figures), and three
antenna rounds cleared 34 nets. Route repair read the extracted parasitics at -0.74 ns setup (the scan_en paths
again) and -0.13 ns hold, buffered 56 nets for slew, fanout and capacitance, resized five cells for setup
(+0.108 ns after) and put in 367 hold buffers. It routed 1,435 nets again, and the detailed route went from
3,710 violations to none. Our final session read +0.01 ns setup and +0.02 ns hold over both corners.

Sign-off's whole run on this database (at f2ee895) passed setup and hold in both modes at every corner, the
clocks check, power, static IR drop and the antenna check, with the bench, coverage, mutants, the gate-level
runs, the equivalence and RTL comparisons and the rest of the logic checks::

    func slow_1p08V_125C   setup +0.0113 ns   hold +0.0493 ns
    func fast_1p32V_m40C   setup +2.8785 ns   hold +0.0244 ns
    shift slow_1p08V_125C  setup +16.6629 ns  hold +0.0493 ns

It failed routing, parasitics, LVS and DRC on one fault, and electrical limits on another. Route repair's detailed route had
left three of the six clock-trunk nets open, though it reported no violation; they had been whole after the first
detailed route::

    fail opens: 3 of 31867 signal nets open: clk_core_engines_1_net (clk_core_u_engine2/A on Metal1 at
      1261.040 440.577 um does not reach clk_core_u_engine3/A), clk_core_engines_2_net (...),
      clk_core_channel_net (clk_core_foot/A on Metal1 at 1530.050 13.025 um does not reach clk_core_channel/X)

In the DEF, clk_core_channel_net's Metal5 ends 17.8 um short of the via on clk_core_foot's pin. The three nets
carry the trunk's non-default rule, and the router had ripped them up while it cleared the violations around the
rerouted nets. Nothing in the flow looked for opens, so the views were written on them. The final stage now stops
on a driven pin outside its net's extracted network (e04901b), and a new stage after route repair, on its own
extraction, destroys each open net's wire and routes it again from its guides. On a copy of this database (run
19b) the stage found the three nets, the detailed route ended with no violation and no antenna, and the final
stage's check passed.

The electrical misses are of two kinds. Thirteen pins are over their capacitance limit at the slow corner
(worst place10602/X at 735 fF against 600, a buffer that placement repair put on a long net) and two over the
slew limit (wire4790/A at 2.947 ns against 2.507), nets that route repair's detailed route lengthened after its
one round of repair. The other is u_channel2's staging SRAM, whose B_DOUT[19] drives 90 fF at the typical
corner and 80 fF at the fast one against 64: the capture register se_data[19] sits at (1267.6, 1615.7) um, south
of the SRAM and 230 um from its pins on the north edge, because placement pulls the staging registers toward the
engine link that they feed. The plan puts every DOUT register at the macro's pins; the placement does not hold
them there yet.

Run 19b
-------

Run 19b is run 19's route-repair database put through the new stages on a copy of the flow folder (5_4_extract,
5_5_opens, 6_final and the GDS, at e04901b), and signed off with every check that reads the layout except drc.
Routing, parasitics and LVS passed. Setup stayed at +0.011 ns, and hold at the fast corner went from +0.024 to
+0.037 ns with the trunk whole again. The project's flat checks on it::

    clock_skew insertion 4.198 ns (limit 5.100), skew 0.778 ns (limit 0.800) over 12107 registers and SRAM clock pins
    clock_skew split: top to the engine pins 1.825 ns, inside an engine 1.956 ns
    timing flat-func-slow setup WNS -0.086 TNS -0.086
    timing flat-func-fast hold WNS -0.061 TNS -0.627

The setup miss is u_ahb_slave/reg_index[6] to ahb_hrdata[2], the AHB read data from the register file in the
spine to its west pin, in the flat session and in the one with the engines' Liberty views alike; sign-off times
the same path within its limit with its own extraction. The hold misses are 35 of channel 2's AXI inputs (rdata,
wready, bvalid, awready) at the fast corner and appear only with the engines flat, where the mean arrival that
the port budgets count from moves (-0.007 ns with the engines' views).

.. list-table::
   :header-rows: 1

   * - Top, slow corner unless named
     - Run 18 (hold stage)
     - Run 19 (sign-off)
     - Run 19b (sign-off and flat checks)
   * - setup
     - +0.05 ns (estimate)
     - +0.011 ns
     - +0.011 ns, flat -0.086 ns
   * - hold, fast corner
     - -0.37 ns (estimate)
     - +0.024 ns
     - +0.037 ns, flat -0.061 ns
   * - skew over both levels
     - 1.425 ns (estimate)
     - \-
     - 0.778 ns (flat)
   * - open nets
     - \-
     - 3
     - 0
   * - electrical misses (slow corner)
     - \-
     - 13 capacitance, 2 slew
     - 13 capacitance, 2 slew

.. image:: images/top_run19.png
   :width: 600

Run 19 after route repair (TopMetal2 hidden). Not yet run on either: a whole `make signoff` from an empty build,
and DRC on run 19b. On run 19, DRC (2 h 34 min) found 7 Metal5 minimum-area markers (M5.d), all at the broken
ends of the three open trunk nets, and none at the engines' pin edges, where run 14 had its M3.b markers::

    fail rule/M5.d: 7 of 'Min. Metal5 area (um2) = 0.144' at (1530.72, 1294.02) in margam_cabac, ...
    SIGNOFF FAIL margam_cabac (not signed off): 18 passed; failed: gatesim, equiv, rtl, routing, antenna, drc,
      lvs, parasitics, slack, clocks; open: electrical, levels, record

Of those, gatesim, equiv, rtl, antenna, slack and clocks failed only on pending rows that no longer had a miss
under them, and levels read the engine's sign-off of 837e280, whose inputs predate the top's last RTL changes.

Run 19c
-------

Run 19c is run 19's route-repair database carried through the open-net and final stages, the GDS, the views and
the picture by make in the main build (the committed flow at 0bb1355, from a clean worktree), and signed off
whole with ``--record`` (DRC included, 2 h 18 min). The open-net stage found the same three trunk nets and
routed them again. Every check that had failed on run 19 for those nets now passes; the verdict still reads
FAIL, but each failure is a pending row with nothing under it, and only the electrical limits stay open::

    FAIL  routing      fail pending/opens: nothing fails under the pending row margam_cabac:routing:opens: remove the row
    FAIL  drc          fail pending/rule/M5.d: nothing fails under the pending row margam_cabac:drc:rule/M5.d: remove the row
    FAIL  levels       fail pending/*: nothing fails under the pending row margam_cabac:levels: remove the row
    FAIL  record       note: 16 figures were written to runs/signoff.csv, not compared
    OPEN  electrical   11 of 19 items passed
    SIGNOFF FAIL margam_cabac (not signed off): 24 passed; failed: routing, drc, lvs, parasitics, levels, record;
      open: electrical; not applicable: frozen, rebuilt, faults

Its figures: setup +0.011 ns, hold +0.037 ns, power 70.59 mW, die 6.192 mm2, 27,015 timed endpoints, bench
472.26 and 434.52 Mbin/s. The levels check now finds the engine's sign-off of f23f8bc, which postdates the top's
RTL. The electrical misses are run 19's: 13 pins over their capacitance limit and 2 over the slew limit at the
slow corner, 6 of the former staging SRAM outputs. On the same database the flat timing check, with the port
budgets' references taken from the top view (1dc472c), gives -0.086 ns setup on the AHB read data to
ahb_hrdata[2], through the same 1.45 mm net of place10602 that misses the capacitance and slew limits, and
-0.007 ns hold at the fast corner (runs/flat_timing.rst).

Run 19d
-------

Run 19d took run 19's route-repair database, in the main build by make, into a second electrical repair
(flow/margam_cabac/route_electrical.tcl, 0c69402): repair_design on route repair's extraction with 20% margins
on slew and capacitance, then an incremental global and detailed route of the nets that it touched. The repair
found 14 slew, 3 fanout and 101 capacitance violations at those margins, resized 6 cells and inserted 67 buffers
in 112 nets, and 309 nets lost their wires. The incremental global route of those nets then ran its maze
iterations for about 25 minutes and stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

So the stage was kept out of the flow's chain (as ``make -f flow/flow.mk -f flow/top.mk
flow-top-route-electrical``, both removed when the ECO stage of run 21 replaced them), and the main build was
run 19c again, every stage up to date. Route repair's
incremental route of 1,435 nets on the same database had passed, so the new buffers' nets, not their number,
meet the congestion; where, the router did not say, and no congestion report was written. A try on a copy of
the folder with ``-allow_congestion -congestion_iterations 30`` on the incremental global route, leaving the rest
to the detailed router, ended worse: the global route finished with congestion (GRT-0115), the detailed route
stood at 227,013 violations after its first iteration and about as many after its third, and stopped::

    INSTTERM: (INST/CELL/TERM/NET) clk_core_u_engine0 sg13g2_buf_8 A clk_core_engines_2_net
    [ERROR DRT-0206] checkConnectivity error.

That is the trunk net that route repair's detailed route had broken on run 19.

A third try (8722bd0, on the copy) repaired only the 14 nets that our session finds over a limit on route
repair's extraction, the same pins as sign-off's, each with ``rsz::repair_net_cmd`` at 20% margins. Its
incremental global route of the 100 nets that lost their wires passed at once, but the detailed route stayed at
18 violations from its fifth iteration on (6 Metal1 spacing, 5 Metal5 minimum area, 7 Metal5 shorts) and then
stopped on two clock-trunk nets that it had broken::

    Error: clk_core_engines_1_net 1 pin not visited #guides = 7
    Error: clk_core_engines_2_net 3 pin not visited #guides = 21
    [ERROR DRT-0206] checkConnectivity error.

A rerun of that try with every dont_touch cell of the clock structure held (FIRM) through legalization, and a
stop if a dont_touch net were among the rerouted ones, went the same way, violation for violation (538, 80, 76,
18) and on the same two nets; none of the clock structure's nets had lost its wires. So the detailed router
rips up the trunk's existing wires itself while it clears the violations around the rerouted nets, and does
not put them back. That change was not kept. None of the three tries gave a database. What limits them is the same as in run 19's route repair: an
incremental detailed route near the clock trunk (non-default rule, Metal5 and TopMetal1) rips trunk wires up
and does not put them back, and there the router stops where route repair's pass had left the nets open.
Protecting the trunk from the detailed router is open.

Run 21
------

Run 21 takes run 19c's open-net database through a new stage, the electrical ECO
(flow/margam_cabac/route_eco.tcl, 5_6_eco, at f9c38dc), and then the final stage, GDS, views and hand-off by make
in the main build, on 8 threads. The same stage on 4 threads in a copy of the folder gave the same edits and the
same violation counts in every router iteration.

Two causes lay under run 19c's electrical misses. Route repair's one round of repair_design runs on SPEF parasitics
with no wire estimate beside them, so it times the nets of its own new buffers as if they had no wire::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0036] Found 30 capacitance violations.
    [INFO RSZ-0038] Inserted 69 buffers in 56 nets.

place10602/X read 0.70 pF before that repair and 0.74 pF after it. The second cause is what stopped run 19d's
tries: an incremental detailed route rips up the clock trunk's wires (non-default rule, Metal5 and TopMetal1) near
the nets that it routes and leaves them open.

The stage works on the extraction of the open-net database and repairs only by sizing where it can. Every driver
whose capacitance or slew is within 10% of its limit is sized up in its own family (sg13g2_buf_1 to sg13g2_buf_2,
sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2), and a staging SRAM output, which cannot be sized, gets one sg13g2_buf_2 at
its pin. The six nets with a non-default rule are encoded again with the FIXED wire type
(flow/scripts/wire_type.tcl, which checks that every path, point and via comes back the same), and their cells
are held FIRM, so the detailed router treats the trunk as fixed metal and rips up only the other nets::

    route eco: round 1, 44 nets near a limit
    route eco: 30 drivers sized up, 11 macro outputs buffered
    route eco: within the margin with no larger cell: {init_addr[1]} u_completion_queue/_0158_ u_ctx_init/_0262_
    max displacement           22.3 u
    route eco: 331 nets routed again
    [INFO DRT-0199]   Number of violations = 1404.
    [INFO DRT-0199]   Number of violations = 110.
    [INFO DRT-0199]   Number of violations = 101.
    [INFO DRT-0199]   Number of violations = 0.

The first try stopped in the antenna repair, which cannot build the graph of a FIXED wire::

    [ERROR ANT-0016] Cannot create wire for net clk_core_south_net.

So the trunk is ROUTED for each antenna repair and FIXED again for the router after it. One net had an antenna
violation; its diode's route went from 20 violations to none, and the last check found no antenna. The three nets
left within the margin have no larger cell (sg13g2_sdfrbpq_2 and sg13g2_a221oi_1 are the largest of their
families); all three meet their limits.

.. list-table::
   :header-rows: 1

   * - Figure
     - run 19c
     - run 21
   * - pins over the capacitance limit, slow corner (our session)
     - 14 (worst place10602/X 0.74 pF against 0.60)
     - 0 (worst staging B_DOUT at 0.05 pF against 0.064)
   * - pins over the slew limit, slow corner (our session)
     - 2 (wire4790/A 2.95 ns against 2.51)
     - 0 (worst 2.37 ns)
   * - setup, slow corner (our final session)
     - +0.011 (sign-off)
     - +0.15
   * - hold, fast corner (our final session)
     - +0.037 (sign-off)
     - +0.04
   * - flat timing, setup
     - -0.086 ns (ahb_hrdata[2])
     - +0.087 ns
   * - flat timing, hold at the fast corner
     - -0.007 ns (axi2_rdata[28])
     - -0.004 ns (axi2_rdata[28], and 5 more endpoints from -0.004 to 0.000)
   * - clock insertion and skew over both levels (flat)
     - 4.198 ns, 0.778 ns
     - 4.198 ns, 0.778 ns
   * - area with the blocks
     - 5,144,710 um2
     - 5,144,884 um2

.. image:: images/top_run21.png
   :width: 600

Run 21 after the ECO (TopMetal2 hidden).

Its whole sign-off with ``--record`` (at 2ca89e9, DRC included, 2 h 4 min) passed every check and failed only
on the pending rows of the misses that it no longer has::

    FAIL  electrical   19 of 21 items passed, 1087 s
            fail pending/slew/*: nothing fails under the pending row margam_cabac:electrical:slew/*: remove the row
            fail pending/capacitance/*: nothing fails under the pending row margam_cabac:electrical:capacitance/*: remove the row
    PASS  drc          3 of 3 items passed, 7437 s
    SIGNOFF FAIL margam_cabac (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

Sign-off's figures: setup +0.147 ns, hold +0.037 ns (u_channel2/out_data_q[16] from u_engine2), no pin over a
capacitance or slew limit at any corner (worst 52 fF against 64 at a staging SRAM output), IR drop 0.156% on VDD
and 0.176% on VSS, 70.59 mW, bench 472.26 and 434.52 Mbin/s, coverage 99.6% and 99.0%, mutants 86.7% and 90%.
The rows are removed (07e2fbc); a whole run after that has not finished.

The flat check's hold misses are at the fast corner only. Two are AXI read data inputs of channel 2 whose hold
slack is -0.004 and -0.002 ns in the top's own session at that corner alone; the final stage, with both corners
loaded, reads +0.04 ns. Four are engine outputs into the top's registers, which the engine's Liberty view gives
+0.011 to +0.017 ns and its netlist -0.004 to 0.000 ns (over the 748 boundary pins the flat hold slack is 17 ps
lower than the view's on average). Neither was repaired here.

Run 22
------

Run 22 is the ECO stage as the flow now has it (eea714c), run on a copy of run 21's folder from the same
open-net database, by running the stage scripts on 4 threads, not by make. Beside the electrical edits, it gives
a hold margin at the fast corner to the pins where the views and the flat check disagree: 65 ps for the top's
registers behind the engine outputs and for the engine inputs, since the engine's Liberty view reads hold up to
61 ps above its netlist over the 748 boundary pins, and 100 ps for the registers behind the input ports, since
the port budgets' reference register (the one nearest the mean clock arrival) moves between sessions. A
sg13g2_buf_1 goes before each such pin, and a sg13g2_dlygate4sd1_1 where the buffer is not enough::

    route eco: hold at u_channel2/out_data_q[16]$_DFF_P_/D, +0.037 to +0.100 ns with sg13g2_dlygate4sd1_1
    route eco: hold at u_channel2/u_reader/stage_data[28]$_DFF_P_/D, +0.054 to +0.068 ns with sg13g2_buf_1
    route eco: 92 pins at the engines and input ports below their hold margin at the fast corner
    route eco: 675 nets routed again

The first try, with 65 ps at the input ports too (d49cdef), cleared the four engine-side misses of the flat check
(the worst boundary pin went from -0.004 to +0.018 ns flat) but left axi2_rdata[27] at -0.002 ns, a pin that the
stage had read at +0.067 ns; the flat session had chosen another reference register
(u_channel1/u_writer/write_addr[26], against u_channel3/u_reader/stage_data[2] on run 21 and sign-off's
u_channel3/u_writer/bursts_out[1]). The detailed route ended with no violation, and three antenna rounds with no
antenna. The final stage reads setup +0.14 ns and hold +0.04 ns, no capacitance or slew miss, and the project's
checks on the copy give:

.. list-table::
   :header-rows: 1

   * - Check
     - run 21
     - run 22
   * - flat timing, setup (func, slow)
     - +0.087 ns
     - +0.080 ns
   * - flat timing, hold (fast)
     - -0.004 ns, 6 endpoints
     - +0.008 ns, PASS in every mode and corner
   * - flat timing, hold (slow)
     - 0.000 ns
     - +0.004 ns
   * - clock insertion and skew (flat)
     - 4.198 ns, 0.778 ns
     - 4.198 ns, 0.778 ns

Run 22 is not signed off and was not made by make; the next run of the flow from its routed stages carries the
same stage.

Run 23
------

Run 23 is the top of ``make signoff`` from a clean checkout of 387ebe7 with an empty build (the release
rehearsal, 8 threads), on engine route 7's views, through the open-net stage and the ECO stage of that commit.
Its sign-off was stopped after the timing and electrical checks had reported. The new ECO stage below was then
run by make in the same build, where the stamps of every stage up to 5_5_opens matched.

The rehearsal
~~~~~~~~~~~~~

From an empty build the engine flow took 25 min and the top's flow 3 h 8 min (02:42 to 05:50); the session ended
while the top's sign-off ran. Run 21 had not predicted it: run 21 stood on engine route 6, and the engine of an
empty build is route 7 (runs/engine_route.rst), whose views differ; the top's global placement diverges from its
first iterations (196 against 195 capacitance violations at the first repair) and the routed top is another
design. At 387ebe7, whose ECO stage only sized for capacitance and slew and gave hold margins, the rehearsal gave::

    FAIL  slack        41 of 42 items passed, 961 s
            fail setup/func/slow_1p08V_125C: -0.28213 ns (at least 0), u_scheduler/head_ptr[0]$_DFFE_PN0P_/Q to u_channel1/u_reader/words_left[11]$_DFFE_PN0P_/D; 2 of 11013 endpoints miss, by 0.3089 ns in all
    FAIL  electrical   17 of 20 items passed, 955 s
            fail slew/func/slow_1p08V_125C: 5 pins over; worst u_ctx_init/_1902_/A1 2.785 ns (at most 2.507), u_ctx_init/_1806_/A_N 2.785 ns (at most 2.507)
    clock_skew insertion 4.390 ns (limit 5.100), skew 0.839 ns (limit 0.800) over 12107 registers and SRAM clock pins
    flat_timing flat-func-slow FAIL: setup WNS -0.505
    flat_timing flat-func-fast FAIL: hold WNS -0.009

(the electrical check's third miss was a pending row that 387ebe7 still had). Every other part of the rehearsal
ended as before: the engine's sign-off passed, the four-state run, the kit comparison (12 identical runs), the
sky130 synthesis and its check, the scan shift on the routed top and the own checks' bad inputs passed; the
sky130 level's sign-off failed only its mutant draw, and the top's floorplan check only its west-edge bound, both
pending.

Three causes, read from the paths:

- Setup: the route repair stage ended at +0.077 ns in its own session, where its new buffers had no wires
  (EST-0027), and at -0.11 ns once they were routed and extracted; the open-net stage, which routes five clock
  trunk nets again, took it to -0.28 ns. The worst path is u_scheduler's head_ptr[0], fanned out through a chain
  of eleven sg13g2_buf_1, each driving eight loads, then a sg13g2_buf_1 into 0.16 pF (1.02 ns of slew).
- Slew: five a221oi/a22oi drivers (u_ctx_init/_1802_, _1805_, u_completion_queue/_1007_, _1111_, u_scheduler/_1992_)
  drive long nets and have no larger cell; the ECO stage listed them and left them.
- Skew: one leaf of u_channel2's slice clock, sg13g2_buf_16 at (1471, 794), has four sinks in two pairs, 520 um
  north-east (slice_qp[3], [5]) and 540 um south-west (start_first_mb[2], [9]); its two far sinks saw 80 ps of
  wire after the buffer and set the latest arrival (4.352 ns in the top's session, 4.390 ns flat), 0.84 ns after
  the earliest sinks inside the engines.

The ECO stage
~~~~~~~~~~~~~

The stage (flow/margam_cabac/route_eco.tcl) gained, each for one of these causes:

- setup by sizing: every endpoint below 0.3 ns at the slow corner has the cells of its worst path sized up in
  family, the slowest stage first, with replace_cell, which keeps each net's extracted wires; a size stays only
  if the endpoint gains, no path through the cell's input nets falls below the margin, and the fast corner's hold
  through the cell stays above 30 ps. The margin is 0.3 ns since the flat check read this path 0.22 ns below
  sign-off (no reconvergence credit, other clock arrivals);
- a sg13g2_buf_4 at the pin of each driver that is near a limit and has no larger cell, taking every load;
- a clock leaf whose sinks span more than 400 um and reach a top register after the earliest top register plus
  the skew limit less 150 ps has its sinks farther than 60 um moved next to its buffer, where their data paths
  keep 2 ns of setup and 0.15 ns of hold;
- every endpoint below 60 ps of hold at the fast corner, not only those behind the engines and input ports, gets
  a buffer or delay cell, and a delay cell stays only where setup keeps 0.1 ns.

One pass (not kept) on the rehearsal's open-net database::

    route eco: 29 drivers sized up, 6 macro outputs buffered
    route eco: 5 drivers with no larger cell buffered
    route eco: setup round 1, 22 endpoints below 0.3 ns at the slow corner
    route eco: setup at u_channel1/u_reader/words_left[11]$_DFFE_PN0P_/D, -0.281 to +0.552 ns
    route eco: setup sizing kept 19 of 20 sizes
    route eco: earliest top clk_core register 3.555 ns, late after 4.205 ns
    route eco: u_channel2/slice_qp\[3\]$_DFF_PN0_ moved 521 um to its leaf buffer clkbuf_4_4__f_u_channel2\/slice_clk on clknet_4_4__leaf_u_channel2/slice_clk
    route eco: 4 registers moved to their leaf buffers
    route eco: 188 pins at the engines and input ports below their hold margin at the fast corner

gave in the final session setup +0.28 ns and hold -0.02 ns, and in the project's checks flat setup +0.209 ns,
flat skew 0.751 ns (insertion 4.304 ns, PASS) and one flat hold miss, -0.054 ns at u_ctx_init/qp[5], behind the
new buffer of u_ctx_init/_0265_ (which the setup sizing had taken to sg13g2_buf_8). In that session the split net
still carried its old extracted wire, so the path looked slow; hence the stage now runs twice, the second time on
the extraction of the first (5_6_eco, 5_6_extract, 5_7_eco), and the final stage starts from 5_7_eco.

The build folder was lost while the second pass routed, so run 23 has no database after the ECO and no sign-off
of one. Run 24 takes the same flow from an empty build.

Run 24
------

Run 24 is ``make signoff`` from an empty build on the scripts of 886884a (8 threads for the top, 4 for the
engine). The engine came out as engine route 7 again, with the same sign-off figures. Up to the open-net stage the
top is run 23 again: the first ECO pass printed the same summary lines as the pass on run 23's database above. The whole
run took 84 minutes to the views on this machine; its hand-off step stopped at the manifest, since the table of
runs had no row for run 24 yet, and after the row was added ``make handoff`` and the top's sign-off and own checks
were run by hand on the same build.

The second pass, on the first pass's extraction, found two setup endpoints below 0.3 ns and 43 hold endpoints
below their margins. Among them was the split path of the first pass::

    route eco: setup round 1, 2 endpoints below 0.3 ns at the slow corner
    route eco: setup sizing kept 3 of 3 sizes
    route eco: hold at u_ctx_init/qp[5]$_DFFE_PN0P_/D, -0.021 to +0.078 ns with sg13g2_dlygate4sd2_1, setup +2.521 ns
    route eco: 43 pins below their hold margin at the fast corner
    route eco: 720 nets routed again

where sg13g2_dlygate4sd1_1 alone had left +0.042 ns. Detailed routing ended with no violation. The top's whole
sign-off then passed every check except ``record``, whose figures for the top were still those of run 21::

    PASS  electrical   19 of 19 items passed, 156 s
    PASS  slack        42 of 42 items passed, 156 s
    PASS  drc          3 of 3 items passed, 2759 s
    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 6376, recorded as 6396 (within 0.02)
            fail wire_length_um: 2.7841e+06, recorded as 2.7218e+06 (within 5.44e+04)
    figures: ... power_mw=71.017 period_ns=8.47 setup_slack_ns=0.29713 hold_slack_ns=0.060165 ...

The figures were renewed with ``--record``. The project's checks on the same build::

    flat_timing flat-func-slow PASS    (setup +0.195 ns, hold +0.066 ns)
    flat_timing flat-func-fast PASS    (hold +0.014 ns)
    clock_skew insertion 4.299 ns (limit 5.100), skew 0.747 ns (limit 0.800) over 12107 registers and SRAM clock pins
    scan_shift top PASS: 22 chains, 12584 flops
    FAIL west_registers: 92 ports, farthest register 2072 um from its pin (pending, runs/top_placement.rst)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23, sign-off on 5_5_opens
     - Run 24, sign-off on 6_final
   * - setup, slow corner
     - -0.282 ns, 2 endpoints
     - +0.297 ns
   * - hold, fast corner
     - not reached
     - +0.060 ns
   * - slew and capacitance
     - 5 slew pins over
     - none over (worst slew 2.219 of 2.507 ns, capacitance 53.7 of 64 fF)
   * - flat setup / hold
     - -0.505 / -0.009 ns
     - +0.195 / +0.014 ns
   * - insertion / skew, both levels
     - 4.390 / 0.839 ns
     - 4.299 / 0.747 ns
   * - power, workload
     - not reached
     - 71.02 mW

Not checked here: the stricter antenna deck of the kit's closing notes was not run on this GDS, and DRC density
is not checked by sign-off.
