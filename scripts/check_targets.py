import os
import pathlib
import re
import sys
import tomllib

import odb

ASPECT = 1.2
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
UTILIZATION_CEILING = 0.70
CHAIN_SPREAD = 1.10
PLACED_SLACK_SHARE = 0.05
ROTATED = {"R90", "R270", "MXR90", "MYR90"}
PIN_SIDES = [("syn*", "west"), ("bs*", "south"), ("clk", "south"), ("*", "north")]
FILL = re.compile(r"sg13g2_(fill|decap)_")


def setting(text, name):
    match = re.search(rf"^set {name} (.+)$", text, re.M)
    if not match:
        sys.exit(f"check_targets: the block setup has no {name}")
    return match.group(1).strip().strip("{}")


def read_db(path):
    db = odb.read_db(odb.dbDatabase.create(), str(path))
    if db is None or db.getChip() is None:
        sys.exit(f"check_targets: cannot read {path}")
    return db


def plain(name):
    return name.replace("\\", "")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


class Results:
    def __init__(self, pending):
        self.rows = []
        self.pending = pending

    def item(self, name, passed, detail):
        state = "PASS" if passed else ("OPEN" if f"targets.{name}" in self.pending else "FAIL")
        self.rows.append((state, name, detail))
        print(f"{state} {name}: {detail}")

    def failed(self):
        return sum(1 for state, _, _ in self.rows if state == "FAIL")


