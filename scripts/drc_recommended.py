#!/usr/bin/env python3
# ============================================================================
# drc_recommended.py    The kit's recommended layout rules on the chip's GDS
# ============================================================================
"""Runs the kit's KLayout DRC deck, with its recommended rules on, over the
tables that hold the recommended rules a digital chip can break, and fails on
any marker.

The deck runs from a copy made at run time outside the repository, with one
edit: the separation check of TM2.bR becomes transparent. As shipped it is
shielded, and the derived layer of wide lines repeats the edges of the lines
themselves, so each facing edge is shielded by its own copy: two 10 um lines
3 um apart over 200 um give no marker. The edit lets the check see every pair
of facing edges. The rule values come from the kit's installed rule files.

The tables are topmetal2 (TM2.bR: 5.0 um of space beside a TopMetal2 line
wider than 5.0 um over a parallel run above 50 um), mim (MIM.gR: total MIM
area) and npnsubstratetie (npn13G2.bR: emitter count). Each table's other
rules run with it. The pad table, which holds the fourth recommended rule,
Pad.fR (exit metal of a bond pad), is not run here: the kit's own bond pad
against its I/O cell breaks that rule, and the sign-off run reads it.

The script fails when the deck cannot run, when its report is missing or
unreadable, when the log does not show each of the three recommended rules
executed, or when any rule has a marker. Every marker is listed with its
place in um.

    drc_recommended.py --gds GDS --topcell plywood --build DIR [--threads N]
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

TABLES = ["topmetal2", "mim", "npnsubstratetie"]
RECOMMENDED = ["TM2.bR", "MIM.gR", "npn13G2.bR"]
LISTED = 20


def fail(message):
    print(f"DRC_RECOMMENDED ERROR {message}")
    print("drc-recommended: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    gds = Path(args.gds).resolve()
    if not gds.is_file():
        fail(f"no GDS at {gds}")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit_klayout = Path(pdk_root) / "ihp-sg13g2/libs.tech/klayout"
    kit_deck = kit_klayout / "tech/drc"
    rule_values = kit_klayout / "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"
    for needed in (kit_deck / "run_drc.py", rule_values):
        if not needed.is_file():
            fail(f"the kit's file is missing: {needed}")
    python = os.environ.get("PYTHON_EXE") or sys.executable
    if shutil.which("klayout") is None:
        fail("klayout is not on PATH")

    build = Path(args.build).resolve()
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)

    # Run-time copy of the deck with TM2.bR's separation made transparent
    deck = build / "deck"
    shutil.copytree(kit_deck, deck)
    rule_file = deck / "rule_decks/beol/5_25_topmetal2.drc"
    rule_text = rule_file.read_text()
    shielded = "projection_limits(tm2_br_length.um + 0.001.um, nil))"
    if rule_text.count(shielded) != 1:
        fail(f"the kit's TM2.bR check changed; the edit did not apply to {rule_file}")
    rule_file.write_text(rule_text.replace(
        shielded, "projection_limits(tm2_br_length.um + 0.001.um, nil), transparent)"))
    print(f"deck: copy of {kit_deck} with TM2.bR transparent")

    run = build / "run"
    command = [python, str(deck / "run_drc.py"), f"--path={gds}", f"--topcell={args.topcell}",
               f"--run_dir={run}", "--mp=1", f"--density_thr={args.threads}",
               f"--drc_json={rule_values}", "--run_mode=deep"]
    command += [f"--table={table}" for table in TABLES]
    print("running: " + " ".join(command))
    log_path = build / "run_drc.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, cwd=build)
    except OSError as error:
        fail(f"the deck cannot start: {error}")
    except subprocess.TimeoutExpired:
        fail(f"the deck did not end within {args.timeout} s (log {log_path})")
    text = log_path.read_text(errors="replace")

    # The runner exits 1 both on markers and on its own errors, so the
    # verdict comes from the report and the log, not from the status.
    if f"Using DRC JSON file: {rule_values}" not in text:
        fail(f"the log does not show the kit's rule values {rule_values} in use (log {log_path})")
    for rule in RECOMMENDED:
        if f"Executing rule {rule}" not in text:
            fail(f"the log does not show rule {rule} executed (exit {result.returncode}, log {log_path})")
    reports = sorted(run.glob("*.lyrdb"))
    if len(reports) != 1:
        fail(f"expected one report in {run}, found {len(reports)} (exit {result.returncode})")

    try:
        import klayout.rdb as rdb
    except ImportError:
        fail(f"the klayout module is missing in {sys.executable}; run with $PYTHON_EXE")
    database = rdb.ReportDatabase()
    try:
        database.load(str(reports[0]))
    except Exception as error:  # noqa: BLE001 - any load failure fails the check
        fail(f"cannot read {reports[0]}: {error}")

    executed = sorted(set(re.findall(r"Executing rule (\S+)", text)))
    print(f"report: {reports[0]}")
    print(f"tables: {', '.join(TABLES)}; rules executed: {len(executed)} ({', '.join(executed)})")
    markers = 0
    for category in database.each_category():
        count = category.num_items()
        markers += count
        if count == 0:
            continue
        print(f"{category.name():<14} {count} marker(s)")
        shown = 0
        for item in database.each_item_per_category(category.rdb_id()):
            if shown == LISTED:
                print(f"  ... {count - shown} more")
                break
            for value in item.each_value():
                box = str(value)
                print(f"  {box}")
                break
            shown += 1
    if markers != database.num_items():
        fail(f"marker count by rule {markers} differs from the report's {database.num_items()}")
    if markers:
        print(f"drc-recommended: FAIL, {markers} markers")
        sys.exit(1)
    if result.returncode != 0:
        fail(f"the runner exited {result.returncode} with no marker (log {log_path})")
    print("drc-recommended: PASS, 0 markers")


if __name__ == "__main__":
    main()
