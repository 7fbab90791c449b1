#!/usr/bin/env python3
"""Table of one build's figures beside another's, from sign-off's reports and the own checks."""
import argparse
import json
import re
import sys
from pathlib import Path


def fail(text):
    sys.exit(f"figures_beside: {text}")


def read(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def figures(build):
    report = json.loads(read(build / "signoff" / "report.json"))
    if report.get("verdict") != "PASS":
        fail(f"{build}: sign-off verdict {report.get('verdict')}")
    return report["figures"]


def search(pattern, text, where):
    found = re.search(pattern, text, re.M)
    if not found:
        fail(f"{where}: no line matches {pattern!r}")
    return found


def starting_utilization(floorplan):
    """The floorplan's utilization, with the spare clusters where the build has them."""
    utilization = float(search(r"^utilization\s+([0-9.]+)$", read(floorplan), floorplan).group(1))
    grid = floorplan.parent / "3_spares.rpt"
    if not grid.is_file():
        return utilization
    text = read(floorplan)
    width, height = (float(value) for value in search(r"^core\s+([0-9.]+) x\s+([0-9.]+) um$", text, floorplan).groups())
    spares = read(grid)
    area = float(search(r"^spare cells \d+, ([0-9.]+) um2", spares, grid).group(1))
    cluster = float(search(r"^cluster \d+ cells, ([0-9.]+) um2$", spares, grid).group(1))
    beside = floorplan.parent / "7_spares.rpt"
    targets = len(re.findall(r"^\s+\d+\s+u_\S+\s+\d+\s", read(beside), re.M))
    if targets == 0:
        fail(f"{beside}: no cluster beside a target")
    return utilization + (area + targets * cluster) / (width * height)


def regions(routed_report, where):
    text = read(routed_report)
    block = search(r"^density per region.*\n((?:  .*\n)+)", text, where).group(1)
    rows = {}
    for line in block.splitlines():
        found = re.match(r"\s+(.+?)\s+([0-9.]+)%", line)
        if not found:
            fail(f"{where}: unparsed region line {line!r}")
        rows[found.group(1)] = float(found.group(2))
    return rows


def sram_lead(routed_report, where):
    found = search(r"^pass  SRAM clock offset ([-0-9.]+) to ([-0-9.]+) ns", read(routed_report), where)
    return f"{float(found.group(1)):.3f} to {float(found.group(2)):.3f}"


def port_skew(routed_report, where):
    text = read(routed_report)
    skews = {}
    for found in re.finditer(r"^  (\S.*?)\s+(\d+)\s+(slow|fast)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)$", text, re.M):
        skews.setdefault(found.group(3), []).append(float(found.group(4)))
    if not skews.get("slow"):
        fail(f"{where}: no port register skew lines")
    return max(skews["slow"]), max(skews["fast"])


def loops(loop_report, where):
    text = read(loop_report)
    worst = {}
    for found in re.finditer(r"^pass  (.+?): ([-0-9.]+) ns, at least", text, re.M):
        label = found.group(1)
        kind = ("tracker" if label.startswith("position") else
                "fire from the row counts" if "row counts" in label else
                "fire" if label.endswith("fire") else
                "compare, hit, reload" if "reload" in label else
                "row-bank read" if "row-bank" in label else
                "table read" if "table read" in label else None)
        if kind is None:
            fail(f"{where}: unknown loop item {label!r}")
        worst[kind] = min(worst.get(kind, 1e9), float(found.group(2)))
    if "FAIL" in text or not worst:
        fail(f"{where}: the loop check did not pass")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--column", action="append", required=True, help="label=build folder,floorplan report")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if len(args.column) < 2:
        fail("at least two columns are needed")
    columns = []
    for spec in args.column:
        label, paths = spec.split("=", 1)
        build, floorplan = (Path(part) for part in paths.split(","))
        columns.append({
            "label": label,
            "build": build,
            "figures": figures(build),
            "start": starting_utilization(floorplan),
            "regions": regions(build / "checks" / "routed.rpt", build),
            "lead": sram_lead(build / "checks" / "routed.rpt", build),
            "skew": port_skew(build / "checks" / "routed.rpt", build),
            "loops": loops(build / "checks" / "loops.rpt", build),
        })

    def figure(column, name, scale=1.0, digits=0):
        value = column["figures"].get(name)
        if value is None:
            fail(f"{column['build']}: no figure {name}")
        return f"{value * scale:,.{digits}f}"

    rows = [
        ("Die (um)", lambda c: f"{figure(c, 'die_width_um', digits=2)} x {figure(c, 'die_height_um', digits=2)}"),
        ("Die area (um2)", lambda c: figure(c, "die_area_um2")),
        ("Core area (um2)", lambda c: figure(c, "core_area_um2")),
        ("Starting utilization", lambda c: f"{100 * c['start']:.2f}%"),
        ("Routed utilization", lambda c: f"{figure(c, 'utilisation_pct', digits=2)}%"),
        ("Cells after synthesis", lambda c: figure(c, "synth_cells")),
        ("Placed cells, fill left out", lambda c: figure(c, "placed_cells")),
        ("Cell area (um2)", lambda c: figure(c, "cell_area_um2")),
    ]
    for region in columns[0]["regions"]:
        rows.append((f"Routed density, {region}",
                     lambda c, region=region: f"{c['regions'][region]:.1f}%" if region in c["regions"] else "none"))
    for mode in ("func", "shift"):
        rows.append((f"Setup, {mode}, slow (ns)", lambda c, mode=mode: figure(c, f"setup_slack_{mode}_slow_1p08V_125C_ns", digits=3)))
        rows.append((f"Hold, {mode}, slow (ns)", lambda c, mode=mode: figure(c, f"hold_slack_{mode}_slow_1p08V_125C_ns", digits=3)))
        rows.append((f"Hold, {mode}, fast (ns)", lambda c, mode=mode: figure(c, f"hold_slack_{mode}_fast_1p32V_m40C_ns", digits=3)))
    for kind in ("tracker", "compare, hit, reload", "fire", "fire from the row counts", "row-bank read", "table read"):
        rows.append((f"Worst {kind}, routed check (ns)",
                     lambda c, kind=kind: f"{c['loops'][kind]:.3f}" if kind in c["loops"] else "not judged"))
    rows += [
        ("SRAM clock lead, slow (ns)", lambda c: c["lead"]),
        ("Clock latency, clk, slow (ns)", lambda c: figure(c, "clock_latency_ns", digits=3)),
        ("Clock skew, sign-off (ns)", lambda c: figure(c, "clock_skew_ns", digits=3)),
        ("Port skew from the mean, sign-off (ns)", lambda c: figure(c, "port_skew_ns", digits=3)),
        ("Port register spread, routed check, slow and fast (ns)", lambda c: f"{c['skew'][0]:.3f}, {c['skew'][1]:.3f}"),
        ("Power at the workload (mW)", lambda c: figure(c, "power_mw", digits=2)),
        ("Static IR drop", lambda c: f"{figure(c, 'ir_drop_pct', digits=3)}%"),
        ("Wire length (um)", lambda c: figure(c, "wire_length_um")),
    ]

    builds = [str(column["build"]) for column in columns]
    lines = [args.title, "=" * len(args.title), "",
             f"Generated by checks/figures_beside.py from sign-off's report.json and the routed and loop",
             f"checks of {', '.join(builds[:-1])} and {builds[-1]}.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Figure"] + [f"     - {column['label']}" for column in columns]
    for name, value in rows:
        lines += [f"   * - {name}"] + [f"     - {value(column)}" for column in columns]
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
