#!/usr/bin/env python3
# Engine top pin order

import argparse
import sys

BYTE_LANES = 4
BEATS = 16
TAG_BEATS = 8
LANE_CHAINS = 48
SCAN_CHAINS = 84


def bits(name, width):
    return [f"{name}[{i}]" for i in range(width)]


def byte_lane_group(lane):
    pins = []
    for beat in range(BEATS):
        byte = beat * BYTE_LANES + lane
        for i in range(8):
            pins.append(f"req_data[{8 * byte + i}]")
            pins.append(f"rsp_data[{8 * byte + i}]")
    return pins


def tag_group():
    pins = []
    for beat in range(TAG_BEATS):
        for i in range(8):
            pins.append(f"req_tag[{8 * beat + i}]")
            pins.append(f"rsp_tag[{8 * beat + i}]")
    return pins


def control_group():
    return (["req_valid"] + bits("req_opcode", 3) + bits("req_id", 6)
            + bits("req_domain", 3) + bits("req_addr", 46) + ["req_credit"]
            + ["rsp_valid"] + bits("rsp_id", 6) + bits("rsp_status", 2)
            + ["meta_valid"] + bits("meta_id", 6) + bits("meta_addr", 46)
            + ["meta_credit"])


def scan_pair(chain):
    return [f"scan_in[{chain}]", f"scan_out[{chain}]"]


def south_groups():
    groups = []
    for lane in range(BYTE_LANES):
        groups.append((f"byte lane {lane}",
                       f"bytes {lane}, {lane + 4} ... {lane + 60} of req_data and rsp_data",
                       byte_lane_group(lane)))
    groups.append(("tag", "bytes 0 to 7 of req_tag and rsp_tag", tag_group()))
    groups.append(("control", "request fields, credits, response status, metadata fetch",
                   control_group()))
    return groups


def west_groups():
    top_chains = []
    for chain in reversed(range(LANE_CHAINS, SCAN_CHAINS)):
        top_chains += scan_pair(chain)
    lane_chains = []
    for chain in range(LANE_CHAINS):
        lane_chains += scan_pair(chain)
    return [("top scan", f"chains {SCAN_CHAINS - 1} down to {LANE_CHAINS}", top_chains),
            ("clock and reset", "", ["rst_n", "clk", "scan_en"]),
            ("lane scan", "chains 0 to 47", lane_chains)]


def order():
    rows = []
    for name, _, pins in south_groups():
        rows += [("south", name, pin) for pin in pins]
    for name, _, pins in west_groups():
        rows += [("west", name, pin) for pin in pins]
    rows.append(("north", "error", "irq_error"))
    return rows


def check(rows):
    names = [pin for _, _, pin in rows]
    if len(names) != len(set(names)):
        sys.exit("pin_order: a pin is listed twice")
    request = 1 + 3 + 6 + 3 + 46 + 512 + 64
    response = 1 + 6 + 2 + 512 + 64
    metadata = 1 + 6 + 46
    credits = 2
    expected = request + response + metadata + credits + 2 * SCAN_CHAINS + 3 + 1
    if len(names) != expected:
        sys.exit(f"pin_order: {len(names)} pins listed, {expected} expected")


def table():
    header = ("group", "contents", "pins")
    rows = [(name, contents, str(len(pins))) for name, contents, pins in south_groups()]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(3)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the engine's pin order, edge by edge.")
    parser.add_argument("--list", help="file for the ordered list (edge, group, pin)")
    parser.add_argument("--table", action="store_true", help="print the south group table")
    args = parser.parse_args()

    rows = order()
    check(rows)

    if args.list:
        with open(args.list, "w") as out:
            out.write("# edge group pin, by rising coordinate along each edge\n")
            for edge, group, pin in rows:
                out.write(f"{edge} {group.replace(' ', '_')} {pin}\n")
        for edge in ("south", "west", "north"):
            count = sum(1 for row in rows if row[0] == edge)
            print(f"pin_order: {edge} {count} pins", file=sys.stderr)
        print(f"pin_order: wrote {args.list}", file=sys.stderr)
    if args.table:
        print(table())


if __name__ == "__main__":
    main()
