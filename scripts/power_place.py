#!/usr/bin/env python3
# ============================================================================
# power_place.py    Workload power of a placed database
# ============================================================================

import argparse
import collections
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import power_breakdown  # noqa: E402
import power_idle  # noqa: E402
import scan_flush  # noqa: E402

NAME = "power_place"
WRAPPER = ROOT / "scripts" / "power_place_tb.sv"
SESSION = ROOT / "scripts" / "power_place.tcl"
BREAKDOWN = ROOT / "scripts" / "power_breakdown.py"
DESIGN = ROOT / "design.json"
SCOPE = ["power_place_tb", "bench", "dut"]
MIN_ANNOTATED = 0.98
CLOSED_RATIO = 0.5
GATE_CELLS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")


def fail(message):
    print(f"{NAME}: FAIL, {message}")
    sys.exit(1)


# The imported helpers report through this script's fail()
scan_flush.fail = fail
power_breakdown.fail = fail
power_idle.fail = fail
power_idle.NAME = NAME


def run(command, log, timeout, what, environment=None):
    started = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"{what} took over {timeout} s, see {log}")
    if result.returncode != 0:
        print("\n".join(Path(log).read_text(errors="replace").splitlines()[-30:]))
        fail(f"{what} exit {result.returncode}, see {log}")
    print(f"{NAME}: {what} took {time.time() - started:.0f} s")


# ----------------------------------------------------------------------------
# Workload run of design.json
# ----------------------------------------------------------------------------

def workload_bench():
    if not DESIGN.is_file():
        fail(f"{DESIGN} not found")
    design = json.loads(DESIGN.read_text())
    bench = design.get("bench", {})
    runs = [line for line in bench.get("plusargs", []) if re.search(r"(^|\s)\+test=workload(\s|$)", line)]
    if len(runs) != 1:
        fail(f"design.json gives {len(runs)} bench runs with +test=workload, not one")
    clocks = design.get("clocks", [])
    if not clocks or "period_ns" not in clocks[0]:
        fail("design.json gives no clock period")
    for key in ("top", "files", "timescale"):
        if not bench.get(key):
            fail(f"design.json gives no bench {key}")
    files = [ROOT / path for path in bench["files"]]
    folders = [ROOT / path for path in bench.get("data", [])]
    if len(folders) != 1:
        fail(f"design.json gives {len(folders)} bench data folders, not one")
    for path in files:
        if not path.is_file():
            fail(f"{path} not found")
    if not folders[0].is_dir():
        fail(f"{folders[0]} not found")
    return {"top": bench["top"], "files": files, "defines": bench.get("defines", []),
            "timescale": bench["timescale"], "plusargs": runs[0].split(), "cases": folders[0],
            "period_ns": float(clocks[0]["period_ns"]), "clocks": clocks}


