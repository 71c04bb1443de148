=============
Top placement
=============

The top (``margam_cabac``, engines as hardened macros) synthesizes to 18,162 cells, 1,099 of them buffers, with
5,047 flops and 57 clock gates, against the specification's estimate of 12,000. Its floorplan derives a 3:2 die
from the engine's outline and pins the band's height at 310.80 um:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 3056.16 x 2037.42 um
   * - band, spine
     - 310.80 um high, 547.68 um wide
   * - plain channels
     - 29.82 um, between north and south engines and along the south edge
   * - pins
     - north 1,128, west 127, south 48

.. list-table::
   :header-rows: 1

   * - Stage
     - Utilization of band and spine (target 52%)
     - WNS
     - TNS
     - Hold (ideal clock)
   * - global placement
     - 50.7%
     - +0.352 ns
     - 0
     - -0.707 ns
   * - detailed placement
     - 51.5%
     - +0.291 ns
     - 0
     - -0.660 ns

Global placement diverged in every variant tried (``GPL-0324``, HPWL up 27 to 42% after the second timing-driven
iteration) and fell back to a snapshot at overflow 0.17 to 0.18, so detailed placement moved some cells up to
about 0.9 mm. Slack after repair stayed positive. The floorplan check passed 31 items and failed 3, the top's
three clk_core scan chains of about 1,520 flops each, against about 1,000. The top now has five clk_core chains
(913 to 916 flops) and one clk_fab chain (506).

Open: a fence that holds the AHB slave and register file at the band's west end stops timing-driven placement
with ``RSZ-2008``, so that logic places in the spine and its 127 west-edge nets run about 1.4 mm across the band.

West end, third attempt (at 2e25eff)
-------------------------------------

The floorplan check's bound puts every register behind an AHB-Lite, interrupt or rate-control port within 900 um
of its pin. Two attempts had missed it: a placement fence, which stops timing-driven placement (``RSZ-2008``), and
a step that moved the west-end logic into the band above staging SRAM 0 after global placement and legalized it
there, which displaced channel 0's logic and cost 1.9 ns. The third attempt moves the same modules (AHB-Lite
slave, register file, fab mailbox halves, reset flags, rate-control status: 2,043 cells, 46,069 um2, and 140
buffers between them) into a box of their own at the west edge, sized to their area at 65% density ((10.08,
1859.76) to (456.51, 2018.52) um), holds them there, and places everything else again by timing-driven global
placement around them (``make flow-top-to-detail-place TOP_WEST_DENSITY=0.65``; global placement on 6 threads,
the rest on 8, on a copy of run 19's folder). Figures from the flow's own sessions at the slow corner:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 19
     - Third attempt
   * - global placement HPWL
     - 1.847e9 um (overflow 0.181)
     - 2.416e9 um (+31%, overflow 0.248)
   * - cell area, detailed placement
     - 510,469 um2
     - 522,065 um2
   * - utilization of band and spine (check: 51.5 to 52.0%)
     - 51.8%
     - 52.38% (fails)
   * - WNS, detailed placement
     - +0.143 ns
     - -0.964 ns (scan_en into channel 0)
   * - functional WNS, detailed placement
     - +0.620 ns
     - -0.069 ns (core-in-reset flag to ahb_hrdata[0])
   * - farthest register behind a west-edge port (bound 900 um)
     - 2,067 um
     - 436 um (passes)

Channel 0 no longer loses 1.9 ns: placement, not legalization, spreads it. But the fab mailbox halves and the
register file keep about 300 wide connections to the core halves and the scheduler in the spine, which now run
some 1.2 mm each. They cost 31% of wire length and 11,600 um2 of buffers, which takes the top over its
utilization target, and the top-level glue between the core-in-reset flag and the read multiplexer stays in the
spine on a 0.3 pF net. The scan enable's buffers that placement repair put over engine 0 are moved off the engine
toward the spine before legalization, which leaves 0.33 pF nets on sg13g2_buf_1 cells (-0.964 ns in the flow,
where scan_en has a 1 ns budget). The step stays out of the flow, and the bound stays pending; the picture shows
the held box at the band's west end and the gap that placement left east of it.

.. image:: images/top_west_attempt3.png
   :width: 600
   :alt: top detailed placement with the west-end logic held at the west edge

Capture registers at the SRAM pins (run 20, 2e25eff)
-----------------------------------------------------

Top run 19 signed off with channel 2's staging SRAM output B_DOUT[19] at 90 fF (typical) against its 64 fF
limit, and five more B_DOUT pins over it at the slow corner. At detailed placement every staging SRAM output
drove a buffer, since timing-driven placement had pulled the capture registers ``se_data`` toward the engine
links that they feed, up to 1,332 um from the SRAM's pins. With ``TOP_CAPTURE_AT_PINS=1`` the top's global
placement moves each register whose D input an SRAM output drives (alone, or through buffers that nothing else
loads) to just outside the macro beside that pin, holds the 160 of them (four staging SRAMs and the (m,n)
table), and places the rest again around them. At detailed placement each SRAM output drives only its register,
at most 33 um away, and the placed design times better than run 19's:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 19
     - Run 20
   * - global placement HPWL
     - 1.847e9 um
     - 1.892e9 um
   * - cell area, detailed placement
     - 510,469 um2
     - 508,649 um2
   * - utilization of band and spine
     - 51.8%
     - 51.7%
   * - WNS, detailed placement
     - +0.143 ns
     - +0.433 ns
   * - functional WNS, detailed placement
     - +0.620 ns
     - +0.813 ns
   * - farthest SRAM output sink
     - 1,332 um (a buffer)
     - 33 um (its register)

.. image:: images/top_run20_place.png
   :width: 600
   :alt: top run 20 after detailed placement, the capture registers in a row along each SRAM's north edge

Run 20 after detailed placement (cells only, routing layers hidden). Run 20's clock tree balanced to 0.828 ns of skew at the slow corner (run 19: 1.059 ns at the same stage). Its
global route did not pass in any of three tries (runs/top_route.rst), so run 20 stopped there, and the step
stays behind its switch until the wires between band and spine have room to cross the SRAM row.

Global placement converges (top runs 25 and 26)
-----------------------------------------------

Every top run so far ended global placement on a fallback. On the flow of cdc5287 the routability mode found
63% of all tiles over capacity in each of its seven rounds, reverted to its snapshot each time and gave up, and the
second timing-driven iteration was followed within 15 iterations by a divergence::

    [INFO GPL-0042] Number of overflowed tiles: 75146 (63.22%)
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-0101]    Iter: 1065, overflow: 0.194, keep resizer changes at: 1, HPWL: 1845274713
    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.141229, HPWL increase: 30.6973%.
    [WARNING GPL-0999] Revert to iter: 1065 overflow: 0.194 HPWL: 1865025263

