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
