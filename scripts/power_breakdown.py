#!/usr/bin/env python3
"""Power of one sign-off run by cell group, reconciled with the run's report.json."""

import argparse
import csv
import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
KIT_LEF = Path("/opt/orfs/flow/platforms/asap7/lef")
TOLERANCE_MW = 0.01
TOLERANCE_UM2 = 0.01

SRAM_CELL = re.compile(r"^fake(ram|regfile)")
REGISTER_CELL = re.compile(r"^(S?DF|DHL|DLL)")
CLOCK_NAME = re.compile(r"(^|/)(clkbuf|clkload|clknet|delaybuf)|_far[0-9]*$")
PHYSICAL_CLASS = re.compile(r"^CORE (SPACER|WELLTAP|ENDCAP)|^ENDCAP")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# is_hold of scripts/hold_classes.tcl, plus the eco's wall_hold_<N>
HOLD_NAME = re.compile(r"(^|/)(hold[0-9]+|wall_hold_[0-9]+|(cts|grt)_(hop|hold)_[0-9]+)$|^route_hold_[0-9]+$")

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ("internal", "switching", "leakage", "total")

ROWS = [
    ("clock", "clock network"),
    ("register", "registers"),
    ("combinational", "combinational logic"),
    ("hold", "hold buffers"),
    ("sram", "SRAMs, Liberty"),
    ("sram_clock", "  of which SRAM clock pins"),
    ("sram_assumed", "SRAMs, assumed (limits [power] macro_mw)"),
    ("partition_view", "partitions, Liberty view here"),
    ("partition_run", "partitions, own run: cells+SRAM Liberty"),
    ("partition_clock", "  of which their SRAM clock pins"),
    ("partition_assumed", "partitions, own run: SRAM assumed"),
    ("physical", "physical cells (tap/filler/decap)"),
]
DETAIL = {"sram_clock", "partition_clock"}
ASSUMED = {"sram_assumed", "partition_assumed"}
OUTSIDE_LEVEL = DETAIL | ASSUMED | {"partition_run"}


class Failure(Exception):
    def __init__(self, message, code=2):
        super().__init__(message)
        self.code = code


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing file: {path} ({what})")
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path} ({what}): {error}")


def read_json(path, what):
    try:
        return json.loads(read_text(path, what))
    except json.JSONDecodeError as error:
        raise Failure(f"{path} ({what}) is no JSON: {error}")


def figure(report, path, key):
    value = report.get("figures", {}).get(key)
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Failure(f"{path}: figures has no number {key}")
    return float(value)


def read_power(run_dir):
    path = run_dir / "power" / "instances.tsv"
    lines = read_text(path, "per-instance power").splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure(f"{path}:1: header is not {' '.join(HEADER)}")
    rows, seen = [], set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ValueError(f"{len(fields)} fields, 6 expected")
            values = [float(field) for field in fields[2:]]
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise ValueError("a power is negative or not finite")
        except ValueError as error:
            raise Failure(f"{path}:{number}: row does not parse ({error}): {line[:120]!r}")

        # allow a relative 1e-6 because the timer sums in single precision
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-15 + 1e-6 * total:
            raise Failure(f"{path}:{number}: total_w is not internal + switching + leakage: {line[:120]!r}")
        if fields[0] in seen:
            raise Failure(f"{path}:{number}: instance {fields[0]} is listed twice")
        seen.add(fields[0])
        rows.append((fields[0], fields[1], *values))
    if not rows:
        raise Failure(f"{path}: no instance rows")

    # same instances and masters as the layout
    path, layout = run_dir / "placement" / "survey.tsv", {}
    for line in read_text(path, "placement survey").splitlines():
        if line.startswith("instance\t"):
            fields = line.split("\t")
            if len(fields) < 3:
                raise Failure(f"{path}: instance line does not parse: {line[:120]!r}")
            layout[fields[1].replace("\\", "")] = fields[2]
    table = {name: cell for name, cell, *_ in rows}
    problems = [("missing", sorted(layout.keys() - table.keys())),
                ("not in the layout", sorted(table.keys() - layout.keys())),
                ("on another master", sorted(name for name in layout.keys() & table.keys() if layout[name] != table[name]))]
    if any(names for _, names in problems):
        raise Failure(f"the power table does not name the layout's {len(layout)} instances ({path}): "
                      + "; ".join(f"{what} {len(names)}, e.g. {', '.join(names[:3])}" for what, names in problems if names))
    return rows


