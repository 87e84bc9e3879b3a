#!/usr/bin/env python3
# ============================================================================
# check_spares.py    Spare cells against the plan
# ============================================================================
# Reads a placed or routed database and checks the spare groups against the
# PLYWOOD-BDD Design Plan, section 11: kinds and counts of each group (the
# figures of flow/spares.txt), groups in every region, the largest routed
# distance from a logic cell (a gate or flip-flop; repair buffers and delay
# cells are reported apart) and, for the SRAM kinds, from an SRAM input pin
# to the nearest spare of each kind the region plans, the loads of every
# spare tie, the inputs all tied and the combinational spares don't-touch, and
# the clock domain, reset, scan enable and chain of every spare flip-flop.
#
# Distance is measured as a route: a breadth-first search on a 5 um grid over
# the core, with the SRAMs as obstacles, so a wire runs round a macro and
# never across it.
#
# After a metal ECO, --used names the spares that the ECO connected. They must
# be exactly the spares off their spare state, and they are reported apart,
# while the rest are judged as above on what remains of each group.
#
#   check_spares.py --odb 6_final.odb [--chains scan_chains.txt] [--kinds flow/spares.txt]
#                   [--used used_spares.txt]

import argparse
import collections
import math
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "flow"))
import spare_groups  # noqa: E402

GRID_UM = 5.0
TIE_FANOUT = 8
# Spare area against the standard-cell area as routed: about 1% in the plan. A
# database without clock tree is judged on its cell area times the growth from
# placement to routing of run 6 (the floorplan check's figure).
AREA_LIMIT_PCT = 1.2
ROUTED_GROWTH = 872853.0 / 765475.0
CLOCK_PADS = {"u_pad_core_clk": "core", "u_pad_io_clk": "io"}
FLOP_KINDS = {"sdfcore": "core", "sdfio": "io"}
NAME = re.compile(r"^spare_(?P<group>(?P<region>.+)_g\d+)_(?P<kind>[a-z0-9]+)_(?P<index>\d+)$")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name:<24} {detail}")
    if not ok:
        failures.append(name)


def centre(inst, um):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / um, (box.yMin() + box.yMax()) / 2 / um)


def root(net, through_gates=False):
    """Instance that drives a net, followed back through buffers (and clock gates)."""
    for _ in range(200):
        if net is None:
            return None
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm
                break
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if PASS_THROUGH.match(master):
            net = inst.findITerm("A").getNet()
        elif through_gates and master.startswith("sg13g2_slgcp"):
            net = inst.findITerm("CLK").getNet()
        else:
            return inst.getName()
    return None


def ends(net, driver):
    """Load pins of a net, followed forward through buffers"""
    found = []
    pending = [(net, driver)]
    for _ in range(200):
        if not pending:
            return found
        net, driver = pending.pop()
        for iterm in net.getITerms():
            if iterm == driver or not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if PASS_THROUGH.match(inst.getMaster().getName()):
                out = next((t for t in inst.getITerms() if t.isOutputSignal()), None)
                if out is not None and out.getNet() is not None:
                    pending.append((out.getNet(), out))
                    continue
            found.append(iterm)
    return found


