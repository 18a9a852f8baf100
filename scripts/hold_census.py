#!/usr/bin/env python3
"""Hold buffers and buffer chains of the top"""

import argparse
import csv
import sys

CLASSES = [
    ("lane_input", "lane input", "a load is an input pin of a lane"),
    ("lane_output", "lane output", "the source is an output pin of a lane"),
    ("port", "south-edge port", "the source or a load is a top port ``req_*``, ``rsp_*``, ``meta_*`` or ``irq_*``"),
    ("scan", "scan shift", "a load is the SI pin of an ``SDFH*`` register or a ``scan_*`` port, or the source a "
        "``scan_*`` port"),
    ("sram", "SRAM pin", "a load is an input pin of an SRAM (``fakeram*``)"),
    ("register", "register, other", "any other load, such as a D or SE pin, a clock-gate enable or logic"),
]
STAGES = ["7_cts", "8_groute", "9b_eco", "after_9b_eco"]
LENGTHS = ["1", "2", "3", "4", "5+"]
DRIVER_KINDS = ["port_buffer", "rebuffer", "load_slew", "max_length", "hold", "clock_tree", "clock_pin", "eco_slew",
    "eco_port"]
LOAD_KINDS = DRIVER_KINDS + ["logic", "remap", "other", "inverter"]


def read_census(path):
    census = {"path": path, "source": {}, "class": {}, "fanout": {}, "chain": {}, "master": {}, "buffers": {},
        "feeds": {}}
    with open(path, newline="") as lines:
        for row in csv.DictReader(lines):
            table, key, column, value = row["table"], row["row"], row["column"], row["value"]
            if table == "source":
                census["source"][key] = value
            elif table in ("class", "chain", "feeds"):
                census[table][(key, column)] = int(value)
            elif table in census:
                census[table][key] = int(value)
            else:
                sys.exit(f"record: FAIL {path} has a row of no known table: {table}")

    # Check that each breakdown holds every hold buffer of the census.
    holds = int(census["source"]["hold_buffers"])
    sums = {
        "classes": sum(census["class"].values()),
        "masters": sum(census["master"].values()),
        "chains": sum(value for (length, what), value in census["chain"].items() if what == "buffers"),
        "hold buffers by kind": census["buffers"].get("hold", 0),
    }
    for what, total in sums.items():
        if total != holds:
            sys.exit(f"record: FAIL {path} counts {holds} hold buffers, but its {what} hold {total}")
    print(f"record: {path}, {holds} hold buffers")
    return census


def grouped(number):
    return f"{number:,}"


def blank_zero(number):
    return grouped(number) if number else ""


def simple_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    return lines + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def comparable(census):
    return {key: value for key, value in census.items() if key not in ("path", "source")}


# Return the rows of a table with one row per item, or a row per item and census when there are two.
def item_rows(items, censuses, values):
    rows = []
    for item, label in items:
        for name, census in censuses:
            row = [label] if name == censuses[0][0] else [""]
            if len(censuses) > 1:
                row.append(name)
            rows.append(row + values(census, item))
    return rows


def class_lines(censuses):
    stages = [stage for stage in STAGES if any(census["class"].get((key, stage)) for _, census in censuses
        for key, _, _ in CLASSES)]

    def values(census, key):
        counts = [census["class"].get((key, stage), 0) for stage in stages]
        return [grouped(count) for count in counts] + [grouped(sum(counts)), blank_zero(census["fanout"].get(key, 0))]

    rows = item_rows([(key, label) for key, label, _ in CLASSES], censuses, values)
    totals = []
    for name, census in censuses:
        counts = [sum(census["class"].get((key, stage), 0) for key, _, _ in CLASSES) for stage in stages]
        row = ["total" if not totals else ""] + ([name] if len(censuses) > 1 else [])
        totals.append(row + [grouped(count) for count in counts] + [grouped(sum(counts)),
            blank_zero(sum(census["fanout"].values()))])
    header = ["class"] + (["census"] if len(censuses) > 1 else []) + [stage.replace("_9b", " 9b") for stage in stages] \
        + ["total", "loads of several classes"]
    return simple_table(header, rows + totals)


def chain_lines(censuses):
    header = ["hold buffers in series"]
    for what in ("chains", "hold buffers"):
        header += [f"{what}, {name}" for name, _ in censuses] if len(censuses) > 1 else [what]
    rows = []
    for length in LENGTHS:
        row = [length]
        for what in ("chains", "buffers"):
            row += [grouped(census["chain"].get((length, what), 0)) for _, census in censuses]
        rows.append(row)
    row = ["longest chain"] + [grouped(census["chain"][("longest", "")]) for _, census in censuses]
    rows.append(row + [""] * (len(header) - len(row)))
    return simple_table(header, rows)


