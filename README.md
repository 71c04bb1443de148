# margam-cabac

margam-cabac is the slice-parallel CABAC entropy coder of an AVC-Intra class 100/200 encoder. Four engines each
code one slice at a time at one bin a cycle, so the block codes four bins a cycle, 472 Mbin/s at 118 MHz. Each
engine binarizes a slice's syntax elements, selects contexts from its left and top neighbors, codes the bins,
packs bytes with emulation prevention and pads the slice to its exact size; the top fetches and writes the slices
through four AXI4 masters and takes descriptors over AHB-Lite. This repository ports the block from sky130 to IHP
SG13G2 at 118 MHz, as a hardened engine partition (`cabac_engine`) placed four times around the top's spine
(`margam_cabac`), with 17 SRAMs. The sky130 kit stays as a synthesized reference (`margam_cabac_sky130`).

<img src="runs/images/top_run24.png" width="400" alt="margam_cabac, top run 24">

The top of release 1.0 and of the whole run on 9c2d80c (TopMetal2 hidden), the same picture as top run 24's: the band with the four
AXI masters and the staging SRAMs along the north edge, the four engines 2x2, and the spine between them with
the (m,n) table at mid-height.

**Status: not signed off.** The last whole run is `make signoff` from an empty build on a clean clone of
9c2d80c (runs/release.rst, "Whole run on 9c2d80c"), the RTL of release 1.0. It printed SIGNOFF PASS for
`cabac_engine` (30 checks) and for `margam_cabac` (31 checks, DRC and LVS with no waiver), the sky130 reference
level passed its function and size checks, and the project's own checks passed except the floorplan check's
west-edge bound. The physical figures below come from that run.

