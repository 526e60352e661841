#!/usr/bin/env python3
"""Design description of the patched copy, with its paths from the project's root"""

import json
import sys

if len(sys.argv) != 4:
    raise SystemExit("usage: design.py PATCHED_DESIGN_JSON COPY_FOLDER OUT")
source, copy, out = sys.argv[1:]
with open(source) as handle:
    design = json.load(handle)


# Point the sources, the bench and the model into the copy
def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"design: {len(design['files'])} files, {len(design['bench']['plusargs'])} bench runs, written to {out}")