def pin_label(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def departures(inst, group, kind):
    """Pins on which a spare has left its spare state: an input off the
    group's ties (D alone for a flip-flop), or an output with a load other
    than the scan path"""
    found = []
    for term in inst.getITerms():
        if term.getSigType() != "SIGNAL":
            continue
        pin = term.getMTerm().getName()
        net = term.getNet()
        if term.isInputSignal():
            if kind in FLOP_KINDS and pin != "D":
                continue
            driver = root(net) if net is not None else None
            if driver is None or not driver.startswith(f"spare_{group}_tie_"):
                found.append(f"{pin} on {net.getName() if net else 'no net'}")
        elif term.isOutputSignal() and net is not None:
            loads = ends(net, term)
            if kind in FLOP_KINDS:
                loads = [t for t in loads if t.getMTerm().getName() != "SCD"
                         and not t.getInst().getMaster().isPad()]
            if loads:
                found.append(f"{pin} drives {', '.join(pin_label(t) for t in loads[:3])}"
                             + (f" and {len(loads) - 3} more" if len(loads) > 3 else ""))
    return found


def read_used(path):
    names = []
    with open(path) as handle:
        for line in handle:
            name = line.split("#", 1)[0].strip()
            if name:
                names.append(name)
    return names


# ----------------------------------------------------------------------------
# Spares used by an ECO
# ----------------------------------------------------------------------------
def check_used(groups, used_groups, used):
    """Compare the used list with the spares off their spare state, move the
    used ones out of their groups and list them; returns the used flops"""
    spares = {inst.getName(): (group, kind, inst) for group, members in groups.items()
              for kind, found in members.items() for inst in found}
    problems = []
    listed = []
    for name in used:
        if name in listed:
            problems.append(f"{name} listed twice")
        elif name not in spares:
            problems.append(f"{name} is no spare cell")
        elif spares[name][1] == "tie":
            problems.append(f"{name} is a spare tie")
        else:
            listed.append(name)
    off = {}
    for name, (group, kind, inst) in sorted(spares.items()):
        if kind != "tie":
            found = departures(inst, group, kind)
            if found:
                off[name] = found
    for name in sorted(set(off) - set(listed)):
        problems.append(f"{name} not listed, off its spare state ({'; '.join(off[name])})")
    for name in sorted(set(listed) - set(off)):
        problems.append(f"{name} listed, still in its spare state")
    report(not problems, "used.list", f"{len(problems)} differences between the list and the spares off their "
           f"spare state: {'; '.join(problems)}" if problems else
           f"{len(listed)} spares used, exactly those off their spare state")

    flops = []
    for name in listed:
        group, kind, inst = spares[name]
        groups[group][kind].remove(inst)
        used_groups[group][kind].append(inst)
        if kind in FLOP_KINDS:
            flops.append((group, kind, inst))
    print(f"\nSpares used, counted out of their groups")
    print(f"{'name':<30} {'kind':<8} {'group':<14} nets")
    for name in sorted(listed, key=lambda n: (spares[n][0], n)):
        group, kind, inst = spares[name]
        nets = []
        for mterm in inst.getMaster().getMTerms():
            if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            net = inst.findITerm(mterm.getName()).getNet()
            label = net.getName().replace("\\", "") if net else "-"
            nets.append(f"{mterm.getName()}={label}")
        print(f"{name:<30} {kind:<8} {group:<14} {' '.join(nets)}")
    print()
    return flops


def find_inst(block, name):
    return block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))


def check_used_flops(block, flops, chain_of, chain_order, scan_out, reset_of):
    """A used flop keeps its domain and its place in the chain, Q on the
    next flop's scan input"""
    bad = []
    for group, kind, inst in flops:
        name = inst.getName()
        problems = []
        domain = CLOCK_PADS.get(root(inst.findITerm("CLK").getNet(), True))
        if domain != FLOP_KINDS[kind]:
            problems.append(f"clock from {domain or 'no clock pad'}, planned {FLOP_KINDS[kind]}")
        reset = root(inst.findITerm("RESET_B").getNet())
        if reset is None or reset != reset_of.get(FLOP_KINDS[kind]):
            problems.append(f"reset from {reset}, the domain's is {reset_of.get(FLOP_KINDS[kind])}")
        if root(inst.findITerm("SCE").getNet()) != "u_pad_scan_en":
            problems.append(f"scan enable from {root(inst.findITerm('SCE').getNet())}")
        where = chain_of.get(name)
        target = "-"
        if where is None:
            problems.append("in no chain" if chain_of else "chain order file not read")
        else:
            chain, position = where
            order = chain_order[chain]
            if position < len(order):
                following = find_inst(block, order[position])
                term = following.findITerm("SCD") if following is not None else None
                target = f"{order[position]}/SCD"
                if term is None or root(term.getNet()) != name:
                    problems.append(f"Q not on the scan input of {order[position]}")
            else:
                bterm = block.findBTerm(scan_out.get(chain) or "")
                pads = [t for t in bterm.getNet().getITerms() if t.getInst().getMaster().isPad()] \
                    if bterm is not None and bterm.getNet() is not None else []
                core_side = [t for pad in pads for t in pad.getInst().getITerms()
                             if t.isInputSignal() and t.getNet() is not None and t.getNet() != bterm.getNet()]
                target = scan_out.get(chain) or "-"
                if not core_side or root(core_side[0].getNet()) != name:
                    problems.append(f"Q not on the scan output {target}")
        print(f"      used flop {name:<29} {domain or '-':<5} chain {where[0] if where else '-'} "
              f"position {where[1] if where else '-'}, Q to {target}")
        if problems:
            bad.append(f"{name}: {', '.join(problems)}")
    report(not bad, "used.flops", "; ".join(bad) if bad else
           f"{len(flops)} used spare flops on their domain's clock, reset and scan enable, each in its chain "
           f"with Q on the next scan input")


