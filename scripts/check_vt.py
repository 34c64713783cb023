#!/usr/bin/env python3
# Threshold-voltage share check

import argparse
import json
import os
import re
import sys

VT_SUFFIXES = [("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R")]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}
TOKEN = re.compile(r"\\\S+|;|[^\\;]+")
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\])?\s*\((.*)\)$",
                      re.S)


def statements(path):
    """Yield the statements of a netlist, comments removed, with endmodule as a statement of its own."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`[^\n]*", " ", text)
    current = []
    for match in TOKEN.finditer(text):
        piece = match.group(0)
        if piece == ";":
            yield " ".join("".join(current).split())
            current = []
            continue
        if not piece.startswith("\\"):
            # endmodule carries no semicolon
            parts = re.split(r"\bendmodule\b", piece)
            for part in parts[:-1]:
                current.append(part)
                if "".join(current).strip():
                    yield " ".join("".join(current).split())
                current = []
                yield "endmodule"
            piece = parts[-1]
        current.append(piece)
    rest = " ".join("".join(current).split())
    if rest:
        raise RuntimeError(f"text after the last statement: '{rest[:60]}'")


def read_netlist(path):
    """Return each module's instance counts by master, in file order."""
    modules = {}
    counts = None
    for statement in statements(path):
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            if counts is not None:
                raise RuntimeError(f"module {words[1]} starts inside another module")
            counts = modules.setdefault(re.split(r"[\s(#;]", statement[len("module"):].strip())[0], {})
        elif words[0] == "endmodule":
            if counts is None:
                raise RuntimeError("endmodule without a module")
            counts = None
        elif counts is None:
            raise RuntimeError(f"statement outside a module: '{statement[:60]}'")
        elif words[0] in DECLARATIONS:
            continue
        else:
            match = INSTANCE.match(statement)
            if match is None:
                raise RuntimeError(f"cannot read the statement '{statement[:60]}'")
            master = match.group(1)
            counts[master] = counts.get(master, 0) + 1
    if counts is not None:
        raise RuntimeError("the last module has no endmodule")
    return modules


def flatten(modules, top):
    """Count the leaf masters under top, through the modules that the netlist defines."""
    totals = {}

    def visit(name, factor, path):
        if name in path:
            raise RuntimeError(f"module {name} instantiates itself")
        for master, count in modules[name].items():
            if master in modules:
                visit(master, factor * count, path + [name])
            else:
                totals[master] = totals.get(master, 0) + factor * count

    visit(top, 1, [])
    return totals


def vt_of(master):
    for vt, suffix in VT_SUFFIXES:
        if master.endswith(suffix):
            return vt
    return None


def main():
    parser = argparse.ArgumentParser(
        description="Count the standard cells of a netlist by threshold voltage from their ASAP7 names and "
                    "fail when SLVT cells pass the limit. Macros and physical-only cells are left out.")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module, by default the one module that no other instantiates")
    parser.add_argument("--design", default=os.path.join(os.path.dirname(__file__), "..", "design.json"),
                        help="design description that lists the macros")
    parser.add_argument("--slvt-limit", type=float, default=28.0,
                        help="percent of the standard cells, the specification's target")
    args = parser.parse_args()

    passed = 0
    failed = 0

    def judge(ok, text):
        nonlocal passed, failed
        print(("PASS " if ok else "FAIL ") + text, flush=True)
        if ok:
            passed += 1
        else:
            failed += 1

    try:
        with open(args.design) as design:
            macros = set(json.load(design)["macros"])
        print(f"vt share: reading {args.netlist}", flush=True)
        modules = read_netlist(args.netlist)
        if not modules:
            raise RuntimeError("no module in the netlist")
        if args.top:
            top = args.top
        else:
            children = {master for counts in modules.values() for master in counts}
            tops = [name for name in modules if name not in children]
            if len(tops) != 1:
                raise RuntimeError(f"{len(tops)} top modules ({', '.join(tops)}): name one with --top")
            top = tops[0]
        if top not in modules:
            raise RuntimeError(f"no module {top} in the netlist")
        totals = flatten(modules, top)
        print(f"vt share: module {top}, {sum(totals.values())} instances of {len(totals)} masters", flush=True)

        # sort every master into a threshold voltage, a macro or a physical-only cell
        by_vt = {vt: 0 for vt, _ in VT_SUFFIXES}
        macro_count = 0
        physical_count = 0
        unknown = []
        for master, count in sorted(totals.items()):
            if master in macros:
                macro_count += count
            elif PHYSICAL_ONLY.match(master):
                physical_count += count
            elif vt_of(master):
                by_vt[vt_of(master)] += count
            else:
                unknown.append(f"{master} ({count})")
        judge(not unknown, "every master is a standard cell, a listed macro or a physical-only cell"
              if not unknown else f"masters of no known kind: {', '.join(unknown[:6])}")
        print(f"vt share: left out {macro_count} macros and {physical_count} physical-only cells "
              f"(fill, decap, tap)", flush=True)

        cells = sum(by_vt.values())
        judge(cells > 0, f"standard cells counted: {cells}")
        if cells:
            for vt, _ in VT_SUFFIXES:
                print(f"vt share: {vt:4s} {by_vt[vt]:7d}  {100.0 * by_vt[vt] / cells:5.1f}%", flush=True)
            share = 100.0 * by_vt["SLVT"] / cells
            judge(share <= args.slvt_limit,
                  f"SLVT share: {share:.1f}% of {cells} standard cells, limit {args.slvt_limit:g}%")
    except (OSError, RuntimeError, KeyError, ValueError) as error:
        judge(False, f"netlist readable: {type(error).__name__}: {error}")
    print(f"vt share: {passed} passed, {failed} failed", flush=True)
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
