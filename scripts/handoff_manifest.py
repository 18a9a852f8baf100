#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

# What each file is and what made it, by level. {design} is the level's design name. The stage is
# a flow stage with its log in the source folder, or a script of the hand-off.
VIEWS = {
    "top": [
        ("{design}.gds", "GDS of the routed top, with the lanes' own GDS merged", "gds", "logs/gds.log"),
        ("{design}.lef", "abstract of the routed top", "11_handoff", "logs/11_handoff.log"),
        ("{design}_ss.lib", "timing view at SS, one corner loaded", "11_views_ss", "logs/11_views_ss.log"),
        ("{design}_tt.lib", "timing view at TT, one corner loaded", "11_views_tt", "logs/11_views_tt.log"),
        ("{design}_ff.lib", "timing view at FF, one corner loaded", "11_views_ff", "logs/11_views_ff.log"),
        ("{design}.v", "routed netlist", "10_final", "logs/10_final.log"),
        ("{design}_ss.spef", "parasitics of the routed top at SS", "10_final", "logs/10_final.log"),
        ("{design}_tt.spef", "parasitics of the routed top at TT", "10_final", "logs/10_final.log"),
        ("{design}_ff.spef", "parasitics of the routed top at FF", "10_final", "logs/10_final.log"),
        ("{design}_routed_func.sdc", "functional constraints as written for the routed netlist", "11_handoff",
         "logs/11_handoff.log"),
        ("{design}_pin_order.csv", "south edge pin order of the routed top, by byte lane and beat",
         "scripts/pin_table.py", ""),
    ],
    "lane": [
        ("{design}.gds", "GDS of the routed lane, pins on drawn metal", "gds", "logs/gds.log"),
        ("{design}.lef", "abstract of the routed lane", "12_handoff", "logs/12_handoff.log"),
        ("{design}_ss.lib", "timing view at SS, one corner loaded", "12_views_ss", "logs/12_views_ss.log"),
        ("{design}_tt.lib", "timing view at TT, one corner loaded", "12_views_tt", "logs/12_views_tt.log"),
        ("{design}_ff.lib", "timing view at FF, one corner loaded", "12_views_ff", "logs/12_views_ff.log"),
        ("{design}.v", "routed netlist", "11_final", "logs/11_final.log"),
        ("{design}_ss.spef", "parasitics of the routed lane at SS", "11_final", "logs/11_final.log"),
        ("{design}_tt.spef", "parasitics of the routed lane at TT", "11_final", "logs/11_final.log"),
        ("{design}_ff.spef", "parasitics of the routed lane at FF", "11_final", "logs/11_final.log"),
        ("{design}_routed_func.sdc", "functional constraints as written for the routed netlist", "12_handoff",
         "logs/12_handoff.log"),
        ("{design}_pin_order.csv", "south edge pin order of the routed lane", "scripts/pin_table.py", ""),
    ],
}

# constraints of each mode at each corner, with the mean clock arrival of that corner
MODES = {"func": "functional", "shift": "scan shift"}
for level in VIEWS:
    VIEWS[level] += [(f"{{design}}_{mode}_{corner}.sdc",
                      f"{MODES[mode]} constraints at {corner.upper()}, project files copied in, clock arrival as a number",
                      "scripts/handoff_sdc.py", "")
                     for mode in MODES for corner in ("ss", "tt", "ff")]
VIEWS["lane"] += [(f"{{design}}_budgets_{mode}_{corner}.sdc",
                   f"port budgets on the lane pins, for a top, {MODES[mode]} at {corner.upper()}, "
                   "the top's clock arrival as a number", "scripts/lane_budget_sdc.py", "")
                  for mode in MODES for corner in ("ss", "tt", "ff")]


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off folder.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("LEVEL", "DESIGN", "SOURCE"),
                        help="a level, its design name and the folder its views were taken from")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()
    lines = [f"Hand-off views, assembled by make handoff at commit {commit or 'unknown'}"
             + (" with changes in the working tree" if changed else ""),
             "Sizes are in bytes and checksums are SHA-256.", ""]
    problems = 0

    for level, design, source in args.level:
        lines += [f"{level}/ ({design}, views from {source})", ""]
        listed = set()
        for pattern, what, stage, log in VIEWS[level]:
            name = pattern.format(design=design)
            path = args.folder / level / name
            listed.add(name)
            if not path.is_file():
                print(f"manifest: {path} is missing")
                problems += 1
                continue
            made_by = f"stage {stage}, {source}/{log}" if log else stage
            # A stage's log names the file it wrote, which ties the copy to that run.
            if log:
                log_path = Path(source) / log
                base = name.replace("_routed_func.sdc", ".sdc")
                if level == "lane" and name == f"{design}.lef":
                    base = f"{design}_routed.lef"
                if not log_path.is_file() or f"/{base}" not in log_path.read_text(errors="replace"):
                    made_by += " (the log does not name it)"
            lines += [f"  {name}", f"    {what}", f"    {path.stat().st_size} bytes, sha256 {checksum(path)}",
                      f"    made by {made_by}"]
        strays = sorted(path.name for path in (args.folder / level).iterdir() if path.name not in listed)
        for stray in strays:
            print(f"manifest: {level}/{stray} is not listed")
            problems += 1
        lines.append("")

    if problems:
        sys.exit(f"manifest: {problems} problems, no manifest written")
    args.out.write_text("\n".join(lines))
    print(f"manifest: wrote {args.out}")


if __name__ == "__main__":
    main()
