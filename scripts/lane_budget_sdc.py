#!/usr/bin/env python3
# Lane port budgets as top constraints

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

ARRIVAL = re.compile(r"^arrival: (\S+) (\S+) (\S+) mean clock arrival at the registers (-?[0-9.]+) ps$", re.MULTILINE)


def lef_ports(path, macro):
    ports = {}
    name = None
    inside = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["END"] and words[1:2] == [macro]:
            break
        elif inside and words[:1] == ["PIN"]:
            name = words[1]
        elif inside and name and words[:1] == ["DIRECTION"]:
            ports[name] = words[1].lower()
        elif inside and name and words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
            ports.pop(name, None)
            name = None
    return ports


def mode_sdc(config, mode):
    for entry in config.get("mode", []):
        if entry["name"] == mode:
            return "\n".join(Path(sdc).read_text() for sdc in entry["sdc"])
    sys.exit(f"lane_budget_sdc: mode {mode} is not in the configuration")


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def mean_arrival(path, mode):
    found = ARRIVAL.findall(Path(path).read_text()) if Path(path).is_file() else []
    if len(found) != 1:
        sys.exit(f"lane_budget_sdc: {path} gives {len(found)} mean clock arrivals, not one")
    design, corner, measured_mode, arrival = found[0]
    if measured_mode != mode:
        sys.exit(f"lane_budget_sdc: {path} was measured in {measured_mode} mode, not {mode}")
    if float(arrival) <= 0:
        sys.exit(f"lane_budget_sdc: {path} gives no clock tree ({arrival} ps)")
    return design, corner, float(arrival)


