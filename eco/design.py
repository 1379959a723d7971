#!/usr/bin/env python3
"""Write the design description of a patched copy, its paths taken from the project's root."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(os.path.join(args.copy, "design.json")) as file:
        design = json.load(file)

    # files that the copy holds are read from it, the rest (macros, the specification) from the root
    def place(path):
        inside = os.path.join(args.copy, path)
        return inside if os.path.exists(inside) else path

    design["files"] = [place(path) for path in design["files"]]
    design["inc"] = [place(path) for path in design["inc"] or []]
    bench = design["bench"]
    bench["files"] = [place(path) for path in bench["files"]]
    bench["inc"] = [place(path) for path in bench["inc"] or []]
    bench["data"] = [place(path) for path in bench["data"] or []]

    # the bench reads the copy's vectors, which its own generator wrote
    cases = place("tests/cases")
    if cases != "tests/cases":
        bench["plusargs"] = [f"{entry} +cases={cases}".strip() for entry in bench["plusargs"] or [""]]
    if design.get("model"):
        design["model"] = place(design["model"])

    with open(args.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
