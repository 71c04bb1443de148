====
Runs
====

Every run below was made on 4 threads, except the top's runs 13 to 30 and 34 to 53 and the tops of the whole runs before dec2f36, which used 8 (run 38: 6). Timing is at the slow corner (1.08 V, 125 C) for setup and at the fast
corner for hold, from the sign-off tool where the stage column says so and from our own flow sessions otherwise.
Figures before detailed routing rest on estimated wires and are estimates. A dash means the figure does not
apply at that stage. Each run that decided something has a record of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 8 14 9 8 9 8 7 11 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - engine synthesis, FWD_DEPTH 8 and 16
     - d44af72, 8b3df76
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 467,402 (16)
     - `engine_synthesis`_
   * - engine placement
     - c6f2f8c
     - detailed placement
     - +0.43 (ideal clock)
     - 0
     - -0.62 (ideal clock)
     - \-
     - \-
     - 52.0% used
     - `engine_synthesis`_
   * - engine route 1
     - flow before 8b92cfe
     - GDS, whole sign-off
     - -0.083
     - -0.118
     - -0.056
     - 0
     - 40 (M3.d)
     - 227,571 cells
     - `engine_route`_
   * - engine route 3
     - RTL f50ab12, flow 8b92cfe
     - GDS, whole sign-off
     - +0.123
     - 0
     - +0.024
     - 0
     - 0
     - 228,832 cells
     - `engine_route`_
   * - engine route 4
     - RTL 0d7c947, sign-off 0d9c497
     - GDS, whole sign-off
     - +0.053
     - 0
     - +0.017
     - 0
     - 0
     - 231,864 cells
     - `engine_route`_
   * - engine route 5
     - RTL b130ee0
     - GDS, whole sign-off
     - -0.126
     - -1.239
     - +0.020
     - 0
     - 0
     - 233,703 cells
     - `engine_route`_
   * - engine route 5 with setup ECO
     - 7d089e5
     - GDS, whole sign-off
     - +0.058
     - 0
     - +0.026
     - 0
     - 0
     - 233,234 cells
     - `engine_route`_
   * - engine route 6
     - 837e280
     - GDS, whole sign-off (pass)
     - +0.083
     - 0
     - +0.055
     - 0
     - 0
     - 232,602 cells
     - `engine_route`_
   * - engine route 6, signed off again
     - f23f8bc
     - whole sign-off (pass)
     - +0.083
     - 0
     - +0.055
     - 0
     - 0
     - 232,602 cells
     - `engine_route`_
   * - top placement
     - e73b44e
     - detailed placement
     - +0.291 (ideal clock)
     - 0
     - -0.660 (ideal clock)
     - \-
     - \-
     - 51.5% used
     - `top_placement`_
   * - top clock tree and global route
     - 22676c8
     - global route
     - +0.02
     - 0
     - +0.02
     - 0 (1130 on the first probe)
     - \-
     - 505,766 cells
     - `top_route`_
   * - top detailed route 7
     - 22676c8
     - detailed route, stopped
     - \-
     - \-
     - \-
     - 0
     - 1,093 after 10 passes
     - \-
     - `top_detail_route`_
   * - top global route grt3 to grt7
     - bcb6fe5
     - global route
     - +0.10 (grt7)
     - 0
     - +0.05 (grt7, fast)
     - 0 (grt6, grt7)
     - \-
     - \-
     - `top_detail_route`_
   * - top run 13
     - bcb6fe5
     - detailed route
     - \-
     - \-
     - \-
     - 0
     - 0
     - \-
     - `top_detail_route`_
   * - top run 14
     - 0213ad5, engine route 5
     - GDS, whole sign-off
     - -0.204
     - -0.754
     - -0.078
     - 0
     - 3 (M3.b)
     - 582,127 cells
     - `top_detail_route`_
   * - top run 15
     - 11a50de, engine route 5 with ECO
     - GDS, partial sign-off
     - -0.785
     - -119.1
     - -0.016
     - 0
     - not run
     - 581,786 cells
     - `top_detail_route`_
   * - top run 16
     - 93871e0, engine route 6
     - clock tree (stopped at repair)
     - +0.447 (placed)
     - 0
     - \-
     - \-
     - \-
     - 560,506 cells placed
     - `top_detail_route`_
   * - top run 17
     - a4416ae, engine route 6
     - global route, stopped
     - +0.206 (placed)
     - 0
     - \-
     - 6
     - \-
     - 510,200 cells placed
     - `top_detail_route`_
   * - top run 18
     - a645810 to 4ecd9b0, engine route 6
     - hold stage after global route
     - +0.05 (estimate)
     - 0
     - -0.37 (estimate)
     - 0
     - \-
     - 510,469 cells placed
     - `top_detail_route`_
   * - top run 19
     - f8afc0d to f2ee895, engine route 6
     - routed and repaired, sign-off whole
     - +0.011 (sign-off)
     - 0
     - +0.024 (sign-off)
     - 0
     - 7 (M5.d)
     - 5,144,710 with the blocks
     - `top_detail_route`_
   * - top run 19b (run 19 with its open nets routed again)
     - e04901b
     - routed, sign-off without drc
     - +0.011 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 0
     - \-
     - 5,144,710 with the blocks
     - `top_detail_route`_
   * - top run 19c
     - 0bb1355
     - run 19 finished by make, sign-off whole with --record
     - +0.011 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 0
     - 0
     - 6,191,880 die
     - `top_detail_route`_
   * - top run 20 (capture registers at the SRAM pins)
     - 2e25eff to 88824f5
     - global route, stopped on overflow
     - +0.433 (placed)
     - 0
     - \-
     - 1, 16, 4
     - \-
     - 508,649 cells placed
     - `top_route`_
   * - top run 19d (second electrical repair on run 19)
     - 0c69402 to 8722bd0
     - electrical repair stage, stopped (GRT-0232, then DRT-0206)
     - \-
     - \-
     - \-
     - \-
     - 18 (detailed route, last try)
     - \-
     - `top_detail_route`_
   * - top run 21
     - f9c38dc
     - run 19c through the electrical ECO stage, final, GDS and views by make
     - +0.15
     - 0
     - +0.04
     - 0
     - 0 (detailed route)
     - 5,144,884 with the blocks
     - `top_detail_route`_
   * - top run 22
     - eea714c
     - run 21's open-net database through the ECO stage with hold margins, copy folder, by hand
     - +0.14
     - 0
     - +0.04
     - 0
     - 0 (detailed route)
     - \-
     - `top_detail_route`_
   * - engine route 7
     - 387ebe7
     - make signoff from an empty build, whole sign-off (pass)
     - +0.068
     - 0
     - +0.054
     - 0
     - 0
     - 232,499 (cells)
     - `engine_route`_
   * - top run 23
     - 387ebe7, engine route 7
     - make signoff from an empty build, sign-off on the open-net stage (cut off after the timing and electrical checks); one ECO pass in its session
     - -0.282 (sign-off), +0.28 after one ECO pass
     - -0.309 (sign-off)
     - -0.02 after one ECO pass
     - 0
     - \-
     - \-
     - `top_detail_route`_
   * - top run 24
     - 886884a, engine route 7
     - make signoff from an empty build, two ECO passes, whole sign-off (all checks pass but record, renewed by --record)
     - +0.297
     - 0
     - +0.060
     - 0
     - 0
     - 604,250 (cells)
     - `top_detail_route`_
   * - release 1.0
     - 0a4fb21, engine rebuilt in the same run
     - make signoff from an empty build, unbroken: SIGNOFF PASS at both levels, also at the release bars; own checks pass but the two pending items
     - +0.297
     - 0
     - +0.060
     - 0
     - 0
     - 604,250 (cells)
     - `release`_
   * - whole run on 9c2d80c
     - 9c2d80c, engine rebuilt in the same run
     - make signoff from an empty build, unbroken: SIGNOFF PASS at both levels, sky130 level with nothing open; own checks pass but the west-edge bound
     - +0.297
     - 0
     - +0.060
     - 0
     - 0
     - 604,250 (cells)
     - `release`_
   * - top run 25 (global placement probes)
     - cdc5287 to e2f6c2b
     - global placement only, 18 variants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `top_placement`_
   * - top run 26
     - e2f6c2b, 94448a3
     - global route on the exact capacity, after its repairs
     - -0.24
     - -0.24
     - +0.05
     - 0
     - \-
     - 508,682 cells placed (51.7%)
     - `top_route`_
   * - top run 27 (top run 26 with the capture registers at the SRAM pins)
     - 94448a3, TOP_CAPTURE_AT_PINS=1
     - global route on the exact capacity, after its repairs
     - +0.03
     - 0
     - +0.05
     - 0
     - \-
     - 506,515 cells placed (51.56%)
     - `top_route`_
   * - top run 28 (west-end RTL, west-end box at 0.70)
     - 6296570
     - clock tree, stopped in legalization (DPL-0036)
     - -0.01
     - -0.07
     - -0.65 (ideal clock)
     - \-
     - \-
     - 522,293 cells placed (51.69%)
     - `top_placement`_
   * - top run 29 (west-end box at 0.60)
     - 1ccc0d2
     - clock repair, stopped in legalization (DPL-0036)
     - +0.22
     - 0
     - -0.66 (ideal clock)
     - \-
     - \-
     - 522,513 cells placed (51.7%)
     - `top_placement`_
   * - top run 30 (west-end RTL, no box)
     - a92671a
     - global route, 134 of overflow
     - +0.03
     - 0
     - +0.05
     - 134
     - \-
     - 522,473 cells placed (51.70%)
     - `top_route`_
   * - top run 31 (global placement probes on run 30's database)
     - a92671a
     - global placement only, first pass, 6 variants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `top_placement`_
   * - top run 32 (density penalty growing by 3% an iteration)
     - daa13c0
     - global route, 9 of overflow
     - +0.20
     - 0
     - +0.05
     - 9
     - \-
     - 522,725 cells placed (51.71%)
     - `top_route`_
   * - top run 33 (top run 32 with staging SRAM 0 flush with the west edge)
     - efc260d
     - detailed route: first route clean, stopped in the first antenna round with 1 short (timing after the global route's repairs)
     - -0.09
     - -0.09
     - +0.05
     - 0
     - 1
     - 523,532 cells placed (51.75%)
     - `top_route`_
   * - top run 34 (converging placement, staging SRAM 0 at the west edge, no box)
     - 52ee5bb
     - global route on the exact capacity after its repairs (detailed routing stopped for run 35)
     - -0.09
     - \-
     - +0.05
     - 0
     - \-
     - 523,532 cells placed (51.75%)
     - `top_placement`_
   * - top run 35 (register file and rate-control status held at 0.70)
     - 10b715a
     - clock tree, stopped in legalization (DPL-0036)
     - -0.32
     - -0.77
     - -0.64 (ideal clock)
     - \-
     - \-
     - 523,338 cells placed (51.74%)
     - `top_placement`_
   * - top run 36 (the landed flow, west-end step off)
     - f7f3a2d
     - detailed routing, first antenna round at 1 violation when stopped
     - -0.09 (global route)
     - \-
     - +0.05
     - 0
     - 1
     - 523,532 cells placed (51.75%)
     - `top_route`_
   * - top run 37 (rate-control status and completion FIFO held at 0.70, at the west edge)
     - 070a679 and the box step's pattern match
     - clock repair, stopped in legalization (DPL-0036)
     - +0.111 (placement)
     - \-
     - -0.658 (ideal clock)
     - \-
     - \-
     - 522,839 cells placed (51.7%)
     - `top_placement`_
   * - top run 38 (as 37 at 0.50, 6 threads)
     - as run 37
     - clock repair, stopped in legalization (DPL-0036); west-edge bound fails (1,057 um)
     - +0.083 (placement)
     - \-
     - -0.643 (ideal clock)
     - \-
     - \-
     - 523,358 cells placed (51.7%)
     - `top_placement`_
   * - top run 39 (slice-index copy, scan_en exception, box as 37)
     - 230252c, 244b7e7
     - global route, 141 overflow
     - +0.212 (placement)
     - \-
     - -0.633 (ideal clock)
     - 141
     - \-
     - 525,985 cells placed (51.8%)
     - `top_placement`_
   * - top runs 40 to 44 (box density, position and height, runs/top_placement.rst)
     - 244b7e7 and the box step of 683793f
     - global route, 26 to 918 overflow
     - +0.055 to +0.259 (placement)
     - \-
     - \-
     - 26 to 918
     - \-
     - 525,379 to 526,007 cells placed
     - `top_placement`_
   * - top run 45 (0.50, 150 um in, upper half)
     - as runs 40 to 44
     - global route, 8 overflow (none at the west end)
     - +0.170 (placement)
     - \-
     - -0.639 (ideal clock)
     - 8
     - \-
     - 524,643 cells placed (51.7%)
     - `top_placement`_
   * - top run 46 (0.60, 150 um in, upper half)
     - as runs 40 to 44
     - global route, 11 overflow (none at the west end)
     - +0.433 (placement)
     - \-
     - -0.637 (ideal clock)
     - 11
     - \-
     - 524,677 cells placed (51.7%)
     - `top_placement`_
   * - top run 47 (``rc_`` output registers and FIFO only, 0.50)
     - as runs 40 to 44
     - global route, 7 overflow (none at the west end)
     - +0.374 (placement)
     - \-
     - -0.624 (ideal clock)
     - 7
     - \-
     - 524,416 cells placed (51.7%)
     - `top_placement`_
   * - top run 48 (``rc_`` output registers and FIFO only, 0.60: the flow of 683793f)
     - 683793f settings on 244b7e7
     - global route, 1 overflow at engine 1's inner top corner; all 37 floorplan items pass
     - +0.321 (placement)
     - \-
     - -0.639 (ideal clock)
     - 1
     - \-
     - 524,868 cells placed (51.72%)
     - `top_placement`_
   * - top run 49 (as 48, soft blockages at the spine's top corners)
     - as run 48
     - global route, 5 overflow
     - +0.156 (placement)
     - \-
     - -0.640 (ideal clock)
     - 5
     - \-
     - 524,516 cells placed (51.7%)
     - `top_placement`_
   * - top run 50 (slice-index copy, box step off)
     - 683793f with the step off
     - global route, 2 overflow; west-edge bound fails (1,695 um)
     - +0.271 (placement)
     - \-
     - -0.641 (ideal clock)
     - 2
     - \-
     - 524,656 cells placed
     - `top_placement`_
   * - top run 51 (as 48, without the scan_en exception)
     - 683793f settings on 230252c
     - global route, 5 overflow (one net at engine 1's corner)
     - +0.516 (placement)
     - \-
     - -0.641 (ideal clock)
     - 5
     - \-
     - 523,953 cells placed (51.7%)
     - `top_placement`_
   * - top run 52 (as 48, on bb3e971's west end)
     - 683793f settings with bb3e971's west end
     - global route: no overflow; stopped in its repair (DPL-0036 on one buffer); all 37 floorplan items pass
     - +0.381 (placement)
     - \-
     - -0.648 (ideal clock)
     - 0
     - \-
     - 521,992 cells placed (51.67%)
     - `top_placement`_
   * - whole run on 9d769c3 (moved to 8a62dc9 before its top's ECO)
     - 9d769c3, 8a62dc9
     - top: route repair stopped (GRT-0703 on taking out 36 hold buffers); engine sign-off failed only on its record
     - +0.13 (top, global route)
     - \-
     - +0.05 (top, global route)
     - 0
     - \-
     - \-
     - `top_detail_route`_
   * - top run 53 (run 52's clock tree, routed)
     - 683793f settings with bb3e971's west end, then 78482be to b6b03ff
     - sign-off: every check but record passes (two runs); flat hold -0.010 ns
     - +0.350 (sign-off)
     - \-
     - +0.060 (sign-off)
     - 0
     - 0 (sign-off, with LVS)
     - \-
     - `top_detail_route`_
   * - whole run on 13527a1 (release 1.1)
     - 13527a1, engine rebuilt in the same run; record and pending at 0daaf29
     - make signoff from an empty build, unbroken: engine SIGNOFF PASS, top every check but record; own checks all pass. Release bars on that build at 0daaf29: SIGNOFF PASS at both levels
     - +0.307
     - 0
     - +0.060
     - 0
     - 0
     - 606,639 (cells)
     - `release`_
   * - whole run on b73960a
     - b73960a
     - make signoff from an empty build: engine SIGNOFF PASS (setup +0.108, hold +0.047), sky130 reference passes; the top stopped at its global route
     - \-
     - \-
     - \-
     - 16
     - \-
     - \-
     - `top_route`_
   * - whole run on b73960a, continued with the link buffers below the staging row
     - 1aedaa8 (top placement on), same build
     - top global route
     - \-
     - \-
     - \-
     - 18
     - \-
     - \-
     - `top_route`_
   * - build of b52597f, north engines' top margins closed
     - 061d5b9 (top global route on), build begun empty at b52597f
     - top route repair, stopped on GRT-0232 after 450 hold buffers
     - -0.74 (detailed route, extracted)
     - \-
     - -0.28
     - 0
     - 0 (detailed route)
     - \-
     - `top_route`_
   * - same build, staging row lifted 7.56 um
     - 402c2c0 (top floorplan on)
     - top global route, stopped on clock detours of up to 3.5 mm
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - `top_route`_
   * - same build, registers below the band on the spine's clock tree
     - 44b7586 (top clock tree on)
     - top route ECO, stopped on STA-2201 in its leaf-move step
     - -0.44 (detailed route, extracted)
     - \-
     - -0.33
     - 0
     - 0 (detailed route)
     - \-
     - `release`_
   * - whole run on 2a8c890, release bars at d7aa76b
     - 2a8c890, build begun empty at b52597f
     - sign-off of both levels: engine SIGNOFF PASS; top fails clocks only (typical clock slew 171.93 ps); flat clk_core skew 1.073 ns
     - +0.315
     - 0
     - +0.060
     - 0
     - 0
     - 6,219,800 (die)
     - `release`_
   * - same build, clock gates moved to their registers
     - not committed (tree stage on 2a8c890's placement)
     - top global route, stopped on 9 of overflow in the band
     - \-
     - \-
     - \-
     - 9
     - \-
     - \-
     - `top_route`_
   * - same build, gated trees' roots beside their gates, taps sg13g2_buf_8
     - e53b122 (top clock tree on)
     - top global route, stopped on 11 of overflow at the passage under the staging row
     - \-
     - \-
     - \-
     - 11
     - \-
     - \-
     - `top_route`_
   * - whole run on dec2f36 (release 1.2), release bars at d6433c3
     - de3f0dd (top floorplan on, staging row lifted 15.12 um), dec2f36
     - sign-off of both levels: SIGNOFF PASS at both; flat clk_core skew 0.730 ns, insertion 4.388 ns
     - +0.275
     - 0
     - +0.060
     - 0
     - 0
     - 6,219,836 (die)
     - `release`_
   * - whole run on 9109d0a (release 1.2 rebuilt from an empty build on a clean clone)
     - 9109d0a
     - sign-off of both levels: SIGNOFF PASS at both, the same databases as release 1.2
     - +0.275
     - 0
     - +0.060
     - 0
     - 0
     - 6,219,836 (die)
     - `release`_
   * - b96c01c rebuilt (release 1.2's layout), stricter antenna deck on its streams
     - b96c01c
     - final databases and streams; the top's stream has 3 gates of one buffer over the limit (422.4 against 200)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - `antenna`_
   * - whole run on 0919281 (antenna diodes), engine release bars at bde97a1
     - 0919281, bde97a1
     - engine SIGNOFF PASS (bars); top global route left overflow 1 at the band's west end
     - +0.082 (engine)
     - 0
     - +0.049 (engine)
     - 1 (top)
     - 0 (engine)
     - 1,020,096 (engine die)
     - `antenna`_
   * - whole run on 6e47cee (antenna diodes, SRAM diodes where no driver is near), top sign-off again at 9295fea
     - 6e47cee, 9295fea
     - sign-off of both levels: engine SIGNOFF PASS; top SIGNOFF FAIL only on the typical clock slew (181.37 ps, 6 pins); flat skew 0.830 ns, insertion 4.648 ns; stricter antenna deck passes on both streams
     - +0.257
     - 0
     - +0.060
     - 0
     - 0
     - 6,219,836 (die)
     - `antenna`_
   * - whole run on 14c0943 (tree stage: repeaters, larger drivers, trunk rule on the band)
     - 14c0943
     - global route
     - \-
     - \-
     - \-
     - 2
     - \-
     - \-
     - `clock_misses`_
   * - the same without the trunk rule on the band, in a clone
     - 14c0943 less the band's rule
     - global route
     - \-
     - \-
     - \-
     - 17
     - \-
     - \-
     - `clock_misses`_
   * - route ECO probes on 6e47cee's open-net database (hold margin 0.065, then 0.11 with one hold round)
     - c6e7ded, f481112
     - final database, flat checks: skew 0.687 ns, flat hold -0.001 then -0.012 ns
     - \-
     - \-
     - -0.012 (flat)
     - \-
     - \-
     - \-
     - `clock_misses`_
   * - whole run on ad266e5 (clock slew and window in the route ECO), top sign-off again at 4d15442
     - ad266e5, 4d15442
     - sign-off of both levels: engine SIGNOFF PASS; top failed only the stale pending row at ad266e5, and its rerun at 4d15442 had passed every check it had finished; flat skew 0.686 ns, insertion 4.559 ns, typical clock slew 127.11 ps
     - +0.310
     - 0
     - +0.062
     - 0
     - 0
     - 6,219,836 (die)
     - `clock_misses`_
   * - flat timing and clock skew, top run 14
     - 0213ad5
     - routed top, both levels flat
     - -0.350
     - -2.432
     - -0.147
     - \-
     - \-
     - \-
     - `flat_timing`_
   * - bench throughput
     - 49b0b11, ec4a414
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `bench_throughput`_
   * - kit comparison
     - 9877302, f50ab12
     - RTL simulation, both kits
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `kit_comparison`_
   * - sky130 reference
     - 9877302
     - synthesis and timing at 85 MHz
     - +4.617
     - 0
     - not judged
     - \-
     - \-
     - 526,346 cells
     - `sky130_reference`_
   * - mutants
     - 3db5180, 0d9c497
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `mutants`_
   * - flat timing and clock skew, top run 24
     - 886884a
     - routed top, both levels flat (pass at every mode and corner; insertion 4.299 ns, skew 0.747 ns)
     - +0.195
     - 0
     - +0.014
     - \-
     - \-
     - \-
     - `top_detail_route`_
   * - flat timing and clock skew
     - 8500ffb
     - top clock tree (estimate)
     - -0.267
     - -9.825
     - -0.084
     - \-
     - \-
     - \-
     - `flat_timing`_

.. _engine_synthesis: engine_synthesis.rst
.. _engine_route: engine_route.rst
.. _top_placement: top_placement.rst
.. _top_route: top_route.rst
.. _top_detail_route: top_detail_route.rst
.. _bench_throughput: bench_throughput.rst
.. _kit_comparison: kit_comparison.rst
.. _sky130_reference: sky130_reference.rst
.. _mutants: mutants.rst
.. _flat_timing: flat_timing.rst
.. _release: release.rst
.. _antenna: antenna.rst
.. _clock_misses: clock_misses.rst
