#!/usr/bin/env python3
# run as: FLOW_START=START.odb FLOW_DB=FINAL.odb FLOW_BUILD=FOLDER FLOW_TIMING="REPORTS" openroad -exit -no_splash -python scripts/eco_report.py
import os
import pathlib
import re
import subprocess
import sys

import odb

PHYSICAL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
DIODE = "sg13g2_antennanp"


def read_db(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None:
        sys.exit(f"eco_report: cannot read {path}")
    return database.getChip().getBlock()


def places(block):
    """{name: (master, x, y, orientation)} of every cell but fill and decap."""
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if PHYSICAL.match(master):
            continue
        x, y = inst.getLocation()
        found[inst.getName()] = (master, x, y, inst.getOrient())
    return found


def def_nets(path):
    """{net: its routing statement} of a DEF's NETS section."""
    text = pathlib.Path(path).read_text()
    section = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", text, re.M | re.S)
    if not section:
        sys.exit(f"eco_report: no NETS in {path}")
    nets = {}
    for statement in section.group(1).split(" ;\n"):
        statement = statement.strip()
        if statement.startswith("- "):
            name = statement.split()[1]
            routes = statement.find("+ ROUTED")
            nets[name] = statement[routes:] if routes >= 0 else ""
    return nets


def last_figure(log, pattern):
    if not log.is_file():
        return None
    found = re.findall(pattern, log.read_text())
    return found[-1] if found else None


def main():
    build = pathlib.Path(os.environ["FLOW_BUILD"])
    start_path = pathlib.Path(os.environ["FLOW_START"])
    final_path = pathlib.Path(os.environ["FLOW_DB"])
    reports = build / "reports"
    start = places(read_db(start_path))
    final = places(read_db(final_path))

    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    common = set(start) & set(final)
    resized = sorted(name for name in common if start[name][0] != final[name][0])
    moved = sorted(name for name in common if start[name][1:] != final[name][1:])
    (reports / "eco_final_added.txt").write_text("".join(f"{name} {final[name][0]}\n" for name in added))
    (reports / "eco_final_removed.txt").write_text("".join(f"{name} {start[name][0]}\n" for name in removed))
    (reports / "eco_final_moved.txt").write_text("".join(f"{name} {start[name]} {final[name]}\n" for name in moved + resized))

    def kinds(names, side):
        diodes = sum(1 for name in names if side[name][0] == DIODE)
        return f"{len(names)} ({len(names) - diodes} cells, {diodes} antenna diodes)"

    start_nets = def_nets(start_path.with_suffix(".def"))
    final_nets = def_nets(final_path.with_suffix(".def"))
    rerouted = sorted(name for name in set(start_nets) | set(final_nets) if start_nets.get(name) != final_nets.get(name))
    (reports / "eco_final_rerouted.txt").write_text("".join(f"{name}\n" for name in rerouted))

    print("ECO against the start database")
    print(f"start {start_path}, final {final_path}")
    print(f"cells added {kinds(added, final)}, removed {kinds(removed, start)}, resized {len(resized)}, moved {len(moved)}")
    leaves = [name for name in added if re.search(r"(^|/)eco_clkbuf_\d+$", name)]
    print(f"clock leaves added {len(leaves)}")
    print(f"nets rerouted {len(rerouted)} (routing statement of the DEF changed, new and removed nets included)")
    print("lists: reports/eco_final_added.txt, eco_final_removed.txt, eco_final_moved.txt, eco_final_rerouted.txt")

    print("\nscan chains (reports/eco_scan_chains.rpt)")
    print((reports / "eco_scan_chains.rpt").read_text().rstrip())

    print("\ntiming at the flow's extraction of the final database")
    for report in os.environ.get("FLOW_TIMING", "").split():
        lines = pathlib.Path(report).read_text().splitlines()
        print("\n".join(lines if report == os.environ["FLOW_TIMING"].split()[0] else lines[1:]))

    print("\nrouting and antennas")
    logs = build / "logs"
    sessions = ["5_eco_routed"] + sorted(log.stem for log in logs.glob("5_eco_repaired_*.log") if "extract" not in log.stem)
    sessions += sorted(log.stem for log in logs.glob("5_eco_antennas_*.log"))
    for session in sessions:
        log = logs / f"{session}.log"
        violations = last_figure(log, r"FLW-0230\] \S+: (\d+) routing violations")
        antennas = last_figure(log, rf"FLW-0231\] {session}_antennas: (\d+) nets break")
        if log.is_file():
            print(f"{session}: router violations {violations if violations is not None else 'no route'}, "
                  f"nets over the antenna rule {antennas}")

    print("\nrow utilization")
    for label, path in (("start", start_path), ("final", final_path)):
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-python", "scripts/utilization.py", str(path)],
                                capture_output=True, text=True)
        figures = dict(re.findall(r"^(\w+_row_utilization_pct) (\S+)$", result.stdout, re.M))
        if len(figures) != 2:
            sys.exit(f"eco_report: no utilization of {path}: {result.stdout[-300:]}{result.stderr[-300:]}")
        print(f"{label}: switched rows {figures['switched_row_utilization_pct']}%, always-on rows {figures['always_on_row_utilization_pct']}%")


if __name__ == "__main__":
    main()
