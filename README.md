# margam-cabac

margam-cabac is the slice-parallel CABAC entropy coder of an AVC-Intra class 100/200 encoder. Four engines each
code one slice at a time at one bin a cycle, so the block codes four bins a cycle, 472 Mbin/s at 118 MHz. Each
engine binarizes a slice's syntax elements, selects contexts from its left and top neighbors, codes the bins,
packs bytes with emulation prevention and pads the slice to its exact size; the top fetches and writes the slices
through four AXI4 masters and takes descriptors over AHB-Lite. This repository ports the block from sky130 to IHP
SG13G2 at 118 MHz, as a hardened engine partition (`cabac_engine`) placed four times around the top's spine
(`margam_cabac`), with 17 SRAMs. The sky130 kit stays as a synthesized reference (`margam_cabac_sky130`).

<img src="runs/images/top_run21.png" width="400" alt="margam_cabac after its electrical ECO">

The top after its electrical ECO (run 21, TopMetal2 hidden): the band with the four AXI masters and the staging
SRAMs along the north edge, the four engines 2x2, and the spine between them with the (m,n) table at mid-height.

**Status: the engine is signed off; the top passes every sign-off check, but no whole run has printed SIGNOFF
PASS for it yet.** The engine of route 6 (commit 837e280) gives SIGNOFF PASS in a whole run from a clean
checkout, 29 checks passed, and again at f23f8bc on the present RTL and bench (30 checks passed). The top's run 21
is run 19c's routed database taken through the new electrical ECO stage by make (flow at f9c38dc). Its whole
sign-off at 2ca89e9, DRC included, passed 29 checks, among them setup, hold, clocks, power, IR drop, antenna,
routing, parasitics, DRC, LVS, levels, bench, coverage, mutants, equivalence and RTL. It failed only the
electrical check, and only because that check still found two pending rows for misses that run 21 no longer
has (no pin over its capacitance or slew limit at any corner). Those rows are removed (07e2fbc), but a whole run
after their removal has not finished. The sky130 reference level's function checks miss their mutant bar
(83.3% against 85%). Two of the project's own checks miss: flat timing across both levels, by
a few picoseconds of hold at the fast corner, and the west-edge bound of the floorplan check, which three
attempts have missed. Release 1.0 is not made. The figures below come from the runs named beside them, at the
commits given; `runs/` has a record of each.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| clk_core setup, engine, slow corner | 8.47 ns, slack >= 0 | +0.083 ns (sign-off) | engine route 6, 837e280 |
| hold, engine, fast corner | slack >= 0 | +0.055 ns (sign-off) | engine route 6, 837e280 |
| clk_core setup, top, slow corner | slack >= 0 | +0.147 ns (sign-off) | top run 21, sign-off at 2ca89e9 |
| hold, top, fast corner | slack >= 0 | +0.037 ns (sign-off) | top run 21, sign-off at 2ca89e9 |
| flat timing, both levels, every mode and corner | slack >= 0 | setup +0.087 ns; hold -0.004 ns at the fast corner (2 AXI read data inputs and 4 engine outputs into the top, -0.004 to 0.000 ns); run 22 passes (hold +0.008 ns, setup +0.080 ns) | top run 21, f9c38dc; run 22 (copy folder, not by make), eea714c |
| clk_core insertion, through the hierarchy | 5.1 ns | 4.198 ns (flat check) | top run 21, f9c38dc |
| clk_core skew, all sinks of both levels | 0.8 ns | 0.778 ns (flat check, 12,107 registers and SRAM clock pins) | top run 21, f9c38dc |
| engine clock skew | within the 0.8 ns | 0.32 ns (sign-off) | engine route 6, 837e280 |
| utilization, engine at freeze | 53% | 52.79% placed | engine route 6, 837e280 |
| utilization, top at freeze | 52% | 51.77% placed | top run 18, a645810 |
| die area goals | engine 1.025 mm2, top 6.22 mm2 | engine 1.020 mm2, top 6.192 mm2 (sign-off goals pass) | engine route 6, 837e280; top run 21, 2ca89e9 |
| plain channels | 30 um | 29.82 um | top run 18, a645810 |
| static IR drop, engine share | 1.5% | 0.115% | engine route 6, 837e280 |
| static IR drop, top share | 1.5% | 0.156% VDD, 0.176% VSS (sign-off) | top run 21, 2ca89e9 |
| DRC and LVS, engine | clean | clean | engine route 6, 837e280 |
| DRC and LVS, top | clean | clean (density not checked by sign-off) | top run 21, 2ca89e9 |
| electrical limits, top | none over | none over at any corner (worst capacitance 52 fF against 64 at a staging SRAM output, worst slew 2.37 ns against 2.507) | top run 21, 2ca89e9 |
| power, engine, workload | | 12.17 mW | engine route 6, 837e280 |
| power, top, workload | | 70.59 mW (sign-off: 49.25 mW in the engines and SRAMs, 10.40 mW in the top's clock network, 0.009 mW leakage) | top run 21, 2ca89e9 |
| throughput, all four engines coding | 472 Mbin/s | 472.26 Mbin/s | bench in top run 21's sign-off, 2ca89e9 |
| throughput, whole workload | 300 Mbin/s | 434.52 Mbin/s | bench in top run 21's sign-off, 2ca89e9 |
| cells, engine (estimate 16,000) | at most 48,000 synthesized | 9,391 with FWD_DEPTH 16 | engine route 6, 837e280 |
| cells, top (estimate 12,000) | at most 36,000 synthesized | 18,917 | top run 18 synthesis, a645810 |
| scan chains, top | about 1,000 flops | 921 to 924 flops (5 clk_core chains), 506 (clk_fab), shift simulation passes | top run 21, f9c38dc |
| bench on both kits' memory models | identical streams and cycles | identical, 12 runs | kit comparison at 7802fa8 |
| sky130 reference at 85 MHz, ss 1.60 V 100 C | slack >= 0, all mapped | +4.510 ns clk_core, +2.446 ns clk_fab, all mapped | sky130 reference at 7802fa8 |
| coverage, engine | 90% lines and branches | 99.4%, 98.8% | engine route 6, 837e280 |
| coverage, top | 90% lines and branches | 99.6%, 99.0% | top run 21 sign-off, 2ca89e9 |
| mutants, engine | 85% of 30, 70% of 20 in control | 96.7%, 90% | engine route 6, 837e280 |
| mutants, top | 85% of 30, 70% of 20 in control | 86.7%, 90% | top run 21 sign-off, 2ca89e9 |

## What is closed and what is open

Closed: the specification and review table (`doc/`), the bit-exact reference model and its cases, the RTL of
both levels with all 17 SRAMs at size, the self-checking bench (all twelve runs pass on both kits' memory models),
the engine from synthesis to GDS and views with its sign-off, the sky130 reference, the hand-off scripts
(`make handoff`: GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode and a manifest), the
integration notes, and the project's own checks (four-state run, kit comparison, flat timing, clock skew, scan
shift, floorplan targets), each seen to fail once on a bad input. On the top, run 21 passes every check of its
whole sign-off (timing in both modes at every corner, electrical limits, clocks, power, IR drop, antenna, routing,
parasitics, DRC, LVS, levels), the flat clock check passes at 4.198 ns of insertion and 0.778 ns of skew, and the
scan shift runs through all 22 chains of the top and the 4 of the engine.

The electrical misses of run 19c (13 pins over their capacitance limit, 2 over the slew limit) are closed by a
scripted ECO stage on the routed database (`flow/margam_cabac/route_eco.tcl`, 5_6_eco): drivers within 10% of a
limit are sized up in place, the staging SRAM outputs get a buffer at the pin, and the clock trunk's wires are
held FIXED through the incremental detailed route, which had broken them in every earlier try
(runs/top_detail_route.rst, run 21).

Open, each with its figure in `signoff/pending`:

- No whole sign-off of the top has printed SIGNOFF PASS. Run 21's at 2ca89e9 failed only on the two electrical
  pending rows that it found empty; they are removed, and the whole run after that has not finished.
- The flat timing check across both levels misses by 0.004 ns of hold at the fast corner on run 21: two AXI read
  data inputs of channel 2 and four engine outputs into the top's registers. Sign-off, which times the engines by
  their Liberty views and takes its own reference register for the port budgets, reads +0.037 ns and more on the
  same paths. The present flow's ECO stage gives those registers a hold margin (65 ps behind the engines, 100 ps
  behind the input ports); on a copy of run 21's folder (run 22, stage scripts run by hand, not by make and not
  signed off) the check passes at every mode and corner (hold +0.008 ns at the fast corner).
