"""P-well between the always-on and the switched supply's n-wells of a final GDS, against the kit's NW.b1.

Usage: python3 scripts/nwell_space.py GDS TABLE TOP OUTDIR [--nets ALWAYS_ON SWITCHED]
TABLE is written by scripts/supply_nets.py from the GDS's database.
"""

import argparse
import json
import os
import pathlib
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

KLAYOUT_TECH = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech"

# database orientation to KLayout's rotation code
ORIENTATIONS = {name: trans.rot for name, trans in [
    ("R0", kdb.Trans.R0), ("R90", kdb.Trans.R90), ("R180", kdb.Trans.R180), ("R270", kdb.Trans.R270),
    ("MX", kdb.Trans.M0), ("MXR90", kdb.Trans.M45), ("MY", kdb.Trans.M90), ("MYR90", kdb.Trans.M135)]}

errors = []


def nwell_layer():
    table = KLAYOUT_TECH / "sg13g2.lyp"
    if not table.is_file():
        sys.exit(f"nwell_space: no layer table at {table}")
    for entry in ElementTree.parse(table).getroot().iter("properties"):
        if (entry.findtext("name") or "").strip() == "NWell.drawing":
            layer, datatype = (entry.findtext("source") or "").split("@")[0].split("/")
            return int(layer), int(datatype)
    sys.exit(f"nwell_space: {table} has no NWell.drawing")


def rule_value():
    rules = KLAYOUT_TECH / "drc/rule_decks/sg13g2_tech_default.json"
    try:
        return float(json.loads(rules.read_text())["drc_rules"]["NW_b1"])
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"nwell_space: cannot read NW_b1 from {rules}: {error}")


def read_table(path, nets):
    if not path.is_file():
        sys.exit(f"nwell_space: no instance table {path}")
    dbu = None
    placements = {}
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "dbu":
            dbu = int(fields[1])
            continue
        name, master, x, y, orientation, net = fields
        if net not in nets:
            errors.append(f"{name} ({master}): power net {net}, so its n-well's net cannot be told")
            continue
        if orientation not in ORIENTATIONS:
            errors.append(f"{name} ({master}): orientation {orientation} unknown")
            continue
        key = (master, int(x), int(y), ORIENTATIONS[orientation])
        placements.setdefault(key, []).append((name, net))
    if dbu is None or not placements:
        sys.exit(f"nwell_space: {path} has no database units or no instances")
    return dbu, placements


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", type=pathlib.Path)
    parser.add_argument("table", type=pathlib.Path)
    parser.add_argument("top")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--nets", nargs=2, default=["VDD", "VDD_EN"])
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    summary_path = args.out / "summary.txt"
    if summary_path.exists():
        summary_path.unlink()
    if not args.gds.is_file():
        sys.exit(f"nwell_space: no GDS {args.gds}")
    layer_spec = nwell_layer()
    rule = rule_value()
    dbu, placements = read_table(args.table, args.nets)
    masters = {key[0] for key in placements}

    layout = kdb.Layout()
    layout.read(str(args.gds))
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"nwell_space: {args.gds} has no cell {args.top}")
    nwell = layout.find_layer(*layer_spec)
    if nwell is None:
        sys.exit(f"nwell_space: {args.gds} has nothing on NWell ({layer_spec[0]}/{layer_spec[1]})")

    # n-wells by net
    net_cells = {net: layout.create_cell(f"nwell_space_{net}") for net in args.nets}
    matched = {net: 0 for net in args.nets}
    scale = layout.dbu * dbu
    others = 0
    other_wells = {}
    for inst in top.each_inst():
        cell = inst.cell
        if cell.name not in masters:
            others += 1
            if cell.cell_index() not in other_wells:
                other_wells[cell.cell_index()] = not cell.begin_shapes_rec(nwell).at_end()
            if other_wells[cell.cell_index()]:
                errors.append(f"{cell.name} at {inst.trans}: n-well in a cell that is not a database master")
            continue
        if inst.is_regular_array() or inst.is_complex():
            errors.append(f"{cell.name} at {inst.trans}: an array or a scaled placement, which the database cannot hold")
            continue
        trans = inst.trans
        key = (cell.name, round(trans.disp.x * scale), round(trans.disp.y * scale), trans.rot)
        holders = placements.get(key)
        if not holders:
            errors.append(f"{cell.name} at {trans}: no database instance of that master and placement")
            continue
        _, net = holders.pop()
        net_cells[net].insert(inst.cell_inst)
        matched[net] += 1
    if not top.shapes(nwell).is_empty():
        errors.append(f"{top.shapes(nwell).size()} n-well shapes drawn in {args.top} itself, whose net cannot be told")
    left = [holder[0] for holders in placements.values() for holder in holders]
    if left:
        errors.append(f"{len(left)} database instances have no GDS instance, for example {', '.join(left[:5])}")

    if errors:
        for error in errors[:50]:
            print(f"nwell_space: {error}")
        sys.exit(f"nwell_space: cannot judge {args.gds}: {len(errors)} errors, the first {min(len(errors), 50)} above")

    wells = {}
    for net, cell in net_cells.items():
        wells[net] = kdb.Region(cell.begin_shapes_rec(nwell)).merged()
        if wells[net].is_empty():
            sys.exit(f"nwell_space: no n-well on {net}")
    always_on, switched = (wells[net] for net in args.nets)

    # spacing
    # the search reaches twice the rule, so that a passing layout still reports its smallest space
    rule_units = round(rule / layout.dbu)
    spaces = [(pair.distance(), pair.bbox()) for pair in always_on.separation_check(switched, 2 * rule_units)]
    markers = [space for space in spaces if 0 < space[0] < rule_units]
    # touching and overlapping n-wells, widened by one unit each so that touching ones overlap
    contacts = (always_on.sized(1) & switched.sized(1)).merged()
    markers += [(0, polygon.bbox()) for polygon in contacts.each()]
    markers.sort(key=lambda marker: (marker[0], marker[1].left, marker[1].bottom))
    smallest = 0 if not contacts.is_empty() else min((space[0] for space in spaces), default=None)

    def um(value):
        return f"{value * layout.dbu:.3f}"

    smallest_text = f"{um(smallest)} um" if smallest is not None else f"over {um(2 * rule_units)} um"
    lines = [f"# p-well between {args.nets[0]} and {args.nets[1]} n-wells of {args.gds} (top {args.top}), "
             f"written by scripts/nwell_space.py",
             f"nwell_space: {len(markers)} markers under NW.b1 {rule} um, smallest space {smallest_text}, "
             f"{sum(matched.values())} instances matched ({matched[args.nets[0]]} on {args.nets[0]}, "
             f"{matched[args.nets[1]]} on {args.nets[1]}), {others} instances of other cells, none with n-well"]
    for distance, box in markers:
        kind = "touch or overlap" if distance == 0 else f"{um(distance)} um"
        lines.append(f"  {kind} at x {um(box.left)} to {um(box.right)}, y {um(box.bottom)} to {um(box.top)} um")
    lines.append("verdict: " + ("pass" if not markers else "fail"))
    summary = "\n".join(lines) + "\n"
    summary_path.write_text(summary)
    print(summary, end="")
    return 0 if not markers else 1


if __name__ == "__main__":
    sys.exit(main())
