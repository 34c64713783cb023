#!/usr/bin/env python3
# Cells of a netlist that the equivalence claim reaches

import argparse
import collections
import re
import sys

# output pins of the kit's cells and the macros
OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
# flip-flops, clock gates and macros: the state and the boxes of the proof
STATE_CELLS = ("SDF", "DFF", "ICG", "fakeram", "fakeregfile")


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        return [net.strip() for net in text[1:-1].split(",") if net.strip()]
    return [text] if text else []


def main():
    parser = argparse.ArgumentParser(
        description="Walk a flat netlist back from the points that the equivalence check compares: the "
                    "outputs other than the removed ones, and every pin of a flip-flop, clock gate or macro "
                    "but the scan input SI, which the held scan enable leaves unused. Logic cells that the "
                    "walk does not reach lie outside the claim; each is listed with what it drives.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--removed", action="append", default=[], help="an output port left out of the check")
    parser.add_argument("--report", help="file for the cells outside the claim")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\(([^;]*)\);", text, flags=re.M)
    if header is None:
        print(f"equiv coverage: no module {args.top} in {args.netlist}", file=sys.stderr)
        return 1
    body = text[header.end():text.find("endmodule", header.end())]

    outputs = []
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, flags=re.M):
        high, low, name = match.groups()
        if name in args.removed:
            continue
        if high is None:
            outputs.append(name)
        else:
            outputs += [f"{name}[{bit}]" for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1)]

    cells = {}
    driver = {}
    loads = collections.defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, flags=re.M | re.S):
        master, name = match.group(1), match.group(2)
        if master in ("input", "output", "wire", "assign"):
            continue
        pins = [(pin, nets_of(nets)) for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))]
        cells[name] = (master, pins)
        for pin, nets in pins:
            for net in nets:
                if pin in OUTPUT_PINS:
                    driver[net] = name
                else:
                    loads[net].append((name, pin))

    def is_state(master):
        return master.startswith(STATE_CELLS)

    starts = list(outputs)
    for name, (master, pins) in cells.items():
        if is_state(master):
            starts += [net for pin, nets in pins if pin not in OUTPUT_PINS and pin != "SI" for net in nets]
    reached = set()
    stack = starts
    while stack:
        cell = driver.get(stack.pop())
        if cell is None or cell in reached:
            continue
        reached.add(cell)
        master, pins = cells[cell]
        if not is_state(master):
            stack += [net for pin, nets in pins if pin not in OUTPUT_PINS for net in nets]

    state = [name for name, (master, _) in cells.items() if is_state(master)]
    logic = [name for name, (master, _) in cells.items() if not is_state(master)]
    outside = [name for name in logic if name not in reached]
    outside_set = set(outside)

    def ends(name, seen):
        found = set()
        for pin, nets in cells[name][1]:
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                if net.split("[")[0] in args.removed:
                    found.add("removed output " + net.split("[")[0])
                for load, load_pin in loads.get(net, []):
                    if load in outside_set and load not in seen:
                        seen.add(load)
                        found |= ends(load, seen)
                    elif load not in outside_set:
                        found.add(f"{load_pin} pin")
                if not loads.get(net) and net.split("[")[0] not in args.removed:
                    found.add("no load")
        return found

    kinds = collections.Counter()
    lines = []
    for name in outside:
        reach = ", ".join(sorted(ends(name, {name})))
        kinds[reach] += 1
        lines.append(f"{name}\t{cells[name][0]}\t{reach}")
    if args.report:
        with open(args.report, "w") as report:
            report.write("# cell\tmaster\twhat it reaches\n")
            report.write("\n".join(lines) + ("\n" if lines else ""))

    print(f"equiv coverage: {len(cells)} cells, {len(state)} flip-flops, clock gates and macros, "
          f"{len(logic) - len(outside)} of {len(logic)} logic cells inside the claim, {len(outside)} outside")
    for reach, count in kinds.most_common():
        print(f"equiv coverage: {count} outside reach only: {reach}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