class Layout:
    def __init__(self, db, setup):
        self.db = db
        self.block = db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.switched = setup["switched_instance"] + "/"
        die = self.block.getDieArea()
        self.width, self.height = die.xMax() - die.xMin(), die.yMax() - die.yMin()
        self.notch = (die.xMax() - self.width // 3, die.yMin() + self.height // 2, die.xMax(), die.yMax())
        self.l_area = (self.width * self.height - (self.notch[2] - self.notch[0]) * (self.notch[3] - self.notch[1])) / self.dbu / self.dbu
        self.insts = list(self.block.getInsts())
        self.macros = [inst for inst in self.insts if inst.getMaster().isBlock()]
        self.cells = [inst for inst in self.insts if not inst.getMaster().isBlock()]

    def um(self, value):
        return value / self.dbu

    def is_switched(self, inst):
        return inst.getName().startswith(self.switched)

    def region(self):
        for inst in self.insts:
            if self.is_switched(inst) and inst.getGroup() is not None and inst.getGroup().getRegion() is not None:
                return [box(shape) for shape in inst.getGroup().getRegion().getBoundaries()]
        return []


def check_outline(layout, results):
    ratio = layout.width / layout.height
    polygon = [(point.getX(), point.getY()) for point in layout.block.getDieAreaPolygon().getPoints()]
    notch_corner = (layout.notch[2], layout.notch[3])
    l_shaped = notch_corner not in polygon and len(set(polygon)) == 6
    results.item("outline", abs(ratio - ASPECT) <= 0.005 * ASPECT and l_shaped,
                 f"{layout.um(layout.width):.1f} x {layout.um(layout.height):.1f} um, width/height {ratio:.3f}, "
                 f"{'L-shaped' if l_shaped else 'not L-shaped'}, L area {layout.l_area:.0f} um2")


def check_notch(layout, results):
    notch = layout.notch
    found = [plain(inst.getName()) for inst in layout.insts if inst.isPlaced() and overlaps(box(inst.getBBox()), notch)]
    found += [row.getName() for row in layout.block.getRows() if overlaps(box(row.getBBox()), notch)]
    for net in layout.block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if overlaps(box(shape), notch):
                    found.append(f"{net.getName()} wire")
                    break
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                if any(overlaps(box(shape), notch) for shape in bpin.getBoxes()):
                    found.append(f"pin {bterm.getName()}")
    results.item("notch", not found, f"{len(found)} objects in the notch" + (f", first {found[0]}" if found else ""))


def check_utilization(layout, results, floorplan):
    placed = sum(area_um2(inst.getMaster(), layout.dbu) for inst in layout.insts if not FILL.match(inst.getMaster().getName()))
    share = placed / layout.l_area
    results.item("utilization", share <= UTILIZATION_CEILING,
                 f"{100 * share:.1f}% of the L area placed (cells and macros), ceiling {100 * UTILIZATION_CEILING:.0f}%")
    if floorplan is None:
        results.item("utilization_freeze", False, "no floorplan database to measure the netlist")
        return
    netlist = sum(area_um2(inst.getMaster(), layout.dbu) for inst in floorplan.getChip().getBlock().getInsts())
    share = netlist / layout.l_area
    results.item("utilization_freeze", abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"netlist and macros fill {100 * share:.1f}% of the L area, target {100 * UTILIZATION:.0f}%")


def check_keep_outs(layout, results, halo_um):
    halo = round(halo_um * layout.dbu)
    zones = [(x1 - halo, y1 - halo, x2 + halo, y2 + halo) for x1, y1, x2, y2 in (box(macro.getBBox()) for macro in layout.macros)]
    close = [plain(inst.getName()) for inst in layout.cells if inst.isPlaced() and any(overlaps(box(inst.getBBox()), zone) for zone in zones)]
    results.item("keep_outs", not close, f"{len(close)} cells within {halo_um:g} um of a macro" + (f", first {close[0]}" if close else ""))

    region = layout.region()
    if not region:
        results.item("region", False, "no region holds the switched instances")
        return
    misplaced = []
    for inst in layout.insts:
        if not inst.isPlaced() or FILL.match(inst.getMaster().getName()):
            continue
        shape = box(inst.getBBox())
        within = any(inside(shape, part) for part in region)
        if within != layout.is_switched(inst):
            misplaced.append(plain(inst.getName()))
    results.item("region", not misplaced, f"{len(misplaced)} instances on the wrong side of the switched region's boundary"
                 + (f", first {misplaced[0]}" if misplaced else ""))


def check_pins(layout, results):
    wrong = []
    die = layout.block.getDieArea()
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next(side for pattern, side in PIN_SIDES if re.fullmatch(pattern.replace("*", ".*"), name))
        shapes = [box(shape) for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        if not shapes:
            wrong.append(f"{name} unplaced")
            continue
        x1, y1, x2, y2 = shapes[0]
        on_side = {
            "west": x1 == die.xMin(),
            "south": y1 == die.yMin(),
            "north": y2 == die.yMax() and x2 <= layout.notch[0],
        }[side]
        if not on_side:
            wrong.append(f"{name} off the {side} edge")
    results.item("pin_sides", not wrong, f"{len(wrong)} ports off their edge" + (f", first {wrong[0]}" if wrong else ""))


def check_macros(layout, results, pin_halo_um):
    grid = layout.db.getTech().getManufacturingGrid()
    die = box(layout.block.getDieArea())
    problems = []
    shapes = {}
    for macro in layout.macros:
        name = plain(macro.getName())
        shape = box(macro.getBBox())
        shapes[name] = shape
        if macro.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{name} is {macro.getPlacementStatus()}")
        if not inside(shape, die) or overlaps(shape, layout.notch):
            problems.append(f"{name} outside the L")
        if shape[0] % grid or shape[1] % grid:
            problems.append(f"{name} off the manufacturing grid")
        if macro.getOrient() in ROTATED:
            problems.append(f"{name} rotated {macro.getOrient()}")
    names = sorted(shapes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(shapes[first], shapes[second]):
                problems.append(f"{first} overlaps {second}")
    results.item("macros", not problems, f"{len(layout.macros)} macros, {len(problems)} problems" + (f", first {problems[0]}" if problems else ""))

    # pins on the bottom edge of the abstract: R0 and MY face south, MX and R180 face north
    room = round(pin_halo_um * layout.dbu)
    blocked = []
    for macro in layout.macros:
        x1, y1, x2, y2 = box(macro.getBBox())
        if macro.getOrient() in ("R0", "MY"):
            front = (x1, y1 - room, x2, y1)
        else:
            front = (x1, y2, x2, y2 + room)
        others = [shape for name, shape in shapes.items() if name != plain(macro.getName())]
        if not inside(front, die) or overlaps(front, layout.notch) or any(overlaps(front, shape) for shape in others):
            blocked.append(plain(macro.getName()))
    results.item("macro_orientation", not blocked, f"{len(blocked)} macros with less than {pin_halo_um:g} um of room in front of their pins"
                 + (f", first {blocked[0]}" if blocked else ""))


def check_supplies(layout, results, switched_supply, supply):
    problems = []
    for inst in layout.insts:
        nets = set()
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            if iterm.getNet() is None:
                problems.append(f"{plain(inst.getName())}/{iterm.getMTerm().getName()} unconnected")
            else:
                nets.add(iterm.getNet().getName())
        if layout.is_switched(inst) and supply in nets:
            problems.append(f"{plain(inst.getName())} on {supply}")
        if not layout.is_switched(inst) and switched_supply in nets and not FILL.match(inst.getMaster().getName()):
            problems.append(f"{plain(inst.getName())} on {switched_supply}")
    results.item("supplies", not problems, f"{len(problems)} supply pins unconnected or on the wrong net" + (f", first {problems[0]}" if problems else ""))


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net):
    """The net and the instance that drive it, past buffers."""
    while net is not None:
        source = driver(net)
        if source is None or not is_buffer(source.getInst()):
            return net, source
        net = source.getInst().findITerm("A").getNet()
    return None, None


def clock_root(iterm):
    net = iterm.getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            break
        inst = source.getInst()
        following = inst.findITerm("CLK") or inst.findITerm("A")
        if following is None:
            break
        net = following.getNet()
    return None


def is_buffer(inst):
    """Buffers and the hold repair's delay cells, which the post-route stage puts on scan paths."""
    return re.match(r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)$", inst.getMaster().getName()) is not None


def reachable(net):
    """Inputs and ports that a net reaches directly or through buffers."""
    loads, ports, nets = [], [], [net]
    while nets:
        current = nets.pop()
        ports += [bterm.getName() for bterm in current.getBTerms()]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            if is_buffer(iterm.getInst()) and iterm.getInst().findITerm("X").getNet() is not None:
                nets.append(iterm.getInst().findITerm("X").getNet())
            else:
                loads.append(iterm)
    return loads, ports


def check_scan(layout, results, setup):
    chains = int(setup["scan_chains"])
    lockup = setup["lockup_latch"]
    clamp = setup["clamp_instance"] + "."
    flops = [inst for inst in layout.insts if inst.getMaster().getName().startswith("sg13g2_sdfrb")]
    if not flops:
        results.item("scan_chains", False, "no scan flops")
        return

    scan_enable = layout.block.findBTerm("scan_en").getNet()
    loose = [plain(flop.getName()) for flop in flops if through_buffers(flop.findITerm("SCE").getNet())[0] != scan_enable]
    results.item("scan_enable", not loose, f"{len(loose)} scan flops off scan_en" + (f", first {loose[0]}" if loose else ""))

    if all(flop.findITerm("SCD").getNet() == flop.findITerm("Q").getNet() for flop in flops):
        results.item("scan_chains", False, "chains not stitched yet")
        return

    visited = set()
    lengths = []
    problems = []
    for index in range(chains):
        net = layout.block.findBTerm(f"scan_in[{index}]").getNet()
        length = 0
        domains = set()
        previous_root = None
        last = None
        latched = False
        ending = None
        while net is not None:
            loads, ports = reachable(net)
            steps = [iterm for iterm in loads if iterm.getMTerm().getName() == "SCD"]
            latches = [iterm for iterm in loads if iterm.getInst().getMaster().getName() == lockup and iterm.getMTerm().getName() == "D"]
            clamps = [iterm for iterm in loads if plain(iterm.getInst().getName()).startswith(clamp)]
            if len(steps) + len(latches) > 1:
                problems.append(f"chain {index} forks after {plain(last.getName()) if last else 'its input'}")
                break
            if steps:
                flop = steps[0].getInst()
                if flop.getName() in visited:
                    problems.append(f"chain {index} loops at {plain(flop.getName())}")
                    break
                visited.add(flop.getName())
                root = clock_root(flop.findITerm("CLK"))
                if previous_root is not None and root != previous_root and not latched:
                    problems.append(f"chain {index} changes clock at {plain(flop.getName())} without a lockup latch")
                previous_root = root
                latched = False
                domains.add(layout.is_switched(flop))
                length += 1
                last = flop
                net = flop.findITerm("Q").getNet()
            elif latches:
                latched = True
                net = latches[0].getInst().findITerm("Q").getNet()
            else:
                ending = "clamp" if clamps else next((port for port in ports if port.startswith("scan_out")), None)
                break

        if len(domains) > 1:
            problems.append(f"chain {index} crosses the switched region's boundary")
        if True in domains and ending != "clamp":
            problems.append(f"switched chain {index} does not end on a clamp")
        if False in domains and ending != f"scan_out[{index}]":
            problems.append(f"chain {index} does not end at scan_out[{index}]")
        if last is not None and re.search(r"(^|[./])stage1(\[\d+\])?(\$|$)", plain(last.getName())):
            problems.append(f"chain {index} ends on a synchroniser's first stage")
        lengths.append(length)

    missing = len(flops) - len(visited)
    if missing:
        problems.append(f"{missing} scan flops in no chain")
    results.item("scan_chains", not problems, f"{chains} chains of {', '.join(map(str, lengths))} flops" + (f"; {problems[0]}" if problems else ""))
    spread = max(lengths) / max(1, min(lengths))
    results.item("scan_balance", spread <= CHAIN_SPREAD, f"longest / shortest {spread:.3f}, limit {CHAIN_SPREAD:.2f}")


def check_layers(layout, results, setup):
    tech = layout.db.getTech()
    top_signal = tech.findLayer(setup["signal_layers"].split("-")[-1])
    supply_layers = set(setup["supply_layers"].split())
    problems = []
    if layout.block.getMaxRoutingLayer() > top_signal.getRoutingLevel():
        problems.append(f"routing allowed up to level {layout.block.getMaxRoutingLayer()}")
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                if shape.getTechLayer().getRoutingLevel() > top_signal.getRoutingLevel():
                    problems.append(f"pin {bterm.getName()} on {shape.getTechLayer().getName()}")
    for net in layout.block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia() and shape.getTechLayer().getName() not in supply_layers:
                        problems.append(f"{net.getName()} strap on {shape.getTechLayer().getName()}")
                        break
        elif net.getWire() is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top_signal.getRoutingLevel():
                    problems.append(f"{net.getName()} routed on {layer.getName()}")
                    break
    results.item("routing_layers", not problems, f"signals up to {top_signal.getName()}, supplies on {', '.join(sorted(supply_layers))}; "
                 f"{len(problems)} problems" + (f", first {problems[0]}" if problems else ""))


def check_timing(results, metrics, period):
    if not metrics.is_file():
        results.item("placed_timing", False, f"no {metrics}")
        return
    values = dict(line.split() for line in metrics.read_text().splitlines() if line.strip())
    slack = float(values["setup_slack_ns"])
    bound = -PLACED_SLACK_SHARE * period
    results.item("placed_timing", slack >= bound, f"worst setup slack {slack:.3f} ns after placement, bound {bound:.3f} ns")


def main():
    root = pathlib.Path.cwd()
    build = pathlib.Path(os.environ["FLOW_BUILD"])
    database = pathlib.Path(os.environ["FLOW_DB"])
    # the block, from the flow's setting; a variant's build folder carries the variant in its name
    block_name = os.environ.get("FLOW_BLOCK") or build.name
    setup_text = (root / "flow" / block_name / "setup.tcl").read_text()
    setup = {name: setting(setup_text, name) for name in
             ("switched_instance", "clamp_instance", "scan_chains", "lockup_latch", "signal_layers", "supply_layers", "macro_halo", "macro_pin_halo")}
    limits = tomllib.loads((root / "signoff" / f"{block_name}.limits.toml").read_text())
    period = limits["timing"]["clock"][0]["period_ns"]
    pending_file = root / "signoff" / "pending"
    pending = {line.split()[0] for line in pending_file.read_text().splitlines() if line.strip()} if pending_file.is_file() else set()

    results = Results(pending)
    layout = Layout(read_db(database), setup)
    floorplan_path = build / "2_floorplan.odb"
    floorplan = read_db(floorplan_path) if floorplan_path.is_file() else None
    halo = float(setup["macro_halo"])

    check_outline(layout, results)
    check_notch(layout, results)
    check_utilization(layout, results, floorplan)
    check_keep_outs(layout, results, halo)
    check_pins(layout, results)
    check_macros(layout, results, float(setup["macro_pin_halo"]))
    check_supplies(layout, results, "VDD_EN", "VDD")
    check_scan(layout, results, setup)
    check_layers(layout, results, setup)
    check_timing(results, build / "reports" / f"{database.stem}.metrics", period)

    report = build / "reports" / "targets.txt"
    report.write_text("".join(f"{state} {name}: {detail}\n" for state, name, detail in results.rows))
    failed = results.failed()
    opened = sum(1 for state, _, _ in results.rows if state == "OPEN")
    print(f"targets: {len(results.rows) - failed - opened} passed, {failed} failed, {opened} open in signoff/pending")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