Since then the west end has become one unit that holds all of clk_fab and both halves of each mailbox, joined
to the spine by two clk_core word links (doc/specification.rst, West end, reviewed in doc/design_review.rst).
Its RTL is bb3e971's again at d12162f, which reverts the slice-index copy of 230252c (runs/rtl_freeze.rst), and
its bench (b3f8430) passes all twelve bench runs. The top's global placement converges, the global route runs
on the exact capacity, and the flow holds the rate-control output registers and the completion FIFO in a box
150 um in from the west edge. Top run 53 (runs/top_detail_route.rst) is the first top of the west-end RTL
routed to GDS: no global-route overflow, every floorplan item passed (west-edge bound 548 um against 900),
and its sign-off passes every check but `record` (setup +0.350 ns, hold +0.060 ns, DRC and LVS clean; run in
two parts on the same layout, runs/top_detail_route.rst). The project's flat timing misses hold
by 10 ps at two engine inputs; clock skew (0.754 ns) and scan shift pass. It was built by running the flow's
stages on a copy of top run 52's clock-tree database while its fixes were made, not by `make signoff` from an
empty build, and its figures are not in the table below. The whole run on 9d769c3 (moved to
8a62dc9 before its top's ECO) stopped in the top's route repair (`GRT-0703` on taking out hold buffers), so
no whole run of the west-end RTL exists and release 1.1 is not made. Release 1.0 stays the signed-off state
of the block, apart from the west-edge bound.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| clk_core setup, engine, slow corner | 8.47 ns, slack >= 0 | +0.068 ns (sign-off) | whole run, 9c2d80c |
| hold, engine, fast corner | slack >= 0 | +0.054 ns (sign-off) | whole run, 9c2d80c |
| clk_core setup, top, slow corner | slack >= 0 | +0.297 ns (sign-off) | whole run, 9c2d80c |
| hold, top, fast corner | slack >= 0 | +0.060 ns (sign-off) | whole run, 9c2d80c |
| flat timing, both levels, every mode and corner | slack >= 0 | setup +0.195 ns (slow), hold +0.014 ns (fast) | whole run, 9c2d80c |
| clk_core insertion, through the hierarchy | 5.1 ns | 4.299 ns (flat check) | whole run, 9c2d80c |
| clk_core skew, all sinks of both levels | 0.8 ns | 0.747 ns (flat check, 12,107 registers and SRAM clock pins) | whole run, 9c2d80c |
| engine clock skew | within the 0.8 ns | 0.310 ns (sign-off) | whole run, 9c2d80c |
| clock slew, typical corner | 150 ps | engine 82.1 ps, top 124.4 ps (sign-off) | whole run, 9c2d80c |
| utilization, engine at freeze | 53% | 52.79% placed | whole run, 9c2d80c |
| utilization, top at freeze | 52% | 51.77% placed | whole run, 9c2d80c |
| die area goals | engine 1.025 mm2, top 6.22 mm2 | engine 1.020 mm2, top 6.192 mm2 (sign-off goals pass) | whole run, 9c2d80c |
| plain channels | 30 um | 29.82 um | whole run, 9c2d80c |
| static IR drop, engine share | 1.5% | 0.115% VDD, 0.068% VSS (sign-off) | whole run, 9c2d80c |
| static IR drop, top share | 1.5% | 0.151% VDD, 0.164% VSS (sign-off) | whole run, 9c2d80c |
| DRC and LVS, engine | clean | clean | whole run, 9c2d80c |
| DRC and LVS, top | clean | clean (density not checked by sign-off) | whole run, 9c2d80c |
| electrical limits, top | none over | none over at any corner (worst capacitance 53.7 fF against 64 at a staging SRAM output, worst slew 2.219 ns against 2.507) | whole run, 9c2d80c |
| power, engine, workload | | 12.18 mW | whole run, 9c2d80c |
| power, top, workload | | 71.02 mW (sign-off: 49.28 mW in the engines and SRAMs, 10.78 mW in the top's clock network, 0.009 mW leakage) | whole run, 9c2d80c |
| throughput, all four engines coding | 472 Mbin/s | 472.26 Mbin/s | CI function check on d12162f's RTL at 0ff08ce (230252c, bb3e971 and 9c2d80c: the same) |
| throughput, whole workload | 300 Mbin/s | 434.52 Mbin/s | CI function check on d12162f's RTL at 0ff08ce (230252c, bb3e971 and 9c2d80c: the same) |
| cells, engine (estimate 16,000) | at most 48,000 synthesized | 9,391 with FWD_DEPTH 16 | whole run, 9c2d80c |
| cells, top (estimate 12,000) | at most 36,000 synthesized | 18,917 | whole run, 9c2d80c |
| scan chains, top | about 1,000 flops | 921 to 924 flops (5 clk_core chains), 506 (clk_fab), shift simulation passes | whole run, 9c2d80c |
| bench on both kits' memory models | identical streams and cycles | identical, 12 runs | whole run on 9d769c3, d12162f's RTL (9c2d80c: the same) |
| sky130 reference at 85 MHz, ss 1.60 V 100 C | slack >= 0, all mapped | +4.475 ns clk_core, +2.040 ns clk_fab, all mapped | whole run on 9d769c3, d12162f's RTL (9c2d80c: +4.510, +2.446) |
| coverage, engine | 90% lines and branches | 99.4%, 98.8% | whole run, 9c2d80c |
| coverage, top | 90% lines and branches | 99.6%, 99.0% | CI function check on d12162f's RTL at 0ff08ce (230252c, bb3e971 and 9c2d80c: the same) |
| mutants, engine | 85% of 30, 70% of 20 in control | 96.7%, 90% | whole run, 9c2d80c |
| mutants, top | 85% of 30, 70% of 20 in control | 93.3%, 90% | CI function check on d12162f's RTL at 0ff08ce (230252c and bb3e971: the same; 9c2d80c: 90%, 90%) |
| mutants, sky130 reference | 85% of 30, 70% of 20 in control | 90%, 90% | whole run on 9d769c3, d12162f's RTL (9c2d80c: 86.7%, 90%) |

## What is closed and what is open

Closed: the specification and review table (`doc/`), the bit-exact reference model and its cases, the RTL of
both levels with all 17 SRAMs at size, the self-checking bench (all twelve runs pass on both kits' memory models),
both levels from synthesis to GDS and views with their sign-off, the sky130 reference synthesis and its timing
check, the hand-off scripts (`make handoff`: GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per
mode and a manifest), the integration notes, and the project's own checks (four-state run, kit comparison, flat
timing, clock skew, scan shift, floorplan targets), each seen to fail once on a bad input.

The top's misses of the release rehearsal (run 23: setup -0.282 ns and five slew pins at sign-off, 0.839 ns of
skew over both levels) are closed by the scripted ECO stage on the routed database
(`flow/margam_cabac/route_eco.tcl`), which runs twice, the second time on the first one's extraction. It sizes
drivers near a limit and the cells of paths below 0.3 ns of setup, buffers drivers with no larger cell, moves the
registers of a clock leaf spread over more than 400 um to its buffer, and keeps 60 ps of hold at every endpoint at the fast
corner (runs/top_detail_route.rst, runs 23 and 24).

After the release the bench's fab_reset sweeps hold rst_fab_n for three clk_fab cycles, the interface's minimum,
in place of two, and the sky130 constraints name all 22 scan chains. The specification now allows clk_core from
50 MHz, below clk_fab, and the `pictures` run uses 50 MHz. There a record receiver whose acknowledge is a
one-cycle pulse hangs the run, so the sky130 reference's mutant draw reaches 86.7% against its 85% bar and the
top's reaches 90% (runs/mutants.rst, A core clock below the fabric clock).

Open, with its figure in `signoff/pending`:

- `make signoff`'s top flow stops in route repair on this commit's flow: the stage takes out hold buffers that
  cost setup on paths from input ports inside the global router's incremental pass, and on the whole run's
  database (9d769c3, 36 such buffers on `axi0_rvalid` and `axi2_rvalid` paths) the router failed to merge the
  routes of a removed buffer's two nets (`GRT-0703`, "No segment was found in the routing that connects to the
  pin position"). Taken out one at a time, the fourth and 17 more of the 36 failed alike; top run 53 took out 3
  and passed. The stage now takes them out before the pass, routes globally again and routes the merged nets
  again (b10f235), which passed route repair on a copy of that run's database; that run's own build then went on to GDS and
  hand-off views by `make flow-top-route`, outside `make signoff` and without sign-off, but no whole run has used it.
  So no whole run of the west-end RTL exists, its top's sign-off, flat timing, clock skew, scan shift and
  hand-off views are not made by `make signoff`, and release 1.1 is not made.
- Flat timing on top run 53 misses hold at the fast corner by 10 ps at `u_engine3/start_first_mb[0]` (and 0.4 ps
  at `[2]`), from channel 3's start registers on its gated slice clock. The top's own view of the engine reads
  +0.037 ns there, under the route ECO's 65 ps margin at engine inputs, but the ECO did not list the pin; its
  session loads both corners, and why it read the pin above the margin was not traced.
- The top's `record` figures in `runs/signoff.csv` are still release 1.0's; top run 53 moves six of them
  (synthesized cells, endpoints, exceptions, wire length, bench cycles), and they are renewed only from a
  whole run.
- The west-edge bound (900 um) failed in the last whole run (2,072 um, release 1.0's RTL). On the west-end RTL
  with the box it passes on top run 53 (548 um) and on the whole run on 9d769c3 at detailed placement, but no
  whole run has reached the end with it.

Not closed and not pending:

- Top runs 25 to 34 (runs/top_placement.rst, runs/top_route.rst) closed two faults that every top run up to
  release 1.0 had: global placement diverged and fell back to a snapshot, and the global route ran on region
  adjustments that wrapped to 65,534 tracks over the engines and SRAMs. Cells that a repair leaves where no row
  is now move to the nearest wide row before each legalization of the top's stages (78482be, 0ff08ce), which
  took detailed placement's largest move from 999 um to 66 um (mean 3.7 um) on top run 52's database. The
  shared repair stages (after the clock tree, hold and route repair) do not run that step.
- The block has no fill, and no layer but GatPoly and TopMetal2 reaches the kit's minimum density (Metal2 at
  15.8% against 35% in the top's stream of release 1.0). Sign-off does not check density. The chip's fill must
  cover the block (doc/integration.rst, Fill).

## Release 1.0

Release 1.0 is commit 0a4fb21, and all of its figures come from one `make signoff` run on it (runs/release.rst).
It contains the RTL of both levels with the SRAM wrappers of both kits, the reference model and its cases, the
testbench, the constraints of both modes, the flow of both levels from synthesis through the routed ECO to GDS,
the sign-off configurations, the specification, interface and integration notes, and the scripts that build
the hand-off views. `make views` or `make signoff` writes them to `build/handoff`: for each level the GDS, the
LEF abstract, Liberty at the slow, typical and fast corners, the netlist with and without supply pins, SPEF at
each corner, the SDC of each mode and a manifest with the checksums, commit and run of every file. No view is
committed.

Known limitations of 1.0:

- The block is not signed off. At 1.0 two items were pending: the west-edge bound, which stays open, and the
  sky130 reference's mutant bar, which the bench passes since 9c2d80c.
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
CI (`make signoff` took 2 h 35 min on 15 cores for release 1.0). The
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
