#!/usr/bin/env python3
# ============================================================================
# power_idle.py    Idle power of the final netlist with both clocks
# ============================================================================

import argparse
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
import scan_flush  # noqa: E402

NAME = "power_idle"
BENCH = ROOT / "scripts" / "power_idle_tb.sv"
SESSION = ROOT / "scripts" / "power_idle.tcl"
BREAKDOWN = ROOT / "scripts" / "power_breakdown.py"
SCOPE = ["power_idle_tb", "dut"]
MIN_ANNOTATED = 0.98
PORTS = ["core_clk", "io_clk", "rst_n", "hit_valid", "peak_ready", "test_mode", "scan_en"] + \
    [f"hit_data[{bit}]" for bit in range(16)] + ["hit_type[0]", "hit_type[1]"] + [f"scan_in[{bit}]" for bit in range(4)]
CLOCK_DENSITY = {"core_clk": 2 / 7.299e-9, "io_clk": 2 / 20e-9}


def fail(message):
    print(f"{NAME}: FAIL, {message}")
    sys.exit(1)


# The imported helpers report through this script's fail()
scan_flush.fail = fail
power_breakdown.fail = fail


def run(command, log, timeout, what, environment=None):
    started = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        fail(f"{what} took over {timeout} s, see {log}")
    if result.returncode != 0:
        print("\n".join(Path(log).read_text(errors="replace").splitlines()[-30:]))
        fail(f"{what} exit {result.returncode}, see {log}")
    print(f"{NAME}: {what} took {time.time() - started:.0f} s")


# ----------------------------------------------------------------------------
# Value change dump
# ----------------------------------------------------------------------------
# Toggles and time high within the window of every bit of the netlist's top
# module (by net name) and of the cell ports kept as scopes (by instance and
# pin). A value counts at the end of its time step, as Verilator dumps it.

