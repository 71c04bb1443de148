# margam-cabac

margam-cabac is the slice-parallel CABAC entropy coder of an AVC-Intra class 100/200 encoder. Four engines each
code one slice at a time at one bin a cycle, so the block codes four bins a cycle, 472 Mbin/s at 118 MHz. Each
engine binarizes a slice's syntax elements, selects contexts from its left and top neighbors, codes the bins,
packs bytes with emulation prevention and pads the slice to its exact size; the top fetches and writes the slices
through four AXI4 masters and takes descriptors over AHB-Lite. This repository ports the block from sky130 to IHP
SG13G2 at 118 MHz, as a hardened engine partition (`cabac_engine`) placed four times around the top's spine
(`margam_cabac`), with 17 SRAMs. The sky130 kit stays as a synthesized reference (`margam_cabac_sky130`).

<img src="runs/images/top_release11.png" width="400" alt="margam_cabac, release 1.1">

The top of release 1.1 (TopMetal2 hidden): the band with the four AXI masters and the staging SRAMs along the
north edge, the four engines 2x2, and the spine between them with the (m,n) table at mid-height. The west end,
which holds all of clk_fab, sits at the band's west end beside its pins.

**Status: release 1.1 is signed off; the RTL at HEAD is laid out but not signed off.** Release 1.1 (commit
0daaf29) passed every level: `make signoff` from an empty build on a clean clone of 13527a1 (the whole run on
13527a1, runs/release.rst) rebuilt every level and ran the project's own checks, all of which passed, and the
release bars (`signoff run --release`) then gave SIGNOFF PASS on that build at both levels, `cabac_engine` with
30 checks and `margam_cabac` with 31, DRC and LVS with no waiver. The first table below comes from that build.

Since then the RTL has moved, at b73960a, for two faults of release 1.1: a stream cut inside I_PCM samples of
9 to 11 bits lost the sample bits that had not made a byte, and STATUS.core_in_reset reached `ahb_hrdata` from a
flop that `rst_core_n` clears asynchronously (runs/rtl_freeze.rst). The bench now fails on both faults and
passes on the mended RTL. The top's global route on that RTL first overflowed where the north engines' top
margins meet the spine. With the staging row lifted 7.56 um off the engines, the spine's clock tree taking every
register below the band, and a mend to the route ECO, the whole run on 2a8c890 laid out both levels
(runs/top_route.rst, runs/release.rst). The engine signs off. Every sign-off check of the top passes but
`clocks`, where the clock slew at the typical corner reaches 171.93 ps against 150 ps, and the flat clock check
fails on skew, 1.073 ns against the specification's 0.8 ns. Both misses lie on the slice-clock trees of
channels 2 and 3 (`clocks` and `clock_skew` in `signoff/pending`). So HEAD is not signed off, and release 1.1's
views, which carry both faults, are still the hand-off.

## Targets and results

Every figure comes from the whole run on 13527a1 (release 1.1, runs/release.rst) unless the row says otherwise.
The figures of HEAD that differ are in the next table.

