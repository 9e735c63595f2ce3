"""Writes the design description of the patched copy: the project's design.json with every file, include folder and
data folder of the design and its bench, and the model, taken from the copy's folder, so that sign-off and the simulator, which run
from the project's root, read the patched sources and the regenerated cases."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the project's design.json")
    parser.add_argument("copy", help="the patched copy's folder, relative to the project's root")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    prefix = arguments.copy.rstrip("/") + "/"

    def moved(paths):
        return [prefix + path for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    for key in ("files", "inc", "data"):
        if key not in design["bench"]:
            sys.exit(f"design.json: the bench has no {key}")
        design["bench"][key] = moved(design["bench"][key])
    # the specification stays the project's, which describes the change; the model is the patched one
    if design.get("model"):
        design["model"] = prefix + design["model"]
    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
