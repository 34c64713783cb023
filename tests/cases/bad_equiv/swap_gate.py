#!/usr/bin/env python3
# One gate swapped for its dual

import argparse
import re
import sys

# ASAP7 gates and their duals, AND and OR exchanged, each with the same pins
# in every threshold flavour
DUALS = {
    "AND2x2": "OR2x2", "AND2x4": "OR2x4", "AND2x6": "OR2x6",
    "AND3x1": "OR3x1", "AND3x2": "OR3x2", "AND3x4": "OR3x4",
    "AND4x1": "OR4x1", "AND4x2": "OR4x2", "AND5x1": "OR5x1", "AND5x2": "OR5x2",
    "NAND2x1": "NOR2x1", "NAND2x2": "NOR2x2",
    "XOR2x1": "XNOR2x1", "XOR2x2": "XNOR2x2",
    "AO21x1": "OA21x2", "AO21x2": "OA21x2",
    "AO22x1": "OA22x2", "AO22x2": "OA22x2",
    "AOI21x1": "OAI21x1", "AOI22x1": "OAI22x1", "AOI211x1": "OAI211xp5",
    "AO211x2": "OA211x2", "AO33x2": "OA33x2", "AO222x2": "OA222x2",
    "AO221x1": "OA221x2", "AO221x2": "OA221x2",
    "AO332x1": "OA332x1", "AO332x2": "OA332x2",
    "AO333x1": "OA333x1", "AO333x2": "OA333x2",
}
for gate, dual in list(DUALS.items()):
    DUALS.setdefault(dual, gate)
OUTPUTS = ("Y", "QN", "CON", "SN", "GCLK")


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with one gate swapped for its dual: the gate that drives the D pin "
                    "of the flip-flop REGISTER (a name's start, as the register record gives it) becomes the "
                    "same gate with AND and OR exchanged, on the same nets. The default is the ready flop of "
                    "the beam stream, whose value shows at its port a few ticks after reset; a fault deep in "
                    "the pipeline can leave the checker with no answer (exit 2) instead of a difference.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", default="u_ingest.u_port.beam_tready$")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()

    instances = list(re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.M | re.S))
    drivers = {}
    flop = None
    for match in instances:
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        for pin in OUTPUTS:
            if pin in pins:
                drivers[pins[pin]] = match
        if match.group(2).lstrip("\\").startswith(args.register):
            if flop is not None:
                print(f"swap gate: several flip-flops start with {args.register}", file=sys.stderr)
                return 1
            flop = (match, pins)
    if flop is None or "D" not in flop[1]:
        print(f"swap gate: no flip-flop {args.register} with a D pin in {args.netlist}", file=sys.stderr)
        return 1

    data = flop[1]["D"]
    gate = drivers.get(data)
    if gate is None:
        print(f"swap gate: nothing drives {data}, the D pin of {args.register}", file=sys.stderr)
        return 1
    # look through inverters and buffers to the gate that forms the value
    cell = gate.group(1)
    family, _, flavour = cell.partition("_ASAP7_75t_")
    while family not in DUALS and re.match(r"(INV|BUF)", family):
        source = dict(re.findall(r"\.(\w+)\(([^()]*)\)", gate.group(3))).get("A", "").strip()
        if source not in drivers:
            break
        data, gate = source, drivers[source]
        cell = gate.group(1)
        family, _, flavour = cell.partition("_ASAP7_75t_")
    if family not in DUALS or not flavour:
        print(f"swap gate: {cell}, which drives {args.register}, has no dual here", file=sys.stderr)
        return 1
    dual = f"{DUALS[family]}_ASAP7_75t_{flavour}"

    text = text[:gate.start(1)] + dual + text[gate.end(1):]
    with open(args.output, "w") as swapped:
        swapped.write(text)
    print(f"swap gate: {gate.group(2)} ({cell}), which drives {data} into {flop[0].group(2)}, is now {dual}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
