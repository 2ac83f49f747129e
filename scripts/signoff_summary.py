"""Short excerpt of a sign-off run: verdict, each check's status, failing items and figures.

    python3 scripts/signoff_summary.py build/signoff/incana_ec/report.json [--items N] > EXCERPT

The excerpt is plain text for a run record; it repeats what report.json holds and judges nothing.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--items", type=int, default=12, help="failing items listed per check")
    args = parser.parse_args()
    with open(args.report) as stream:
        report = json.load(stream)

    out = sys.stdout
    out.write(f"signoff {report.get('version', '?')}: {report.get('name', '?')}, verdict {report.get('verdict', '?')}\n")
    if report.get("not_run"):
        out.write(f"not run: {', '.join(report['not_run'])}\n")
    out.write("\n")
    for name, check in report.get("checks", {}).items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        out.write(f"{check.get('status', '?').upper():8} {name:12} {passed} of {len(items)} items passed\n")
        failing = [item for item in items if item.get("status") not in ("pass", "na")]
        for item in failing[: args.items]:
            text = " ".join(str(item.get("text", "")).split())
            out.write(f"         {item.get('status', '?'):6} {item.get('name', '?')}: {text[:220]}\n")
        if len(failing) > args.items:
            out.write(f"         ... {len(failing) - args.items} more\n")
    out.write("\nfigures\n")
    for key, value in sorted(report.get("figures", {}).items()):
        out.write(f"  {key} {value}\n")


if __name__ == "__main__":
    main()
