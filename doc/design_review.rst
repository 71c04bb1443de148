=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and
the plan. They worked concrete cases through it and reported only faults they could show. A second review of
the top's ordering, crossing and AXI rules followed. Every finding was fixed, and the specification holds
each fix.

.. list-table::
   :header-rows: 1
   :widths: 34 9 31 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Exact slice size was unreachable with cabac_zero_word alone. Each word is 00 00 03 in the byte stream,
       so a 998-byte slice in a 1000-byte region ended at 998 or 1001, and the packer never emitted the final
       03.
     - serious
     - Pad with gap div 3 cabac_zero_words, then gap mod 3 trailing_zero_8bits bytes. The final 03 is part of
       each word.
     - model cases and bench run ``padding`` with gaps of 0 to 5 bytes, checking length and bytes
   * - The forwarding window carried a stale entry into the next slice. A slice that ends in an I_16x16
       macroblock with exactly 8 context updates left context 3 in the window, and the next slice's first
       mb_type bin used the old adapted state.
     - serious
     - Clear the window when initialization starts. The first read of a slice waits for the last
       initialization write.
     - bench run ``contexts``, two slices on one engine, the first ending in that macroblock
   * - Same-word read and write in one cycle on the two-port context SRAM, which has no conflict handling.
       With matching by ctxIdx, reading context 69 while context 68 was written used an undefined word on
       silicon, and both kits' models hid it.
     - serious
     - Match by word address and serve such a read from the window or the write. Both wrappers assert that
       the ports never address one word on one edge.
     - wrapper assertion in every run, with ``workload`` and the intra-mode-heavy ``contexts``
   * - The oldest open slice was taken as the lowest slice index, which restarts each picture. With slices 8
       and 9 of one picture and 0 and 1 of the next open together, slice 0 of the new picture got the
       initializer, AxQOS and the first completion.
     - serious
     - Age is a dispatch sequence number compared modulo its width. The index serves only the address, and
       completions are reported in sequence order.
     - bench run ``pictures``, two pictures back to back with a long last slice, checking grants, AxQOS and
       completion order
   * - Resets were seen late across the domain boundary. A resynchronized rst_fab_n lost a transfer in the
       first cycle after reset and answered it OKAY, the fab side answered OKAY for up to 40 ns while the
       core was in reset, and a half-synchronized record could be taken torn.
     - serious
     - rst_fab_n is used directly, since HRESETn deasserts synchronously. The core reset is captured
       asynchronously on the fab side. Mailbox hold registers have no reset, and either reset clears both
       halves of each handshake.
     - bench runs ``core_reset`` and ``fab_reset``, an access in the first cycle after each reset and each
       reset at every cycle offset of a mailbox transfer
   * - A stream that never ends hung all four engines. A zero length, a stream one word short or an R error
       left an engine waiting for end_of_slice, and in-order completion then stopped the others.
     - serious
     - End the slice when the stream runs out or an R or B error arrives (terminate, flush, pad, flag in the
       record). A zero length is refused with an AHB ERROR.
     - bench run ``errors``, each case followed by good slices on every engine, under the watchdog
   * - The west-edge pins did not fit. A 70 um arm of the top on the west edge had to carry about 152 pins
       against 145 to 166 slots, and about 190 nets against 195 tracks.
     - serious
     - The top became a band along the north edge with a spine. The band's west end carries the AHB slave,
       registers and west pins on 250 um of edge.
     - top floorplan with its pins placed, then the global-route congestion map over the band's west end,
       open until the AHB logic is fenced there
   * - The SRAM data and mask inputs need about 1.05 ns of hold at the slow corner, not 0.85 ns. Clocking the
       SRAMs early would use up the skew limit. The quoted clock-to-DOUT figures are table minimums.
     - minor
     - No early SRAM clock. One or two delay cells on each driven SRAM input, counted in the area.
     - placed hold report at the SRAM pins at both corners, and the skew script
   * - The engine outline had almost no area margin at 53%, while the clock tree and repairs add 15 to 20%
       on this kit.
     - minor
     - Utilization is measured on the placed design at RTL freeze, before the clock tree. The first synthesis
       replaces the estimate.
     - first synthesis with scan and clock gates, and the utilization check in CI
   * - Staging fill had no margin at 472 Mbin/s. R every other cycle fills one word a cycle, the peak demand
       at one bin a word, so one R gap was a stall, and I_PCM words carry no bins.
     - minor
     - The word format gives at least two bins a word over any 16 words of a coded macroblock. I_PCM stays out
       of the sustained run.
     - the model's check on every case, bench run ``workload`` for the rate, and ``backpressure`` with R gaps
       on 40% of cycles for function
   * - In-order completion could deadlock. While slice 0 runs long, the other three engines finish younger
       slices and take new ones, their records fill the completion queue, and slice 0 then has no entry, so
       nothing can leave. Any finite depth fails, since dispatch runs ahead, and a 4-bit sequence number
       compared wrongly once more than 8 slices were in flight.
     - serious
     - Reserve a completion entry at dispatch. Dispatch only while the new sequence number is less than 8
       ahead of the oldest unreported slice, with 8 entries and 16 sequence values.
     - bench run ``queue``
   * - OUT_BASE and SLICE_SIZE were read from the registers while a slice ran. Software that wrote OUT_BASE
       for the next picture, or a fab reset that cleared it, sent the rest of an open slice's bursts to the
       new base.
     - serious
     - Copy both into each descriptor at PUSH, with the picture parameters, and use only that copy.
     - bench runs ``pictures`` (OUT_BASE changed between pictures) and ``fab_reset``
   * - Asynchronously asserted reset flags were sampled as data by running logic in the other domain. A reset
       that fell near a clock edge could leave a flop metastable, or let the two halves of one handshake see
       the reset on different edges.
     - serious
     - Capture each reset asynchronously, but let the other domain's running logic see only a two-flop
       synchronized copy, which clears that domain's half of each handshake on a clock edge. Core-bound AHB
       accesses are held until the core acknowledges or the copy shows the core in reset.
     - bench runs ``core_reset`` and ``fab_reset``, each reset at every cycle offset of a mailbox transfer,
       and the crossings check
   * - AxQOS could change while an address waited for READY, which the AXI protocol forbids. It did so when
       an older slice completed and the waiting address's engine became the oldest.
     - serious
     - Sample AxQOS when the address is issued and hold it until READY.
     - the bench's AXI protocol check in every run, and ``pictures``
   * - A slice could complete before its write responses and outstanding read beats had arrived, so software
       could read a region not yet written, and late beats could land in the next slice's staging.
     - serious
     - Keep the slice open, and its engine unassigned, until every B response and read beat is in. Late errors
       go into the record.
     - bench runs ``errors`` (B error) and ``backpressure`` (delayed B)