def read_vcd(path, start, end, scope_path=SCOPE):
    depth = len(scope_path)
    scope = []
    names = {}
    widths = {}
    scale = None
    values = {}
    since = {}
    high = {}
    toggles = {}
    now = 0.0
    with open(path) as stream:
        for line in stream:
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = " ".join(words[1:]) if len(words) > 1 else next(stream).strip()
                match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                if match is None:
                    fail(f"{path}: unparsed timescale {text}")
                unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
                scale = int(match.group(1)) * unit
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope[:depth] == scope_path and len(scope) <= depth + 1:
                width = int(words[2])
                code = words[3]
                name = words[4]
                bits = [name]
                match = re.match(r"\[(\d+)(?::(\d+))?\]", words[5]) if len(words) > 6 else None
                if match and match.group(2) is not None:
                    msb, lsb = int(match.group(1)), int(match.group(2))
                    step = -1 if msb >= lsb else 1
                    bits = [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
                elif match:
                    bits = [f"{name}[{match.group(1)}]"]
                if len(bits) != width or widths.setdefault(code, width) != width:
                    fail(f"{path}: unparsed declaration: {line.strip()}")
                if len(scope) == depth + 1:
                    bits = [(scope[depth], bit) for bit in bits]
                names.setdefault(code, []).append(bits)
        if scale is None:
            fail(f"{path} has no timescale")
        if not names:
            fail(f"{path} holds no signal of {'.'.join(scope_path)}")

        def change(code, value):
            width = widths[code]
            value = value.rjust(width, "0")[-width:]
            old = values.get(code)
            if old is None:
                values[code] = value
                since[code] = [now] * width
                high[code] = [0.0] * width
                toggles[code] = [0] * width
                return
            if old == value:
                return
            inside = start < now <= end
            spans = since[code]
            for bit in range(width):
                if old[bit] != value[bit]:
                    if old[bit] == "1":
                        high[code][bit] += max(0.0, min(now, end) - max(spans[bit], start))
                    spans[bit] = now
                    if inside:
                        toggles[code][bit] += 1
            values[code] = value

        # Single bits take this shorter path, since a workload dump holds
        # hundreds of millions of their changes: value, since, time high, toggles
        scalars = {code: [None, 0.0, 0.0, 0] for code, width in widths.items() if width == 1}
        inside = False
        lookup = scalars.get
        for line in stream:
            first = line[0]
            if first == "0" or first == "1":
                state = lookup(line[1:].rstrip())
                if state is None:
                    continue
                value = first
            elif first == "#":
                now = int(line[1:]) * scale
                if now > end:
                    break
                inside = start < now
                continue
            elif first in "xzXZ":
                state = lookup(line[1:].strip())
                if state is None:
                    continue
                value = "0"
            elif first in "bB":
                value, code = line[1:].split()
                if code in names:
                    change(code, re.sub(r"[xzXZ]", "0", value))
                continue
            else:
                continue
            old = state[0]
            if old == value:
                continue
            if old is None:
                state[0] = value
                state[1] = now
                continue
            if old == "1":
                state[2] += max(0.0, min(now, end) - max(state[1], start))
            state[0] = value
            state[1] = now
            if inside:
                state[3] += 1
        for code, (value, at, on, count) in scalars.items():
            if value is not None and code not in values:
                values[code] = value
                since[code] = [at]
                high[code] = [on]
                toggles[code] = [count]
            elif value is not None:
                fail(f"{path}: signal {code} is dumped both as a bit and as a vector")
    if now < end - 0.001:
        fail(f"{path} ends at {now:.1f} ns, before the window's end at {end:.1f} ns")

    seconds = (end - start) * 1e-9
    activity = {}
    for code, declarations in names.items():
        if code not in values:
            continue
        for bit in range(widths[code]):
            on = high[code][bit]
            if values[code][bit] == "1":
                on += max(0.0, end - max(since[code][bit], start))
            for bits in declarations:
                activity[bits[bit]] = (toggles[code][bit] / seconds, on / (end - start))
    return activity


# ----------------------------------------------------------------------------
# Pin activity table
# ----------------------------------------------------------------------------
# The dump holds the top module's nets and the ports of the cells that
# Verilator kept as scopes (instance.pin). A net that Verilator folded into a
# cell takes the activity of a traced pin on it. Every instance pin then
# takes its net's activity, named as in the sign-off tables.

def pin_activity(instances, traced, path, ports=PORTS):
    connections = []
    for name, (cell, pins) in instances.items():
        for pin, expression in pins.items():
            if not expression:
                continue
            bits = power_breakdown.net_list(expression)
            for index, net in enumerate(bits):
                key = f"{name}.{pin}" if not expression.startswith("{") else f"{name}.{pin}[{len(bits) - 1 - index}]"
                connections.append((key, net))
    nets = {name: value for name, value in traced.items() if isinstance(name, str)}
    for key, net in connections:
        pin = tuple(key.rsplit(".", 1))
        if net not in nets and pin in traced:
            nets[net] = traced[pin]

    written = 0
    missing = set()
    with open(path, "w") as stream:
        stream.write("pin\tdensity\tduty\n")
        for port in ports:
            if port not in traced:
                fail(f"the dump has no port {port}")
            stream.write(f"{port}\t{traced[port][0]:.6g}\t{traced[port][1]:.6g}\n")
        for key, net in connections:
            if net not in nets:
                missing.add(net)
                continue
            density, duty = nets[net]
            stream.write(f"{key}\t{density:.6g}\t{duty:.6g}\n")
            written += 1
    return written, missing


def main():
    parser = argparse.ArgumentParser(description="Idle power: both clocks running and no hits after reset")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the design")
    parser.add_argument("--netlist", help="final netlist (default SIGNOFF/layout/final.v)")
    parser.add_argument("--odb", help="final database (default SIGNOFF/layout/final.odb)")
    parser.add_argument("--spef", help="typical parasitics (default SIGNOFF/parasitics/typ_1p20V_25C.spef)")
    parser.add_argument("--sram-liberty",
                        help="SRAM Liberty that sign-off's power run read (default SIGNOFF/power/macro0.lib)")
    parser.add_argument("--activity",
                        help="pin activity table of an earlier idle run, used instead of a new simulation")
    parser.add_argument("--build", default="build/scripts/power_idle", help="work folder")
    parser.add_argument("--window-ns", type=float, default=10000.0, help="length of the idle window")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs and tool threads")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each step")
    arguments = parser.parse_args()

    signoff = Path(arguments.signoff)
    netlist = Path(arguments.netlist or signoff / "layout/final.v")
    odb = Path(arguments.odb or signoff / "layout/final.odb")
    spef = Path(arguments.spef or signoff / "parasitics/typ_1p20V_25C.spef")
    sram_liberty = Path(arguments.sram_liberty or signoff / "power/macro0.lib")
    for tool in ("verilator", "yosys", "openroad"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")
    pdk = os.environ.get("PDK_ROOT")
    flow = os.environ.get("FLOW_HOME")
    if not pdk or not flow:
        fail("PDK_ROOT and FLOW_HOME must be set")
    platform = Path(flow) / "platforms/ihp-sg13g2/lib"
    liberty = [platform / "sg13g2_stdcell_typ_1p20V_25C.lib", platform / "sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    sram_models = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    srams = [sram_models / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
             sram_models / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    for path in [netlist, odb, spef, sram_liberty] + liberty + srams:
        if not path.is_file():
            fail(f"{path} not found")

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    table = build / "instances.tsv"
    table.unlink(missing_ok=True)
    if arguments.activity:
        activity_path = Path(arguments.activity)
        if not activity_path.is_file() or activity_path.stat().st_size == 0:
            fail(f"activity file {activity_path} is missing or empty")
    else:
        activity_path = build / "activity.tsv"
        activity_path.unlink(missing_ok=True)
        simulate(arguments, netlist, liberty, srams, build, activity_path)
    power(arguments, netlist, liberty + [sram_liberty], odb, spef, activity_path, build, table)
    print(f"{NAME}: PASS")


def simulate(arguments, netlist, liberty, srams, build, activity_path):
    dump = build / "idle.vcd"
    dump.unlink(missing_ok=True)
    instances = scan_flush.read_netlist(netlist)
    print(f"{NAME}: {len(instances)} instances in {netlist}")

    # Cell models as for the scan flush
    cells = build / "liberty_cells.v"
    run(["yosys", "-q", "-l", str(build / "yosys.log"), "-p",
         f"read_liberty -ignore_miss_func {liberty[0]}; write_verilog -noattr {cells}"],
        build / "yosys.out", arguments.timeout, "yosys")

    # Simulation
    binary = build / "obj" / "Vpower_idle_tb"
    binary.unlink(missing_ok=True)
    # Synthesized nets are named _NNNNN_, which Verilator leaves out of a trace by default
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--trace-depth", "2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "power_idle_tb", "-DFUNCTIONAL",
               "-O1", "-j", str(arguments.jobs), "--Mdir", str(build / "obj"),
               str(BENCH), str(netlist), str(cells), str(scan_flush.OWN_CELLS)] + [str(path) for path in srams]
    run(command, build / "verilator.log", arguments.timeout, "verilator")
    if not binary.is_file():
        fail(f"verilator gave no {binary}")
    run([str(binary), f"+window_ns={arguments.window_ns}", f"+vcd={dump}"], build / "run.log",
        arguments.timeout, "the idle run")
    lines = [line for line in (build / "run.log").read_text().splitlines() if line.startswith("POWER_IDLE")]
    for line in lines:
        print(line)
    if not lines or lines[-1] != "POWER_IDLE PASS":
        fail(f"the bench did not end with POWER_IDLE PASS, see {build / 'run.log'}")
    window = [line for line in lines if line.startswith("POWER_IDLE window ")]
    if len(window) != 1:
        fail("the bench gave no window")
    start, end = (float(value) for value in window[0].split()[2:4])

    # Activity of every net, then of every pin
    if not dump.is_file() or dump.stat().st_size == 0:
        fail(f"{dump} is missing or empty")
    nets = read_vcd(dump, start, end)
    for clock, density in CLOCK_DENSITY.items():
        seen = nets.get(clock, (0.0, 0.0))[0]
        if abs(seen - density) > 0.01 * density:
            fail(f"{clock} toggles {seen:.4g} times a second in the window, not {density:.4g}")
    written, missing = pin_activity(instances, nets, activity_path)
    print(f"{NAME}: window {start:.1f} to {end:.1f} ns, {len(nets)} nets in the dump, "
          f"{written} pin activities written, {len(missing)} nets not in the dump")
    if written == 0:
        fail(f"{activity_path} holds no pin activity")


# ----------------------------------------------------------------------------
# Power at the typical corner with sign-off's database and parasitics
# ----------------------------------------------------------------------------

def power(arguments, netlist, liberty, odb, spef, activity_path, build, table):
    environment = dict(os.environ,
                       POWER_LIBERTY=" ".join(str(path) for path in liberty),
                       POWER_ODB=str(odb), POWER_SPEF=str(spef), POWER_ACTIVITY=str(activity_path),
                       POWER_LEFT=str(build / "unannotated.txt"), POWER_TABLE=str(table))
    run(["openroad", "-no_init", "-no_splash", "-threads", str(arguments.jobs), "-exit", str(SESSION)],
        build / "power.log", arguments.timeout, "openroad", environment)
    counts = re.search(r"^POWER_IDLE pins (\d+) annotated (\d+) ports (\d+)$",
                       (build / "power.log").read_text(), re.M)
    if counts is None:
        fail(f"{build / 'power.log'} gives no pin count")
    pins, annotated, ports = (int(value) for value in counts.groups())
    print(f"{NAME}: {annotated} of {pins} pins annotated ({100 * annotated / max(pins, 1):.2f}%), "
          f"{ports} input ports")
    if pins == 0 or annotated < MIN_ANNOTATED * pins:
        fail(f"only {annotated} of {pins} pins have an activity, see {build / 'unannotated.txt'}")
    if not table.is_file() or table.stat().st_size == 0:
        fail(f"{table} is missing or empty")

    # Breakdown of the idle table
    result = subprocess.run([sys.executable, str(BREAKDOWN), "--instances", str(table), "--netlist", str(netlist),
                             "--activity", str(activity_path), "--title", "idle, both clocks and no hits",
                             "--output", str(build / "power_idle.txt")])
    if result.returncode != 0:
        fail("the breakdown of the idle table failed")


if __name__ == "__main__":
    main()
