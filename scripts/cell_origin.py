#!/usr/bin/env python3
"""Instances and cell area of one revision's layout, by the step that added them."""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

STAGES = ["1_floorplan", "2_pdn", "3_gpl", "3_place", "4_cts", "5_route", "6_eco", "final"]

# Step of the flow that writes each stage database
STEP_OF_STAGE = {
    "1_floorplan": "floorplan (scan swap)",
    "2_pdn": "power grid (taps)",
    "3_gpl": "global placement",
    "3_place": "placement repair",
    "4_cts": "clock tree stage",
    "5_route": "routing stage",
    "6_eco": "ECO",
    "final": "final views",
}

# Origin classes
# Each rule names the stage at which an instance first appears, a pattern of
# its name and a pattern of its master. Exactly one rule must match every
# instance, or the script stops.
STANDARD, APART = "standard", "apart"
RULES = [
    ("synthesis", "synthesis cells", "synthesis", None, r"^(?!fakeram)", STANDARD),
    ("macros", "SRAM macros", "synthesis", None, r"^fakeram", APART),
    ("scan_out", "scan-out buffers (scan stitch)", "3_gpl", r"^scan_out_buffer_\d+$", r"^BUF", STANDARD),
    ("placement_buffers", "timing-driven global placement", "3_gpl", r"^rebuffer\d+$", r"", STANDARD),
    ("place_design", "placement repair_design buffers", "3_place", r"^(load_slew|max_cap|max_length|fanout)\d+$",
     r"", STANDARD),
    ("place_ties", "placement repair_design tie copies", "3_place", r"_\d+$", r"^TIE", STANDARD),
    ("port_buffers", "port buffers", "4_cts", r"^(input|output)\d+$", r"", STANDARD),
    ("far_port_buffers", "port buffers at pins with distant loads", "4_cts", r"^port_input\d+$", r"^BUF", STANDARD),
    ("reset_delay", "reset delay cells", "4_cts", r"^reset_delay", r"^HB", STANDARD),
    ("clock_tree", "clock tree buffers", "4_cts", r"^clk(buf|load|inv)_", r"", STANDARD),
    ("tree_design", "tree stage repair_design buffers", "4_cts", r"^(load_slew|max_cap|max_length|fanout)\d+$",
     r"", STANDARD),
    ("tree_setup", "tree stage setup repair", "4_cts", r"^(rebuffer|remap|split|clone)\d+$", r"", STANDARD),
    ("tree_hold", "hold cells, tree stage", "4_cts", r"^hold\d+$", r"", STANDARD),
    ("route_design", "routing stage repair_design buffers", "5_route",
     r"^(load_slew|max_cap|max_length|fanout)\d+$", r"", STANDARD),
    ("route_setup", "routing stage setup repair", "5_route", r"^(rebuffer|remap|split|clone)\d+$", r"", STANDARD),
    ("route_hold", "hold cells, routing stage", "5_route", r"^hold\d+$", r"", STANDARD),
    ("eco_hold", "hold cells, ECO", "6_eco", r"^hold\d+$", r"", STANDARD),
    ("eco_stem_hold", "hold cells moved off port stems, ECO", "6_eco", r"^stem_hold\d+$", r"^HB", STANDARD),
    ("eco_other", "other ECO cells", "6_eco", r"^(?!hold\d+$|stem_hold\d+$|FILLER_)", r"^(?!FILLER|DECAP|TAPCELL)", STANDARD),
    ("taps", "tap and row-end cells", "2_pdn", r"^(TAP_|PHY_EDGE_)", r"^TAPCELL", APART),
    ("fill", "fill and decap cells", "5_route|6_eco|final", r"^FILLER_", r"^(FILLER|DECAP)", APART),
]
LABEL = {rule[0]: rule[1] for rule in RULES}
KIND = {rule[0]: rule[5] for rule in RULES}


def read_components(path):
    components = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                break
        else:
            sys.exit(f"{path}: no COMPONENTS section")
        for line in stream:
            if line.startswith("END COMPONENTS"):
                return components
            fields = line.split()
            if fields and fields[0] == "-":
                components[fields[1].replace("\\", "")] = fields[2]
    sys.exit(f"{path}: COMPONENTS section never ends")


