import argparse
import csv
import sys
from pathlib import Path

from stage_paths import commit, list_table

CLUSTER = 8
BINS = [(1, 8), (9, 16), (17, 32), (33, 64), (65, 512), (513, None)]


def leaves_needed(loads):
    return -(-loads // CLUSTER) if loads > CLUSTER else 0


def totals(rows):
    buffers = sum(row["buffers"] for row in rows)
    fanout = sum(row["fanout_buffers"] for row in rows)
    extra_leaves = sum(row["leaf_nets"] - leaves_needed(row["loads"]) for row in rows)
    return buffers, fanout, extra_leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", type=Path)
    parser.add_argument("--database", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if not args.table.exists():
        sys.exit(f"tree-split: FAIL, {args.table} is missing")
    with args.table.open() as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    for row in rows:
        for key in row:
            if key not in ("root", "kind"):
                row[key] = int(row[key])
    if not rows:
        sys.exit(f"tree-split: FAIL, {args.table} has no branch")

    buffers, fanout, extra_leaves = totals(rows)
    single = sum(row["single_load_buffers"] for row in rows)
    leaves = sum(row["leaf_nets"] for row in rows)
    leaf_sinks = sum(row["leaf_sinks"] for row in rows)
    kinds = {}
    for row in rows:
        kinds[row["kind"]] = kinds.get(row["kind"], 0) + 1
    summary = [
        ["branch roots", len(rows)],
        ["of them unit gates", kinds.get("unit gate", 0)],
        ["of them local gates", kinds.get("local gate", 0)],
        ["of them capture inverters", kinds.get("inverter", 0)],
        ["registers, latches and SRAMs on the tree", sum(row["registers"] for row in rows)],
        ["loads of the branches (sinks, gates, inverters)", sum(row["loads"] for row in rows)],
        ["leaf nets", leaves],
        ["loads per leaf net", f"{leaf_sinks / leaves:.2f}" if leaves else "-"],
        ["tree buffers", buffers],
        ["fanout buffers (what the limit of eight needs)", fanout],
        ["balancing buffers (the rest)", buffers - fanout],
        ["of them leaf buffers over the fanout need", extra_leaves],
        ["buffers that drive a single load", single],
    ]

    bin_rows = []
    for low, high in BINS:
        members = [row for row in rows if row["loads"] >= low and (high is None or row["loads"] <= high)]
        if not members:
            continue
        count, need, extra = totals(members)
        bin_rows.append([
            f"{low} to {high}" if high else f"{low} and more", len(members), sum(row["loads"] for row in members),
            count, need, count - need, sum(row["single_load_buffers"] for row in members),
            sum(row["leaf_nets"] for row in members),
            f"{min(row['shallowest'] for row in members)} to {max(row['deepest'] for row in members)}",
        ])

    text = [
        f".. Made by {args.command} at commit {commit()}, from {args.database}.",
        "",
        "Buffers of the core clock tree under CLK_OUT, each counted in the branch of the nearest gate, "
        "capture inverter or mux above it.",
        "",
        list_table(["figure", "count"], summary),
        "Branches by their number of loads.",
        "",
        list_table(["loads", "branches", "loads in all", "buffers", "fanout buffers", "balancing buffers",
                    "single-load buffers", "leaf nets", "buffer levels to a load"], bin_rows),
    ]
    args.out.write_text("\n".join(text))
    print(f"tree-split: {buffers} tree buffers, {fanout} for fanout, {buffers - fanout} for balancing, "
          f"{len(rows)} branches, {leaves} leaf nets; tables in {args.out}")


if __name__ == "__main__":
    main()
