# Run inside OpenROAD: openroad -python -exit scripts/check_floorplan.py ODB LEVEL

import argparse
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# TARGETS
# From the Olivenite-SLC specification, sections Floorplan and Scan.
TARGETS = {
    "slc_slice": {
        "utilization": (54.0, 3.0),
        "aspect": (3.0, 0.15),
        "signal_layers": ("M2", "M5"),
        "supply_top": "M6",
        "strap_pair_pitch_um": 10.0,
    },
    "slc_top": {
        "utilization": None,
        "aspect": (12.0, 0.6),
        "signal_layers": ("M2", "M7"),
        "supply_top": "M9",
        "channel_max_um": 12.0,
    },
}
CHAINS = 8
MIN_HALO_UM = 2.0
PIN_SIDES_TOP = [
    (r"(req|rsp)\d_.*", "N", True),
    (r"m_axi_.*", "S", True),
    (r"(ahb_.*|scan_.*|test_mode)", "W", False),
]
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def figure(self, name, value):
        print(f"check_floorplan: {name}: {value}")

    def judge(self, name, ok, value, target):
        verdict = "ok" if ok else "MISS"
        print(f"check_floorplan: {name}: {value} (target {target}) {verdict}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def um(value, dbu):
    return value / dbu


def name_match(pattern, name):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def read_exclusions(path, level):
    patterns = []
    with open(path) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if len(fields) == 2 and fields[0] == level:
                patterns.append(fields[1])
            elif fields and len(fields) != 2:
                raise SystemExit(f"check_floorplan: bad line in {path}: {line.strip()}")
    return patterns


def read_flow_settings(level):
    settings = {}
    common = os.path.join(ROOT, "flow", "scripts", "common.tcl")
    with open(common) as handle:
        text = handle.read()
    for key in ["signal_layers", "clock_layers"]:
        match = re.search(rf"^\s*set\s+{key}\({level}\)\s+(\S+)", text, re.M)
        if match:
            settings[key] = match.group(1)
    floorplan = os.path.join(ROOT, "flow", level, "floorplan.tcl")
    if os.path.exists(floorplan):
        with open(floorplan) as handle:
            text = handle.read()
        match = re.search(r"cut_rows\s+-halo_width_x\s+([\d.]+)\s+-halo_width_y\s+([\d.]+)", text)
        if match:
            settings["row_halo"] = (float(match.group(1)), float(match.group(2)))
    return settings


def layer_range(text):
    match = re.fullmatch(r"(M\d)-(M\d)", text or "")
    return (match.group(1), match.group(2)) if match else None


def level_of(name):
    return int(name[1:])


def pin_side(box, die):
    sides = []
    if box.xMin() <= die.xMin():
        sides.append("W")
    if box.xMax() >= die.xMax():
        sides.append("E")
    if box.yMin() <= die.yMin():
        sides.append("S")
    if box.yMax() >= die.yMax():
        sides.append("N")
    return sides[0] if len(sides) == 1 else "?"


# The edge that most signal pins of a macro touch, after its orientation.
def macro_pin_edge(inst):
    box = inst.getBBox()
    counts = {"W": 0, "E": 0, "S": 0, "N": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        distances = {
            "W": pin.xMin() - box.xMin(),
            "E": box.xMax() - pin.xMax(),
            "S": pin.yMin() - box.yMin(),
            "N": box.yMax() - pin.yMax(),
        }
        counts[min(distances, key=distances.get)] += 1
    return max(counts, key=counts.get)


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


# Chain elements fed by a net, through buffers and inverters, with the
# number of inversions on the way.
def chain_sinks(net):
    sinks = []
    stack = [(net, 0, 0)]
    seen = set()
    while stack:
        current, parity, depth = stack.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and re.fullmatch(r"scan_out\[\d+\]", bterm.getName()):
                sinks.append(("port", bterm, parity))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDFH") and pin == "SI":
                sinks.append(("flop", inst, parity))
            elif master.startswith("DLL") and pin == "D":
                sinks.append(("lockup", inst, parity))
            elif inst.isBlock() and re.fullmatch(r"scan_in\[\d+\]", pin):
                sinks.append(("slice", iterm, parity))
            elif depth < 8 and BUFFER.match(master):
                stack.append((output_net(inst), parity, depth + 1))
            elif depth < 8 and INVERTER.match(master):
                stack.append((output_net(inst), parity ^ 1, depth + 1))
    return sinks


def clock_root(net):
    for _ in range(16):
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None:
            return net
        master = driver.getMaster().getName()
        if master.startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
        elif BUFFER.match(master):
            net = driver.findITerm("A").getNet()
        else:
            return net
    return net


def trace_chain(block, index, slice_parities):
    bterm = block.findBTerm(f"scan_in[{index}]")
    if bterm is None or bterm.getNet() is None:
        return None, f"scan_in[{index}] missing or unconnected"
    net = bterm.getNet()
    chain = {"flops": [], "lockups": [], "slices": [], "parity": 0, "order": []}
    seen = set()
    for _ in range(200000):
        sinks = chain_sinks(net)
        if len(sinks) != 1:
            where = chain["flops"][-1].getName() if chain["flops"] else f"scan_in[{index}]"
            return chain, f"{len(sinks)} chain loads after {where}"
        kind, item, parity = sinks[0]
        chain["parity"] ^= parity
        if kind == "port":
            if item.getName() != f"scan_out[{index}]":
                return chain, f"ends on {item.getName()}"
            return chain, None
        if kind == "flop":
            if item.getId() in seen:
                return chain, f"loops at {item.getName()}"
            seen.add(item.getId())
            chain["flops"].append(item)
            chain["order"].append(("flop", item))
            chain["parity"] ^= 1
            net = item.findITerm("QN").getNet()
        elif kind == "lockup":
            chain["lockups"].append(item)
            chain["order"].append(("lockup", item))
            net = item.findITerm("Q").getNet()
        else:
            inst = item.getInst()
            bit = int(re.search(r"\d+", item.getMTerm().getName()).group())
            if bit != index:
                return chain, f"enters {inst.getName()}/scan_in[{bit}]"
            chain["slices"].append(inst)
            chain["order"].append(("slice", inst))
            chain["parity"] ^= slice_parities.get(index, 0)
            net = inst.findITerm(f"scan_out[{index}]").getNet()
        if net is None:
            return chain, "an unconnected scan output"
    return chain, "did not end"


def default_report(level, database=None):
    folders = [os.path.dirname(os.path.abspath(database))] if database else []
    folders += [os.path.join(ROOT, "build", level), os.path.join(ROOT, "build", level, "reports")]
    for folder in folders:
        if os.path.exists(os.path.join(folder, "scan_chains.txt")):
            return os.path.join(folder, "scan_chains.txt")
    return os.path.join(ROOT, "build", level, "scan_chains.txt")


def read_chain_report(path):
    rows = {}
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    for line in lines[1:]:
        row = dict(zip(lines[0], line))
        rows[int(row["chain"])] = row
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--chains", help="scan chain report (default beside the database, then build/LEVEL/scan_chains.txt, or in reports/)")
    parser.add_argument("--slice-chains", help="slice chain report, for the top (found as for --chains)")
    parser.add_argument("--exclude", default=os.path.join(ROOT, "flow", "scan_exclude.txt"))
    parser.add_argument("--slice-master", default="slc_slice")
    args = parser.parse_args()
    level = args.level
    targets = TARGETS[level]
    report = Report()

    for path in [args.odb, args.exclude]:
        if not os.path.exists(path):
            print(f"check_floorplan: {path} not found")
            sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    report.figure("database", f"{args.odb}, block {block.getName()}, level {level}")

    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.isBlock()]
    cells = [inst for inst in insts if not inst.isBlock() and inst.getMaster().getType() != "CORE_SPACER"]

    # OUTLINE AND UTILIZATION
    width = um(die.dx(), dbu)
    height = um(die.dy(), dbu)
    aspect, tolerance = targets["aspect"]
    report.judge("die aspect", abs(width / height - aspect) <= tolerance,
                 f"{width:.2f} x {height:.2f} um, {width / height:.2f}:1", f"{aspect:g}:1 +- {tolerance:g}")
    core_area = um(core.dx(), dbu) * um(core.dy(), dbu)
    macro_area = sum(um(m.getMaster().getWidth(), dbu) * um(m.getMaster().getHeight(), dbu) for m in macros)
    cell_area = sum(um(c.getMaster().getWidth(), dbu) * um(c.getMaster().getHeight(), dbu) for c in cells)
    utilization = 100.0 * (macro_area + cell_area) / core_area
    report.figure("areas", f"core {core_area:.0f} um2, macros {macro_area:.0f} um2, cells {cell_area:.0f} um2 "
                  f"({len(cells)} cells), cell density of the free area {100.0 * cell_area / (core_area - macro_area):.1f}%")
    if targets["utilization"]:
        goal, band = targets["utilization"]
        report.judge("utilization", abs(utilization - goal) <= band, f"{utilization:.1f}%", f"{goal:g}% +- {band:g}")
    else:
        report.figure("utilization", f"{utilization:.1f}%")

    # MACRO KEEP-OUTS
    settings = read_flow_settings(level)
    halo = settings.get("row_halo")
    report.judge("row halo setting", halo is not None and min(halo) >= MIN_HALO_UM,
                 f"{halo} um" if halo else "not set", f">= {MIN_HALO_UM:g} um")
    if halo and macros:
        halo_x, halo_y = int(halo[0] * dbu), int(halo[1] * dbu)
        rows = [row.getBBox() for row in block.getRows()]
        intruders = {"row": 0, "cell": 0}
        nearest = None
        for macro in macros:
            box = macro.getBBox()
            for kind, shapes in (("row", rows), ("cell", [c.getBBox() for c in cells if c.isPlaced()])):
                for shape in shapes:
                    dx = max(0, shape.xMin() - box.xMax(), box.xMin() - shape.xMax())
                    dy = max(0, shape.yMin() - box.yMax(), box.yMin() - shape.yMax())
                    if dx < halo_x and dy < halo_y:
                        intruders[kind] += 1
                    if kind == "cell":
                        gap = max(dx, dy)
                        nearest = gap if nearest is None else min(nearest, gap)
        report.judge("rows inside macro halos", intruders["row"] == 0, intruders["row"], 0)
        report.judge("cells inside macro halos", intruders["cell"] == 0, intruders["cell"], 0)
        if nearest is not None:
            report.figure("nearest cell to a macro", f"{um(nearest, dbu):.2f} um")
    illegal = []
    for i, first in enumerate(macros):
        a = first.getBBox()
        if a.xMin() < core.xMin() or a.yMin() < core.yMin() or a.xMax() > core.xMax() or a.yMax() > core.yMax():
            illegal.append(f"{first.getName()} outside the core")
        for second in macros[i + 1:]:
            b = second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                illegal.append(f"{first.getName()} over {second.getName()}")
    report.judge("macro overlaps and macros outside the core", not illegal,
                 f"{len(illegal)}{' (' + '; '.join(illegal[:3]) + ')' if illegal else ''}", 0)

    # PIN SIDES
    slices = sorted((m for m in macros if m.getMaster().getName() == args.slice_master), key=lambda m: m.getBBox().xMin())
    hub_east = slices[0].getBBox().xMin() if slices else die.xMax()
    side_counts = {}
    misplaced = []
    unplaced = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(bterm.getBPins())
        if not pins or bterm.getFirstPinPlacementStatus() == "NONE":
            unplaced += 1
            continue
        box = bterm.getBBox()
        side = pin_side(box, die)
        side_counts[side] = side_counts.get(side, 0) + 1
        name = bterm.getName()
        if level == "slc_slice":
            wanted, in_hub = "W", False
        else:
            wanted, in_hub = None, False
            for pattern, pattern_side, hub in PIN_SIDES_TOP:
                if re.fullmatch(pattern, name):
                    wanted, in_hub = pattern_side, hub
                    break
        if wanted and (side != wanted or (in_hub and box.xMax() > hub_east)):
            misplaced.append(name)
    report.figure("pins by side", ", ".join(f"{side} {count}" for side, count in sorted(side_counts.items())))
    report.judge("unplaced pins", unplaced == 0, unplaced, 0)
    example = f" ({', '.join(misplaced[:5])}{', ...' if len(misplaced) > 5 else ''})" if misplaced else ""
    target = "all on the west edge" if level == "slc_slice" else "requests north, memory south, over the hub; AHB and test west"
    report.judge("pins off their side", not misplaced, f"{len(misplaced)}{example}", f"0, {target}")

    # MACRO ORIENTATION
    if level == "slc_slice":
        row_macros = sorted((m for m in macros if m.getMaster().getName() in ("fakeram_256x128", "fakeram_256x64")),
                            key=lambda m: m.getBBox().xMin())
        tags = [m for m in macros if m.getMaster().getName() == "fakeram7_64x256"]
        report.figure("macros", f"{len(row_macros)} data and check, {len(tags)} tag")
        off_south = [m.getName() for m in row_macros if m.getBBox().yMin() - core.yMin() > dbu]
        report.judge("data and check macros off the south edge", not off_south, len(off_south), 0)
        pairs = []
        faults = []
        index = 0
        while index < len(row_macros):
            west = row_macros[index]
            east = row_macros[index + 1] if index + 1 < len(row_macros) else None
            if east is None or macro_pin_edge(west) != "E" or macro_pin_edge(east) != "W":
                faults.append(west.getName())
                index += 1
                continue
            pairs.append(um(east.getBBox().xMin() - west.getBBox().xMax(), dbu))
            index += 2
        report.figure("pair channels", ", ".join(f"{gap:.2f}" for gap in pairs) + " um")
        report.judge("macros outside a facing pair", not faults and len(pairs) * 2 == len(row_macros),
                     f"{len(faults)}{' (' + ', '.join(faults) + ')' if faults else ''}", "0, pin edges facing a shared channel")
        tag_east = max((t.getBBox().xMax() for t in tags), default=0)
        row_west = min((m.getBBox().xMin() for m in row_macros), default=die.xMax())
        report.judge("tag macros west of the row", tags and tag_east <= row_west,
                     f"tags end at {um(tag_east, dbu):.2f} um, row starts at {um(row_west, dbu):.2f} um", "tags at the west end")
        report.figure("tag pin edges", ", ".join(macro_pin_edge(t) for t in tags))
    else:
        names = [s.getName() for s in slices]
        report.judge("slices west to east", names == [f"u_slice{k}" for k in range(4)], ", ".join(names), "u_slice0 to u_slice3")
        edges = [macro_pin_edge(s) for s in slices]
        report.judge("slice pin edges", edges and all(edge == "W" for edge in edges), ", ".join(edges), "all west, toward the hub")
        channels = [um(b.getBBox().xMin() - a.getBBox().xMax(), dbu) for a, b in zip(slices, slices[1:])]
        report.judge("slice channels", channels and max(channels) <= targets["channel_max_um"] and min(channels) > 0,
                     ", ".join(f"{gap:.2f}" for gap in channels) + " um", f"<= {targets['channel_max_um']:g} um")
        buffers = [m for m in macros if m.getMaster().getName() == "fakeregfile_128x64"]
        report.judge("buffer macros in the hub", buffers and all(m.getBBox().xMax() <= hub_east for m in buffers),
                     f"{len(buffers)} macros", "west of u_slice0")
        report.figure("buffer macro pin edges", ", ".join(f"{m.getName()} {m.getOrient()} {macro_pin_edge(m)}" for m in buffers))

    # ROUTING LAYERS
    low, high = targets["signal_layers"]
    flow_range = layer_range(settings.get("signal_layers"))
    report.judge("flow signal layers", flow_range == (low, high), settings.get("signal_layers", "not set"), f"{low}-{high}")
    clock_range = layer_range(settings.get("clock_layers"))
    clock_ok = clock_range is not None and level_of(clock_range[0]) >= level_of(low) and level_of(clock_range[1]) <= level_of(high)
    report.judge("flow clock layers", clock_ok, settings.get("clock_layers", "not set"), f"within {low}-{high}")
    for getter, label in ((block.getMinRoutingLayer, "low"), (block.getMaxRoutingLayer, "high")):
        layer_level = getter()
        if layer_level > 0:
            report.figure(f"database routing layer, {label}", f"M{layer_level}")
    bad_pins = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer and not level_of(low) <= layer.getRoutingLevel() <= level_of(high):
                    bad_pins.add(layer.getName())
    report.judge("pin layers outside the signal layers", not bad_pins, ", ".join(sorted(bad_pins)) or "none", "none")
    signal_layers = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        shapes = odb.dbWireShapeItr()
        shapes.begin(wire)
        shape = odb.dbShape()
        while shapes.next(shape):
            layer = shape.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING":
                signal_layers[layer.getName()] = signal_layers.get(layer.getName(), 0) + 1
    stray = [name for name in signal_layers if not level_of(low) <= level_of(name) <= level_of(high)]
    report.judge("signal wires outside the signal layers", not stray,
                 ", ".join(sorted(stray)) if stray else f"none ({len(signal_layers)} layers routed)", "none")
    supply_top = 0
    signal_special = set()
    straps = []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    continue
                layer = shape.getTechLayer()
                supply_top = max(supply_top, layer.getRoutingLevel())
                if net.getSigType() not in ("POWER", "GROUND"):
                    signal_special.add(layer.getName())
                if layer.getName() == "M6" and shape.getDX() > shape.getDY():
                    straps.append(((shape.yMin() + shape.yMax()) // 2, shape.getDY(), net.getName()))
    report.judge("top supply layer", supply_top == level_of(targets["supply_top"]),
                 f"M{supply_top}" if supply_top else "no grid", targets["supply_top"])
    report.judge("special wires of signal nets", not signal_special, ", ".join(sorted(signal_special)) or "none", "none")
    if level == "slc_slice":
        centers = sorted({center for center, _, _ in straps})
        groups = []
        for center in centers:
            if groups and center - groups[-1][-1] < 2 * dbu:
                groups[-1].append(center)
            else:
                groups.append([center])
        pitches = [um(sum(b) / len(b) - sum(a) / len(a), dbu) for a, b in zip(groups, groups[1:])]
        pitch = um(tech.findLayer("M6").getPitch(), dbu)
        blocked = sum(um(width, dbu) + pitch for _, width in {(c, w) for c, w, _ in straps})
        free_tracks = int((um(core.dy(), dbu) - blocked) / pitch)
        report.figure("M6 straps", f"{len(groups)} groups, free M6 tracks about {free_tracks}")
        least = min(pitches) if pitches else 0.0
        report.judge("M6 strap pair pitch", bool(groups) and (len(groups) == 1 or least >= targets["strap_pair_pitch_um"]),
                     f"{least:.2f} um" if pitches else f"{len(groups)} groups", f">= {targets['strap_pair_pitch_um']:g} um")

    # SCAN
    patterns = read_exclusions(args.exclude, level)
    sequential = [c for c in cells if re.match(r"^(DFF|SDF)", c.getMaster().getName())]
    scan_flops = [c for c in sequential if c.getMaster().getName().startswith("SDFH")]
    excluded = {c.getName() for c in sequential if any(name_match(p, c.getName()) for p in patterns)}
    unmatched = [p for p in patterns if not any(name_match(p, c.getName()) for c in sequential)]
    report.judge("exclusion patterns without a flop", not unmatched, ", ".join(unmatched) or "none", "none")
    plain = [c.getName() for c in sequential if not c.getMaster().getName().startswith("SDF") and c.getName() not in excluded]
    scanned_excluded = [c.getName() for c in scan_flops if c.getName() in excluded]
    report.figure("flops", f"{len(scan_flops)} scan, {len(excluded)} excluded by {len(patterns)} patterns")
    report.judge("plain flops not excluded", not plain, f"{len(plain)}{' (' + ', '.join(plain[:3]) + ')' if plain else ''}", 0)
    report.judge("excluded flops made scan", not scanned_excluded, len(scanned_excluded), 0)

    chain_path = args.chains or default_report(level, args.odb)
    args.slice_chains = args.slice_chains or default_report("slc_slice")
    recorded = read_chain_report(chain_path) if os.path.exists(chain_path) else None
    report.judge("chain report", recorded is not None, chain_path, "present")
    slice_parities = {}
    if level == "slc_top":
        if os.path.exists(args.slice_chains):
            slice_parities = {k: int(v["parity"]) for k, v in read_chain_report(args.slice_chains).items()}
        report.judge("slice chain report", bool(slice_parities), args.slice_chains, "present")
    chains = []
    for index in range(CHAINS):
        chain, problem = trace_chain(block, index, slice_parities)
        chains.append(chain)
        report.judge(f"chain {index}", problem is None,
                     f"{len(chain['flops']) if chain else 0} flops, {len(chain['lockups']) if chain else 0} lockups, "
                     f"parity {chain['parity'] if chain else '-'}" + (f", {problem}" if problem else ""), "complete")
    traced = [c for c in chains if c]
    carried = [0] * CHAINS
    if level == "slc_top" and os.path.exists(args.slice_chains):
        rows = read_chain_report(args.slice_chains)
        carried = [sum(int(rows[index]["length"]) for _ in chains[index]["slices"]) if chains[index] and index in rows else 0
                   for index in range(CHAINS)]
    lengths = [len(c["flops"]) + carried[index] for index, c in enumerate(chains) if c]
    if lengths:
        own = [len(c["flops"]) for c in traced]
        report.judge("chain balance", len(lengths) == CHAINS and max(lengths) - min(lengths) <= 1,
                     f"{min(lengths)} to {max(lengths)} flops" + (f" ({min(own)} to {max(own)} of this level)" if level == "slc_top" else ""),
                     "lengths within one")
    members = [flop.getId() for c in traced for flop in c["flops"]]
    report.judge("scan flops in exactly one chain", len(members) == len(set(members)) == len(scan_flops),
                 f"{len(set(members))} of {len(scan_flops)} in chains, {len(members) - len(set(members))} repeated", "all, once")
    if recorded is not None:
        differing = []
        for index, chain in enumerate(chains):
            row = recorded.get(index)
            if chain is None or row is None or int(row["segment"]) != len(chain["flops"]) or \
                    int(row["parity"]) != chain["parity"]:
                differing.append(str(index))
        report.judge("chains against the report", not differing, ", ".join(differing) or "all agree", "length and parity")
    if level == "slc_top":
        faults = []
        for index, chain in enumerate(traced):
            slices_seen = [inst.getName() for inst in chain["slices"]]
            if slices_seen != [f"u_slice{k}" for k in range(4)]:
                faults.append(f"chain {index} passes {slices_seen}")
                continue
            for position, (kind, item) in enumerate(chain["order"]):
                if kind != "slice":
                    continue
                before = chain["order"][position - 1] if position else None
                if before is None or before[0] != "lockup":
                    faults.append(f"chain {index} enters {item.getName()} without a lockup")
                    continue
                latch = before[1]
                receiving = item.getBBox()
                west = chain["slices"][chain["slices"].index(item) - 1] if chain["slices"].index(item) else None
                gap = slices[1].getBBox().xMin() - slices[0].getBBox().xMax() if len(slices) > 1 else int(targets["channel_max_um"] * dbu)
                west_edge = west.getBBox().xMax() if west else receiving.xMin() - gap
                centre = (latch.getBBox().xMin() + latch.getBBox().xMax()) // 2
                if not west_edge <= centre <= receiving.xMin():
                    faults.append(f"{latch.getName()} is outside the channel west of {item.getName()}")
                clock = latch.findITerm("CLK").getNet()
                if west:
                    expected = west.findITerm("clk").getNet()
                else:
                    flops_before = [i for k, i in chain["order"][:position] if k == "flop"]
                    expected = clock_root(flops_before[-1].findITerm("CLK").getNet()) if flops_before else None
                if clock is None or expected is None or clock.getId() != expected.getId():
                    faults.append(f"{latch.getName()} is not on the launching clock")
        report.judge("slot crossings", not faults, "; ".join(faults[:4]) or "a lockup on the launching clock at each",
                     "lockup in the channel at every crossing")

    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
