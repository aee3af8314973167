# -----------------------------------------------------------------------------
# design_files.py : RTL file list of a design description
# -----------------------------------------------------------------------------
import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
print(" ".join(design["files"]))
