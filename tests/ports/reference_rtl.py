#!/usr/bin/env python3
"""Write the RTL of a reference commit with every module renamed, for a two-chip bench."""
import argparse
import json
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--commit", required=True)
parser.add_argument("--prefix", default="ref_")
parser.add_argument("--keep", nargs="*", default=["lvds_rx"])
parser.add_argument("--skip", nargs="*", default=[], help="files renamed but not written, such as the chip top")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.loads(subprocess.run(["git", "show", f"{args.commit}:design.json"],
                                   check=True, capture_output=True, text=True).stdout)
sources = {}
for path in design["files"]:
    text = subprocess.run(["git", "show", f"{args.commit}:{path}"],
                          check=True, capture_output=True, text=True).stdout
    sources[path] = text

names = set()
packages = set()
for text in sources.values():
    names.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    packages.update(re.findall(r"^\s*package\s+(\w+)", text, re.M))
names -= set(args.keep)
packages -= set(args.keep)
if not names:
    sys.exit("reference_rtl: no modules found")

declaration = re.compile(r"^(\s*module\s+)(" + "|".join(sorted(names)) + r")\b", re.M)
instance = re.compile(r"^(\s*)(" + "|".join(sorted(names)) + r")(\s+(?:#|u_))", re.M)
# The reference keeps its own packages under new names, because the present
# package holds sizes that the design description's defines change.
package_declaration = re.compile(r"^(\s*package\s+)(" + "|".join(sorted(packages)) + r")\b", re.M)
package_use = re.compile(r"\b(" + "|".join(sorted(packages)) + r")::")

renamed = 0
with open(args.out, "w") as out:
    for path, text in sources.items():
        if any(re.search(rf"^\s*(module|package)\s+{keep}\b", text, re.M) for keep in args.keep):
            continue
        if path in args.skip:
            continue
        text, count_module = declaration.subn(lambda m: m.group(1) + args.prefix + m.group(2), text)
        text, count_instance = instance.subn(lambda m: m.group(1) + args.prefix + m.group(2) + m.group(3), text)
        renamed += count_module + count_instance
        if packages:
            text, count_package = package_declaration.subn(lambda m: m.group(1) + args.prefix + m.group(2), text)
            text, count_use = package_use.subn(lambda m: args.prefix + m.group(1) + "::", text)
            renamed += count_package + count_use
        out.write(f"// {path} at {args.commit}\n{text}\n")

print(f"reference_rtl: {len(names)} modules, {len(packages)} packages, {renamed} names changed, from {args.commit}")
