=============================================
Clock slew and skew on the layout with diodes
=============================================

The whole run on 6e47cee, the first layout with the antenna diodes, missed two clock limits that release 1.2
had met: the top's clock slew at the typical corner (181.37 ps against 150 ps, on 6 of 5,259 pins of channel
3's slice clock) and the flat clk_core skew over both levels (0.830 ns against 0.8 ns). We traced both on that
build's final database and mended them in the route ECO, on the extracted wires. A first repair in the clock-tree
stage was not kept, because it moved the placement and the top's global route overflowed.

The slew miss
=============

All sessions below are one-off queries on the final database of 6e47cee's build with its extracted
parasitics (not committed). The worst pin, ``u_channel3/start_first_mb[8]``, hangs on a leaf net of channel
3's slice-clock tree. That tree's 66 registers lie along the spine from y = 400 um to 1,090 um, and its gate
stands at y = 1,406 um by its enable logic. The step that puts a gated tree's root beside its gate makes the
root drive 752 um of wire to the first split, and the step that moves tree buffers across the (m,n) table put
three of the tree's buffers above the table, 300 to 850 um from their loads. The nets that result carry far more
wire than their drivers were chosen for::

    net                                    driver        loads  farthest   wire      typical slew
    clknet_2_0_0_u_channel3/slice_clk      sg13g2_buf_8      4    386 um   0.225 pF  244 ps
    clknet_2_2_0_u_channel3/slice_clk      sg13g2_buf_8      4    314 um   0.191 pF  236 ps
    clknet_0_u_west_end/record_half_clk[0] sg13g2_buf_16     4    802 um   0.190 pF  202 ps
    clknet_4_3_0_u_channel3/slice_clk      sg13g2_buf_8      4    541 um   0.258 pF  181 ps
    clknet_4_5__leaf_u_channel2/slice_clk  sg13g2_buf_16     4    811 um             173 ps

The slew at the buffer inputs in this table comes from our own query at the typical corner. Channel 2's slice
clock and the west end's record-half clocks have the same shape.

The skew miss
=============

The flat check's latest sinks are 8 registers of channel 0's reader on one west-band leaf
(``clknet_leaf_11_clk_core_west_net_regs``, an sg13g2_buf_4). The tree builder gave that leaf six registers at
x = 930 to 986 um and two at x = 607 um, back toward its parent, so the leaf drives 0.104 pF and its sinks see
0.19 ns of slew at the slow corner. The earliest sinks are channel 3's slice-clock registers. The balance runs on
estimated wires, and the long tree nets extract slower than their estimate, mostly in the band:

