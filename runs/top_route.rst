===============================
Top clock tree and global route
===============================

The first top tree (cts1) gave the builder one net with every clk_core sink of the band and spine::

    [INFO CTS-0011]  Clock net "clk_core_registers_regs" for registers has 2127 sinks.
    [INFO CTS-0102]  Path depth 12 - 13
    clock slow all clk_core registers: 2.953 to 6.475 ns, skew 3.523 ns

The builder made one H-tree over the whole die, and with ``-clk_nets`` it built nothing behind clock gates. The
trunk is now built by the script: a buf_16 chain from the southwest pin along the south channel to the spine's
foot and up to the root at mid-height, on Metal5 and TopMetal1 with a double width and spacing rule, then a buffer
beside each engine's clock pin and taps in the spine and the two halves of the band, whose local trees the builder
makes. The engine pins are balanced to the engine view's 1.44 to 1.71 ns of internal insertion.

The first global route did not settle after two rounds of 50 iterations. The congestion map showed 302 tracks of
demand on one gcell edge under the (m,n) table, from short delay-buffer nets that inherited the trunk's
non-default rule, and 170 vertical edges with two tracks over the table and in its side channels, where every net
between the south and north halves crosses. The rule now goes only to the trunk, root and engine branch nets, and
the vertical layers keep less in reserve.

.. list-table::
   :header-rows: 1

   * - Probe, 3 iterations
     - Total overflow
     - TopMetal1
     - Metal4
     - Metal2
     - Spine
     - Band
   * - before
     - 1130
     - 622
     - 350
     - 68
     - 545
     - 198
   * - rule on the trunk only, reserves lowered
     - 303
     - 286
     - 0
     - 0
     - 0
     - 16

The band's west end had no overflow in either probe. With both fixes, a new clock tree and repairs one corner a
session, run 7 routed globally with no overflow on any layer:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          254802         82776           32.49%             0 /  0 /  0
    Metal3          273385        101089           36.98%             0 /  0 /  0
    Metal4          413522         60437           14.62%             0 /  0 /  0
    Metal5          503193         97099           19.30%             0 /  0 /  0
    TopMetal1         123954         18605           15.01%             0 /  0 /  0
    congestion band_west_end: 0 gcell edges over capacity, overflow 0
    congestion staging_gap: 0 gcell edges over capacity, overflow 0

.. list-table::
   :header-rows: 1

   * - Run 7 stage
     - WNS, slow
     - Hold
     - Note
   * - detailed placement
     - +0.108 ns
     - -0.647 ns (ideal clock)
     - 26,057 cells, 505,766 um2, 51.7%
   * - clock tree, slow repair
     - -2.61, then +0.31 ns
     - -0.86, then +0.05 ns
     - 412 SRAM delay cells, 51 hold buffers
   * - clock tree, fast repair
     - \-
     - -0.16, then +0.05 ns
     - 1,075 hold buffers on AXI and AHB input paths
   * - global route, one corner a session
     - +0.02 ns
     - +0.08 ns slow, +0.02 ns fast
     - 772 antenna cells beside the engines, 402 repair diodes

On the global route's parasitics clk_core reaches the engine pins at 1.653 to 1.682 ns (share 2.5 ns), every
clk_core register of both levels at 2.927 to 3.589 ns (limit 5.1 ns), a skew of 0.662 ns (limit 0.8 ns) at the slow
corner and 0.299 ns at the fast one. The tree was balanced on placement estimates, so the spine's tap now runs 0.3 ns
behind the band. A first global route stopped at antenna repair with ``[ERROR ODB-0373] Attempt to connect iterm
to dont_touch net clk_core_east_1_net``, since the band's 760 um branch needed a diode; the clock structure's nets
are now freed for that step.

Global-route capacity over the macros (run 20, 2e25eff to 88824f5)
------------------------------------------------------------------

Run 20's first global route (2e25eff) left one gcell edge over capacity: three of engine 2's link nets ran from
channel 2 west along Metal5 and 1.6 mm down the engines' unobstructed 10 um margin at the die's west edge,
3 mm round, where 2 mm through the spine would do. The engines' abstract obstructs only their core, so that
margin was open to the top. The flow now closes the die-edge margins of the engines (from the south channel's
top to the band, every routing layer) with obstructions, which the detailed router obeys too.

