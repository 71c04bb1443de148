#!/usr/bin/env python3
"""Writes designs/*.json from the RTL tree, so the three levels share one file list."""

import glob
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

BENCH_RUNS = [
    "+test=smoke",
    "+test=workload +rlat=16 +rgap=10",
    "+test=ipcm",
    "+test=padding",
    "+test=contexts",
    "+test=pictures +core_period_ns=20",
    "+test=errors",
    "+test=backpressure +case=ipcm +stall=30 +rgap=30 +rlat=20 +blat=40 +seed=7",
    "+test=core_reset +case=contexts",
    "+test=fab_reset +case=contexts",
    "+test=queue",
    "+test=field",
]

IHP_MACROS = [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
]

SKY130_MACROS = [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
]


def sources(folder):
    files = sorted(glob.glob(os.path.join(ROOT, folder, "*.sv")))
    files = [os.path.relpath(f, ROOT) for f in files]
    packages = [f for f in files if f.endswith("_pkg.sv")]
    return packages + [f for f in files if f not in packages]


def design(top, kit, engine_only):
    kit_files = sources("rtl/kit/" + kit)
    common = sources("rtl/common")
    engine = sources("rtl/engine")
    top_files = sources("rtl/top")
    bench_files = sources("tb")
    bench_files = [f for f in bench_files if not f.endswith("margam_cabac_tb.sv")] + ["tb/margam_cabac_tb.sv"]
    rtl = kit_files + common + engine + ([] if engine_only else top_files)
    bench = {
        "top": "margam_cabac_tb",
        "files": bench_files,
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "plusargs": BENCH_RUNS,
    }
    clocks = [{"port": "clk_core", "period_ns": 8.47, "target_ns": 8.47}]
    reset = {"port": "rst_core_n", "active": "low", "sync": False}
    more_resets = []
    if engine_only:
        bench["files"] = top_files + bench_files
        bench["instance"] = "dut.u_engine0"
    else:
        clocks.append({"port": "clk_fab", "period_ns": 13.33, "target_ns": 13.33})
        more_resets = [{"port": "rst_fab_n", "active": "low", "sync": True}]
    if kit == "sky130":
        clocks[0]["period_ns"] = 11.76
        clocks[0]["target_ns"] = 11.76
    macros = SKY130_MACROS if kit == "sky130" else list(IHP_MACROS)
    if kit == "ihp" and not engine_only:
        macros.append("cabac_engine")
    result = {
        "top": top,
        "files": rtl,
        "inc": [],
        "clocks": clocks,
        "reset": reset,
        "bench": bench,
        "spec": "doc/specification.rst",
        "model": "model/slice_model.py",
        "macros": macros,
        "platform": "sky130hd" if kit == "sky130" else "ihp-sg13g2",
        "flow": None,
        "goal": None,
        "lineage": {"kind": "own", "documents": []},
    }
    if more_resets:
        result["more_resets"] = more_resets
    return result


def main():
    out = os.path.join(ROOT, "designs")
    os.makedirs(out, exist_ok=True)
    levels = {
        "cabac_engine": design("cabac_engine", "ihp", True),
        "margam_cabac": design("margam_cabac", "ihp", False),
        "margam_cabac_sky130": design("margam_cabac", "sky130", False),
    }
    for name, content in levels.items():
        with open(os.path.join(out, name + ".json"), "w") as handle:
            json.dump(content, handle, indent=1)
            handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
