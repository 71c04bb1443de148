==========================
margam-cabac specification
==========================

margam-cabac is the CABAC entropy coder of our AVC-Intra class 100/200 encoder. Four engines each code one
slice at a time, at one bin per clock, so the block codes four bins a cycle. A slice's syntax elements are
fetched from memory, binarized, arithmetic-coded, packed into bytes with emulation prevention, padded to the
exact size of the slice's region and written back. Class 200 at 1080 lines needs about 300 Mbin/s, and the
block gives 472 Mbin/s at 118 MHz.

The design was first built on sky130. We port it to IHP SG13G2 and close it at 118 MHz at the slow corner
(1.08 V, 125 C), with hold also checked at the fast corner. One RTL tree serves both kits, and only the memory
and clock-gate wrappers are selected by kit. The sky130 kit stays as a synthesized reference at 85 MHz
(ss, 1.60 V, 100 C).

The ports, registers and everything else seen from outside are specified in the interface document. Chip
integration is described in the integration notes.

Levels
======

The design has two levels. The engine is a hardened partition, placed four times. The top holds the AXI
masters, staging, context initialization, slice scheduling, the registers and the clock-domain crossing. The
whole design is also synthesized on sky130 as a reference, with no layout.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Level
     - Instances
     - Contents
   * - ``cabac_engine``
     - ``u_engine0`` (northwest), ``u_engine1`` (northeast), ``u_engine2`` (southwest), ``u_engine3``
       (southeast)
     - binarizer, context selection, context state memory, arithmetic coder, byte packer, size check
   * - ``margam_cabac``
     - the top
     - four read and four write AXI masters, staging, context initializer with the (m,n) table, scheduler,
       completion queue, and the west end with the AHB-Lite registers and both mailboxes
   * - ``margam_cabac_sky130``
     - the whole design on sky130hd
     - reference synthesis only

AXI master i and staging i serve engine i. The engine has one parameter, ``FWD_DEPTH``, the number of entries
in its forwarding window. It may be set from 4 to 16 and is 16. It is the design's sizing parameter, and it
stands at the top of its range because the engine synthesizes far below its cell estimate (see Outline). No
depth in the range costs a stall cycle (see Context state memory). It is a module default and is never
overridden at an instance.

Life of a slice
===============

Software loads the (m,n) table once. For each slice it writes the slice's registers and then PUSH. The
AHB slave copies the slice's own fields together with OUT_BASE, SLICE_SIZE and PIC_PARAMS into one
descriptor, which crosses to clk_core in the west end, travels to the spine over a word link and is
queued. From then on the slice uses only its descriptor, so
software may change any register for the next slice or picture while older slices are still running.

The scheduler gives the head of the queue to the lowest-numbered idle engine, together with the next dispatch
sequence number. The engine asks for context initialization, and the initializer writes the engine's 512
context words from the (m,n) table and the slice QP. Meanwhile read channel i fetches the slice's
syntax-element words into staging i, which feeds the engine. The engine codes the slice and its output
words drain through write channel i to ``OUT_BASE + slice_index * SLICE_SIZE``. A slice is complete when
the engine has delivered its last byte and every write response and read beat of the slice has arrived.
Its completion record then returns to the west end in dispatch order and crosses to clk_fab there, and
software reads and pops it.

Engine
======

Each engine holds one slice from its start to its last padded byte. The engine is a pipeline of six units.
The binarizer turns syntax elements into symbols, and everything after it works at one symbol per cycle.

Syntax-element input
--------------------

The top sends 32-bit syntax-element words over a credit-based link with registers at both ends. The
encoder writes each macroblock as an MB_HDR word, then (for I_NxN only) its PRED words, then its residual
words. An I_PCM macroblock is an MB_HDR word followed by its PCM words. SE_WORDS may exceed the slice's
words. The engine stops at end_of_slice_flag = 1, the later words are dropped, and the record is that of the
whole slice, except that an R error on a beat fetched past its end still sets read_error. The type is in bits
[31:28].

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Type
     - Word
     - Fields
   * - 0x1
     - MB_HDR
     - [27:26] mb_kind (0 I_NxN, 1 I_16x16, 2 I_PCM), [25] transform_size_8x8_flag (I_NxN with
       transform_8x8_mode), [24:23] Intra16x16 prediction mode, [22:19] cbp_luma (I_NxN 0 to 15, I_16x16 0 or
       15), [18:17] cbp_chroma (0 to 2), [16:15] intra_chroma_pred_mode, [14:8] mb_qp_delta (signed, -32 to
       31, ignored where mb_qp_delta is not coded, that is for I_NxN with both cbp fields 0 and for I_PCM),
       [7] end_of_slice (last macroblock of the slice), [6] luma DC coded_block_flag (I_16x16), [5] Cb DC
       coded_block_flag, [4] Cr DC coded_block_flag, [3:0] zero
   * - 0x2
     - PRED
     - four intra modes, mode k in bits [4k+3:4k]: [3] prev_intra_pred_mode_flag, [2:0] rem_intra_pred_mode,
       ignored when prev_intra_pred_mode_flag is 1.
       Four words for 4x4 prediction (16 modes in block order), one word for 8x8 (4 modes)
   * - 0x3
     - CBF
     - [15:0] coded_block_flag of each block of one group, bit j for block j in coding order
   * - 0x4
     - SIG
     - [15:0] significance mask, bit p for scan position 16 x seg + p, [17:16] seg (0 to 3, 8x8 blocks
       only), [20] final (last SIG word of the block)
   * - 0x5
     - LEVEL
     - one coefficient: [27] sign (1 negative), [19:0] coeff_abs_level_minus1
   * - 0x6
     - PCM
     - two samples, the first in [11:0] and the second in [23:12], each of BitDepth bits

The residual of a macroblock is sent in groups, in this order:

#. I_16x16: luma DC (ctxBlockCat 0, flag from MB_HDR), then, if cbp_luma is 15, luma AC (ctxBlockCat 1)
   with a CBF word of 16 bits.
#. I_NxN with the 4x4 transform: luma 4x4 (ctxBlockCat 2) with a CBF word that holds 4 bits for each coded
   8x8 in block order, the first coded 8x8 in the lowest bits. No CBF word is sent when cbp_luma is 0.
#. I_NxN with the 8x8 transform: luma 8x8 (ctxBlockCat 5), with no CBF word, since coded_block_flag is
   inferred as 1 for every coded 8x8.
#. If cbp_chroma is not 0: chroma DC, Cb then Cr (ctxBlockCat 3), flags from MB_HDR.
#. If cbp_chroma is 2: chroma AC (ctxBlockCat 4) with a CBF word of 8 bits (4:2:0, Cb blocks 0 to 3 then
   Cr 0 to 3) or 16 bits (4:2:2, Cb 0 to 7 then Cr 0 to 7).

Each block whose flag is 1 (each coded 8x8 for ctxBlockCat 5) sends its SIG words and then one LEVEL word per
significant coefficient, last significant first. A CBF word comes right before the first SIG word of its
group, or where the group's first block would be when all its bits are 0. A block with up to 16 coefficients
has one SIG word (seg 0, final). Its mask covers positions 0 to maxNumCoeff - 1 of the block's own scan, so
for AC blocks position 0 is coefficient 1. An 8x8 block sends segments 0, 1 and so on up to the one that
holds its last significant position, and marks that one final. An I_PCM macroblock has 128 luma words and
64 (4:2:0) or 128 (4:2:2) chroma words, Cb then Cr.

Two bins a word
~~~~~~~~~~~~~~~

Staging fills at one word a cycle (see Reader and staging). The engine takes a word no faster than one every
two cycles, because every word of a coded macroblock yields at least two bins and the engine codes one bin
a cycle. The table gives the fewest bins that the syntax elements of each word can yield.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Word
     - Fewest bins
     - Case
   * - MB_HDR
     - 8
     - I_NxN with cbp 0: mb_type 1, intra_chroma_pred_mode 1, coded_block_pattern 5 (4 luma, 1 chroma),
       end_of_slice_flag 1. I_16x16 gives at least 9. I_PCM gives 3 and is followed by PCM words.
   * - PRED
     - 4
     - four prev_intra_pred_mode_flag bins of 1
   * - CBF
     - 4
     - one coded 8x8 of luma 4x4 blocks, while the other groups have 8 or 16 flags
   * - SIG
     - 2
     - the only significant coefficient at position 0 (significant and last flag)
   * - LEVEL
     - 2
     - coeff_abs_level_minus1 of 0 (one bin) and its sign
   * - PCM
     - no bins
     - two samples, each one RAW symbol of one cycle