def master_lines(censuses):
    masters = []
    for _, census in censuses:
        for master in sorted(census["master"], key=lambda name: -census["master"][name]):
            if master not in masters:
                masters.append(master)
    header = ["master"] + ([name for name, _ in censuses] if len(censuses) > 1 else ["hold buffers"])
    rows = [[master] + [grouped(census["master"].get(master, 0)) for _, census in censuses] for master in masters]
    return simple_table(header, rows)


def feed_lines(censuses):
    drivers = [kind for kind in DRIVER_KINDS if any(census["buffers"].get(kind) for _, census in censuses)]
    loads = [kind for kind in LOAD_KINDS if any(census["feeds"].get((driver, kind)) for _, census in censuses
        for driver in drivers)]

    def values(census, driver):
        counts = [census["feeds"].get((driver, load), 0) for load in loads]
        return [blank_zero(count) for count in counts] + [grouped(sum(counts)), grouped(census["buffers"].get(driver, 0))]

    rows = item_rows([(kind, kind) for kind in drivers], censuses, values)
    header = ["driver"] + (["census"] if len(censuses) > 1 else []) + loads + ["one buffer alone", "buffers of the kind"]
    return simple_table(header, rows)


def record_lines(censuses, alike):
    lines = [".. Generated by scripts/hold_census.py from the census files; it must not be edited.", ""]
    lines += heading("Hold buffers and buffer chains of the top", "=")
    lines += [
        "Every hold buffer of the top (an instance named ``hold*``) is put in exactly one class by the",
        "path that it serves. Its chain is followed forward through buffers and inverters to the first",
        "loads that are neither, and backward to the cell or port that drives it. Buffers and inverters",
        "are the cells of a ``BUF*``, ``HB*`` or ``INV*`` master and the cells that the layout's",
        "buffering steps name (``hold*``, ``rebuffer*``, ``input*``, ``output*``, ``load_slew*``,",
        "``max_length*``). A hold buffer takes the first class of the table below that its chain meets,",
        "at a load or at its source. A chain from a scan input port to a lane's scan pin therefore counts",
        "as a lane input, and a chain whose loads fall in more than one class is counted once more under",
        "loads of several classes.",
        "",
    ]
    lines += simple_table(["class", "the chain's load or source"], [[label, rule] for _, label, rule in CLASSES])
    lines += [
        "A hold buffer was added at the first of the stages ``7_cts``, ``8_groute`` and ``9b_eco``",
        "from which every later stage database holds its name. A hold chain is a series of hold buffers",
        "of which each drives the next alone. The census fails when a hold buffer has no class or when",
        "the classes, stages, masters or chains do not add up to the hold buffers of the database. The",
        "census reads the connections alone, not the timing, and the lanes' own hold buffers lie inside",
        "the partition and are not counted.",
        "",
    ]

    lines += heading("Sources", "-")
    rows = [[name, census["path"], census["source"]["database"], census["source"]["date"],
        grouped(int(census["source"]["hold_buffers"]))] for name, census in censuses]
    lines += simple_table(["census", "file", "database", "date", "hold buffers"], rows)
    shown = censuses
    if alike:
        lines += ["The after census equals the before census in every count, so it is shown alone.", ""]
        shown = censuses[:1]

    lines += heading("Hold buffers by class and stage", "-")
    lines += class_lines(shown)
    lines += heading("Hold chains by length", "-")
    lines += chain_lines(shown)
    lines += heading("Masters of the hold buffers", "-")
    lines += master_lines(shown)

    lines += heading("Buffers that drive one buffer alone", "-")
    lines += [
        "Each buffer of the kinds below whose output has exactly one load, no port, and that load a",
        "buffer or an inverter, is counted by its own kind and that of its load. The kinds are those of",
        "the cell census (``runs/top_cells.rst``), by instance name. Inverters are counted apart from",
        "the kind of their name. The cell census counts a load of a ``BUF*`` master alone, so its figure",
        "for a kind is the total of the row less the inverter column.",
        "",
    ]
    lines += feed_lines(shown)
    while lines[-1] == "":
        lines.pop()
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="run record to write")
    parser.add_argument("before", help="census of the release layout")
    parser.add_argument("after", nargs="?", help="census to compare with it")
    arguments = parser.parse_args()

    censuses = [("before", read_census(arguments.before))]
    if arguments.after:
        censuses.append(("after", read_census(arguments.after)))
    alike = len(censuses) > 1 and comparable(censuses[0][1]) == comparable(censuses[1][1])
    with open(arguments.out, "w") as record:
        record.write("\n".join(record_lines(censuses, alike)) + "\n")
    print(f"record: wrote {arguments.out}")


if __name__ == "__main__":
    main()
