#!/usr/bin/env python3
# ============================================================================
# clock_report.py    Hand-off clock report with insertion and skew
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "clock_report.tcl"
CORNERS = ["slow", "fast"]

INSERTION_LIMIT_NS = 3.5
SKEW_LIMIT_NS = {"core_clk": 0.6, "io_clk": 0.8}
MAX_LEAF_SINKS = 32

# Flop groups by hierarchy, first match wins. A group marked by_clock is
# split into its core and I/O sides.
GROUPS = [
    ("bank {0} channel", r"u_core\.u_accumulator\.gen_bank\[(\d)\]\.u_bank\.", False),
    ("crossbar",         r"u_core\.u_accumulator\.u_crossbar\.",              False),
    ("sequencer",        r"u_core\.u_accumulator\.u_sequencer\.",             False),
    ("configuration",    r"u_core\.u_accumulator\.u_config\.",                False),
    ("drain buffer",     r"u_core\.u_peak_path\.u_buffer\.",                  False),
    ("maximum filter",   r"u_core\.u_peak_path\.u_filter\.",                  False),
    ("centroid",         r"u_core\.u_peak_path\.u_centroid\.",                False),
    ("record packer",    r"u_core\.u_peak_path\.u_packer\.",                  False),
    ("peak path",        r"u_core\.u_peak_path\.",                             False),
    ("hit FIFO",         r"u_core\.u_hit_fifo\.",                             True),
    ("peak FIFO",        r"u_core\.u_peak_fifo\.",                            True),
    ("input port",       r"u_core\.u_input\.",                                False),
    ("output port",      r"u_core\.u_output\.",                               False),
    ("status port",      r"u_core\.u_status\.",                               False),
    ("reset sync",       r"u_core\.u_reset_(?:core|io)\.",                    True),
]
EXPECTED_GROUPS = ["crossbar", "sequencer", "configuration", "maximum filter", "centroid",
                   "record packer", "input port", "output port"]

SRAMS = ["u_core.u_hit_fifo.u_memory.u_macro", "u_core.u_peak_fifo.u_memory.u_macro"] + [
    f"u_core.u_accumulator.gen_bank[{bank}].u_bank.u_memory.u_macro" for bank in range(8)]
SRAM_PINS = [f"{sram}/{pin}" for sram in SRAMS for pin in ("A_CLK", "B_CLK")]


def fail(message):
    print(f"clock_report: FAIL, {message}")
    sys.exit(1)


def flat_name(pin):
    # Hierarchical names may use / or . between levels; the pin stays after /
    instance, _, port = pin.rpartition("/")
    return instance.replace("/", ".") + "/" + port


def run_corner(corner, arguments, build):
    table = build / f"{corner}.tsv"
    log = build / f"{corner}.log"
    table.unlink(missing_ok=True)
    environment = dict(os.environ,
                       CLOCK_REPORT_CORNER=corner,
                       CLOCK_REPORT_ODB=str(arguments.odb),
                       CLOCK_REPORT_SDC=str(arguments.sdc),
                       CLOCK_REPORT_SPEF=getattr(arguments, f"spef_{corner}") or "",
                       CLOCK_REPORT_OUTPUT=str(table))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(SESSION)]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    env=environment, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"openroad took over {arguments.timeout} s at the {corner} corner, see {log}")
    if result.returncode != 0 or not table.is_file():
        print(log.read_text()[-2000:])
        fail(f"openroad exit {result.returncode} at the {corner} corner, see {log}")

    sinks = {}
    pads = {}
    fanout = {}
    nodes = {}
    chains = {}
    header = ""
    for number, line in enumerate(table.read_text().splitlines(), 1):
        if line.startswith("#"):
            header = line[1:].strip()
            continue
        fields = line.split("\t")
        if fields[0] == "node" and len(fields) == 4:
            try:
                nodes[fields[1]] = (float(fields[2]), float(fields[3]))
            except ValueError:
                fail(f"{table}:{number}: no arrival on driver {fields[1]}: {line}")
            continue
        if len(fields) != 7:
            fail(f"{table}:{number}: unparsed line: {line}")
        pin, clocks, cell, net, early, late, chain = fields
        try:
            early, late = float(early), float(late)
        except ValueError:
            fail(f"{table}:{number}: no arrival on {pin}: {line}")
        if cell == "pad":
            pads[clocks.removeprefix("pad_")] = (early, late)
        else:
            sinks[flat_name(pin)] = (clocks, cell, early, late)
            chains[flat_name(pin)] = chain.split()
            fanout[net] = fanout.get(net, 0) + 1
    if not sinks:
        fail(f"no sinks at the {corner} corner")
    for pin, chain in chains.items():
        unknown = [name for name in chain if name not in nodes]
        if not chain or unknown:
            fail(f"{table}: sink {pin} has no complete driver chain")

    # Without a tree one net drives thousands of sinks and the arrivals mean nothing
    widest = max(fanout, key=fanout.get)
    if fanout[widest] > MAX_LEAF_SINKS:
        fail(f"net {widest} drives {fanout[widest]} clock sinks; {arguments.odb} has no built clock tree")
    return header, sinks, pads, nodes, chains


