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
