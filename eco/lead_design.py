# ===========================================================================
# lead_design.py : design description of a patched tree
# ===========================================================================

"""Write a patched tree's design.json with every path led into the tree.

The sign-off reads its design description from the project's root, so the
copy names each source, include folder, bench file and the model by its
place in the tree.
"""

import json
import sys


def main():
    source, tree, target = sys.argv[1:4]
    design = json.load(open(source))

    def lead(path):
        return tree + "/" + path

    design["files"] = [lead(path) for path in design["files"]]
    design["inc"] = [lead(path) for path in design["inc"]]
    design["bench"]["files"] = [lead(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [lead(path) for path in design["bench"]["inc"]]
    design["model"] = lead(design["model"])
    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)


if __name__ == "__main__":
    main()
