#!/usr/bin/env python3
"""Write the design file of a patched copy: every listed source moves under the copy's folder."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="folder that holds the patched design file, rtl/, tb/ and model/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(os.path.join(args.copy, "design.json")) as handle:
        design = json.load(handle)

    # Point a path into the copy, which must hold it
    def moved(path):
        new = os.path.join(args.copy, path)
        if not os.path.isfile(new):
            sys.exit(f"eco_design: {new} is missing; apply the patch first")
        return new

    copied = ("rtl/", "tb/", "model/")
    design["files"] = [moved(path) if path.startswith(copied) else path for path in design["files"]]
    design["bench"]["files"] = [moved(path) if path.startswith(copied) else path
                                for path in design["bench"]["files"]]
    if design.get("model", "").startswith(copied):
        design["model"] = moved(design["model"])
    for macro in design.get("macros", []):
        if macro.get("model", "").startswith(copied):
            macro["model"] = moved(macro["model"])

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: wrote {args.out} with {len(design['files'])} sources and "
          f"{len(design['bench']['files'])} bench files from {args.copy}")


if __name__ == "__main__":
    main()
