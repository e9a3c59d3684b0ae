#!/usr/bin/env python3
"""Writes a speed grade's or a product's design description from design.json.

The grade's description is design.json with the first clock's period and
target set to the grade's core period, so that the two never differ in
anything else. With --deep it is the deep-buffer derivative's: the 512-word
SRAM wrapper and macro are replaced by the 1024-word ones, and the define
CARAMEL_DEEP selects the depth in the RTL. With --check, the file named by
--out must already hold exactly what would be written.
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
    parser.add_argument("--deep", action="store_true", help="the deep-buffer derivative")
    args = parser.parse_args()

    design = json.load(open(args.design))
    clocks = design.get("clocks") or []
    if not clocks or clocks[0].get("port") != "adc_dco_p":
        sys.exit(f"grade-design: FAIL, the first clock of {args.design} is not adc_dco_p")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    if args.deep:
        for key, old, new in (("files", "rtl/sram_512x16.sv", "rtl/sram_1024x16.sv"),
                              ("macros", "RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_1024x16_c2_bm_bist")):
            if design[key].count(old) != 1:
                sys.exit(f"grade-design: FAIL, {args.design} lists {old} under {key} {design[key].count(old)} times")
            design[key] = [new if entry == old else entry for entry in design[key]]
        if design.get("defines"):
            sys.exit(f"grade-design: FAIL, {args.design} already has defines")
        design["defines"] = {"CARAMEL_DEEP": "1"}
    product = "the deep-buffer derivative of " if args.deep else ""
    text = json.dumps(design, indent=2) + "\n"

    if args.check:
        try:
            present = open(args.out).read()
        except OSError as error:
            sys.exit(f"grade-design: FAIL, {error}")
        if present != text:
            sys.exit(f"grade-design: FAIL, {args.out} differs from {product}{args.design} with the first clock at "
                     f"{args.period} ns; run make grade-design")
        print(f"grade-design: PASS, {args.out} is {product}{args.design} with the first clock at {args.period} ns")
    else:
        with open(args.out, "w") as out:
            out.write(text)


if __name__ == "__main__":
    main()
