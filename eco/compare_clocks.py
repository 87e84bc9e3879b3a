# ============================================================================
# compare_clocks.py    Clock report of revision 2 against release 1.1
# ============================================================================
# Revision 2 changes no clock net, so every arrival, insertion and skew of
# its clock report must lie within a bound of release 1.1's. The new wires
# couple to clock wires nearby, which the bound allows for.

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+\.\d+")

parser = argparse.ArgumentParser(description="Compare two clock reports figure by figure")
parser.add_argument("--release", required=True)
parser.add_argument("--revision", required=True)
parser.add_argument("--bound-ns", type=float, default=0.010)
arguments = parser.parse_args()


def figures(path):
    rows = []
    for line in open(path):
        if line.startswith(("Clock report of", "Constraints", "Corner ")):
            continue
        values = NUMBER.findall(line)
        if values:
            rows.append((NUMBER.sub("#", line.rstrip()), [float(v) for v in values]))
    return rows


release = figures(arguments.release)
revision = figures(arguments.revision)
if not release or len(release) != len(revision):
    print(f"compare-clocks: FAIL, {len(release)} rows of figures against {len(revision)}")
    sys.exit(1)

worst = (0.0, "")
for (label_a, values_a), (label_b, values_b) in zip(release, revision):
    if label_a != label_b or len(values_a) != len(values_b):
        print(f"compare-clocks: FAIL, rows differ:\n  {label_a}\n  {label_b}")
        sys.exit(1)
    for a, b in zip(values_a, values_b):
        if abs(a - b) > worst[0]:
            worst = (abs(a - b), f"{label_a.split()[0]}: {a:.3f} against {b:.3f}")

verdict = "PASS" if worst[0] <= arguments.bound_ns else "FAIL"
print(f"compare-clocks: {verdict}, {sum(len(v) for _, v in release)} figures, largest difference "
      f"{worst[0]:.3f} ns ({worst[1] or 'none'}), bound {arguments.bound_ns:.3f} ns")
sys.exit(0 if verdict == "PASS" else 1)
