#!/usr/bin/env python3
# ============================================================================
# rate_check.py    Row drain and workload rate of the peak path
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from reference import (ADDRESS_ROWS, ADDRESS_THRESHOLD_HIGH, ADDRESS_THRESHOLD_LOW, Plywood, config_write,
                       end_of_frame, hit)

FRAME_ROWS = 256
TEMPLATE_CENTRE = 7 * 3 + 3

# A peak frame may take this many core cycles more than the same frame without
# peaks. The frame end is seen only at io_clk edges, 2.74 core cycles apart,
# and the first hit crosses into the core with one cycle of phase, so two
# equal frames can differ by up to 3.74 cycles.
CASE_1_LIMIT = 4

# PLYWOOD-BDD Design Plan, section 6
CASE_2_LIMIT = 4.1

OP_WORD = 0
OP_SYNC = 1

# Each top with its filter width and the columns of its three peaks in a slot
TOPS = {
    "plywood": {"width": 8, "offsets": (0, 3, 6)},
    "plywood_core": {"width": 16, "offsets": (0, 5, 10)},
}


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
# Each frame is its setup words, its hits and an end-of-frame word. A sync
# entry after each frame waits for its frame end record, so that no frame is
# measured while the one before it still drains.

def template_words():
    return [config_write(address, 100 if address == TEMPLATE_CENTRE else 0) for address in range(49)]


def threshold_words(threshold):
    return [config_write(ADDRESS_THRESHOLD_LOW, threshold & 0xFF), config_write(ADDRESS_THRESHOLD_HIGH, threshold >> 8)]