Reading that log also showed a fault that every top run had: the router's resource table read 44.8 million
tracks of Metal2 and 45.0 million of Metal4 after adjustment, against 0.48 million before it, with 1,001
warnings ``GRT-0114 Underflow in reduce: cap, reducedCap: 0, 65534``. A region adjustment on a gcell edge
that has no capacity, as over the engines and SRAMs on the layers that they obstruct, sets that edge's capacity
to the reduction's wrapped value (FastRoute's addAdjustment keeps the unsigned result). The top's adjustments
(Metal2 and Metal4 across the whole core, Metal4 closed over each SRAM) did that over every engine and SRAM, so
the global route saw free Metal2 and Metal4 across them, and its zero overflow meant little there. With the
adjustments kept off the macros' boxes (a gcell wider) and Metal4 over the SRAMs closed by obstructions instead
(55799cf), the table reads 261,580 Metal2 and 397,454 Metal4 tracks after adjustment, and the global route of
run 20's placement leaves 16 of overflow (21 gcell edges)::

    congestion band: 6 gcell edges over capacity, overflow 6
    congestion spine: 2 gcell edges over capacity, overflow 2
    congestion channels: 8 gcell edges over capacity, overflow 8

Most of them sit where the wires between band and spine cross the SRAM row: at its bottom edge beside the
staging gap (capacity 2, usage 3), and on a detour that a few band-to-spine nets then take round engine 0,
through the west end of the channel between the engines. With Metal4 closed over the SRAMs, those wires can
cross the row only in the staging gap, in the 12 um gaps between SRAMs and on TopMetal1 over them. Run 19 routed
the same demand in detail with no violation, so the crossing is tight rather than impossible; making room for
it is open. 844 GRT-0114 warnings remain with the exact capacity, but its resource table holds no wrapped value.

A third try put run 20 back on the wrapping adjustments with the die-edge margins still closed (88824f5). It
left 4 of overflow: two of channel 2's writer nets to engine 2 still ran to the die's west edge, now through
the west end of the channel between the engines, where the closed margin meets it. Under the wrapping
adjustments the margins' obstruction does not hold either, since the adjustment over the whole core wraps the
closed edges too. So run 20 stops at the global route, and the flow keeps run 19's capacity
(flow/margam_cabac/route_layers.tcl, unchanged since run 19) and run 19's placement; the exact variant, with
the margins closed, is kept in flow/margam_cabac/route_layers_exact.tcl, which the flow does not source.

.. list-table::
   :header-rows: 1

   * - Run 20 global route (placement with the capture registers at their pins)
     - Overflow
     - Where
   * - run 19's adjustments (2e25eff)
     - 1
     - die's west edge, three engine-2 link nets round engine 0
   * - exact capacity, die-edge margins closed (55799cf)
     - 16
     - SRAM row's bottom edge beside the staging gap, channel between the engines, spine
   * - run 19's adjustments, die-edge margins closed (88824f5)
     - 4
     - west end of the channel between the engines, two channel-2 writer nets

Global route on the exact capacity (top runs 26 and 27, 94448a3)
----------------------------------------------------------------

The exact capacity is now the flow's (flow/margam_cabac/route_layers.tcl), and the wrapping adjustments are gone.
Top run 26 routed its own placement (runs/top_placement.rst, the converged global placement) on it twice, and
top run 27 the same flow with the SRAM capture registers at their pins, as run 20 had them.

