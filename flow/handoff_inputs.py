#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(path, layout, digest, remedy):
    """A run's report.json, if that run read the layout with this digest."""
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing; {remedy}")
    with open(path) as handle:
        report = json.load(handle)
    seen = report.get("inputs", {}).get(layout)
    if seen is None:
        raise ValueError(f"{path} records no {layout}; {remedy}")
    if seen != digest:
        raise ValueError(f"{path} is of another {layout} than the present one; {remedy}")
    return report


def main():
    parser = argparse.ArgumentParser(
        description="Check that sign-off and the power runs read the present layout, and list the sources.")
    parser.add_argument("--config", required=True, help="sign-off configuration of the layout")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF, as sign-off names it")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--signoff", required=True, help="report.json of the full sign-off run")
    parser.add_argument("--spef", nargs="+", required=True, help="sign-off's SPEF files")
    parser.add_argument("--power", nargs="+", required=True, help="folders of the power runs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    try:
        for path in (args.layout, args.gds):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise ValueError(f"{path} is missing or empty; run make finish gds")
        if os.path.getmtime(args.gds) < os.path.getmtime(args.layout):
            raise ValueError(f"{args.gds} is older than {args.layout}; run make gds")
        digest = sha256(args.layout)
        lines.append(f"configuration: {args.config}")
        lines.append(f"final layout: {args.layout}, sha256 {digest}")

        signoff = read_report(args.signoff, args.layout, digest, "run make signoff-run on the present layout")
        lines.append(f"sign-off: {args.signoff}, verdict {signoff.get('verdict')}, on that layout")
        gds_digest = sha256(args.gds)
        judged = signoff.get("inputs", {}).get(args.gds)
        if judged == gds_digest:
            lines.append(f"GDS: {args.gds}, sha256 {gds_digest}, the file that sign-off judged")
        else:
            lines.append(f"GDS: {args.gds}, sha256 {gds_digest}, written again since sign-off judged "
                         f"the file with sha256 {judged}")
        for path in args.spef:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise ValueError(f"sign-off's SPEF {path} is missing or empty; run make signoff-run")
            lines.append(f"parasitics: {path}, from sign-off's extraction")

        for folder in args.power:
            report = read_report(os.path.join(folder, "report.json"), args.layout, digest,
                                 "run make power-ratio on the present layout")
            if "power_mw" not in report.get("figures", {}):
                raise ValueError(f"{folder}/report.json has no power figure; run make power-ratio")
            lines.append(f"power: {folder}, power check {report['checks']['power']['status']}, on that layout")
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"handoff inputs: FAIL, {error}")
        return 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(f"handoff inputs: {line}" for line in lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