West end revision
-----------------

After release 1.0 the west end became one unit holding everything on clk_fab and both halves of each mailbox,
joined to the spine by two clk_core word links (the specification, West end). The plan's revision was reviewed
by a reviewer who had no part in it, from the requirements, the plan and the top as built, and the revised
specification was then reviewed again, from the requirements and the specification alone. The second review's
findings follow the first's.

.. list-table::
   :header-rows: 1
   :widths: 34 9 31 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The west end could not tell the AHB master what the spine decided. With four descriptors queued, a PUSH
       acknowledged at the west end was refused by the spine's full queue, and software waited for a record
       that never came. A table write acknowledged while rst_core_n dropped its word in flight ended OKAY but
       was never written.
     - serious
     - The spine answers each message (queued, refused or written), and the AHB transfer ends only on that
       answer.
     - bench runs ``queue`` (PUSH into a full queue, then the registers read back and the slot pushed again)
       and ``core_reset`` (a core reset at every core cycle of a PUSH and of a table write, every word that got
       ERROR written again, then a slice coded from the changed word and checked against the model)
   * - Records blocked the return link. With software popping slowly, the record path filled, and an
       overflow event waited behind records, so a second overflow of one engine was lost. Answers on the same
       link would have waited behind a record that only a COMP_POP could free, while the PUSH held the bus.
     - serious
     - Answers and records have their own credits. Rate-control events come from the channels over their own
       registered path. A record is sent only when the west end has room for all of it.
     - bench run ``padding``, 18 overflowing slices on all four engines with no pop until 13 have completed,
       one ``rc_`` event for each, their spread in time, and a PUSH that ends OKAY meanwhile
   * - A fab reset during a long hold acknowledged the wrong PUSH. D1 held, rst_fab_n for three cycles, PUSH
       D2 in the first cycle after reloaded the hold register, the link carried a mix of D1 and D2, and the
       late acknowledge ended D2 with OKAY.
     - serious
     - The receiver that sees the peer's reset while it holds a message settles again without acknowledging.
       The west end starts a message only with credit for all its words and sends them on consecutive
       cycles. The fab sender waits four clk_fab cycles after its reset.
     - bench run ``fab_reset``, rst_fab_n at every core cycle of a PUSH, held and on the link, then a table
       write in the first cycle after and a PUSH of another slot, each ending OKAY with its own content
   * - The links did not fit the area as first written. Two links registered at both ends with a band stage
       needed about 8,400 um2, and with assembly registers about 19,000 um2, against some 3,800 um2 left
       under 52%.
     - serious
     - No band stage, no assembly registers (words go straight into the queue entries and the record hold
       register, and the output address takes its operands from the words as they pass), and the links'
       flops counted in the outline.
     - top floorplan and placed utilization against 52% and the die goal (runs/top_placement.rst); the whole
       run of release 1.1, 51.67% placed and a 6.218 mm2 die (runs/release.rst)
   * - A registered ready lost records. The west end's receiver dropped ready, the spine saw it two or three
       cycles late and had already sent the next record's words.
     - serious
     - Credits only, with receive registers that hold every word the credits allow.
     - bench run ``padding``, the backed-up records popped one clk_fab cycle further apart each time
   * - A table write is 41 bits, so it takes two words, and the link must tell message kinds apart. The
       resend of a record after a fab reset now happens at the west end, and the specification had to say
       which end keeps a record.
     - minor
     - Word-type and first-word bits. The completion queue frees an entry when the record's last word leaves,
       and the west end keeps the record from then on.
     - bench run ``fab_reset``, rst_fab_n at every core cycle of a record's journey, no record lost after it
       reached the west end and none taken twice
   * - A message cut short by a fab reset got no answer, so the credit never came back and the next PUSH hung.
       Its late answer, had it come, could have acknowledged the next PUSH.
     - serious
     - The sender has the credit back when it stops before the last word. An answer to a message dropped
       after its last word is swallowed.
     - bench run ``fab_reset``, the PUSH sweep over the link phase, each followed by further PUSHes
   * - The credit return and the resend after a fab reset were not exclusive, so a record could be lost and
       the next one delivered twice.
     - serious
     - One rule, as the core half sees it: an acknowledge seen first, or with the reset, delivers the record
       and returns the credit. Otherwise the record is sent again and the credit kept.
     - bench run ``fab_reset``, the record sweep
   * - An acknowledge left high from before a short core reset could end a new handshake at once, and with a
       counted credit give the spine two.
     - serious
     - A sender loads only on a low acknowledge, and the spine's record credit is a flag.
     - bench run ``core_reset``, rst_core_n at every core cycle of a record's journey
   * - A core reset is brief and leaves only STATUS.core_in_reset, which software can miss, and the sequence
       numbers then restart.
     - serious
     - None in the block. rst_core_n comes from the chip's reset controller, which software drives, so
       software knows of every core reset (the integration notes, Resets).
     - not covered by a test
   * - The answer bit could be read after a core reset cleared it, ending a refused PUSH with OKAY.
     - minor
     - The answer bit has no reset, as the hold registers.
     - not covered by a test, since the bench does not reset the core during a refusal
   * - The record hold register is written again while its acknowledge is still high, against the rule that
       a word is held until its acknowledge falls.
     - minor
     - The rule for records is stated as held until the acknowledge is seen, since the fab side reads the
       record only before it acknowledges.
     - the crossings check of the top's sign-off
   * - The settle margin after a core reset at 118 and 75 MHz is about 6 ns, and the specification's
       derivation left out a register and a metastable edge.
     - minor
     - None. The receiver first acts on its synchronized request ten core cycles after its reset ends
       (84.7 ns), and a stale request has left its synchronizer by 78.7 ns.
     - bench run ``core_reset``, each reset at every cycle offset of a mailbox transfer
   * - The latency figures did not add up and ignored an answer meeting a record.
     - minor
     - The table gives measured minimums, with one cycle more on such a meeting.
     - every bench run holds each OKAY to the least wait states, and ``queue`` each refusal
   * - At 50 MHz STATUS.core_in_reset clears before the core leaves reset.
     - minor
     - None. A PUSH accepted then is held with wait states until the core side, out of reset and settled,
       answers, so nothing is lost.
     - bench run ``pictures`` at a 50 MHz core clock
   * - A core reset just after the edge that writes the (m,n) table could move the RAM's address within its
       hold time and write another word.
     - minor
     - The table RAM's address register has no reset.
     - not covered by a test, since the models have no hold check