The first global route ended with no overflow, but only after some 40 extra iterations, and read -6.92 ns
before repair. A session that routed the same database again found the worst path (-4.95 ns there) on a
channel 2 net from ``out_data_q[27]`` in the spine to the writer in the band, 830 um of span, routed 7.5 mm with
1.17 pF: down the spine, west along the south channel and up the strip between the core and the die's west
edge, which the die-edge closure had left open (it started at the core's edge). The stage's repair then stopped
on a buffer that it had put on such a route::

    u_channel2/out_data_q[27] guides length ~7531 um, guide bbox (0,21)-(1807,1958)
    [ERROR DPL-0036] Detailed placement failed.

The closure now runs from the die's edge to 11.52 um inside the core, beside the engines from the south
channel's top to the band. With it run 26's global route needs no extra iteration. Run 27 needs 14 and ends
with no overflow either, where the wires cross the staging SRAM row and run 20's placement left 16.

Of 542 nets that cross the SRAM row in run 26, 440 pass the staging gap (151 on Metal2, 253 on Metal4, 36 on
TopMetal1) and 17 the west passage (run 27: 517 nets, 428 in the staging gap). The floorplan needed no room
added for that. Run 20 had a placement left on a fallback snapshot, with cells over the macros, and the
die-edge strip open to the router, and neither holds now.

Run 26's global route::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          254357         81280           31.96%             0 /  0 /  0
    Metal3          288532        103199           35.77%             0 /  0 /  0
    Metal4          387901         69135           17.82%             0 /  0 /  0
    Metal5          527918         90663           17.17%             0 /  0 /  0
    TopMetal1        74135          5453            7.36%             0 /  0 /  0
    congestion total overflow 0

.. list-table::
   :header-rows: 1

   * - Global route
     - cdc5287 (wrapping capacity)
     - Top run 26, first (die strip open)
     - Top run 26
     - Top run 27 (capture registers at the pins)
   * - Metal2 and Metal4 after adjustment
     - 44.8 and 45.0 million tracks
     - 261,580 and 397,454
     - 254,357 and 387,901
     - 254,357 and 387,901
   * - overflow, extra iterations
     - 0, 0
     - 0, about 40
     - 0, 0
     - 0, 14
   * - wire length
     - 3.42 m
     - \-
     - 3.18 m
     - 3.15 m
   * - WNS before repair, slow corner
     - -0.81 ns
     - -6.92 ns
     - +0.04 ns
     - +0.59 ns
   * - after repair and antenna rounds
     - -0.60 ns, hold +0.02 ns
     - stopped (DPL-0036)
     - -0.24 ns, hold +0.05 ns
     - +0.03 ns, hold +0.05 ns
   * - pins over their capacitance limit after repair
     - 1 (0.95 pF on a 0.6 pF buffer)
     - \-
     - 3 (staging SRAM outputs, 70 to 80 fF of 64)
     - 0

.. image:: images/top_run27_grt.png
   :width: 600
   :alt: routing congestion map of top run 27 after global routing

Top run 27 after global routing, the router's congestion map (blockages count as usage, so the macros read as
full). The band and the northern half of the spine carry the most, the staging gap and the (m,n) table's side
channels pass the links, and the southern half of the spine is light.

The global route still prints 844 warnings ``GRT-0114 Underflow in reduce: cap, reducedCap: 0, 65524`` to
``65534``. They come from the Metal2 and Metal4 region adjustments outside the macros: on run 26's tree
database a session with those adjustments alone prints all 844 (run 27 prints 844 too), and one with only the layer adjustments prints
none. No gcell of the routed database holds more than its layer's tracks (at most 25 on Metal2 and Metal4, in
the wider last row and column), so none keeps a wrapped capacity. Which edges they reach was not traced.

The engine's own global route prints no GRT-0114, and its resource table is reduced on every layer (Metal2 by
67%, Metal3 52%, Metal4 19.5%, Metal5 17.9%), so its layer adjustments (flow/scripts/route_layers.tcl) wrap
nothing and its flow stays as it is.

Not run: detailed routing of runs 26 and 27, and sign-off. After repair run 27's global route leaves eight
drivers over the fanout limit of 8 (up to 20), as the cdc5287 build's did, for the repair stages after
detailed routing.

The west-end RTL on the exact capacity (top run 30)
---------------------------------------------------

Top run 30 is the flow of a92671a, the west-end RTL with the west-end box off, on 8 threads. Its global
placement diverges again in both passes, unlike runs 26 and 27 on the RTL of release 1.0::

    [WARNING GPL-0999] Revert to iter:  339 overflow: 0.208 HPWL: 1814367263
    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.131854, HPWL increase: 39.0495%.

and detailed placement moves cells by 5.8 um on average and by 151.2 um at most. Placement and the clock tree
pass (detailed placement at 51.70%, WNS +0.03 ns and hold +0.05 ns after the clock repair), but the
global route does not. After its 100 extra iterations it leaves 134 of overflow, and the flow stops::

    congestion band: 118 gcell edges over capacity, overflow 128
    congestion staging_gap: 1 gcell edges over capacity, overflow 1
    congestion channels: 5 gcell edges over capacity, overflow 5
    congestion total overflow 134
    Error: global_route.tcl, 140 global routing leaves 134 of overflow

Every overflowed edge lies in a strip from y = 1,650 to 1,800 um and x = 1,100 to 1,850 um, where the band
meets the spine: horizontal edges just below the band over the northern corners of engines 0 and 1, and
vertical edges through the staging row beside the gap. The nets on them are the engine links (``se_data``,
``out_data``) and the west end's record path and clock (``g_record_half``, ``record_half_clk``). Placed without
its box, the west end spreads from the band's west end to the spine's corner (the median of its 111 record
path registers, the return link's capture and the record hold, sits at x = 1,261 um, the spine's west edge
being at 1,247 um), so its record path, the rate-control inputs from the four channels and the links add their
own turns into the spine to the engine links that already fill it. On the RTL of release 1.0 the same flow
routed the same floorplan with no overflow (top run 27). The run stopped here, so nothing after the global
route was run on the west-end RTL.

