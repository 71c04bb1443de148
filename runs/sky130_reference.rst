================
sky130 reference
================

The whole design (``margam_cabac_sky130``) is synthesized on sky130hd at ss, 1.60 V, 100 C with the sky130
wrappers and timed at 85 MHz. It is a reference only and is not laid out. Yosys alone leaves each reset net on
one gate driving thousands of pins (recovery slack -132 ns in the first run), so one ``repair_design`` without
placement buffers the netlist before it is written. SRAM arcs are derated 10% each way, since OpenRAM ships
typical views only, and wires use the library's wire-load model.

The figures below come from ``make sky130-check`` at commit f2c5ce1, on 2 threads. The run started while the
engine's reset guards on its simulation checks were still uncommitted edits, and f2c5ce1 commits exactly
those, so the RTL that it read is that of f2c5ce1. The top's RTL changed after it (cb9ab81, 7eb61d0, 7802fa8),
and the check was run again at commit 1e90548, whose RTL is the frozen one (7802fa8)::

    mapping: 60973 leaf cells, 21 SRAM macros in 17 memory wrappers, 181 clock gates
    clk_core        4.510        0.000          0
    clk_fab         2.446        0.000          0
    max delay      11.695  rst_core_n to _77847_/A
    hold WNS (not judged): -0.000 ns
    SKY130 CHECK PASS

The tables below are those of the run at f2c5ce1.

Timing
======

The check's own lines::

    mapping: 61054 leaf cells, 21 SRAM macros in 17 memory wrappers, 181 clock gates
    clock        WNS (ns)     TNS (ns)    failing
    clk_core        3.867        0.000          0
    clk_fab         2.315        0.000          0
    max delay      11.695  rst_core_n to _78068_/A
    hold WNS (not judged): -0.000 ns
    SKY130 CHECK PASS

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - WNS
     - TNS
     - Worst path
   * - clk_core
     - 11.76 ns (85 MHz)
     - +3.867 ns
     - 0
     - the bit buffer's ``issued`` counter to ``read_valid_last`` in engine 1 (7.350 ns of arrival)
   * - clk_fab
     - 13.33 ns
     - +2.315 ns
     - 0
     - the register file's ``fifo_count`` to ``ahb_hrdata[14]``

The WNS of each clock is taken over every path that the clock captures. The crossings' max-delay paths
(worst +4.627 ns, ``rst_fab_n`` to its copy on the core side) and the reset recovery checks (worst
+5.855 ns, ``rst_fab_n`` to the AHB slave's registers) meet too.

Cells and area
==============

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - cells from Yosys, before buffering
     - 55,805
     - 5,330,962 with the SRAMs
   * - buffers added by ``repair_design``
     - 5,249
     - 
   * - standard cells in the written netlist
     - 61,033
     - 530,206
   * - flip-flops (dfrtp, dfstp, dfxtp, edfxtp)
     - 12,703
     - 
   * - SRAM macros
     - 21
     - 4,849,397

The area of the written netlist is the sum of its Liberty cell areas, taken in a session of its own on
``margam_cabac_sky130.v``.

Memories and clock gates
========================

Every memory wrapper holds its macros and no flip-flop or latch, and every clock gate is one
``sky130_fd_sc_hd__sdlclkp_1`` inside ``cabac_clock_gate``. No instance is left unmapped.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Instances
     - sky130 macros in each
   * - ``cabac_sram_2p_512x16`` (context state)
     - ``u_engine0`` to ``u_engine3``, ``u_ctx_mem.u_ctx_ram``
     - one sky130_sram_2kbyte_1rw1r_32x512_8
   * - ``cabac_sram_2p_512x32`` (bit buffer)
     - ``u_engine0`` to ``u_engine3``, ``u_bit_buffer.u_bitbuf_ram``
     - one sky130_sram_2kbyte_1rw1r_32x512_8
   * - ``cabac_sram_1p_256x48`` (neighbor line)
     - ``u_engine0`` to ``u_engine3``, ``u_binarizer.u_nbr_ram``
     - two sky130_sram_1kbyte_1rw1r_32x256_8
   * - ``cabac_sram_2p_256x32`` (staging)
     - ``u_channel0`` to ``u_channel3``, ``u_staging.u_stage_ram``
     - one sky130_sram_1kbyte_1rw1r_32x256_8
   * - ``cabac_sram_1p_512x32`` (m,n) table
     - ``u_ctx_init.u_mn_ram``
     - one sky130_sram_2kbyte_1rw1r_32x512_8
   * - ``cabac_clock_gate``
     - 181 over both levels
     - one sky130_fd_sc_hd__sdlclkp_1

Against the first run
=====================

.. list-table::
   :header-rows: 1

   * - Figure
     - 9877302
     - f2c5ce1
   * - clk_core WNS
     - +4.617 ns
     - +3.867 ns
   * - clk_fab WNS
     - +2.446 ns
     - +2.315 ns
   * - instances
     - 60,533
     - 61,054
   * - standard-cell area
     - 526,346 um2
     - 530,206 um2
   * - flip-flops
     - 12,627
     - 12,703
   * - clock gates
     - 181
     - 181

The RTL changed between the two commits, the freeze at b130ee0 among them. The worst clk_core path moved from
the reader's ``words_left`` to the bit buffer's word counter, with 3.9 ns still in hand at 85 MHz.

The check failed, as it must, on a netlist whose staging wrapper was left as a behavioural array (8 misses,
8,224 flops and no macro in each wrapper, at 9877302). Hold and shift mode are not judged here. The check's
``check_setup`` report lists three inputs without an input delay: ``rst_core_n``, which is bounded by its
max delay instead, and ``scan_in[20]`` and ``scan_in[21]``. The sky130 constraints still name 20 chains
with chain 19 on clk_fab, while the design has 22 with chain 21 on clk_fab. The reference netlist has no
scan inserted, so no timed path changes, but those constraints need the new chain count.

Release 1.0
===========

In release 1.0 (``make signoff`` at 0a4fb21, runs/release.rst) the check gave the lines of 1e90548 again, since
the RTL has not changed since the freeze::

    mapping: 60973 leaf cells, 21 SRAM macros in 17 memory wrappers, 181 clock gates
    clock        WNS (ns)     TNS (ns)    failing
    clk_core        4.510        0.000          0
    clk_fab         2.446        0.000          0
    max delay      11.695  rst_core_n to _77847_/A
    hold WNS (not judged): -0.000 ns
    SKY130 CHECK PASS

Counted from the written netlist of that run, with the areas of the ss 1.60 V, 100 C Liberty:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - standard cells
     - 60,952
     - 530,267
   * - flip-flops (dfrtp, dfstp, dfxtp, edfxtp)
     - 12,744
     -
   * - clock gates (sky130_fd_sc_hd__sdlclkp_1)
     - 181
     -
   * - SRAM macros
     - 21 (9 sky130_sram_2kbyte_1rw1r_32x512_8, 12 sky130_sram_1kbyte_1rw1r_32x256_8)
     -

The memories map as in the table above. The check's ``check_setup`` report of that run still listed
``scan_in[20]`` and ``scan_in[21]`` without an input delay, because the sky130 constraints named 20 chains
with chain 19 on clk_fab. They now name the design's 22, with chain 21 on clk_fab as in the IHP constraints.
The check after that change (on 9cd8a21 with the constraint edit, 2 threads) gave the same lines, and its
``check_setup`` report lists only ``rst_core_n``, which is bounded by its max delay.