def simulate(arguments, bench, netlist, liberty, srams, build, activity_path):
    dump = build / "workload.vcd"
    dump.unlink(missing_ok=True)
    instances = scan_flush.read_netlist(netlist)
    print(f"{NAME}: {len(instances)} instances in {netlist}")

    # Cell models as for the scan flush
    cells = build / "liberty_cells.v"
    run(["yosys", "-q", "-l", str(build / "yosys.log"), "-p",
         f"read_liberty -ignore_miss_func {liberty[0]}; write_verilog -noattr {cells}"],
        build / "yosys.out", arguments.timeout, "yosys")

    # Simulation
    binary = build / "obj" / "Vpower_place_tb"
    binary.unlink(missing_ok=True)
    # Synthesized nets are named _NNNNN_, which Verilator leaves out of a trace by default
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--trace-depth", "3",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "power_place_tb",
               "--timescale", bench["timescale"], "-O1", "-j", str(arguments.jobs), "--Mdir", str(build / "obj")]
    command += [f"-D{define}" for define in bench["defines"]]
    command += [str(WRAPPER)] + [str(path) for path in bench["files"]]
    command += [str(netlist), str(cells), str(scan_flush.OWN_CELLS)] + [str(path) for path in srams]
    run(command, build / "verilator.log", arguments.timeout, "verilator")
    if not binary.is_file():
        fail(f"verilator gave no {binary}")
    plusargs = bench["plusargs"] + [f"+cases={bench['cases']}/", f"+vcd={dump}",
                                    f"+period_ns={bench['period_ns']}"]
    print(f"{NAME}: bench {bench['top']} {' '.join(plusargs)}")
    run([str(binary)] + plusargs, build / "run.log", arguments.timeout, "the workload run")
    log = (build / "run.log").read_text(errors="replace").splitlines()
    for line in log:
        if line.startswith(("FIGURE", "workload:", "test ")):
            print(line)
    verdicts = [line for line in log if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        fail(f"the bench did not end with BENCH PASS, see {build / 'run.log'}")
    ends = [line for line in log if line.startswith("POWER_PLACE end ")]
    if len(ends) != 1:
        fail("the run gave no end time")
    end = float(ends[0].split()[2])

    # Activity over the whole run, as sign-off counts it
    if not dump.is_file() or dump.stat().st_size == 0:
        fail(f"{dump} is missing or empty")
    started = time.time()
    nets = power_idle.read_vcd(dump, 0.0, end, SCOPE)
    print(f"{NAME}: reading the dump ({dump.stat().st_size / 1e9:.2f} GB) took {time.time() - started:.0f} s")
    for clock in bench["clocks"]:
        density = 2 / (clock["period_ns"] * 1e-9)
        seen = nets.get(clock["port"], (0.0, 0.0))[0]
        if abs(seen - density) > 0.01 * density:
            fail(f"{clock['port']} toggles {seen:.4g} times a second over the run, not {density:.4g}")
    written, missing = power_idle.pin_activity(instances, nets, activity_path)
    print(f"{NAME}: window 0 to {end:.1f} ns (the whole run), {len(nets)} nets in the dump, "
          f"{written} pin activities written, {len(missing)} nets not in the dump")
    if written == 0:
        fail(f"{activity_path} holds no pin activity")
    if not arguments.keep_dump:
        dump.unlink()


# ----------------------------------------------------------------------------
# Clock pins on free and gated branches
# ----------------------------------------------------------------------------
# Without a tree, every flop clock pin sits either on a clock net from the pad
# or below a clock gate. A gate counts as closed for most of the workload when
# its GCLK toggles less than half as often as its CLK.

def clock_branches(netlist, library, activity, table):
    trees, _ = power_breakdown.trace_clocks(netlist, library, built=False)
    power = {row[0]: row[5] for row in table}
    lines = []
    totals = collections.Counter()
    gates = []
    for clock, tree in trees.items():
        free = 0
        macros = 0
        behind = collections.Counter()
        for driver, sinks in tree["sinks"].items():
            gate = None
            if driver is not None:
                gate = power_breakdown.nearest(tree, driver, lambda cell: netlist.kinds[cell] == "gate")
            for sink in sinks:
                if netlist.kinds[sink] == "macro":
                    macros += 1
                elif gate is None:
                    free += 1
                else:
                    behind[gate] += 1
        for gate in (name for name in tree["order"] if netlist.kinds[name] == "gate"):
            cell = netlist.instances[gate][0]
            if cell not in GATE_CELLS:
                fail(f"clock gate {gate} is a {cell}, not one of {', '.join(GATE_CELLS)}")
            pins = [f"{gate}.CLK", f"{gate}.GCLK"]
            for pin in pins:
                if pin not in activity:
                    fail(f"no activity on {pin}")
            clock_rate = activity[pins[0]][0]
            ratio = activity[pins[1]][0] / clock_rate if clock_rate else 0.0
            gates.append((gate, clock, behind[gate], ratio))
        gated = sum(behind.values())
        closed = sum(count for gate, _, count, ratio in gates if gate in behind and ratio < CLOSED_RATIO)
        pad = tree["pad"]
        lines.append([clock, free, gated, closed, macros, len([g for g in gates if g[1] == clock]),
                      f"{power.get(pad, 0.0) * 1e3:.3f}"])
        totals.update({"free": free, "gated": gated, "closed": closed})
    return lines, gates, totals


def print_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    layout = "  ".join(f"{{:<{width}}}" if column == 0 else f"{{:>{width}}}" for column, width in enumerate(widths))
    for row in [header] + rows:
        print(layout.format(*row))


# ----------------------------------------------------------------------------
# Breakdown tables
# ----------------------------------------------------------------------------

def read_breakdown(path):
    if not Path(path).is_file():
        fail(f"{path} not found")
    sections = collections.defaultdict(dict)
    with open(path, newline="") as stream:
        for row in csv.reader(stream):
            if not row or row[0] == "section":
                continue
            if row[0] == "group" and len(row) == 8:
                sections["group"][row[1]] = float(row[6])
            elif row[0] == "unit" and len(row) == 9:
                sections["unit"][row[1]] = float(row[6])
    if not sections["group"] or not sections["unit"]:
        fail(f"{path} holds no group or unit table")
    return sections


def main():
    parser = argparse.ArgumentParser(description="Workload power of a placed database with ideal clocks")
    parser.add_argument("--odb", required=True, help="placed database (3_place.odb)")
    parser.add_argument("--sdc", help="its constraints (default: the .sdc beside the database)")
    parser.add_argument("--sram-liberty", help="SRAM Liberty, typical corner (default: the kit's)")
    parser.add_argument("--activity", help="pin activity table of an earlier run, used instead of a new simulation")
    parser.add_argument("--baseline", help="breakdown table (.csv) of another run to compare with")
    parser.add_argument("--build", default="build/scripts/power_place", help="work folder")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs and tool threads")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each step")
    parser.add_argument("--keep-dump", action="store_true", help="keep the value change dump")
    arguments = parser.parse_args()
    started = time.time()

    odb = Path(arguments.odb).resolve()
    sdc = Path(arguments.sdc).resolve() if arguments.sdc else odb.with_suffix(".sdc")
    for tool in ("verilator", "yosys", "openroad"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")
    pdk = os.environ.get("PDK_ROOT")
    flow = os.environ.get("FLOW_HOME")
    if not pdk or not flow:
        fail("PDK_ROOT and FLOW_HOME must be set")
    platform = Path(flow) / "platforms/ihp-sg13g2"
    liberty = [platform / "lib/sg13g2_stdcell_typ_1p20V_25C.lib", platform / "lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    sram_liberty = Path(arguments.sram_liberty or Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib" /
                        f"{power_breakdown.SRAM_CELL}_typ_1p20V_25C.lib")
    sram_models = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    srams = [sram_models / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
             sram_models / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    for path in [odb, sdc, sram_liberty, platform / "setRC.tcl", WRAPPER, SESSION] + liberty + srams:
        if not path.is_file():
            fail(f"{path} not found")
    bench = workload_bench()

    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    table = build / "instances.tsv"
    report = build / "power_place.txt"
    for stale in (table, report, report.with_suffix(".csv")):
        stale.unlink(missing_ok=True)

    # Netlist of the database
    netlist = build / "place.v"
    netlist.unlink(missing_ok=True)
    writer = build / "write_netlist.tcl"
    writer.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", str(arguments.jobs), "-exit", str(writer)],
        build / "write_netlist.log", arguments.timeout, "the netlist")
    if not netlist.is_file() or netlist.stat().st_size == 0:
        fail(f"openroad wrote no {netlist}")

    # Activity
    if arguments.activity:
        activity_path = Path(arguments.activity).resolve()
        if not activity_path.is_file() or activity_path.stat().st_size == 0:
            fail(f"activity file {activity_path} is missing or empty")
    else:
        activity_path = build / "activity.tsv"
        activity_path.unlink(missing_ok=True)
        simulate(arguments, bench, netlist, liberty, srams, build, activity_path)

    # Power at the typical corner
    environment = dict(os.environ,
                       POWER_LIBERTY=" ".join(str(path) for path in liberty + [sram_liberty]),
                       POWER_ODB=str(odb), POWER_SDC=str(sdc), POWER_ACTIVITY=str(activity_path),
                       POWER_LEFT=str(build / "unannotated.txt"), POWER_TABLE=str(table))
    run(["openroad", "-no_init", "-no_splash", "-threads", str(arguments.jobs), "-exit", str(SESSION)],
        build / "power.log", arguments.timeout, "openroad", environment)
    log = (build / "power.log").read_text(errors="replace")
    counts = re.search(r"^POWER_PLACE pins (\d+) annotated (\d+) ports (\d+)$", log, re.M)
    if counts is None or not re.search(r"^POWER_PLACE done$", log, re.M):
        fail(f"{build / 'power.log'} gives no pin count or did not finish")
    pins, annotated, ports = (int(value) for value in counts.groups())
    print(f"{NAME}: {annotated} of {pins} pins annotated ({100 * annotated / max(pins, 1):.2f}%), "
          f"{ports} input ports")
    if pins == 0 or annotated < MIN_ANNOTATED * pins:
        fail(f"only {annotated} of {pins} pins have an activity, see {build / 'unannotated.txt'}")
    if not table.is_file() or table.stat().st_size == 0:
        fail(f"{table} is missing or empty")

    # Breakdown
    command = [sys.executable, str(BREAKDOWN), "--instances", str(table), "--netlist", str(netlist),
               "--activity", str(activity_path), "--sram-liberty", str(sram_liberty),
               "--liberty"] + [str(path) for path in liberty] + [
               "--title", f"workload at placement, ideal clocks, {odb}", "--output", str(report), "--placed"]
    with open(build / "breakdown.log", "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("\n".join((build / "breakdown.log").read_text().splitlines()[-20:]))
        fail(f"the breakdown failed, see {build / 'breakdown.log'}")
    sections = read_breakdown(report.with_suffix(".csv"))

    # Clock pins on free and gated branches
    library = {}
    for path in liberty + [sram_liberty]:
        power_breakdown.read_liberty(path, library)
    design = power_breakdown.Netlist(netlist, library)
    rows = power_breakdown.read_table(table)
    activity = power_breakdown.read_activity(str(activity_path))
    clock_rows, gates, totals = clock_branches(design, library, activity, rows)

    # Summary
    print()
    print("Workload power at placement, typical corner, ideal clocks")
    print(f"database  {odb}")
    print(f"report    {report}")
    print()
    print_table(["group", "mW"], [[group, f"{value:.3f}"] for group, value in sections["group"].items()])
    print()
    units = sorted(sections["unit"].items(), key=lambda item: -item[1])
    print_table(["unit", "mW"], [[unit, f"{value:.3f}"] for unit, value in units])
    print()
    print("No clock tree is built, so the tree's buffers are absent and each clock pad")
    print("drives its whole ideal net (the pads group holds that net's switching power).")
    print("Flip-flop clock pins by branch, the placement-stage proxy for the tree:")
    print()
    print_table(["clock", "free", "gated", "closed", "SRAM", "gates", "pad mW"], clock_rows)
    print()
    closed_gates = [gate for gate in gates if gate[3] < CLOSED_RATIO]
    print(f"{len(gates)} clock gates, {len(closed_gates)} closed for most of the workload "
          f"(GCLK below {CLOSED_RATIO:.0%} of CLK toggles), {totals['closed']} flip-flops behind those, "
          f"{totals['gated']} behind any gate, {totals['free']} on free clocks")
    with open(build / "gates.tsv", "w") as stream:
        stream.write("gate\tclock\tflops\tgclk_to_clk\n")
        for gate, clock, count, ratio in sorted(gates, key=lambda gate: gate[3]):
            stream.write(f"{gate}\t{clock}\t{count}\t{ratio:.4f}\n")
    print(f"gate table {build / 'gates.tsv'}")

    # Difference from a baseline
    if arguments.baseline:
        baseline = read_breakdown(arguments.baseline)
        print()
        print(f"Difference from {arguments.baseline}")
        for section in ("group", "unit"):
            keys = list(dict.fromkeys(list(baseline[section]) + list(sections[section])))
            difference = [[key, f"{baseline[section].get(key, 0.0):.3f}", f"{sections[section].get(key, 0.0):.3f}",
                           f"{sections[section].get(key, 0.0) - baseline[section].get(key, 0.0):+.3f}"]
                          for key in keys]
            if section == "unit":
                difference.sort(key=lambda row: float(row[3]))
            print()
            print_table([section, "baseline mW", "this mW", "change mW"], difference)

    print()
    print(f"{NAME}: total {sections['group'].get('total', 0.0):.3f} mW in {time.time() - started:.0f} s")
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    main()
