========
Releases
========

Release 1.0 is ``make signoff`` on a clean clone of 0a4fb21 with an empty build, on this machine's 15 cores (4
threads for the engine, 8 for the top). It ran unbroken from 17:35 to 20:10, 2 h 35 min, and its closing list
was::

    PASS engine_flow           669 s
    PASS sky130_synth          112 s
    PASS xprop                   6 s
    PASS compare_kits          731 s
    PASS top_flow             5356 s
    PASS signoff_engine        766 s
    PASS engine_floorplan        1 s
    PASS signoff_sky130        557 s
    PASS sky130_check            4 s
    PASS signoff_top          3220 s
    FAIL top_floorplan           4 s (exit 2, build/signoff/all/top_floorplan.log)
    PASS top_floorplan_bad       4 s
    PASS flat_timing            62 s
    PASS clock_skew             46 s
    PASS scan_shift            105 s
    PASS own_bad                77 s
    15 of 16 parts passed

Both levels signed off, each with its figures equal to those recorded in ``runs/signoff.csv`` for engine route 7
and top run 24::

    SIGNOFF PASS cabac_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS margam_cabac: 31 passed; not applicable: frozen, rebuilt, faults

The project's checks read the figures of run 24 again: flat timing passes at every mode and corner (setup
+0.195 ns in func at the slow corner, hold +0.014 ns in func at the fast corner), clk_core insertion is 4.299 ns
and skew 0.747 ns over 12,107 sinks, all 22 chains (12,584 flops) shift, both kits' memory models give the same
streams and cycles in all 12 runs, and the sky130 reference meets 85 MHz (+4.510 ns on clk_core, +2.446 ns on
clk_fab).

The run is a rebuild of engine route 7 and top run 24. The second ECO pass printed the lines that run 24's
record quotes (2 setup endpoints below 0.3 ns, the delay cell on ``u_ctx_init/qp[5]``, 43 hold pins, 720 nets
routed again), and the layout picture of the top came out byte for byte the same as ``images/top_run24.png``.
Run 24's logs were not kept, so nothing beyond those lines and the sign-off figures was compared. The hand-off manifest names
release 1.0 and 0a4fb21 with a clean tree.

Two parts of the closing list are open, and both stand in ``signoff/pending``. The top's floorplan check fails
only its west-edge bound, as in run 24::

    FAIL west_registers: 92 ports, farthest register 2072 um from its pin (ahb_hwdata[14] to u_message_tx/hold\[14\]$_DFF_P_), at most 900
    check_floorplan margam_cabac: 36 passed, 1 failed

The sky130 reference's sign-off run (``--only lock,design,size,bench,coverage,mutants``) ends open on its
mutant draw, 83.3% against 85%, which the pending list names, so the part passes::

    SIGNOFF PARTIAL margam_cabac_sky130 (not signed off): 5 passed; open: mutants

Release bars
============

``signoff run --release`` ran once on each level of the same build, beside the top's sign-off of the closing
list. Neither level has a pending row, and neither has a ``[[fault]]`` entry::

    SIGNOFF PASS cabac_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS margam_cabac: 31 passed; not applicable: frozen, rebuilt, faults

At the release bars the top's DRC left out the kit's extra rules, as the tool does for a release over 10,000
cells (1,186 s against 3,216 s in the whole run, where they passed). Neither run checks density.

Probes on the release streams
=============================

Two of the kit's decks ran once by hand on the hand-off streams. Neither is part of the sign-off or of our
checks.

The stricter antenna deck of the sign-off tool's closing notes (the kit's antenna deck with diodes taken out of
the sum) found nothing in ``cabac_engine.gds`` or in ``margam_cabac.gds``. The top's stream holds the engines,
so the nets that cross the engines' edges, which OpenROAD's abstract hides from the router's antenna check,
were checked there with the diodes that the flow places at both ends.

The density deck shows that the block has no fill. Only GatPoly and TopMetal2 of the top reach their minimums:

.. list-table::
   :header-rows: 1

   * - Layer
     - Minimum
     - Engine
     - Top with engines
   * - Activ
     - 35%
     - 32.93%
     - 31.39%
   * - Metal1
     - 35%
     - 25.43%
     - 24.98%
   * - Metal2 to Metal5
     - 35%
     - 10.94 to 18.92%
     - 11.75 to 18.62%
   * - TopMetal1
     - 25%
     - 5.54%
     - 10.39%
   * - TopMetal2
     - 25%
     - 0%
     - 24.71%

