#!/usr/bin/env python3
# ============================================================================
# eco_design.py  Design description naming the patched source copy
# ============================================================================

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True)
parser.add_argument("--copy", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--plusarg", action="append", default=[], help="a bench run that the patch adds")
args = parser.parse_args()


def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{args.copy}/{path}"
    return path


with open(args.source) as file:
    design = json.load(file)

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["plusargs"] += [plusarg for plusarg in args.plusarg if plusarg not in design["bench"]["plusargs"]]

with open(args.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
