#!/usr/bin/env python3
# Track and IR report

import argparse
import json
import math
import re
import sys
import textwrap
import tomllib
from pathlib import Path

STRAP_LINE = re.compile(
    r"^(M\d)\s+straps\s+(\d+)\s+tracks\s+(\d+)\s+blocked\s+([\d.]+) track lengths\s+"
    r"share ([\d.]+)%\s+limit ([\d.]+)%\s+(pass|FAIL)$")
LAYER_LINE = re.compile(
    r"^(M\d)\s+(vertical|horizontal)\s+tracks\s+(\d+)\s+grid\s+([\d.]+)%\s+macros\s+([\d.]+)%\s+signals\s+([\d.]+)%$")
DROP_TEXT = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$")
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


def read_report(path):
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def read_drops(report, path):
    """Each supply net's drop from its own item of a report's IR check"""
    figures = report.get("figures", {})
    if "ir_drop_pct" not in figures:
        fail(f"{path} has no figure ir_drop_pct; the IR check did not run")
    items = {item.get("name"): item for item in report.get("checks", {}).get("ir", {}).get("items", [])}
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
    return drops


def read_signoff(path):
    report = read_report(path)
    figures = report.get("figures", {})
    missing = [name for name, _ in POWER_FIGURES + [("ir_drop_pct", "")] if name not in figures]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}; the power and IR checks did not run")
    checks = report.get("checks", {})
    verdicts = {name: checks.get(name, {}).get("status", "not run") for name in ("power", "ir")}
    drops = read_drops(report, path)

    # The drop of each net comes from the whole block's power
    for net in SUPPLY_NETS:
        drops[net]["power_mw"] = float(figures["power_mw"])
    return figures, verdicts, drops, report


def read_scaled_signoff(path, main_report, main_path):
    """The drops of signoff's IR check on the same database with the macros' power scaled"""
    report = read_report(path)
    name, main_name = report.get("name"), main_report.get("name")
    if name == main_name:
        fail(f"{path} is a run of {name} itself, not of a configuration with the macros' power scaled")
    status = report.get("checks", {}).get("ir", {}).get("status")
    if status not in ("pass", "fail"):
        fail(f"the IR check in {path} did not run (status {status})")
    databases = {key: value for key, value in report.get("inputs", {}).items() if key.endswith(".odb")}
    main_databases = {key: value for key, value in main_report.get("inputs", {}).items() if key.endswith(".odb")}
    if not databases or databases != main_databases:
        fail(f"{path} and {main_path} did not read the same database ({databases or 'none'} against "
             f"{main_databases or 'none'})")
    return name, read_drops(report, path)


def read_scaled_power(settings, limits, path):
    analysis = limits.get("power", {}).get("macro_mw", {})
    powers = {}
    for setting in settings:
        name, separator, value = setting.partition("=")
        try:
            scaled_mw = float(value)
        except ValueError:
            scaled_mw = math.nan
        if not separator or not math.isfinite(scaled_mw):
            fail(f"cannot parse --scaled-macro-mw {setting}; give NAME=MW, such as fakeram_256x128=3.11")
        if name not in analysis:
            fail(f"{name} is not in the [power] macro_mw table of {path}, which holds "
                 f"{', '.join(sorted(analysis)) or 'no macro'}")
        if name in powers:
            fail(f"--scaled-macro-mw gives {name} twice")
        if scaled_mw < float(analysis[name]):
            fail(f"--scaled-macro-mw {setting} is below the specification's {analysis[name]} mW for {name}")
        powers[name] = (float(analysis[name]), scaled_mw)
    return powers


