#!/usr/bin/env python3
"""Writes a speed grade's design description from design.json.

The grade's description is design.json with the first clock's period and
target set to the grade's core period, so that the two never differ in
anything else. With --check, the file named by --out must already hold
exactly what would be written.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--period", type=float, required=True, help="core period in ns")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    design = json.load(open(args.design))
    clocks = design.get("clocks") or []
    if not clocks or clocks[0].get("port") != "adc_dco_p":
        sys.exit(f"grade-design: FAIL, the first clock of {args.design} is not adc_dco_p")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    text = json.dumps(design, indent=2) + "\n"

    if args.check:
        try:
            present = open(args.out).read()
        except OSError as error:
            sys.exit(f"grade-design: FAIL, {error}")
        if present != text:
            sys.exit(f"grade-design: FAIL, {args.out} differs from {args.design} with the first clock at "
                     f"{args.period} ns; run make grade-design")
        print(f"grade-design: PASS, {args.out} is {args.design} with the first clock at {args.period} ns")
    else:
        with open(args.out, "w") as out:
            out.write(text)


if __name__ == "__main__":
    main()
