# margam-cabac

margam-cabac is the slice-parallel CABAC entropy coder of an AVC-Intra class 100/200 encoder. Four engines each
code one slice at a time at one bin a cycle, so the block codes four bins a cycle, 472 Mbin/s at 118 MHz. Each
engine binarizes a slice's syntax elements, selects contexts from its left and top neighbors, codes the bins,
packs bytes with emulation prevention and pads the slice to its exact size; the top fetches and writes the slices
through four AXI4 masters and takes descriptors over AHB-Lite. This repository ports the block from sky130 to IHP
SG13G2 at 118 MHz, as a hardened engine partition (`cabac_engine`) placed four times around the top's spine
(`margam_cabac`), with 17 SRAMs. The sky130 kit stays as a synthesized reference (`margam_cabac_sky130`).

<img src="runs/images/top_ad266e5.png" width="400" alt="margam_cabac, whole run on ad266e5">

The top of the whole run on ad266e5 (TopMetal2 hidden): the band with the four AXI masters and the staging SRAMs
along the north edge, the four engines 2x2, and the spine between them with the (m,n) table at mid-height. The
west end, which holds all of clk_fab, sits at the band's west end beside its pins.

**Status: every part of `make signoff` passes on the layout of ad266e5 except the top's clocks check, which failed only on its stale pending row; the top's sign-off with that row gone (4d15442) had passed every check it had finished, clocks included, when this was written.** The layout with the antenna diodes behind every engine and SRAM pin (since 0919281)
had missed the top's clock slew and the flat clock skew in the whole run on 6e47cee. The route ECO now measures
the clock tree on the extracted wires, sizes up or buffers clock nets with too much slew, and delays early
subtrees until every sink of both levels lies within 0.7 ns of the latest (runs/clock_misses.rst). The whole
run on ad266e5 (`make signoff` in a clone whose build came from this machine's cache, every stage's inputs
equal to ad266e5's) passed 17 of its 18 parts: the engine's sign-off gave SIGNOFF PASS with 30 checks, and the
top's sign-off passed 30 checks and failed only its clocks check, on the stale pending row of the clock slew
(nothing failed under it). With the pending list emptied (4d15442, no input of the build changed), the top's
sign-off ran again on the same build; its DRC and mutants had not ended when this was written. The flat clock skew is 0.686 ns and the top's
clock slew at the typical corner 127.11 ps. Release 1.2 (commit 215877a, below) remains the last release.

## Targets and results

Every figure comes from the whole run on ad266e5 ("run"), the top's sign-off in that run ("top")
and the engine's release bars at bde97a1 ("bars"), whose engine database the run rebuilt unchanged
(runs/clock_misses.rst).

| Target | Limit | Result |
|---|---|---|
| clk_core setup, engine, slow corner | 8.47 ns, slack >= 0 | +0.082 ns (bars) |
| hold, engine, fast corner | slack >= 0 | +0.049 ns (bars) |
| clk_core setup, top, slow corner | slack >= 0 | +0.310 ns (top) |
| hold, top, fast corner | slack >= 0 | +0.062 ns (top) |
| flat timing, both levels, every mode and corner | slack >= 0 | setup +0.181 ns (slow), hold +0.019 ns (fast) (run) |
| clk_core insertion, through the hierarchy | 5.1 ns | 4.559 ns (flat check, run) |
| clk_core skew, all sinks of both levels | 0.8 ns | 0.686 ns (flat check, run, 12,247 registers and SRAM clock pins) |
| engine clock skew | within the 0.8 ns | 0.299 ns (bars) |
| clock slew, typical corner | 150 ps | engine 76.9 ps (bars), top 127.11 ps (top) |
| utilization, engine at freeze | 53% | 52.78% placed (run) |
| utilization, top at freeze | 52% | 51.77% placed (run) |
| die area goals | engine 1.025 mm2, top 6.22 mm2 | engine 1.020 mm2, top 6.220 mm2 (bars, top; goals pass) |
| plain channels | 30 um | 29.82 um (run) |
| registers behind west-edge ports (floorplan) | within 900 um of the pin | 668 um at most, 92 ports (run) |
| static IR drop, engine share | 1.5% | 0.102% VDD, 0.066% VSS (bars) |
| static IR drop, top share | 1.5% | 0.250% VDD, 0.185% VSS (top) |
| DRC and LVS, both levels | clean | clean (the top on the kit's full deck, 862 rules; the engine's bars without the kit's extra rules, which the tool leaves out of a release over 10,000 cells, and the run's engine sign-off with them) |
| electrical limits, top | none over | none over at any corner (worst capacitance 274.3 fF against 300) (top) |
| power, engine, workload | | 12.17 mW (bars) |
| power, top, workload | | 72.12 mW (top: 49.25 mW in the engines and SRAMs, 11.22 mW in the top's clock network, 0.009 mW leakage) |
| throughput, all four engines coding | 472 Mbin/s | 472.17 Mbin/s (bars); the measurement takes the least output latency, so it never overstates |
| throughput, whole workload | 300 Mbin/s | 434.52 Mbin/s (bars) |
| cells, engine (estimate 16,000) | at most 48,000 synthesized | 9,435 with FWD_DEPTH 16 (bars) |
| cells, top (estimate 12,000) | at most 36,000 synthesized | 19,735 (top) |
| scan chains, top | about 1,000 flops | 949 to 952 flops (5 clk_core chains), 509 (clk_fab), shift simulation passes on all 22 chains (run) |
| bench on both kits' memory models | identical streams and cycles | identical, 12 runs (run) |
| sky130 reference at 85 MHz, ss 1.60 V 100 C | slack >= 0, all mapped | +4.475 ns clk_core, +1.071 ns clk_fab, all mapped (run) |
| coverage, engine | 90% lines and branches | 99.41%, 98.76% (bars) |
| coverage, top | 90% lines and branches | 99.61%, 99.03% (top) |
| mutants, engine | 85% of 30, 70% of 20 in control | 96.7%, 85% (bars) |
| mutants, top | 85% of 30, 70% of 20 in control | 93.3%, 90% (top) |
| mutants, sky130 reference | 85% of 30, 70% of 20 in control | 90%, 90% (run) |

## What is closed and what is open

Closed: the specification and review table (`doc/`), the bit-exact reference model and its cases, the RTL of
both levels with all 17 SRAMs at size, the self-checking bench (all twelve runs pass on both kits' memory models),
both levels from synthesis to GDS and views with their sign-off, the sky130 reference synthesis and its timing
check, the hand-off scripts (`make handoff`: GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per
mode and a manifest), the integration notes, and the project's own checks (four-state run, kit comparison, flat
timing, clock skew, scan shift, floorplan targets, the stricter antenna deck), each seen to fail once on a bad
input.

Since release 1.0 these have been closed in the design and the flow:

- The west end is one unit that holds all of clk_fab and both halves of each mailbox, joined to the spine by
  two clk_core word links (doc/specification.rst, West end; reviewed in doc/design_review.rst, rows 11 to 16
  and the findings after them). Its registers lie within 685 um of their west-edge pins, against 2,072 um in
  release 1.0 (runs/top_placement.rst, runs/release.rst).
- The top's global placement reaches its overflow target without falling back to a snapshot, and detailed
  placement's largest move is 72 um (runs/top_placement.rst, runs/top_route.rst).
- The global route runs on the exact capacity, with no region wrapped, and ends with no overflow
  (runs/top_route.rst).
- Route repair takes out hold buffers before its incremental global route, and the open-net stage and the route
  ECO hold the nets that they do not change (runs/top_detail_route.rst).
- Since release 1.1, the I_PCM cut and the STATUS read fault are mended, and the top's clock tree meets the
  skew and slew limits on that RTL (runs/top_route.rst).
- Since release 1.2, the top's views stage writes the fast view's least clk_core clock-tree path with the
  engine's own tree (1.509 ns, was 0.90) and gives the top's abstract the antenna figures of every signal pin
  (e6f2828, b31feb0; figures from those views stages on release 1.2's database).
- Since release 1.2, the gates behind every engine and SRAM pin are guarded from the lowest metal: each engine
  input has a diode beside its pin and beside each gate on its net, and each SRAM input has one beside it
  unless its driver stands within 25 um (at the top; the engine gives each SRAM input one). The engine's
  abstract carries its pins' antenna figures, and `make signoff` runs the kit's antenna deck made stricter on
  both levels' streams (`scripts/antenna_strict.py`), which fails on release 1.2's top stream
  (runs/antenna.rst).
- Since release 1.2, the route ECO measures the clock tree on the extracted wires. Clock nets whose loads see
  more than 0.18 ns of slew at the slow corner are sized up or buffered, early subtrees get a delay cell until
  every sink of both levels lies within 0.7 ns of the latest, and hold endpoints are taken again after each
  round of buffers. On the layout with the antenna diodes this took the top's clock slew from 181.37 to
  127.11 ps and the flat skew from 0.830 to 0.686 ns (runs/clock_misses.rst).

Open:

- No release has been made from the signed-off layout. The top's release bars were not run on it, and the
  integration notes and the hand-off manifest keep release 1.2's figures.
- The block has no fill, and no layer but GatPoly and TopMetal2 reaches the kit's minimum density (Metal2 at
  15.8% against 35% in the top's stream of release 1.0; the streams of releases 1.1 and 1.2 were not run through
  the density deck). Sign-off does not check density. The chip's fill must cover the block (doc/integration.rst,
  Fill).
- The shared repair stages (after the clock tree, hold and route repair) do not move cells that a repair left
  off the rows before they legalize; only the top's own stages do.
- The bench takes a slice as ended at its ports, so it can report false errors when a slice's region fills
  while the slice still reads, or still codes with a younger slice open. The AxQOS figures that the interface
  counts from a slice's last bin (interface, AXI behaviour) are not checked by any run (specification,
  Verification and sign-off).
