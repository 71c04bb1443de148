==========
RTL freeze
==========

The RTL was first frozen at commit b130ee0, whose last change made the engine's forwarding window packed arrays so
that the sign-off tool's RTL reading names the window registers as synthesis does. From then on, an RTL change needs
a reason from a report, a review or a failing test, and CI measures coverage on every landing. Two changes followed,
each for a failing report:

- f2c5ce1: the engine's simulation checks wait for reset, since the top's gate-level runs from random start states
  fired the bit buffer's credit assertion on the first edge (top run 14's sign-off).
- cb9ab81, 7eb61d0 and 7802fa8: the controls between band and spine leave a register and are captured in one at the
  far end, for the top's setup miss of -0.785 ns at sign-off (run 15). The first version registered the wide data
  too and added 56,330 um2; the kept version adds 41 flops.

The RTL moved once more after release 1.0, for the floorplan check's ``west_registers`` failure (2,072 um against
900 in the whole run on 9c2d80c) and the third attempt's record (runs/top_placement.rst, West end, third
attempt), in which the mailboxes' some 300 wires tied the west end to the spine:

- d5a50c5, 8145b0f and bb3e971: the west end becomes one unit holding all of clk_fab and both halves of each
  mailbox, joined to the spine by two clk_core word links (the specification, West end). The last of the three
  selects the message words from a plain copy of the hold register, since the four-state run's simulator
  misread the packed struct.

- 230252c: the west end copies the four channels' slice indexes every cycle, and the rate-control status reads
  the copy. Top run 37 held the rate-control status at the west edge, and the channels' slice index registers,
  which it read straight across, were placed beside it, so their gated slice clocks spanned the band (1.6 ns of
  skew between scan neighbours, 2,598 hold buffers, and clock repair stopped in legalization, ``DPL-0036``). The
  indexes change only at dispatch, so the ``rc_`` outputs are unchanged cycle for cycle.

- The revert of 230252c takes the copy out again. Only the rate-control status's output registers are held at
  the west edge since top run 47, and its selection, which reads the slice indexes, stays beside the channels'
  registers in the spine's north end, so the copy no longer keeps anything from the west edge. Its 32 wires ran
  from the spine's north end to the band, and with them every top run left global-route overflow at engine 1's
  inner top corner (runs 39 to 51; run 48, 1 edge). Top run 52, the same settings on the RTL without the copy,
  placed the channels' slice registers in the spine's north end and routed globally with no overflow
  (runs/top_placement.rst, The west end held in a box again).

The RTL is frozen again at the revert of 230252c, with the bench at b3f8430. The west end's unit did not by itself bring its
registers to the west edge (top runs 28 to 30, runs/top_placement.rst). The tables below give the figures of
the freeze at 7802fa8, and the top's figures on bb3e971 follow them.

The RTL is frozen again at 7802fa8. Utilization counts cells and SRAMs over each level's own placeable area, without
the plain channels, on the placed design (after synthesis, scan, placement and repair, before the clock tree). The
figures come from the floorplan check (``make -f flow/flow.mk flow-engine-check flow-top-check``) on engine route 6
and top run 18.

.. list-table::
   :header-rows: 1

   * - Level
     - Target
     - Utilization
     - Cells (um2)
     - SRAMs (um2)
     - Placeable area (um2)
   * - cabac_engine
     - 53%
     - 52.79%
     - 204,951
     - 309,982
     - 975,480
   * - margam_cabac
     - 52%
     - 51.77%
     - 510,469
     - 464,786
     - 1,883,900

.. list-table::
   :header-rows: 1

   * - Outline
     - Size
   * - engine
     - 1237.44 x 824.04 um (1.020 mm2, goal at most 1.025 mm2)
   * - top die, 3:2
     - 3050.40 x 2029.86 um (6.192 mm2, goal at most 6.22 mm2), width to height 1.5028
   * - band along the north edge
     - 310.80 um high
   * - spine
     - 555.36 um wide
   * - widest plain channel
     - 29.82 um (limit 30 um)

The engine's floorplan sizes its 3:2 outline so that the estimated cell and SRAM area fills 53.25% of the core, since
the estimate runs about 1% above the placed area (route 5: 52.4% estimated, 51.9% placed). The top's die follows from
the four engines, the plain channels, the spine and the band. For each band height, a row at a time, the outline
search tries the width from the narrowest that keeps the outline within 0.3% of 3:2 and the spine at least 555 um
wide, and takes the first outline whose estimate meets 52.15%, since that estimate runs 0.3 point above the placed
figure. The spine's lower bound comes from run 17, whose 550.56 um spine left global-route overflow beside the
north-east engine.

On bb3e971 the top's outline search, on the synthesized 995,642 um2 of cells and SRAMs, takes two more band
rows than at 7802fa8: a 318.36 um band, a 556.80 um spine and a 3051.84 x 2037.42 um die (6.218 mm2, goal at
most 6.22 mm2). Top run 30 (a92671a) places the top at 51.70% of band and spine (cells 522,473 um2, SRAMs
464,786 um2, placeable 1,909,710 um2), within the target's half point. The engine is unchanged.

The RTL moved again after release 1.1, at b73960a, for two faults found by reading the RTL against the
specification. Both need a new layout. The whole run on b73960a rebuilt and signed off the engine, but the
top's global route left overflow (runs/top_route.rst, The RTL of b73960a), so the top has no layout of this RTL
yet. The RTL is frozen at b73960a.

- The coder's RESTART cleared the low register together with the sample bits that RAW symbols had put there
  and that had not yet made a byte, so a stream cut inside I_PCM samples of 9 to 11 bits lost up to 7 bits
  before the restarted coder's flush. RESTART now moves those bits down one place onto the new codeword's first
  bit, which is never written.
- STATUS.core_in_reset reached ``ahb_hrdata`` from ``u_core_reset_flag``, which ``rst_core_n`` clears
  asynchronously, so HRDATA could change at any point of the clk_fab cycle. The bit now reads only the fab
  side's two-flop copy.
