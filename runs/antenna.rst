======================================
Antenna diodes behind the macros' pins
======================================

Release 1.2's top stream breaks the antenna rule on one net, which sign-off does not see. Sign-off's antenna
check runs check_antennas on each level's database, where the engine and the SRAMs are abstracts: the gates and
wires behind their pins are not there. The kit's antenna deck, which sign-off's DRC runs on the stream, takes a
gate as protected on every layer once any diode or driver joins its net, even one that only a higher metal
joins. A stricter copy of that deck counts each layer's metal against the gate wherever no diode or driver joins
the gate by that layer, and holds every gate to the limit of 200 without a diode. On the top's stream, engines
and SRAMs included, it finds the fault.

Release 1.2's layout, rebuilt
=============================

We rebuilt b96c01c from an empty build on a clean clone (``make flow-ci``, the engine's route, then the top's
stages to the final database and stream, on 4 threads) and ran the stricter deck on its top stream
(``scripts/antenna_strict.py top`` copied into that clone)::

    FAIL Ant.b gate at (1216.545, 1092.170): 422.4 from Metal4 up, limit 200
    FAIL Ant.b gate at (1216.035, 1093.640): 422.4 from Metal4 up, limit 200
    FAIL Ant.b gate at (1216.545, 1093.640): 422.4 from Metal4 up, limit 200
    STANDS Ant.b gate at (1640.100, 1423.840): 201.7 from Metal2 up, limit 200
    STANDS Ant.b gate at (1638.745, 1421.760): 201.7 from Metal2 up, limit 200
    antenna_strict top: 5 gates over 200, 2 of them at most 220, 0 items of other rules
    antenna_strict FAIL

The three failing gates are the fingers of one input buffer inside ``u_engine0``, 32 um in from its east edge at
the height of its ``se_data[19]`` pin. The engine's own stream of the same build passes the same deck, since
there the pin has no wire beyond it. The run took 25 minutes.

The net joins the engine's ``se_data[19]`` pin on the engine's east edge to its driver, a buf_8 in the band.
On the final database (a one-off query, not committed; um) it runs from the driver up to Metal5, down the
passage west of staging SRAM 2 on Metal2, east along y = 1719.9 on Metal3 for 478 um, then south on Metal4
for 626 um along the engine's edge to the pin at (1248.0, 1094.1). The top's diode for that pin,
``engine_antenna_115`` at (1265.18, 1092.99) in the spine, joins the net by a Metal5 jumper, and so does the
driver. Up to Metal4, the pin's side of the net is the engine's input wire and gate with 1,100 um of the top's
wire and no diode.

New diodes
==========

Each level now places diodes before global routing (``flow/scripts/antenna.tcl``):

- The engine puts a diode beside each input pin and beside each gate on the input's net (123 pins and 157 gates,
  mostly the input buffers), so the top's wire to an engine pin meets a diode on the lowest metal inside. The
  engine's abstract now carries the pins' antenna figures as the top's does (``flow/scripts/pin_antenna.tcl``),
  so the top's check_antennas sees the gate and diode behind each engine pin.
- Both levels put a diode beside each SRAM input that a tie cell does not drive, outside the 12 um keep-out and
  facing the pin, since an SRAM's own wire takes up to 41% of the limit. The engine has 142. At the top, a pin
  whose driver stands within 25 um gets none, since that driver joins the pin's wire as low as the diode would,
  which leaves 192 of 261.
- The top keeps its diode in the spine for each engine input and beside each gate that an engine output drives
  (772).

``scripts/antenna_strict.py`` builds the stricter deck from the kit's at run time (it stops if any of its four
edits does not match exactly once) and runs it on a level's stream. A gate whose cumulative ratio is over 220
fails, and one between 200 and 220 is listed as standing, as the sign-off tool's notes on this deck allow; any
item of another rule fails. ``make signoff`` runs it on both levels (``check-antenna-engine``,
``check-antenna-top``), and ``check-own-bad`` runs it on a drawn gate under a 20 um Metal1 plate with no diode,
which fails with a ratio of 6,154.

Global route of the top
=======================

