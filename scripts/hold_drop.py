#!/usr/bin/env python3
"""usage: hold_drop.py estimate.tsv signoff.tsv outdir"""
import csv
import math
import sys

CLASSES = ["scan_within", "scan_between", "sram_input", "edge", "other"]
TIMES = ("slack", "launch", "capture", "arrival", "required")


def table(name):
    rows = {}
    with open(name) as file:
        reader = csv.DictReader(file, delimiter="\t")
        for row in reader:
            if None in row or None in row.values():
                sys.exit(f"{name}: unparsed line {reader.line_num}")
            rows[row["endpoint"]] = row
    return rows


def paths(name):
    found = {}
    with open(name + ".paths") as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{name}.paths: unparsed line {number}")
            end, kind, pins = fields
            found[(end, kind)] = pins.split()
    return found


def data_instances(pins, start):
    pins = pins[pins.index(start):] if start in pins else pins
    return {pin.rsplit("/", 1)[0] for pin in pins if "/" in pin}


def p95(values):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(0.95 * len(ordered)) - 1)]


def main(estimate_name, signoff_name, outdir):
    estimate, signoff = table(estimate_name), table(signoff_name)
    estimate_paths, signoff_paths = paths(estimate_name), paths(signoff_name)

    # join by endpoint
    rows = []
    for end in sorted(set(estimate) & set(signoff)):
        old, new = estimate[end], signoff[end]
        before = {key: float(old[key]) for key in TIMES}
        after = {key: float(new[key]) for key in TIMES}
        clock = (after["capture"] - after["launch"]) - (before["capture"] - before["launch"])
        data = (before["arrival"] - before["launch"]) - (after["arrival"] - after["launch"])
        check = (after["required"] - after["capture"]) - (before["required"] - before["capture"])
        added = []
        if old["startpoint"] == new["startpoint"]:
            added = sorted(data_instances(signoff_paths.get((end, "data"), []), new["startpoint"])
                           - data_instances(estimate_paths.get((end, "data"), []), old["startpoint"]))
        rows.append(dict(endpoint=end, cls=new["class"], est_class=old["class"], est=before["slack"],
                         so=after["slack"], drop=before["slack"] - after["slack"], clock=clock, data=data,
                         check=check, start_est=old["startpoint"], start_so=new["startpoint"],
                         added=" ".join(added)))
    if not rows:
        sys.exit(f"no endpoint in both {estimate_name} and {signoff_name}")

    with open(f"{outdir}/joined.tsv", "w") as file:
        keys = list(rows[0])
        file.write("\t".join(keys) + "\n")
        for row in rows:
            file.write("\t".join(f"{row[key]:.3f}" if isinstance(row[key], float) else str(row[key])
                                 for key in keys) + "\n")

    # summary by class
    lines = [f"{len(rows)} endpoints joined; {len(set(estimate) - set(signoff))} only in the estimate, "
             f"{len(set(signoff) - set(estimate))} only in sign-off (hold slack above the dump's limit on the other side)",
             f"worst hold slack: estimate {min(row['est'] for row in rows):.3f} ps, "
             f"sign-off {min(row['so'] for row in rows):.3f} ps",
             f"{sum(row['cls'] != row['est_class'] for row in rows)} endpoints classed otherwise in the estimate's netlist",
             "",
             "drop = estimate slack - sign-off slack (ps); clock + data + check = drop",
             f"{'class':13} {'count':>6} {'mean':>7} {'p95':>7} {'max':>7} {'clock':>7} {'data':>7} {'check':>7} "
             f"| {'tail':>5} {'clock':>7} {'data':>7} {'check':>7} | {'moved':>6} {'added':>6}"]
    for cls in CLASSES + ["all"]:
        group = [row for row in rows if cls in (row["cls"], "all")]
        if not group:
            lines.append(f"{cls:13} {0:6d}")
            continue
        count = len(group)
        mean = sum(row["drop"] for row in group) / count
        clock = sum(row["clock"] for row in group) / count
        data = sum(row["data"] for row in group) / count
        check = sum(row["check"] for row in group) / count
        cut = p95([row["drop"] for row in group])
        tail = [row for row in group if row["drop"] >= cut]
        tail_clock, tail_data, tail_check = (sum(row[key] for row in tail) / len(tail)
                                             for key in ("clock", "data", "check"))
        moved = sum(row["start_est"] != row["start_so"] for row in group)
        added = sum(bool(row["added"]) for row in group)
        lines.append(f"{cls:13} {count:6d} {mean:7.2f} {cut:7.2f} {max(row['drop'] for row in group):7.2f} "
                     f"{clock:7.2f} {data:7.2f} {check:7.2f} | {len(tail):5d} {tail_clock:7.2f} {tail_data:7.2f} "
                     f"{tail_check:7.2f} | {moved:6d} {added:6d}")
    lines.append("(clock, data, check: mean of each part over the class, then over its tail, the endpoints at or above its p95; "
                 "moved = worst path starts elsewhere in sign-off; added = same start, but the sign-off data path "
                 "holds an instance the estimate's does not)")
    lines.append("")

    # five worst drops of each class
    worst = []
    for cls in CLASSES:
        group = sorted((row for row in rows if row["cls"] == cls), key=lambda row: -row["drop"])[:5]
        if group:
            lines.append(f"worst drops, {cls}:")
        for row in group:
            worst.append(row["endpoint"])
            line = (f"  {row['endpoint']}  est {row['est']:.2f} so {row['so']:.2f} drop {row['drop']:.2f} "
                    f"(clock {row['clock']:.2f} data {row['data']:.2f} check {row['check']:.2f}) "
                    f"from {row['start_so']}")
            if row["start_so"] != row["start_est"]:
                line += f" (estimate: {row['start_est']})"
            if row["added"]:
                line += f"; added {row['added']}"
            lines.append(line)

    text = "\n".join(lines) + "\n"
    with open(f"{outdir}/classes.txt", "w") as file:
        file.write(text)
    with open(f"{outdir}/worst.txt", "w") as file:
        file.write("\n".join(worst) + "\n")
    print(text, end="")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    try:
        main(*sys.argv[1:])
    except (OSError, ValueError) as error:
        sys.exit(f"hold_drop.py: {error}")