- The top's global route reaches no overflow only after 99 of its 100 extra iterations, so a change to the
  top's placement or tree brings back overflow at the band's west end, above staging SRAM 0 or at the passage
  under the staging row. Repeaters and larger drivers in the tree stage (14c0943) did so, with overflow 2 and,
  without the trunk's rule on the band, 17, which is why the clock repairs run in the route ECO
  (runs/clock_misses.rst, runs/antenna.rst, runs/top_route.rst).
- The flat check reads hold about 35 ps below the flow's own sessions on paths whose launch and capture
  clocks part early in the tree, and the engine's view about 60 ps above its netlist. The route ECO's hold
  margins (0.11 ns at the engines' boundary, 0.1 ns behind input ports, 0.06 ns elsewhere) cover both on this
  layout, where the flat check leaves +0.019 ns; the cause of the 35 ps was not traced.
- Sign-off's antenna check reads the engines and SRAMs as abstracts, and the antenna deck of its DRC takes a
  gate as protected once any diode or driver joins its net, even through a higher metal, so neither sees a
  fault behind a macro pin. Both pass on the streams of the whole run on ad266e5, so no pending row can stand
  for them. Our own `make check-antenna-engine check-antenna-top` (the stricter deck on each stream) stands in.

## Release 1.2

Release 1.2 is commit 215877a. Its build is the
whole run on dec2f36 (`make signoff` in the build that began empty at b52597f, every stage's inputs equal to dec2f36's), on which the release bars passed at both levels
(runs/release.rst, Release 1.2). The commits between dec2f36 and the release renew the top's record figures,
empty the pending list and write the records and documents, and change no input of the build. It contains the
same parts as release 1.1, and `make views` or `make signoff` writes the hand-off views to `build/handoff`. To
rebuild release 1.2, check out the release commit in a clean clone and run `make signoff` with an empty `build/`.
Done on 9109d0a, whose build inputs equal the release's, this gave byte-identical databases from detailed
routing to the final stage and streams that differ only in their dates (runs/release.rst).

What the chip sees differently from release 1.1:

| Item | Release 1.1 | Release 1.2 |
|---|---|---|
| outline | 3,051.84 x 2,037.42 um | 3,052.80 x 2,037.42 um; the engine 1,237.92 x 824.04 um (was 1,237.44) |
| pins | as placed in release 1.1 | the same ports and edges, at new positions (doc/integration.rst, pin map) |
| I_PCM samples of 9 to 11 bits cut by SE_WORDS, an R error or an abort | the bits after the last whole byte lost | kept, followed by the restarted coder's flush |
| STATUS.core_in_reset | 1 from the assertion of `rst_core_n`, at any point of the clk_fab cycle | rises on the second or third clk_fab edge after the assertion, from the synchronized copy |
| clk_core mean arrival at the port registers, slow corner | 3.876 ns | 3.819 ns |

Known limitations of 1.2:

- No fill, and the kit's density deck was not run on release 1.2's streams (see above).
- Release 1.2's top stream breaks the antenna rule on one net, `u_engine0/se_data[19]`, at 422 against 200
  from Metal4 up by the kit's antenna deck made stricter. Sign-off does not see it (runs/antenna.rst). The
  flow places the diodes that mend it since 0919281.
- The LEF abstracts of release 1.2 carry no antenna figures, so with them the chip must place antenna diodes
  at the block's pins. Since b31feb0 the top's abstract gives each signal pin its gate, diffusion and metal
  areas, and since 0919281 the engine's does too (integration notes, Routing over the block).
- The top's Liberty view at the fast corner, as released, gives a rising clk_core clock-tree path of 0.90 ns
  at the least, which leaves out the 0.608 ns of ``u_engine2``'s own tree. The views stage writes the whole
  latency since e6f2828 (1.509 ns), so `make views` on release 1.2's database now gives the right figure
  (integration notes, Clocks).
- A core reset that lands within an SRAM input's hold window could corrupt a write to any SRAM. Only the (m,n)
  table's address register has no reset, to avoid that case for the table.
- After a short core reset, the mailboxes' settle window at 118 and 75 MHz leaves about 6 ns of margin.
- The bench has no case for the answer bit's behaviour without reset, and checks the rate-control latency as a
  spread against the slice region's last beat, not as an absolute count.
- At the fast corner, hold at the engines' boundary pins reads worse in flat timing than in the top's timing on
  the engine's Liberty view; the route ECO keeps 65 ps of hold at those pins to cover it, and flat timing passes
  with +0.025 ns.
- Bench survivors of the mutant draws are listed with their reasons in runs/mutants.rst.

## Release 1.1

Release 1.1 is commit 0daaf29. Its build is the whole run on 13527a1 (`make signoff` from an empty
build on a clean clone), whose RTL, flow and configuration the release commit shares. The two commits between them renew the
top's record figures and empty the pending list, and change no input of the build. The release bars
(`signoff run --release`) passed on that build at both levels (runs/release.rst, Release 1.1). It contains the
same parts as release 1.0, and `make views` or `make signoff` writes the same hand-off views to
`build/handoff`. The manifest names the run that built the views when `HANDOFF_ENGINE_RUN` and
`HANDOFF_TOP_RUN` are given, and otherwise the build's own commit. To rebuild release 1.1, check out 0daaf29
in a clean clone and run `make signoff` with an empty `build/`; the whole run took 2 h 22 min on 15 cores.

What the chip sees differently from release 1.0:

| Item | Release 1.0 | Release 1.1 |
|---|---|---|
| outline | 3,050.40 x 2,029.86 um | 3,051.84 x 2,037.42 um (engines and their placement unchanged) |
| west-edge pins | AHB-Lite, irq, rate control, clk_fab, rst_fab_n on the band's west end | the same ports and edge, at new positions (doc/integration.rst, pin map) |
| north-edge and scan pins | as placed in release 1.0 | at new positions along the same edges |
| clk_core frequency | 118 MHz | 50 to 118 MHz, so below clk_fab too |
| PUSH, core side's handling before the answer | at least 2 + b clk_core cycles (b: bits of slice_index up to the highest set bit) | at least 12 + b, or 11 for a queue-full refusal |
| MN_TABLE write, core side's handling | at least 2 clk_core cycles | at least 9 |
| completion record, from the completion queue to the record request | 2 clk_core cycles | 6 |
| `rc_valid` after the top samples the engine's overflow event | one to four clk_core cycles | two to five, and records never delay it |
| an MN_TABLE write in the first clk_fab cycle after rst_fab_n | held until the core side acknowledges | held for at least four clk_fab cycles first |
| a record whose acknowledge met rst_fab_n | sent again unless the fab side had taken it | sent again unless the core side had seen the acknowledge; one taken just before the reset can reach the emptied FIFO once more, with the same seq |

The responses of every register access, the register map, clk_fab and the port budgets are those of release
1.0 (doc/interface.rst). The latency figures are minimums and are derived in
doc/specification.rst, West end, Latency.

Known limitations of 1.1:

- A stream cut inside I_PCM samples of 9 to 11 bits (by SE_WORDS, an R error or an abort) loses the sample bits
  after the last whole byte before the restarted coder's flush. The byte count is right, the bytes are not.
- STATUS.core_in_reset can change `ahb_hrdata` at any point of the clk_fab cycle when `rst_core_n` asserts
  during a STATUS read, so the master's read-data register can go metastable.
- Both are mended in release 1.2.
- No fill, and the kit's density deck was not run on release 1.1's streams (see above).
- The LEF abstracts carry no antenna figures, so the chip must place antenna diodes at the block's pins as the
  integration notes describe.
- A core reset that lands within an SRAM input's hold window could corrupt a write to any SRAM. Only the (m,n)
  table's address register has no reset, to avoid that case for the table.
- After a short core reset, the mailboxes' settle window at 118 and 75 MHz leaves about 6 ns of margin.
- The bench has no case for the answer bit's behaviour without reset, and checks the rate-control latency as a
  spread against the slice region's last beat, not as an absolute count.
- The route ECO of release 1.1 holds the clock trunk through its antenna rounds with a loop of its own, apart
  from the one that route repair and the open-net stage share. After the release it uses the shared one, and
  on the release build's ECO input its first pass then writes a byte-identical database
  (runs/top_detail_route.rst); its second pass was not run again.
- At the fast corner, hold at the engines' 748 boundary pins reads up to 61 ps worse (14 ps on average) in
  flat timing than in the top's timing on the engine's Liberty view (whole run on 13527a1). The route ECO keeps
  65 ps of hold at those pins to cover it, and flat timing passes with +0.019 ns.
- Bench survivors of the mutant draws are listed with their reasons in runs/mutants.rst.

## Release 1.0

Release 1.0 is commit 0a4fb21, and all of its figures come from one `make signoff` run on it (runs/release.rst).
It contains the RTL of both levels with the SRAM wrappers of both kits, the reference model and its cases, the
testbench, the constraints of both modes, the flow of both levels from synthesis through the routed ECO to GDS,
the sign-off configurations, the specification, interface and integration notes, and the scripts that build
the hand-off views. `make views` or `make signoff` writes them to `build/handoff`: for each level the GDS, the
LEF abstract, Liberty at the slow, typical and fast corners, the netlist with and without supply pins, SPEF at
each corner, the SDC of each mode and a manifest with the checksums, commit and run of every file. No view is
committed. To rebuild release 1.0, check out 0a4fb21 in a clean clone and run `make signoff` (or `make views`
for the views alone) with an empty `build/`.

Known limitations of 1.0:

- The block was not signed off. At 1.0 two items were pending: the west-edge bound, closed in release 1.1, and
  the sky130 reference's mutant bar, which the bench passes since 9c2d80c.
- No fill (see above).
- The LEF abstracts carry no antenna figures, so the chip must place antenna diodes at the block's pins as
  the integration notes describe.
- Hold at the engines' outputs reads 17 ps worse on average, and up to 61 ps worse, in flat timing than in the
  top's timing on the engine's Liberty view (release 1.0). Flat timing still passes with +0.014 ns.
- The top's global routing runs on capacity adjustments that wrap on edges without capacity (see above; the
  flow no longer does).