Every word therefore occupies the engine for at least two cycles, and an I_PCM word does too, as its two
samples are two symbols. Over any 16 consecutive words the average is at least two bins a word, so staging
fills at twice the rate at which an engine can drain it. The reference model checks the rule on every case
it writes, counting each bin against the word taken last before it. Counted that way an MB_HDR word yields at
least 3 bins and the other words keep the figures above.

Binarizer
---------

The binarizer is the one control-heavy unit. It turns each syntax element into bins, each context-coded
(with its ctxIdx), bypass or terminate, at one symbol per cycle with no bubble between elements. The
encoder knows every bin value in advance, so the next ctxIdx never waits on the coder. The binarizer sends
the coder a stream of symbols.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Symbol
     - Meaning
   * - CTX
     - a context-coded bin, with its 10-bit ctxIdx
   * - BYPASS
     - a bypass bin
   * - TERM
     - a terminate bin, where a 1 is followed by the flush inside the coder
   * - ALIGN
     - zero bits up to the next byte boundary
   * - RAW
     - up to 12 bits written as they are, first bit first, with no arithmetic coding
   * - RESTART
     - start a new codeword (codIRange 510, codILow 0, no outstanding bits) after the bits that RAW symbols
       have written and that have not yet made a byte, which are kept. The new codeword's first bit, always
       0, is not written
   * - END
     - end of the slice data, with a bin that says whether the slice ended short

A slice ends with TERM 1, ALIGN, END. An I_PCM macroblock becomes CTX (mb_type bin 0 = 1), TERM 1, ALIGN,
one RAW symbol for each sample and RESTART.

Context selection
-----------------

Context selection computes ctxIdxInc from the left neighbor, held in registers, and the top neighbor,
held in the neighbor line memory. The line memory keeps one 48-bit record for each macroblock column, up to
256 columns. A record is written at the end of its macroblock and read one macroblock ahead. Macroblock A is
CurrMbAddr - 1, and is unavailable at the start of a row or before the slice's first macroblock. Macroblock B
is CurrMbAddr - PicWidthInMbs, and is unavailable before the slice's first macroblock. Slices are
independent. Note that bin 0 of mb_qp_delta depends on the previous macroblock in decoding order, not on
macroblock A (ITU-T H.264, 9.3.3.1.1.5).

Context state memory
--------------------

The engine has 1024 contexts of 7 bits (pStateIdx in bits [5:0], valMPS in bit 6), two to a 16-bit word, in a
two-port 512x16 SRAM. Context c lives in word c / 2, in the low byte when c is even. Reads use port B and
write-backs use port A with a byte mask, so no read-modify-write is needed.

An update can be read from the SRAM only a few cycles after the coder makes it. Port B reads a bin's word
three stages before the coder codes it, so the SRAM data can miss only the updates of the three bins coded
just before it, and the update of the bin being coded is forwarded inside the coder's loop. The coder's
forwarding span is therefore four bins. The forwarding window keeps the newest ``FWD_DEPTH`` updated words and
overrides the SRAM data when its word address matches, so at any depth from 3 up no bin ever waits for a
write. The requirements expect a window below 8 entries to cost stall cycles on back-to-back use of one
context. That does not apply to this pipeline.

The SRAM has no conflict handling between its ports, so a read must never be sampled on the edge that writes
the same word, whichever of the word's two contexts is involved. Such a read is not made, and the bin is served
from the window, which holds that write as the word's newest update. Both kits' wrappers assert that the two
ports never address one word on one edge.

Port A is also the initialization port. The window is cleared when initialization starts, and the first read
of a slice waits until the last initialization word has been written.

Arithmetic coder
----------------

The coder codes one bin a cycle. Its loop is fixed at one cycle: rLPS lookup, range subtraction, MPS or LPS
selection, renormalization, state transition, and forwarding of the new state to a following bin of the same
context. Pipelining the loop would halve the throughput. The low register is kept with an outstanding-bit
counter and carry resolution, so the packer receives resolved bits.

Byte packer
-----------

The packer collects bits into bytes and inserts emulation prevention. It writes 32-bit words into the bit
buffer (a two-port 512x32 SRAM), which drains to write channel i over a credit-based link.

Size check
----------

The size check counts output bytes, emulation prevention bytes included. It pads a short slice to exactly
the slice size and stops writing when the count passes it. The rules are in Padding and overflow below.

Function
========

The function is ITU-T H.264, 9.3, for the slice data of I slices: binarization (9.3.2), ctxIdx assignment
(9.3.3.1), context initialization (9.3.1.1) and arithmetic encoding (9.3.4).

Profile subset
--------------

The scope is the High 4:2:2 Intra profile: I slices only, ChromaArrayType 1 or 2, the 8x8 transform, frame
and field pictures, and I_PCM. Field pictures use the field-coded ctxIdx offsets of significant_coeff_flag and
last_significant_coeff_flag (9.3.3.1.3). MBAFF and ctxBlockCat 6 to 13 are not supported. Byte stuffing is not
used, since every slice is padded with cabac_zero_words instead.

Slice data
----------

The engine's first output byte is the first byte of the arithmetic codeword, that is, the byte after the
slice header's cabac_alignment_one_bits. For emulation prevention the byte before it is taken as nonzero.
The coder is initialized at the start of each slice. After end_of_slice_flag = 1 the coder flushes, and the
last bit that the flush writes is rbsp_stop_one_bit. Zero bits then align the stream to a byte.

While bytes are emitted, a 0x03 byte is inserted after two consecutive 0x00 bytes when the next byte is 0x00
to 0x03, and the count of zeros restarts after the 0x03. This applies to all data bytes, I_PCM samples
included.

Padding and overflow
--------------------

In the byte stream each cabac_zero_word takes three bytes, 00 00 03, because the 03 that ITU-T H.264, 7.4.1
appends after a final zero byte is part of it. Padding therefore moves in steps of three, and the last one or
two bytes come from trailing_zero_8bits of the Annex B byte stream. After the slice's last data byte the gap
is SLICE_SIZE less the coded byte count (emulation bytes included), and it is filled with gap div 3 times
00 00 03 followed by gap mod 3 times 00. Padding bytes bypass emulation prevention. A slice of 998 coded
bytes in a region of 1000 gets no cabac_zero_word and two zero bytes.

When the coded byte count first exceeds SLICE_SIZE, the engine raises an overflow event for rate control.
Coding goes on to the slice's end, but only the first SLICE_SIZE bytes are delivered, so no byte is written
outside the slice's region. The completion record carries the full coded count and the overflow flag.

Short streams and errors
------------------------

No input can hang an engine. A slice's stream can end before its last macroblock, by its word count or by an
abort that the top sends after an R or B error. The engine codes every bin before the first one that needs a
word it has not received, the MB_HDR word's own elements included, and none after it. It then codes
end_of_slice_flag = 1, flushes, pads and reports the slice as short, so a short slice ends with TERM 1, ALIGN
and END 1. A cut inside the samples of an I_PCM macroblock puts a RESTART before that TERM 1, because the
coder was flushed before the samples. A cut exactly at a macroblock boundary codes that macroblock's
end_of_slice_flag = 0 and then the short end. Where a B error cuts the stream depends on when its response
arrives.

Words that arrive after the engine has finished the slice are taken, credited and ignored. A descriptor with
zero words is refused at the AHB port and never reaches an engine.

I_PCM
-----

An I_PCM macroblock codes mb_type (bin 0 = 1 with its context, then the terminate bin 1 and the flush),
pcm_alignment_zero_bits to a byte boundary, and the samples with BitDepth bits each, most significant bit
first. The coder is then initialized again. For its neighbors an I_PCM macroblock counts as I_PCM, with every
coded_block_flag taken as 1 and coded_block_pattern as 0x2F.

Top
===

Reader and staging
------------------