Global route after converging placement (top runs 32 and 33)
------------------------------------------------------------

With global placement converging (daa13c0, the placement record), the west end lies in the band's west strip
and the spine's corner no longer holds its record path. Top run 32's global route on the exact capacity
still needed all 100 extra iterations, but it left 9 of overflow where run 30 left 134::

    congestion band: 3 gcell edges over capacity, overflow 3
    congestion channels: 6 gcell edges over capacity, overflow 6
    congestion total overflow 9
    Error: global_route.tcl, 140 global routing leaves 9 of overflow

All 9 edges lie at the west side of the staging gap, where the spine meets the band below staging SRAM 2.
Seven carry one net, from a buffer that timing-driven placement put in the spine's north end to the four
channels' readers, which the router took across the northeast corner of engine 0, where no edge has any
capacity. The other two, at the southeast corner of staging SRAM 2 and at the spine's top edge beside it, have
a capacity of 1 and carry 2: the west end's forward link (``fwd_data``) with a net of channel 2's staging SRAM,
and a net of channel 0's staging SRAM, driven from a buffer in the spine, with a rate-control output. So the
crossing between the spine's north end and the band's west half is short of room. At the staging row's
mid-height, run 32's guides cross the gap 482 times (166 on Metal2, 266 on Metal4, 43 on TopMetal1), staging
SRAM 2 51 times on TopMetal1 and Metal5, and the 30 um passage beside staging SRAM 0 32 times.

The four staging SRAMs leave about 220 um of the core's width. The gap took 165.49 um of it, the west passage
30.24 and the two spacings 24. Top run 33 puts staging SRAM 0 flush with the core's west edge
(efc260d), which moves SRAM 2 west by the same amount and widens the gap to 195.73 um. Die and outline stay as
they were, and the lowest west pins now route up between the core and the die's edge. The run repeats the flow
from the floorplan on, on 4 threads. Both passes of its global placement converge (iterations 673 and 655),
and its global route needs 23 extra iterations and ends with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          255517         83023           32.49%             0 /  0 /  0
    Metal3          292587        103956           35.53%             0 /  0 /  0
    Metal4          390402         72031           18.45%             0 /  0 /  0
    Metal5          535325         95043           17.75%             0 /  0 /  0
    TopMetal1        74985          6008            8.01%             0 /  0 /  0
    congestion total overflow 0

.. list-table::
   :header-rows: 1

   * - Global route
     - Top run 30
     - Top run 32
     - Top run 33 (no west passage)
   * - staging gap
     - 165.49 um
     - 165.49 um
     - 195.73 um
   * - overflow, extra iterations
     - 134, 100
     - 9, 100
     - 0, 23
   * - wire length
     - 3.39 m
     - 3.24 m
     - 3.28 m
   * - WNS and hold before repair, slow and fast corner
     - \-
     - \-
     - +0.29 ns, -0.01 ns
   * - after repair and antenna rounds
     - \-
     - \-
     - -0.09 ns (TNS -0.09 ns), hold +0.05 ns
   * - utilization (floorplan check)
     - 51.70%
     - 51.71%
     - 51.75%
   * - floorplan check
     - 36 items pass, west-edge bound fails (2,065 um)
     - 36 pass, west-edge bound fails (1,728 um)
     - 36 pass, west-edge bound fails (1,725 um)

After the repairs, run 33's worst path runs within channel 2's reader, from ``fetch_addr[1]`` to
``fetch_addr[28]`` (-0.09 ns on the global route's wires), and 13 drivers remain over the fanout limit of 8 (up
to 20), as in run 27, for the repair stages after detailed routing. One clock net takes a detour, 814 um for
240 um of span, within the stage's limit.

Run 33 went on to detailed routing, on 4 threads. The first route ended with no violation after 10
iterations and 23 minutes, the 31 west pins beside staging SRAM 0 included. The first antenna round then found
40 nets (53 diodes), and its route did not settle. After 45 iterations and 31 minutes it still held a short
on one net, a rate-control output from its buffer in the spine to the west edge, which the router kept taking
across staging SRAM 2, into the SRAM's VDD on Metal4 and Metal5 or a neighbour on TopMetal1. The run was
stopped there::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0015] Inserted 53 diodes.
    violation type: Short
    	srcs: net:VDD net:net20976
    	bbox = (1311.7400, 1707.7200) - (1311.9400, 1763.7250) on Layer Metal4
    violation type: Short
    	srcs: net:net20976 net:net20985
    	bbox = (1316.7800, 1708.5800) - (1317.9400, 1758.1000) on Layer TopMetal1