- Bench survivors of the mutant draws are listed with their reasons in runs/mutants.rst.

## Using the repository

The project needs the installed `signoff` command (the sign-off tool), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 and
sky130 kits under `$PDK_ROOT`.

The test command, which CI runs on every landing (`.ci/run` installs what it uses and calls it):

    make ci

It runs the model's tests, lints the RTL against the kit's models, checks the committed cases against their
generator, runs `signoff run --only lock,design,bench,mutants,coverage` on the top (coverage since RTL freeze) and
`--only lock,design,bench` on the sky130 reference, takes the engine through synthesis and placement with its
floorplan check (and that check's failure on a perturbed copy), synthesizes the top on the placed engine's views
and the sky130 reference, and runs `signoff run --early` on every level.

Other targets: `make cases` (regenerate `tests/cases`), `make bench`, `make flow-ci` and `make -f flow/flow.mk
flow-engine-route` (engine to GDS and views, with its repair after routing), `make flow-top-to-detail-place
flow-top-route` (top to GDS and views), `make handoff` (the hand-off views of both levels and their manifest),
`make sky130-check`, `make xprop-check`, `make compare-kits`, `make check-flat-timing check-clock-skew check-scan
check-antenna-engine check-antenna-top check-own-bad`. `make views` rebuilds both levels to GDS and writes the hand-off views, and `make signoff` runs
the whole sign-off of every level and the project's own checks (`scripts/signoff_all.sh`, which ends with a list
of every part and its result, and keeps each part's log in `build/signoff/all`); both take hours and run outside
CI (`make signoff` took 2 h 22 min on 15 cores from an empty build for release 1.1). The
west-end step of the top's placement holds the rate-control output registers and the completion FIFO in a box
near the west edge (`TOP_WEST_DENSITY=0.60`, `TOP_WEST_OFFSET=150`, `TOP_WEST_HEIGHT=0.5`; an empty density
turns it off), and the SRAM capture registers go to their pins unless `TOP_CAPTURE_AT_PINS` is set empty;
`runs/` says why.

A flow step (ORFS synthesis, each of our stages, GDS, views and reports) runs only when its stamp in the level's
`logs/` folder no longer matches. The stamp holds the sha256 of the step's settings and thread count, its script
and the scripts that it sources, the level's constraints and configuration, the databases and views that it reads,
and the files that it wrote. A step whose stamp matches prints `NAME: up to date`. File dates play no part. The kit
and the tools are not in the stamps, so after an update of either we start from `make clean`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `engine/`, `top/`, `common/` (synchronizers), `kit/ihp` and `kit/sky130` (SRAM and clock-gate wrappers) |
| `model/` | bit-exact reference model and `gen_cases.py`, which writes `tests/cases/` |
| `tb/` | top-level testbench, the four-state bench and the scan shift bench |
| `flow/` | constraints by mode, ORFS configurations and our own stages for both levels |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design files of the three levels, written by `scripts/write_designs.py` |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and their records |