Read channel i fetches engine i's words in INCR bursts of up to 16 beats from the slice's SE base, never
crossing a 4 KB boundary, with up to 4 bursts outstanding to cover the NoC latency. The words land in
staging i, a two-port 256x32 ring. A 64-bit beat gives two staging words, low half first, so R is accepted at
most every other cycle and staging fills at one word a cycle. A burst is issued only when staging has room
for all its words. The high half of the last beat is dropped when the word count is odd.

Staging feeds the engine's link, which allows 8 words in flight without credit. When the engine signals that
it needs no more words, the reader stops fetching and drops the slice's staged words, and any beats still
outstanding are received and dropped. An R error response, or a B error on the same channel, ends the slice
early. The reader registers the error, so from the cycle after the error response no burst is issued and
every beat is dropped, as is an R beat in error itself. The words already staged are still sent, and the
engine then gets an abort, unless it has stopped or has the slice's last word already.

Writer
------

Write channel i takes 32-bit words from engine i's bit buffer and packs them into 64-bit beats, the first
word in the low half. An engine delivers exactly SLICE_SIZE bytes, a multiple of 8, so every beat is full and
WSTRB is always 8'hFF. They are written at ``OUT_BASE + slice_index * SLICE_SIZE`` onwards, in INCR bursts that
never cross a 4 KB boundary. The writer buffers four beats and issues a burst of 1 to 4 beats when four beats
are buffered, when the buffered beats reach a 4 KB boundary, or when the slice's last word has arrived. It
raises AW together with the burst's first W beat, and up to 63 bursts may wait for their B response. The
output address is formed when the descriptor is queued, by shift and add over the 8 bits of the slice index.
A B error ends the slice early through the reader's abort, as an R error does, and every byte the engine
delivers is still written.

Scheduler and completion
------------------------

The core side queues up to 4 descriptors in push order, and refuses a descriptor when four are queued as it
arrives. The scheduler gives the head to the lowest-numbered idle engine with a 4-bit dispatch sequence number
that counts modulo 16 from 0 after reset. Dispatch is registered, and at most one slice is dispatched every
other cycle. An engine is idle when it reports idle and the top holds no open slice for it. The slice index
restarts every picture and serves only the output address. Age is the sequence number, compared modulo 16
from the oldest unreported slice.

Completions are reported in sequence order, so a younger slice that finishes first must wait. To keep it from
blocking an older one, each slice's completion entry is reserved when it is dispatched. The completion queue
has 8 entries, indexed by the sequence number modulo 8, and a slice is dispatched only while its sequence
number is less than 8 ahead of the oldest unreported slice. Sixteen sequence values keep the modulo
comparison unambiguous with 8 in flight.

A slice is open from dispatch until the cycle after its record is written into its entry. It completes only
when the engine reports done, every write burst has its B response, no read beat is outstanding and no word
is still on its way to the engine. Until then the engine is not given another slice, because late beats would
land in the staging of the next one. An R or B error that
arrives late still goes into the record. One record is written a cycle, the lowest engine first. The oldest
open slice is the open slice with the oldest sequence number. Records are sent to the west end in sequence
order, each one waiting in its entry until all older ones have been sent (see West end).

The channels sit in the band and the scheduler, the completion queue and the initializer in the spine, so
every control signal between them leaves a register and is registered again on arrival (see Between band and
spine). A dispatch pulse reaches the channel one cycle after it leaves the scheduler. In the next cycle the
masters and staging start, and on its closing edge the channel loads the slice's parameters and the masters
load the SE base, SE words and output address, all from the head entry of the scheduler's queue. The scheduler
moves its head pointer on that same edge, so the entry stays in place while the channel reads it. start_valid
to the engine follows one cycle later, three cycles after the dispatch decision. A channel raises its complete
register on the edge after the slice's last condition is met, the queue samples it a cycle later and writes
the record on the following edge, three cycles in all. The recorded pulse then leaves the queue from a
register, closes the slice in the scheduler on the next edge, and makes the channel drop complete two edges
later. The queue ignores a channel's complete from the record until complete has dropped, so no completion is
recorded twice. An engine can be given its next slice four cycles after its slice completes.

With these rules the oldest open slice always completes. It holds its own engine and completion entry, it has
high priority at the initializer and on the NoC, and no younger slice can take its place. The only outside
dependency is that software pops completion records, since a full completion FIFO on the fab side stops the
sending of records and then dispatch.

Context initializer
-------------------

One initializer in the spine serves all four engines from the shared (m,n) table (single-port 512x32, two
(m,n) pairs a word, loaded over AHB). It reads one table word a cycle, computes its two context states and
sends the context word to the engine five cycles after the read, so an initialization takes 512 cycles of the
table and one idle cycle separates two initializations. Each state follows ITU-T H.264, 9.3.1.1, with an
arithmetic right shift of the signed product:

.. code-block:: text

   preCtxState = Clip3(1, 126, ((m * Clip3(0, 51, SliceQPY)) >> 4) + n)
   preCtxState <= 63:  pStateIdx = 63 - preCtxState,  valMPS = 0
   preCtxState >= 64:  pStateIdx = preCtxState - 64,  valMPS = 1

SLICE_PARAMS holds slice_qp from 0 to 51, so the negative SliceQPY of a stream deeper than 8 bits cannot be
given. Nothing is lost, because initialization clips the QP to 0 to 51 anyway.

Requests have two priority levels. The engine that holds the oldest open slice is high and the others are
low, and equals are served round-robin, starting after the engine granted last. The grant is decided again
once the last word of an initialization has been read. An engine's request is served once for each slice.
An AHB write to the table has priority over the initializer's read in the same cycle, and the initializer
waits one cycle.

Quality of service
------------------

Each master drives AxQOS high for an address of the engine that holds the oldest open slice, so the NoC
gives it the same priority as the initializer does. AxQOS is sampled when the address is issued and held
until READY, as the AXI protocol requires.

West end
--------

Everything on clk_fab sits in one unit at the band's west end, beside its pins: the AHB-Lite slave, the
register file with the completion FIFO and the interrupt, the fab half of each mailbox, and the capture of
both resets. The core halves of both mailboxes and the rate-control outputs sit there too, so the clock-domain
crossing is local to the unit. The west end (``cabac_west_end``, instance ``u_west_end``) reaches the spine only
through two clk_core word links, one each way, and one credit wire, and it takes the channels' overflow events
over a path of its own.

A PUSH goes as follows. The slave holds the AHB transfer with wait states, loads the descriptor into the
message mailbox's hold register and raises the request. The core half of the mailbox sees the synchronized
request, and the link sender sends the descriptor to the spine as five words on consecutive cycles. The
scheduler writes each word straight into its queue entry, forms the output address and answers ``queued``.
The answer comes back over the return link, the core half acknowledges, and the slave ends the transfer with
OKAY once it sees the acknowledge. A table write goes the same way in two words, and the initializer answers
``written`` on the edge that writes the table RAM.

Mailboxes
~~~~~~~~~

A mailbox has a hold register, held stable during the transfer and without reset, and a four-phase request
and acknowledge, each passed through a two-flop synchronizer. Descriptors and table writes cross to clk_core
through the message mailbox, and completion records cross to clk_fab through the record mailbox. Single
status bits also use two-flop synchronizers. The acknowledge of the message mailbox carries the spine's
answer in a response bit, which like the hold registers has no reset, so queue-full and reset outcomes are
decided where they happen. A sending half loads a new message only once it sees its acknowledge low, so an
acknowledge left high from before a reset of either side never ends a new handshake.

After a reset of either domain the receiving half of each mailbox ignores the request for eight of its own
cycles (``SETTLE_CYCLES``). After a short core reset the fab side can still show a request from before the
reset for up to three clk_fab cycles, and the core's synchronizer adds about three core cycles, which makes
about 66 ns at our clocks. The receiver does not wait to see the request low instead, because the sender may
already have raised a new, valid request, and that wait deadlocks. The window depends on the clock ratio, so a
much slower clk_fab needs a larger ``SETTLE_CYCLES``.

A receiving half that sees the other domain's reset while it holds a message goes back to settling and never
acknowledges that message. The message may still take effect in the spine (see Resets of the west end), but
its AHB transfer has been ended by the reset, and an acknowledge would end the next PUSH with OKAY though the
spine never saw that one.

