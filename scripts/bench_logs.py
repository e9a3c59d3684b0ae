#!/usr/bin/env python3
"""Logs of an earlier release's chip testbench, and the present testbench's logs compared with them."""
import argparse
import io
import json
import re
import subprocess
import sys
import tarfile
from pathlib import Path

# The simulator's closing report names the wall time and memory of the run.
VARYING = re.compile(r"^- ")
FIGURE = re.compile(r"^FIGURE delay_max_samples (\d+)$")
HEADER = "# "


def git_show(commit, path):
    return subprocess.run(["git", "show", f"{commit}:{path}"], check=True, capture_output=True, text=True).stdout


def extract(commit, target):
    target = Path(target)
    target.mkdir(parents=True, exist_ok=True)
    archive = subprocess.run(["git", "archive", "--format=tar", commit], check=True, capture_output=True).stdout
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        tar.extractall(target, filter="data")


def file_list(commit, kind):
    if kind == "rtl":
        files = json.loads(git_show(commit, "design.json"))["files"]
        return [name for name in files if not name.endswith("rtl/lvds_rx.sv")]
    return git_show(commit, "tb/caramel_rx_tb.f").split()


def kept_lines(text):
    return [line for line in text.splitlines() if not VARYING.match(line)]


def run_log(build, period, run):
    """Lines of a run's log without the varying ones, or the reason it is unusable."""
    log = Path(build) / period / f"{run}.log"
    status = Path(build) / period / f"{run}.status"
    if not log.is_file() or not status.is_file():
        return None, f"{log} or its status is missing"
    lines = kept_lines(log.read_text(errors="replace"))
    code = status.read_text().strip()
    if code != "0":
        return lines, f"exit {code}"
    if not lines or lines[-1] != "BENCH PASS":
        return lines, "last line is not BENCH PASS"
    return lines, None


def write(args):
    failed = []
    for period in args.periods:
        folder = Path(args.out) / period
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.glob("*.log"):
            old.unlink()
        for run in args.runs:
            lines, problem = run_log(args.build, period, run)
            if problem:
                failed.append(f"{run} at {period} ns: {problem}")
                continue
            header = (f"{HEADER}Written by scripts/bench_logs.py (make bench-logs-reference) from the chip testbench"
                      f" and RTL of commit {args.commit}, +test={run} +period_ns={period};"
                      f" lines starting with '- ' are left out.")
            (folder / f"{run}.log").write_text("\n".join([header] + lines) + "\n")
    if failed:
        for line in failed:
            print(f"bench-logs-reference: FAIL, {line}")
        return 1
    print(f"bench-logs-reference: {len(args.runs) * len(args.periods)} logs of {args.commit} in {args.out}")
    return 0


def compare(args):
    failed = 0
    figures = []
    for period in args.periods:
        for run in args.runs:
            name = f"{run} at {period} ns"
            reference = Path(args.reference) / period / f"{run}.log"
            if not reference.is_file():
                print(f"bench-base-compare: {name}: FAIL, no reference log {reference}")
                failed += 1
                continue
            expected = [line for line in reference.read_text().splitlines() if not line.startswith(HEADER)]
            seen, problem = run_log(args.build, period, run)
            if seen is None:
                print(f"bench-base-compare: {name}: FAIL, {problem}")
                failed += 1
                continue

            found = [int(match.group(1)) for match in map(FIGURE.match, seen) if match]
            seen = [line for line in seen if not FIGURE.match(line)]
            wanted = 1 if run == args.figure_run else 0
            difference = None
            if problem:
                difference = problem
            elif len(found) != wanted:
                difference = f"{len(found)} delay_max_samples lines, expected {wanted}"
            elif wanted and args.figure_value is not None and found[0] != args.figure_value:
                difference = f"delay_max_samples {found[0]}, expected {args.figure_value}"
            else:
                for number, (old, new) in enumerate(zip(expected, seen), start=1):
                    if old != new:
                        difference = f"line {number} differs, release: '{old}', now: '{new}'"
                        break
                if difference is None and len(expected) != len(seen):
                    difference = f"{len(seen)} lines, release 3.0 printed {len(expected)}"
            if difference:
                print(f"bench-base-compare: {name}: FAIL, {difference}")
                failed += 1
            else:
                figures += found
                print(f"bench-base-compare: {name}: same {len(expected)} lines"
                      + (f", delay_max_samples {found[0]}" if found else ""))
    total = len(args.runs) * len(args.periods)
    if failed:
        print(f"bench-base-compare: FAIL, {failed} of {total} logs differ from release 3.0's")
        return 1
    print(f"bench-base-compare: PASS, {total} logs equal to release 3.0's but for delay_max_samples"
          f" ({', '.join(map(str, figures))})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("extract")
    command.add_argument("commit")
    command.add_argument("target")
    command = commands.add_parser("list")
    command.add_argument("commit")
    command.add_argument("kind", choices=["rtl", "bench"])
    for name in ("write", "compare"):
        command = commands.add_parser(name)
        command.add_argument("--build", required=True)
        command.add_argument("--periods", nargs="+", required=True)
        command.add_argument("--runs", nargs="+", required=True)
        if name == "write":
            command.add_argument("--commit", required=True)
            command.add_argument("--out", required=True)
        else:
            command.add_argument("--reference", required=True)
            command.add_argument("--figure-run", default="delays")
            command.add_argument("--figure-value", type=int)
    args = parser.parse_args()

    if args.command == "extract":
        extract(args.commit, args.target)
        return 0
    if args.command == "list":
        print(" ".join(file_list(args.commit, args.kind)))
        return 0
    if args.command == "write":
        return write(args)
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