# ----------------------------------------------------------------------------
# Routed distance
# ----------------------------------------------------------------------------
class Grid:
    def __init__(self, core, macros):
        self.x0, self.y0 = core[0], core[1]
        self.nx = int(math.ceil((core[2] - core[0]) / GRID_UM)) + 1
        self.ny = int(math.ceil((core[3] - core[1]) / GRID_UM)) + 1
        self.blocked = bytearray(self.nx * self.ny)
        for _, box, _ in macros:
            # A grid point strictly inside a macro is blocked; its edges stay free
            for i in range(self.index_x(box[0]) + 1, self.index_x(box[2])):
                for j in range(self.index_y(box[1]) + 1, self.index_y(box[3])):
                    self.blocked[j * self.nx + i] = 1

    def index_x(self, x):
        return min(max(int(round((x - self.x0) / GRID_UM)), 0), self.nx - 1)

    def index_y(self, y):
        return min(max(int(round((y - self.y0) / GRID_UM)), 0), self.ny - 1)

    def point(self, x, y):
        return self.index_y(y) * self.nx + self.index_x(x)

    def distances(self, sources):
        """Steps of GRID_UM from the nearest source, -1 where unreachable"""
        dist = [-1] * (self.nx * self.ny)
        queue = collections.deque()
        for x, y in sources:
            p = self.point(x, y)
            if dist[p] < 0:
                dist[p] = 0
                queue.append(p)
        nx, blocked = self.nx, self.blocked
        while queue:
            p = queue.popleft()
            d = dist[p] + 1
            i = p % nx
            for q in (p - 1 if i > 0 else -1, p + 1 if i < nx - 1 else -1, p - nx, p + nx):
                if 0 <= q < len(dist) and dist[q] < 0 and not blocked[q]:
                    dist[q] = d
                    queue.append(q)
        return dist


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check(block, kinds, chains_file, used=None):
    um = float(block.getDbUnitsPerMicron())
    core_box = block.getCoreArea()
    core = (core_box.xMin() / um, core_box.yMin() / um, core_box.xMax() / um, core_box.yMax() / um)
    insts = list(block.getInsts())
    macros = []
    for inst in insts:
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append((inst.getName(), (box.xMin() / um, box.yMin() / um, box.xMax() / um, box.yMax() / um),
                           inst.getOrient()))
    regions = {region["name"]: region for region in spare_groups.regions(core, macros)}

    # Spares by group
    groups = collections.defaultdict(lambda: collections.defaultdict(list))
    unnamed = []
    for inst in insts:
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = NAME.match(name)
        if not match or (match.group("kind") not in kinds and match.group("kind") != "tie"):
            unnamed.append(name)
            continue
        groups[match.group("group")][match.group("kind")].append(inst)
    report(not unnamed, "names", f"{len(unnamed)} spare cells whose name gives no group and kind"
           + (f", e.g. {unnamed[0]}" if unnamed else ""))

    # Spares used by an ECO, counted out of their groups
    used_groups = collections.defaultdict(lambda: collections.defaultdict(list))
    if used is not None:
        used_flops = check_used(groups, used_groups, used)

    # Groups per region
    per_region = collections.defaultdict(list)
    misplaced = []
    for group, members in sorted(groups.items()):
        region = group.rsplit("_g", 1)[0]
        per_region[region].append(group)
        for inst in (i for kind in members.values() for i in kind):
            if spare_groups.region_of(list(regions.values()), *centre(inst, um)) != region:
                misplaced.append(inst.getName())
    unknown = sorted(set(per_region) - set(regions))
    report(not unknown, "regions.known", f"{len(regions)} regions from the SRAM places"
           + (f"; groups name unknown regions {', '.join(unknown)}" if unknown else ""))
    few = [f"{name} {len(per_region.get(name, []))} of {region['groups'] or 'at least 1'}"
           for name, region in regions.items()
           if len(per_region.get(name, [])) < (region["groups"] or 1)
           or (region["groups"] and len(per_region.get(name, [])) != region["groups"])]
    report(not few, "regions.groups", ", ".join(few) if few else
           f"{len(groups)} groups: " + ", ".join(f"{name} {len(per_region.get(name, []))}" for name in regions))
    report(not misplaced, "groups.inside", f"{len(misplaced)} spare cells outside their group's region"
           + (f", e.g. {misplaced[0]}" if misplaced else ""))

    # Kinds and counts
    wrong = []
    tie_problems = []
    untouched = []
    loose = []
    flops = []
    area = 0.0
    for group, members in sorted(groups.items()):
        region = regions.get(group.rsplit("_g", 1)[0])
        if region is None:
            continue
        kind_type = region["type"]
        inputs = 0
        for kind, (cell, counts) in kinds.items():
            found = members.get(kind, [])
            spent = len(used_groups[group].get(kind, []))
            planned = counts[kind_type] - spent
            if len(found) != planned or any(i.getMaster().getName() != cell for i in found):
                wrong.append(f"{group} {kind} {len(found)} of {planned} {cell}" + (f" ({spent} used)" if spent else ""))
            for inst in used_groups[group].get(kind, []):
                inputs += len([t for t in inst.getITerms() if t.getSigType() == "SIGNAL" and t.isInputSignal()
                               and (kind not in FLOP_KINDS or t.getMTerm().getName() == "D")])
            for inst in found:
                area += inst.getMaster().getWidth() * inst.getMaster().getHeight() / um ** 2
                pins = [t for t in inst.getITerms() if t.getSigType() == "SIGNAL"]
                tied = [t for t in pins if t.isInputSignal() and (kind not in FLOP_KINDS or
                                                                  t.getMTerm().getName() == "D")]
                inputs += len(tied)
                for term in tied:
                    net = term.getNet()
                    driver = root(net) if net is not None else None
                    if driver is None or not driver.startswith(f"spare_{group}_tie_"):
                        loose.append(f"{inst.getName()}/{term.getMTerm().getName()}")
                if kind in FLOP_KINDS:
                    flops.append((group, kind, inst))
                    continue
                if not inst.isDoNotTouch():
                    untouched.append(inst.getName())
                for term in pins:
                    if term.isOutputSignal() and term.getNet() is not None and \
                            len([t for t in term.getNet().getITerms() if t != term]) > 0:
                        loose.append(f"{inst.getName()}/{term.getMTerm().getName()} drives a load")
        ties = members.get("tie", [])
        need = (inputs + TIE_FANOUT - 1) // TIE_FANOUT
        if len(ties) != need:
            wrong.append(f"{group} tie {len(ties)} of {need}")
        for tie in ties:
            area += tie.getMaster().getWidth() * tie.getMaster().getHeight() / um ** 2
            if not tie.isDoNotTouch():
                untouched.append(tie.getName())
            out = [t for t in tie.getITerms() if t.isOutputSignal()]
            net = out[0].getNet() if out else None
            loads = [t for t in net.getITerms() if not t.isOutputSignal()] if net else []
            if not loads or len(loads) > TIE_FANOUT or any(not t.getInst().getName().startswith(f"spare_{group}_")
                                                           for t in loads):
                tie_problems.append(f"{tie.getName()} {len(loads)} loads")
    print(f"\nSpare cells per group (kinds of flow/spares.txt, then ties)"
          + (", the used ones counted out" if used is not None else ""))
    print(f"{'group':<14} {'type':<6} {'x um':>7} {'y um':>7}  " + " ".join(f"{k:>7}" for k in kinds) + f" {'tie':>7}"
          + (f" {'used':>7}" if used is not None else ""))
    for group, members in sorted(groups.items()):
        region = regions.get(group.rsplit("_g", 1)[0])
        everyone = [i for found in members.values() for i in found]
        xs = [centre(i, um)[0] for i in everyone]
        ys = [centre(i, um)[1] for i in everyone]
        print(f"{group:<14} {region['type'] if region else '?':<6} {sum(xs) / len(xs):>7.1f} {sum(ys) / len(ys):>7.1f}  "
              + " ".join(f"{len(members.get(k, [])):>7}" for k in kinds) + f" {len(members.get('tie', [])):>7}"
              + (f" {sum(len(found) for found in used_groups[group].values()):>7}" if used is not None else ""))
    print()
    shown = wrong if used is not None else wrong[:6]
    report(not wrong, "groups.kinds", f"{len(wrong)} kinds off the plan: {'; '.join(shown)}" if wrong else
           f"every group holds its type's kinds and counts ({', '.join(kinds)}, tie)"
           + (", less the used spares" if used is not None else ""))
    tie_loads = collections.Counter()
    for group, members in groups.items():
        for tie in members.get("tie", []):
            out = [t for t in tie.getITerms() if t.isOutputSignal()]
            net = out[0].getNet() if out else None
            tie_loads[len([t for t in net.getITerms() if not t.isOutputSignal()]) if net else 0] += 1
    report(not tie_problems, "ties.loads",
           f"{len(tie_problems)} spare ties off 1 to {TIE_FANOUT} loads of their own group: {'; '.join(tie_problems[:6])}"
           if tie_problems else "spare ties by load count: " +
           ", ".join(f"{n} loads {c}" for n, c in sorted(tie_loads.items())))
    report(not loose, "inputs.tied", f"{len(loose)} spare pins not tied in their group or outputs loaded: "
           f"{', '.join(loose[:6])}" if loose else "every spare input on a tie of its group, outputs open")
    report(not untouched, "dont_touch", f"{len(untouched)} combinational spares or ties not don't-touch"
           + (f", e.g. {untouched[0]}" if untouched else ""))

    # Area
    cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in insts
                    if i.getMaster().getType() == "CORE"
                    and not re.match(r"sg13g2_(fill|decap)", i.getMaster().getName())) / um ** 2
    has_tree = any(i.getName().startswith("clkbuf_") for i in insts)
    routed_area = cell_area if has_tree else cell_area * ROUTED_GROWTH
    share = 100.0 * area / routed_area if routed_area else 0.0
    stage = "as built" if has_tree else f"placed {cell_area:,.0f} um2 times {ROUTED_GROWTH:.3f}"
    report(share <= AREA_LIMIT_PCT and area > 0, "area",
           f"{area:,.0f} um2 of spares, {share:.2f}% of {routed_area:,.0f} um2 standard-cell area ({stage}), "
           f"at most {AREA_LIMIT_PCT}%")

    # Flip-flops: domain, reset, scan enable, chain
    domain_resets = collections.defaultdict(collections.Counter)
    for inst in insts:
        if inst.getMaster().getName().startswith("sg13g2_sdf") and not inst.getName().startswith("spare_"):
            domain = CLOCK_PADS.get(root(inst.findITerm("CLK").getNet(), True))
            domain_resets[domain][root(inst.findITerm("RESET_B").getNet())] += 1
    reset_of = {domain: counter.most_common(1)[0][0] for domain, counter in domain_resets.items() if domain}
    chain_of = {}
    chain_order = collections.defaultdict(list)
    scan_out = {}
    if chains_file and os.path.exists(chains_file):
        chain = None
        with open(chains_file) as handle:
            for position, line in enumerate(handle):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if fields[0] == "chain":
                    chain, position0 = int(fields[1]), position
                    scan_out[chain] = fields[3] if len(fields) > 3 else None
                elif chain is not None and len(fields) == 1:
                    chain_of[fields[0]] = (chain, position - position0)
                    chain_order[chain].append(fields[0])
                else:
                    sys.exit(f"check_spares: line not understood in {chains_file}: {line.strip()}")
    else:
        report(False, "flops.chains", f"chain order file {chains_file} not found")
    bad_flops = []
    for group, kind, inst in flops:
        name = inst.getName()
        domain = CLOCK_PADS.get(root(inst.findITerm("CLK").getNet(), True))
        reset = root(inst.findITerm("RESET_B").getNet())
        enable = root(inst.findITerm("SCE").getNet())
        chain = chain_of.get(name)
        problems = []
        if domain != FLOP_KINDS[kind]:
            problems.append(f"clock from {domain or 'no clock pad'}, planned {FLOP_KINDS[kind]}")
        if reset is None or reset != reset_of.get(FLOP_KINDS[kind]):
            problems.append(f"reset from {reset}, the domain's is {reset_of.get(FLOP_KINDS[kind])}")
        if enable != "u_pad_scan_en":
            problems.append(f"scan enable from {enable}")
        if chains_file and os.path.exists(chains_file):
            wanted = [3] if FLOP_KINDS[kind] == "io" else [0, 1, 2]
            if chain is None or chain[0] not in wanted:
                problems.append(f"chain {chain[0] if chain else 'none'}, planned {wanted}")
        print(f"      flop {name:<34} {domain or '-':<5} chain {chain[0] if chain else '-'} "
              f"position {chain[1] if chain else '-'}")
        if problems:
            bad_flops.append(f"{name}: {', '.join(problems)}")
    counts = collections.Counter(FLOP_KINDS[kind] for _, kind, _ in flops)
    report(not bad_flops and flops, "flops.domain",
           "; ".join(bad_flops[:4]) if bad_flops else
           f"{counts['core']} core_clk and {counts['io']} io_clk spare flops on their domain's clock, reset and "
           f"scan enable, in chains {'0 to 2 and 3' if chain_of else '(not read)'}")
    if used is not None:
        check_used_flops(block, used_flops, chain_of, chain_order, scan_out, reset_of)

    # Routed distance per region and kind
    grid = Grid(core, macros)
    used_cells = {i.getName() for found in used_groups.values() for kind in found.values() for i in kind}
    sources = collections.defaultdict(list)
    for group, members in groups.items():
        for kind, found in members.items():
            for inst in found:
                sources[kind].append(centre(inst, um))
    distance = {kind: grid.distances(points) for kind, points in sources.items() if kind != "tie"}
    # Logic cells are the gates and flip-flops where a fix breaks or taps a
    # net. Buffers and delay cells of the repairs only carry a net along (long
    # wires to the pads, fanout trees, hold), so they are reported apart.
    logic = collections.defaultdict(list)
    carriers = collections.defaultdict(list)
    for inst in insts:
        master = inst.getMaster()
        if master.getType() != "CORE" or (inst.getName().startswith("spare_") and inst.getName() not in used_cells) or \
                re.match(r"sg13g2_(fill|decap|tie|antenna)", master.getName()):
            continue
        if any(t.isOutputSignal() and t.getNet() is not None and t.getNet().getSigType() == "CLOCK"
               for t in inst.getITerms()):
            continue
        x, y = centre(inst, um)
        region = spare_groups.region_of(list(regions.values()), x, y)
        if region:
            if re.match(r"sg13g2_(buf|dlygate)", master.getName()):
                carriers[region].append((x, y, inst.getName()))
            else:
                logic[region].append((x, y, inst.getName()))
    pins = collections.defaultdict(list)
    for inst in insts:
        if not inst.getMaster().isBlock():
            continue
        for term in inst.getITerms():
            if term.isInputSignal() and term.getNet() is not None and term.getSigType() == "SIGNAL":
                found, x, y = term.getAvgXY()
                if found:
                    region = spare_groups.region_of(list(regions.values()), x / um, y / um)
                    if region:
                        pins[region].append((x / um, y / um, f"{inst.getName()}/{term.getMTerm().getName()}"))
    sram_kinds = [kind for kind, (_, counts) in kinds.items() if counts.get("sram", 0) > counts.get("logic", 0)]
    limit = spare_groups.DISTANCE_UM
    print(f"\nLargest routed distance in um to the nearest spare of each kind (limit {limit:.0f} um)")
    header = f"{'region':<11} {'type':<6} {'groups':>6} {'cells':>6}  " + " ".join(f"{k:>7}" for k in kinds)
    print(header)
    far = []
    for name, region in regions.items():
        cells = logic.get(name, [])
        row = []
        for kind, (_, counts) in kinds.items():
            if counts.get(region["type"], 0) == 0 or kind not in distance:
                row.append(f"{'-':>7}")
                if counts.get(region["type"], 0) > 0:
                    far.append(f"{name} has no {kind}")
                continue
            worst, where = 0.0, ""
            points = list(cells)
            if kind in sram_kinds:
                points += pins.get(name, [])
            for x, y, what in points:
                steps = distance[kind][grid.point(x, y)]
                d = float("inf") if steps < 0 else steps * GRID_UM
                if d > worst:
                    worst, where = d, what
            row.append(f"{worst:>7.0f}")
            if worst > limit:
                far.append(f"{name} {kind} {worst:.0f} um at {where}")
        print(f"{name:<11} {region['type']:<6} {len(per_region.get(name, [])):>6} {len(cells):>6}  " + " ".join(row))
    print()
    worst_carrier = (0.0, "", "")
    for name, cells in carriers.items():
        for x, y, what in cells:
            steps = distance["buf"][grid.point(x, y)] if "buf" in distance else -1
            d = float("inf") if steps < 0 else steps * GRID_UM
            if d > worst_carrier[0]:
                worst_carrier = (d, what, name)
    print(f"note: {sum(len(c) for c in carriers.values())} repair buffers and delay cells, not judged: the "
          f"farthest, {worst_carrier[1]} in {worst_carrier[2]}, lies {worst_carrier[0]:.0f} um from a spare buffer")
    shown = far if used is not None else far[:6]
    report(not far, "distance", f"{len(far)} over {limit:.0f} um: {'; '.join(shown)}" if far else
           f"every logic cell (gate or flip-flop{', the used spares among them' if used is not None else ''}), "
           f"and every SRAM input pin for {', '.join(sram_kinds)}, "
           f"within {limit:.0f} um routed of each planned kind")


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells against the plan.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--kinds", default=os.path.join(HERE, "..", "flow", "spares.txt"))
    parser.add_argument("--chains", help="chain order file (default: scan_chains.txt beside the database)")
    parser.add_argument("--used", help="spares used by an ECO, one name a line")
    args = parser.parse_args()
    try:
        import odb
    except ImportError:
        os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__), *sys.argv[1:]])
    if not os.path.exists(args.odb):
        sys.exit(f"check_spares: {args.odb} not found")
    chains = args.chains or os.path.join(os.path.dirname(args.odb), "scan_chains.txt")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    used = None
    if args.used:
        if not os.path.exists(args.used):
            sys.exit(f"check_spares: {args.used} not found")
        used = read_used(args.used)
        if not used:
            sys.exit(f"check_spares: no spare names in {args.used}")
    check(database.getChip().getBlock(), spare_groups.read_kinds(args.kinds), chains, used)
    print(f"check_spares: {len(failures)} failed" if failures else "check_spares: all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
