#!/usr/bin/env python3
# Timing model with one arc shifted

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def group_end(text, start):
    """Index of the brace that closes the group opened at text[start - 1]."""
    depth = 1
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.start()
    raise ValueError("group not closed")


def main():
    parser = argparse.ArgumentParser(
        description="Copy a Liberty model with every value of one timing arc of one pin shifted.")
    parser.add_argument("good", help="model to copy")
    parser.add_argument("bad", help="copy to write")
    parser.add_argument("--pin", default="load_data[0]")
    parser.add_argument("--timing-type", default="setup_rising")
    parser.add_argument("--shift", type=float, default=10.0, help="ps added to the arc")
    args = parser.parse_args()

    with open(args.good) as file:
        text = file.read()

    # find the pin and its arc
    pin = re.search(r'\bpin\("' + re.escape(args.pin) + r'"\)\s*\{', text)
    if not pin:
        print(f"shift arc: no pin {args.pin} in {args.good}", file=sys.stderr)
        return 1
    pin_end = group_end(text, pin.end())
    arcs = []
    for timing in re.finditer(r"\btiming\(\)\s*\{", text[pin.end():pin_end]):
        start = pin.end() + timing.end()
        end = group_end(text, start)
        if re.search(r"timing_type\s*:\s*" + re.escape(args.timing_type) + r"\s*;", text[start:end]):
            arcs.append((start, end))
    if len(arcs) != 1:
        print(f"shift arc: {len(arcs)} {args.timing_type} arcs on {args.pin}, expected one", file=sys.stderr)
        return 1

    # shift every table value of the arc
    start, end = arcs[0]
    shifted = 0

    def shift_values(match):
        nonlocal shifted

        def shift_number(number):
            nonlocal shifted
            shifted += 1
            return f"{float(number.group()) + args.shift:g}"

        return NUMBER.sub(shift_number, match.group())

    body = re.sub(r"values\([^)]*\)", shift_values, text[start:end])
    with open(args.bad, "w") as file:
        file.write(text[:start] + body + text[end:])
    print(f"shift arc: {args.timing_type} of {args.pin} shifted by {args.shift:+g} ps in {shifted} values, written to {args.bad}")
    return 0 if shifted else 1


if __name__ == "__main__":
    sys.exit(main())
