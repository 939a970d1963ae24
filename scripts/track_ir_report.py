#!/usr/bin/env python3
# Track and IR report

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

STRAP_LINE = re.compile(
    r"^(M\d)\s+straps\s+(\d+)\s+tracks\s+(\d+)\s+blocked\s+([\d.]+) track lengths\s+"
    r"share ([\d.]+)%\s+limit ([\d.]+)%\s+(pass|FAIL)$")
LAYER_LINE = re.compile(
    r"^(M\d)\s+(vertical|horizontal)\s+tracks\s+(\d+)\s+grid\s+([\d.]+)%\s+macros\s+([\d.]+)%\s+signals\s+([\d.]+)%$")
DROP_TEXT = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$")
SOLVER_POWER = re.compile(r"^Total power\s*:\s*([\d.eE+-]+) W$")
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_NETS = ["VDD", "VSS"]

# Figures of the power check, in report order
POWER_FIGURES = [
    ("power_mw", "total power, mW"),
    ("macro_power_mw", "macro power, mW"),
    ("leakage_power_mw", "leakage, mW"),
    ("clock_power_mw", "clock power, mW"),
]


def fail(message):
    print(f"track_ir_report: FAIL {message}")
    sys.exit(1)


def read_lines(path, pattern):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = []
    for line in lines:
        if not line.strip():
            continue
        match = pattern.match(line.strip())
        if not match:
            fail(f"unparsed line in {path}: {line}")
        rows.append(match.groups())
    return rows


def read_straps(path):
    rows = read_lines(path, STRAP_LINE)
    if sorted(row[0] for row in rows) != ["M6", "M7"]:
        fail(f"{path} must give M6 and M7 exactly once each")
    return rows


def read_layers(path):
    rows = read_lines(path, LAYER_LINE)
    if [row[0] for row in rows] != ROUTING_LAYERS:
        fail(f"{path} must give {', '.join(ROUTING_LAYERS)} once each, in order")
    return rows


def read_signoff(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name, _ in POWER_FIGURES + [("ir_drop_pct", "")] if name not in figures]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}; the power and IR checks did not run")
    checks = report.get("checks", {})
    verdicts = {name: checks.get(name, {}).get("status", "not run") for name in ("power", "ir")}

    # Take each net's drop from its own item of the IR check
    items = {item.get("name"): item for item in checks.get("ir", {}).get("items", [])}
    drops = {}
    for net in SUPPLY_NETS:
        item = items.get(f"drop/{net}")
        if item is None:
            fail(f"{path} has no IR item drop/{net}")
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            fail(f"unparsed IR item drop/{net} in {path}: {item.get('text')}")
        percent, _, millivolts, place, x, y = match.groups()
        drops[net] = {"pct": float(percent), "mv": float(millivolts), "place": f"{place} ({x}, {y})",
                      "status": item.get("status", "none")}
    worst = max(drop["pct"] for drop in drops.values())
    if abs(worst - float(figures["ir_drop_pct"])) > 0.001:
        fail(f"{path}: figure ir_drop_pct {figures['ir_drop_pct']} is not the worse net's drop {worst}")

    # Take the power that the solver loaded on each net from its log beside the report
    for net in SUPPLY_NETS:
        log = Path(path).parent / "ir" / f"{net}.log"
        try:
            powers = [SOLVER_POWER.match(line.strip()) for line in open(log)]
        except OSError as error:
            fail(f"cannot read {log}: {error}")
        powers = [float(match.group(1)) for match in powers if match]
        if len(powers) != 1:
            fail(f"{log} gives {len(powers)} total power lines, not one")
        drops[net]["power_mw"] = 1000 * powers[0]
    return figures, verdicts, drops


def main():
    parser = argparse.ArgumentParser(description="Report strap and signal track shares and static IR drop")
    parser.add_argument("--straps", required=True, help="strap track report of the final database")
    parser.add_argument("--layers", required=True, help="signal track report of the final database")
    parser.add_argument("--signoff", required=True, help="report.json of a signoff run with power and ir")
    parser.add_argument("--limits", required=True, help="the specification's limits file")
    parser.add_argument("--run", required=True, help="run name, such as N9")
    parser.add_argument("--commit", required=True, help="commit of the run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"track_ir_report: reading {args.straps}, {args.layers} and {args.signoff}")
    straps = read_straps(args.straps)
    layers = read_layers(args.layers)
    try:
        ir_limit = float(tomllib.load(open(args.limits, "rb"))["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"no ir_drop_pct limit in {args.limits}: {error}")
    figures, verdicts, drops = read_signoff(args.signoff)

    lines = [f"Track and IR report of run {args.run} at commit {args.commit}, generated by scripts/track_ir_report.py "
             f"(make signoff-checks RUN={args.run})", ""]
    lines += ["Strap tracks", ""]
    lines.append(f"{'Layer':6} {'Straps':>7} {'Tracks':>7} {'Share':>8} {'Limit':>8}  Result")
    failed = False
    for layer, count, tracks, _, share, limit, result in straps:
        lines.append(f"{layer:6} {count:>7} {tracks:>7} {share + '%':>8} {limit + '%':>8}  {result}")
        failed |= result != "pass"

    lines += ["", "Signal tracks after the power grid and the macros", ""]
    lines.append(f"{'Layer':6} {'Direction':10} {'Tracks':>7} {'Grid':>8} {'Macros':>8} {'Signals':>8}")
    for layer, direction, tracks, grid, macros, signals in layers:
        lines.append(f"{layer:6} {direction:10} {tracks:>7} {grid + '%':>8} {macros + '%':>8} {signals + '%':>8}")
    lines += ["", "Grid counts rails, straps, via metal and the macros' supply pins, with a wire's spacing around each.",
              "Overlapping keep-outs count once here, so a layer can read below its strap share above. The macros'",
              "obstructions and supply pins come from their abstract views, so the Macros column and the M4 grid",
              "share are estimates."]

    # The macros' power is the specification's analysis power, so power and the drop it causes are estimates
    lines += ["", "Static IR drop (estimates: SRAM power from the specification's analysis power)", ""]
    lines.append(f"{'Net':4} {'Drop %':>7} {'Drop mV':>8} {'Limit %':>8} {'Power mW':>9}  {'Result':6}  Worst point")
    for net in SUPPLY_NETS:
        drop = drops[net]
        result = "pass" if drop["pct"] <= ir_limit else "FAIL"
        failed |= result != "pass"
        lines.append(f"{net:4} {drop['pct']:>7.2f} {drop['mv']:>8.1f} {ir_limit:>8.1f} {drop['power_mw']:>9.1f}  "
                     f"{result:6}  {drop['place']}")
    lines += ["", "Power behind the drop (estimates)", ""]
    for name, label in POWER_FIGURES:
        lines.append(f"{label:40} {float(figures[name]):.2f}")
    lines.append(f"{'signoff power and ir checks':40} {verdicts['power']}, {verdicts['ir']}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"track_ir_report: {'FAIL' if failed else 'PASS'}, written to {args.out}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
