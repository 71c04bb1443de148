# margam-cabac

margam-cabac is the slice-parallel CABAC entropy coder of an AVC-Intra class 100/200 encoder. Four engines each
code one slice at a time at one bin a cycle, so the block codes four bins a cycle, 472 Mbin/s at 118 MHz. Each
engine binarizes a slice's syntax elements, selects contexts from its left and top neighbors, codes the bins,
packs bytes with emulation prevention and pads the slice to its exact size; the top fetches and writes the slices
through four AXI4 masters and takes descriptors over AHB-Lite. This repository ports the block from sky130 to IHP
SG13G2 at 118 MHz, as a hardened engine partition (`cabac_engine`) placed four times around the top's spine
(`margam_cabac`), with 17 SRAMs. The sky130 kit stays as a synthesized reference (`margam_cabac_sky130`).

<img src="runs/images/top_run19.png" width="400" alt="margam_cabac after detailed routing">

The top after route repair (run 19, TopMetal2 hidden): the band with the four AXI masters and the staging SRAMs
along the north edge, the four engines 2x2, and the spine between them with the (m,n) table at mid-height.

**Status: the engine is signed off, the top is not.** The engine of route 6 (commit 837e280) gives SIGNOFF PASS in
a whole run from a clean checkout, 29 checks passed, and again at f23f8bc on the present RTL and bench, on the
cached database (30 checks passed). The top's run 19c (run 19, on the frozen RTL 7802fa8 and the views of engine
route 6, carried through the open-net and final stages by make at 0bb1355) was signed off whole with `--record`:
setup, hold, clocks, power, IR drop, antenna, routing, parasitics, DRC, LVS, levels, record, bench, coverage,
mutants, equivalence and RTL pass. Its verdict is still SIGNOFF FAIL, for one open class: 13 pins over their
capacitance limit and 2 over the slew limit at the slow corner, 6 of the former staging SRAM outputs. The other
failures in its report were pending rows with nothing left under them, since removed. Three fixes for it were
tried and none is in the flow: holding the SRAMs' capture registers at their pins (run 20) placed better than
run 19, but its global route left overflow in three tries; a second repair after route repair with 20% margins
stopped in its incremental global route (GRT-0232, run 19d); the same repair of only the 14 nets over a limit
routed, but its detailed route broke two clock-trunk nets and stopped (DRT-0206). Every miss stands in
`signoff/pending`. The figures below come from the runs named beside them, at the commits given; `runs/` has a
record of each.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| clk_core setup, engine, slow corner | 8.47 ns, slack >= 0 | +0.083 ns (sign-off) | engine route 6, 837e280 |
| hold, engine, fast corner | slack >= 0 | +0.055 ns (sign-off) | engine route 6, 837e280 |
| clk_core setup, top, slow corner | slack >= 0 | +0.011 ns (sign-off) | top run 19c, 0bb1355 |
| hold, top, fast corner | slack >= 0 | +0.037 ns (sign-off) | top run 19c, 0bb1355 |
| flat timing, both levels, every mode and corner | slack >= 0 | -0.086 ns setup (AHB read data to its west pin), -0.007 ns hold (axi2_rdata[28], fast corner) | top run 19c, check at 1dc472c |
| clk_core insertion, through the hierarchy | 5.1 ns | 4.198 ns (flat check) | top run 19c, 0bb1355 |
| clk_core skew, all sinks of both levels | 0.8 ns | 0.778 ns (flat check, 12,107 registers and SRAM clock pins) | top run 19c, 0bb1355 |
| engine clock skew | within the 0.8 ns | 0.32 ns (sign-off) | engine route 6, 837e280 |
| utilization, engine at freeze | 53% | 52.79% placed | engine route 6, 837e280 |
| utilization, top at freeze | 52% | 51.77% placed | top run 18, a645810 |
| die area goals | engine 1.025 mm2, top 6.22 mm2 | engine 1.020 mm2, top 6.192 mm2 (sign-off goals pass) | engine route 6, 837e280; top run 19c, 0bb1355 |
| plain channels | 30 um | 29.82 um | top run 18, a645810 |
| static IR drop, engine share | 1.5% | 0.115% | engine route 6, 837e280 |
| static IR drop, top share | 1.5% | 0.156% VDD, 0.178% VSS (sign-off) | top run 19c, 0bb1355 |
| DRC and LVS, engine | clean | clean | engine route 6, 837e280 |
| DRC and LVS, top | clean | clean (density not checked by sign-off) | top run 19c, 0bb1355 |
| electrical limits, top | none over | 13 pins over their capacitance limit (worst 735 fF against 600), 2 over the slew limit (2.947 ns against 2.507), at the slow corner | top run 19c, 0bb1355 |
| power, engine, workload | | 12.17 mW | engine route 6, 837e280 |
| power, top, workload | | 70.59 mW (sign-off: 48.68 mW in the four engines at their own 12.17 mW each, 0.58 mW in the top's SRAMs; of the top's own 21.34 mW, 10.25 mW in its clock buffers and gates and 0.009 mW leakage, summed from sign-off's instance table) | top run 19c, 0bb1355 |
| throughput, all four engines coding | 472 Mbin/s | 472.26 Mbin/s | bench in top run 19c's sign-off, 0bb1355 |
| throughput, whole workload | 300 Mbin/s | 434.52 Mbin/s | bench in top run 19c's sign-off, 0bb1355 |
| cells, engine (estimate 16,000) | at most 48,000 synthesized | 9,391 with FWD_DEPTH 16 | engine route 6, 837e280 |
| cells, top (estimate 12,000) | at most 36,000 synthesized | 18,917 | top run 18 synthesis, a645810 |
| scan chains, top | about 1,000 flops | 921 to 924 flops (5 clk_core chains), 506 (clk_fab), shift simulation passes | top run 19, f2ee895 |
| bench on both kits' memory models | identical streams and cycles | identical, 12 runs | kit comparison at 7802fa8 |
| sky130 reference at 85 MHz, ss 1.60 V 100 C | slack >= 0, all mapped | +4.510 ns clk_core, +2.446 ns clk_fab, all mapped | sky130 reference at 7802fa8 |
| coverage, engine | 90% lines and branches | 99.4%, 98.8% | engine route 6, 837e280 |
| coverage, top | 90% lines and branches | 99.6%, 99.0% | top run 19c sign-off, 0bb1355 |
| mutants, engine | 85% of 30, 70% of 20 in control | 96.7%, 90% | engine route 6, 837e280 |
| mutants, top | 85% of 30, 70% of 20 in control | 86.7%, 90% | top run 19c sign-off, 0bb1355 |

## What is closed and what is open

Closed: the specification and review table (`doc/`), the bit-exact reference model and its cases, the RTL of
both levels with all 17 SRAMs at size, the self-checking bench (all twelve runs pass on both kits' memory models),
the engine from synthesis to GDS and views with its sign-off, the sky130 reference, the hand-off scripts
(`make handoff`: GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode and a manifest), the
integration notes, and the project's own checks (four-state run, kit comparison, flat timing, clock skew, scan
shift, floorplan targets), each seen to fail once on a bad input. On the top, every sign-off check but the
electrical limits passes on run 19c's whole run (timing in both modes at every corner, clocks, power, IR drop,
antenna, routing, parasitics, DRC, LVS, levels, record), the flat clock check passes at 4.198 ns of insertion and
0.778 ns of skew (run 19c), and the scan shift runs through all 22 chains of the top and the 4 of the engine (run
19).