def lef_sizes(run_dir, report):
    kit = sorted(KIT_LEF.glob("*.lef"))
    if not kit:
        raise Failure(f"missing file: no LEF in {KIT_LEF}")

    # lef inputs of the run, next to its build folder or in the repository
    inputs = []
    for key, digest in report.get("inputs", {}).items():
        if not key.endswith(".lef"):
            continue
        parts = Path(key).parts
        candidates = [run_dir.parent.parent.joinpath(*parts[1:])] if parts[0] == "build" else []
        inputs += [path for path in candidates + [REPOSITORY / key]
                   if path.is_file() and hashlib.sha256(path.read_bytes()).hexdigest() == digest][:1]

    sizes, classes, origin = {}, {}, {}
    for path in kit + inputs:
        name = None
        for line in read_text(path, "LEF").splitlines():
            if match := re.match(r"\s*MACRO\s+(\S+)", line):
                name = match[1]
            elif name and (match := re.match(r"\s*CLASS\s+([^;]+?)\s*;", line)):
                classes.setdefault(name, match[1])
            elif name and (match := re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)):
                size = (float(match[1]), float(match[2]))
                if name in sizes and sizes[name] != size:
                    raise Failure(f"LEF SIZE of {name} differs: {sizes[name]} in {origin[name]}, {size} in {path}")
                sizes[name], origin[name] = size, path
            elif name and re.match(rf"\s*END\s+{re.escape(name)}\s*$", line):
                name = None
    return sizes, classes


def block_run(run_dir, report, master, override):
    if override:
        path = Path(override) / "report.json" if Path(override).is_dir() else Path(override)
        run = read_json(path, f"sign-off run of {master}")
        if run.get("top") != master:
            raise Failure(f"{path}: top is {run.get('top')}, not {master}")
        return path, run

    # sign-off takes the sibling run with this top and the same gds digest
    digests = {digest for key, digest in report.get("inputs", {}).items() if key.endswith(".gds") and master in Path(key).parts}
    found = []
    for path in run_dir.parent.glob("*/report.json"):
        try:
            run = json.loads(path.read_text())
        except (OSError, ValueError):
            continue
        if path.parent.resolve() != run_dir.resolve() and run.get("top") == master and digests & set(run.get("inputs", {}).values()):
            found.append(((not run.get("not_run"), path.stat().st_mtime, str(path)), path, run))
    if not found:
        raise Failure(f"missing file: no sign-off run of {master} next to {run_dir} lists the GDS "
                      f"{', '.join(sorted(digests)) or '(none in report.json inputs)'}; give it with --block-run")
    return max(found, key=lambda item: item[0])[1:]