The engine's new timing views moved the top's placement from global placement on, and the band's west end,
where release 1.2's global route had needed 58 extra iterations, overflowed. Both
probes below ran the global-route stage on the clock-tree database of the whole run on 0919281:

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM diodes at the top
     - Extra iterations
     - Overflow
   * - whole run on 0919281
     - 261, one per input
     - 89 (stopped by GRT-0230)
     - 1, Metal5 at (43.2, 1843.2), band's west end
   * - probe, same database
     - none
     - 90
     - 2, band's west end
   * - probe, same database
     - 192, none where the driver stands within 25 um
     - 99
     - 0

So the SRAM diodes did not cause the overflow. The last probe's rule is kept for its own reason (a near driver
guards the pin), and it is the one whose route converged. It converged one iteration short of the stage's limit
of 100, so the top's global route has even less margin than before.

Engine
======

The engine's first stage with the new diodes is its global route. Its clock-tree database is byte-identical
to that of b96c01c rebuilt. The whole run on 0919281 routed it with no violation, and the release bars at
bde97a1 (the run's engine record renewed, below) gave SIGNOFF PASS with 30 checks. The engine stages that 6e47cee
ran again wrote byte-identical databases, so every figure here holds for it.

.. list-table::
   :header-rows: 1

   * - Engine figure
     - Release 1.2 (bars)
     - With the diodes (bars at bde97a1)
   * - setup, slow corner
     - +0.108 ns
     - +0.082 ns
   * - hold, fast corner
     - +0.047 ns
     - +0.049 ns
   * - clock skew / typical clock slew
     - 0.315 ns / 78.2 ps
     - 0.299 ns / 76.9 ps
   * - static IR drop, VDD / VSS
     - 0.101% / 0.065%
     - 0.102% / 0.066%
   * - power, workload
     - 12.16 mW
     - 12.17 mW
   * - wire length
     - 582,412 um
     - 592,942 um
   * - timed / excepted endpoints
     - 8,705 / 770
     - 8,709 / 778
   * - stricter antenna deck on the engine's stream
     - passes (b96c01c rebuilt)
     - passes

The record check of the whole run's engine sign-off failed on the excepted endpoints (778 against the recorded
770, which the check takes exactly), since the diodes' inputs are endpoints too. The engine's record was renewed
from that build with ``signoff run --only routing,constrained,exceptions --record`` (bde97a1).

Top (whole run on 6e47cee)
==========================

``make signoff`` ran at 6e47cee in the build of the whole run on 0919281, whose engine and top stages up to the
clock tree were current, from 11:45 to 15:26. The top's global route converged as the probe had, and the rest
of the route went as follows (worst slack at the slow corner / hold at the fast corner, from each stage's own
timing)::

    route repair: before       worst slack max -0.90    worst slack min -0.02
    route repair: extracted    worst slack max -1.48    worst slack min  0.04
    route eco, first pass      worst slack max  0.15    worst slack min  0.03
    final                      worst slack max  0.26    worst slack min  0.06

Release 1.2's build read -0.45 and -0.02 at the same two points. The worst path after route repair ran from
``axi1_rvalid`` through ``fanout24319``, an sg13g2_buf_1 that drove 316 fF of detoured wire at 1.98 ns of
slew, to ``u_channel1/u_reader/stage_last``. The route ECO's first pass sized up 41 drivers near their limits
and the cells of 58 paths below 0.3 ns, and its second pass 4 more.

Its closing list::

    PASS engine_flow           674 s
    PASS sky130_synth          115 s
    PASS xprop                   6 s
    PASS compare_kits         1471 s
    PASS top_flow             8242 s
    PASS signoff_engine       1106 s
    PASS engine_floorplan        1 s
    PASS engine_antenna        187 s
    PASS signoff_sky130        717 s
    PASS sky130_check            6 s
    FAIL signoff_top          3521 s (exit 1, build/signoff/all/signoff_top.log)
    PASS top_antenna           808 s
    PASS top_floorplan           3 s
    PASS top_floorplan_bad       0 s
    PASS flat_timing            58 s
    FAIL clock_skew             37 s (exit 2, build/signoff/all/clock_skew.log)
    PASS scan_shift            130 s
    PASS own_bad                96 s
    16 of 18 parts passed

