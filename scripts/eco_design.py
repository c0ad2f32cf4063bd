#!/usr/bin/env python3
"""Point a copied design description at the patched copy of the sources beside it."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="the copied design description, rewritten in place")
    parser.add_argument("--source-dir", required=True, help="the folder that holds the patched rtl/ and tb/")
    parser.add_argument("--level-top", required=True, help="the derivative's top as the frozen description names it")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    level_top_copy = f"{args.source_dir}/rtl/{args.level_top.rsplit('/', 1)[-1]}"

    def moved(path):
        if path == args.level_top:
            return level_top_copy
        if path in ("rtl", "tb") or path.startswith(("rtl/", "tb/")):
            return f"{args.source_dir}/{path}"
        sys.exit(f"eco_design: {path} in {args.design} is neither in rtl/ nor in tb/")

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["model"] = moved(design["model"])

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
