# margam-cabac

margam-cabac is the slice-parallel CABAC entropy coder of an AVC-Intra class 100/200 encoder. Four engines each
code one slice at a time at one bin a cycle, so the block codes four bins a cycle, 472 Mbin/s at 118 MHz. Each
engine binarizes a slice's syntax elements, selects contexts from its left and top neighbors, codes the bins,
packs bytes with emulation prevention and pads the slice to its exact size; the top fetches and writes the slices
through four AXI4 masters and takes descriptors over AHB-Lite. This repository ports the block from sky130 to IHP
SG13G2 at 118 MHz, as a hardened engine partition (`cabac_engine`) placed four times around the top's spine
(`margam_cabac`), with 17 SRAMs. The sky130 kit stays as a synthesized reference (`margam_cabac_sky130`).

<img src="runs/images/top_run14.png" width="400" alt="margam_cabac after detailed routing">

The top after detailed routing (run 14): the band with the four AXI masters and the staging SRAMs along the north
edge, the four engines 2x2, and the spine between them with the (m,n) table at mid-height. The supply straps on
TopMetal2 cover most of the picture.

**Status: the engine is signed off, the top is not.** The RTL is frozen at commit b130ee0. The engine, after its
setup ECO, gives SIGNOFF PASS in a whole run (29 checks passed, at commit 5d54bc8). The top is routed to GDS
(run 14), and its whole sign-off run (SIGNOFF FAIL, 22 checks passed) lists misses in antennas, slew and
capacitance, setup and hold, clock slew, DRC and LVS at the engines' pin edges, gate-level runs, levels and record,
each in `signoff/pending`, as do the project's own skew and flat-timing checks. The
figures below come from the runs named beside them, at the commits given; `runs/` has a record of each.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| clk_core setup, engine, slow corner | 8.47 ns, slack >= 0 | +0.058 ns (sign-off) | engine route 5 with ECO, 7d089e5 |
| hold, engine, fast corner | slack >= 0 | +0.026 ns (sign-off) | engine route 5 with ECO, 7d089e5 |
| clk_core setup, top, slow corner | slack >= 0 | -0.204 ns (sign-off, 5 endpoints) | top run 14, 0213ad5 |
| hold, top, fast corner | slack >= 0 | -0.078 ns (sign-off, 133 endpoints) | top run 14, 0213ad5 |
| clk_fab, top | 13.33 ns | met (sign-off) | top run 14, 0213ad5 |
| clk_core insertion, through the hierarchy | 5.1 ns | 3.935 ns | flat clock check, top run 14 |
| clk_core skew, all sinks of both levels | 0.8 ns | 0.925 ns | flat clock check, top run 14 |
| utilization, engine at freeze | 53% | 51.9% placed (54.8% routed) | engine route 5, b130ee0 |
| utilization, top at freeze | 52% | 51.1% placed | top run 14, 0213ad5 |
| plain channels | 30 um | 29.82 um | top run 14, 0213ad5 |
| static IR drop, engine share | 1.5% | 0.095% | engine route 5 with ECO, 7d089e5 |
| static IR drop, top share | 1.5% | 0.20% VDD, 0.17% VSS | top run 14, 0213ad5 |
| DRC and LVS, engine | clean | clean | engine route 5 with ECO, 7d089e5 |
| DRC and LVS, top | clean | 3 M3.b markers and 1 LVS fault, all at engines' pin edges | top run 14, 0213ad5 |
| detailed-route violations, top | none | 0 | top run 14, 0213ad5 |
| throughput, all four engines coding | 472 Mbin/s | 472.26 Mbin/s | bench throughput, top run 14 sign-off |
| throughput, whole workload | 300 Mbin/s | 434.53 Mbin/s | bench throughput, top run 14 sign-off |
| cells, engine (estimate 16,000) | at most 48,000 synthesized | 9,386 with FWD_DEPTH 16 | engine route 5, b130ee0 |
| cells, top (estimate 12,000) | at most 36,000 synthesized | 18,540 | top run 14, 0213ad5 |
| bench on both kits' memory models | identical streams and cycles | identical, 12 runs | kit comparison at b130ee0 |
| sky130 reference at 85 MHz, ss 1.60 V 100 C | slack >= 0, all mapped | +4.509 ns clk_core, +2.470 ns clk_fab, all mapped | sky130 reference at b130ee0 |
| coverage, engine | 90% lines and branches | 99.4%, 98.4% | engine route 5 with ECO, 7d089e5 |
| coverage, top | 90% lines and branches | 99.6%, 98.7% | top run 14, 0213ad5 |
| mutants, top and engine | 85% of 30, 70% of 20 in control | top 86.7% and 85%, engine 93.3% and 85% | top run 14, engine route 5 |

## What is closed and what is open

Closed: the specification and review table (`doc/`), the bit-exact reference model and its cases, the RTL of
both levels with all 17 SRAMs at size, frozen at b130ee0, the self-checking bench (all twelve runs pass on both
kits' memory models), the engine from synthesis to GDS and views with its setup ECO, the top from synthesis to
GDS and hand-off views, the sky130 reference, and the project's own checks (four-state run, kit comparison, flat
timing, clock skew, scan shift, floorplan targets), each seen to fail once on a bad input.

Open, each with its figure in `signoff/pending`:

- The top's clock tree was balanced on placement estimates. After routing, the engines' pins are reached 0.2 to
  0.26 ns earlier than the estimate gave, while the top's own registers come later, so the skew over both levels
  is 0.925 ns (limit 0.8), and 113 of the 133 hold misses at the fast corner are top registers that take engine
  outputs. The cure is to balance the tree again on global-route parasitics.
- The top has no repair after detailed routing yet: a clock-gating check in the completion queue misses setup by
  0.204 ns, 32 drivers exceed their capacitance limit (the rate-control outputs among them, whose registers sit in
  the spine, far from their west-edge pins), 5 pins exceed the slew limit, 2 clock pins reach 151 ps of slew (limit
  150), and 2 nets break the antenna rule after three rounds of repair.
- The top's gate-level runs fail from two of five random start states on an assertion of the engine's RTL that
  is not guarded by reset. The guard changes the engine's synthesized netlist, so it waits for the next rebuild.
- The top was built on the engine views from before the engine's ECO, so its `levels` check reads an engine run
  that is not signed off. Run 15, on the new views, routed to GDS, but its setup came out at -0.785 ns on the
  same paths from channel 2's reader to the completion queue, which shows that the top needs a repair stage after
  detailed routing.
- The top's DRC (2 h 28 min of the run) found 3 Metal3 spacing markers at the engines' pin edges, where the
  engine's abstract leaves Metal3 open for the top's pin access, and LVS found one top wire touching an engine's
  Metal3 there. The top's figures are not yet recorded in `runs/signoff.csv`.
- The committed flow now builds the top on the engine's views after its ECO, as run 15 did, so `make views`
  reproduces run 15 rather than run 14, whose figures fill the table above.
- The AHB slave and register file place in the spine, not at the band's west end.
- The top's band stayed at 310.80 um, which leaves it at 51.1% against 52%. A band of 307.02 um gives 52.0%.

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
flow-engine-route` (engine to GDS and views, with its setup ECO), `make flow-top-to-detail-place flow-top-route`
(top to GDS and hand-off views), `make sky130-check`, `make xprop-check`, `make compare-kits`, `make
check-flat-timing check-clock-skew check-scan check-own-bad`. `make views` rebuilds both levels to GDS, and `make
signoff` runs the whole sign-off of every level and the project's own checks after it; both take hours and run
outside CI.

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
