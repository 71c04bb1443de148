=================
Integration notes
=================

margam_cabac is delivered as a hard block for IHP SG13G2. It is a 3:2 rectangle of 3,052.80 x 2,037.42 um
(release 1.2) with its AXI4 masters on the north edge, its AHB-Lite slave and status pins on the west edge, and
clk_core entering at the southwest corner. It contains four placements of the hardened ``cabac_engine``
partition (1,237.92 x 824.04 um each, release 1.2) and 17 SRAM macros. Ports, registers and the outcome of
each reset are given in the interface document, and the budgets and the floorplan are derived in the
specification. This page gives what the chip must provide and how the hand-off views are used.

The figures on this page come from the runs named beside them. The views are those of release 1.2, made by
``make signoff`` at dec2f36 in a build whose every stage has the inputs of that commit (the whole run on
dec2f36). The release bars gave SIGNOFF PASS at both levels on the same build.

Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Edge
     - Ports
   * - north
     - ``axi0_``, ``axi2_``, ``axi3_``, ``axi1_`` from west to east, each above the staging memory of its
       engine, on Metal2 at a 2.4 um pitch
   * - west, at the north end
     - ``rc_``, ``rst_fab_n``, ``clk_fab``, ``irq``, ``ahb_`` from south to north, on Metal3 at a 1.68 um
       pitch
   * - south, at the west end
     - ``clk_core`` (20.1 um from the west edge) and ``rst_core_n`` (30.2 um), on Metal2
   * - south, below the spine
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, on Metal2
   * - east
     - none

The chip's NoC port should sit directly north of the block, because the AXI budget assumes it is adjacent.
The pin map by edge of release 1.2, with the span of every port, is at the end of this page.

Clocks
======

clk_core must come from the chip's clock pad beside the southwest corner. It enters on Metal2 at the south
edge, 20.1 um from the west corner, and runs as a trunk along the south channel and up the spine to the
tree's root. clk_fab enters at the west edge and clocks only the west-end unit (``u_west_end``) beside its
pins. It is the AHB fabric clock and is asynchronous to clk_core, so no phase relation between them is
assumed or needed. No clock port is divided or generated inside the block. clk_core is signed off at 118 MHz
and clk_fab at 75 MHz. The chip may run clk_core slower, down to 50 MHz, below clk_fab, and the block then
codes proportionally fewer bins a second. A clk_fab below 75 MHz is not covered, because the mailboxes'
settle window after a core reset shrinks as clk_fab slows (the specification, West end, Mailboxes).

The port budgets count from the mean clock arrival at the block's port registers, so the chip's clock tree
must deliver clk_core to the NoC port, and clk_fab to the AHB fabric, with about that latency, or the chip
must budget the difference in its own port timing. The Liberty views carry the block's clock tree paths.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Mean arrival at port registers, clk_core / clk_fab (release 1.2 sign-off)
     - Clock tree path in the Liberty view, clk_core, rising (release 1.2)
     - Clock tree path in the Liberty view, clk_fab, rising (release 1.2)
   * - slow
     - 3.819 / 1.568 ns
     - 3.39 to 4.09 ns
     - 1.34 to 1.71 ns
   * - typical
     - 2.452 / 1.011 ns
     - 2.18 to 2.61 ns
     - 0.87 to 1.10 ns
   * - fast
     - 1.695 / 0.698 ns
     - 1.51 to 1.80 ns
     - 0.60 to 0.77 ns