The engine's sign-off in it gave SIGNOFF PASS with 30 checks.

The top's sign-off failed on the clock slew (next section) and on its record, which held release 1.2's
figures::

    fail excepted_endpoints: 4350, recorded as 4366 (within 0.02)
    SIGNOFF FAIL margam_cabac (not signed off): 29 passed; failed: clocks, record; not applicable: frozen, rebuilt, faults

The record was renewed from this build with ``--only routing,constrained,exceptions --record`` (9295fea), and
the top's sign-off ran again on the same build at that commit::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL margam_cabac (not signed off): 30 passed; failed: clocks; not applicable: frozen, rebuilt, faults

The clock slew was then listed in ``signoff/pending``.

The stricter deck on the new top stream:

::

    antenna_strict top: 0 gates over 200, 0 of them at most 220, 0 items of other rules
    antenna_strict PASS

It ran in 13 minutes, beside the top's sign-off. The engine's stream of the same run passes too (0 gates over
200).

.. list-table::
   :header-rows: 1

   * - Top figure
     - Release 1.2 (bars, whole run on dec2f36)
     - Whole run on 6e47cee (sign-off at 9295fea)
   * - setup, slow corner / hold, fast corner
     - +0.275 / +0.060 ns
     - +0.257 / +0.060 ns
   * - flat timing, setup / hold
     - +0.137 / +0.025 ns
     - +0.106 / +0.010 ns
   * - clk_core insertion / flat skew
     - 4.388 / 0.730 ns
     - 4.648 / 0.830 ns (missed)
   * - clock slew, typical corner
     - 131.09 ps
     - 181.37 ps (missed)
   * - static IR drop, VDD / VSS
     - 0.261% / 0.174%
     - 0.253% / 0.185%
   * - power, workload
     - 71.46 mW
     - 72.08 mW
   * - wire length
     - 2,769,070 um
     - 2,794,336 um
   * - stricter antenna deck on the top's stream
     - 3 gates at 422.4 (b96c01c rebuilt)
     - none over 200

Clock misses
============

The top's sign-off misses the clock slew at the typical corner, on the gated tree of channel 3's slice clock::

    fail slew/func/typ_1p20V_25C: 181.37 ps (at most 150), u_channel3/start_first_mb[8]$_DFF_PN0_/CLK; 6 of 5259 pins over
    fail slew/shift/typ_1p20V_25C: 181.37 ps (at most 150), u_channel3/start_first_mb[8]$_DFF_PN0_/CLK; 6 of 5259 pins over

Release 1.2's layout had 131.09 ps. In the whole run on 2a8c890 channel 2's slice clock missed the same limit
(171.93 ps, runs/release.rst), and standing each gated tree's root beside its gate mended it. That step ran on
this build too; the cause of the new miss was not traced.

The flat clock check misses its limit too::

    clock_skew registers, SRAMs   sinks 12247 from  3.818 to  4.648 spread  0.830   earliest u_channel3/start_width_mbs_minus1[0]$_DFF_PN0_/CLK   latest u_channel0/u_reader/stage_data[30]$_DFF_P_/CLK
    clock_skew insertion 4.648 ns (limit 5.100), skew 0.830 ns (limit 0.800) over 12247 registers and SRAM clock pins

Release 1.2's layout had 0.730 ns. The route ECO moves a
register to its leaf buffer when a leaf spreads over 400 um and reaches it after the earliest top register plus
0.65 ns; it moved three in its first pass and none in its second. Why the latest sinks came out later was not traced on this build, and no repair was tried. The
candidate fix recorded for release 1.2's west band (runs/top_route.rst, The west band's tree after routing)
gives the band's run and tap nets the trunk's wider rule. Both misses stand in ``signoff/pending``.

Not run
=======

The top's release bars (``signoff run --release``), the kit's density deck, and the stricter deck on release
1.1's or 1.0's streams. Whether the new diodes change the chip's view of the block beyond the LEF figures was
not checked against a chip-level route.