The other way round, clk_core can be lowered to 50 MHz, below clk_fab, for streams that need fewer bins a
second. After a short fab reset the core side can still show a request from before it for up to three clk_core
cycles, and the fab synchronizer adds about three clk_fab cycles, about 100 ns at 50 MHz, which the record
receiver's eight clk_fab cycles (107 ns) still cover. The four-phase handshake holds each acknowledge until the
request falls, so a clk_core slower than clk_fab still sees it.

The link sender reads the message hold register for five cycles, so the hold register must not change until
the core half has seen a fab reset. The core half sees it up to three clk_core cycles after rst_fab_n asserts,
60 ns at 50 MHz. rst_fab_n lasts at least three clk_fab cycles (40 ns), and after it the fab half loads no
message for four more clk_fab cycles (``WAKE_CYCLES``), so the hold register changes no earlier than 93 ns
after the assertion. A table write in the first cycle after the reset is held with wait states meanwhile.

Links
~~~~~

Each link signal leaves a register at one end and is captured in a register at the other, about 2 mm of
repeated wire apart, with nothing in between. Flow control is by credits alone. A receiver never drives a
ready, because it would be seen two cycles late, and every receiver can hold every word that its credits
allow.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Link
     - Wires
     - Fields
   * - forward, west end to spine
     - 35
     - ``valid``, ``kind`` (0 descriptor, 1 table write), ``first`` (first word of a message), ``data`` (32)
   * - return, spine to west end
     - 24
     - ``valid``, ``kind`` (0 answer, 1 record), ``first``, ``data`` (21)
   * - record credit, west end to spine
     - 1
     - a one-cycle pulse for each record hold register freed

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Message
     - Words
     - Data of each word
   * - descriptor
     - 5
     - the descriptor's 144 bits, most significant first, 32 a word. The fifth word carries bits 15 to 0 in
       its upper half, and its lower half is 0
   * - table write
     - 2
     - word 0 the MN_TABLE data, word 1 the table word index in [8:0]
   * - answer
     - 1
     - [0] refused, other bits 0
   * - record
     - 2
     - the record's 42 bits, bits 41 to 21 first

The descriptor's bits, from 143 down, are se_base (29), se_words (20), slice_index (8), slice_qp (6), first_mb
(16), out_base (29, OUT_BASE[31:3]), slice_size_dw (21, SLICE_SIZE[23:3]), width_mbs_minus1 (8), chroma_422,
transform_8x8_mode, field_pic, bit_depth_luma_minus8 (2) and bit_depth_chroma_minus8 (2). The record's bits,
from 41 down, are seq (4), engine (2), slice_index (8), overflow, stream_short, read_error, write_error and the
coded bytes (24).

Messages. The west end holds one message credit. It starts a message only with that credit and a message held
in the mailbox, sends all of its words on consecutive cycles, and gets the credit back with the answer, so it
never has more than one message on the link. The spine takes a word in every cycle and needs no credit of its
own. Descriptor words go into the queue entry at the tail, or are dropped when the queue was full at the first
word. A table write's data goes into the table RAM's data register, and its index word writes the RAM. A
message counts only when its last word arrives. A message cut short by a fab reset is never counted, and the
next first word starts afresh.

When the core half drops its message for a fab reset before the last word has left, the sender stops and
has the credit back at once, because the spine never answers a cut message. When it drops it after the last
word, the sender waits for the answer and swallows it, even if a new message is held by then, so that an old
answer never acknowledges a new PUSH.

Answers. The spine answers every message that it counts: ``queued`` once the output address is formed,
``refused`` after the last word when the queue was full at the first, and ``written`` on the edge that writes
the RAM. An answer needs no credit, because the west end has room for the answer to its one message. When an
answer and a record are both ready, the answer goes first, but a record's second word always follows its
first on the next cycle.

Records. The spine holds one record credit, which it has after reset. It sends a record only with that credit,
both words on consecutive cycles, and the west end writes them straight into the record mailbox's hold
register. The completion queue frees the record's entry and advances its report sequence number when the
second word leaves. From then on the west end keeps the record. It holds it through the handshake and returns
the credit with a pulse once it sees the fab side's acknowledge. The spine's credit is a flag, so it never
counts more than one.

A fab reset during a record's handshake is settled by what the core half sees first. If it sees the
acknowledge first, or in the same cycle as the reset, the record is delivered, the credit goes back and
nothing is sent again. Otherwise it keeps the record and the credit, and sends the record again once the fab
side is out of reset. A record that the fab side took just before its reset, whose acknowledge came too late,
therefore reaches the emptied FIFO once more, and never twice. Software that had popped it before the reset
sees it again, with the same sequence number.

Rate-control events. The channels' ``overflow_event`` registers are captured in the west end, which reads the
slice index from the channel's register and emits ``rc_`` from its own registers. Records and answers never wait for them, nor they for records.

Latency
~~~~~~~

Counted in clk_core cycles from the first cycle in which the core half of the message mailbox holds a
message to the first cycle in which its acknowledge is high, or from the cycle in which the completion queue
starts a record to the first cycle in which the record mailbox's request is high. The figures are minimums.
An answer that meets a record's second word, or a record that waits for an answer, takes one cycle more.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Transfer
     - Cycles
     - Before the links
     - Made of
   * - descriptor, queued
     - 12 + b
     - 2 + b
     - a cycle to start, five words, a register at each end of both links, one to commit and one to hold
       the answer. b is the number of bits of slice_index up to its highest set bit
   * - descriptor, refused
     - 11
     - 2
     - as above, without committing
   * - table write
     - 9
     - 2
     - a cycle to start, two words, a register at each end of both links, the RAM write, the answer
   * - record
     - 6
     - 2
     - two words, a register at each end, the load and the request register

A PUSH therefore takes 10 clk_core cycles more than before the links, once a slice, and a table write 7
more, once a word. Both fall outside the 472 Mbin/s window and are far below a thousandth of the workload. A
rate-control event leaves ``rc_valid`` two to five cycles after the channel samples the engine's
``overflow_event``.

Resets of the west end
~~~~~~~~~~~~~~~~~~~~~~

The west end's core half, both ends of both links and the spine share one synchronized core reset, so
rst_core_n drops every word on the links together with the queue and the completion queue. The fab half sees
STATUS.core_in_reset and ends a waiting PUSH or table write with ERROR unless the acknowledge was already seen.
A table write that got ERROR may have reached the RAM, and software writes it again. The table RAM's address
register has no reset, so that a reset just after a write edge can't move the address within the RAM's hold
time. A record in the west end's hold register reaches the completion FIFO whole or not at all: the fab
receiver may still take it on a request seen just before the reset, and otherwise drops it and goes back to
settling.

rst_fab_n leaves the core side running. If the core half sees the reset while it sends a message, it stops,
and the spine never counts the cut message. If every word had left, the spine counts the message: a descriptor
is queued and its slice runs and is recorded, and a table word is written. The west end then takes the
answer and drops it without acknowledging. A record in the hold register waits there and is sent to the fab
side again after the reset, unless the fab side had already taken it into the FIFO that the reset empties.

Rate control
------------

When an engine raises its overflow event, the top emits one rate-control event with the engine number and
the slice index, two to five cycles after the channel samples the engine's event. Events of several engines
in one cycle are emitted in engine order on following cycles.

Throughput
==========

Each engine codes one bin a cycle, so four engines give 4 / 8.47 ns = 472.3 Mbin/s. An engine codes one bin
a cycle from its slice's first bin to its last, as long as the slice has no I_PCM and the write channel takes
its output, except for the cycles that the byte packer costs (below). The sustained workload figure counts
bins over the cycles in which all four engines are between the first and last bin of a slice, so it reaches
the goal of 472 only when fewer than about one engine cycle in 1,850 is lost. With the standard's I-slice
(m,n) values such losses are rare. Between slices an engine waits for its initialization, which holds the initializer for 513
cycles and can be queued behind three others, so the figure over the whole workload is lower, and its goal is
300. The port timing that the measurement uses is given in the interface document.