Open, each with its figure in `signoff/pending`:

- The top is not signed off: on run 19c, 13 pins are over their capacitance limit at the slow corner (worst
  735 fF against 600 fF, a sg13g2_buf_2 in the spine driving 1.45 mm to the west-edge output buffer of
  ahb_hrdata[2]) and 2 over the slew limit on that net; 6 of the 13 are staging SRAM outputs over 64 fF, whose
  capture registers placed up to 1.3 mm from the SRAM's pins. Three fixes were tried and are left out of the
  flow: holding the capture registers at their pins (`TOP_CAPTURE_AT_PINS=1`, at most 33 um away on run 20's
  placement), whose global route left overflow in three tries; a second repair after route repair with 20%
  margins over the whole design, whose incremental global route stopped with GRT-0232; and the same repair of
  only the 14 nets over a limit (`flow-top-route-electrical`), whose detailed route broke two clock-trunk nets
  (DRT-0206, run 19d). The trunk's wires are what an incremental detailed route near them breaks, as route
  repair did on run 19; keeping the router off them is the next step.
- The flat timing check across both levels misses by 0.086 ns of setup on the AHB read data path to its west
  pin, through the same 1.45 mm net, and by 0.007 ns of hold at the fast corner on axi2_rdata[28], whose capture
  clock runs 7 ps later with the engines' clock pins loaded by their netlists (run 19c). Sign-off, which times
  the engines by their Liberty views, passes both.
- The top's AHB-Lite slave, register file and rate-control registers place in the spine, up to 2,067 um from
  their west-edge pins, against the floorplan check's 900 um. Three attempts have missed: a placement fence
  (RSZ-2008), a move into the band above staging SRAM 0 (-1.9 ns in channel 0), and a box of its own at the west
  edge with the rest placed again around it, which meets the bound at 436 um but costs 31% of wire length and
  takes the top to 52.38% utilization against 52% (runs/top_placement.rst). It stays pending.
- The global router's region adjustments wrap to 65,534 tracks on gcell edges without capacity, so every top
  run so far was globally routed with free Metal2 and Metal4 over the engines and SRAMs. The exact capacity
  (flow/margam_cabac/route_layers_exact.tcl) leaves 16 of overflow where band-to-spine wires cross the SRAM row
  on run 20's placement; the flow keeps run 19's adjustments until that crossing has room (runs/top_route.rst).
- No whole `make signoff` from an empty build has been run on the present flow; run 19c was made by make on
  the cached stages of run 19, which the present flow reproduces stage by stage, and run 20 in a copy of the
  flow folder. Release 1.0 is not made.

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
the whole sign-off of every level and the project's own checks after it; both take hours and run outside CI. Two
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
