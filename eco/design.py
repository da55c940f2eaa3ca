#!/usr/bin/env python3
"""Write the sign-off design file of a patched copy of the sources."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the repository's design.json")
    parser.add_argument("--source", required=True, help="folder of the patched copy, from the repository's root")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    def moved(path):
        return f"{args.source}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # The bench reads its case files from tests/cases unless told otherwise.
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]

    with open(args.output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