Top run 25 placed the same database (and then the new floorplan) globally in variants, one change at a time.
Three faults showed. The first costs the routability fallback, the other two the divergence:

- The routability mode's estimate (RUDY) counts what a macro blocks as used tracks. A tile over an engine has
  only TopMetal1 free, so it reads as full before any wire is placed, and 63% of the tiles, about the engines'
  share of the die, stay over capacity whatever the placer does. The global placement log shows no GRT-0114,
  so the layer adjustments of flow/scripts/route_layers.tcl do not wrap there. The router's own estimate
  (``-routability_use_grt``) counted 390 tiles, but the tool then stopped at the second timing-driven
  iteration (signal 8 in ``dpl::Opendp::pointOffMacro``, from the resizer's buffer insertion). The top now
  places without the routability mode, and its congestion is judged by the global route.
- The soft blockages in the channels beside the (m,n) table, which global placement reads as full ones,
  closed the spine across with the table. The band and the spine's northern half then held 53% and 58% of
  their rows, at the target density of 0.60, while the southern half held 11%. Cells could relieve the
  overflow only by crossing the table, and the last iterations threw hundreds of them 120 to 600 um at once:
  between iterations 347 and 359 of a plain placement, 1,483 cells moved more than 100 um, the link
  registers (``out_data_q``, ``se_data``) out of engines 0 and 1, the cluster under the table into the empty
  half. Those channels are now open (placement leaves them nearly empty, 150 um2 of 32,000), the staging
  gap keeps its blockage, and the top places at a density of 0.70.
- The second timing-driven iteration, at an overflow of 0.19 where the density penalty is near its end,
  replaces some 2,600 buffers by 1,800 new ones in full bins. It now comes at 0.35, where the placer takes
  them in (``-timing_driven_net_reweight_overflow {64 35}``).

.. list-table::
   :header-rows: 1

   * - Top run 25, global placement only
     - Lowest overflow
     - Result
   * - as cdc5287, timing-driven only; routability only; neither
     - 0.185, 0.108, 0.143
     - diverged (GPL-0324, GPL-0323, GPL-0324)
   * - density 0.70, both modes
     - 0.129
     - diverged
   * - every soft blockage removed, density 0.60 (neither mode; both modes)
     - 0.126, 0.137
     - diverged
   * - side channels open, density 0.70, both modes
     - 0.099
     - converged, with GPL-0089
   * - side channels open, density 0.70, timing-driven only
     - 0.169
     - diverged 15 iterations after the second timing-driven iteration
   * - as the line above, second timing-driven iteration at 0.35
     - 0.099
     - converged
   * - the same with density 0.60; with the side channels closed
     - 0.153, 0.130
     - diverged

Top run 26 is the flow with all three changes (e2f6c2b) from the floorplan to the global route, on 8 threads
(6 from the clock tree on). Global placement converges at iteration 388::

    [INFO GPL-0101]    Iter: 293, overflow: 0.343, keep resizer changes at: 1, HPWL: 1972145756
          380 |   0.1125 |  1.732153e+06 |   +0.31% |  1.97e-07 |
          388 |   0.0990 |  1.736674e+06 |          |  2.79e-07 |
    [INFO GPL-1014] Final placement area: 499566.12 (+4.77%)

.. list-table::
   :header-rows: 1

   * - Item
     - cdc5287
     - Top run 26
   * - global placement ends
     - fallback to iteration 1065, overflow 0.194
     - iteration 388, overflow 0.099
   * - routability rounds, overflowed tiles
     - 7, 63% (GPL-0089)
     - mode off
   * - HPWL at the end
     - 1.865e6 um
     - 1.737e6 um
   * - cells outside band and spine after global placement
     - 173 (168 over engines 0 and 1)
     - 1 (none over an engine)
   * - WNS after global placement
     - -0.939 ns
     - +0.628 ns
   * - detailed placement: mean, largest move
     - 5.6 um, 149.7 um
     - 4.6 um, 151.7 um
   * - cells moved off the engines before legalization
     - 269
     - 74
   * - WNS after detailed placement
     - +0.095 ns
     - +0.484 ns
   * - utilization of band and spine (check: 51.5 to 52.5%)
     - 51.8%
     - 51.7%

.. image:: images/top_run26_place.png
   :width: 600
   :alt: placement density of top run 26 after global placement

Top run 26 after global placement, as the placement density map (macros read as full). The band and the
spine's northern half are filled near the target, the channels beside the (m,n) table stay empty and the
southern half holds the initializer's cluster under the table and the engine links.

Detailed placement's largest moves did not shrink in top run 26. Every move of more than 50 um (64 cells) is a
long-wire buffer that the repair stage put on a staging SRAM output, between the SRAM's pins and a capture
register that timing-driven placement pulled toward the engine links, on a straight line across the SRAM row or
engine 0 or 1. Those nets are what the capture-register step removes, so top run 27 is top run 26 with
``TOP_CAPTURE_AT_PINS=1`` (7 threads), from global placement to the global route. Both passes of its global
placement converge (overflow 0.098 at iteration 373 of the second), and its global route on the exact capacity
passes (runs/top_route.rst), which run 20's did not. The step is now on by default.

.. list-table::
   :header-rows: 1

   * - Detailed placement
     - cdc5287
     - Top run 26
     - Top run 27
   * - cells moved off the engines before legalization
     - 269
     - 74
     - 13
   * - mean move, largest move
     - 5.6 um, 149.7 um
     - 4.6 um, 151.7 um
     - 4.3 um, 106.0 um
   * - moves over 50 um
     - \-
     - 64
     - 8
   * - WNS, slow corner
     - +0.095 ns
     - +0.484 ns
     - +0.780 ns
   * - utilization of band and spine (floorplan check)
     - 51.8%
     - 51.7%
     - 51.56%

The eight moves of 50 to 106 um left in top run 27 are long-wire buffers of the repair stage on a straight line
over the staging SRAM row or the (m,n) table, which the legalizer takes out past the macro. The step that moves
repair buffers off the engines before legalization does not treat the SRAMs, so that is open. The floorplan
check on run 27 passes 36 items and fails the west-edge bound, as before (2,219 um against 900).

Not checked here: the west-end step with the new settings moves its 2,037 cells and 128 buffers as before, but
its second pass still diverged (overflow 0.249), with the west end's wide links to the spine; the ``-6.7 ns``
worst slack that both timing-driven iterations print, where the placed design reads +0.63 ns, was not traced.

The west end at its pins (top runs 28 and 29)
---------------------------------------------

The west-end RTL (bb3e971) puts all of clk_fab and both halves of each mailbox in one instance, ``u_west_end``,
which reaches the spine through two narrow word links (the specification, West end). Placed by the flow alone,
on the converging settings above, the unit still spread toward the spine: the rate-control status sat at
x = 1,392 um beside the link registers, since it reads the four channels' slice indexes, and the register
file's FIFO ran up to x = 1,462 um. The floorplan check read 1,925 um against 900 at global placement. So the
box stays, and the unit is one instance, which the step takes by its name.

In the step's first form the held cells were mapped straight into the box, and the 4% outside the 2nd and
98th percentiles were clamped onto its edges. Held cells that overlap make bins that global placement can never
empty, and on the new RTL the second pass blew apart at an overflow of about 0.30, with or without timing-driven
placement::

          320 |   0.3029 |  2.164009e+06 |   +6.60% |  4.97e-08 |
          340 |   0.5555 |  5.283699e+06 | +104.63% |  8.53e-08 |
    [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 5000. Placement may have failed to converge.
    worst slack max -82.44

The cells now go into the box's rows in the order of their first-pass height, and along each row in the order
of their first-pass x, spaced to the box's density, so none overlaps another. Top run 28 (6296570, box at 0.70)
then reached detailed placement with every floorplan item passing, the west-edge bound at 761 um, but its
clock tree stopped in legalization (``DPL-0036``): the box held 77,500 um2 of cells against its 59,600 um2 of
west end, at 0.91 of its area, because detailed placement had put 12,200 um2 of channel 0, whose master logic
shares the band above staging SRAM 0, into its gaps. Top run 29 (1ccc0d2) places the box at 0.60.
It reached the clock tree, but the box again filled up: at the clock tree it held 94,500 um2 of cells, 0.95 of
its area, of which 20,400 um2 were channel 0's and 8,000 um2 top-level buffers. The clock repair then added
1,866 hold buffers, whose worst endpoints were the scan-enable pins of the west end's registers, and its
legalization failed on the west end's own registers::

    [INFO RSZ-0046] Found 588 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1866 hold buffers.
    [INFO DPL-0035]  u_west_end/u_reg_file/out_base\[22\]$_DFF_PN0_
    [ERROR DPL-0036] Detailed placement failed.

.. list-table::
   :header-rows: 1

   * - Item
     - No box (a92671a)
     - Top run 28, box at 0.70
     - Top run 29, box at 0.60
   * - farthest register behind a west-edge port (bound 900 um)
     - 1,925 um at global placement
     - 761 um at detailed placement
     - not measured
   * - cells in the box at the clock tree, share of its area
     - \-
     - 77,500 um2 at detailed placement, 0.91
     - 94,500 um2, 0.95
   * - stage reached
     - \-
     - clock tree, DPL-0036
     - clock repair, DPL-0036

The cause is the band's west strip. Above staging SRAM 0 it offers about 117,000 um2, and channel 0 (about
59,000 um2 synthesized, its master logic under its north pins) and the west end (59,600 um2) together need all
of it, while the band as a whole, less its four SRAMs, is about half full. Global placement spreads channel 0 east around the box, but
repair and legalization put its overflow into whatever room the box leaves, and the clock and hold buffers of
the west end then have none. A box of its own works only if the rest is kept out of it after global placement,
or if the strip is made larger. The fourth attempt thus misses too, the step stays off by default, and the
west-edge bound stays pending.

A fifth form was tried on a copy of the flow and is not committed: after the second pass the west end was
legalized in its box at 0.70, held there, and the box closed to every other cell with a placement blockage. Its
detailed placement then failed on channel 0 instead, whose overflow had nowhere to go within the legalizer's
reach (658 cells, ``DPL-0035``, ``DPL-0036``), which shows the same cause from the other side. Holding the west
end at its pins needs more room in the band's west strip than this floorplan gives, within the die goal.

Global placement on the west-end RTL (top runs 31 and 32)
---------------------------------------------------------

On the west-end RTL both passes of global placement diverged again (top run 30), on the settings that made
runs 26 and 27 converge. Top run 31 placed run 30's power-grid database again in probes of the first pass
alone, on 4 threads. The placer is deterministic (each probe repeated run 30's trace to the last digit), so
we stopped it at chosen overflows and compared the cell positions between stops. The trace has a dip in
HPWL just before the divergence::

          330 |   0.2291 |  1.976287e+06 |   -0.17% |  2.82e-08 |
          340 |   0.2018 |  1.814798e+06 |   -8.17% |  4.15e-08 |
          350 |   0.1699 |  1.918934e+06 |   +5.74% |  6.07e-08 |
          360 |   0.1448 |  2.022294e+06 |   +5.39% |  8.87e-08 |
    [WARNING GPL-0323] Divergence detected between consecutive iterations

At iteration 327 (overflow 0.24) some 3,000 um2 of the west end still lay over the northeast corner of engine 0,
below staging SRAM 2: the completion FIFO of the register file and the record hold registers
(``g_record_half``). Between iterations 339 and 350, 150 of those cells (3,500 um2) jumped east into the
spine's north end, by 260 um on average and 480 um at most, and pushed channel 3's reader and channel 1's
``se_data`` registers 200 um south. Run on without the revert, the placement then blew apart: by iteration 360,
6,137 cells had moved more than 100 um, among them channel 2's ``out_data_q`` registers, 1,000 um from above
the (m,n) table to the spine's foot.

Those cells were still over the engine because the band had no room for them. At iteration 327 the strip above
staging SRAM 0 held 48,400 um2 of the west end and 29,400 um2 of channel 0, the band was at the target density
from end to end, and the spine south of the (m,n) table was at 7% of its area. Each probe below tests one
cause:

.. list-table::
   :header-rows: 1

   * - Top run 31, first pass
     - Cause tested
     - Result
   * - density 0.75
     - too little room at the target density
     - diverged, revert to overflow 0.188 (GPL-0324)
   * - no timing-driven iterations
     - the resizer's buffers
     - diverged, revert to 0.160 (GPL-0323)
   * - (m,n) table at the spine's foot, spine in one piece
     - the table cutting the spine in two, as up to run 24
     - diverged, revert to 0.211 (GPL-0324)
   * - the west end's cells held in the south spine
     - the west end's share of the band
     - converged, 0.0999 at iteration 370
   * - density penalty growing by 3% an iteration (stock 5%)
     - time for the band to make room
     - converged, 0.099 at iteration 672
   * - the same at 4%
     - margin of that setting
     - converged, 0.099 at iteration 492

So the west end causes it, and neither the table nor the timing-driven buffers do. The band's west strip
can't hold the west end and channel 0 at 0.70, so about 30,000 um2 of channel 0 has to move several hundred
microns east along a band that is already full. At the stock growth of the density penalty, the penalty is near
its end before that move is done, and the west-end cells that still wait over engine 0 are then pushed into the
nearest free bins, which lie in the spine's north end, all at once. With 3% growth the band makes room in time,
and all of the west end's clk_fab logic ends up in the strip (its link registers on clk_core and the
rate-control status stay in the spine). Both passes now use that rate (daa13c0), which costs some 300 more
iterations a pass (both passes take 3 minutes on 4 threads).

Top run 32 is the flow of daa13c0 from global placement to the global route, on 4 threads (placed again from
the committed script, its global placement came out byte-identical). Both passes converge::

          670 |   0.1012 |  1.765245e+06 |   +0.14% |  2.65e-07 |
    [INFO GPL-1001] Global placement finished at iteration 672
          650 |   0.1053 |  1.768087e+06 |   +0.08% |  2.69e-07 |
    [INFO GPL-1001] Global placement finished at iteration 656

.. list-table::
   :header-rows: 1

   * - Item
     - Top run 30
     - Top run 32
   * - first pass ends
     - revert to iteration 339, overflow 0.208 (GPL-0323)
     - iteration 672, overflow 0.099
   * - second pass ends
     - revert to iteration 330, overflow 0.198 (GPL-0324)
     - iteration 656, overflow 0.100
   * - HPWL at the end
     - 1.801e6 um
     - 1.769e6 um
   * - cells outside band and spine after global placement
     - 123
     - 23
   * - WNS after global placement
     - -2.78 ns
     - +0.48 ns
   * - cells moved off the engines before legalization
     - 139, 68 of them logic cells (mostly the west end's FIFO, some 700 um each)
     - 33 (all repair buffers)
   * - detailed placement: mean move, largest move
     - 5.8 um, 151.2 um
     - 4.4 um, 851.2 um (one buffer, see below)
   * - largest move of a logic cell, logic cells moved over 50 um
     - 65.9 um, 5
     - 30.4 um, 0
   * - WNS after detailed placement
     - -1.15 ns
     - +0.36 ns
   * - WNS and hold after the clock repair
     - +0.03 ns, +0.05 ns
     - +0.20 ns, +0.05 ns
   * - utilization (floorplan check)
     - 51.70%
     - 51.71%
   * - farthest register behind a west-edge port (bound 900 um)
     - 2,065 um, 17 ``ahb_hrdata`` ports beyond
     - 1,728 um, 11 rate-control ports beyond, no AHB-Lite port

Detailed placement's largest moves in run 32 are all repair buffers that sit where no row is. The 851 um move
is a buffer on ``rst_core_n``, from the clk_core corner to the west end's reset capture beside staging SRAM 0.
Timing-driven placement put it on the straight line up the die's west edge, in the channel between engines 0
and 2, and the legalizer took it down to the southwest pocket. The next, 86 to 129 um, are long-wire buffers of
the repair stage over staging SRAMs 3 and 0, as in run 27. No logic cell moves more than 30.4 um (tie cells at
the SRAMs' keep-out). The floorplan check passes 36 items and fails the west-edge bound only on the
rate-control outputs, whose registers (``u_rc_status``) place in the spine's north end beside the four
channels' slice indexes that they read.

On the floorplan of top run 33, with staging SRAM 0 moved 30 um west (the route record), the same setting
converges as well, at iterations 673 and 655.

Not checked here: the -6.7 ns worst slack that the timing-driven iterations print, as before; timing of the
channel 0 AXI ports with extracted wires, whose logic now lies east of the west end (the worst path after
detailed placement is ``axi0_rvalid`` to channel 0's reader, +0.36 ns); and the route of the ``rst_core_n``
buffer, which has to go round by the spine.

The west end with the converging placement (top runs 34 to 36)
--------------------------------------------------------------

With the slower penalty growth and staging SRAM 0 at the west edge (52ee5bb), top run 34 placed the west-end
RTL with no box on 8 threads. The floorplan check passes 36 items and fails the west-edge bound at 1,725 um:
13 ports are beyond it, 11 of them rate-control outputs, whose registers in ``u_rc_status`` sit in the spine's
north end beside the four channels' slice indexes that they read, and two ``ahb_hrdata`` bits, whose
completion FIFO registers follow the record path toward the spine. The rest of the west end stays in the strip
above staging SRAM 0 by itself.

A sixth attempt, top run 35 (10b715a, on 8 threads), holds only those two parts, the register file and the
rate-control status (1,274 cells, 29,362 um2), in a box of their own at 0.70, 252 um wide, and places the rest
again around it. Both passes converge (iterations 673 and 661), and the floorplan check passes every item::

    PASS utilization: 51.74% of 1909710 um2 (cells 523338, SRAMs 464786), target 52.0% to half a point under it
    PASS west_registers: 92 ports, farthest register 779 um from its pin (ahb_hrdata[4] to u_west_end/u_reg_file/se_words\[4\]$_DFF_PN0_), at most 900, 0 ports beyond
    check_floorplan margam_cabac: 37 passed, 0 failed

Its detailed placement reads -0.321 ns (``ahb_hrdata[27]`` from the AHB slave's registered index, with the slave
east of the box), and its clock tree stops in legalization on the register file's registers and a clock buffer
of its gated clocks (``DPL-0036``, 18 cells), as in runs 28 and 29. The strip above staging SRAM 0 holds the
west end and channel 0 at about the legalizer's limit, and the clock tree's buffers find no room there. The step
stays off, and top run 36 (f7f3a2d) is run 34's flow again on the commit with the step off.

.. list-table::
   :header-rows: 1

   * - Item
     - Top run 34 (no box)
     - Top run 35 (register file and rate control held)
   * - global placement, both passes
     - converged
     - converged, iterations 673 and 661
   * - farthest register behind a west-edge port (bound 900 um)
     - 1,725 um, 13 ports beyond
     - 779 um, none beyond
   * - utilization (floorplan check)
     - 51.75%
     - 51.74%
   * - WNS after detailed placement
     - +0.238 ns
     - -0.321 ns
   * - global route on the exact capacity
     - no overflow, WNS -0.09 ns and hold +0.05 ns after its repairs
     - not reached
   * - stage reached
     - detailed routing (run 36)
     - clock tree, DPL-0036

.. image:: images/top_run34_place.png
   :width: 600
   :alt: placement density of top run 34 after detailed placement

.. image:: images/top_run35_place.png
   :width: 600
   :alt: placement density of top run 35 after detailed placement

Top runs 34 (upper) and 35 (lower) after detailed placement, as placement density maps (macros read as full).
The band is filled from end to end in both. In run 35 the held box at the band's west end reads solid. The
spine's northern half is as full as the band, and its southern half below the (m,n) table is nearly empty.

The west end held in a box again (top runs 37 to 52)
----------------------------------------------------

Run 34 left 13 west-edge ports beyond the bound, and the registers behind them form two small groups: the
rate-control status (11 ``rc_`` outputs) and the register file's completion FIFO (two ``ahb_hrdata`` bits,
939 um at run 36's detailed placement). Top run 37 (8 threads) held only those two groups, 487 cells and
13,824 um2, in a box at 0.70 at the west edge. Every floorplan item passed, but clock repair stopped in
legalization (``DPL-0036``, 18 cells of the box and its clock buffers) after inserting 2,598 hold buffers.
Its hold misses were on scan paths, and the worst shows the cause::

    Startpoint: u_channel0/slice_index[0]$_DFF_PN0_
    Endpoint: u_channel3/slice_index[6]$_DFF_PN0_
       4.968 ^ u_channel0/slice_index[0]$_DFF_PN0_/CLK
       6.573 ^ u_channel3/slice_index[6]$_DFF_PN0_/CLK
      -0.919   slack (VIOLATED)

The four channels' slice index registers, read straight across by the rate-control status, had followed it
to the west edge (x = 160 um, against 1,380 um in run 36), so each channel's gated slice clock reached from
its channel to the west end, 1.6 ns apart between scan neighbours. Run 35 had the same fault. The RTL now
copies the slice indexes into the west end every cycle (230252c, runs/rtl_freeze.rst), and the channels'
registers stay in the spine's north end. The same placement run again on that RTL (top run 39) needed 1,125
hold buffers and passed the clock stages.

Clock repair in run 37 also resized 308 cells for the free ``scan_en``, whose paths to the clk_fab registers
fell under the crossing's one-period bound (-5.22 ns at ``u_reg_file/fifo_entry[55]`` SCE). The flow's SDC
now leaves those setup paths out (244b7e7); sign-off holds ``scan_en`` constant in both modes.

Run 39 then overflowed its global route by 141, 130 of it in the band's west end, on horizontal edges across
the box. The box filled the strip above staging SRAM 0 from its bottom to the core's top, at the west edge
where the 106 west pins enter, so every west-end wire running east or west had to cross it. Runs 40 to 48
moved the box out of that path. Each stage up to the global route was run, on 8 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Box (density, x from the core's edge, height)
     - Held cells
     - Hold buffers at clock repair
     - Global route overflow (west end)
   * - 39
     - 0.70, 0 um, whole strip (119 um wide)
     - 488
     - 1,125
     - 141 (130)
   * - 40
     - 0.55, 0 um, whole strip, rows filled to their share
     - 488
     - 1,233
     - 918 (878)
   * - 41
     - 0.70, 0 um, whole strip, rows filled to their share
     - 488
     - 1,424
     - 748 (733)
   * - 42
     - 0.70, 150 um, whole strip
     - 488
     - 1,190
     - 117 (110)
   * - 43
     - 0.70, 150 um, upper half (238 um wide)
     - 488
     - 1,129
     - 26 (10)
   * - 44
     - 0.50, 150 um, whole strip
     - 488
     - 1,048
     - 30 (18)
   * - 45
     - 0.50, 150 um, upper half
     - 488
     - 1,229
     - 8 (0)
   * - 46
     - 0.60, 150 um, upper half
     - 488
     - 1,530
     - 11 (0)
   * - 47
     - 0.50, 150 um, upper half, only the ``rc_`` output registers and the FIFO
     - 347
     - 1,300
     - 7 (0)
   * - 48
     - 0.60, 150 um, upper half, only the ``rc_`` output registers and the FIFO
     - 347
     - 1,103
     - 1 (0)
   * - 49
     - as 48, with soft blockages of 40 um at the spine's top corners
     - 347
     - 1,156
     - 5 (0)

Run 38 (0.50 at the west edge, on 6 threads) failed the west-edge bound at 1,057 um although every FIFO
register was held: the row fill closed each row just short of its share, the shortfall piled up in the last
row, and 37 cells of it ran past the box to x = 900 um. Each row now ends where the running width passes its
share, and the widest row sets the spacing (runs 40 and later). With the box at the west edge that fill made
the global route worse (runs 40 and 41 against 39), since the arrangement inside a held box is only what the
fill gives it. Moved 150 um in from the core's edge, clear of the west pins' escape, the box cost much less
(run 42), and in the upper half of the strip, which leaves the lower half to the wires that pass, the west end
routed with no overflow (runs 45 to 48). Holding only the ``rc_`` output registers rather than the whole
rate-control status leaves its selection beside the slice-index copies, so 11 wires, not 36, cross the band
to the box (runs 47 and 48).

Run 48 passes every floorplan item after detailed placement::

    PASS utilization: 51.72% of 1913578 um2 (cells 524868, SRAMs 464786), target 52.0% to half a point under it
    PASS west_registers: 92 ports, farthest register 608 um from its pin (ahb_hrdata[0] to u_west_end/u_core_reset_flag/stage2$_DFF_PN0_), at most 900, 0 ports beyond
    check_floorplan margam_cabac: 37 passed, 0 failed

Its global route leaves one edge over capacity, at the corner where engine 1's spine-facing edge meets the
staging SRAM row::

    violation type: Horizontal congestion
    	srcs: net:back_data\[19\] net:out_data\[37\] net:out_data\[39\] net:out_data\[43\] ...
    	comment: capacity:6 usage:7 overflow:1
    	bbox = (1800.0000, 1713.6000) - (1807.2000, 1720.8000) on Layer -

Every run from 39 on also has overflowed edges at the engines' inner top corners (x = 1,800 to 1,814 um at
engine 1, 1,224 to 1,238 um at engine 0), and from run 45 on nothing else is over. They carry engine 1's
bit-buffer drain (``out_data``) and its syntax-element links (``se_data``, from channel 1's registers at the
band's east end), which climb over the staging SRAMs at that corner or turn along the SRAM row. Runs 34 and
36, on the RTL before 230252c and with no box, routed there with no overflow. Soft blockages over the
corners, to keep cells off those tracks, did not help (run 49). Top run 50, the RTL of 230252c with the box
step off, leaves 2 edges over, one of them at the same corner (``out_data[62]`` and ``se_abort[1]``, capacity
1, usage 2), and fails the west-edge bound at 1,695 um (the 11 rate-control outputs, whose status went back to
the spine's north end). So the corner's shortfall comes with the RTL of 230252c or the flow constraint of
244b7e7, not with the box.

Two runs with run 48's settings then took one of the two back. Top run 51, without the ``scan_en`` exception
of 244b7e7, leaves 5 edges over, all on one net at engine 1's corner. Top run 52, on the RTL before the
slice-index copy (bb3e971's west end), passes every floorplan item at detailed placement (548 um), needs 1,002 hold
buffers at clock repair, and its global route ends with no overflow. Holding only the ``rc_`` output
registers leaves the rate-control selection beside the channels' slice index registers, so those stay in the
spine's north end without the copy, which run 37's fault needed only while the whole rate-control status was
held. Run 52 then stopped in the global-route stage's repair, where detailed placement could not legalize one
buffer of ``repair_design`` (``wire22904``, ``DPL-0036``). A copy of the stage that reports the cell before it
stops shows it at (815, 26) um, in the south channel, which has no rows, on the ``rst_core_n`` branch from the
input buffer in the southwest pocket to the west end's core-in-reset flag (about 1.9 mm) and the spine. That
is the net whose buffer detailed placement moved 851 um in top run 32. One run of each does not prove the
cause, since a global route at this margin moves with any change of placement, but it points to the copy's 32
wires between the spine's north end and the band.

This remains open: no top of the west-end RTL has been routed in detail.

.. image:: images/top_run48_place.png
   :width: 600
   :alt: placement density of top run 48 after detailed placement

Top run 48 after detailed placement, as a placement density map (macros read as full). The band and the
spine's northern half read full, and the spine below the (m,n) table is nearly empty, as in runs 34 and 35.

Detailed placement's largest move
---------------------------------

Top run 52's detailed placement moved one cell 999.2 um (mean 4.7 um). Before legalization 2,008 cells stood
where no row is: tie cells that global placement leaves at the SRAMs' and engines' edges, in the gaps between
the spine's rows and the engines, and one cell in the rowless south channel, which the legalizer, searching
500 sites by 100 rows around a cell, could place only far away. The top's detailed placement now moves each
such cell to the nearest point of a row at least 100 um wide first (0ff08ce, flow/margam_cabac/rows.tcl). On
run 52's repaired placement the largest move fell to 66.1 um and the mean to 3.7 um, with the same slack
(+0.38 ns), and the whole run on 9d769c3 placed the same way:

.. list-table::
   :header-rows: 1

   * - Detailed placement
     - cdc5287
     - Top run 27
     - Top run 52
     - Whole run on 9d769c3
   * - mean move, largest move
     - 5.6 um, 149.7 um
     - 4.3 um, 106.0 um
     - 4.7 um, 999.2 um
     - 3.7 um, 66.1 um

The whole run on 13527a1 (release 1.1, runs/release.rst) gave the same detailed placement from an empty build
(3.7 um mean, 66.1 um largest), its global placement reached overflow 0.0999 at iteration 655 with no
snapshot, and its floorplan check passed all 37 items with the west-edge registers within 548 um of their pins.
