#!/usr/bin/env python3
# Kit cell models for every threshold voltage

import argparse
import re
import sys

BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)
RVT_SUFFIX = "_ASAP7_75t_R"
SUFFIXES = ["_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"]


def main():
    parser = argparse.ArgumentParser(
        description="Write the kit's RVT cell models once under each threshold voltage's cell names, "
                    "with every shared primitive once, for a gate-level simulation of a mixed netlist.")
    parser.add_argument("output")
    parser.add_argument("models", nargs="+", help="the kit's RVT model files")
    args = parser.parse_args()

    primitives = {}
    modules = {}
    for path in args.models:
        with open(path) as source:
            text = source.read()
        found = 0
        for match in BLOCK.finditer(text):
            kind, name, body = match.group(1), match.group(2), match.group(0)
            found += 1
            if kind == "primitive":
                if name in primitives and primitives[name] != body:
                    print(f"cell models: {path} defines primitive {name} differently", file=sys.stderr)
                    return 1
                primitives[name] = body
            elif name.endswith(RVT_SUFFIX):
                modules[name] = body
            else:
                print(f"cell models: {path} holds {name}, which is not an RVT cell", file=sys.stderr)
                return 1
        print(f"cell models: {path}: {found} definitions")
    if not modules:
        print("cell models: no cell found", file=sys.stderr)
        return 1

    with open(args.output, "w") as out:
        out.write("// Written by scripts/cell_models.py from the kit's RVT models\n")
        out.write("`timescale 1ns/10ps\n\n")
        for body in primitives.values():
            out.write(body + "\n\n")
        out.write("`celldefine\n")
        for suffix in SUFFIXES:
            for name, body in modules.items():
                base = name[:-len(RVT_SUFFIX)]
                out.write(body.replace(name, base + suffix, 1) + "\n\n")
        out.write("`endcelldefine\n")
    print(f"cell models: {len(modules)} cells under {len(SUFFIXES)} names and {len(primitives)} primitives "
          f"in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
