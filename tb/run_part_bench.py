#!/usr/bin/env python3
"""Partition testbench run on sbe_partition alone, optionally on a patched copy of the RTL."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SUMMARY = re.compile(r"PART passes (\d+) transfers (\d+) low (\d+) energies (\d+) latest_return (\d+) "
                     r"latest_energy (\d+) overlaps (\d+) cycles (\d+)")


def fail(message):
    print(f"run_part_bench: FAIL {message}")
    sys.exit(1)


def judge(log, returncode, timed_out):
    """The failure that the run shows, or None for a pass, and the summary line."""
    # Verilator's own report follows $finish, each line led by "- "
    lines = [line.rstrip() for line in log.splitlines() if line.strip() and not line.startswith("- ")]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    summaries = [SUMMARY.fullmatch(line) for line in lines if line.startswith("PART ")]
    if timed_out:
        return "time-out", None
    if failures:
        return failures[0], None
    if returncode != 0:
        return f"exit {returncode}", None
    if not lines or lines[-1] != "BENCH PASS":
        return "last line is not BENCH PASS", None
    unknown = [line for line in lines[:-1] if not line.startswith("PART ")]
    if unknown:
        return f"unparsed line: {unknown[0]}", None
    if len(summaries) != 1 or summaries[0] is None:
        return "no PART summary", None
    counts = [int(value) for value in summaries[0].groups()]
    if min(counts[:4]) == 0:
        return "a count in the summary is zero", None
    return None, summaries[0].group(0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="designs/sbe_partition.json")
    parser.add_argument("--case", default="tests/cases/part_walls.mem")
    parser.add_argument("--work", default="build/part_bench")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--patch", help="unified diff applied to a copy of rtl/ before the build")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when the bench runs and reports a failure, for a mutant")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the build and for the run")
    parser.add_argument("--period-ns", default="0.943")
    parser.add_argument("--seed", type=int, default=1, help="seed of the bench's random idle values")
    parser.add_argument("--root", default=str(ROOT), help="project tree to build and run in")
    args = parser.parse_args()
    root = Path(args.root).resolve()

    # inputs
    if shutil.which("verilator") is None:
        fail("verilator not found on PATH")
    try:
        design = json.loads((root / args.design).read_text())
        rtl = [Path(name) for name in design["files"]]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {args.design}: {error}")
    bench = root / "tb" / "sbe_part_tb.sv"
    case = (root / args.case).resolve()
    models = sorted((root / "sim").glob("*.v"))
    missing = [str(path) for path in [root / name for name in rtl] + [bench, case] if not path.is_file()]
    if not models:
        missing.append("sim/*.v")
    if missing:
        fail("missing files: " + " ".join(missing))

    # sources, copied so that a patch never touches the tree
    work = Path(args.work).resolve()
    source = work / "src"
    shutil.rmtree(source, ignore_errors=True)
    shutil.copytree(root / "rtl", source / "rtl")
    if args.patch:
        patch = Path(args.patch).resolve()
        if shutil.which("patch") is None:
            fail("patch not found on PATH")
        if not patch.is_file():
            fail(f"missing patch {args.patch}")
        applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(source), "-i", str(patch)],
                                 capture_output=True, text=True)
        if applied.returncode != 0:
            fail(f"{args.patch} does not apply: {(applied.stdout + applied.stderr).strip()}")
        changed = [name for name in rtl if (source / name).read_bytes() != (root / name).read_bytes()]
        if not changed:
            fail(f"{args.patch} changes no file of {args.design}")
        print(f"run_part_bench: {args.patch} applied to {' '.join(str(name) for name in changed)}")

    # build
    # A fresh object folder, because the copy keeps the file dates of rtl/ and a
    # patched and an unpatched build may share the work folder.
    binary = work / "obj" / "bench"
    shutil.rmtree(work / "obj", ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "sbe_part_tb", "-I" + str(source / "rtl"),
               "--Mdir", str(work / "obj"), "-o", "bench"] \
        + [str(path) for path in models] + [str(source / name) for name in rtl] + [str(bench)]
    (work / "build.cmd").write_text(" ".join(command) + "\n")
    began = time.monotonic()
    try:
        built = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"verilator did not finish in {args.timeout} s")
    build_seconds = time.monotonic() - began
    (work / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0 or not binary.is_file():
        for line in (built.stdout + built.stderr).splitlines():
            if "%Error" in line:
                print(f"run_part_bench: {line}")
        fail(f"the bench did not build, see {work}/build.log")

    # run
    arguments = [str(binary), "+verilator+seed+1", f"+case={case}", f"+seed={args.seed}",
                 f"+period_ns={args.period_ns}"]
    began = time.monotonic()
    try:
        done = subprocess.run(arguments, capture_output=True, text=True, timeout=args.timeout, cwd=root)
        log, code, late = done.stdout + done.stderr, done.returncode, False
    except subprocess.TimeoutExpired as expired:
        log = expired.stdout.decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        code, late = -1, True
    run_seconds = time.monotonic() - began
    (work / "run.log").write_text(log)
    verdict, summary = judge(log, code, late)
    print(f"run_part_bench: build {build_seconds:.1f} s, run {run_seconds:.1f} s, log in {work}/run.log")

    if args.expect_fail:
        # only a reported mismatch counts, never a crash, time-out or a bench that did not start
        if verdict is None:
            fail(f"the bench passed with {args.patch or 'no patch'}: {summary}")
        if not verdict.startswith("BENCH FAIL") or "case file:" in verdict:
            fail(f"the bench did not report a failure of the design: {verdict}")
        print(f"run_part_bench: PASS, failure seen as expected: {verdict}")
        return

    if verdict is not None:
        fail(verdict)
    print(f"run_part_bench: {summary}")
    print("run_part_bench: PASS")


if __name__ == "__main__":
    main()