def main():
    parser = argparse.ArgumentParser(description="Write a lane's port budgets as constraints on its pins in a top.")
    parser.add_argument("config", help="sign-off configuration of the lane, with [[timing.port]] budgets")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--lef", required=True, help="the lane's abstract, for its ports")
    parser.add_argument("--design", required=True)
    parser.add_argument("--arrival", required=True, help="log of scripts/handoff_arrival.tcl on the top, of this mode")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = tomllib.loads(Path(args.config).read_text())
    top, corner, arrival = mean_arrival(args.arrival, args.mode)
    ports = lef_ports(args.lef, args.design)
    if not ports:
        sys.exit(f"lane_budget_sdc: no ports of {args.design} in {args.lef}")

    # Take the clock, its source port and both uncertainties from the lane's own constraints.
    sdc = mode_sdc(config, args.mode)
    clock = re.search(r"create_clock\s+-name\s+(\S+).*\[get_ports\s+\{?([^\]\}]+)\}?\]", sdc)
    uncertainty = re.search(r"set_clock_uncertainty\s+-setup\s+([0-9.]+)", sdc)
    hold_uncertainty = re.search(r"set_clock_uncertainty\s+-hold\s+([0-9.]+)", sdc)
    if not clock or not uncertainty or not hold_uncertainty:
        sys.exit(f"lane_budget_sdc: no clock or uncertainty in the {args.mode} constraints")
    clock_name, clock_ports = clock.group(1), clock.group(2).split()

    # Match the budgets of this mode to the ports, the first entry that names a port binding it.
    # The configuration gives ns and the constraints take ps.
    groups = []
    budgeted = {}
    for entry in config.get("timing", {}).get("port", []):
        if "modes" in entry and args.mode not in entry["modes"]:
            continue
        patterns = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        for kind, direction in (("input_ns", "input"), ("output_ns", "output")):
            if kind not in entry:
                continue
            matched = [port for port in ports if ports[port] == direction and port not in budgeted
                       and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]
            if not matched:
                sys.exit(f"lane_budget_sdc: {' '.join(patterns)} names no {direction} of {args.design}")
            for port in matched:
                budgeted[port] = kind
            low, high = (value * 1000.0 for value in entry[kind])
            if (direction == "input" and low < 0) or (direction == "output" and low > 0):
                sign = "0 or more" if direction == "input" else "0 or less"
                sys.exit(f"lane_budget_sdc: {' '.join(patterns)} has a hold budget of {number(low)} ps for its {direction}s, "
                         f"which must be {sign}")
            used = [pattern for pattern in patterns if any(fnmatch.fnmatchcase(port, pattern) for port in matched)]
            groups.append((used, direction, low, high, len(matched)))

    missing = sorted(port for port in ports if port not in budgeted and port not in clock_ports)
    if missing:
        sys.exit(f"lane_budget_sdc: {len(missing)} ports of {args.design} have no budget in {args.mode}: "
                 + " ".join(missing[:8]))

    # An input launched at the mean arrives that much later, and an output captured at the mean is
    # required that much later, so the mean is added to input delays and taken off output delays.
    mean = f"{arrival:.1f}"
    lines = [
        f"# {args.design} port budgets for a top, {args.mode} mode at {corner.upper()}",
        f"# Generated by scripts/lane_budget_sdc.py from {args.config} (make handoff). Do not edit.",
        f"# The delays count from the mean clock arrival at the registers of {top} at {corner.upper()}, {mean} ps,",
        "# which scripts/handoff_arrival.tcl measured on the routed netlist and its parasitics. It is added",
        "# to each input delay and taken off each output delay.",
        "",
        f"# Read this after the top's {args.mode} constraints of the same corner, with propagated clocks.",
        "# Each budget is the time in ps that the top may use on its side of a lane pin, and it holds",
        "# on every instance of the lane. On the early side the top keeps a lane input until its hold",
        "# budget after the mean, and a lane output stays unchanged until minus its hold budget after it.",
        f"set period [get_property [get_clocks {clock_name}] period]",
        f'set lane_instances [get_cells -hierarchical -filter "ref_name == {args.design}" *]',
        "if {![llength $lane_instances]} {",
        f'    error "lane budgets: the design holds no instance of {args.design}"',
        "}",
        "",
        "proc lane_pins {direction patterns} {",
        "    set pins {}",
        "    foreach instance $::lane_instances {",
        "        foreach pattern $patterns {",
        '            lappend pins {*}[get_pins -filter "direction == $direction" [get_full_name $instance]/$pattern]',
        "        }",
        "    }",
        "    return $pins",
        "}",
        "",
        f"# The lane charges its own setup and hold uncertainty ({number(float(uncertainty.group(1)))} and "
        f"{number(float(hold_uncertainty.group(1)))} ps) on every input path,",
        "# so the top's checks at a lane input get them back. At a lane output the top's registers charge",
        "# their own.",
        f"set lane_uncertainty {number(float(uncertainty.group(1)))}",
        f"set lane_hold_uncertainty {number(float(hold_uncertainty.group(1)))}",
    ]
    for patterns, direction, low, high, count in groups:
        names = " ".join(patterns)
        plural = "" if count == 1 else "s"
        lines += ["", f"# {names}, {count} lane {direction}{plural}: budget {number(high)} ps, hold budget {number(low)} ps",
                  f"set pins [lane_pins {direction} {{{names}}}]"]
        if direction == "input":
            late = f"$period - {number(high)} - $lane_uncertainty - {mean}"
            early = f"$lane_hold_uncertainty - {number(low)} - {mean}"
        else:
            late = f"$period - {number(high)} + {mean}"
            early = f"{number(-low)} + {mean}"
        command = "set_output_delay" if direction == "input" else "set_input_delay"
        lines += [f"{command} -clock {clock_name} -max [expr {{{late}}}] $pins",
                  f"{command} -clock {clock_name} -min [expr {{{early}}}] $pins"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"handoff: wrote {args.out}, {len(groups)} budget groups over {len(budgeted)} ports in {args.mode}, "
          f"mean clock arrival {mean} ps at {corner}")


if __name__ == "__main__":
    main()