def read_port_nets(path, prefix):
    """Instances whose pins share a net with a port whose name starts with prefix."""
    found = set()
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS"):
                break
        text = []
        for line in stream:
            if line.startswith("END NETS"):
                break
            text.append(line)
            if line.rstrip().endswith(";"):
                net = "".join(text)
                text = []
                if f"PIN {prefix}" in net:
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net):
                        if inst != "PIN":
                            found.add(inst.replace("\\", ""))
    return found


def read_synthesis(path):
    cells = {}
    pattern = re.compile(r"^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) != "module":
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        sys.exit(f"{path}: no cell instances found")
    return cells


def read_areas(lef_files):
    areas = {}
    for path in lef_files:
        macro = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                    areas[macro] = float(fields[1]) * float(fields[3])
                elif macro and fields[:2] == ["END", macro]:
                    macro = None
    return areas


def classify(name, master, stage):
    matches = []
    for key, label, rule_stage, name_pattern, master_pattern, kind in RULES:
        if not re.fullmatch(rule_stage, stage):
            continue
        if name_pattern and not re.search(name_pattern, name):
            continue
        if master_pattern and not re.search(master_pattern, master):
            continue
        matches.append(key)
    return matches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout_dir")
    parser.add_argument("synthesis_netlist")
    parser.add_argument("--lef", action="append", help="cell LEF files (default: the ASAP7 platform's)")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lef_files = args.lef or (sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
                             + [os.path.join(platform, "fakeram_256x128.lef")])
    areas = read_areas(lef_files)

    # Stage databases
    synthesis = read_synthesis(args.synthesis_netlist)
    stages = {"synthesis": synthesis}
    for stage in STAGES:
        path = os.path.join(args.layout_dir, stage + ".def")
        if not os.path.exists(path):
            sys.exit(f"missing {path}")
        stages[stage] = read_components(path)
    order = ["synthesis"] + STAGES
    missing = sorted({m for cells in stages.values() for m in cells.values()} - set(areas))
    if missing:
        sys.exit(f"no LEF size for {len(missing)} masters, such as {missing[:5]}")

    # First stage, last stage and class of every instance ever seen
    first_seen, last_seen = {}, {}
    for stage in order:
        for name in stages[stage]:
            first_seen.setdefault(name, stage)
            last_seen[name] = stage
    for name, first in first_seen.items():
        start = order.index(first)
        gaps = [s for s in order[start:order.index(last_seen[name]) + 1] if name not in stages[s]]
        if gaps:
            sys.exit(f"{name} leaves at {gaps[0]} and comes back: names are reused, so origins can't be told")

    origin = {}
    unclassified, ambiguous = [], []
    for name, first in first_seen.items():
        master = stages[first][name]
        matches = classify(name, master, first)
        if not matches:
            unclassified.append((name, master, first))
        elif len(matches) > 1:
            ambiguous.append((name, master, first, matches))
        else:
            origin[name] = matches[0]

    # Rules
    print("Classes and how they were identified (first stage, name, master):")
    for key, label, rule_stage, name_pattern, master_pattern, kind in RULES:
        where = "in the synthesis netlist" if rule_stage == "synthesis" else f"new in {rule_stage.replace('|', ' or ')}"
        name_text = f"name ~ {name_pattern}" if name_pattern else "any name"
        master_text = f"master ~ {master_pattern}" if master_pattern else "any master"
        print(f"  {label:40s} {where}, {name_text}, {master_text}{'' if kind == STANDARD else ', counted apart'}")
    print("  scan stitch removals: synthesis cells gone at 3_gpl whose net reached a scan_out port in 2_pdn")
    print("  resizing: master changed between two stages, charged to the later stage's step")
    print()

    if unclassified or ambiguous:
        for name, master, first in unclassified[:20]:
            print(f"UNCLASSIFIED {name} {master} first in {first}")
        for name, master, first, matches in ambiguous[:20]:
            print(f"AMBIGUOUS {name} {master} first in {first}: {' '.join(matches)}")
        sys.exit(f"{len(unclassified)} instances unclassified, {len(ambiguous)} in more than one class")

    # Stage by stage
    scan_stitched = read_port_nets(os.path.join(args.layout_dir, "2_pdn.def"), "scan_out")
    print(f"{'stage':12s} {'cells':>8s} {'added':>8s} {'removed':>8s} {'resized':>8s}")
    steps = defaultdict(lambda: [0, 0.0])
    for previous, stage in zip(order, order[1:]):
        before, after = stages[previous], stages[stage]
        added = [n for n in after if n not in before]
        removed = [n for n in before if n not in after]
        resized = [n for n in after if n in before and before[n] != after[n]]
        print(f"{stage:12s} {len(after):8d} {len(added):8d} {len(removed):8d} {len(resized):8d}")
        step = STEP_OF_STAGE[stage]
        added = [n for n in added if KIND[origin[n]] == STANDARD]
        removed = [n for n in removed if KIND[origin[n]] == STANDARD]
        resized = [n for n in resized if KIND[origin[n]] == STANDARD]
        for name in added:
            key = ("scan stitch" if origin[name] == "scan_out" else step, "added: " + LABEL[origin[name]])
            steps[key][0] += 1
            steps[key][1] += areas[after[name]]
        for name in removed:
            if stage == "3_gpl" and name in scan_stitched:
                key = ("scan stitch", "removed: scan-out tie-off buffers")
            else:
                key = (step, "removed: " + LABEL[origin[name]])
            steps[key][0] += 1
            steps[key][1] -= areas[before[name]]
        for name in resized:
            key = (step, "resized: " + ("flops swapped to scan flops" if stage == "1_floorplan" else "cells"))
            steps[key][0] += 1
            steps[key][1] += areas[after[name]] - areas[before[name]]
    print()

    # Routed layout by origin
    final = stages["final"]
    count, area = Counter(), defaultdict(float)
    for name, master in final.items():
        count[origin[name]] += 1
        area[origin[name]] += areas[master]
    standard = [key for key, *_ in RULES if KIND[key] == STANDARD and count[key]]
    apart = [key for key, *_ in RULES if KIND[key] == APART and count[key]]
    total_count = sum(count[key] for key in standard)
    total_area = sum(area[key] for key in standard)
    print("Routed layout by origin (area at the final sizes):")
    print(f"  {'origin':40s} {'cells':>8s} {'area um2':>10s} {'share':>7s}")
    for key in standard:
        print(f"  {LABEL[key]:40s} {count[key]:8d} {area[key]:10.1f} {100 * area[key] / total_area:6.1f}%")
    print(f"  {'standard cells':40s} {total_count:8d} {total_area:10.1f}")
    for key in apart:
        print(f"  {LABEL[key]:40s} {count[key]:8d} {area[key]:10.1f}   apart")
    print()

    # Area step by step
    synthesis_area = sum(areas[m] for n, m in synthesis.items() if origin[n] == "synthesis")
    synthesis_count = sum(1 for n in synthesis if origin[n] == "synthesis")
    print("Standard-cell area from synthesis to the routed layout:")
    print(f"  {'step':34s} {'change':52s} {'cells':>7s} {'um2':>9s}")
    print(f"  {'synthesis':34s} {'netlist':52s} {synthesis_count:7d} {synthesis_area:9.1f}")
    running = synthesis_area
    step_order = [STEP_OF_STAGE["1_floorplan"], "scan stitch"] + [STEP_OF_STAGE[s] for s in STAGES[1:]]
    for step in step_order:
        for (key_step, change), (cells, delta) in sorted(steps.items(), key=lambda item: item[0][1]):
            if key_step != step:
                continue
            running += delta
            print(f"  {step:34s} {change:52s} {cells:7d} {delta:+9.1f}")
    print(f"  {'routed layout':34s} {'':52s} {total_count:7d} {running:9.1f}")
    if abs(running - total_area) > 0.05:
        sys.exit(f"area steps sum to {running:.1f} um2, the layout holds {total_area:.1f} um2")


if __name__ == "__main__":
    main()
