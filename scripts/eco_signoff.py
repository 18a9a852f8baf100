#!/usr/bin/env python3
# Sign-off configuration of an ECO
"""Writes the sign-off configuration of a patched top from the top's own: the same limits, modes,
macros and power, with the design description and layouts of the ECO, its frozen table and its
goals."""
import argparse
import re
import sys
import tomllib


def replace_once(text, pattern, line, what):
    text, count = re.subn(pattern, lambda match: line, text, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"eco: {what} found {count} times in the configuration, expected once")
    return text


def goal(text):
    figure, separator, value = text.partition("=")
    if not separator or not re.fullmatch(r"[a-z_]+", figure) or not re.fullmatch(r"[0-9]+(\.[0-9]+)?", value):
        raise argparse.ArgumentTypeError(f"a goal is FIGURE=MAX, such as cells_added=850, not {text!r}")
    return figure, value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("--name", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--frozen")
    parser.add_argument("--goal", type=goal, action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.base) as handle:
        text = handle.read()
    base = tomllib.loads(text)
    if "name" in base:
        sys.exit(f"eco: {arguments.base} already has a name")

    # Limits of the top, and the frozen table of the ECO
    includes = base["include"] if isinstance(base["include"], list) else [base["include"]]
    if arguments.frozen:
        includes.append(arguments.frozen)
    include = "include = [" + ", ".join(f'"{path}"' for path in includes) + "]"
    text = replace_once(text, r"^include = .*$", f'{include}\nname = "{arguments.name}"', "include")

    # Sources and layouts of the patched top
    text = replace_once(text, r"^design = .*$", f'design = "{arguments.design}"', "design")
    text = replace_once(text, r"^top = .*$", f'top = "{arguments.top}"', "top")

    # Goals from the change request
    if arguments.goal:
        text = text.rstrip("\n") + "\n\n# goals of the change request\n"
        for figure, value in arguments.goal:
            text += f'\n[[goal]]\nfigure = "{figure}"\nmax = {value}\n'

    tomllib.loads(text)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"eco: wrote {arguments.out} ({arguments.name}, {len(arguments.goal)} goals"
          f"{', frozen table ' + arguments.frozen if arguments.frozen else ', no frozen table'})")


if __name__ == "__main__":
    main()
