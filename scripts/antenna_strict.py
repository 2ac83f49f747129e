"""Antenna check of a final GDS that counts a diffusion only from the metal that joins it.

The kit's KLayout antenna deck flags a net as protected when any diffusion joins it on any layer, so a
gate whose lower metal reaches its driver or diode only through a higher metal passes there. This check
writes a stricter copy of the kit's deck at run time, in the output folder, with three edits:
- each layer's ratio counts as zero where a diffusion of over 0.16 um2 (the deck's own Ant.g size) is
  joined to the gate through that layer and the ones below it, and as its area over the gate area
  otherwise;
- the net-wide diode flag is held at zero, so the deck's bars without a diode (Ant.b, Ant.d) judge every
  gate;
- the rule values are read from the kit's deck folder.
Macro gates and their own wires are in the GDS, so this sees the SRAM inputs that check_antennas,
which reads only the technology LEF, does not. Any marker fails the check; so do a failed KLayout run,
a missing report and a deck whose text no longer has a line that an edit needs.

Usage: python3 scripts/antenna_strict.py GDS TOP OUTDIR [--threads N] [--odb DB]
With --odb, each marker is named by the instance whose outline holds it (openroad -python).
"""

import argparse
import os
import pathlib
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK_DIR = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# (text in the kit's deck, its replacement, how often it must occur)
EDITS = [
    # the net-wide diode flag: always 0
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)", 1),
    # each layer's ratio sees the diffusion joined up to that layer
    ("{ var => eval(layer.to_s) },", "{ 'd' => diode, var => eval(layer.to_s) },", 1),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\"", 1),
    # rule values from the kit's folder, not the copy's
    ("script_dir = File.expand_path(File.dirname(__FILE__))", "script_dir = '{deck_dir}'", 1),
]


def write_deck(target):
    source = DECK_DIR / "antenna.drc"
    if not source.is_file():
        sys.exit(f"antenna_strict: no kit deck at {source}")
    text = source.read_text()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            sys.exit(f"antenna_strict: the kit's deck has {found} copies of {old!r}, not {count}; the edit cannot be made")
        text = text.replace(old, new.replace("{deck_dir}", str(DECK_DIR)))
    target.write_text(text)


# the cumulative ratio that each bar judges, by the layer that its category names
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
              "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def ratio(category, values):
    """The marker's ratio for its bar, or None where the category names no cumulative bar."""
    layer = category.split("_", 1)[1] if "_" in category else ""
    key = CUMULATIVE.get(layer)
    for value in values[1:]:
        if key and value.startswith(f"[#{key}] "):
            try:
                return float(value.rsplit(" ", 1)[1])
            except ValueError:
                return None
    return None


def read_markers(report):
    if not report.is_file():
        sys.exit(f"antenna_strict: KLayout wrote no report {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        sys.exit(f"antenna_strict: cannot read {report}: {error}")
    if root.find("items") is None:
        sys.exit(f"antenna_strict: {report} has no items section")
    markers = []
    for item in root.find("items"):
        category = (item.findtext("category") or "").strip("'")
        boxes = []
        values = item.find("values")
        for value in (values if values is not None else []):
            text = (value.text or "").strip()
            boxes.append(text)
        markers.append((category, boxes))
    return markers


def centre(value):
    """Centre of a KLayout value text: 'polygon: (x,y;x,y;...)' or 'box: (x,y;x,y)'."""
    if ":" not in value:
        return None
    points = value.split(":", 1)[1].strip().strip("()")
    xs, ys = [], []
    for point in points.split(";"):
        try:
            x, y = point.split(",")
            xs.append(float(x))
            ys.append(float(y))
        except ValueError:
            return None
    if not xs:
        return None
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def name_markers(odb_path, markers):
    import odb

    db = odb.read_db(odb.dbDatabase.create(), str(odb_path))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    insts = [(inst, inst.getBBox()) for inst in block.getInsts()]
    names = []
    for category, values in markers:
        point = centre(values[0]) if values else None
        if point is None:
            names.append("(no location)")
            continue
        x, y = round(point[0] * dbu), round(point[1] * dbu)
        holders = [inst.getName() + " (" + inst.getMaster().getName() + ")" for inst, box in insts
                   if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()]
        names.append(", ".join(holders) or "(outside every instance)")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", type=pathlib.Path)
    parser.add_argument("top")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--odb", type=pathlib.Path)
    args = parser.parse_args()

    if not args.gds.is_file():
        sys.exit(f"antenna_strict: no GDS {args.gds}")
    # KLayout takes a relative report path from the layout's folder
    args.gds = args.gds.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    args.out = args.out.resolve()
    deck = args.out / "strict.drc"
    report = args.out / "antenna.lyrdb"
    log = args.out / "klayout.log"
    if report.exists():
        report.unlink()
    write_deck(deck)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd", f"log={log}"]
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (args.out / "klayout.out").write_text(run.stdout)
    if run.returncode != 0:
        sys.exit(f"antenna_strict: KLayout stopped with code {run.returncode} (see {args.out / 'klayout.out'})")
    markers = read_markers(report)
    names = name_markers(args.odb, markers) if args.odb and markers else [""] * len(markers)

    counts = {}
    for category, _ in markers:
        counts[category] = counts.get(category, 0) + 1
    # one line for each gate: a gate over a cumulative bar on one layer is over it on every layer above
    gates = {}
    for (category, values), name in zip(markers, names):
        shape = values[0] if values else "(no location)"
        gate = gates.setdefault(shape, {"name": name, "bars": [], "worst": None, "worst_bar": ""})
        gate["bars"].append(category)
        value = ratio(category, values)
        if value is not None and (gate["worst"] is None or value > gate["worst"]):
            gate["worst"], gate["worst_bar"] = value, category
    lines = [f"# strict antenna check of {args.gds} (top {args.top}), written by scripts/antenna_strict.py",
             f"markers: {len(markers)}, on {len(gates)} gates"]
    for category in sorted(counts):
        lines.append(f"  {category}: {counts[category]}")
    for shape, gate in gates.items():
        point = centre(shape)
        where = f"({point[0]:.3f}, {point[1]:.3f}) um" if point else "(no location)"
        worst = f"{gate['worst']:.1f} at {gate['worst_bar']}" if gate["worst"] is not None else "ratio not given"
        lines.append(f"gate at {where} {gate['name']}: {worst}; bars {', '.join(sorted(gate['bars']))}")
    lines.append("verdict: " + ("pass" if not markers else "fail"))
    summary = "\n".join(lines) + "\n"
    (args.out / "summary.txt").write_text(summary)
    print(summary, end="")
    return 0 if not markers else 1


if __name__ == "__main__":
    sys.exit(main())