def credited_skew(pins, sinks, nodes, chains):
    """Latest late less earliest early arrival over sink pairs, less the
    early-to-late difference on the pair's common driver chain."""
    children = {}
    latest = {}
    earliest = {}
    for pin in pins:
        chain = chains[pin] + [pin]
        _, _, early, late = sinks[pin]
        for parent, child in zip(chain, chain[1:]):
            children.setdefault(parent, set()).add(child)
        for name in chain:
            latest[name] = max(latest.get(name, late), late)
            earliest[name] = min(earliest.get(name, early), early)
    worst = float("-inf")
    pair = None
    for node, below in children.items():
        if len(below) < 2:
            continue
        credit = nodes[node][1] - nodes[node][0]
        late_child = max(below, key=lambda name: latest[name])
        for child in below:
            if child == late_child:
                continue
            skew = latest[late_child] - earliest[child] - credit
            if skew > worst:
                worst, pair = skew, (node, late_child, child)
        early_child = min(below, key=lambda name: earliest[name])
        for child in below:
            if child == early_child:
                continue
            skew = latest[child] - earliest[early_child] - credit
            if skew > worst:
                worst, pair = skew, (node, child, early_child)
    if pair is None:
        fail("no two sinks of a domain share a driver chain")
    return worst, pair


def group_of(pin, clock):
    for label, pattern, by_clock in GROUPS:
        match = re.match(pattern, pin)
        if match:
            name = label.format(*match.groups()) if match.groups() and "{0}" in label else label
            if by_clock:
                name += " core side" if clock == "core_clk" else " I/O side"
            return name
    return f"other {clock}"


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                       for index, (cell, width) in enumerate(zip(row, widths)))
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Clock report of a database with a built tree")
    parser.add_argument("--odb", required=True, help="database with the clock tree (4_cts.odb or later)")
    parser.add_argument("--sdc", help="constraints, default: the .sdc beside the database")
    parser.add_argument("--spef-slow", help="extracted parasitics of the slow corner")
    parser.add_argument("--spef-fast", help="extracted parasitics of the fast corner")
    parser.add_argument("--output", default="build/scripts/clock_report/clock_report.txt")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each corner")
    arguments = parser.parse_args()

    if shutil.which("openroad") is None:
        fail("openroad not found on PATH")
    arguments.odb = Path(arguments.odb)
    arguments.sdc = Path(arguments.sdc) if arguments.sdc else arguments.odb.with_suffix(".sdc")
    for path in (arguments.odb, arguments.sdc):
        if not path.is_file():
            fail(f"{path} not found")
    output = Path(arguments.output)
    build = output.parent
    build.mkdir(parents=True, exist_ok=True)

    corners = {corner: run_corner(corner, arguments, build) for corner in CORNERS}

    # Domains and groups from the slow corner, the same sinks at both
    names = set(corners["slow"][1])
    if names != set(corners["fast"][1]):
        fail("the two corners give different sinks")
    problems = []
    domain = {}
    for pin in sorted(names):
        clocks = corners["slow"][1][pin][0]
        if clocks not in SKEW_LIMIT_NS:
            problems.append(f"{pin} is clocked by '{clocks}'")
        domain[pin] = clocks
    missing = [pin for pin in SRAM_PINS if pin not in names]
    if missing:
        problems.append(f"SRAM clock pins not found: {', '.join(missing)}")
    if problems:
        for problem in problems[:20]:
            print(f"clock_report: {problem}")
        fail(f"{len(problems)} sinks outside the two domains or missing")

    flops = [pin for pin in names if pin not in SRAM_PINS]
    groups = {}
    for pin in flops:
        groups.setdefault(group_of(pin, domain[pin]), []).append(pin)
    empty = [name for name in EXPECTED_GROUPS if name not in groups]
    if empty:
        fail(f"no flops found in groups {', '.join(empty)}; the hierarchy names do not match")

    report = [f"Clock report of {arguments.odb}", f"Constraints {arguments.sdc}"]
    for corner in CORNERS:
        report.append(f"Corner {corner}, parasitics: {corners[corner][0]}")
    report += [
        "",
        "Arrivals are rising-edge clock arrivals in ns from the clock port, propagated, with",
        "set_timing_derate -early 0.95 -late 1.05. Insertion is the latest late arrival of a",
        "domain's sinks, the pad cell included. Skew is the worst late arrival of one sink less",
        "the early arrival of another in the same domain at one corner, SRAM clock pins included,",
        "less the early-to-late difference at the last driver their clock paths share (common",
        "path pessimism removal). The late spread is the latest less the earliest late arrival.",
        "",
    ]

    # SRAM clock pins
    rows = []
    for pin in SRAM_PINS:
        row = [pin, domain[pin]]
        for corner in CORNERS:
            _, _, early, late = corners[corner][1][pin]
            row += [f"{early:.3f}", f"{late:.3f}"]
        rows.append(row)
    header = ["SRAM clock pin", "clock"] + [f"{corner} {edge}" for corner in CORNERS for edge in ("early", "late")]
    report += ["SRAM clock pins", ""] + table(rows, header) + [""]

    # Flop groups
    order = [label for label, _, _ in GROUPS]

    def group_key(name):
        base = re.sub(r" (core|I/O) side$", "", name)
        base = re.sub(r"^bank \d channel$", "bank {0} channel", base)
        return (order.index(base) if base in order else len(order), name)

    rows = []
    for name in sorted(groups, key=group_key):
        pins = groups[name]
        clocks = sorted({domain[pin] for pin in pins})
        row = [name, ",".join(clocks), len(pins)]
        for corner in CORNERS:
            sinks = corners[corner][1]
            late = [sinks[pin][3] for pin in pins]
            row += [f"{min(late):.3f}", f"{sum(late) / len(late):.3f}", f"{max(late):.3f}"]
        rows.append(row)
    header = ["flop group", "clock", "flops"] + [f"{corner} {figure}" for corner in CORNERS
                                                 for figure in ("min", "mean", "max")]
    report += ["Flop groups, late arrivals", ""] + table(rows, header) + [""]

    # Insertion and skew
    rows = []
    verdicts = []
    for clock in ("core_clk", "io_clk"):
        pins = [pin for pin in names if domain[pin] == clock]
        flop_pins = [pin for pin in pins if pin not in SRAM_PINS]
        for corner in CORNERS:
            sinks = corners[corner][1]
            pad_late = corners[corner][2].get(clock, (float("nan"), float("nan")))[1]
            latest = max(pins, key=lambda pin: sinks[pin][3])
            earliest = min(pins, key=lambda pin: sinks[pin][2])
            insertion = sinks[latest][3]
            uncredited = insertion - sinks[earliest][2]
            skew, (common, late_pin, early_pin) = credited_skew(pins, sinks, corners[corner][3],
                                                                corners[corner][4])
            flop_skew = max(sinks[pin][3] for pin in flop_pins) - min(sinks[pin][2] for pin in flop_pins)
            spread = insertion - min(sinks[pin][3] for pin in pins)
            limit = SKEW_LIMIT_NS[clock]
            insertion_ok = insertion <= INSERTION_LIMIT_NS
            skew_ok = skew <= limit
            verdicts += [insertion_ok, skew_ok]
            rows.append([clock, corner, len(pins), f"{pad_late:.3f}", f"{insertion:.3f}",
                         f"{INSERTION_LIMIT_NS:.1f}", "pass" if insertion_ok else "FAIL",
                         f"{skew:.3f}", f"{limit:.1f}", "pass" if skew_ok else "FAIL",
                         f"{uncredited:.3f}", f"{flop_skew:.3f}", f"{spread:.3f}"])
            report.append(f"{clock} {corner}: latest sink {latest}, earliest sink {earliest}")
            report.append(f"{clock} {corner}: worst credited pair diverges at {common}, "
                          f"late side {late_pin}, early side {early_pin}")
    header = ["domain", "corner", "sinks", "pad cell", "insertion", "limit", "verdict",
              "skew", "limit", "verdict", "no credit", "flops alone", "late spread"]
    report += ["", "Insertion and skew; the no-credit and flops-alone figures are uncredited,",
               "and the flops-alone figure leaves out the SRAM clock pins", ""]
    report += table(rows, header)

    passed = all(verdicts)
    report += ["", f"clock_report: {'PASS' if passed else 'FAIL'}"]
    output.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"clock_report: written to {output}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