Apart from the byte packer, nothing inside a slice stalls at this rate. The binarizer has no bubble between
elements, the forwarding window covers the coder's whole forwarding span, and staging fills at twice the rate
of consumption. The read side needs at most 0.5 words a cycle for each engine, 236 MB/s, against 472 MB/s that
a channel can deliver. The output of a coded slice is about one bit for each bin, far below one 8-byte beat a
cycle. I_PCM writes up to 12 bits a cycle and is kept out of the sustained run.

Carry resolution hands the packer its bytes as runs, each a resolved byte followed by the 0xFF bytes held
after it for a carry, at most one run a cycle. The packer writes one byte a cycle, and one cycle more for each
0x03 that it inserts. It keeps one run waiting while it writes the one before, and the whole coder stops while
that run waits. A run without held bytes or insertions takes one cycle, so only these can put the packer
behind. Every run is also written for at least one cycle in which the coder moves, so a slice loses at most
one cycle for each held 0xFF byte and each inserted 0x03. A run of n held bytes loses up to n cycles, when the
bytes after it are resolved on consecutive cycles.

The last output beat follows the last bin through the stages below, counted from the cycle in which the
binarizer issues end_of_slice_flag = 1. That is the point at which the interface document counts the first
bin too, 523 cycles after the initialization starts.

.. list-table::
   :header-rows: 1
   :widths: 70 14 16

   * - Step
     - Cycles
     - After the last bin
   * - the binarizer's bin and symbol registers and the coder's three stages before the range stage
     - 6
     - 6
   * - the flush symbols and END through the range stage, the low register and its byte register, up to
       the slice's last run at carry resolution
     - 5
     - 11
   * - the packer writes the last byte, and closes its word one cycle later unless the byte fills it
     - 1 or 2
     - 12 or 13
   * - packer word register, size check, bit buffer write and read, SRAM output and port registers
     - 6
     - 18 or 19
   * - the channel's register, the beat count, and AW with the burst's first W beat
     - 3
     - 21 or 22

21 cycles is the least, for a byte that closes the last beat of a burst issued at once, a one-beat burst that
ends at a 4 KB boundary or at the region's end. A four-beat burst waits for its eighth word, so a byte in its
first beat waits for 6 or 7 more words, which leave the bit buffer one a cycle (27 to 29). The link has 8
credits, and a word's credit comes back only after its beat has left, so the previous burst holds all 8 until
it leaves. Its credits come back one a cycle from 10 cycles after its last word left the bit buffer. That word
can leave as little as two cycles before the slice's last word is ready, and the eighth word of the new burst
then leaves 17 cycles after it, with the burst's first beat 6 cycles later, 37 cycles after the last bin. A
held 0xFF byte or an inserted 0x03 that the packer still has to write when the flush begins delays all of this
by one cycle.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 18 20 46

   * - Clock
     - Functional
     - Shift
     - Use
   * - ``clk_core``
     - 118 MHz (8.47 ns)
     - 25 MHz (40 ns)
     - engines, AXI masters, staging, initializer, scheduler, the west end's links and rate control
   * - ``clk_fab``
     - 75 MHz (13.33 ns)
     - 25 MHz (40 ns)
     - the west end: AHB-Lite slave, registers, interrupt, fab half of each mailbox

The clocks are asynchronous to each other, and the two domains meet only in the mailboxes, the status
synchronizers and the reset capture. clk_core may run at any frequency from 50 MHz up to its functional one
(see West end, Mailboxes). There are two modes. In ``func`` mode test_mode and scan_en are 0. In
``shift`` mode both are 1, the clock gates are forced open and the reset synchronizers are bypassed.

rst_core_n is asserted asynchronously and its deassertion is synchronized inside by a reset synchronizer in
the top and one more in each engine, so the long wire to the engines is not a timing path. rst_fab_n is the
AHB HRESETn. The system deasserts it synchronously to clk_fab and the clk_fab logic uses it directly, so the
slave takes a transfer in the first cycle after it.

Each domain can be reset alone. rst_core_n is captured asynchronously on the fab side, and the core side
samples rst_fab_n through a two-flop synchronizer. The running logic of either domain sees only a two-flop
synchronized copy of the other's reset, which clears that domain's half of each handshake on a clock edge.
Either reset therefore clears both halves of every handshake without running logic sampling an asynchronous
flag. An AHB access that needs the core side is held until the core acknowledges it or the synchronized copy
shows the core in reset, when it is answered with ERROR. No port accepts a transfer while the logic behind it
is in reset, and the AXI masters drive no VALID and no READY during reset. The outcome of each reset at the
ports is given in the interface document.

Memories
========

Each memory sits behind a wrapper selected by kit. Read latency is one cycle on both kits, so both give
identical streams and cycle counts. Contents are not reset. The SRAM read takes most of a clock at the slow
corner, so every read output goes straight into a register placed at the macro's pins.

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 14 12 14

   * - Memory (instance)
     - Count
     - IHP macro
     - Size (um)
     - Slow clock to DOUT
     - Level
   * - context state, 2P 512x16 (``u_ctx_ram``)
     - 4
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 402.6 x 219.8
     - 6.36 ns
     - engine
   * - bit buffer, 2P 512x32 (``u_bitbuf_ram``)
     - 4
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.5 x 219.8
     - 6.56 ns
     - engine
   * - neighbor line, 1P 256x48 (``u_nbr_ram``)
     - 4
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.5 x 118.8
     - 5.26 ns
     - engine
   * - staging, 2P 256x32 (``u_stage_ram``)
     - 4
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.8 x 137.0
     - 5.25 ns
     - top
   * - (m,n) table, 1P 512x32 (``u_mn_ram``)
     - 1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.6 x 191.3
     - 6.38 ns
     - top

The clock-to-DOUT figures are the datasheet's table minimum. At real slews the bit buffer gives 6.63 to
6.67 ns, which still leaves the register at the pins enough of the cycle. The sky130 remap of each
memory is listed in the integration notes.

The SRAM inputs need about 0.85 ns of hold (address) to 1.05 ns (data and mask) at the slow corner, where a
scan flop gives about 0.33 ns from clock to output. Clocking the SRAMs early to win it would use up the skew
limit, so one or two delay cells (sg13g2_dlygate4sd3_1) go on each driven SRAM input instead, about 160 to
240 pins in an engine and 230 to 360 in the top. They are counted in the area estimates. Tied inputs need
none. BIST pins are tied inactive and A_DLY and B_DLY are tied to 1.

Floorplan
=========

.. code-block:: text

    north edge: AXI4 pins along the band
    +----------------------------------------------+
    |AHB | AXI masters 0, 2, 3, 1 above their SRAMs |  band
    |irq | [stg0]   [stg2]     [stg3]   [stg1]     |
    +----+------------+----------+-----------------+
    | u_engine0       |  spine   |       u_engine1 |
    | R0, pins east   |  (m,n),  |  MY, pins west  |
    +---- channel ----+  init,   +---- channel ----+
    | u_engine2       |  sched   |       u_engine3 |
    | R0, pins east   |          |  MY, pins west  |
    +---- channel, clk_core trunk ------------------+
      southwest corner: clk_core, rst_core_n

Outline
-------

The outline is a 3:2 rectangle. The top owns a band along the north edge and a spine that runs south from the
band between the two engine columns. The engines sit 2x2, flush with the core's west and east edges, all pins
on the edge facing the spine, so the west copies are placed R0 and the east copies MY. Plain channels of
29.82 um lie between the north and south engines of a column and between the south engines and the die's
south edge.

Both outlines are derived by the floorplan scripts from the synthesized netlists, so they follow the RTL until
it is frozen. The engine is 3:2, sized so that its cells and SRAMs fill 52.5% of its core once placed, half a
point under the target for the estimate's error, and it is never narrower than the context SRAM and the bit
buffer side by side (402.6 + 685.5 = 1,088 um) with 40 um between them. The top's width is two engines, the
spine and the core margins, and its height is the band, two engine rows, the two channels and the margin.
Holding 3:2, the band's height therefore also sets the spine's width, and the band grows a row at a time
until the top's cells and SRAMs fill no more than 52% of band and spine. The spine must hold the (m,n) table
(416.6 um) with its keep-outs.

