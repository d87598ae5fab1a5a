#!/usr/bin/env python3
import json
import sys

source, folder, *runs = sys.argv[1:]
design = json.load(open(source))


def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{folder}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
design["bench"]["plusargs"] += [run for run in runs if run not in design["bench"]["plusargs"]]
json.dump(design, sys.stdout, indent=2)
print()
