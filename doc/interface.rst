======================
margam-cabac interface
======================

The system sees margam_cabac through four AXI4 masters toward the NoC, an AHB-Lite slave for its registers,
an interrupt and a rate-control port. Software queues one descriptor for each slice and reads back one
completion record for each slice, in the order in which the descriptors were pushed. This document gives
everything that can be seen at the ports of ``margam_cabac`` and of ``cabac_engine``, fully enough for the
testbench to check it. The function that produces the bytes is in the specification.

Top ports
=========

All outputs come from registers, except ``ahb_hrdata``, which is selected from the registers by the
registered address of the data phase. In the tables N is the master number, 0 to 3, and master N serves
engine N.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock, 50 to 118 MHz
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asynchronous in both directions
   * - ``clk_fab``
     - in
     - 1
     - fabric clock, asynchronous to clk_core
   * - ``rst_fab_n``
     - in
     - 1
     - fabric reset (HRESETn), active low, asserted asynchronously, deasserted synchronously to clk_fab
   * - ``test_mode``
     - in
     - 1
     - 1 in scan shift and capture: opens the clock gates and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 22, 22
     - scan chains. Chain 4k + i runs through engine k (k and i 0 to 3), chains 16 to 20 through the
       top's clk_core registers and chain 21 through its clk_fab registers. ``scan_out`` is 0 until scan
       insertion

AXI4 masters
------------

