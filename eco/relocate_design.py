# -----------------------------------------------------------------------------
# relocate_design.py : design description on the patched source copy
# -----------------------------------------------------------------------------
import json
import os
import sys


def relocate(value, root):
    if isinstance(value, dict):
        return {key: relocate(item, root) for key, item in value.items()}
    if isinstance(value, list):
        return [relocate(item, root) for item in value]

    # Only paths that the copy holds move, the rest stay in the checkout
    if isinstance(value, str) and "/" in value and os.path.exists(os.path.join(root, value)):
        return os.path.join(root, value)
    return value


source, root, target = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)
with open(target, "w") as handle:
    json.dump(relocate(design, root), handle, indent=2)
    handle.write("\n")