def main():
    parser = argparse.ArgumentParser(description="Report strap and signal track shares and static IR drop")
    parser.add_argument("--straps", required=True, help="strap track report of the final database")
    parser.add_argument("--layers", required=True, help="signal track report of the final database")
    parser.add_argument("--signoff", required=True, help="report.json of a signoff run with power and ir")
    parser.add_argument("--limits", required=True, help="the specification's limits file")
    parser.add_argument("--run", required=True, help="run name, such as N9")
    parser.add_argument("--commit", required=True, help="commit of the run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", default="signoff-checks", help="make target that runs this report")
    parser.add_argument("--scaled-macro-mw", action="append", metavar="NAME=MW",
                        help="a macro's power scaled to the run's clock, for a drop bound beside signoff's own; "
                             "repeat for each macro")
    parser.add_argument("--scaled-signoff", metavar="REPORT",
                        help="report.json of signoff's IR check on the same database with the macros' power given "
                             "by --scaled-macro-mw, whose drops replace the bound")
    args = parser.parse_args()
    if args.scaled_signoff and not args.scaled_macro_mw:
        fail("--scaled-signoff needs the --scaled-macro-mw figures that its configuration used")

    print(f"track_ir_report: reading {args.straps}, {args.layers} and {args.signoff}")
    straps = read_straps(args.straps)
    layers = read_layers(args.layers)
    try:
        limits = tomllib.load(open(args.limits, "rb"))
        ir_limit = float(limits["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"no ir_drop_pct limit in {args.limits}: {error}")
    scaled = read_scaled_power(args.scaled_macro_mw, limits, args.limits) if args.scaled_macro_mw else None
    figures, verdicts, drops, report = read_signoff(args.signoff)
    exact = None
    if args.scaled_signoff:
        exact_name, exact = read_scaled_signoff(args.scaled_signoff, report, args.signoff)

    # Scale the macro power
    if scaled:
        factor = max(scaled_mw / analysis_mw for analysis_mw, scaled_mw in scaled.values())
        total_mw = float(figures["power_mw"])
        scaled_total_mw = total_mw + float(figures["macro_power_mw"]) * (factor - 1)
        central = scaled_total_mw / total_mw
        print(f"track_ir_report: macro power scaled by at most f = {factor:.4f}, "
              f"total power {total_mw:.2f} to {scaled_total_mw:.2f} mW")

    lines = [f"Track and IR report of run {args.run} at commit {args.commit}, generated by scripts/track_ir_report.py "
             f"(make {args.target} RUN={args.run})", ""]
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
    heading = "Static IR drop (estimates: SRAM power from the specification's analysis power)"
    bound_heading = ""
    if scaled:
        heading = "Static IR drop (estimates: SRAM power from the specification's analysis power, and scaled from it)"
        bound_heading = f" {'Scaled macros %':>16}"
    lines += ["", heading, ""]
    lines.append(f"{'Net':4} {'Drop %':>7} {'Drop mV':>8}{bound_heading} {'Limit %':>8} {'Power mW':>9}  {'Result':6}  "
                 "Worst point")
    over = []
    for net in SUPPLY_NETS:
        drop = drops[net]
        result = "pass" if drop["pct"] <= ir_limit else "FAIL"
        bound_column = ""
        if exact:
            scaled_drop = exact[net]["pct"]
            bound_column = f" {scaled_drop:>16.2f}"
            if scaled_drop > ir_limit:
                result = "FAIL"
                over.append(f"{net} drop {scaled_drop:.2f}% at the scaled macro power is over the {ir_limit}% limit")
        elif scaled:
            bound = drop["pct"] * factor
            bound_column = f" {bound:>16.2f}"
            if bound > ir_limit:
                result = "FAIL"
                over.append(f"{net} drop bound {bound:.2f}% at the scaled macro power is over the {ir_limit}% limit")
        failed |= result != "pass"
        lines.append(f"{net:4} {drop['pct']:>7.2f} {drop['mv']:>8.1f}{bound_column} {ir_limit:>8.1f} "
                     f"{drop['power_mw']:>9.1f}  {result:6}  {drop['place']}")

    # Explain the scaled figure: signoff's own drop at the scaled power, or else a bound and a central estimate
    if exact:
        powers = ", ".join(f"{name} {scaled_mw:.2f} mW in place of {analysis_mw:.2f}"
                           for name, (analysis_mw, scaled_mw) in sorted(scaled.items()))
        places = ", ".join(f"{net} at {exact[net]['place']}" for net in SUPPLY_NETS)
        lines += [""]
        lines += textwrap.wrap(
            "Drop % is signoff's own figure, with each macro at the specification's analysis power. Scaled macros % "
            f"is signoff's IR check run on the same database by configuration {exact_name}, which is this one with "
            f"each macro at the scaled power given to this report ({powers}); its worst points: {places}. The "
            "cells' power is the same in both, since signoff times and powers the cells at the run's own period. "
            "Result judges both figures against the limit.",
            115)
    elif scaled:
        powers = ", ".join(f"{name} {scaled_mw:.2f} mW in place of {analysis_mw:.2f}"
                           for name, (analysis_mw, scaled_mw) in sorted(scaled.items()))
        estimates = ", ".join(f"{net} {drops[net]['pct'] * central:.2f}%" for net in SUPPLY_NETS)
        lines += ["", f"Central estimate at the scaled macro power: {estimates}", ""]
        lines += textwrap.wrap(
            "Drop % is signoff's own figure, with each macro at the specification's analysis power. Scaled macros % "
            f"is an upper bound at the scaled macro power given to this report ({powers}), where no macro's current "
            f"grows by more than f = {factor:.3f}. Because the grid is a linear resistive network, every node's drop "
            "is a sum of contributions of the current sinks. The cells' power is unchanged, since signoff already "
            "times and powers the cells at the run's own period. No contribution then grows by more than f, and the "
            "drop times f is an upper bound. Result judges both figures against the limit. The central estimate "
            f"scales the drop by (P_total + P_macro x (f - 1)) / P_total = {central:.3f}.",
            115)
    lines += ["", "Power behind the drop (estimates)", ""]
    for name, label in POWER_FIGURES:
        lines.append(f"{label:40} {float(figures[name]):.2f}")
    if scaled:
        lines.append(f"{'total power with scaled macros, mW':40} {scaled_total_mw:.2f}")
    lines.append(f"{'signoff power and ir checks':40} {verdicts['power']}, {verdicts['ir']}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for message in over:
        print(f"track_ir_report: {message}")
    print(f"track_ir_report: {'FAIL' if failed else 'PASS'}, written to {args.out}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
