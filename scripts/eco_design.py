#!/usr/bin/env python3
# Design description of a patched copy
"""Writes design.json for the patched sources: every file under rtl/ or tb/ is taken from the copy."""
import json
import sys


def moved(path, copy):
    if path.startswith("rtl/") or path.startswith("tb/"):
        return f"{copy}/{path}"
    return path


def main():
    source, copy, out = sys.argv[1:4]
    with open(source) as handle:
        design = json.load(handle)

    # Point sources, bench and model at the copy
    design["files"] = [moved(path, copy) for path in design["files"]]
    design["bench"]["files"] = [moved(path, copy) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], copy)
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco: wrote {out} for the sources in {copy}")


if __name__ == "__main__":
    main()
