===========
Release 1.0
===========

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