Not checked here: the rest of the detailed route (the antenna rounds and the repairs after them) and timing
with extracted parasitics. The specification's Band and Pins sections were brought to the new row afterwards.

Top run 36 (f7f3a2d)
--------------------

Top run 36 is the flow of the landed commit with the west-end step off, on 8 threads. Its stages up to the
global route match top run 34 (global route on the exact capacity with no overflow after 23 extra iterations,
WNS -0.09 ns and hold +0.05 ns after its repairs). Its first detailed route ends clean after 11 iterations
(13,013 violations at the first, none at the last). The first antenna round found 40 violations and inserted
53 diodes, and its reroute went from 2,011 violations down to 1 over some 40 iterations, where it stood when
the run was stopped. As in top run 33, the rounds after the first, the repairs, the ECO stage, the final
database and every sign-off of the west-end RTL are not run.

The short that neither run settled is between two rate-control outputs, ``net20976`` and ``net20985``. Each
runs from a repeater at the spine's north end (x = 1,335 and 1,411 um), where the rate-control registers sat,
to its output buffer at the west edge, 1.3 mm across the band over staging SRAM 2. Holding those registers at
the west end (runs/top_placement.rst, top runs 37 to 48) takes both nets off that path.

The RTL of b73960a (whole run on b73960a)
-----------------------------------------