The mean arrivals are those that sign-off reports over the port registers (1,521 on clk_core, 394 on clk_fab,
in func mode) in its port-skew check. At the slow corner the port registers lie within 0.374 ns (clk_core) and
0.225 ns (clk_fab) of them. The mean arrivals come from the sign-off's own timing, not from the views. The
timing-model writer takes the sink with the least or greatest latency, an engine's own tree included, but
writes only the delay up to that sink's pin. At the fast corner the least rising latency of clk_core runs
through ``u_engine2`` (0.902 ns to its pin and 0.608 ns inside, without OCV derates), so the views stage finds
each clock's extremes again with the engines' trees included and writes those (1.509 ns there, views stage
of e6f2828 on release 1.2's database). Every other figure was already the whole latency. The fast view handed off with release 1.2, written before that step, gives
0.90 ns.

Over both levels, from the block's clk_core pin to every register and SRAM clock pin (12,247 sinks), the
insertion at the slow corner is at most 4.388 ns against the specification's 5.1 ns, and the skew is
0.730 ns against its 0.8 ns (flat clock check on release 1.2). The top's tree reaches the clock pins of
``u_engine0`` and ``u_engine1`` at 2.218 ns and those of ``u_engine2`` and ``u_engine3`` at 2.200 ns, and
the tree inside an engine adds 1.590 to 1.955 ns.

Power
=====

The block's supply pins are horizontal TopMetal2 straps across its full width, from x = 10.08 to 3,042.72 um
(release 1.2). VDD has 50 straps and VSS 51, all 5 um wide at a 40 um pitch, and each VDD strap lies 10 um
above a VSS strap. TopMetal2 is the kit's top metal, so the chip joins the straps on TopMetal2 at the block's
west and east edges, for example from a ring around the block. Inside, TopMetal2 joins each engine's TopMetal1
straps, and the SRAMs' Metal4 supply pins (VDD!, VDDARRAY! and VSS!) are reached through Metal5 macro grids,
with VDDARRAY! on VDD.

Static IR drop may be 3% on each rail over the whole supply path, and the drops of the levels add, so the
chip has what the block's two levels leave. The figures come from the sign-off's static analysis of each
level.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Engine (release 1.2, sign-off)
     - Top (release 1.2, sign-off)
     - Left to the chip
   * - VDD
     - 0.101% (1.21 mV)
     - 0.261% (3.14 mV)
     - 2.63%
   * - VSS
     - 0.065% (0.78 mV)
     - 0.174% (2.08 mV)
     - 2.76%

Resets
======

rst_core_n may be asserted and deasserted asynchronously. It is synchronized inside the top and in each engine,
and captured at once on the fab side. It must be held asserted for at least 40 ns (two clk_core cycles at
50 MHz), because it reaches these six captures up to about 3 mm apart over repeated nets, and a shorter pulse
could clear some of them and not others. A core reset abandons open slices and the AXI transactions in flight,
and the masters drive no VALID and no READY while it is asserted. The NoC port that faces the four masters must
therefore be reset with rst_core_n, so that it holds no transaction that the block has dropped and sends no
response to the block after it. The block keeps no record that a core reset happened beyond
STATUS.core_in_reset, which reads 1 only for a few clk_fab cycles after a short pulse. rst_core_n must
therefore come from a reset controller that software drives or can read, so that software knows of every core
reset and pushes its slices again.

rst_fab_n is the AHB HRESETn. It may be asserted asynchronously, but it must be deasserted synchronously to
clk_fab, within the AHB input budget after the clock edge, because the slave uses it directly and accepts a
transfer in the first cycle after it. A reset synchronizer outside is fine as long as its output meets that
timing. It must be held for at least three clk_fab cycles, so that the core side sees it before a new PUSH can change
the message that the core side may still be sending. The AHB master and
interconnect are expected to be reset together with it.

At power-up both resets are asserted, and both clocks must run before either is released, because each
release is seen through synchronizers. The two may be released in either order. Either reset may also be
applied alone while the other domain runs:

- A core reset alone empties the descriptor and completion queues and abandons open slices, whose regions may
  be partly written and which produce no record. The fab registers, the completion FIFO and the (m,n) table
  are kept, and core-bound AHB accesses get ERROR until STATUS.core_in_reset reads 0. Software then pushes
  again every slice that had no record.
- A fab reset alone clears the registers, the completion FIFO and ``irq``. The core side runs on, and the
  records of open slices reach the fab side after the reset.

The full outcome at each port, and in the first cycle after each reset, is in the interface document under
Resets.

Port budgets
============

The chip's side of each interface must fit in the outside delay below, counted from the block's mean clock
arrival at its port registers. The block closes its own side against these figures and the drivers and loads
given. Minimum input and output delays are 0. The budgets are derived in the specification under Timing,
Port budgets.

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 16 32

   * - Interface
     - Ports
     - Clock
     - Outside delay
     - Driver and load assumed
   * - AXI4 masters
     - ``axi0_`` to ``axi3_``
     - clk_core
     - 3.4 ns each way
     - sg13g2_buf_4, 10 fF
   * - rate control
     - ``rc_``
     - clk_core
     - 4.2 ns
     - 20 fF
   * - AHB-Lite slave
     - ``ahb_``, ``rst_fab_n``
     - clk_fab
     - 6.7 ns each way
     - sg13g2_buf_4, 20 fF
   * - interrupt
     - ``irq``
     - clk_fab
     - 6.7 ns
     - 20 fF
   * - scan
     - ``scan_in``, ``scan_out``
     - the chain's clock
     - half the period
     - sg13g2_buf_4, 10 fF
   * - core reset
     - ``rst_core_n``
     - none
     - one clk_core period, no hold check
     - sg13g2_buf_4

Test
====

In function test_mode and scan_en must be held at 0. In scan shift both are 1, the clock gates are open, the
reset synchronizers are bypassed so that the reset pins act directly, and both clocks run at 25 MHz (40 ns),
which is the shift clock of every chain. test_mode is static in each mode. The chains were stitched on the
placed design, so their lengths come from the runs named.

.. list-table::
   :header-rows: 1
   :widths: 16 16 40 28

   * - Chains
     - Clock
     - Path
     - Flops
   * - 0 to 15
     - clk_core
     - chain 4k + i through ``u_engine``\ k, its ``scan_in[i]`` and ``scan_out[i]`` (k and i 0 to 3)
     - 467, 467, 466, 467 in each engine (release 1.2)
   * - 16 to 20
     - clk_core
     - the top's core registers
     - 950, 949, 949, 952, 950 (release 1.2)
   * - 21
     - clk_fab
     - the top's fab registers, all in ``u_west_end``
     - 509 (release 1.2)

There are 22 chains and 12,727 flops in all (release 1.2). The longest chain, 952 flops,
shifts in 38.1 us at 25 MHz.

Routing over the block
======================

The block signal-routes on Metal2 to TopMetal1 and its power grid uses TopMetal2. Its abstract obstructs every
layer from Metal1 to TopMetal2 over the whole block, so the chip may route no signal over it on any layer, and
on TopMetal2 it reaches only the supply straps at the edges. Inside, the engines signal-route on Metal2 to
Metal5 and the top routes over them on TopMetal1 between their supply straps.

The block's LEF abstract gives each signal pin the antenna figures of its side of the net: the gate area that
an input reaches inside (buffer inputs, 0.18 to 1.45 um2 in the views of the whole run on 6e47cee), the
diffusion area that a pin reaches (an output's buffer or tie cell, and the antenna diode on one input) and the
net's own metal area on each layer. A router that reads them can check the wires that the chip adds to a pin,
and no diode is needed at the block's pins beyond what that check asks for.

Inside the block, the gates behind every engine pin and SRAM pin are guarded from the lowest metal, since
neither abstract shows them to the top's own antenna check. Each engine input has a diode beside its pin and
beside each gate on its net, the top has one in the spine for each engine input and beside each gate that an
engine output drives, and each SRAM input has one beside it unless its driver stands within 25 um (the engine
gives every SRAM input one). The engine's abstract carries its pins' figures as the block's does. The kit's
antenna deck made stricter, which counts a diode or driver only from the metal that joins it, finds no gate
over the limit in the block's stream of the whole run on 6e47cee (``make check-antenna-top``, runs/antenna.rst). Release 1.2 has none of these diodes, and its stream has one
net over the limit behind an engine pin. Its abstract carries no antenna figures, so with release 1.2 the chip
must place a diode (sg13g2_antennanp) beside each gate that a block output drives and beside each block input.

Fill
====

The block carries no metal or active fill, and the sign-off DRC does not check density. The chip's fill must
cover the block. The kit's density deck was run once, on the top's stream of release 1.0 with its engines and
SRAMs, and not on releases 1.1 and 1.2, so the figures below are release 1.0's. Every layer but GatPoly and
TopMetal2 lies well under its minimum before fill.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Minimum
     - Engine (release 1.0)
     - Top with engines (release 1.0)
   * - Activ
     - 35%
     - 32.93%
     - 31.39%
   * - GatPoly
     - 15%
     - 23.26%
     - 20.97%
   * - Metal1
     - 35%
     - 25.43%
     - 24.98%
   * - Metal2
     - 35%
     - 15.74%
     - 15.82%
   * - Metal3
     - 35%
     - 18.92%
     - 18.62%
   * - Metal4
     - 35%
     - 15.43%
     - 15.29%
   * - Metal5
     - 35%
     - 10.94%
     - 11.75%
   * - TopMetal1
     - 25%
     - 5.54%
     - 10.39%
   * - TopMetal2
     - 25%
     - 0%
     - 24.71%

Every layer's maximum (55% for Activ, 60% for Metal1 to Metal5, 70% for the top metals) leaves the fill room.

Hand-off views
==============

``make handoff`` collects the views of both levels from the routed databases into ``build/handoff``, one
folder a level, checks both streams and writes ``MANIFEST.txt``. The manifest lists every file with its
sha256, the commit and whether the tree had uncommitted changes, and for each level the run and the final
database it came from. It also confirms that the engine views that the top was built on are the ones handed
off, and the target fails when they are not. ``make handoff-check-bad`` shows each of these checks failing on
a broken input.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View (files for each level)
     - Use
   * - GDS (``.gds``)
     - the block for the chip's stream-out, with the four engine copies and all SRAMs included. The check
       reads it with KLayout and finds no cell that is referenced but missing, and no empty cell except the
       SRAMs' bit-cell stubs, which the kit ships empty
   * - LEF (``.lef``)
     - the abstract for placement and routing: outline, pins with their layers, obstructions up to
       TopMetal2, supply pins on TopMetal2
   * - Liberty (``_slow.lib``, ``_typ.lib``, ``_fast.lib``)
     - timing at the slow, typical and fast corners. Each corner is written in its own session, because a
       session with several corners gives every view the slow clock to output, and the clock latency inside
       the block is part of every arc
   * - netlist (``.v``, ``_supply.v``)
     - the final netlist for gate-level simulation, equivalence and flat timing, without and with the supply
       pins
   * - SPEF (``_slow.spef``, ``_typ.spef``, ``_fast.spef``)
     - parasitics for flat timing, extracted at nominal RC with the kit's OpenRCX rules and scaled as sign-off
       scales them, by 1.12 at the slow corner and 0.88 at the fast corner on the capacitance unit
   * - SDC (``_func.sdc``, ``_shift.sdc``)
     - the constraints of each mode with the port budgets, written after the slow and fast parasitics were
       read, so each budget names the register nearest the mean clock arrival as sign-off does

Timing at the chip level can use the block's Liberty view as it is. For flat timing, read each level's final
netlist, link the top, and read each level's SPEF, an engine's once for each of its instances
(``u_engine0`` to ``u_engine3``). Only flat timing shows the clock skew between the levels.

Engine views
------------

The engine is placed four times, the west copies R0 and the east copies MY, with all pins on the edge facing the
spine. Its LEF has signal pins on Metal3 on that edge, obstructions from Metal1 to TopMetal1, and its TopMetal1
straps as supply pins, which the top's TopMetal2 grid joins. Its Liberty views are written without drivers on
the ports, because the timing-model writer would otherwise add the clock port's driver to every arc. The top's
clock tree is balanced to the latency that these views give, and any rebuild of the engine needs the top's tree
rebuilt to the new latency.

Memory remap
============

Each memory sits behind a wrapper with the same ports on both kits, and only the wrapper differs. Read latency
is one cycle on both, so both kits give byte-identical streams and identical per-slice cycle counts. The
sky130 build is a reference synthesis only and is not laid out. The 17 IHP macros become 21 sky130 macros,
since each neighbor line takes two.

.. list-table::
   :header-rows: 1
   :widths: 20 20 22 22 16

   * - Memory, wrapper
     - Instances
     - IHP SG13G2 macro, size (um)
     - sky130 macro, size (um)
     - Mask
   * - context state, 2P 512x16, ``cabac_sram_2p_512x16``
     - ``u_engine0`` to ``u_engine3``, ``u_ctx_mem/u_ctx_ram``
     - RM_IHPSG13_2P_512x16_c2_bm_bist, 402.6 x 219.8
     - sky130_sram_2kbyte_1rw1r_32x512_8, 683.1 x 416.5, data in the low 16 bits
     - IHP 16 bits, sky130 2 bytes
   * - bit buffer, 2P 512x32, ``cabac_sram_2p_512x32``
     - ``u_engine0`` to ``u_engine3``, ``u_bit_buffer/u_bitbuf_ram``
     - RM_IHPSG13_2P_512x32_c2_bm_bist, 685.5 x 219.8
     - sky130_sram_2kbyte_1rw1r_32x512_8, 683.1 x 416.5
     - IHP 32 bits, sky130 4 bytes
   * - neighbor line, 1P 256x48, ``cabac_sram_1p_256x48``
     - ``u_engine0`` to ``u_engine3``, ``u_binarizer/u_nbr_ram``
     - RM_IHPSG13_1P_256x48_c2_bm_bist, 596.5 x 118.8
     - two sky130_sram_1kbyte_1rw1r_32x256_8, 479.8 x 397.5 each, bits [31:0] in one and [47:32] in the
       low half of the other
     - none, whole words (IHP mask tied to ones)
   * - staging, 2P 256x32, ``cabac_sram_2p_256x32``
     - ``u_channel0`` to ``u_channel3``, ``u_staging/u_stage_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist, 702.8 x 137.0
     - sky130_sram_1kbyte_1rw1r_32x256_8, 479.8 x 397.5
     - IHP 32 bits, sky130 4 bytes
   * - (m,n) table, 1P 512x32, ``cabac_sram_1p_512x32``
     - ``u_ctx_init/u_mn_ram``
     - RM_IHPSG13_1P_512x32_c2_bm_bist, 416.6 x 191.3
     - sky130_sram_2kbyte_1rw1r_32x512_8, 683.1 x 416.5
     - none, whole words (IHP mask tied to ones)

The two kits' macros differ in these ways, and the wrappers absorb all of them:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - IHP SG13G2
     - sky130 reference
   * - ports
     - two-port macros write on port A and read on port B, single-port macros use port A for both
     - 1rw1r macros write on port 0 and read on port 1, single-port use is port 0 with port 1 deselected
   * - enables
     - active high (MEN, WEN, REN)
     - active low (csb, web)
   * - write mask
     - one bit for each data bit (BM)
     - one bit for each byte (wmask), so the wrapper writes a byte when any of its mask bits is set
   * - supply pins
     - VDD!, VDDARRAY! and VSS! on Metal4, joined by a Metal5 macro grid, VDDARRAY! on VDD
     - vccd1 and vssd1 on met4
   * - BIST and delay pins
     - every A_BIST_* and B_BIST_* input tied inactive, A_DLY and B_DLY tied to 1
     - none
   * - hold delay cells
     - delay cells (sg13g2_dlygate4sd1_1 and 4sd3_1) on the driven inputs, placed by the flow's hold repair
     - none, since the reference is not laid out and its hold is not judged

The design writes whole bytes only (the context memory uses the masks 0x00FF and 0xFF00), so the byte-mask
remap is exact.

The IHP hold repair puts a delay cell directly in front of an SRAM input where the input needs it. In
release 1.2, 135 SRAM inputs of an engine are driven by one (54 on the context state memory, 52 on the
bit buffer, 29 on the neighbor line), among 468 delay cells in the engine. In release 1.2 the four staging
memories have 50, 52, 52 and 52 (``u_channel0`` to ``u_channel3``) and the (m,n) table 44, among 965 delay
cells in the top.

Pin map
=======

The tables below are written by ``scripts/pin_map.py`` (``make handoff-pin-map``) from the routed DEF of
each level, and replaced as a whole when it runs again. Ports are listed along each edge in order, from the west end of the north and south
edges and from the south end of the east and west edges, with the span that their pins cover in um from that
end. The engine's table is that of an R0 copy, whose pins face east. In the MY copies they face west at the
same heights.

.. pin map: written by scripts/pin_map.py, do not edit

``cabac_engine``, 1237.92 x 824.04 um, 193 signal pins (whole run on dec2f36).

.. csv-table::
   :header: "Edge", "Port", "Bits", "Layer", "From (um)", "To (um)"
   :widths: 10 42 8 12 14 14

   "east", "``scan_out[3:0]`` (output)", 4, "Metal3", 163.28, 168.52
   "east", "``scan_in[3:0]`` (input)", 4, "Metal3", 170.00, 175.24
   "east", "``scan_en`` (input)", 1, "Metal3", 176.72, 176.92
   "east", "``test_mode`` (input)", 1, "Metal3", 178.40, 178.60
   "east", "``rst_core_n`` (input)", 1, "Metal3", 180.08, 180.28
   "east", "``se_data[31:0]`` (input)", 32, "Metal3", 190.16, 242.44
   "east", "``se_abort`` (input)", 1, "Metal3", 243.92, 244.12
   "east", "``se_last`` (input)", 1, "Metal3", 245.60, 245.80
   "east", "``se_valid`` (input)", 1, "Metal3", 247.28, 247.48
   "east", "``se_stop`` (output)", 1, "Metal3", 248.96, 249.16
   "east", "``se_credit`` (output)", 1, "Metal3", 250.64, 250.84
   "east", "``init_data[15:0]`` (input)", 16, "Metal3", 260.72, 286.12
   "east", "``init_addr[8:0]`` (input)", 9, "Metal3", 287.60, 301.24
   "east", "``init_valid`` (input)", 1, "Metal3", 302.72, 302.92
   "east", "``init_request`` (output)", 1, "Metal3", 304.40, 304.60
   "east", "``start_slice_size_dw[20:0]`` (input)", 21, "Metal3", 314.48, 348.28
   "east", "``start_bit_depth_chroma_minus8[1:0]`` (input)", 2, "Metal3", 349.76, 351.64
   "east", "``start_bit_depth_luma_minus8[1:0]`` (input)", 2, "Metal3", 353.12, 355.00
   "east", "``start_field_pic`` (input)", 1, "Metal3", 356.48, 356.68
   "east", "``start_transform_8x8_mode`` (input)", 1, "Metal3", 358.16, 358.36
   "east", "``start_chroma_422`` (input)", 1, "Metal3", 359.84, 360.04
   "east", "``start_width_mbs_minus1[7:0]`` (input)", 8, "Metal3", 361.52, 373.48
   "east", "``start_first_mb[15:0]`` (input)", 16, "Metal3", 374.96, 400.36
   "east", "``start_valid`` (input)", 1, "Metal3", 401.84, 402.04
   "east", "``idle`` (output)", 1, "Metal3", 403.52, 403.72
   "east", "``clk_core`` (input)", 1, "Metal3", 411.92, 412.12
   "east", "``done_valid`` (output)", 1, "Metal3", 420.32, 420.52
   "east", "``done_bytes[23:0]`` (output)", 24, "Metal3", 422.00, 460.84
   "east", "``done_overflow`` (output)", 1, "Metal3", 462.32, 462.52
   "east", "``done_short`` (output)", 1, "Metal3", 464.00, 464.20
   "east", "``overflow_event`` (output)", 1, "Metal3", 465.68, 465.88
   "east", "``out_credit`` (input)", 1, "Metal3", 475.76, 475.96
   "east", "``out_valid`` (output)", 1, "Metal3", 477.44, 477.64
   "east", "``out_last`` (output)", 1, "Metal3", 479.12, 479.32
   "east", "``out_data[31:0]`` (output)", 32, "Metal3", 480.80, 533.08

Supply pins: VDD on TopMetal1 (16 vertical straps, 2.2 um wide), VSS on TopMetal1 (16 vertical straps, 2.2 um wide).

``margam_cabac``, 3052.80 x 2037.42 um, 1303 signal pins (whole run on dec2f36).

.. csv-table::
   :header: "Edge", "Port", "Bits", "Layer", "From (um)", "To (um)"
   :widths: 10 42 8 12 14 14

   "north", "``axi0_arid[3:0]`` (output)", 4, "Metal2", 20.06, 27.46
   "north", "``axi0_araddr[31:0]`` (output)", 32, "Metal2", 29.66, 104.26
   "north", "``axi0_arlen[7:0]`` (output)", 8, "Metal2", 106.46, 123.46
   "north", "``axi0_arsize[2:0]`` (output)", 3, "Metal2", 125.66, 130.66
   "north", "``axi0_arburst[1:0]`` (output)", 2, "Metal2", 132.86, 135.46
   "north", "``axi0_arlock`` (output)", 1, "Metal2", 137.66, 137.86
   "north", "``axi0_arcache[3:0]`` (output)", 4, "Metal2", 140.06, 147.46
   "north", "``axi0_arprot[2:0]`` (output)", 3, "Metal2", 149.66, 154.66
   "north", "``axi0_arqos[3:0]`` (output)", 4, "Metal2", 156.86, 164.26
   "north", "``axi0_arvalid`` (output)", 1, "Metal2", 166.46, 166.66
   "north", "``axi0_arready`` (input)", 1, "Metal2", 168.86, 169.06
   "north", "``axi0_rid[3:0]`` (input)", 4, "Metal2", 171.26, 178.66
   "north", "``axi0_rdata[63:0]`` (input)", 64, "Metal2", 180.86, 332.26
   "north", "``axi0_rresp[1:0]`` (input)", 2, "Metal2", 334.46, 337.06
   "north", "``axi0_rlast`` (input)", 1, "Metal2", 339.26, 339.46
   "north", "``axi0_rvalid`` (input)", 1, "Metal2", 341.66, 341.86
   "north", "``axi0_rready`` (output)", 1, "Metal2", 344.06, 344.26
   "north", "``axi0_awid[3:0]`` (output)", 4, "Metal2", 346.46, 353.86
   "north", "``axi0_awaddr[31:0]`` (output)", 32, "Metal2", 356.06, 430.66
   "north", "``axi0_awlen[7:0]`` (output)", 8, "Metal2", 432.86, 449.86
   "north", "``axi0_awsize[2:0]`` (output)", 3, "Metal2", 452.06, 457.06
   "north", "``axi0_awburst[1:0]`` (output)", 2, "Metal2", 459.26, 461.86
   "north", "``axi0_awlock`` (output)", 1, "Metal2", 464.06, 464.26
   "north", "``axi0_awcache[3:0]`` (output)", 4, "Metal2", 466.46, 473.86
   "north", "``axi0_awprot[2:0]`` (output)", 3, "Metal2", 476.06, 481.06
   "north", "``axi0_awqos[3:0]`` (output)", 4, "Metal2", 483.26, 490.66
   "north", "``axi0_awvalid`` (output)", 1, "Metal2", 492.86, 493.06
   "north", "``axi0_awready`` (input)", 1, "Metal2", 495.26, 495.46
   "north", "``axi0_wdata[63:0]`` (output)", 64, "Metal2", 497.66, 649.06
   "north", "``axi0_wstrb[7:0]`` (output)", 8, "Metal2", 651.26, 668.26
   "north", "``axi0_wlast`` (output)", 1, "Metal2", 670.46, 670.66
   "north", "``axi0_wvalid`` (output)", 1, "Metal2", 672.86, 673.06
   "north", "``axi0_wready`` (input)", 1, "Metal2", 675.26, 675.46
   "north", "``axi0_bid[3:0]`` (input)", 4, "Metal2", 677.66, 685.06
   "north", "``axi0_bresp[1:0]`` (input)", 2, "Metal2", 687.26, 689.86
   "north", "``axi0_bvalid`` (input)", 1, "Metal2", 692.06, 692.26
   "north", "``axi0_bready`` (output)", 1, "Metal2", 694.46, 694.66
   "north", "``axi2_arid[3:0]`` (output)", 4, "Metal2", 735.26, 742.66
   "north", "``axi2_araddr[31:0]`` (output)", 32, "Metal2", 744.86, 819.46
   "north", "``axi2_arlen[7:0]`` (output)", 8, "Metal2", 821.66, 838.66
   "north", "``axi2_arsize[2:0]`` (output)", 3, "Metal2", 840.86, 845.86
   "north", "``axi2_arburst[1:0]`` (output)", 2, "Metal2", 848.06, 850.66
   "north", "``axi2_arlock`` (output)", 1, "Metal2", 852.86, 853.06
   "north", "``axi2_arcache[3:0]`` (output)", 4, "Metal2", 855.26, 862.66
   "north", "``axi2_arprot[2:0]`` (output)", 3, "Metal2", 864.86, 869.86
   "north", "``axi2_arqos[3:0]`` (output)", 4, "Metal2", 872.06, 879.46
   "north", "``axi2_arvalid`` (output)", 1, "Metal2", 881.66, 881.86
   "north", "``axi2_arready`` (input)", 1, "Metal2", 884.06, 884.26
   "north", "``axi2_rid[3:0]`` (input)", 4, "Metal2", 886.46, 893.86
   "north", "``axi2_rdata[63:0]`` (input)", 64, "Metal2", 896.06, 1047.46
   "north", "``axi2_rresp[1:0]`` (input)", 2, "Metal2", 1049.66, 1052.26
   "north", "``axi2_rlast`` (input)", 1, "Metal2", 1054.46, 1054.66
   "north", "``axi2_rvalid`` (input)", 1, "Metal2", 1056.86, 1057.06
   "north", "``axi2_rready`` (output)", 1, "Metal2", 1059.26, 1059.46
   "north", "``axi2_awid[3:0]`` (output)", 4, "Metal2", 1061.66, 1069.06
   "north", "``axi2_awaddr[31:0]`` (output)", 32, "Metal2", 1071.26, 1145.86
   "north", "``axi2_awlen[7:0]`` (output)", 8, "Metal2", 1148.06, 1165.06
   "north", "``axi2_awsize[2:0]`` (output)", 3, "Metal2", 1167.26, 1172.26
   "north", "``axi2_awburst[1:0]`` (output)", 2, "Metal2", 1174.46, 1177.06
   "north", "``axi2_awlock`` (output)", 1, "Metal2", 1179.26, 1179.46
   "north", "``axi2_awcache[3:0]`` (output)", 4, "Metal2", 1181.66, 1189.06
   "north", "``axi2_awprot[2:0]`` (output)", 3, "Metal2", 1191.26, 1196.26
   "north", "``axi2_awqos[3:0]`` (output)", 4, "Metal2", 1198.46, 1205.86
   "north", "``axi2_awvalid`` (output)", 1, "Metal2", 1208.06, 1208.26
   "north", "``axi2_awready`` (input)", 1, "Metal2", 1210.46, 1210.66
   "north", "``axi2_wdata[63:0]`` (output)", 64, "Metal2", 1212.86, 1364.26
   "north", "``axi2_wstrb[7:0]`` (output)", 8, "Metal2", 1366.46, 1383.46
   "north", "``axi2_wlast`` (output)", 1, "Metal2", 1385.66, 1385.86
   "north", "``axi2_wvalid`` (output)", 1, "Metal2", 1388.06, 1388.26
   "north", "``axi2_wready`` (input)", 1, "Metal2", 1390.46, 1390.66
   "north", "``axi2_bid[3:0]`` (input)", 4, "Metal2", 1392.86, 1400.26
   "north", "``axi2_bresp[1:0]`` (input)", 2, "Metal2", 1402.46, 1405.06
   "north", "``axi2_bvalid`` (input)", 1, "Metal2", 1407.26, 1407.46
   "north", "``axi2_bready`` (output)", 1, "Metal2", 1409.66, 1409.86
   "north", "``axi3_arid[3:0]`` (output)", 4, "Metal2", 1634.78, 1642.18
   "north", "``axi3_araddr[31:0]`` (output)", 32, "Metal2", 1644.38, 1718.98
   "north", "``axi3_arlen[7:0]`` (output)", 8, "Metal2", 1721.18, 1738.18
   "north", "``axi3_arsize[2:0]`` (output)", 3, "Metal2", 1740.38, 1745.38
   "north", "``axi3_arburst[1:0]`` (output)", 2, "Metal2", 1747.58, 1750.18
   "north", "``axi3_arlock`` (output)", 1, "Metal2", 1752.38, 1752.58
   "north", "``axi3_arcache[3:0]`` (output)", 4, "Metal2", 1754.78, 1762.18
   "north", "``axi3_arprot[2:0]`` (output)", 3, "Metal2", 1764.38, 1769.38
   "north", "``axi3_arqos[3:0]`` (output)", 4, "Metal2", 1771.58, 1778.98
   "north", "``axi3_arvalid`` (output)", 1, "Metal2", 1781.18, 1781.38
   "north", "``axi3_arready`` (input)", 1, "Metal2", 1783.58, 1783.78
   "north", "``axi3_rid[3:0]`` (input)", 4, "Metal2", 1785.98, 1793.38
   "north", "``axi3_rdata[63:0]`` (input)", 64, "Metal2", 1795.58, 1946.98
   "north", "``axi3_rresp[1:0]`` (input)", 2, "Metal2", 1949.18, 1951.78
   "north", "``axi3_rlast`` (input)", 1, "Metal2", 1953.98, 1954.18
   "north", "``axi3_rvalid`` (input)", 1, "Metal2", 1956.38, 1956.58
   "north", "``axi3_rready`` (output)", 1, "Metal2", 1958.78, 1958.98
   "north", "``axi3_awid[3:0]`` (output)", 4, "Metal2", 1961.18, 1968.58
   "north", "``axi3_awaddr[31:0]`` (output)", 32, "Metal2", 1970.78, 2045.38
   "north", "``axi3_awlen[7:0]`` (output)", 8, "Metal2", 2047.58, 2064.58
   "north", "``axi3_awsize[2:0]`` (output)", 3, "Metal2", 2066.78, 2071.78
   "north", "``axi3_awburst[1:0]`` (output)", 2, "Metal2", 2073.98, 2076.58
   "north", "``axi3_awlock`` (output)", 1, "Metal2", 2078.78, 2078.98
   "north", "``axi3_awcache[3:0]`` (output)", 4, "Metal2", 2081.18, 2088.58
   "north", "``axi3_awprot[2:0]`` (output)", 3, "Metal2", 2090.78, 2095.78
   "north", "``axi3_awqos[3:0]`` (output)", 4, "Metal2", 2097.98, 2105.38
   "north", "``axi3_awvalid`` (output)", 1, "Metal2", 2107.58, 2107.78
   "north", "``axi3_awready`` (input)", 1, "Metal2", 2109.98, 2110.18
   "north", "``axi3_wdata[63:0]`` (output)", 64, "Metal2", 2112.38, 2263.78
   "north", "``axi3_wstrb[7:0]`` (output)", 8, "Metal2", 2265.98, 2282.98
   "north", "``axi3_wlast`` (output)", 1, "Metal2", 2285.18, 2285.38
   "north", "``axi3_wvalid`` (output)", 1, "Metal2", 2287.58, 2287.78
   "north", "``axi3_wready`` (input)", 1, "Metal2", 2289.98, 2290.18
   "north", "``axi3_bid[3:0]`` (input)", 4, "Metal2", 2292.38, 2299.78
   "north", "``axi3_bresp[1:0]`` (input)", 2, "Metal2", 2301.98, 2304.58
   "north", "``axi3_bvalid`` (input)", 1, "Metal2", 2306.78, 2306.98
   "north", "``axi3_bready`` (output)", 1, "Metal2", 2309.18, 2309.38
   "north", "``axi1_arid[3:0]`` (output)", 4, "Metal2", 2349.50, 2356.90
   "north", "``axi1_araddr[31:0]`` (output)", 32, "Metal2", 2359.10, 2433.70
   "north", "``axi1_arlen[7:0]`` (output)", 8, "Metal2", 2435.90, 2452.90
   "north", "``axi1_arsize[2:0]`` (output)", 3, "Metal2", 2455.10, 2460.10
   "north", "``axi1_arburst[1:0]`` (output)", 2, "Metal2", 2462.30, 2464.90
   "north", "``axi1_arlock`` (output)", 1, "Metal2", 2467.10, 2467.30
   "north", "``axi1_arcache[3:0]`` (output)", 4, "Metal2", 2469.50, 2476.90
   "north", "``axi1_arprot[2:0]`` (output)", 3, "Metal2", 2479.10, 2484.10
   "north", "``axi1_arqos[3:0]`` (output)", 4, "Metal2", 2486.30, 2493.70
   "north", "``axi1_arvalid`` (output)", 1, "Metal2", 2495.90, 2496.10
   "north", "``axi1_arready`` (input)", 1, "Metal2", 2498.30, 2498.50
   "north", "``axi1_rid[3:0]`` (input)", 4, "Metal2", 2500.70, 2508.10
   "north", "``axi1_rdata[63:0]`` (input)", 64, "Metal2", 2510.30, 2661.70
   "north", "``axi1_rresp[1:0]`` (input)", 2, "Metal2", 2663.90, 2666.50
   "north", "``axi1_rlast`` (input)", 1, "Metal2", 2668.70, 2668.90
   "north", "``axi1_rvalid`` (input)", 1, "Metal2", 2671.10, 2671.30
   "north", "``axi1_rready`` (output)", 1, "Metal2", 2673.50, 2673.70
   "north", "``axi1_awid[3:0]`` (output)", 4, "Metal2", 2675.90, 2683.30
   "north", "``axi1_awaddr[31:0]`` (output)", 32, "Metal2", 2685.50, 2760.10
   "north", "``axi1_awlen[7:0]`` (output)", 8, "Metal2", 2762.30, 2779.30
   "north", "``axi1_awsize[2:0]`` (output)", 3, "Metal2", 2781.50, 2786.50
   "north", "``axi1_awburst[1:0]`` (output)", 2, "Metal2", 2788.70, 2791.30
   "north", "``axi1_awlock`` (output)", 1, "Metal2", 2793.50, 2793.70
   "north", "``axi1_awcache[3:0]`` (output)", 4, "Metal2", 2795.90, 2803.30
   "north", "``axi1_awprot[2:0]`` (output)", 3, "Metal2", 2805.50, 2810.50
   "north", "``axi1_awqos[3:0]`` (output)", 4, "Metal2", 2812.70, 2820.10
   "north", "``axi1_awvalid`` (output)", 1, "Metal2", 2822.30, 2822.50
   "north", "``axi1_awready`` (input)", 1, "Metal2", 2824.70, 2824.90
   "north", "``axi1_wdata[63:0]`` (output)", 64, "Metal2", 2827.10, 2978.50
   "north", "``axi1_wstrb[7:0]`` (output)", 8, "Metal2", 2980.70, 2997.70
   "north", "``axi1_wlast`` (output)", 1, "Metal2", 2999.90, 3000.10
   "north", "``axi1_wvalid`` (output)", 1, "Metal2", 3002.30, 3002.50
   "north", "``axi1_wready`` (input)", 1, "Metal2", 3004.70, 3004.90
   "north", "``axi1_bid[3:0]`` (input)", 4, "Metal2", 3007.10, 3014.50
   "north", "``axi1_bresp[1:0]`` (input)", 2, "Metal2", 3016.70, 3019.30
   "north", "``axi1_bvalid`` (input)", 1, "Metal2", 3021.50, 3021.70
   "north", "``axi1_bready`` (output)", 1, "Metal2", 3023.90, 3024.10
   "south", "``clk_core`` (input)", 1, "Metal2", 20.06, 20.26
   "south", "``rst_core_n`` (input)", 1, "Metal2", 30.14, 30.34
   "south", "``scan_en`` (input)", 1, "Metal2", 1470.62, 1470.82
   "south", "``test_mode`` (input)", 1, "Metal2", 1473.02, 1473.22
   "south", "``scan_in[21:0]`` (input)", 22, "Metal2", 1475.42, 1526.02
   "south", "``scan_out[21:0]`` (output)", 22, "Metal2", 1528.22, 1578.82
   "west", "``rc_slice_index[7:0]`` (output)", 8, "Metal3", 1804.22, 1816.18
   "west", "``rc_engine[1:0]`` (output)", 2, "Metal3", 1817.66, 1819.54
   "west", "``rc_valid`` (output)", 1, "Metal3", 1821.02, 1821.22
   "west", "``rst_fab_n`` (input)", 1, "Metal3", 1822.70, 1822.90
   "west", "``clk_fab`` (input)", 1, "Metal3", 1824.38, 1824.58
   "west", "``irq`` (output)", 1, "Metal3", 1826.06, 1826.26
   "west", "``ahb_hresp`` (output)", 1, "Metal3", 1827.74, 1827.94
   "west", "``ahb_hreadyout`` (output)", 1, "Metal3", 1829.42, 1829.62
   "west", "``ahb_hrdata[31:0]`` (output)", 32, "Metal3", 1831.10, 1883.38
   "west", "``ahb_hready`` (input)", 1, "Metal3", 1884.86, 1885.06
   "west", "``ahb_hwdata[31:0]`` (input)", 32, "Metal3", 1886.54, 1938.82
   "west", "``ahb_haddr[31:0]`` (input)", 32, "Metal3", 1940.30, 1992.58
   "west", "``ahb_hprot[3:0]`` (input)", 4, "Metal3", 1994.06, 1999.30
   "west", "``ahb_hburst[2:0]`` (input)", 3, "Metal3", 2000.78, 2004.34
   "west", "``ahb_hsize[2:0]`` (input)", 3, "Metal3", 2005.82, 2009.38
   "west", "``ahb_hwrite`` (input)", 1, "Metal3", 2010.86, 2011.06
   "west", "``ahb_htrans[1:0]`` (input)", 2, "Metal3", 2012.54, 2014.42
   "west", "``ahb_hsel`` (input)", 1, "Metal3", 2015.90, 2016.10

Supply pins: VDD on TopMetal2 (50 horizontal straps, 5 um wide), VSS on TopMetal2 (51 horizontal straps, 5 um wide).

.. pin map end
