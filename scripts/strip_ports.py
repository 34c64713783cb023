#!/usr/bin/env python3
# Netlist copy without some output ports

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with the named output ports taken off its top module: each leaves "
                    "the port list and its declaration becomes a wire, so the cells that drove it stay and "
                    "nothing else changes. The equivalence check takes the scan outputs off this way.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output port, by its base name")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()

    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\(([^;]*)\);", text, flags=re.M)
    if header is None:
        print(f"strip ports: no module {args.top} in {args.netlist}", file=sys.stderr)
        return 1
    ports = [port.strip() for port in header.group(1).split(",")]
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    for name in args.port:
        if name not in ports:
            print(f"strip ports: {name} is no port of {args.top}", file=sys.stderr)
            return 1
        ports.remove(name)
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                              r"\1wire\2" + name + ";", body, count=1, flags=re.M)
        if count != 1:
            print(f"strip ports: no output declaration of {name} in {args.top}", file=sys.stderr)
            return 1

    port_list = "(" + ",\n    ".join(ports) + ");"
    text = text[:header.start(1) - 1] + port_list + body + text[end:]
    with open(args.output, "w") as copy:
        copy.write(text)
    print(f"strip ports: {args.output} without {', '.join(args.port)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