def liberty_group(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0 and text[index] == "}":
            return text[start:index + 1]
    return text[start:]


def sram_clock_pins(run_dir, srams):
    libraries = sorted((run_dir / "power").glob("macro*.lib"))
    activity_file = run_dir / "activity" / "activity.tcl"
    if not libraries or not activity_file.is_file():
        return None, "SRAM clock pins not worked out: power/macro*.lib or activity/activity.tcl is missing"

    # opensta scales energy by the voltage unit squared times the capacitance unit
    energy = {}
    for path in libraries:
        text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
        volt = re.search(r'voltage_unit\s*:\s*"?(\d*\.?\d*)\s*(m?v)"?', text)
        farad = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        volts = float(volt[1]) * {"v": 1.0, "mv": 1e-3}.get(volt[2].lower(), math.nan) if volt else 1.0
        farads = float(farad[1]) * {"pf": 1e-12, "ff": 1e-15}.get(farad[2].lower(), math.nan) if farad else 1e-12
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)', text):
            if match[1] not in {cell for _, cell in srams}:
                continue
            cell, pins = liberty_group(text, match.start()), []
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', cell):
                body = liberty_group(cell, pin.start())
                if not re.search(r"\bclock\s*:\s*true", body):
                    continue

                # slew-dependent tables are averaged
                energies = []
                for power in re.finditer(r"\b(rise_power|fall_power)\s*\(", body):
                    values = re.search(r"values\s*\(([^)]*)\)", liberty_group(body, power.start()))
                    numbers = [float(value) for value in re.findall(r"[-+\d.eE]+", values[1])] if values else []
                    if numbers:
                        energies.append(sum(numbers) / len(numbers))
                if energies:
                    pins.append((pin[1], sum(energies) / len(energies) * (volts * volts * farads)))
            energy[match[1]] = pins

    # the views charge internal_power on every clock edge
    activity = {net.replace("\\", ""): float(density) for net, density in
                re.findall(r'^set "::so::activity\((.*)\)" \{(\S+) \S+\}', activity_file.read_text(), re.M)}
    watts, pins, rates = 0.0, 0, set()
    for name, cell in srams:
        for pin, joules in energy.get(cell, []):
            density = activity.get(f"{name.replace('/', '.')}.{pin}")
            if density is None:
                return None, f"SRAM clock pins not worked out: no activity for {name}/{pin}"
            watts += density * joules
            pins += 1
            rates.add(f"{cell}/{pin} {joules * 1e12:.4g} pJ a transition at {density:.6g}/s")
    return watts, f"SRAM clock pins: {pins} pins, " + "; ".join(sorted(rates))


