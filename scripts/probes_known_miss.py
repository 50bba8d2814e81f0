#!/usr/bin/env python3
"""Probe runs of the engine bench, with the tolerance run as a listed miss.

usage: probes_known_miss.py --work DIR [--jobs N] [--timeout S] [--miss TEXT]

The probe file holds the acceptance limit in 21 bits, as it was before the
limit grew to 22 bits (engine specification, Step control). The tolerance
run is the one run whose limit goes past 21 signed bits, so the probe's
decision check fails there on a correct design. This script runs every other
run with the probes and requires them to pass, then runs the missed one and
requires it to fail, and only on decisions whose probed limit has bit 20 set
(the probe's own truncation). Any other outcome fails.
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

DECISION = re.compile(r"decision [01], but 2E 0x[0-9a-f]+ against limit 0x([0-9a-f]+)")


def fail(message):
    print(f"probes_known_miss: FAIL {message}")
    sys.exit(1)


def probes(arguments, work):
    command = [sys.executable, "tb/run_probes.py", "--work", str(work)] + arguments
    print("probes_known_miss: " + " ".join(command), flush=True)
    done = subprocess.run(command, capture_output=True, text=True)
    (work.parent / f"{work.name}.out").write_text(done.stdout + done.stderr)
    for line in (done.stdout + done.stderr).splitlines():
        print(f"  {line}")
    return done.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", default="1")
    parser.add_argument("--timeout", default="900")
    parser.add_argument("--miss", default="+test=tolerance", help="plusargs text of the missed run")
    parser.add_argument("--design", default="designs/sbe_engine.json")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads(Path(args.design).read_text())
        runs = design["bench"]["plusargs"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {args.design}: {error}")
    missed = [run for run in runs if args.miss in run]
    if len(missed) != 1:
        fail(f"{len(missed)} runs match {args.miss!r}, not one")
    design["bench"]["plusargs"] = [run for run in runs if run not in missed]
    kept = work / "design.json"
    kept.write_text(json.dumps(design, indent=2) + "\n")

    common = ["--jobs", args.jobs, "--timeout", args.timeout]
    if probes(common + ["--design", str(kept)], work / "kept") != 0:
        fail("a probe run outside the listed miss failed")

    if probes(common + ["--only", missed[0]], work / "miss") == 0:
        fail(f"the listed miss {missed[0]!r} passed: take it off the list")
    logs = list((work / "miss").glob("run.*.log"))
    if len(logs) != 1:
        fail(f"{len(logs)} run logs in {work / 'miss'}, not one")
    failures = [line for line in logs[0].read_text(errors="replace").splitlines()
                if "FAIL" in line or "%Error" in line or "Assertion failed" in line]
    if not failures:
        fail(f"the missed run failed with no failure line in {logs[0]}")
    # the bench ends with a count of its failures
    totals = [line for line in failures if re.fullmatch(r"BENCH FAIL \d+ errors?", line.strip())]
    failures = [line for line in failures if line not in totals]
    if len(totals) != 1 or int(totals[0].split()[2]) != len(failures):
        fail(f"the missed run's failure count does not match its {len(failures)} failure lines")
    for line in failures:
        match = DECISION.search(line)
        if not match:
            fail(f"the missed run failed for another reason: {line.strip()}")
        if not int(match.group(1), 16) & 0x100000:
            fail(f"the missed run failed on a limit within 21 signed bits: {line.strip()}")
    print(f"probes_known_miss: PASS {len(design['bench']['plusargs'])} runs; listed miss {missed[0]!r} "
          f"failed only on {len(failures)} decision lines whose probed limit has bit 20 set")


if __name__ == "__main__":
    main()