def case_1_hits(width, offsets):
    return [hit(0, width * group + offset) for group in range(256 // width) for offset in offsets]


def case_2_hits(width, offsets):
    hits = []
    for row in range(0, FRAME_ROWS, 2):
        step = row // 2
        columns = sorted(width * group + (step + shift) % width
                         for group in range(256 // width) for shift in offsets)
        for index, column in enumerate(columns):
            hits.extend([hit(row, column)] * (2 if index % 2 == 0 else 1))
    return hits


def case_1(top):
    hits = case_1_hits(TOPS[top]["width"], TOPS[top]["offsets"])
    setup = template_words() + [config_write(ADDRESS_ROWS, 0)] + threshold_words(0)
    return [(setup, hits), (threshold_words(0x7FFF), hits)]


def case_2(top):
    hits = case_2_hits(TOPS[top]["width"], TOPS[top]["offsets"])
    setup = template_words() + [config_write(ADDRESS_ROWS, 3)] + threshold_words(0)
    return [(setup, hits), (threshold_words(0x7FFF), hits)]


CASES = {"case1": case_1, "case2": case_2}


def build_stimulus(frames):
    entries = []
    words = []
    for setup, hits in frames:
        words += setup + hits + [end_of_frame()]
        entries += [(OP_WORD, word) for word in setup + hits + [end_of_frame()]]
        records = len(Plywood().run(list(words)))
        entries.append((OP_SYNC, records))
    records = Plywood().run(words)
    return entries, records


def expected_frames(frames):
    # Hits and peaks of each frame, from the reference model
    result = []
    words = []
    for setup, hits in frames:
        words += setup + hits + [end_of_frame()]
        last = Plywood().run(list(words))[-1]
        result.append({"hits": len(hits), "peaks": last & 0xFFFF})
    return result


def write_hex(path, values):
    with open(path, "w") as handle:
        handle.write("%08x\n" % len(values))
        for value in values:
            handle.write("%08x\n" % value)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def core_period():
    config = json.loads((ROOT / "design.json").read_text())
    return config["clocks"][0]["period_ns"]


def run_one(build, binary, case, top, timeout):
    frames = CASES[case](top)
    entries, records = build_stimulus(frames)
    vectors = build / "vectors"
    logs = build / "logs"
    vectors.mkdir(parents=True, exist_ok=True)
    logs.mkdir(parents=True, exist_ok=True)
    stimulus = vectors / f"{case}_{top}.in.hex"
    expected = vectors / f"{case}_{top}.out.hex"
    write_hex(stimulus, [(op << 28) | (value & 0xFFFFFFF) for op, value in entries])
    write_hex(expected, records)

    log = logs / f"{case}_{top}.log"
    status = logs / f"{case}_{top}.status"
    status.unlink(missing_ok=True)
    command = ["timeout", str(timeout), str(binary), f"+stimulus={stimulus}", f"+expected={expected}",
               f"+period_ns={core_period()}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    status.write_text(f"{result.returncode}\n")
    return case, top, result.returncode


def simulate(arguments):
    build = Path(arguments.build)
    binaries = {"plywood": Path(arguments.chip), "plywood_core": Path(arguments.core)}
    for top, binary in binaries.items():
        if not binary.is_file():
            print(f"rate_check: {binary} for {top} not found")
            return 1
    jobs = [(case, top) for case in CASES for top in TOPS]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: run_one(build, binaries[job[1]], job[0], job[1], arguments.timeout),
                                jobs))
    for case, top, code in results:
        print(f"{case} {top}: exit {code}")
    return 0


# ----------------------------------------------------------------------------
# Log reading
# ----------------------------------------------------------------------------

NUMBER = r"(\d+)"
LINE_FORMS = {
    "test": re.compile(r"TEST top=(\w+) entries=\d+ records=\d+ period_ns=[\d.]+$"),
    "measure": re.compile(r"MEASURE frame=%s hits=%s peaks=%s count=%s first_word=%s last_word=%s$" % ((NUMBER,) * 6)),
    "stalls": re.compile(r"STALLS frame=(\d+)((?: \w+=\d+)+)$"),
    "tail": re.compile(r"TAIL frame=(\d+) end_taken=(\d+) peaks_sent=(\d+)$"),
    "done": re.compile(r"DONE words=\d+ records=\d+ core_cycles=\d+$"),
    "pass": re.compile(r"BENCH PASS$"),
    "fail": re.compile(r"BENCH FAIL$"),
    "error": re.compile(r"ERROR (.*)$"),
    "simulator": re.compile(r"- (S i m u l a t i o n   R e p o r t: |Verilator: |tb/rate_tb\.sv:\d+: Verilog \$finish$)"),
}

STALL_NAMES = ["cycles", "scatter", "drain", "drain_wait", "word_wait", "filter_blocked", "judge_blocked",
               "centroid_blocked", "fifo_blocked"]


def read_log(build, case, top, problems):
    name = f"{case}_{top}"
    log = Path(build) / "logs" / f"{name}.log"
    status = Path(build) / "logs" / f"{name}.status"
    if not log.is_file() or not status.is_file():
        problems.append(f"{name}: log or exit status missing, the run did not happen")
        return None
    code = status.read_text().strip()
    if code != "0":
        reason = "time-out" if code == "124" else f"exit {code}"
        problems.append(f"{name}: simulation ended with {reason}")

    result = {"top": None, "measures": {}, "stalls": {}, "tails": {}, "passed": False, "failed": False}
    for number, line in enumerate(log.read_text().splitlines(), 1):
        if not line.strip():
            continue
        form = next((kind for kind, pattern in LINE_FORMS.items() if pattern.match(line)), None)
        if form is None:
            problems.append(f"{name}: unparsed line {number}: {line}")
            continue
        match = LINE_FORMS[form].match(line)
        if form == "test":
            result["top"] = match.group(1)
        elif form == "measure":
            values = [int(group) for group in match.groups()]
            result["measures"][values[0]] = dict(zip(["hits", "peaks", "count", "first_word", "last_word"],
                                                     values[1:]))
        elif form == "stalls":
            fields = dict(item.split("=") for item in match.group(2).split())
            if sorted(fields) != sorted(STALL_NAMES):
                problems.append(f"{name}: unparsed line {number}: {line}")
                continue
            result["stalls"][int(match.group(1))] = {key: int(value) for key, value in fields.items()}
        elif form == "tail":
            values = [int(group) for group in match.groups()]
            result["tails"][values[0]] = {"end_taken": values[1], "peaks_sent": values[2]}
        elif form == "pass":
            result["passed"] = True
        elif form == "fail":
            result["failed"] = True
        elif form == "error":
            problems.append(f"{name}: bench error: {match.group(1)}")

    if result["top"] != top:
        problems.append(f"{name}: bench top is {result['top']}, expected {top}")
    if not result["passed"] or result["failed"]:
        problems.append(f"{name}: no BENCH PASS, records not all checked against the reference model")
    return result


# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

def frame_checks(name, frames, result, problems):
    # Every frame measured, with the hits sent and the peaks the model gives
    usable = True
    for index, frame in enumerate(expected_frames(frames)):
        measure = result["measures"].get(index)
        if measure is None or index not in result["stalls"] or index not in result["tails"]:
            problems.append(f"{name}: frame {index} measurement or stall counts missing")
            usable = False
            continue
        if measure["hits"] != frame["hits"]:
            problems.append(f"{name}: frame {index} sent {measure['hits']} hits, expected {frame['hits']}")
            usable = False
        if measure["peaks"] != frame["peaks"] or measure["count"] != frame["peaks"]:
            problems.append(f"{name}: frame {index} has {measure['peaks']} peak records and count field "
                            f"{measure['count']}, the reference model gives {frame['peaks']}")
            usable = False
    if len(result["measures"]) != len(frames):
        problems.append(f"{name}: {len(result['measures'])} frames measured, expected {len(frames)}")
        usable = False
    return usable


def print_stalls(frame, result, rows):
    stalls = result["stalls"][frame]
    measure = result["measures"][frame]
    tail = result["tails"][frame]
    parts = " ".join(f"{key} {stalls[key]}" for key in STALL_NAMES[1:])
    print(f"        frame {frame} stalls in core cycles: {parts}")
    if rows:
        print(f"        frame {frame} per peak row: drain_wait {stalls['drain_wait'] / rows:.2f}, "
              f"filter_blocked {stalls['filter_blocked'] / rows:.2f}, judge_blocked "
              f"{stalls['judge_blocked'] / rows:.2f}, centroid_blocked {stalls['centroid_blocked'] / rows:.2f}, "
              f"fifo_blocked {stalls['fifo_blocked'] / rows:.2f}")
    print(f"        frame {frame} end-of-frame word taken at {tail['end_taken']}, "
          f"{measure['peaks'] - tail['peaks_sent']} peak records still to send, frame end record "
          f"{measure['last_word'] - tail['end_taken']} cycles later")


def judge(arguments):
    build = Path(arguments.build)
    problems = []
    lines = []
    print(f"{'case':<6} {'top':<13} {'width':>5}  {'measure':<34} {'value':>10} {'limit':>7}  verdict")

    def verdict(case, top, width, measure, value, limit, passed, detail=None):
        text = "pass" if passed else "FAIL"
        print(f"{case:<6} {top:<13} {width:>5}  {measure:<34} {value:>10} {limit:>7}  {text}")
        lines.append(passed)
        if not passed and detail:
            problems.append(detail)

    for top, settings in TOPS.items():
        width = settings["width"]
        drain = 768 // width

        # Case 1: one row of three peaks in every slot, against the same row without peaks
        frames = case_1(top)
        name = f"case1_{top}"
        result = read_log(build, "case1", top, problems)
        if result is None or not frame_checks(name, frames, result, problems):
            verdict("1", top, width, "peak frame cost (core cycles)", "missing", CASE_1_LIMIT, False)
        else:
            peak, empty = result["measures"][0], result["measures"][1]
            cost = peak["first_word"] - empty["first_word"]
            verdict("1", top, width, "peak frame cost (core cycles)", cost, CASE_1_LIMIT, cost <= CASE_1_LIMIT,
                    f"{name}: peak frame takes {cost} cycles more than the frame without peaks, "
                    f"limit {CASE_1_LIMIT}")
            print(f"        frame with peaks {peak['first_word']}, without {empty['first_word']} core cycles "
                  f"to the first word of the frame end; one row of {drain} cycles at full rate")
            print_stalls(0, result, 1)
            print_stalls(1, result, 0)

        # Case 2: the workload at 0.67 peaks a hit, and the same hits without peaks
        frames = case_2(top)
        name = f"case2_{top}"
        result = read_log(build, "case2", top, problems)
        if result is None or not frame_checks(name, frames, result, problems):
            verdict("2", top, width, "cycles_per_hit", "missing", arguments.case_2_limit, False)
            verdict("2", top, width, "cycles_per_hit, threshold 32767", "missing", arguments.case_2_limit, False)
        else:
            for index, label in ((0, "cycles_per_hit"), (1, "cycles_per_hit, threshold 32767")):
                measure = result["measures"][index]
                figure = (measure["last_word"] - drain * FRAME_ROWS) / measure["hits"]
                verdict("2", top, width, label, f"{figure:.3f}", arguments.case_2_limit,
                        figure <= arguments.case_2_limit,
                        f"{name}: frame {index} cycles_per_hit {figure:.3f} above {arguments.case_2_limit}")
                print(f"        {measure['hits']} hits, {measure['peaks']} peaks, "
                      f"{measure['peaks'] / measure['hits']:.3f} peaks a hit, {measure['last_word']} core cycles, "
                      f"{drain} a row drained")
                print_stalls(index, result, FRAME_ROWS // 2 if measure["peaks"] else 0)

    for problem in problems:
        print(f"RATE ERROR {problem}")
    passed = not problems and len(lines) == 6 and all(lines)
    print("RATE PASS" if passed else "RATE FAIL")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Row drain and workload rate of plywood and plywood_core")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("simulate", help="write the vectors and run both cases on both tops")
    run.add_argument("--build", required=True, help="output folder")
    run.add_argument("--chip", required=True, help="bench binary around plywood")
    run.add_argument("--core", required=True, help="bench binary around plywood_core")
    run.add_argument("--timeout", type=float, default=600, help="seconds for each run")
    run.add_argument("--jobs", type=int, default=4, help="runs at once")

    check = commands.add_parser("judge", help="read the logs and hold them to the limits")
    check.add_argument("--build", required=True, help="output folder of simulate")
    check.add_argument("--case-2-limit", type=float, default=CASE_2_LIMIT, help="cycles_per_hit limit")

    arguments = parser.parse_args()
    if arguments.command == "simulate":
        return simulate(arguments)
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