The whole run on b73960a is ``make signoff`` on a clean clone of the commit that mends the coder's RESTART and
STATUS.core_in_reset (runs/rtl_freeze.rst). The engine's flow and its sign-off passed (SIGNOFF PASS with 30
checks, setup +0.108 ns, hold +0.047 ns), as did the four-state run, the kit comparison (12 identical runs) and
the sky130 reference (+4.475 ns clk_core, +1.071 ns clk_fab, against +2.040 ns in release 1.1; the worst clk_fab
path now runs from the slave's registered address through the read mux to ``ahb_hrdata[11]``). The top
synthesized to 996,003 um2 of cells and SRAMs, 361 um2 more than release 1.1, so the outline search took a die
0.96 um wider (3,052.80 x 2,037.42 um), and the east engines and everything right of the spine moved by that
much. Both passes of global placement converged (iterations 672 and 652, overflow 0.0992 and 0.1000), but the
global route stopped on 16 of overflow after 63 of its extra iterations::

    [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the total overflow can be increased.
    congestion band: 10 gcell edges over capacity, overflow 13
    congestion engine_edges: 1 gcell edges over capacity, overflow 1
    congestion channels: 2 gcell edges over capacity, overflow 2
    congestion total overflow 16
    Error: global_route.tcl, 141 global routing leaves 16 of overflow

Every edge over capacity lies within 30 um of engine 1's inner top corner (x = 1,800 to 1,829 um, y = 1,677 to
1,721 um), where staging SRAM 3 overhangs the spine and sits on the engine's top edge. Six of them have no
capacity at all. The nets on them are engine links (``se_data``, ``out_data``) from buffers that sit in the band
just above the staging row and drive one pin of engine 1 or engine 3, on the engines' inner edge, 300 to 1,600
um further south. Such a net's bounding box ends at the engine edge, and the router brought it down over the
SRAM on TopMetal1 and across the engine's corner instead of through the spine.

.. image:: images/top_b73960a_corner.png
   :width: 600
   :alt: the spine's north end beside engine 1 after global routing on b73960a

The spine's north end on b73960a: the staging gap on the left, staging SRAM 3 across the top right and engine 1
below it on the right. The overflow lies at the engine's corner under the SRAM.

Four global routes of the same placed database, on 8 threads, changed only the router's capacity or grid, and
each left the overflow at the same corner:

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow
   * - as in the flow (Metal3 reserve 0.45, Metal5 0.1)
     - 16
   * - Metal3 reserve 0.35
     - 15
   * - Metal3 reserve 0.35, Metal5 0
     - 17
   * - gcell grid starting on the band's bottom edge and engine 1's box edge
     - 16
   * - gcell grid starting on the band's bottom edge and engine 1's core edge
     - 16

So the capacity is not the cause. Global placement leaves 49 buffers in the band within 20 um of the staging
row, each driving a single engine pin: timing-driven placement buffers the links along their straight lines,
and a buffer that lands on a staging SRAM is legalized onto the band's side. A third attempt (1aedaa8) moved
each of them after global placement into the spine, 15 um below the staging row and 15 um from the inner edge
of its load's engine, so that only its input net crossed the row. The same build was continued from the
placement on, on 8 threads. Placement and the clock tree passed, and the global route stopped after 57 extra
iterations with 18 of overflow at the same corner (13 gcell edges in the band, 1 at the engine edge, 3 in the
channels). Nine edges there have no capacity, and the nets on them are now engine outputs (``out_data[46]``,
``out_data[56]``) on their way up to the band. The step was taken out again (5016357).

What is left open: every edge with no capacity lies in the two gcell rows from y = 1,677.6 to 1,692.0 um and
x = 1,800 to 1,829 um, 16 to 30 um below the engine's top edge. The engine's abstract obstructs Metal1 to Metal5
up to its pin edge, so those gcells, 4.8 um of whose 7.2 lie over the engine, have no horizontal capacity, and
the one open strip there is the engine's 10.7 um top margin under the staging SRAM. The top's VDD strap on
TopMetal1 at x = 1,799.2 to 1,801.4 um takes that gcell column's TopMetal1 track. The nets on those edges jog
east from the spine into the engine's area, presumably toward TopMetal1 tracks over the engine that lead north
over the SRAM, but their routes were not read wire by wire. Release 1.1 routed the same floorplan with no
overflow, on a die 0.96 um narrower. Detailed routing, the repairs, the final database and the top's sign-off
were not run on b73960a.

The staging row lifted off the engines (whole run on 2a8c890)
-------------------------------------------------------------

The congestion report of the whole run on b73960a names the nets on every edge over capacity. The largest
entries are the edges into the north engines' top margins at their inner corners::

    violation type: Horizontal congestion
        srcs: net:out_data\[36\] net:out_data\[52\] ... net:se_data\[32\] ... net:se_data\[51\] ...
        comment: capacity:15 usage:19 overflow:4
        bbox = (1800.0000, 1699.2000) - (1807.2000, 1706.4000) on Layer -
    violation type: Horizontal congestion
        srcs: net:se_data\[10\] ... net:se_data\[31\] ...
        comment: capacity:24 usage:25 overflow:1
        bbox = (1238.4000, 1699.2000) - (1245.6000, 1706.4000) on Layer -

The abstract obstructs the engine from y = 10.71 to 813.33 um of its 824.04, so each north engine keeps a
10.7 um margin along its top edge, under the staging row (y = 1,697.0 to 1,707.7 um at the top). The margin is
open on Metal2 to Metal5 from the spine to the die's edge, and the global router used it as a passage: the
links of engine 1 (``se_data[32]`` to ``[63]``, ``out_data``) ran east along it towards channel 1's logic above
staging SRAM 1, and those of engine 0 ran west. Below the staging row, such a link's bounding box holds nothing
routable but the first gcell column of the spine, TopMetal1 over the engine and that margin, whose entrance at
the spine is one gcell row. Once it was full, the nets left over took the gcells below it (y = 1,677.6 to
1,692.0 um), which lie partly over the engine and have no horizontal capacity. The earlier attempts changed
capacity, the grid or the link buffers' places, and left the passage as it was.

The first fix (061d5b9) closed both north engines' top margins on Metal2 to Metal5 with routing obstructions,
so that the links would cross the staging row through the gap or over the SRAMs on TopMetal1. The global route
of the b73960a placement then converged after 42 extra iterations with no overflow, on 4 and on 8 threads
alike. But the crossing was full: nets of channel 0 and of the west end detoured round it (``u_channel0/
stream_end``, 1,002 um routed for a 527 um bounding box; ``fwd_data[25]``, 2,328 um for 1,254 um), detailed
routing read -0.74 ns of setup and -0.28 ns of hold with slews up to 3.09 ns, and route repair's incremental
global route stopped after 450 hold buffers and 2,072 nets to route again::

    [INFO RSZ-0032] Inserted 450 hold buffers.
    route repair: 2072 nets routed again
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

So the passage is needed, and its entrance was too narrow. The second fix (402c2c0, reverting 061d5b9) lifts
the staging row by two cell rows, 7.56 um, so that the passage under it is 18 um tall, of which 7.6 um lie
outside the engines on every layer. The macros' 12 um halo keeps cell rows out of it. The band above the
staging SRAMs loses two cell rows.

With the row lifted (402c2c0), the global route again ended with no overflow, but the stage stopped on its
clock detour check::

    clock detour: clknet_1_1_0_clk_core_west_net_regs, 3499 um routed for 464 um of span
    clock detour: clknet_2_2_0_clk_core_west_net_regs, 3463 um routed for 312 um of span
    Error: global_route.tcl, 196 clock nets routed over 2 mm beyond their span: see the lines above

The band's two register trees took every register down to 100 um below the band, so some of their subtrees
joined a buffer in the band to one in the spine just below the staging row. Clock nets route on Metal4 and
above, and at mid-height of the staging row the gap's Metal4 columns held 11 to 13 routes each, their whole
capacity, so those nets went west along the passage, up the die's edge beside staging SRAM 0 and back east on
Metal5 over it. From 44b7586 every register below the band's edge belongs to the spine's tree, and only the
trunk crosses the row. The global route then converged after 56 extra iterations with no overflow, and the
longest clock net was 1,750 um for a 990 um span (``delaynet_46_clk_core``).

Detailed routing, the repairs and the sign-off of that build are recorded in runs/release.rst, Whole run on
2a8c890. Its top routes clean and passes every sign-off check but the clock slew at the typical corner, and the
flat clock check fails on skew. Both misses lie on the slice-clock trees of channels 2 and 3.

Gated trees' roots beside their gates (whole run on dec2f36)
------------------------------------------------------------

The whole run on 2a8c890 missed the flat clock skew (1.073 ns against 0.8 ns) and the clock slew at the
typical corner (171.93 ps against 150 ps), both on the slice-clock trees of channels 2 and 3. The clock path
to one of the latest registers, read on that build's final database at the slow corner, shows where the time went
(a one-off query, not committed; locations in um)::

    net u_channel2/slice_clk drv u_channel2/u_slice_gate/u_icg sg13g2_slgcp_1 (1301,1365) loads 1
        x 1432..1432 y 852..852 drvslew 1.210712
    net clknet_0_u_channel2\/slice_clk drv clkbuf_0_u_channel2\/slice_clk sg13g2_buf_16 (1421,850) loads 2

The tree builder puts a gated tree's root in the middle of the gate's registers, and channel 2's slice
registers lie both near the southern engine's pins (y = 350 to 440 um) and at mid-height (y = 1,280 to
1,480 um). Their middle, and so the root, lay 515 um below the gate, which the placer had left beside its
enable logic. The clock gate has the kit's one size, sg13g2_slgcp_1, and drove that wire alone: 1.21 ns of
slew at the slow corner and 0.71 ns at the typical. Channel 3's gate was 590 um from its root, with the same
result. The same was true, on a smaller scale, in the band: channel 0's writer slot gates drove 180 um to their
roots with 0.40 ns of slew, and the band's west tree came 0.4 ns later after routing than at the global route.
The taps were sg13g2_buf_2, which keeps the tree builder off their nets, and drove 150 um to the roots of their
trees with up to 0.27 ns of slew.

