# margam-cabac

margam-cabac is the slice-parallel CABAC entropy coder of an AVC-Intra class 100/200 encoder. Four engines each
code one slice at a time at one bin a cycle, so the block codes four bins a cycle, 472 Mbin/s at 118 MHz. Each
engine binarizes a slice's syntax elements, selects contexts from its left and top neighbors, codes the bins,
packs bytes with emulation prevention and pads the slice to its exact size; the top fetches and writes the slices
through four AXI4 masters and takes descriptors over AHB-Lite. This repository ports the block from sky130 to IHP
SG13G2 at 118 MHz, as a hardened engine partition (`cabac_engine`) placed four times around the top's spine
(`margam_cabac`), with 17 SRAMs. The sky130 kit stays as a synthesized reference (`margam_cabac_sky130`).

<img src="runs/images/engine_run4.png" width="400" alt="cabac_engine after detailed routing">

The engine after detailed routing: the context SRAM and the bit buffer along the north edge, the neighbor line
in the southwest, the pins on the east (spine) edge.

**Status: not signed off.** The engine passes 27 of its 28 sign-off checks; the open one is the comparison of
its final netlist with the RTL as the sign-off tool reads it. The top is routed globally with no overflow; its
detailed routing, GDS and sign-off are open. The figures below come from the runs named beside them, at the
commits given; `runs/` has a record of each.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| clk_core setup, engine, slow corner | 8.47 ns, slack >= 0 | +0.053 ns (sign-off) | engine route 4, RTL 0d7c947 |
| hold, engine, fast corner | slack >= 0 | +0.017 ns (sign-off) | engine route 4 |
| clk_core setup, top, slow corner | slack >= 0 | +0.02 ns at global route, estimate | top route, 22676c8 |
| hold, top | slack >= 0 | +0.08 ns slow, +0.02 ns fast at global route, estimate | top route, 22676c8 |
| clk_fab, top | 13.33 ns | met at global route, estimate | top route, 22676c8 |
| clk_core insertion, through the hierarchy | 5.1 ns | 3.589 ns at global route, estimate | top route, 22676c8 |
| clk_core skew, all sinks of both levels | 0.8 ns | 0.662 ns at global route, estimate | top route, 22676c8 |
| utilization, engine at freeze | 53% | 52.0% placed (54.7% routed) | engine placement c6f2f8c, engine route 4 |
| utilization, top at freeze | 52% | 51.7% placed | top route, 22676c8 |
| plain channels | 30 um | 29.82 um | top placement, e73b44e |
| static IR drop, engine share | 1.5% | 0.085% | engine route 4 |
| static IR drop, top share | 1.5% | not run | |
| DRC and LVS, engine | clean | clean | engine route 4 |
| DRC and LVS, top | clean | not run | |
| global-route overflow, top | none | 0 | top route, 22676c8 |
| throughput, all four engines coding | 472 Mbin/s | 472.26 Mbin/s | bench throughput, 0d9c497 |
| throughput, whole workload | 300 Mbin/s | 434.53 Mbin/s | bench throughput, 0d9c497 |
| cells, engine (estimate 16,000) | at most 48,000 synthesized | 9,327 with FWD_DEPTH 16 | engine route 4 |
| cells, top (estimate 12,000) | at most 36,000 synthesized | 18,162 | top placement, e73b44e |
| bench on both kits' memory models | identical streams and cycles | identical, 12 runs | kit comparison, f50ab12 |
| sky130 reference at 85 MHz, ss 1.60 V 100 C | slack >= 0, all mapped | +4.617 ns clk_core, +2.446 ns clk_fab, all mapped | sky130 reference, 9877302 |
| coverage, engine | 90% lines and branches | 99.4%, 98.4% | engine route 4 |
| mutants, top and engine | 85% of 30, 70% of 20 in control | top 86.7% and 85%, engine 96.7% and 85% | mutants, 0d9c497 |

## What is closed and what is open

Closed: the specification and review table (`doc/`), the bit-exact reference model and its cases, the RTL of
both levels with all 17 SRAMs at size, the self-checking bench (all twelve runs pass on both kits' memory models),
the engine from synthesis to GDS with its views, the sky130 reference, and the project's own checks (four-state
run, kit comparison, flat timing, clock skew, scan shift, floorplan targets), each seen to fail once on a bad input.

Open, each with its figure in `signoff/pending`:

- The top is routed globally with no overflow but not yet in detail, so its GDS, views, IR drop and whole
  sign-off are not made, and flat timing has run only on its clock-tree database (-0.267 ns, an estimate).
- The engine's comparison of its final netlist with the RTL as the tool reads it fails on 39 coder registers.
- The AHB slave and register file place in the spine, not at the band's west end.
- RTL freeze is not declared.

## Using the repository

The project needs the installed `signoff` command (the sign-off tool), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 and
sky130 kits under `$PDK_ROOT`.

The test command, which CI runs on every landing (`.ci/run` installs what it uses and calls it):

    make ci

It runs the model's tests, checks the committed cases against their generator, runs `signoff run --only
lock,design,bench` on the top and the sky130 reference, takes the engine through synthesis and placement with its
floorplan check (and that check's failure on a perturbed copy), synthesizes the top on the placed engine's views
and the sky130 reference, and runs `signoff run --early` on every level.

Other targets: `make cases` (regenerate `tests/cases`), `make bench`, `make flow-ci` and `make -f flow/flow.mk
flow-engine-route` (engine to GDS and views), `make flow-top-to-detail-place` (top), `make sky130-check`,
`make xprop-check`, `make compare-kits`, `make check-flat-timing check-clock-skew check-scan check-own-bad`.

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
