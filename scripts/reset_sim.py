#!/usr/bin/env python3
# ============================================================================
# reset_sim.py    Four-state reset simulation in Icarus Verilog
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "reset_sim_tb.sv"

# Compiler messages that the kit's cell models and the RTL always give. Icarus
# ignores the timing of an ifnone edge path, and every model's delay is zero.
KNOWN_MESSAGES = [
    re.compile(r"sorry: ifnone with an edge-sensitive path is not supported\."),
    re.compile(r"sorry: constant selects in always_\* processes are not fully supported"),
]


def fail(message):
    print(f"reset_sim: FAIL, {message}")
    sys.exit(1)


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    libraries = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    models = [
        libraries / "sg13g2_io/verilog/sg13g2_io.v",
        libraries / "sg13g2_stdcell/verilog/sg13g2_udp.v",
        libraries / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        libraries / "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        libraries / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]
    for model in models:
        if not model.is_file():
            fail(f"kit model {model} not found")
    return models


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the plywood top")
    parser.add_argument("--netlist", help="gate-level netlist in place of the RTL of design.json")
    parser.add_argument("--build", default="build/scripts/reset_sim", help="work folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for compile and for run")
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")

    # Sources
    if arguments.netlist:
        design = [Path(arguments.netlist)]
        label = f"netlist {arguments.netlist}"
    else:
        config = json.loads((ROOT / "design.json").read_text())
        design = [ROOT / name for name in config["files"]]
        label = "RTL of design.json"
    for source in design + [BENCH]:
        if not source.is_file():
            fail(f"{source} not found")
    sources = [BENCH] + design + kit_models()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    image = build / "reset_sim.vvp"
    compile_log = build / "compile.log"
    run_log = build / "run.log"
    for stale in (image, compile_log, run_log):
        stale.unlink(missing_ok=True)

    # Compile
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_sim_tb", "-o", str(image)]
    command += [str(source) for source in sources]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"iverilog took over {arguments.timeout} s")
    compile_log.write_text(result.stdout + result.stderr)
    unexpected = [line for line in (result.stdout + result.stderr).splitlines()
                  if line.strip() and not any(known.search(line) for known in KNOWN_MESSAGES)]
    if result.returncode != 0 or not image.is_file():
        for line in unexpected[:20]:
            print(line)
        fail(f"iverilog exit {result.returncode}, see {compile_log}")
    for line in unexpected[:20]:
        print(f"reset_sim: compiler: {line}")

    # Run
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"vvp took over {arguments.timeout} s")
    run_log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    bench_lines = [line for line in lines if line.startswith("RESET_SIM")]
    for line in bench_lines:
        print(line)

    # Verdict
    print(f"reset_sim: {label}")
    if result.returncode != 0:
        fail(f"vvp exit {result.returncode}, see {run_log}")
    if not bench_lines or bench_lines[-1] != "RESET_SIM PASS":
        fail(f"the bench did not end with RESET_SIM PASS, see {run_log}")
    if any("ERROR" in line for line in bench_lines):
        fail("the bench reported errors")
    print("reset_sim: PASS")


if __name__ == "__main__":
    main()