Three changes were tried at the global route, each on a new clock tree:

.. list-table::
   :header-rows: 1

   * - Try
     - Clock spread at the tree (slow, estimate)
     - Global route
   * - each gate moved to the middle of its registers before the tree is built
     - 0.736 ns
     - 9 of overflow, not continued
   * - each gated tree's root moved beside its gate after the tree is built (e53b122), taps sg13g2_buf_8
     - 0.619 ns
     - 11 of overflow
   * - the same, with the staging row lifted 15.12 um (de3f0dd)
     - 0.702 ns
     - no overflow; clock spread over both levels' registers 0.554 ns at the route stage's balance

Moving the gates put 73 of them and their enable logic in new places, and the global route overflowed in the
band. Moving only the roots keeps the placement, and the root, a buf_16, drives the long wire instead of the
gate. Both times the overflow lay at the entrance of the passage under the staging row, where the run on
b73960a overflowed too::

    violation type: Horizontal congestion
        srcs: net:se_data\[125\] net:net19128 net:net18960 net:net19132 net:net18954
        comment: capacity:2 usage:5 overflow:3
        bbox = (1800.0000, 1692.0000) - (1807.2000, 1699.2000) on Layer -

The edge at x = 1,807.2 um lies inside engine 1, where the passage between the engine's obstruction
(y = 1,697.0 um) and staging SRAM 3 (y = 1,715.28 um) leaves two whole gcell rows and two of 2 tracks each. The
global route of 2a8c890 had needed 56 extra iterations to fit it, so the passage had no margin. Lifting the row
by four cell rows instead of two (de3f0dd) adds a third whole gcell row. The band above the row loses two more
cell rows, and the top's placed utilization is 51.8%.