.. list-table::
   :header-rows: 1

   * - Slow corner, late arrivals (ns)
     - Global route (estimate)
     - Final (extracted)
   * - west tap's registers
     - 3.626 to 4.055
     - 3.897 to 4.390
   * - spine tap's registers
     - 3.652 to 4.191
     - 3.600 to 4.242
   * - east tap's registers
     - 3.694 to 3.951
     - 3.807 to 4.099
   * - skew over both levels (flow's report)
     - 0.565
     - 0.790
   * - ``u_channel0/u_reader/stage_data[30]``
     - 4.257
     - 4.609

Of the 0.35 ns that ``stage_data[30]`` gains, 0.12 ns lies on the band's run to the west tap, and 0.03 to
0.07 ns more on each level of the west tap's tree. Grouped by clock gate, the scheduler's and the completion
queue's gated registers in the spine arrive at 3.63 to 3.67 ns against a mean of 4.03 ns for the spine's ungated
registers, though the tree stage read them within 0.15 ns of the mean.

First repair: the clock-tree stage (not kept)
=============================================

14c0943 added three steps to the tree stage: repeaters about every 300 um toward loads more than 350 um from
their driver (89 repeaters on 38 nets), tree buffers sized up to 0.15 ns of load slew on the placement estimate
(15 drivers), and the trunk's non-default rule on the band's run and the taps' nets. On the same placement no
tree net then reached a load more than 370 um away. The global route, however, ended with overflow after its
100 extra iterations:

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Where
   * - 14c0943, whole run
     - 2
     - band's west end, Metal3 beside the west-edge pins (x = 14 to 36 um, y = 1,850 um)
   * - 14c0943 without the band's rule, in a clone
     - 17
     - band 9, band's west end 6, spine 2

6e47cee's global route had needed 99 of the 100 iterations, so a few dozen more cells in the tree moved the
placement past what the route can take. 3859cb6 returns the tree stage to 6e47cee's.

Repair on the extracted wires: the route ECO
============================================

Both passes of the route ECO now begin with two steps (``flow/margam_cabac/clock_window.tcl``), on the
parasitics extracted from the stage before:

- Clock slew. A clock net whose loads see more than 0.18 ns at the slow corner (about 120 ps at the typical)
  has its buffer sized up in its family. Where the largest size, or a driver with no larger one, still leaves
  more, the loads further than 200 um from the driver are grouped by place and each group gets an sg13g2_buf_8.
- Clock window. Walking down from the clock port, a subtree whose earliest sink comes more than 0.7 ns before
  the latest sink of both levels gets a delay cell ahead of its driver, the shortest that brings it into the
  window without making it the latest. Engines count with the insertion of their timing view. Held nets and
  nets with the trunk's rule are never edited.

The route ECO's hold step took three changes, each found by a probe below. An output port among the hold
endpoints stopped the second pass ('invalid command name NULL', axi1_wdata[27] at +0.057 ns); it is now
reported and left to sign-off. The engine-boundary hold margin is 0.11 ns, up from 0.065 ns: with the window,
one engine input read +0.077 ns in the ECO's session, +0.044 ns in the flat check's session with the engine's
view and -0.001 ns flat. And the hold endpoints are now taken again after each round of buffers, for up to
three rounds: a buffer before ``u_engine0/start_first_mb[0]`` took the engine pin off its register's output
net, and the scan path from that register into ``u_channel0/done_bytes_q[4]`` ran 46 ps faster, from +0.069 ns
when the second pass began to -0.012 ns in the flat check.

We tried the steps on 6e47cee's open-net database (5_5_opens) in a probe directory, with the two passes, the
extraction between them and the final stage, then ran the flat checks on its result. The first probe had the
old hold margin, the second the margin of 0.11 ns but one round of hold buffers:

.. list-table::
   :header-rows: 1

   * - Figure
     - 6e47cee
     - First probe
     - Second probe
   * - clock slew, pass 1
     - \-
     - 9 drivers sized, 12 buffers
     - the same
   * - clock window, pass 1 (ECO session)
     - \-
     - spread 0.773 to 0.693 ns, 3 delay cells
     - the same
   * - clock slew and window, pass 2
     - \-
     - 1 buffer, no delay cell, spread 0.690 ns
     - the same
   * - worst top clock slew, typical corner (own query)
     - 181 ps (244 ps at buffer inputs)
     - 139 ps
     - not run
   * - flat clk_core skew
     - 0.830 ns
     - 0.687 ns
     - 0.687 ns
   * - flat hold, fast corner
     - +0.010 ns
     - -0.001 ns (u_engine0/start_first_mb[4])
     - -0.012 ns (u_channel0/done_bytes_q[4]/SCD)

The whole run
=============

The layout was built in a clone whose build came from this machine's cache (every stage before the tree
unchanged since 6e47cee, the engine's database the same as that of bde97a1's release bars), on 4 threads for
the top. The top's flow ran from the tree stage on, then ``make signoff`` took over; it was stopped in the
route ECO when the second probe found the hold fault, and ran again at ad266e5 (the clone's 8e35bb2, the same
tree), which redid the route ECO and everything after it (19:26 to 21:16). The tree, the global route and every
stage up to the open-net stage repeated 6e47cee's: the global route ended without overflow after 99 extra
iterations, and its log and the route stage's balance equal 6e47cee's line for line. The route ECO then gave::

    pass 1: clock slew: 9 drivers sized, 12 buffers
    pass 1: clock window: 3 delay cells, sinks now from 3.849 to 4.542 ns, spread 0.693 ns
    pass 1: hold rounds of 233, 4 and 1 endpoints; 702 nets routed again
    pass 2: clock slew: 0 drivers sized, 1 buffers
    pass 2: clock window: 0 delay cells, sinks now from 3.833 to 4.522 ns, spread 0.689 ns
    pass 2: hold rounds of 34, 5 and 1 endpoints; 97 nets routed again

``make signoff`` at ad266e5 passed 17 of its 18 parts. The engine's sign-off gave SIGNOFF PASS (30 checks). The
top's sign-off passed 30 checks and failed only its clocks check, on the pending row of the clock slew, under
which nothing failed any more::

    fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row margam_cabac:clocks:slew/*/typ_1p20V_25C: remove the row
    slew/func/typ_1p20V_25C pass 127.11 ps (at most 150), u_ctx_init/init_data[8]$_DFF_P_/CLK; 0 of 5259 pins over
    clock_skew insertion 4.559 ns (limit 5.100), skew 0.686 ns (limit 0.800) over 12247 registers and SRAM clock pins

4d15442 empties the pending list, and the top's sign-off ran again on the same build. When this was written it
had passed 26 checks, clocks among them (16 of 16 items), and its DRC and mutants were still running.

.. list-table::
   :header-rows: 1

   * - Figure
     - 6e47cee
     - ad266e5
   * - top clock slew, typical corner (sign-off)
     - 181.37 ps, 6 pins over
     - 127.11 ps
   * - flat clk_core skew
     - 0.830 ns
     - 0.686 ns (earliest ``u_channel0/start_first_mb[3]`` 3.873 ns, latest ``u_channel2/u_reader/high_data[21]`` 4.559 ns)
   * - clk_core insertion
     - 4.648 ns
     - 4.559 ns
   * - top setup, slow corner (sign-off)
     - +0.257 ns
     - +0.310 ns
   * - top hold, fast corner (sign-off)
     - +0.060 ns
     - +0.062 ns
   * - flat timing, setup and hold
     - +0.106, +0.010 ns
     - +0.181, +0.019 ns
   * - port skew, clk_core, slow corner
     - 0.421 ns
     - 0.324 ns
   * - wire length (sign-off)
     - 2.794 m
     - 2.790 m
   * - stricter antenna deck, top and engine
     - no gate over 200
     - no gate over 200 (both parts pass)

Not done: the top's release bars were not run, no release was made, and the hand-off that ``make signoff`` wrote
stays in the clone's build, which this machine's working copy now uses as its build folder. The 35 ps by which the flat check reads hold below the flow's
sessions (second probe) was measured on one path and not traced.