- The sky130 reference level's own mutant draw catches 83.3% (25 of 30) against its 85% bar. Six of its
  survivors are the top's survivors in other instances, and one in the context SRAM's sky130 wrapper is
  equivalent; the bit buffer wrapper's survivor is now caught by a backpressure run that fills every engine's
  buffer (runs/mutants.rst).
- The top's AHB-Lite slave, register file and rate-control registers place in the spine, up to 2,067 um from
  their west-edge pins, against the floorplan check's 900 um. Three attempts have missed: a placement fence
  (RSZ-2008), a move into the band above staging SRAM 0 (-1.9 ns in channel 0), and a box of its own at the west
  edge with the rest placed again around it, which meets the bound at 436 um but costs 31% of wire length and
  takes the top to 52.38% utilization against 52% (runs/top_placement.rst). It stays pending.
- The global router's region adjustments wrap to 65,534 tracks on gcell edges without capacity, so every top
  run so far was globally routed with free Metal2 and Metal4 over the engines and SRAMs. The exact capacity
  (flow/margam_cabac/route_layers_exact.tcl) leaves 16 of overflow where band-to-spine wires cross the SRAM row
  on run 20's placement; the flow keeps run 19's adjustments until that crossing has room (runs/top_route.rst).
- Release 1.0 is not made, and no whole `make signoff` from an empty build has finished on the present flow.
  `make signoff` now runs the engine's sign-off beside the top's flow and every part to its end.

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
CI. Two
steps of the top's placement stay off by default: `TOP_WEST_DENSITY=0.65` (the west-end logic in a box at the
west edge) and `TOP_CAPTURE_AT_PINS=1` (the SRAM capture registers at their pins); `runs/` says why.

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