With the lift the global route converged after 58 extra iterations with no overflow. Two clock nets were
reported as detours, both under the stage's 2 mm bound::

    clock detour: clknet_2_0_0_u_channel3\/slice_clk, 1440 um routed for 539 um of span
    clock detour: clknet_1_0_0_clk_core_spine_net_regs, 943 um routed for 303 um of span
    clock nets global_route: longest clknet_4_6__leaf_u_channel2\/slice_clk, 1440 um routed for 1095 um of span

The route stage's balance then read, at the slow corner on the global route::

    clock slow tap spine: 2341 registers, 3.463 to 4.016 ns, mean 3.705 ns
    clock slow tap west: 1228 registers, 3.481 to 3.850 ns, mean 3.685 ns
    clock slow tap east: 1181 registers, 3.634 to 3.801 ns, mean 3.725 ns
    clock slow all clk_core registers: 3.463 to 4.016 ns, skew 0.554 ns

against 3.641 to 4.680 ns (1.039 ns) on the build of 2a8c890. The tree stage still puts a delay cell ahead of
the slice-clock gates of channels 2 and 3, which its placement estimate reads as 0.65 ns early, now an
sg13g2_dlygate4sd3_1. On the final database, with extracted wires, the same report gives 0.702 ns over both
levels (``make flow-top-clock-report``); the west band's tree reads 0.27 ns later there than on the global
route, against 0.41 ns on the build of 2a8c890, and that difference was not traced further.

.. list-table::
   :header-rows: 1

   * - Stage
     - Build of 2a8c890
     - Build of dec2f36
   * - detailed placement, largest move
     - 74.1 um
     - 71.9 um (utilization 51.8%)
   * - global route
     - no overflow after 56 extra iterations
     - no overflow after 58 extra iterations
   * - detailed route
     - 11,890 violations to none; setup -0.44 ns, hold -0.33 ns (extracted)
     - 12,883 violations to none; setup -0.45 ns, hold -0.01 ns (extracted)
   * - route repair
     - 46 buffers, 215 hold buffers, 1,357 nets routed again
     - 35 buffers, 2 hold buffers taken out, 1,791 nets routed again
   * - route ECO, first and second pass
     - 47 and 5 drivers sized, 11 and 1 buffered, 18 registers moved, 266 and 6 hold pins, 769 and 48 nets
     - 43 and 2 drivers sized, 13 and 1 buffered, no register moved, 195 and 2 hold pins, 612 and 22 nets
   * - final session
     - setup +0.32 ns, hold +0.06 ns
     - setup +0.27 ns, hold +0.06 ns

The sign-off of this build is recorded in runs/release.rst, Release 1.2.

The west band's tree after routing (release 1.2's final database)
------------------------------------------------------------------

On the same build, the clock path of one west-band register (``u_channel0/u_writer/write_addr[23]``) was
compared stage by stage between the global route with the route stage's balance cells (5_2_grt_hold, global
routing estimate) and the final database with its extracted parasitics, at the slow corner (a one-off query,
not committed). It arrives 3.546 ns on the estimate and 3.764 ns extracted. The whole 0.218 ns lies after the
spine's register branch, on the band's run and the top levels of the west tap's tree. Each of these nets was
routed along its bounding box on Metal5 (and Metal4), with no detour, but at minimum width and spacing among
the band's signal wires, so its extracted capacitance is 1.3 to 2.6 times the estimate::

    net                                    routed    estimate    extracted    stage delay
    clk_core_band_net                      469 um    0.080 pF    0.138 pF     +0.019 ns
    clk_core_west_1_net                    374 um    0.039 pF    0.102 pF     +0.042, next stage +0.035 ns
    clk_core_west_net                      324 um    0.070 pF    0.111 pF     +0.018, next stage +0.020 ns
    clknet_0_clk_core_west_net_regs        385 um    0.056 pF    0.105 pF     +0.010, next stage +0.033 ns

The trunk up to the root and the engine branches carry the clock_trunk rule (twice the width and spacing)
and track the estimate within 17 ps. The band's run, the taps and the trees below them have no rule. The east
tap's own net is 62 um, so the east side loses less (0.14 ns in the mean). Giving the band's run and the top
levels of each tap's tree the same rule would bring the extracted figures near the estimate. It was not
tried, since it changes the band's routing, where the global route has little margin (above), and the
build meets the skew limit (0.702 ns at the top's balance, 0.730 ns over both levels).