| Target | Limit | Result |
|---|---|---|
| clk_core setup, engine, slow corner | 8.47 ns, slack >= 0 | +0.068 ns (sign-off) |
| hold, engine, fast corner | slack >= 0 | +0.054 ns (sign-off) |
| clk_core setup, top, slow corner | slack >= 0 | +0.307 ns (sign-off) |
| hold, top, fast corner | slack >= 0 | +0.060 ns (sign-off) |
| flat timing, both levels, every mode and corner | slack >= 0 | setup +0.169 ns (slow), hold +0.019 ns (fast) |
| clk_core insertion, through the hierarchy | 5.1 ns | 4.445 ns (flat check) |
| clk_core skew, all sinks of both levels | 0.8 ns | 0.685 ns (flat check, 12,247 registers and SRAM clock pins) |
| engine clock skew | within the 0.8 ns | 0.310 ns (sign-off) |
| clock slew, typical corner | 150 ps | engine 82.1 ps, top 149.1 ps (sign-off) |
| utilization, engine at freeze | 53% | 52.79% placed |
| utilization, top at freeze | 52% | 51.67% placed |
| die area goals | engine 1.025 mm2, top 6.22 mm2 | engine 1.020 mm2, top 6.218 mm2 (sign-off goals pass) |
| plain channels | 30 um | 29.82 um |
| registers behind west-edge ports (floorplan) | within 900 um of the pin | 548 um at most, 92 ports |
| static IR drop, engine share | 1.5% | 0.114% VDD, 0.068% VSS (sign-off) |
| static IR drop, top share | 1.5% | 0.232% VDD, 0.187% VSS (sign-off) |
| DRC and LVS, engine | clean | clean |
| DRC and LVS, top | clean | clean (density not checked by sign-off) |
| electrical limits, top | none over | none over at any corner (worst capacitance 268.5 fF against 300, worst slew 2.181 ns against 2.507) |
| power, engine, workload | | 11.99 mW |
| power, top, workload | | 71.47 mW (sign-off: 48.50 mW in the engines and SRAMs, 11.37 mW in the top's clock network, 0.009 mW leakage) |
| throughput, all four engines coding | 472 Mbin/s | 472.26 Mbin/s (sign-off bench) |
| throughput, whole workload | 300 Mbin/s | 434.52 Mbin/s (sign-off bench) |
| cells, engine (estimate 16,000) | at most 48,000 synthesized | 9,391 with FWD_DEPTH 16 |
| cells, top (estimate 12,000) | at most 36,000 synthesized | 19,664 |
| scan chains, top | about 1,000 flops | 949 to 952 flops (5 clk_core chains), 509 (clk_fab), shift simulation passes on all 22 chains |
| bench on both kits' memory models | identical streams and cycles | identical, 12 runs |
| sky130 reference at 85 MHz, ss 1.60 V 100 C | slack >= 0, all mapped | +4.475 ns clk_core, +2.040 ns clk_fab, all mapped |
| coverage, engine | 90% lines and branches | 99.4%, 98.8% |
| coverage, top | 90% lines and branches | 99.6%, 99.0% |
| mutants, engine | 85% of 30, 70% of 20 in control | 96.7%, 90% |
| mutants, top | 85% of 30, 70% of 20 in control | 93.3%, 90% |
| mutants, sky130 reference | 85% of 30, 70% of 20 in control | 90%, 90% |

At HEAD: the whole run on 2a8c890 (`make signoff` at 2a8c890 in a build that began empty at b52597f, every
stage's inputs equal to 2a8c890's; runs/release.rst) and the release bars on that build at d7aa76b, whose only
change is the renewed record of the top. "Bars" below names the release bars' run. After 2a8c890 only
documents, run records and one route-ECO refactor (85bcb6a, the same lookups without a duplicate procedure)
changed; the ECO stages were not run again with it.

| Target | Limit | Result |
|---|---|---|
| clk_core setup, engine, slow corner | slack >= 0 | +0.108 ns (bars) |
| hold, engine, fast corner | slack >= 0 | +0.047 ns (bars) |
| clk_core setup, top, slow corner | slack >= 0 | +0.315 ns (bars) |
| hold, top, fast corner | slack >= 0 | +0.060 ns (bars) |
| flat timing, both levels, every mode and corner | slack >= 0 | setup +0.114 ns (slow), hold +0.011 ns (fast) (whole run on 2a8c890) |
| clk_core insertion, through the hierarchy | 5.1 ns | 4.999 ns (flat check, whole run on 2a8c890) |
| clk_core skew, all sinks of both levels | 0.8 ns | **1.073 ns, missed** (same check, 12,247 sinks) |
| clock slew, typical corner | 150 ps | engine 78.2 ps; top **171.93 ps, missed** on 4 of 5,259 clock pins (bars) |
| scan shift, all chains | every chain shifts | 22 chains, 12,727 flops (whole run on 2a8c890) |
| utilization, top, and west-edge registers (floorplan) | 52%; within 900 um of the pin | 51.68% placed; 568 um at most (whole run on 2a8c890) |
| die area goals | engine 1.025 mm2, top 6.22 mm2 | engine 1.020 mm2, top 6.220 mm2 (bars, goals pass) |
| static IR drop, engine share | 1.5% | 0.101% VDD, 0.065% VSS (bars) |
| static IR drop, top share | 1.5% | 0.236% VDD, 0.178% VSS (bars) |
| DRC and LVS, both levels | clean | clean (bars; at the top the kit's extra rules were left out, as the tool does for a release over 10,000 cells) |
| power, workload | | engine 12.16 mW, top 71.74 mW (bars) |
| cells, engine (estimate 16,000) | at most 48,000 synthesized | 9,435 with FWD_DEPTH 16 (bars) |
| cells, top (estimate 12,000) | at most 36,000 synthesized | 19,735 (bars) |
| throughput, all four engines coding | 472 Mbin/s | 472.17 Mbin/s (bars); the measurement takes the least output latency, so it never overstates |
| throughput, whole workload | 300 Mbin/s | 434.52 Mbin/s (bars) |
| coverage, engine and top | 90% lines and branches | engine 99.41%, 98.76%; top 99.61%, 99.03% (bars) |
| mutants, engine and top | 85% of 30, 70% of 20 in control | engine 96.7%, 85%; top 93.3%, 90% (bars) |
| sky130 reference at 85 MHz | slack >= 0, all mapped | +4.475 ns clk_core, +1.071 ns clk_fab, all mapped (whole run on 2a8c890) |

## What is closed and what is open

Closed: the specification and review table (`doc/`), the bit-exact reference model and its cases, the RTL of
both levels with all 17 SRAMs at size, the self-checking bench (all twelve runs pass on both kits' memory models),
both levels from synthesis to GDS and views with their sign-off, the sky130 reference synthesis and its timing
check, the hand-off scripts (`make handoff`: GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per
mode and a manifest), the integration notes, and the project's own checks (four-state run, kit comparison, flat
timing, clock skew, scan shift, floorplan targets), each seen to fail once on a bad input.

Since release 1.0 these have been closed in the design and the flow:

- The west end is one unit that holds all of clk_fab and both halves of each mailbox, joined to the spine by
  two clk_core word links (doc/specification.rst, West end; reviewed in doc/design_review.rst, rows 11 to 16
  and the findings after them). Its registers lie within 548 um of their west-edge pins, against 2,072 um in
  release 1.0 (runs/top_placement.rst).
- The top's global placement reaches its overflow target without falling back to a snapshot, and detailed
  placement's largest move is 66 um (runs/top_placement.rst).
- The global route runs on the exact capacity, with no region wrapped, and ends with no overflow
  (runs/top_route.rst).
- Route repair takes out hold buffers before its incremental global route, the open-net stage and the route
  ECO hold the nets that they do not change, and the ECO's second pass touches 18 nets against release 1.0's
  720 (runs/top_detail_route.rst).

Open:

- The top's clock tree on the RTL at b73960a (`clocks` and `clock_skew` in `signoff/pending`). In the whole run
  on 2a8c890 the flat clk_core skew is 1.073 ns against 0.8 ns, and the clock slew at the typical corner reaches
  171.93 ps against 150 ps on 4 pins. Every sink above the skew bound, and every pin over the slew limit, lies on
  the slice-clock trees of channels 2 and 3, whose gates stand in the spine behind a delay cell from the tree
  stage (runs/release.rst, Whole run on 2a8c890). Until they are repaired, the top's hand-off views stand at
  release 1.1, whose RTL has both faults.
- The block has no fill, and no layer but GatPoly and TopMetal2 reaches the kit's minimum density (Metal2 at
  15.8% against 35% in the top's stream of release 1.0; release 1.1's stream was not run through the density
  deck). Sign-off does not check density. The chip's fill must cover the block (doc/integration.rst, Fill).
- The shared repair stages (after the clock tree, hold and route repair) do not move cells that a repair left
  off the rows before they legalize; only the top's own stages do.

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
- Both are mended in the RTL at b73960a, whose layout is not yet signed off (see Open).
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
check-own-bad`. `make views` rebuilds both levels to GDS and writes the hand-off views, and `make signoff` runs
the whole sign-off of every level and the project's own checks (`scripts/signoff_all.sh`, which ends with a list
of every part and its result, and keeps each part's log in `build/signoff/all`); both take hours and run outside
CI (`make signoff` took 2 h 22 min on 15 cores for release 1.1). The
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