The first cut, made from estimates before any RTL, is in the table below. The figures are estimates, to be
replaced by the first synthesis. Utilization counts cells and macros over each level's own placeable area,
with plain channels left out, and is measured on the placed design at RTL freeze, after synthesis, scan and
placement repair and before the clock tree. The targets are 53% for the engine and 52% for the top.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 26 22

   * - Level
     - Cells (estimate)
     - SRAM
     - Outline (first cut)
     - Utilization (estimate)
   * - engine
     - 250,000 um2 (about 16,000 cells)
     - 310,029 um2
     - 1,270 x 845 um = 1.073 mm2
     - 52%, needing 1.057 mm2 at 53%
   * - top
     - 320,000 um2 (about 12,000 cells)
     - 464,830 um2
     - band 3,000 x 250 um = 0.750 mm2, spine 460 x 1,720 um = 0.791 mm2
     - 51%, needing 1.51 mm2 at 52%

The first cut gives a width of 2 x 1,270 + 460 = 3,000 um and a height of 250 + 2 x 845 + 2 x 30 = 2,000 um.
The engine had about 9,000 um2 (1.6%) of content in hand at 53%, which is why utilization is measured before
the clock tree and its repairs, which add 15 to 20% on this kit. The sign-off limits plan 32,000 cells for an
engine and 24,000 for the top, which leaves room for scan, delay cells and repair buffers.

The engine synthesizes to 8,664 cells with 8 forwarding entries and 9,361 with 16, against its estimate of
16,000. The top's first synthesis, with the engines as black boxes, gives 18,162 cells (1,099 of them
buffers) against its estimate of 12,000. The first placed run gives the outline below. It comes before RTL
freeze and rests on the engine's abstract views and on estimated wires, so the figures will move until the
band height is pinned at freeze.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - First placed run, before RTL freeze
   * - die
     - 3,056.16 x 2,037.42 um
   * - band
     - 310.80 um high, over the core's full width of 3,036.00 um
   * - spine
     - 547.68 um wide, from the core's south edge up to the band
   * - engine
     - 1,244.16 x 827.82 um
   * - channels
     - 29.82 um, between the north and south engines and from the die's south edge to the south engines
   * - top utilization
     - 51.5% of band and spine, after scan, placement repair and detailed placement

