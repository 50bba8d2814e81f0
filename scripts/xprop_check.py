#!/usr/bin/env python3
"""Four-state reset check of the engine RTL in Icarus Verilog."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "scripts" / "xprop_harness.sv"


def fail(message):
    print(f"xprop_check: FAIL {message}")
    sys.exit(1)


def source_line(location):
    path, _, number = location.rpartition(":")
    try:
        lines = Path(ROOT, path).read_text().splitlines()
        return lines[int(number) - 1].strip()
    except (OSError, ValueError, IndexError):
        return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="designs/sbe_engine.json")
    parser.add_argument("--cycles", type=int, default=300, help="fabric cycles checked after reset")
    parser.add_argument("--timeout", type=int, default=60, help="seconds for compile and run each")
    parser.add_argument("--work", default="build/scripts/xprop")
    args = parser.parse_args()
    os.chdir(ROOT)

    # inputs
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")
    try:
        design = json.loads(Path(args.design).read_text())
        rtl = [Path(name) for name in design["files"]]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the file list of {args.design}: {error}")
    # sim/ holds the SRAM models and the clock gate's model
    models = sorted(Path("sim").glob("*.v"))
    missing = [str(path) for path in [HARNESS] + rtl + models if not path.is_file()]
    if missing:
        fail("missing files: " + " ".join(missing))
    if not any(path.name.startswith("ICG") for path in models) or len(models) < 4:
        fail("sim/ lacks the SRAM or clock gate models")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    image = work / "xprop.vvp"
    image.unlink(missing_ok=True)

    # compile
    # The harness goes first so that its timescale covers the RTL, which has
    # none of its own.
    command = ["iverilog", "-g2012", "-s", "xprop_harness", "-o", str(image), str(HARNESS)]
    command += [str(path) for path in rtl + models]
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"iverilog did not finish in {args.timeout} s")
    messages = (compiled.stdout + compiled.stderr).splitlines()
    (work / "compile.log").write_text("\n".join(messages) + "\n")

    # Icarus reports what it does not support as "sorry". In the cell model
    # that concerns timing checks only, so just the RTL's are counted here.
    rtl_names = {str(path) for path in rtl}
    notes = {}
    for line in messages:
        match = re.match(r"^(\S+?):(\d+): sorry: ([^(]*)", line)
        if match and match.group(1) in rtl_names:
            notes.setdefault(match.group(3).strip(), []).append(f"{match.group(1)}:{match.group(2)}")
    for text, places in notes.items():
        print(f"xprop_check: note, Icarus: {text} ({len(places)} lines, first {places[0]})")

    if compiled.returncode != 0 or not image.is_file():
        errors = []
        for line in messages:
            match = re.match(r"^(\S+?:\d+): error: (.*)", line)
            if match and (match.group(1), match.group(2)) not in errors:
                errors.append((match.group(1), match.group(2)))
        shown = set()
        for place, text in errors:
            print(f"xprop_check: {place}: {text}")
            if place not in shown:
                shown.add(place)
                print(f"xprop_check:     {source_line(place)}")
        if not errors:
            for line in messages[-10:]:
                print(f"xprop_check: {line}")
        fail(f"Icarus could not compile the design ({len(errors)} errors, log in {work}/compile.log)")

    # Icarus 12 leaves the delayed copies of the cell model's pins undriven,
    # so no clock gate would pass a clock.
    if any("will not be driven" in line for line in messages):
        fail("this Icarus leaves the delayed pins of the cell model undriven, Icarus 13 or later is needed")

    # run
    try:
        run = subprocess.run(["vvp", "-n", str(image), f"+cycles={args.cycles}"],
                             capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not finish in {args.timeout} s")
    output = run.stdout + run.stderr
    (work / "run.log").write_text(output)
    results = [line for line in output.splitlines() if line.startswith("XPROP")]
    for line in results:
        print(line)

    if run.returncode != 0:
        fail(f"vvp exited with {run.returncode}, see {work}/run.log")
    if not results or results[-1] != "XPROP PASS" or any(line.startswith("XPROP FAIL") for line in results):
        fail("unknown control outputs after reset" if results else f"no result from the harness, see {work}/run.log")
    print("xprop_check: PASS")


if __name__ == "__main__":
    main()