def analyse(run_dir, block_override=None):
    run_dir = Path(run_dir)
    report_path = run_dir / "report.json"
    report = read_json(report_path, "sign-off report")
    if not (top := report.get("top")):
        raise Failure(f"{report_path}: no top")
    figures = {key: figure(report, report_path, key) for key in (
        "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw", "cell_area_um2", "placed_cells")}

    rows = read_power(run_dir)
    sizes, classes = lef_sizes(run_dir, report)
    if unknown := sorted({cell for _, cell, *_ in rows if cell not in sizes}):
        raise Failure(f"no LEF SIZE for {len(unknown)} cell(s): {', '.join(unknown[:10])}")

    # sign-off adds an assumed power per sram on top of its liberty power
    limits_path = REPOSITORY / "signoff" / f"{top}.limits.toml"
    try:
        assumed_mw = tomllib.loads(read_text(limits_path, "limits")).get("power", {}).get("macro_mw", {})
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{limits_path}: {error}")
    if not all(isinstance(value, (int, float)) and value > 0 for value in assumed_mw.values()):
        raise Failure(f"{limits_path}: [power] macro_mw must map masters to mW above zero")

    macros = {cell for _, cell, *_ in rows if classes.get(cell, "").startswith("BLOCK") or SRAM_CELL.match(cell)}
    blocks = sorted(cell for cell in macros if not SRAM_CELL.match(cell) and cell not in assumed_mw)
    if unexpected := sorted(set(assumed_mw) - macros):
        raise Failure(f"{limits_path}: [power] macro_mw names {', '.join(unexpected)}, which {top} does not place as a macro", 1)

    def group(name, cell):
        if PHYSICAL_CLASS.match(classes.get(cell, "")) or PHYSICAL_CELL.match(cell):
            return "physical"
        if SRAM_CELL.match(cell) or cell in assumed_mw:
            return "sram"
        if cell in blocks:
            return "partition_view"
        if HOLD_NAME.search(name):
            return "hold"
        if cell.startswith("ICG") or CLOCK_NAME.search(name):
            return "clock"
        return "register" if REGISTER_CELL.match(cell) else "combinational"

    # instances of this level
    table = {key: {"count": 0, "area": 0.0, **dict.fromkeys(PARTS, 0.0)} for key, _ in ROWS}
    notes, srams = [], []
    cell_area, placed, macro_area = 0.0, 0, 0.0
    for name, cell, *watts in rows:
        key = group(name, cell)
        area = sizes[cell][0] * sizes[cell][1]
        table[key]["count"] += 1
        table[key]["area"] += area
        for part, value in zip(PARTS, watts):
            table[key][part] += value * 1e3
        if key == "sram":
            srams.append((name, cell))
        if key in ("sram", "partition_view"):
            macro_area += area
        elif key != "physical":
            cell_area += area
            placed += 1

    # sram assumed power
    for name, cell in srams:
        if cell in assumed_mw:
            table["sram_assumed"]["count"] += 1
            table["sram_assumed"]["total"] += assumed_mw[cell]
    if missing := sorted({cell for _, cell in srams} - set(assumed_mw)):
        notes.append(f"no assumed power in {limits_path} for {', '.join(missing)}, so only their Liberty power counts")

    # sram clock pins
    if srams:
        pin_watts, text = sram_clock_pins(run_dir, srams)
        notes.append(text)
        if pin_watts is not None:
            table["sram_clock"].update(count=len(srams), internal=pin_watts * 1e3, total=pin_watts * 1e3)

    # hardened blocks count with the power_mw of their own run
    for master in blocks:
        path, run = block_run(run_dir, report, master, block_override)
        copies = sum(1 for _, cell, *_ in rows if cell == master)
        own = {part: figure(run, path, f"{part}_power_mw") for part in PARTS[:3]}
        power_mw = figure(run, path, "power_mw")
        own_assumed = power_mw - own["internal"] - own["switching"] - own["leakage"]
        run_row, assumed_row, clock_row = (table[key] for key in ("partition_run", "partition_assumed", "partition_clock"))
        for part in PARTS[:3]:
            run_row[part] += copies * own[part]
        run_row["total"] += copies * (power_mw - own_assumed)
        run_row["count"] += copies
        assumed_row["total"] += copies * own_assumed
        assumed_row["count"] += copies
        notes.append(f"each of the {copies} {master} counts with the {power_mw:.4f} mW of its own run {path.parent}")
        try:
            inner = analyse(path.parent)["table"]["sram_clock"]
        except Failure as failure:
            notes.append(f"the breakdown of {master}'s own run failed, so its SRAM clock pins are not shown: {failure}")
            continue
        clock_row["count"] += copies
        for part in ("internal", "total"):
            clock_row[part] += copies * inner[part]

    # totals
    level = {part: sum(table[key][part] for key, _ in ROWS if key not in OUTSIDE_LEVEL) for part in PARTS}
    grand = {part: sum(table[key][part] for key, _ in ROWS if key not in DETAIL) for part in PARTS}
    level["count"] = grand["count"] = sum(table[key]["count"] for key, _ in ROWS if key not in OUTSIDE_LEVEL)
    level["area"] = grand["area"] = sum(table[key]["area"] for key, _ in ROWS if key not in DETAIL)

    # reconciliation
    checks = []

    def check(what, mine, theirs, tolerance, unit):
        ok = abs(mine - theirs) <= tolerance
        checks.append((ok, f"{what}: {mine:.6f} here, {theirs:.6f} in report.json, differ by {mine - theirs:+.6f} {unit} "
                           f"({'ok' if ok else 'MISMATCH'}, at most {tolerance:g})"))

    sram, assumed = table["sram"]["total"], table["sram_assumed"]["total"]
    partitions = [table[key]["total"] for key in ("partition_view", "partition_run", "partition_assumed")]
    check("power_mw", grand["total"], figures["power_mw"], TOLERANCE_MW, "mW")
    for part in PARTS[:3]:
        check(f"{part}_power_mw (this level's instances)", level[part], figures[f"{part}_power_mw"], TOLERANCE_MW, "mW")
    check(f"macro_power_mw = SRAM Liberty {sram:.4f} + SRAM assumed {assumed:.4f}"
          + (f" + partitions {sum(partitions):.4f}" if blocks else ""),
          sram + assumed + partitions[0] + partitions[1] + partitions[2], figures["macro_power_mw"], TOLERANCE_MW, "mW")
    check(f"cell_area_um2 = clock network + registers + combinational + hold buffers ({placed} cells)",
          cell_area, figures["cell_area_um2"], TOLERANCE_UM2, "um2")
    check("placed_cells", placed, figures["placed_cells"], 0, "cells")
    if isinstance(report["figures"].get("macro_area_um2"), (int, float)):
        check("macro_area_um2", macro_area, float(report["figures"]["macro_area_um2"]), TOLERANCE_UM2, "um2")

    return {"run": run_dir, "top": top, "table": table, "level": level, "grand": grand,
            "checks": checks, "notes": notes, "power_mw": figures["power_mw"]}


