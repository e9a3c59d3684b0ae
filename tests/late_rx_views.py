#!/usr/bin/env python3

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "views"))
import gen_lvds_rx_views as views


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--late", type=float, required=True, help="ns added to the data offset of every corner")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    for corner in views.CORNERS.values():
        corner["data_offset"] += args.late
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / f"{views.MACRO}.lef").write_text(views.lef())
    for role in views.CORNERS:
        (args.out / f"{views.MACRO}_{role}.lib").write_text(views.liberty(role, swap=True))


if __name__ == "__main__":
    main()
