#!/usr/bin/env python3

import argparse
import json
import sys

LIMIT_PCT = 15.0


def cell_power(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    needed = ["power_mw", "macro_power_mw", "pad_power_mw"]
    missing = [name for name in needed if name not in figures]
    if missing:
        raise ValueError(f"{path}: no figure {', '.join(missing)}")
    power = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    if power <= 0.0:
        raise ValueError(f"{path}: standard-cell power {power:.4f} mW is not positive")
    return power, figures.get("workload_ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--idle", required=True, help="report.json of the idle run")
    parser.add_argument("--load", required=True, help="report.json of the workload run")
    args = parser.parse_args()

    try:
        idle, idle_ns = cell_power(args.idle)
        load, load_ns = cell_power(args.load)
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"power-ratio: FAIL, {error}")
        return 1

    ratio = 100.0 * idle / load
    print(f"idle standard-cell power {idle:.3f} mW over {idle_ns} ns")
    print(f"full-load standard-cell power {load:.3f} mW over {load_ns} ns")
    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    print(f"power-ratio: {verdict}, idle is {ratio:.1f}% of full load (limit {LIMIT_PCT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
