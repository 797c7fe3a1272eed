#!/usr/bin/env python3
"""Holds a placed DEF of intrados_tbs to the floorplan and scan targets of the layout settings."""

import argparse
import fnmatch
import glob
import os
import re
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HORIZONTAL = {"M2", "M4", "M6", "M8"}
VERTICAL = {"M1", "M3", "M5", "M7", "M9"}
FLIPPED_X = {"FN", "S"}
SPARE = "spare_*"


def read_settings(path):
    """Plain and array variables of the layout settings, as strings."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\S+)\s+(.*?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[name] = value
    return settings


def read_lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        master = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                master = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and master:
                sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (name, name), text, re.S | re.M)
    if not match:
        raise SystemExit("DEF has no %s section" % name)
    return match.group(1)


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+) (-?\d+)\s*\)\s*\(\s*(-?\d+) (-?\d+)\s*\)",
                                         text).groups()]
        self.die = [v / self.dbu for v in die]
        self.rows = []
        for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((int(x) / self.dbu, int(y) / self.dbu, int(count_x) * int(step_x) / self.dbu))
        self.components = {}
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
            self.components[name] = (master, location)
        self.pins = {}
        self.pin_text = {}
        for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(.*?);", section(text, "PINS"), re.S | re.M):
            name, rest = match.groups()
            layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
            self.pin_text[name] = " ".join(re.findall(r"\+\s+(?:LAYER|PLACED|FIXED|COVER)[^+]*", rest))
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            if "USE POWER" in rest or "USE GROUND" in rest:
                continue
            self.pins[name] = (layer.group(1) if layer else None,
                               (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None)
        self.nets = {}
        self.routed_layers = set()
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.S | re.M):
            name, rest = match.groups()
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
            for routed in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)", rest):
                self.routed_layers.add(routed.group(1))


def macro_bank_half(name, settings):
    bank = re.search(settings["floorplan(bank_regexp)"], name)
    half = re.search(settings["floorplan(half_regexp)"], name)
    if not bank or not half:
        return None
    return int(bank.group(1)), int(half.group(1))


def union_area(boxes):
    xs = sorted({v for box in boxes for v in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, -1e30
        for low, high in spans:
            if high > top:
                covered += high - max(low, top)
                top = high
        area += (right - left) * covered
    return area


class Checker:
    def __init__(self, args):
        self.args = args
        self.settings = read_settings(args.settings)
        self.design = Design(args.def_file)
        self.sizes = read_lef_sizes(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                 "platforms", "asap7", "lef"))
        self.failures = 0
        self.macro_master = self.settings["macro_master"]
        self.halo = float(self.settings["floorplan(halo)"])
        self.macros = {name: value for name, value in self.design.components.items()
                       if value[0] == self.macro_master}

    def report(self, name, passed, detail):
        print("%s %-14s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1

    def core(self):
        rows = self.design.rows
        return (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + self.row_height())

    def row_height(self):
        ys = sorted({r[1] for r in self.design.rows})
        return min(b - a for a, b in zip(ys, ys[1:]))

    def macro_box(self, name):
        master, (x, y, orient) = self.macros[name]
        width, height = self.sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def check_aspect(self):
        x0, y0, x1, y1 = self.design.die
        target = float(self.settings["floorplan(aspect)"])
        aspect = (x1 - x0) / (y1 - y0)
        self.report("aspect", abs(aspect / target - 1) <= 0.01,
                    "die %.3f x %.3f um, aspect %.4f (target %.2f +-1%%)" % (x1 - x0, y1 - y0, aspect, target))

    def check_outline(self):
        outline_rev = self.settings["floorplan(outline_rev)"]
        if self.args.rev == outline_rev:
            self.report("outline", True, "sized by this revision")
            return
        path = os.path.join(REPO, "build", outline_rev, "layout", "outline.tcl")
        if not os.path.exists(path):
            self.report("outline", False, "no outline of %s at %s" % (outline_rev, path))
            return
        outline = read_settings(path)
        width, height = float(outline["die_w"]), float(outline["die_h"])
        x0, y0, x1, y1 = self.design.die
        self.report("outline", abs(x1 - x0 - width) < 1e-3 and abs(y1 - y0 - height) < 1e-3,
                    "die %.3f x %.3f um against %s's %.3f x %.3f um" % (x1 - x0, y1 - y0, outline_rev, width, height))

    def check_utilization(self):
        cx0, cy0, cx1, cy1 = self.core()
        cell_area = 0.0
        missing = set()
        # The target is the start of placement's; a routed layout that kept its
        # placement names that start with --placement.
        placed = Design(self.args.placement) if self.args.placement else self.design
        for master, location in placed.components.values():
            if master == self.macro_master or re.match(r"(TAPCELL|FILLER|DECAP)", master):
                continue
            if master not in self.sizes:
                missing.add(master)
                continue
            width, height = self.sizes[master]
            cell_area += width * height
        boxes = []
        for name in self.macros:
            x0, y0, x1, y1 = self.macro_box(name)
            boxes.append((max(cx0, x0 - self.halo), max(cy0, y0 - self.halo),
                          min(cx1, x1 + self.halo), min(cy1, y1 + self.halo)))
        free = (cx1 - cx0) * (cy1 - cy0) - union_area(boxes)
        utilization = 100.0 * cell_area / free
        low, high = (float(v) for v in self.settings["check(util_band,%s)" % self.args.rev].split())
        self.report("utilization", not missing and low <= utilization <= high,
                    "%.2f%% (band %.0f to %.0f%%): cells %.1f um2 over %.1f um2 of core less macros and halos%s%s"
                    % (utilization, low, high, cell_area, free,
                       ", unknown masters " + " ".join(sorted(missing)) if missing else "",
                       ", at the start of placement in " + self.args.placement if self.args.placement else ""))

    def check_keepouts(self):
        halos = []
        for name in self.macros:
            x0, y0, x1, y1 = self.macro_box(name)
            halos.append((name, x0 - self.halo + 1e-3, y0 - self.halo + 1e-3, x1 + self.halo - 1e-3,
                          y1 + self.halo - 1e-3))
        offenders = []
        height = self.row_height()
        for x, y, width in self.design.rows:
            for name, hx0, hy0, hx1, hy1 in halos:
                if x < hx1 and x + width > hx0 and y < hy1 and y + height > hy0:
                    offenders.append("row at (%.3f, %.3f) in the keep-out of %s" % (x, y, name))
        for cell, (master, location) in self.design.components.items():
            if master == self.macro_master or location is None or master not in self.sizes:
                continue
            x, y, _ = location
            width, size_y = self.sizes[master]
            for name, hx0, hy0, hx1, hy1 in halos:
                if x < hx1 and x + width > hx0 and y < hy1 and y + size_y > hy0:
                    offenders.append("%s in the keep-out of %s" % (cell, name))
        self.report("keep-outs", not offenders and len(halos) > 0,
                    "%.1f um around %d macros: %s" % (self.halo, len(halos),
                                                     "; ".join(offenders[:3]) if offenders else "no rows or cells"))

    def check_pins(self):
        x0, y0, x1, y1 = self.design.die
        edges = {}
        for edge in ("north", "south", "west", "east"):
            for prefix in self.settings["pins(%s)" % edge].split():
                edges[prefix] = edge
        offenders = []
        counts = {"north": 0, "south": 0, "west": 0, "east": 0}
        for name, (layer, location) in sorted(self.design.pins.items()):
            matches = [edge for prefix, edge in edges.items() if name.startswith(prefix)]
            if len(matches) != 1 or location is None:
                offenders.append("%s has no edge" % name)
                continue
            edge = matches[0]
            x, y = location
            on_edge = {"north": abs(y - y1) < 0.5, "south": abs(y - y0) < 0.5,
                       "west": abs(x - x0) < 0.5, "east": abs(x - x1) < 0.5}[edge]
            layers = VERTICAL if edge in ("north", "south") else HORIZONTAL
            if not on_edge or layer not in layers or layer != self.settings["pins(%s,layer)" % edge]:
                offenders.append("%s at (%.3f, %.3f) on %s, expected %s edge on %s"
                                 % (name, x, y, layer, edge, self.settings["pins(%s,layer)" % edge]))
            counts[edge] += 1
        self.report("pin sides", not offenders and len(self.design.pins) > 0,
                    "%s%s" % (", ".join("%s %d" % item for item in counts.items()),
                              ": " + "; ".join(offenders[:3]) if offenders else ""))

    def check_macros(self):
        banks = int(self.settings["floorplan(banks)"])
        west = {int(b) for b in self.settings["floorplan(west_banks)"].split()}
        flip = self.settings["floorplan(half1_flip)"] == "1"
        placed = {}
        offenders = []
        for name in self.macros:
            key = macro_bank_half(name, self.settings)
            if key is None or key in placed:
                offenders.append("%s has no bank and half of its own" % name)
                continue
            placed[key] = name
        if len(placed) != 2 * banks:
            offenders.append("%d macros, expected %d" % (len(placed), 2 * banks))
        for (bank, half), name in sorted(placed.items()):
            orient = self.macros[name][1][2]
            facing = "east" if orient in FLIPPED_X else "west"
            wanted = "east" if bank in west else "west"
            upright = orient in ("N", "FN")
            if facing != wanted:
                offenders.append("%s (bank %d) is %s with pins facing %s" % (name, bank, orient, facing))
            if upright == (flip and half == 1):
                offenders.append("%s (bank %d half %d) is %s" % (name, bank, half, orient))
        for bank in range(banks):
            if (bank, 0) not in placed or (bank, 1) not in placed:
                continue
            top = self.macro_box(placed[(bank, 0)])
            bottom = self.macro_box(placed[(bank, 1)])
            if abs(top[0] - bottom[0]) > 1e-3 or top[1] < bottom[3]:
                offenders.append("bank %d: half 0 at (%.3f, %.3f) is not above half 1 at (%.3f, %.3f)"
                                 % (bank, top[0], top[1], bottom[0], bottom[1]))
        columns = [self.macro_box(placed[(bank, 0)])[0] for bank in range(banks) if (bank, 0) in placed]
        if columns != sorted(columns):
            offenders.append("columns are not in bank order from west to east")
        channel = float(self.settings["floorplan(channel_min)"])
        gaps = []
        for bank in range(banks - 1):
            if (bank, 0) not in placed or (bank + 1, 0) not in placed:
                continue
            left = self.macro_box(placed[(bank, 0)])
            right = self.macro_box(placed[(bank + 1, 0)])
            gaps.append(right[0] - left[2])
        middle_index = len(west) - 1
        for index, gap in enumerate(gaps):
            needed = 2 * channel + 2 * self.halo + float(self.settings["floorplan(middle_min)"]) \
                if index == middle_index else channel + 2 * self.halo
            if gap < needed - 0.5:
                offenders.append("gap of %.2f um east of bank %d, at least %.2f needed" % (gap, index, needed))
        self.report("macros", not offenders,
                    "%d columns, west banks %s pins east, east banks pins west, gaps %s um%s"
                    % (len(columns), sorted(west), " ".join("%.2f" % gap for gap in gaps),
                       ": " + "; ".join(offenders[:3]) if offenders else ""))

    def check_scan(self):
        package = open(os.path.join(REPO, "rtl", "tbs_pkg.sv")).read()
        chains_wanted = int(re.search(r"SCAN_CHAINS\s*=\s*(\d+)", package).group(1))
        limit = int(self.settings["scan(max_length)"])
        path = self.args.chains or os.path.join(os.path.dirname(os.path.abspath(self.args.def_file)),
                                                "scan_chains.txt")
        if not os.path.exists(path):
            self.report("scan chains", False, "no chain list at %s" % path)
            return
        chains = []
        for line in open(path):
            if line.startswith("chain "):
                fields = line.split()
                chains.append({"in": fields[2], "out": fields[3], "clock": fields[4], "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(line.strip())
        offenders = []
        if len(chains) != chains_wanted or chains_wanted != int(self.settings["scan(chains)"]):
            offenders.append("%d chains, SCAN_CHAINS is %d and the settings %s"
                             % (len(chains), chains_wanted, self.settings["scan(chains)"]))
        longest = max((len(chain["flops"]) for chain in chains), default=0)
        if longest > limit:
            offenders.append("longest chain %d over %d" % (longest, limit))
        listed = [flop for chain in chains for flop in chain["flops"]]
        scan_flops = {name for name, (master, _) in self.design.components.items() if master.startswith("SDFH")}
        # Spare flops count as chain flops once they are in a chain; until then
        # they are left out.
        spares = {name for name in scan_flops if fnmatch.fnmatchcase(name, SPARE)}
        unused = spares - set(listed)
        if len(listed) != len(set(listed)) or set(listed) != scan_flops - unused:
            offenders.append("chains hold %d flops (%d distinct), the design %d scan flops and %d unused spare flops"
                             % (len(listed), len(set(listed)), len(scan_flops - unused), len(unused)))
        offenders += self.trace_chains(chains)
        self.report("scan chains", not offenders,
                    "%d chains of %d to %d flops (limit %d), %d flops, traced in the netlist, "
                    "%d spare flops (%s) of which %d in chains%s"
                    % (len(chains), min((len(c["flops"]) for c in chains), default=0), longest, limit, len(listed),
                       len(spares), SPARE, len(spares) - len(unused),
                       ": " + "; ".join(offenders[:3]) if offenders else ""))

    def trace_chains(self, chains):
        """Follows each chain from scan_in through SI and QN, across buffers, to scan_out."""
        net_of_pin = {}
        loads = {}
        for net, terms in self.design.nets.items():
            for inst, pin in terms:
                net_of_pin[(inst, pin)] = net
                loads.setdefault(net, []).append((inst, pin))

        def master(inst):
            return self.design.components.get(inst, ("", None))[0]

        # Routing repair also drives long scan wires with inverter pairs.
        repeaters = r"(BUF|HB|INV)" if self.args.routed else r"(BUF|HB)"

        def next_stops(net, out_port, depth=0):
            terms = loads.get(net, [])
            stops = [inst for inst, pin in terms if pin == "SI" and master(inst).startswith("SDFH")]
            if ("PIN", out_port) in terms:
                stops.append("PIN")
            if depth < 6:
                for inst, pin in terms:
                    if pin == "A" and re.match(repeaters, master(inst)) and (inst, "Y") in net_of_pin:
                        stops += next_stops(net_of_pin[(inst, "Y")], out_port, depth + 1)
            return stops

        offenders = []
        for chain in chains:
            net = net_of_pin.get(("PIN", chain["in"]))
            order = []
            ended = False
            while net is not None and len(order) <= len(chain["flops"]):
                stops = next_stops(net, chain["out"])
                if len(stops) != 1:
                    break
                if stops[0] == "PIN":
                    ended = True
                    break
                order.append(stops[0])
                net = net_of_pin.get((stops[0], "QN"))
            if not ended or order != chain["flops"]:
                offenders.append("%s: netlist trace of %d flops %s the list"
                                 % (chain["in"], len(order), "ends early or differs from" if not ended else "differs from"))
        return offenders

    def check_reference(self):
        if not self.args.reference:
            return
        reference = Design(self.args.reference)
        differences = []
        for name in sorted(set(reference.pin_text) | set(self.design.pin_text)):
            if reference.pin_text.get(name) != self.design.pin_text.get(name):
                differences.append("pin %s" % name)
        for name, (master, location) in sorted(reference.components.items()):
            if master == self.macro_master and self.macros.get(name, (None, None))[1] != location:
                differences.append("macro %s" % name)
        if reference.die != self.design.die:
            differences.append("die")
        self.report("same as ref", not differences,
                    "%d pins and %d macros against %s%s"
                    % (len(reference.pin_text), len(self.macros), self.args.reference,
                       ", differing: " + " ".join(differences[:5]) if differences else ""))

    def check_layers(self):
        low, high = self.settings["signal_layers"].split("-")
        allowed = {"M%d" % n for n in range(int(low[1:]), int(high[1:]) + 1)}
        pin_layers = {layer for layer, _ in self.design.pins.values()}
        # Cell pins lie on M1, where the router reaches them on a routed layout.
        routed = self.design.routed_layers - ({"M1"} if self.args.routed else set())
        outside = (pin_layers | routed) - allowed
        self.report("signal layers", self.settings["signal_layers"] == "M2-M7" and not outside,
                    "settings %s, pins on %s, routed on %s%s"
                    % (self.settings["signal_layers"], " ".join(sorted(pin_layers)),
                       " ".join(sorted(self.design.routed_layers)) or "nothing yet",
                       ", outside the range: " + " ".join(sorted(outside)) if outside else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--rev", required=True)
    parser.add_argument("--settings", default=os.path.join(REPO, "flow", "config.tcl"))
    parser.add_argument("--chains", help="scan chain list; default scan_chains.txt beside the DEF")
    parser.add_argument("--reference", help="placed DEF of the revision whose pins and macros must be matched")
    parser.add_argument("--routed", action="store_true", help="the DEF is routed: its wires reach the cells on M1")
    parser.add_argument("--placement", help="placed DEF that gives the utilization at the start of placement")
    args = parser.parse_args()
    checker = Checker(args)
    for check in (checker.check_aspect, checker.check_outline, checker.check_utilization, checker.check_keepouts,
                  checker.check_pins, checker.check_macros, checker.check_scan, checker.check_layers,
                  checker.check_reference):
        try:
            check()
        except (KeyError, ValueError, AttributeError) as error:
            checker.report(check.__name__[6:], False, "could not run: %r" % (error,))
    print("%d failed" % checker.failures)
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
