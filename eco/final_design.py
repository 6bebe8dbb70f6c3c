#!/usr/bin/env python3
# ----------------------------------------------------------------------
# final_design.py
# Design description of the final revision's patched copies
# ----------------------------------------------------------------------

import json
import sys

source, copy_dir = sys.argv[1], sys.argv[2]

with open(source) as stream:
    design = json.load(stream)


def copied(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{copy_dir}/{path}"
    return path


design["files"] = [copied(path) for path in design["files"]]
design["bench"]["files"] = [copied(path) for path in design["bench"]["files"]]
design["model"] = copied(design["model"])

json.dump(design, sys.stdout, indent=2)
print()