The RTL was first frozen at commit b130ee0 (engine route 5, top run 14), with the engine at 51.9% and the top at
51.1%. It moved twice since, each time for a failing report: the engine's simulation checks wait for reset
(f2c5ce1, for the top's gate-level runs), and the controls between band and spine are registered at both ends
(cb9ab81 and 7eb61d0, for the top's setup at sign-off). The outlines were then sized to the targets. The engine's
floorplan aims its estimate at 53.25%, which runs about 1% above the placed area, and the top's outline search
takes, for each band height, the narrowest width within 0.3% of 3:2 that keeps the spine at least 555 um wide
and meets the utilization target. The placed designs at freeze give the outline below (engine route 6, top
run 18).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - At RTL freeze
   * - die
     - 3,050.40 x 2,029.86 um (6.192 mm2, goal at most 6.22 mm2), width to height 1.5028
   * - band
     - 310.80 um high
   * - spine
     - 555.36 um wide
   * - engine
     - 1,237.44 x 824.04 um (1.020 mm2, goal at most 1.025 mm2)
   * - channels
     - 29.82 um
   * - engine utilization
     - 52.8% of its core (target 53%)
   * - top utilization
     - 51.8% of band and spine (target 52%)

The west end's revision (see West end) moved the freeze to bb3e971. Its links and the west end's own registers
add about 16,000 um2 to the top's synthesized cells and SRAMs (995,642 um2 against 980,129), and the outline
search takes two more rows of band: a 318.36 um band, a 556.80 um spine and a 3051.84 x 2037.42 um die
(6.218 mm2), with the top placed at 51.70% of band and spine (top run 30). The engine is unchanged.

Band
----

The band holds the four AXI masters next to their north pins and the staging SRAMs in one row at its bottom,
mirrored so that their pins face north into the master logic. From west to east the row holds staging 0, 2, 3
and 1, so that the two inner SRAMs, which serve the southern engines, open into the spine through the gap
between them. The row takes 4 x 702.8 = 2,811 um of the band's width. Staging 0 and 1 are flush with the west
and east core edges, and staging 0 and 2, and staging 3 and 1, stand 12 um apart, which leaves a gap of about
196 um over the spine. The lowest west pins route up beside staging 0, between the core and the die's edge.
Until top run 32 staging 0 stood 30 um off the west edge for them, which narrowed the gap by as much, and the
global route overflowed at the gap's west side. Engine-bound wires cross the SRAM row in the gap and over the
SRAMs on Metal5 and TopMetal1.

The row stands four cell rows (15.12 um) above the north engines' top edge. The links between a north engine
and its channel, which sits above an outer SRAM, can run from the engine's pins up the spine and then under
the row, along the engine's 10.7 um top margin, which its abstract leaves open. The lift makes that passage
25.8 um tall, three whole gcell rows at its entrance by the spine, which is what the global route needs there
with no overflow (runs/top_route.rst). The 12 um halo round the macros keeps cell rows out of it.

The west end (see West end) belongs at the band's west end, above staging 0, and the floorplan check keeps
every register behind a west-edge port within 900 um of its pin. The strip above staging 0 is shared with
channel 0, and the two need about all of it, so global placement must let the density penalty grow slowly
enough for channel 0 to move east along the band. The AHB-Lite slave and the mailboxes then stay in the strip by
themselves. The register file, whose completion FIFO drives the read data, and the rate-control status, which
reads the four channels' slice indexes, follow their inputs toward the spine. Held in a box at the west edge,
about 250 um wide at 70% density, with the rest placed again around it, they meet the bound at detailed
placement, but the strip is then too full for the clock tree's buffers, as it was with the whole west end held,
and the clock-tree stages cannot legalize there. The step is therefore off, and the bound is open
(runs/top_placement.rst).

Spine
-----

The spine holds the context initializer with the (m,n) table, the scheduler and the completion queue at
mid-height, at equal distance from the four engines, and the top's registers of each engine link. The table
is centred in the spine with its pins facing south, its lower edge 20 um above the middle of the engine
column. About 72 link wires of each engine run between the band and the engine (the SE and output links),
288 in all. Even the first cut's 460 um spine gives about 958 vertical tracks a layer at the 0.48 um pitch, so
the links need well under half of one layer.

Between band and spine
----------------------

The channels (masters, staging and the top's end of each engine link) are placed in the band, about a
millimetre from the scheduler, the completion queue and the initializer in the spine, and the west end about
2 mm from them. Every control signal between band and spine leaves a register and is
captured in a register at the far end before any logic or clock-gate enable, so a crossing costs only its
wire. Wide data is not copied again when it comes from a register that holds still for as long as the far
end reads it. The far end then takes it into its own register through at most a small select, and no
clock-gate enable depends on it. The figures are for each of the four channels, except the head, which all
four share, and the west end's links, which are single.

.. list-table::
   :header-rows: 1
   :widths: 20 8 36 36

   * - Signal
     - Bits
     - Sent from
     - Captured in
   * - ``dispatch``
     - 1
     - scheduler, ``dispatch``
     - channel, ``dispatch_q``
   * - ``head``
     - 144
     - scheduler, the queue entry at ``head_ptr``, held until the channel has loaded it
     - channel, the slice parameters, the reader's ``fetch_addr`` and ``words_left`` and the writer's
       ``write_addr``, on the edge that ends ``dispatch_q``
   * - ``open``
     - 1
     - scheduler, ``open``
     - channel, ``open_q``
   * - ``oldest``
     - 1
     - scheduler, ``oldest``
     - channel, ``oldest_q``
   * - ``recorded``
     - 1
     - completion queue, ``recorded``
     - channel, ``recorded_q``
   * - ``engine_idle``
     - 1
     - channel, ``engine_idle``
     - scheduler, ``engine_idle_q``
   * - ``init_request``
     - 1
     - channel, ``init_request``
     - initializer, ``request_q``
   * - ``slice_qp``
     - 6
     - channel, ``slice_qp``, loaded at dispatch
     - initializer, ``qp``, through the grant select when the engine's initialization starts
   * - ``complete``
     - 1
     - channel, ``complete``
     - completion queue, ``complete_q``
   * - ``result``
     - 36
     - channel, slice index, done flags, byte count and the masters' error flags, all held from
       ``complete`` until the channel's next dispatch
     - completion queue, the record's entry, through the engine select
   * - forward link
     - 35
     - west end, ``fwd_*``, loaded from the message hold register
     - spine, ``u_link_spine``, then the queue entry or the table RAM's registers
   * - return link
     - 24
     - spine, ``u_link_spine``
     - west end, ``back_*``, then the core half's acknowledge or the record hold register
   * - record credit
     - 1
     - west end, ``record_credit``
     - spine, ``u_link_spine``
   * - ``overflow_event``
     - 1
     - channel, ``overflow_event``
     - west end, ``overflow_q``
   * - ``slice_index``
     - 8
     - channel, ``slice_index``, loaded at dispatch
     - west end, ``rc_slice_index``, through the engine select when the event is sent

With these registers start_valid follows the dispatch decision by three cycles and a record follows its
slice's completion by three cycles (see Scheduler and completion). Both are small against a slice of
thousands of cycles and its 513-cycle initialization. The engine links are registered at both ends, in the
channel and next to the engine's pins.

Within the west end, the mailbox words are used straight from the hold registers on the other side. A word
is held from a cycle before its request rises until its acknowledge falls, and the crossing is bounded to one
clk_core period, so it has settled long before the synchronized request is seen. A record word is held only
until its acknowledge is seen, since the fab side reads the record only before it acknowledges. The same holds
for the answer bit, which changes only with the acknowledge. The slice index of a rate-control event is read from the
channel's register up to five cycles after its event, and it holds, because a channel loads it only at
dispatch.

Inside an engine
----------------

The context SRAM and the bit buffer lie side by side along the north edge with their pins facing south, the
context SRAM at the far end from the spine beside the coder and the bit buffer at the spine end, since it
drains there. The neighbor line lies along the south edge at the far end, mirrored so that its pins face
north, beside context selection. The logic sits between the two rows, and rows are cut 12 um around every
SRAM. Every engine port is registered inside the engine within about 50 um of its pin.

The pins are on Metal3 on the spine edge, 1.68 um (four tracks) apart, with clk_core at mid-height. North of
the clock come the completion group and the output link, and south of it the slice start, initialization,
the SE link, the reset and the test pins. The 193 pins take about 325 um of the edge. The mirrored copies keep
every pin's height, so all four engines present the same pin order to the spine.

Channels
--------

Both plain channels are 29.82 um wide, under the 30 um limit, and are hard placement blockages, except a
60 um pocket at the southwest corner for the input buffers of clk_core and rst_core_n. The south channel
carries the clk_core trunk from its pin at the southwest corner to the spine's foot.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 46 10 26

   * - Edge
     - Ports
     - Pins
     - Placement
   * - north
     - ``axiN_`` above staging N, in the order AR, R, AW, W, B, 282 for each master
     - 1,128
     - Metal2, 2.4 um apart
   * - west, at the band
     - ``ahb_`` (113), ``irq``, ``clk_fab``, ``rst_fab_n``, ``rc_`` (11), from the top down
     - 127
     - Metal3, 1.68 um apart
   * - south, west corner
     - ``clk_core``, ``rst_core_n``
     - 2
     - 10 and 20 um from the core's west edge
   * - south, at the spine
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (22 each)
     - 46
     - centred on the spine, 2.4 um apart
   * - engine, spine edge
     - every engine port
     - 193
     - Metal3, 1.68 um apart

In the first placed run the edges carry 1,128 pins on the north, 127 on the west and 48 on the south, and
the east edge has none. A master's 282 pins at 2.4 um take 677 um, which fits above its 702.8 um staging
SRAM. The 127 west pins take 213 um, while only about 160 um of the band stands above the staging row, so the
lowest of them lie beside staging 0.

Layers
------

Engines signal-route on Metal2 to Metal5, with Metal1 left to the rails and cell pins. The top signal-routes
from Metal2 up to TopMetal1. TopMetal2 carries only power.

Timing
======

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns. On-chip variation is 5% on cells and nets, early
and late. Scan flops and clock gates are in from the first placement. Setup and hold are checked at the slow
and fast corners in both modes. The two clock domains meet only in the crossing. Its paths are bounded
by set_max_delay to one clk_core period, without hold checks, so that a held word settles before the request
that qualifies it can be seen on the other side. Long paths are fixed in the RTL while this is cheap, until
placed slow-corner timing is within about 5% of the period.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers of the level. What a level keeps inside is
the period less the setup uncertainty and the outside delay. The top's outside delays are the chip's
requirements. The minimum input and output delays are 0 everywhere.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 14 12 16

   * - Level
     - Ports
     - Clock
     - Outside delay
     - Inside
     - Driver, load
   * - top
     - ``axi*``
     - clk_core
     - 3.4 ns
     - 4.82 ns
     - sg13g2_buf_4, 10 fF
   * - top
     - ``rc_*``
     - clk_core
     - 4.2 ns
     - 4.02 ns
     - 20 fF
   * - top
     - ``ahb_*``, ``rst_fab_n``
     - clk_fab
     - 6.7 ns
     - 6.38 ns
     - sg13g2_buf_4, 20 fF
   * - top
     - ``irq``
     - clk_fab
     - 6.7 ns
     - 6.38 ns
     - 20 fF
   * - engine
     - link ports (``start_*``, ``init_*``, ``se_*``, ``out_*``, ``done_*``, ``idle``, ``overflow_event``)
     - clk_core
     - 7.0 ns
     - 1.22 ns
     - sg13g2_buf_4, 12 fF
   * - both
     - ``scan_in``, ``scan_out``
     - the chain's clock
     - half the period
     - 
     - sg13g2_buf_4, 10 fF (top), 12 fF (engine)

rst_fab_n is timed as an AHB input, since its deassertion is synchronous to clk_fab. rst_core_n is
asynchronous and is bounded to one clk_core period with no hold check, both at the top's pin and at the
engines' reset pins. The scan budget follows the mode, so it is 20 ns in shift. test_mode and scan_en are
held constant in each sign-off mode. The flow leaves scan_en free so that shift paths get hold repair, and
gives it 1.0 ns at the top's pin and 3.0 ns at an engine's pin, the difference being the top's tree and wire.

The engine budget comes from the rule that every engine port is registered at both ends. The engine's part of
an input is an input buffer (about 0.15 ns at the slow corner), up to 50 um of wire (under 0.05 ns) and the
scan flop's setup through its mux (about 0.3 ns). Its part of an output is the flop's clock to output (0.35 to
0.45 ns), the wire and an output buffer (about 0.15 ns). Either fits in 1.22 ns with 0.5 to 0.7 ns in hand. The
top's 7.0 ns covers its own clock to output, repeaters over up to 1.3 mm and the skew between the levels. The
load of 12 fF is one sg13g2_buf_4 input (3.6 fF) and 50 um of wire at 0.17 fF/um, since the top puts a repeater
at every engine pin. The engine's timing view carries this budget to the top, which closes the link against
it.

Clock insertion and skew
------------------------

clk_core insertion is at most 5.1 ns from the top's pin to any sink, and skew is within 0.8 ns over all
clk_core sinks of all levels, SRAM clock pins included. The insertion is split as the top at most 2.5 ns to the
engine clock pins, the engine at most 2.3 ns inside, and 0.3 ns kept, which adds up to 5.1 ns. The skew is split
as 0.4 ns inside an engine and 0.4 ns at the top, where the top counts its own sinks and each engine's clock
pin plus the latency of the engine's timing view, and balances its tree to that latency.

The trunk runs on Metal5 and TopMetal1 with a non-default rule, along the south channel to the spine's foot and
up the spine to the tree's root at the middle of the engine column, level with the (m,n) table's pins. From the
root the tree reaches each engine's clock pin, at mid-height of its spine edge, and the band, whose own tree
spans the band's width from the top of the spine. Registers below the band's edge belong to the spine's tree, so
that only the trunk crosses the staging row. A clock gate is placed by its enable logic, and the root of its
gated tree stands beside it, since the gate (sg13g2_slgcp_1, the kit's only size) is too weak to drive the few
hundred microns to the middle of its registers. The tree is built and balanced on estimated wires, and its long
nets extract slower than their estimate, so the route ECO measures the tree again on the extracted wires. It
sizes up or buffers every clock net whose loads see more than 0.18 ns of slew at the slow corner, and puts a
delay cell ahead of each subtree whose earliest sink comes more than 0.7 ns before the latest sink of both
levels. The 0.1 ns left of the limit covers the flat check's extraction of the engines. In the first placed run
the trunk is about 1.5 mm along the channel and 0.85 mm up the spine, with each engine pin about 0.7 mm from the
root, the four equal by symmetry. A rough slow-corner estimate, with a buffer every 500 um of Metal5 at about
0.15 ns a stage, gives about 1.1 ns from the pin to the engine pins, within the top's 2.5 ns. No tree has been
built yet, so this is an estimate only. Since the south channel holds no cells, the trunk either runs unbuffered
on TopMetal1 there or the channel's blockage is lifted for its buffers.

Power grid
==========

An engine's grid is Metal1 rails under the cells and TopMetal1 straps (2.2 um wide at a 75.6 um pitch), joined
by via stacks. The TopMetal1 straps are the engine's supply pins. Over each SRAM a macro grid of Metal5 straps
(3.0 um wide, 20 um pitch for each net) crosses the SRAM's Metal4 supply pins (VDD!, VDDARRAY! and VSS!) and
joins TopMetal1. VDD! and VDDARRAY! both join VDD.

The top's grid is Metal1 rails, TopMetal1 straps at the same width and pitch (sparse, since the top also routes
signals on TopMetal1) and TopMetal2 straps (5.0 um wide at a 40 um pitch), which carry only power and are the
block's supply pins. TopMetal2 joins each engine's TopMetal1 pins by a macro grid, and the top's SRAMs get the
same Metal5 macro grid as the engine's.

Static IR drop may be 3% on each rail. The drops of the two levels add, so the limit is shared as 1.5% in the
engine and 1.5% in the top, which is 16.2 mV at each level at the slow corner's 1.08 V. No drop has been
analysed yet, since there is no power figure.

Scan and clock gating
=====================

The design is fully scanned with sg13g2 scan flops. Chains stay within one clock domain and hold at most about
1,000 flops, which is 40 us of shift at 25 MHz. An engine's four chains hold under 500 flops each. The top has
about 4,600 clk_core flops, so it has five core chains of about 920 flops, and one clk_fab chain.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Chains
     - Clock
     - Path
   * - 4k to 4k + 3
     - clk_core
     - through ``u_engine``\ k, its ``scan_in[3:0]`` and ``scan_out[3:0]`` (k = 0 to 3)
   * - 16 to 20
     - clk_core
     - the top's core registers
   * - 21
     - clk_fab
     - the top's fab registers

Scan ports stand in the RTL at both levels, with outputs tied low until insertion. No chain ends on the first
stage of a synchronizer. Register groups that share an enable are clocked through a clock gate
(sg13g2_slgcp_1, behind the clock-gate wrapper) whose test enable is test_mode. Synchronizers are also behind
a wrapper.

Verification and sign-off
=========================

This specification and a bit-exact reference model come first. The model writes the test cases
(syntax-element streams and expected bytes) into the test cases folder with its generator, and checks the two
bins a word rule on each. The top-level testbench is self-checking and is written from this specification by
someone other than the RTL's author. It has at most twelve runs, under 40 s together, and a watchdog ends
every run.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it covers
   * - ``smoke``
     - every register and unused offset, the interrupt, four engines asking for initialization at once, (m,n)
       table writes during those initializations
   * - ``workload``
     - 16 slices of 8,500 to 10,500 bins (4:2:2, 10-bit, 8x8 transform, no I_PCM) with a responsive AXI
       model. It prints ``FIGURE mbin_per_s`` and ``FIGURE workload_mbin_per_s`` and gives the activity for
       power
   * - ``ipcm``
     - I_PCM macroblocks in 4:2:0 and 4:2:2 at 8, 9 and 10 bits, among coded macroblocks, zero samples for
       emulation prevention, coder restart
   * - ``padding``
     - padding gaps of 0 to 5 bytes, overflow by one byte and far past the region, rate-control events. Then
       18 overflowing slices over all four engines while software pops slowly, so that 13 records wait and
       dispatch stops, with a PUSH answered meanwhile, pops at every offset to a record's arrival, and every
       ``rc_`` event checked
   * - ``contexts``
     - two slices on one engine, the first a single I_16x16 macroblock of exactly 8 context updates, the
       second opening on the same context at another QP, and back-to-back use of one context and of the two
       contexts of one word
   * - ``pictures``
     - a 1080-line picture of 10 slices, the last two long, then a 4:2:2 picture with a new OUT_BASE whose
       slice index restarts while older slices are open, checking grants, AxQOS and completion order. This
       run lowers clk_core to 50 MHz, below clk_fab
   * - ``errors``
     - four aborted slices first, one on each engine (read errors on a later beat, the first beat, inside
       I_PCM samples and the last beat), a zero-length PUSH, streams cut inside a residual, inside I_PCM
       samples and at a macroblock boundary, a write error, words past the last macroblock, then good slices on
       every engine. Two more slices cut 10-bit and 9-bit I_PCM samples off a byte boundary, by SE_WORDS and by
       a read error
   * - ``backpressure``
     - the field case with READY stalls on 30% of cycles, gaps in R on 40% and B delayed by 60 cycles
   * - ``core_reset``
     - rst_core_n in mid-traffic, core-bound accesses during it, a PUSH in the first clk_fab cycle after it,
       STATUS reads whose data phases end on the first three clk_fab edges after the assertion, and the reset
       at every cycle offset of a PUSH, of a table write and of a completion record. A table
       word that got ERROR is written again, and a slice that opens on it is coded after each reset
   * - ``fab_reset``
     - rst_fab_n in mid-traffic, a register write in the first cycle after it, and the reset at every clk_core
       cycle of a PUSH, held and on the link, and of a completion record. After each reset across a PUSH a
       table write comes in the first cycle and a PUSH right behind it
   * - ``queue``
     - a full descriptor queue answering ERROR after the core side's refusal, with the registers kept and
       the same PUSH queued later, younger slices finishing first until dispatch stops at the 8-entry window,
       sequence wrap
   * - ``field``
     - field pictures in 4:2:2 10-bit and 4:2:0 8-bit with the 8x8 transform

Every run fails if ``ahb_hrdata`` changes more than 1 ns after a clk_fab rising edge while rst_fab_n is high.
Every run checks the bytes in memory against the model, except in the region of a slice with a B error, where it
checks the record's flags and that no write falls outside the region. It also checks the AXI protocol of all
four masters (constants, alignment, burst length and 4 KB, address and data held while waiting, no VALID or
READY in reset or in the first two edges after it), AxQOS, the dispatch window and the completion records. The
bench takes a slice as ended at its ports, once its writes are answered and no read is outstanding. It can
therefore report false errors when a slice whose region has filled goes on reading after its last B response
(reads that belong to no slice) or goes on coding while a younger slice is open (AxQOS expected high too
early). The AxQOS figures that the interface document counts from the last bin are not checked. The sustained
figure is measured without R gaps. Gaps are injected in ``backpressure``, which checks function only.
Both kits' memory models run the same bench, which must give byte-identical streams and identical per-slice
cycle counts.

Sign-off is the installed ``signoff`` command, configured for each level: ``cabac_engine``,
``margam_cabac`` and ``margam_cabac_sky130`` (function and size only). The locked limits are copied unchanged.
It checks the bench on RTL and netlists, coverage and mutants, equivalence, clock-domain crossings, timing in
every mode at the slow and fast corners with extracted parasitics, port budgets, electrical rules, placement,
routing, the power grid and static IR drop, and DRC and LVS. Our own scripts cover the rest: a scan shift
simulation through every chain, a four-state Icarus run in which no control output is unknown after reset,
flat timing across the hierarchy, clock insertion and skew, utilization and channel widths, the IR split, the
sky130 reference timing at 85 MHz with no unmapped memory or clock instance, and identical streams and cycle
counts on both kits. The design is signed off when one full rebuild gives SIGNOFF PASS at every level and
these scripts pass.