The integration notes give the whole table and leave the fill to the chip.

Not run at the release: the flow's own ``make lvs``, which fails as installed (the sign-off's LVS passed at both
levels). Density stays a known limitation of the hand-off, since the block is delivered without fill.

After the release
=================

The bench's two fab_reset sweeps now hold rst_fab_n for the interface's three clk_fab cycles (``mutants.rst``,
"Fab reset held for three cycles"), and the sky130 constraints name all 22 scan chains
(``sky130_reference.rst``). Neither change touches RTL or the IHP flow, so the release's databases and views
stand. The whole sign-off of each level ran again on the release build with the bench and constraints of
557c95a, each level on 4 threads side by side:

::

    SIGNOFF PASS cabac_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS margam_cabac: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PARTIAL margam_cabac_sky130 (not signed off): 5 passed; open: mutants

Every recorded figure came out the same. The top's mutant draws stay at 86.7% and 90% with the same
survivors, the sky130 draw at 83.3%, and the top's coverage at 99.6% of lines and 99.0% of branches.

Whole run on 9c2d80c
====================

After the ``pictures`` run moved to a 50 MHz core clock (``mutants.rst``, "A core clock below the fabric
clock"), ``make signoff`` ran again on a clean clone of 9c2d80c with an empty build, with the same threads as
the release. It ran unbroken from 22:29 to 01:09, 2 h 40 min::

    PASS engine_flow           660 s
    PASS sky130_synth          112 s
    PASS xprop                   5 s
    PASS compare_kits          754 s
    PASS top_flow             5487 s
    PASS signoff_engine        778 s
    PASS engine_floorplan        2 s
    PASS signoff_sky130        581 s
    PASS sky130_check            5 s
    PASS signoff_top          3344 s
    FAIL top_floorplan           3 s (exit 2, build/signoff/all/top_floorplan.log)
    PASS top_floorplan_bad       2 s
    PASS flat_timing            51 s
    PASS clock_skew             32 s
    PASS scan_shift             88 s
    PASS own_bad                76 s
    15 of 16 parts passed

::

    SIGNOFF PASS cabac_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS margam_cabac: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PARTIAL margam_cabac_sky130 (not signed off): 6 passed; not run: gatesim, equiv, rtl, ...

The sky130 level has no open item now, and the parts that its configuration leaves out are those of a
reference synthesis (function and size only). The only failing part is the top's west-edge bound, as before::

    FAIL west_registers: 92 ports, farthest register 2072 um from its pin (ahb_hwdata[14] to u_message_tx/hold\[14\]$_DFF_P_), at most 900

The flow gave the release's databases again. The top's layout picture is byte for byte ``images/top_run24.png``,
and every physical figure is the release's: engine setup +0.068 ns and hold +0.054 ns, top setup +0.297 ns and
hold +0.060 ns, flat timing +0.195 ns (setup, slow) and +0.014 ns (hold, fast), insertion 4.299 ns and skew
0.747 ns over 12,107 sinks, IR drop 0.151% VDD and 0.164% VSS in the top, clock slew 124.4 ps, 71.02 mW. Only
the bench's figures moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - 9c2d80c
   * - top mutants, all and control
     - 86.7%, 90%
     - 90%, 90%
   * - sky130 mutants, all and control
     - 83.3% (pending), 90%
     - 86.7%, 90%
   * - engine mutants, all and control
     - 96.7%, 90%
     - 96.7%, 90%
   * - top coverage, lines and branches
     - 99.59%, 98.97%
     - 99.59%, 98.97%
   * - gate-level runs of the top
     - 24 of 24
     - 24 of 24, ``pictures`` at 50 MHz

Not run on this build: ``signoff run --release``, the kit's strict antenna and density decks (probed on release
1.0's streams only, above) and the flow's own ``make lvs``.

The hand-off manifest of this build still names its run "release 1.0", which is a fixed setting of the
hand-off makefile, next to the commit 9c2d80c that it records.

Release 1.1
===========

Release 1.1 carries the west-end RTL (bb3e971's, again at d12162f) and the top's flow with its converging
global placement, the global route on exact capacity, and the route repair and ECO fixes of 78482be to
13527a1. ``make signoff`` ran on a clean clone of 13527a1 with an empty build on a new machine (nothing in
``/var/cache`` from earlier builds), 4 threads for the engine and 8 for the top. It ran unbroken from 01:45 to
04:07, 2 h 22 min::

    PASS engine_flow           585 s
    PASS sky130_synth           84 s
    PASS xprop                   5 s
    PASS compare_kits         1053 s
    PASS top_flow             4207 s
    PASS signoff_engine        851 s
    PASS engine_floorplan        2 s
    PASS signoff_sky130        563 s
    PASS sky130_check            4 s
    FAIL signoff_top          3282 s (exit 1, build/signoff/all/signoff_top.log)
    PASS top_floorplan           2 s
    PASS top_floorplan_bad       1 s
    PASS flat_timing            44 s
    PASS clock_skew             28 s
    PASS scan_shift             90 s
    PASS own_bad                77 s
    15 of 16 parts passed

::

    SIGNOFF PASS cabac_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL margam_cabac (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The top's only failing check was ``record``, whose figures were still release 1.0's. The west-end RTL moves
five of them by more than 2%, as top run 53 had shown::

    fail bench_cycles: 49840, recorded as 48354 (within 967)
    fail excepted_endpoints: 4352, recorded as 6376 (within 0.02)
    fail synth_cells: 19664, recorded as 18917 (within 378)
    fail timed_endpoints: 27814, recorded as 27005 (within 540)
    fail wire_length_um: 2.6353e+06, recorded as 2.7841e+06 (within 5.57e+04)

Those five checks ran again on the same build with ``--only bench,size,routing,constrained,exceptions
--record`` (all passed, 9 figures written), and the renewed ``runs/signoff.csv`` was committed (0daaf29)
together with the emptied pending list (8789bc5). Neither commit touches the RTL, the flow or the
configuration, so the build is that of the release commit. The release bars then ran on that build at 0daaf29,
each level with its own ``--out``:

::

    SIGNOFF PASS cabac_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS margam_cabac: 31 passed; not applicable: frozen, rebuilt, faults

Every figure equals the whole run's, and ``record`` passed 18 of 18 items at both levels. At the release bars
the DRC of each level left out the kit's extra rules, as the tool does for a release of over 10,000 cells
(``note: the kit's extra rules were not run``), so the top's DRC took 959 s against 3,278 s in the whole run,
where the full deck passed. Release 1.1 is 0daaf29.

Every own check passed in the whole run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result (whole run on 13527a1)
   * - floorplan
     - 37 of 37 items: utilization 51.67%, farthest west-edge register 548 um from its pin (bound 900),
       channels 29.82 um
   * - flat timing, both levels
     - setup +0.169 ns (func, slow), hold +0.019 ns (func, fast), every mode and corner passes
   * - clk_core insertion and skew
     - 4.445 ns and 0.685 ns over 12,247 registers and SRAM clock pins
   * - scan shift
     - all 22 chains, 12,727 flops (longest 952)
   * - kit comparison
     - 12 runs, identical streams and per-slice cycles
   * - four-state run
     - passes
   * - sky130 reference at 85 MHz
     - +4.475 ns clk_core, +2.040 ns clk_fab, all mapped
   * - each own check on its bad input
     - fails as it must

The top's flow, stage by stage, against what the earlier tops did:

.. list-table::
   :header-rows: 1

   * - Stage
     - Before (release 1.0, or the clean build of cdc5287)
     - Whole run on 13527a1
   * - global placement
     - diverged (``GPL-0324``, HPWL up 30.7%) and fell back to a snapshot at overflow 0.14 to 0.18
     - reaches the 0.10 target at iteration 655 (overflow 0.0999, HPWL 1.794e6 um), no snapshot
   * - detailed placement, largest and mean move
     - 149.7 um and 5.6 um
     - 66.1 um and 3.7 um
   * - global route
     - zero overflow on wrapped capacity (65,534 tracks over the macros)
     - zero overflow on the exact capacity, in every region of the congestion report
   * - route ECO, first pass
     - run 24: 29 drivers sized, 6 macro outputs and 5 drivers buffered, 19 of 20 setup sizes kept, 4
       registers moved, 188 hold pins
     - 38 drivers sized, 11 drivers buffered, 9 of 11 setup sizes kept (13 endpoints below 0.3 ns), no
       register moved, 145 hold pins, 428 nets routed again
   * - route ECO, second pass
     - run 24: 3 of 3 setup sizes kept, 43 hold pins, 720 nets routed again
     - 2 drivers sized, 1 buffered, no setup endpoint below 0.3 ns, 4 hold pins, 18 nets routed again
   * - final session
     - run 24: setup +0.30 ns, hold +0.06 ns
     - setup +0.31 ns, hold +0.06 ns

The ECO figures are those of the rebuild of the whole run on 9d769c3 at b10f235 (runs/top_detail_route.rst),
so the flow gives the same database on another machine at the same thread count. The global route's 844
``GRT-0114`` warnings are the Metal2 and Metal4 adjustments outside the macros, which leave no gcell wrapped
(runs/top_route.rst); the engine's global route prints none.

.. image:: images/top_release11.png
   :width: 600
   :alt: margam_cabac, release 1.1

The top of release 1.1 after the final stage (TopMetal2 hidden): the band along the north edge over the staging
SRAMs, the four engines 2x2 and the spine between them.

.. image:: images/top_release11_place.png
   :width: 600
   :alt: placement density of release 1.1's top after detailed placement

Placement density after detailed placement (macros read as full). The west end is the dense strip at the band's
west end, beside its pins, and the spine's southern half is nearly empty.

.. image:: images/top_release11_grt.png
   :width: 600
   :alt: routing congestion map of release 1.1's top after global routing

The router's congestion map of the global-route stage's database, routed globally again with the flow's layer
settings in a session of its own, without the stage's timing weights (blockages count as usage, so the macros
read as full). The band carries the most, next to the AXI pins, and the staging gap and the (m,n) table's side
channels pass the links down the spine.

The hand-off views were written again on the same build at d3a85cc, once this table of runs had the run's
row, by ``make handoff HANDOFF_ENGINE_RUN="whole run on 13527a1 (release 1.1)" HANDOFF_TOP_RUN=...`` with the
same name. The manifest now names that run for both levels, and the checksums read in both manifests (the
databases, GDS, LEF and netlists of both levels) are the same.

Not run on this build: the kit's strict antenna and density decks (probed on release 1.0's streams only) and
the flow's own ``make lvs``. The top's clock slew at the typical corner is 149.05 ps against 150 ps
(``u_channel2/slice_index[5]``), so it passes with under 1 ps in hand.

Whole run on 2a8c890
====================

The RTL of b73960a mends the I_PCM cut and STATUS.core_in_reset (runs/rtl_freeze.rst). Its first whole run
stopped at the top's global route, and the fixes that followed (runs/top_route.rst) lift the staging row
7.56 um off the engines (402c2c0), put every register below the band on the spine's clock tree (44b7586) and
make the route ECO's slack lookups take the worst of several paths (2a8c890). The build began empty at b52597f,
on a new machine, with ``make signoff`` on 4 threads for the engine and 8 for the top: the engine, the sky130
reference and the top up to its clock tree were made then. The top was made again from its floorplan by
``make flow-top-to-detail-place`` and ``make flow-top-route`` at 402c2c0, 44b7586 and 2a8c890, each stage
starting again where its inputs had changed. ``make signoff`` then ran at 2a8c890 in that build, so that every
stage it found current has the inputs of 2a8c890, and the record of the top was renewed and the release bars
run on the same build at d7aa76b, from a second working tree of that commit.

The top's flow at 2a8c890, against the first whole run on b73960a:

.. list-table::
   :header-rows: 1

   * - Stage
     - Whole run on b73960a
     - Build of 2a8c890
   * - global placement
     - converged (iterations 672 and 652)
     - converged (iteration 639), detailed placement's largest move 74.1 um
   * - global route
     - stopped, 16 of overflow at engine 1's inner top corner
     - no overflow after 56 extra iterations, longest clock net 1,750 um for a 990 um span
   * - detailed route, extracted
     - not run
     - 11,890 violations to none; setup -0.44 ns, hold -0.33 ns, slews up to 3.56 ns
   * - route repair
     - not run
     - 46 buffers, 215 hold buffers, 1,357 nets routed again
   * - route ECO, first and second pass
     - not run
     - 47 and 5 drivers sized, 11 and 1 buffered, 18 registers moved to their leaf buffers, 266 and 6 hold
       pins, 769 and 48 nets routed again
   * - final session
     - not run
     - setup +0.32 ns, hold +0.06 ns

The first pass of the route ECO stopped at 44b7586 in its leaf-move step with ``STA-2201`` (``get_property
-object_type must be specified with object name argument``). Its slack lookups handed ``get_property`` the
whole result of ``find_timing_paths``, which holds one path for each path group that the search meets, and the
stage now takes the worst of them (2a8c890). Which lookup met two groups was not traced.

Every part of ``make signoff`` had ended when this record was written except the top's sign-off, which had
passed every check it had finished but ``clocks`` (the same slew miss) and was still running its DRC with the
kit's full deck, so its verdict is not recorded here. All other parts passed but ``clock_skew``. The release
bars, which run the same configuration, stand in for it:

The release bars on the build, at d7aa76b::

    SIGNOFF PASS cabac_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL margam_cabac (not signed off): 30 passed; failed: clocks; not applicable: frozen, rebuilt, faults
    fail slew/func/typ_1p20V_25C: 171.93 ps (at most 150), u_channel2/slice_index[0]$_DFF_PN0_/CLK; 4 of 5259 pins over

At the top every other check passed, among them setup +0.315 ns and hold +0.060 ns, DRC (without the kit's
extra rules, which the tool leaves out of a release over 10,000 cells) and LVS, IR drop 0.236% and 0.178%,
power 71.74 mW, the bench at 472.17 Mbin/s, coverage 99.61% and 99.03%, and mutants 93.3% and 90%. The record
check passed 18 of 18 on the figures renewed at d7aa76b (``--only bench,size,routing,constrained,exceptions
--record``). Against release 1.1's record, the top's wire length rose by 4.1% (2.743e6 against 2.635e6 um),
its cells from 19,664 to 19,735 and its timed endpoints from 27,814 to 27,818.

Of the project's own checks in the whole run, the floorplan check passed 37 of 37 (utilization 51.68%, the
farthest west-edge register 568 um from its pin), flat timing passed in every mode and corner (setup
+0.114 ns at the slow corner, hold +0.011 ns at the fast), and the sky130 reference passed at 85 MHz
(+4.475 ns clk_core, +1.071 ns clk_fab, all mapped), as did the kit comparison (12 identical runs) and the
four-state run, and the scan shift passed on all 22 chains (12,727 flops). The flat clock check fails:

::

    clock_skew top                sinks  4759 from  3.926 to  4.999 spread  1.073
    clock_skew insertion 4.999 ns (limit 5.100), skew 1.073 ns (limit 0.800) over 12247 registers and SRAM clock pins
    clock_skew FAIL: skew 1.073 ns over 0.800

Of the top's 4,759 register clock pins, 25 lie above 4.72 ns, and all 25 hang on the slice-clock trees of
channels 2 and 3 (``clknet_4_*_u_channel3/slice_clk``, one ``u_channel2/slice_clk`` leaf); the latest are
``u_channel3/start_first_mb`` at 4.999 ns. The four pins over the slew limit are on channel 2's slice clock.
Both slice-clock gates stand in the spine (``u_channel2/u_slice_gate/u_icg`` at 1,301, 1,365 um and
``u_channel3/u_slice_gate/u_icg`` at 1,703, 1,444 um), each behind an ``sg13g2_dlygate4sd2_1`` that the tree
stage puts ahead of early gates, and their trees reach registers in the band and near the southern engines'
pins. Both gates lie more than 100 um below the band, so they were on the spine's tree before 44b7586 as well.
What made their trees late on this build was not traced, and no repair of either miss was tried.

.. image:: images/top_2a8c890.png
   :width: 600
   :alt: margam_cabac, build of 2a8c890

The top of the build of 2a8c890 (TopMetal2 hidden), with the staging row 7.56 um above the north engines.

.. image:: images/top_lifted_row_corner.png
   :width: 360
   :alt: the spine's north end beside engine 1 on the build of 2a8c890

The same corner as in runs/top_route.rst on b73960a: staging SRAM 3 across the top, engine 1 below it on the
right and the spine on the left. The dark strip between the SRAM and the engine is the passage that the lift
opens.

Release 1.2
===========

Release 1.2 carries the RTL of b73960a, which mends the I_PCM cut and STATUS.core_in_reset (runs/rtl_freeze.rst),
and the top's layout on it: the staging row lifted four cell rows off the north engines (de3f0dd), every
register below the band on the spine's clock tree (44b7586), and each gated tree's root beside its clock gate
with the taps as sg13g2_buf_8 (e53b122), which repaired the clock skew and slew that the whole run on 2a8c890
missed (runs/top_route.rst, Gated trees' roots beside their gates).

The build is the one that began empty at b52597f on this machine. The top was made again from its floorplan on 4
threads by ``make flow-top-to-detail-place`` and ``make flow-top-route`` at de3f0dd, each stage starting again
where its inputs had changed, and the route ECO ran for the first time with 85bcb6a's lookups. At dec2f36,
whose only change after de3f0dd pins the top's flow to 4 threads in ``make signoff`` and ``make views``,
``make signoff`` ran in that build from 05:58 to 07:49 (1 h 51 min). It found every stage of both levels
current, so every stage has the inputs of dec2f36. It is not a clean clone with an empty build, which was not
run for this release. The top's record was renewed from the same build while the run went on (d6433c3),
before the whole run's top sign-off read it, and that sign-off's DRC used the kit's full deck (4,160 s)::

    PASS engine_flow             8 s
    PASS sky130_synth          106 s
    PASS xprop                   7 s
    PASS compare_kits         1383 s
    PASS top_flow               95 s
    PASS signoff_engine       1077 s
    PASS engine_floorplan        2 s
    PASS signoff_sky130        700 s
    PASS sky130_check            5 s
    PASS signoff_top          4166 s
    PASS top_floorplan           2 s
    PASS top_floorplan_bad       1 s
    PASS flat_timing            77 s
    PASS clock_skew             42 s
    PASS scan_shift            122 s
    PASS own_bad               116 s
    16 of 16 parts passed

::

    SIGNOFF PASS cabac_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS margam_cabac: 31 passed; not applicable: frozen, rebuilt, faults

The first release bars of the top, before the record was renewed, failed only ``record``, on a count that
the check takes exactly::

    fail excepted_endpoints: 4366, recorded as 4358 (within 0.02)

The timed endpoints include the input pins of the antenna cells that route repair places, and the new route
placed a different set of them (the slow corner's list of 2a8c890 names ``ANTENNA_207/A`` and
``ANTENNA_235/A``, which this build does not have), so the counts moved with the layout. ``signoff run --only
bench,size,routing,constrained,exceptions --record`` on the same build passed its five checks and wrote nine
figures (d6433c3).

The release bars (``signoff run --release``, each level with its own ``--out``) ran on the same build at
d6433c3::

    SIGNOFF PASS cabac_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS margam_cabac: 31 passed; not applicable: frozen, rebuilt, faults

At the bars the DRC of each level left out the kit's extra rules, as the tool does for a release of over 10,000
cells. The top's clocks check now reads 131.09 ps of clock slew at the typical corner
(``u_channel3/start_first_mb[0]``), against 171.93 ps on the build of 2a8c890 and 149.05 ps in release 1.1, and
its port skew 0.374 ns on clk_core at the slow corner. Setup is +0.275 ns and hold +0.060 ns, the worst hold at
the slow corner +0.178 ns, IR drop 0.261% on VDD and 0.174% on VSS, power 71.46 mW, and the largest slew and
capacitance at the slow corner 2.221 ns (limit 2.507) and 273.6 fF (limit 300).

The project's own checks in the whole run:

.. list-table::
   :header-rows: 1

   * - Check
     - Whole run on 2a8c890
     - Whole run on dec2f36 (release 1.2)
   * - floorplan, top
     - 37 of 37: utilization 51.68%, farthest west-edge register 568 um
     - 37 of 37: utilization 51.75%, farthest west-edge register 685 um (bound 900), channels 29.82 um
   * - flat timing, both levels
     - setup +0.114 ns (slow), hold +0.011 ns (fast)
     - setup +0.137 ns (func, slow), hold +0.025 ns (fast), every mode and corner passes
   * - clk_core insertion and skew
     - 4.999 ns and 1.073 ns, failed
     - 4.388 ns and 0.730 ns over 12,247 registers and SRAM clock pins
   * - scan shift
     - 22 chains, 12,727 flops
     - 22 chains, 12,727 flops (longest 952)
   * - kit comparison, four-state run
     - pass
     - pass (12 runs identical)
   * - sky130 reference at 85 MHz
     - +4.475 ns clk_core, +1.071 ns clk_fab
     - +4.475 ns clk_core, +1.071 ns clk_fab, all mapped
   * - each own check on its bad input
     - fails as it must
     - fails as it must

The flat clock check's report::

    clock_skew split: top to the engine pins 2.218 ns, inside an engine 1.955 ns
    clock_skew insertion 4.388 ns (limit 5.100), skew 0.730 ns (limit 0.800) over 12247 registers and SRAM clock pins
    clock_skew PASS

.. image:: images/top_dec2f36.png
   :width: 600
   :alt: margam_cabac, release 1.2

The top of release 1.2 after the final stage (TopMetal2 hidden), with the staging row 15.12 um above the north
engines.

Not run on this build: the kit's strict antenna and density decks and the flow's own ``make lvs``, as for
release 1.1. The top's Liberty view at the fast corner gives clk_core clock-tree paths from 0.90 ns, below the
earliest port register at that corner (1.534 ns), and its source was not traced.

The hand-off views were written again on the same build at 1def247 by ``make handoff`` with
``HANDOFF_ENGINE_RUN`` and ``HANDOFF_TOP_RUN`` set to this run's row in the table of runs, so the manifest names
it for both levels, with a clean tree.

Release 1.2 rebuilt from an empty build (whole run on 9109d0a)
--------------------------------------------------------------

``make signoff`` ran on a clean clone of 9109d0a with an empty ``build/`` (JOBS=4, the top's flow on 4 threads),
from 09:06 to 13:23, 4 h 17 min. The commits between dec2f36 and 9109d0a change only documents and run records,
so every stage had release 1.2's inputs. Its closing list::

    PASS engine_flow          1009 s
    PASS sky130_synth          133 s
    PASS xprop                   9 s
    PASS compare_kits         1629 s
    PASS top_flow            10019 s
    PASS signoff_engine       1306 s
    PASS engine_floorplan        1 s
    PASS signoff_sky130        844 s
    PASS sky130_check            7 s
    PASS signoff_top          3758 s
    PASS top_floorplan           4 s
    PASS top_floorplan_bad       1 s
    PASS flat_timing            70 s
    PASS clock_skew             44 s
    PASS scan_shift            124 s
    PASS own_bad                94 s
    16 of 16 parts passed

Both levels gave SIGNOFF PASS (``cabac_engine`` 30 checks, ``margam_cabac`` 31, the top's DRC on the full deck in
3,753 s). The rebuild wrote the same layout as the release build. The engine's final database and the top's
databases from detailed placement through the clock tree and from detailed routing to the final stage are
byte-identical to the release build's. The top's two global-route databases differ in their bytes, while the
global route's log (overflow, iterations, antenna diodes) and the route stage's clock balance are the same and
the detailed route that follows is byte-identical. Both GDS streams are identical apart from the dates in their library and
structure headers (compared by a one-off script, not committed). Every sign-off figure equals the release's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (whole run on dec2f36)
     - Whole run on 9109d0a
   * - setup and hold, top
     - +0.275 ns, +0.060 ns
     - +0.275 ns, +0.060 ns
   * - setup and hold, engine
     - +0.108 ns, +0.047 ns
     - +0.108 ns, +0.047 ns
   * - clock slew at the typical corner, top and engine
     - 131.09 ps, 78.2 ps
     - 131.09 ps, 78.2 ps
   * - flat timing, both levels
     - +0.137 ns (slow), +0.025 ns (fast)
     - +0.137 ns (slow), +0.025 ns (fast)
   * - clk_core insertion and skew, both levels
     - 4.388 ns, 0.730 ns
     - 4.388 ns, 0.730 ns
   * - IR drop VDD, top and engine
     - 0.261%, 0.101%
     - 0.261%, 0.101%
   * - power, top and engine
     - 71.46 mW, 12.16 mW
     - 71.46 mW, 12.16 mW
   * - wire length, top
     - 2.76907e6 um
     - 2.7691e6 um (the record's figure passes)
   * - throughput, sustained and workload
     - 472.17, 434.52 Mbin/s
     - 472.17, 434.52 Mbin/s

The layout picture that the rebuild wrote is byte-identical to the release's (``images/top_dec2f36.png``, shown
above), so no new picture is committed.

Not run on this build: the release bars (``--release``), which passed on the release build whose databases these
equal, and the kit's strict antenna and density decks. The top's sign-off notes, as on the release build, that
the engines' inputs are not checked for antennas for want of ANTENNAGATEAREA in the engine's LEF.
