#!/usr/bin/env python3
"""Design description of an ECO: design.json with its RTL, bench and model
taken from the patched copies."""
import argparse
import json
import os


def moved(path, source):
    copy = os.path.join(source, path)
    if not os.path.exists(copy):
        raise SystemExit(f"eco_design: {copy} is missing")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, args.source) for path in design["files"]]
    design["bench"]["files"] = [moved(path, args.source) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], args.source)

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