def table_rows(result):
    rows = [("detail" if key in DETAIL else "group", label.strip(), result["table"][key], key not in ASSUMED)
            for key, label in ROWS if result["table"][key]["count"] or result["table"][key]["total"]]
    return rows + [("subtotal", "subtotal: this level's instances", result["level"], True),
                   ("total", "TOTAL (= report.json power_mw)", result["grand"], True)]


def show(result):
    rule = "-" * 120
    print(f"Power breakdown of {result['run']} (top {result['top']}), corner TT, on the workload of sign-off's power check")
    print(f"{'group':42s} {'count':>7s} {'area um2':>11s} {'internal mW':>12s} {'switching mW':>12s} "
          f"{'leakage mW':>11s} {'total mW':>11s} {'share %':>8s}")
    print(rule)
    for kind, label, entry, components in table_rows(result):
        if kind in ("subtotal", "total"):
            print(rule)
        label = "  " + label if kind == "detail" else label
        area = f"{entry['area']:.3f}" if entry["area"] else "-"
        internal, switching, leakage = (f"{entry[part]:.4f}" if components else "-" for part in PARTS[:3])
        print(f"{label:42s} {entry['count']:7d} {area:>11s} {internal:>12s} {switching:>12s} {leakage:>11s} "
              f"{entry['total']:11.4f} {100 * entry['total'] / result['power_mw']:8.2f}")

    print("\nReconciliation with report.json")
    for _, text in result["checks"]:
        print(f"  {text}")
    if result["notes"]:
        print("\nNotes")
        for note in result["notes"]:
            print(f"  {note}")


def write_csv(result, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["row_type", "group", "count", "area_um2", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"])
        for kind, label, entry, components in table_rows(result):
            parts = [repr(entry[part]) if components else "" for part in PARTS[:3]]
            writer.writerow([kind, label, entry["count"], repr(entry["area"]) if entry["area"] else "", *parts,
                             repr(entry["total"]), repr(100 * entry["total"] / result["power_mw"])])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--csv", metavar="FILE", help="also write the table as CSV")
    parser.add_argument("--block-run", metavar="FOLDER", help="sign-off run of the hardened block")
    args = parser.parse_args()
    try:
        result = analyse(args.run, args.block_run)
        show(result)
        if failed := [text for ok, text in result["checks"] if not ok]:
            raise Failure("does not reconcile with report.json: " + "; ".join(failed), 1)
        if args.csv:
            write_csv(result, args.csv)
    except Failure as failure:
        print(f"power_breakdown.py: error: {failure}", file=sys.stderr)
        sys.exit(failure.code)


if __name__ == "__main__":
    main()