Each master has a read channel and a write channel with 64-bit data and 32-bit addresses. The constant
outputs never change.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Value or use
   * - ``axiN_arid``, ``axiN_awid``
     - out
     - 4
     - 0
   * - ``axiN_araddr``, ``axiN_awaddr``
     - out
     - 32
     - byte address, 8-byte aligned
   * - ``axiN_arlen``
     - out
     - 8
     - beats - 1, at most 15
   * - ``axiN_awlen``
     - out
     - 8
     - beats - 1, at most 3
   * - ``axiN_arsize``, ``axiN_awsize``
     - out
     - 3
     - 3 (8 bytes)
   * - ``axiN_arburst``, ``axiN_awburst``
     - out
     - 2
     - 1 (INCR)
   * - ``axiN_arlock``, ``axiN_awlock``
     - out
     - 1
     - 0
   * - ``axiN_arcache``, ``axiN_awcache``
     - out
     - 4
     - 4'b0011
   * - ``axiN_arprot``, ``axiN_awprot``
     - out
     - 3
     - 3'b000
   * - ``axiN_arqos``, ``axiN_awqos``
     - out
     - 4
     - 4'hF for an address of the engine that holds the oldest open slice, else 4'h0
   * - ``axiN_arvalid``, ``axiN_arready``
     - out, in
     - 1, 1
     - read address handshake
   * - ``axiN_rid``, ``axiN_rdata``, ``axiN_rresp``, ``axiN_rlast``, ``axiN_rvalid``
     - in
     - 4, 64, 2, 1, 1
     - read data (``rid`` and ``rresp[0]`` are not used)
   * - ``axiN_rready``
     - out
     - 1
     - read data handshake, low in the cycle after a staged beat
   * - ``axiN_awvalid``, ``axiN_awready``
     - out, in
     - 1, 1
     - write address handshake
   * - ``axiN_wdata``, ``axiN_wstrb``, ``axiN_wlast``, ``axiN_wvalid``
     - out
     - 64, 8, 1, 1
     - write data (``wstrb`` is always 8'hFF)
   * - ``axiN_wready``
     - in
     - 1
     - write data handshake
   * - ``axiN_bid``, ``axiN_bresp``, ``axiN_bvalid``
     - in
     - 4, 2, 1
     - write response (``bid`` and ``bresp[0]`` are not used)
   * - ``axiN_bready``
     - out
     - 1
     - write response handshake

AHB-Lite slave, interrupt and rate control
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hready``
     - in
     - 1, 2, 1
     - clk_fab
     - a transfer starts when ``hsel`` and ``hready`` are high and ``htrans`` is NONSEQ or SEQ
   * - ``ahb_haddr``
     - in
     - 32
     - clk_fab
     - bits [11:0] are decoded, the rest ignored
   * - ``ahb_hwrite``, ``ahb_hsize``
     - in
     - 1, 3
     - clk_fab
     - direction and size. Every access is 32 bits (hsize 2) and word aligned
   * - ``ahb_hburst``, ``ahb_hprot``
     - in
     - 3, 4
     - clk_fab
     - not used, and a burst is taken as a sequence of single transfers
   * - ``ahb_hwdata``
     - in
     - 32
     - clk_fab
     - write data
   * - ``ahb_hrdata``
     - out
     - 32
     - clk_fab
     - read data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1, 1
     - clk_fab
     - wait states and the response
   * - ``irq``
     - out
     - 1
     - clk_fab
     - level interrupt, CTRL.irq_enable and STATUS.completion_available
   * - ``rc_valid``
     - out
     - 1
     - clk_core
     - high for one cycle for each overflow event
   * - ``rc_engine``
     - out
     - 2
     - clk_core
     - engine of the event, valid with ``rc_valid``
   * - ``rc_slice_index``
     - out
     - 8
     - clk_core
     - slice index of the event, valid with ``rc_valid``

AXI behaviour
=============

Read channel N fetches the syntax-element words of the slice on engine N. It issues INCR bursts of up to
16 beats from SE_BASE upward, never crossing a 4 KB boundary, with up to 4 bursts outstanding, and only when
staging has room for the whole burst. Each beat holds two words, the lower-addressed word in bits [31:0]. The
bursts cover SE_WORDS words, and the high half of the last beat is dropped when SE_WORDS is odd. RREADY and
BREADY are high whenever the core side is out of reset, before any VALID, except that RREADY is low in the
cycle after a beat whose two words are staged. Staging therefore takes at most one such beat every other
cycle. Reading stops early when the engine needs no more words or after an error, and the beats of bursts
already issued are then accepted in every cycle and dropped.

Write channel N writes exactly SLICE_SIZE bytes of each slice from ``OUT_BASE + slice_index * SLICE_SIZE``
upward, using the OUT_BASE and SLICE_SIZE of the slice's own descriptor. Bursts are INCR with 1 to 4 beats,
never crossing a 4 KB boundary. A burst is issued when four beats are buffered, when the buffered beats reach
a 4 KB boundary, or when the slice's last word has arrived. AWVALID rises together with the first WVALID of
the burst, and the next burst starts only after the last beat and the address of the previous one have been
accepted. WSTRB is always 8'hFF. Bytes are in stream order, the first byte at the lowest address. Up to 63
bursts may wait for their B response.

An RRESP or BRESP of SLVERR or DECERR (bit 1 set) is an error, and either ends the slice early. No access is
exclusive, so EXOKAY can't legally come, and it is taken as OKAY. An ARVALID can still rise in the cycle after
the response in error, and none of the slice rises from the second cycle after it. Every R beat from the cycle
after the error on is dropped. An R beat in error is dropped too, while an R beat taken in the same cycle as a
B error is still staged, and the words staged before the error reach the engine. The top then sends the engine
``se_abort``, unless the engine has already stopped or has received the slice's last word. The engine codes
end_of_slice_flag = 1, flushes and pads the region as for a short stream, and every byte it delivers is
written. The record shows read_error or write_error, and stream_short when the stream was cut.

After an R error the slice gets exactly the words before the beat in error. Where a B error cuts the stream
depends on when the response arrives, so the bytes of a slice with a B error are not defined beyond its
record (write_error 1, stream_short 0 or 1), except that no byte is written outside its region. Every other
slice is unaffected. A slice's record is written only after every B response and every read beat of the slice
has arrived, so the record also reports errors that arrive after the engine has finished.

AxQOS is 4'hF when the address belongs to the engine holding the oldest open slice, and 4'h0 otherwise. It is
sampled when ARVALID or AWVALID rises and held with the rest of the address until READY, so it never changes
while an address waits. A slice that becomes the oldest while its address waits therefore gets 4'hF from its
next address on.

The oldest open slice stays the oldest until its record is written. Counted from the last of its W beats, B
responses and R beats, an address of the next oldest open slice carries 4'h0 if its VALID rises within 7
cycles and 4'hF if it rises 11 or more cycles later. In between it carries 4'hF from the 8th cycle on, one
cycle later for each other engine's completion that is recorded first (one a cycle, lowest engine first).
For a slice whose region fills before its last bin (Slice timing), the last bin counts too. The address then
carries 4'h0 if its VALID rises within 7 cycles of the last W, B or R or within 24 cycles of the last bin, and
4'hF if it rises 11 or more cycles after the first and 29 or more after the second. Each held 0xFF byte and
emulation prevention byte that the byte packer still has to write when the slice's flush begins adds one cycle
to both of the last bin's figures.

While rst_core_n is asserted, and in the first two clk_core edges after it rises, every master holds
ARVALID, AWVALID, WVALID, RREADY and BREADY low.

AHB-Lite slave
==============

The slave runs on clk_fab. Every access is taken as a 32-bit word access, and HSIZE, HBURST, HPROT and
HADDR[1:0] are ignored. Register reads and writes complete with no wait state. A read returns the register's
value in its data phase, so a read right after a write to the same register returns the new value. An access
that must reach the core side (a PUSH or an MN_TABLE write) is held with wait states until the core side
answers. A PUSH waits at least four clk_fab cycles plus the core side's handling, which takes at least 12
clk_core cycles and one more for each bit of slice_index up to its highest set bit. A table write's handling
takes at least 9 clk_core cycles. The core side's answer decides the response, so a queue-full refusal and a core reset are
both seen by the transfer that they concern.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Response
   * - read or write of a register, or of an unused offset
     - OKAY with no wait state. Unused offsets and write-only registers read 0, and writes to unused offsets
       and read-only registers are ignored
   * - PUSH with SE_WORDS = 0
     - one wait state, then ERROR, and nothing is sent
   * - PUSH, queue has room
     - wait states until the core side acknowledges, then OKAY
   * - PUSH, descriptor queue full
     - wait states until the core side answers, then ERROR, and nothing is queued
   * - PUSH or MN_TABLE write while STATUS.core_in_reset reads 1
     - one wait state, then ERROR, and nothing is sent
   * - PUSH or MN_TABLE write waiting when rst_core_n asserts
     - OKAY if the core side's acknowledge has already been seen, otherwise ERROR. A descriptor is lost with
       the queue either way. A table write that ended OKAY has been written. One that got ERROR may or may
       not have been written, so software writes it again
   * - MN_TABLE write
     - wait states until the core side acknowledges, then OKAY
   * - COMP_POP
     - OKAY with no wait state, and no effect when no record is available

ERROR is the two-cycle response. While rst_fab_n is asserted HREADYOUT is high and HRESP is OKAY.

Register map
------------

Offsets are from the slave's base.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 64

   * - Offset
     - Register
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 32'h4D434142 ("MCAB")
   * - 0x004
     - CTRL
     - RW
     - [0] irq_enable
   * - 0x008
     - STATUS
     - RO
     - [0] core_in_reset, [1] completion_available, [2] mailbox_busy
   * - 0x010
     - OUT_BASE
     - RW
     - [31:3] base of the output regions, [2:0] read 0
   * - 0x014
     - SLICE_SIZE
     - RW
     - [23:3] bytes in each slice's region, [2:0] read 0. A slice with SLICE_SIZE 0 writes no byte and
       reports overflow, with one rate-control event
   * - 0x018
     - PIC_PARAMS
     - RW
     - [7:0] width_mbs_minus1, [8] chroma_422 (0 4:2:0, 1 4:2:2), [9] transform_8x8_mode, [10] field_pic,
       [13:12] bit_depth_luma_minus8, [15:14] bit_depth_chroma_minus8 (each 0 to 3, where 3 gives 11-bit
       I_PCM samples, outside the profile)
   * - 0x020
     - SE_BASE
     - RW
     - [31:3] byte address of the slice's words, [2:0] read 0
   * - 0x024
     - SE_WORDS
     - RW
     - [19:0] number of 32-bit words
   * - 0x028
     - SLICE_PARAMS
     - RW
     - [7:0] slice_index, [13:8] slice_qp (0 to 51), [31:16] first_mb
   * - 0x02C
     - PUSH
     - WO
     - any write queues a descriptor
   * - 0x030
     - COMP_INFO
     - RO
     - [0] valid, [2:1] engine, [7:4] seq, [15:8] slice_index, [16] overflow, [17] stream_short,
       [18] read_error, [19] write_error
   * - 0x034
     - COMP_BYTES
     - RO
     - [23:0] coded bytes of the slice
   * - 0x038
     - COMP_POP
     - WO
     - any write removes the head record
   * - 0x800 to 0xFFC
     - MN_TABLE
     - WO
     - word i = (offset - 0x800) / 4, 0 to 511: [7:0] m and [15:8] n of context 2i, [23:16] m and
       [31:24] n of context 2i + 1, each signed

Bits not listed read 0. COMP_INFO and COMP_BYTES read 0 while no record is available.
STATUS.core_in_reset follows the fab side's two-flop synchronized copy of the core reset. It rises on the
second or third clk_fab edge after rst_core_n asserts and falls on the fourth or fifth clk_fab edge after
rst_core_n rises. completion_available is 1 while the completion FIFO holds a record. mailbox_busy is 1 from
the start of a core-bound transfer until its handshake has returned to idle.

The (m,n) table must be loaded before descriptors are pushed. It is an SRAM in the core domain, so its
contents are kept through either reset.

Descriptor
----------

A PUSH copies these fields into one descriptor, which is used for the whole slice. Later writes to the
registers do not change a descriptor already pushed.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Field
     - From
     - Use
   * - SE base, SE words
     - SE_BASE, SE_WORDS
     - what the read channel fetches
   * - slice_index, slice_qp, first_mb
     - SLICE_PARAMS
     - output address, context initialization, macroblock count and neighbor availability
   * - output base, slice size
     - OUT_BASE, SLICE_SIZE
     - output address and the exact number of bytes written
   * - picture parameters
     - PIC_PARAMS
     - picture width, chroma format, 8x8 transform, field coding, PCM sample depths

Completion record
-----------------

The core side writes one record for each dispatched slice, when the slice is complete. Records reach the
fab side in sequence order through a FIFO of 4 records, and software reads the head through COMP_INFO and
COMP_BYTES and removes it with COMP_POP.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Meaning
   * - valid
     - a record is at the head of the FIFO
   * - engine
     - the engine that coded the slice
   * - seq
     - the dispatch sequence number, counting modulo 16 from 0 after a core reset
   * - slice_index
     - from the descriptor
   * - overflow
     - the coded bytes exceeded SLICE_SIZE, and only SLICE_SIZE bytes were written
   * - stream_short
     - the words ended before the slice's last macroblock, by their count or by an R or B error, and the
       slice was ended, flushed and padded
   * - read_error
     - an R response of SLVERR or DECERR, including one on a beat drained after the engine stopped
   * - write_error
     - a B response of SLVERR or DECERR
   * - coded bytes
     - bytes of slice data, emulation prevention bytes included, before padding, which may exceed SLICE_SIZE

Interrupt and rate control
--------------------------

``irq`` is CTRL.irq_enable AND STATUS.completion_available, from a clk_fab register. It stays high while a
record is available and falls one clk_fab cycle after the COMP_POP that empties the FIFO.

When an engine's coded byte count first exceeds SLICE_SIZE, ``rc_valid`` is high for one clk_core cycle with
``rc_engine`` and ``rc_slice_index`` of that slice, two to five cycles after the top samples the engine's
``overflow_event``. Completion records never delay them. Events of several engines in one cycle are emitted in engine order on following cycles.

Engine ports
============

``cabac_engine`` has the parameter ``FWD_DEPTH`` = 16. Every input is registered inside the engine at its
pin, and every output comes from a register. All signals are on clk_core.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1, 1
     - clock and reset, synchronized inside the engine
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the engine's four chains
   * - ``start_valid``
     - in
     - 1
     - one-cycle pulse that starts a slice, only while ``idle`` is 1
   * - ``start_first_mb``
     - in
     - 16
     - address of the slice's first macroblock
   * - ``start_width_mbs_minus1``, ``start_chroma_422``, ``start_transform_8x8_mode``, ``start_field_pic``,
       ``start_bit_depth_luma_minus8``, ``start_bit_depth_chroma_minus8``
     - in
     - 8, 1, 1, 1, 2, 2
     - picture parameters from the descriptor
   * - ``start_slice_size_dw``
     - in
     - 21
     - SLICE_SIZE in units of 8 bytes
   * - ``idle``
     - out
     - 1
     - 1 while the engine holds no slice. It rises with ``done_valid`` and is 0 from the second cycle after
       ``start_valid``
   * - ``init_request``
     - out
     - 1
     - 1 from the start until the last initialization word has been received
   * - ``init_valid``, ``init_addr``, ``init_data``
     - in
     - 1, 9, 16
     - one context word, in the context memory's format
   * - ``se_valid``, ``se_data``, ``se_last``
     - in
     - 1, 32, 1
     - one syntax-element word, ``se_last`` marking the slice's final word. A slice's words may arrive from
       the cycle of its ``start_valid`` on, and a word that arrives before it is dropped
   * - ``se_abort``
     - in
     - 1
     - one-cycle pulse after an R or B error, when no more words will come
   * - ``se_credit``
     - out
     - 1
     - one pulse for each word taken
   * - ``se_stop``
     - out
     - 1
     - one-cycle pulse when the engine needs no more words for the slice
   * - ``out_valid``, ``out_data``, ``out_last``
     - out
     - 1, 32, 1
     - one output word, first byte in bits [7:0], ``out_last`` marking the slice's final word
   * - ``out_credit``
     - in
     - 1
     - one pulse for each word the top has taken
   * - ``done_valid``, ``done_bytes``, ``done_overflow``, ``done_short``
     - out
     - 1, 24, 1, 1
     - one-cycle pulse after the last output word, with the coded byte count and the flags
   * - ``overflow_event``
     - out
     - 1
     - one-cycle pulse when the coded byte count first exceeds the slice size

Both word links allow up to 8 words in flight without credit. The engine delivers exactly SLICE_SIZE bytes,
so every output word is full. It pulses ``se_stop`` when it leaves the coding phase, at a normal or a short
end. The top then stops fetching and drops the slice's staged words, and the engine takes, credits and
ignores any word that still arrives, also while it is idle. The link credits are reset only by rst_core_n.
The top sees ``se_stop`` two cycles late, so ``se_abort`` can follow it by a few cycles, and the engine
ignores ``se_abort`` outside its coding phase. After ``done_valid`` the engine is idle. The top treats the
slice as complete only when its own B responses and read beats have also arrived. The top returns two
``out_credit`` pulses for each W beat sent, one a cycle.

Slice timing
------------

These figures hold in clk_core cycles, and the testbench's throughput measurement relies on them.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Timing
   * - context initialization
     - holds the initializer for 513 cycles, 512 context words and one idle cycle, plus one cycle for each
       MN_TABLE write that lands during it
   * - start of the initialization
     - the cycle in which the slice's first ARVALID rises, or, if the initializer is busy, the cycle in which
       it becomes free and grants the engine
   * - first bin of the slice
     - coded 523 cycles after its initialization starts
   * - coding
     - one bin a cycle from the first bin to the last when the slice has no I_PCM and the write channel is not
       held back, except that the coder waits whenever a byte other than 0xFF is resolved while the byte
       packer is still writing out the bytes before it. A slice loses at most one cycle for each byte held
       back as 0xFF for a carry (written as 0xFF, or as 0x00 after the carry) and each emulation prevention
       byte
   * - last output beat
     - the W beat that carries the slice's last coded byte leaves the port 21 to 37 cycles after the last
       bin, and one cycle later for each held 0xFF byte and emulation prevention byte that the byte packer
       still has to write when the slice's flush begins

While all four engines code, the top therefore codes four bins a cycle, 472.3 Mbin/s at 8.47 ns, less the
cycles that the engines lose in this way. The stages behind these figures are in the specification,
Throughput.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - AHB write to the (m,n) table during an initialization
     - The write takes the table in its cycle and the initializer's read waits one cycle. Words read after
       the write see the new value and words read before it the old one, so that initialization may mix both.
       Software loads the table before pushing descriptors.
   * - Two or more engines request the initializer in one cycle
     - The engine that holds the oldest open slice wins. Otherwise the grant goes round-robin, to the first
       requesting engine after the one granted last, starting with engine 0 after a core reset. The grant
       holds until the last word of the initialization has been read.
   * - Several engines idle when a descriptor is at the head of the queue
     - The lowest-numbered idle engine takes it.
   * - A descriptor pushed while the queue is full
     - ERROR, and nothing is queued. The registers keep their values, so software can write PUSH again.
   * - A PUSH while the previous core-bound transfer is still completing its handshake
     - The PUSH waits with wait states until the mailbox is free and is then handled as usual.
   * - A register written while slices are open
     - Open and queued slices keep the values in their descriptors. The write affects the next PUSH only.
   * - A register read while the core side changes it
     - Every register is held on clk_fab, and anything from the core side enters it on one clk_fab edge, so a
       read returns either the old or the new value, never a mix. The head record changes only on COMP_POP, or
       when a record arrives into an empty FIFO. COMP_BYTES belongs to the record that COMP_INFO showed only
       when COMP_INFO read valid = 1, and software reads COMP_INFO first.
   * - COMP_POP in the cycle a record arrives
     - Both take effect. If the FIFO was empty, the pop does nothing and the record becomes the head. If the
       FIFO was full, the record is taken in the next cycle.
   * - A record ready while the fab FIFO is full
     - The record waits in the record mailbox, and later ones in the core side's completion queue, until a pop
       makes room. No record is lost.
   * - A PUSH or table write while records wait for COMP_POP
     - Answered as usual. Answers and records travel on their own credits, so a PUSH never waits for a pop.
   * - An engine finishes while its slice's B responses or read beats are outstanding
     - The slice stays open and the engine gets no new slice until they have arrived.
   * - Overflow events of several engines in one cycle
     - Emitted on ``rc_`` in engine order on following cycles.
   * - A slice becomes the oldest while one of its addresses waits for READY
     - That address keeps its AxQOS until READY. Later addresses carry 4'hF.

Resets
======

Each domain can be reset alone. The table gives what each reset does while the other domain runs.
rst_core_n is captured asynchronously on the fab side, and the core side samples rst_fab_n as data, so the
running logic of each domain acts on a two-flop synchronized copy of the other's reset. rst_fab_n must be
held for at least three clk_fab cycles, so that the core side sees it before a new PUSH can change the
message that it may still be sending. rst_core_n must be held for at least 40 ns (two clk_core cycles at
50 MHz), because it reaches six asynchronous captures up to about 3 mm apart over repeated nets (the top's
reset synchronizer, the west end's core-reset flag and the synchronizer in each engine), and a shorter pulse
could clear some of them and not others.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - rst_core_n alone
     - rst_fab_n alone
   * - Own domain
     - Every control register of the top's core side and of the engines is reset. The descriptor queue and the
       completion queue are emptied, and the sequence number and the initializer's round-robin restart.
       The (m,n) table keeps its contents.
     - The registers are reset to 0, the completion FIFO and the records in it are lost, and ``irq`` is low.
   * - Other domain
     - STATUS.core_in_reset reads 1. The fab registers, the completion FIFO and the records in it are kept.
     - The core side runs on. Queued descriptors are dispatched and open slices run to completion with their
       own descriptors.
   * - Crossing
     - Both halves of each mailbox handshake are cleared. A waiting PUSH or MN_TABLE write ends as given
       under AHB-Lite slave. A record in transfer reaches the fab FIFO whole or not at all.
     - Both halves of each mailbox handshake are cleared. A descriptor or table word in transfer is taken
       whole by the core side or not at all, and one that was taken takes effect: the descriptor is queued and
       its slice runs, or the word is written. A record in transfer is
       sent again after the reset, unless the core side had already seen the fab side's acknowledge, when it
       is lost with the FIFO that the reset empties. A record taken just before the reset whose acknowledge
       came too late reaches the emptied FIFO once more, and software that popped it before the reset sees it
       again with the same seq. No record arrives twice in the same FIFO.
   * - Open slices
     - Abandoned with the queued descriptors. They produce no record, and their output regions may be
       partly written.
     - Not affected. Their records reach the fab side after the reset.
   * - AXI masters
     - No VALID and no READY from the assertion. Transactions in flight are abandoned, so the NoC port must be
       reset with rst_core_n.
     - Not affected.
   * - AHB port
     - Register accesses work as usual. Core-bound accesses get ERROR.
     - HREADYOUT high and HRESP OKAY during the reset.
   * - First cycle after
     - The core side leaves reset on the second or third clk_core edge after rst_core_n rises, and the masters
       stay idle until a slice is dispatched. A core-bound access still gets ERROR until STATUS.core_in_reset
       reads 0, so a PUSH in the first clk_fab cycle after the reset gets ERROR. From then on a PUSH is queued.
     - The slave takes a transfer in the first clk_fab cycle after rst_fab_n rises. An MN_TABLE write there is
       held for at least four clk_fab cycles before it is sent, and then until the core side, which sees the
       end of the reset on its synchronized copy, acknowledges it. A PUSH there finds SE_WORDS at 0 and gets
       ERROR.

After a reset of either domain the receiving half of each mailbox ignores the request for eight of its own
cycles, so a request left over from before the reset is never taken as a new one.

Software learns of lost records from the sequence numbers. After a core reset it reads STATUS.core_in_reset
as 0 and pushes again every slice that had no record.
