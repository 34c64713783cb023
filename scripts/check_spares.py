#!/usr/bin/env python3
# Spare cell check

import argparse
import re
import sys
import time

import numpy

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SLVT_SUFFIX = "_ASAP7_75t_SL"
KIND_SPEC = re.compile(r"^([A-Za-z][A-Za-z0-9_]*)=([A-Za-z0-9_]+):([1-9][0-9]*)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(FN|FS|FE|FW|N|S|E|W)(?=\s|;|$)")
STATUS_WORD = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\b")
COMMENT = re.compile(r"(^|\s)#.*")
ROTATED = ("E", "W", "FE", "FW")
SIGNAL_DIRECTIONS = ("INPUT", "OUTPUT")
SUPPLY_USES = ("POWER", "GROUND")
NET_WIRING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW ")
NET_USE = re.compile(r"\+\s*USE\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
LISTED = 20


def read_plan(specs, tie):
    """Planned kinds as {kind: (master, count)}, in the order given."""
    plan = {}
    for spec in specs:
        match = KIND_SPEC.match(spec)
        if match is None:
            raise ValueError(f"--kind {spec}: expected KIND=MASTER:COUNT")
        kind, master, count = match.group(1), match.group(2), int(match.group(3))
        if kind == "tie":
            raise ValueError("--kind tie: the tie is named by --tie, not as a kind")
        if kind in plan:
            raise ValueError(f"--kind {kind} given twice")
        plan[kind] = (master, count)
    if not plan:
        raise ValueError("no --kind given")
    if not tie:
        raise ValueError("no --tie master given")
    return plan


def read_cells(paths):
    """Size in micrometres and signal pins of every MACRO in the cell LEF files.

    Pins map to (direction, use); supply pins are left out.
    """
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    pins[macro] = {}
                    pin = None
                elif macro is None:
                    continue
                elif words[:2] == ["END", macro]:
                    macro = None
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    pins[macro][pin] = [None, "SIGNAL"]
                elif pin is not None and words[:2] == ["END", pin]:
                    if pins[macro][pin][1] in SUPPLY_USES:
                        del pins[macro][pin]
                    pin = None
                elif pin is not None and words[0] == "DIRECTION" and len(words) > 1:
                    pins[macro][pin][0] = words[1]
                elif pin is not None and words[0] == "USE" and len(words) > 1:
                    pins[macro][pin][1] = words[1]
                elif pin is None and words[0] == "SIZE" and len(words) > 3:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, {master: {name: tuple(entry) for name, entry in found.items()} for master, found in pins.items()}


def read_macro_pins(paths, clock_pattern):
    """Size and signal pins of every MACRO in the LEF files, in micrometres.

    Each macro maps to {"size": (width, height), "pins": [(pin, x, y)], "left": {reason: [pins]}},
    a pin's (x, y) being the centre of the box around all RECTs of its PORTs.
    """
    macros = {}
    for path in paths:
        macro = None
        pin = None
        in_port = False
        in_properties = False
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                if "#" in line:
                    line = COMMENT.sub("", line)
                words = line.replace(";", " ; ").split()
                if not words:
                    continue

                # skip the property definitions, whose MACRO lines name properties
                if words[0] == "PROPERTYDEFINITIONS":
                    in_properties = True
                if in_properties:
                    in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue

                # open and close the macro
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    macros[macro] = {"size": None, "pins": [], "left": {}}
                    pin = None
                    continue
                if macro is None:
                    continue
                entry = macros[macro]
                if words[:2] == ["END", macro]:
                    if entry["size"] is None:
                        raise ValueError(f"{path}:{number}: MACRO {macro} has no SIZE")
                    macro = None
                    continue
                if words[0] == "SIZE" and pin is None:
                    if len(words) < 4 or words[2] != "BY":
                        raise ValueError(f"{path}:{number}: SIZE of {macro} not read")
                    entry["size"] = (float(words[1]), float(words[3]))
                    continue

                # open a pin and gather its direction, use and port rects
                if words[0] == "PIN" and len(words) > 1:
                    pin = {"name": words[1], "direction": None, "use": None, "box": None}
                    in_port = False
                    continue
                if pin is None:
                    continue
                if words[:2] == ["END", pin["name"]]:
                    keep_pin(path, macro, entry, pin, clock_pattern)
                    pin = None
                elif words[0] == "PORT":
                    in_port = True
                elif words == ["END"]:
                    in_port = False
                elif words[0] == "DIRECTION" and len(words) > 1:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and len(words) > 1:
                    pin["use"] = words[1]
                elif in_port and words[0] == "RECT":
                    values = [word for word in words[1:] if word != ";"]
                    if values[:1] == ["MASK"]:
                        values = values[2:]
                    try:
                        x1, y1, x2, y2 = (float(value) for value in values)
                    except ValueError:
                        raise ValueError(f"{path}:{number}: RECT of pin {pin['name']} of {macro} not read: "
                                         f"'{line.strip()}'") from None
                    box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    if pin["box"] is not None:
                        box = (min(box[0], pin["box"][0]), min(box[1], pin["box"][1]),
                               max(box[2], pin["box"][2]), max(box[3], pin["box"][3]))
                    pin["box"] = box
        if macro is not None:
            raise ValueError(f"{path}: no END {macro}")
    return macros


def keep_pin(path, macro, entry, pin, clock_pattern):
    """Add a closed pin to its macro's signal pins, or to the pins left out with the reason."""
    if pin["use"] in SUPPLY_USES:
        reason = "power and ground"
    elif pin["direction"] not in SIGNAL_DIRECTIONS:
        reason = f"{(pin['direction'] or 'no direction').lower()}"
    elif pin["use"] == "CLOCK" or clock_pattern.search(pin["name"]):
        reason = "clock"
    else:
        reason = None
    if reason is not None:
        entry["left"].setdefault(reason, []).append(pin["name"])
        return
    if pin["box"] is None:
        raise ValueError(f"{path}: signal pin {pin['name']} of {macro} has no RECT in a PORT")
    x1, y1, x2, y2 = pin["box"]
    entry["pins"].append((pin["name"], (x1 + x2) / 2.0, (y1 + y2) / 2.0))


def orient_point(orient, x, y, width, height):
    """Offset of the macro point (x, y) from the placed point, the lower left of the oriented macro box."""
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return y, x
    if orient == "FE":
        return height - y, width - x
    raise ValueError(f"orientation {orient} not known")


def read_def(path, keep):
    """Units, components and the kept nets of a DEF.

    Components are (name, master, status, x, y, orient). Nets come back as
    (declared, statements, kept, unparsed), kept mapping the name of every net
    whose statement holds the text keep or is of USE CLOCK to (use, [(instance, pin)]),
    a port being ("PIN", name); they are None when the DEF has no NETS section.
    """
    units = None
    declared = None
    components = []
    unparsed = []
    with open(path) as def_file:
        lines = iter(def_file)

        # find the units and the section head
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["COMPONENTS"]:
                declared = int(words[1])
                break
        if declared is None:
            raise ValueError("no COMPONENTS section")
        if not units:
            raise ValueError("no UNITS DISTANCE MICRONS before the COMPONENTS section")

        # gather the statements, one or more lines each
        pending = []
        ended = False
        for line in lines:
            if "#" in line:
                line = COMMENT.sub("", line)
            stripped = line.strip()
            if not stripped:
                continue
            if stripped.startswith("END COMPONENTS"):
                if pending:
                    unparsed.append(" ".join(pending))
                ended = True
                break
            if stripped.startswith("- ") and pending:
                unparsed.append(" ".join(pending))
                pending = []
            pending.append(stripped)
            if not stripped.endswith(";"):
                continue
            statement = " ".join(pending)
            pending = []

            # take name, master and place from one statement
            words = statement.split(None, 3)
            if len(words) < 4 or words[0] != "-" or words[2] == ";":
                unparsed.append(statement)
                continue
            rest = words[3]
            match = PLACEMENT.search(rest)
            if match:
                components.append((words[1], words[2], match.group(1),
                                   int(match.group(2)), int(match.group(3)), match.group(4)))
            else:
                status = STATUS_WORD.search(rest)
                if status is not None and status.group(1) != "UNPLACED":
                    unparsed.append(statement)
                else:
                    components.append((words[1], words[2], None, 0, 0, None))
        if not ended:
            raise ValueError("no END COMPONENTS")

        # find the nets
        nets = None
        for line in lines:
            words = line.split()
            if words[:1] == ["NETS"] and len(words) > 1:
                nets = read_nets(lines, int(words[1]), keep)
                break
    return units, declared, components, unparsed, nets


def read_nets(lines, declared, keep):
    """Connections of the nets that read_def keeps, from the line after the NETS head."""
    kept = {}
    unparsed = []
    statements = 0
    head = None
    wiring = False
    for line in lines:
        stripped = line.strip()
        if not stripped:
            continue

        # open a statement, or end the section
        if head is None:
            if stripped.startswith("END NETS"):
                return declared, statements, kept, unparsed
            if not stripped.startswith("- "):
                unparsed.append(stripped)
                continue
            head = [stripped]
            wiring = False
        elif not wiring:
            if stripped.startswith(NET_WIRING):
                wiring = True
            else:
                head.append(stripped)
        if not stripped.endswith(";"):
            continue

        # take the name and connections, skipping the wiring
        statements += 1
        text = " ".join(head)
        head = None
        use = NET_USE.search(text)
        use = use.group(1) if use else "SIGNAL"
        if use != "CLOCK" and keep not in text:
            continue
        words = text.split(None, 2)
        if len(words) < 2:
            unparsed.append(text)
            continue
        body = words[2] if len(words) > 2 else ""
        plus = body.find("+")
        connections = body if plus < 0 else body[:plus]
        pins = CONNECTION.findall(connections)
        if connections.count("(") != len(pins):
            unparsed.append(text)
            continue
        kept[words[1]] = (use, pins)
    raise ValueError("no END NETS")


def listed(items, limit=6):
    text = ", ".join(items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


def nearest(points, targets):
    """Manhattan distance from each point to its nearest target, and that target's index."""
    distance = numpy.empty(len(points))
    which = numpy.empty(len(points), dtype=numpy.int64)
    chunk = max(1, 4_000_000 // max(1, len(targets)))
    for start in range(0, len(points), chunk):
        block = points[start:start + chunk]
        spread = (numpy.abs(block[:, None, 0] - targets[None, :, 0])
                  + numpy.abs(block[:, None, 1] - targets[None, :, 1]))
        index = spread.argmin(axis=1)
        which[start:start + chunk] = index
        distance[start:start + chunk] = spread[numpy.arange(len(block)), index]
    return distance, which


def main():
    parser = argparse.ArgumentParser(
        description="Report the spare cells of a placed or routed DEF by island and judge them against the "
                    "plan: every island holds each planned kind in its planned count and one tie, every spare "
                    "is placed and of its kind's master, and every register, and with --macro-lef every signal "
                    "pin of a macro, has a free spare of each kind within the distance. A spare is free when "
                    "every input is on its island's tie net, a clock pin on a clock tree, and its outputs "
                    "drive nothing; otherwise a metal-only change has used it. A register that a change leaves "
                    "without a free spare of a kind within the distance is listed, and fails only beyond twice "
                    "the distance. Spares are top-level instances named PREFIX<island>_<kind>_<n>, and the "
                    "island's tie is PREFIX<island>_tie.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--kind", action="append", default=[], metavar="KIND=MASTER:COUNT",
                        help="a planned kind of spare, its master and its count in each island; repeat for "
                             "each kind")
    parser.add_argument("--tie", metavar="MASTER", help="master of each island's tie cell")
    parser.add_argument("--distance", type=float, default=30.0,
                        help="reach in um: Manhattan distance between cell centres, which need the sizes "
                             "from --lef; without --lef the placed origins are used")
    parser.add_argument("--lef", action="append", default=[],
                        help="cell LEF for the sizes and pin directions, which telling used spares from free "
                             "ones needs; repeat for each")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spares and ties")
    parser.add_argument("--registers", default=r"^(SDFH|DFF|DHL|DLL)",
                        help="pattern of the register masters")
    parser.add_argument("--macro-lef", action="append", default=[], metavar="FILE",
                        help="macro LEF; every component of one of its macros must have a spare of each kind "
                             "within the distance of each signal pin, a pin of DIRECTION INPUT or OUTPUT "
                             "measured at the centre of the box around its PORT rects; repeat for each. The "
                             "check fails when no component is of these macros")
    parser.add_argument("--macro-clocks", default=r"^(clk|wclk|rclk)$", metavar="PATTERN",
                        help="pattern of the macro clock pins, left out of the macro pins with those of USE "
                             "CLOCK and USE POWER or GROUND; the macro LEFs mark their clocks USE SIGNAL, so "
                             "they are told apart by name only")
    parser.add_argument("--physical", default=r"^(FILLER|DECAP|TAPCELL)",
                        help="pattern of the fill, decap and tap masters, left out of the cell count")
    parser.add_argument("--islands", metavar="OUT.tsv",
                        help="write the island table here instead of printing it")
    parser.add_argument("--use", metavar="OUT.tsv",
                        help="write the used and free spares of each kind by island here instead of printing "
                             "them")
    args = parser.parse_args()

    start = time.monotonic()
    passed = 0
    failed = 0
    warned = 0

    def say(text):
        print(f"spares: {text}", flush=True)

    def judge(ok, text):
        nonlocal passed, failed
        print(("PASS " if ok else "FAIL ") + text, flush=True)
        if ok:
            passed += 1
        else:
            failed += 1

    def warn(text):
        nonlocal warned
        print("WARN " + text, flush=True)
        warned += 1

    def finish():
        say(f"{passed} passed, {failed} failed, {warned} warnings in {time.monotonic() - start:.1f} s")
        verdict = not failed and passed > 0
        print("SPARES PASS" if verdict else "SPARES FAIL", flush=True)
        return 0 if verdict else 1

    # read the plan and the sizes
    try:
        plan = read_plan(args.kind, args.tie)
        register_pattern = re.compile(args.registers)
        physical_pattern = re.compile(args.physical)
        clock_pattern = re.compile(args.macro_clocks)
    except (ValueError, re.error) as error:
        judge(False, f"plan: {error}")
        return finish()
    say("plan per island: " + ", ".join(f"{kind} {master} x{count}" for kind, (master, count) in plan.items())
        + f", tie {args.tie}; reach {args.distance:g} um")
    sizes = {}
    cell_pins = {}
    if args.lef:
        try:
            sizes, cell_pins = read_cells(args.lef)
        except (OSError, ValueError, UnicodeDecodeError) as error:
            judge(False, f"cell sizes: {type(error).__name__}: {error}")
            return finish()
        say(f"sizes of {len(sizes)} masters from {len(args.lef)} LEF files, measuring between cell centres")
    else:
        say("no LEF given, measuring between placed origins")
    macros = {}
    if args.macro_lef:
        try:
            macros = read_macro_pins(args.macro_lef, clock_pattern)
        except (OSError, ValueError, UnicodeDecodeError) as error:
            judge(False, f"macro pins: {type(error).__name__}: {error}")
            return finish()
        left = {}
        for entry in macros.values():
            for reason, pins in entry["left"].items():
                left.setdefault(reason, set()).update(pins)
        pins = sum(len(entry["pins"]) for entry in macros.values())
        say(f"{pins} signal pins of {len(macros)} macros from {len(args.macro_lef)} macro LEF files; left out "
            + ("; ".join(f"{reason} {listed(sorted(names))}" for reason, names in sorted(left.items()))
               or "none"))
        if not pins:
            judge(False, f"macro pins: no signal pin in {listed(args.macro_lef)}")
            return finish()

    # read the components and the nets of spares and clocks
    say(f"reading {args.def_file}")
    try:
        units, declared, components, unparsed, nets = read_def(args.def_file, args.prefix)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        judge(False, f"def read: {type(error).__name__}: {error}")
        return finish()
    say(f"{len(components)} components and {len(nets[2]) if nets else 0} spare and clock nets read in "
        f"{time.monotonic() - start:.1f} s, {units} units a micron")
    statements = len(components) + len(unparsed)
    if not statements:
        judge(False, f"def read: COMPONENTS section empty, {declared} declared")
        return finish()
    judge(statements == declared, f"def read: {statements} component statements, {declared} declared")
    judge(not unparsed, "components parsed: all" if not unparsed else
          f"components parsed: {len(unparsed)} not read, the first '{unparsed[0][:100]}'")
    if nets is None:
        judge(False, "def nets: no NETS section, so used spares cannot be told from free ones")
        return finish()
    net_declared, net_statements, net_kept, net_unparsed = nets
    judge(net_statements == net_declared, f"def nets: {net_statements} net statements, {net_declared} declared")
    judge(not net_unparsed, f"nets parsed: all {len(net_kept)} spare and clock nets" if not net_unparsed else
          f"nets parsed: {len(net_unparsed)} not read, the first '{net_unparsed[0][:100]}'")

    # sort the components into spares, registers and the rest
    say("counting")
    name_pattern = re.compile(re.escape(args.prefix) + r"(\d+)_(?:(tie)|([A-Za-z0-9_]+?)_(\d+))$")
    spares = []
    strays = []
    registers = []
    blocks = []
    strangers = set()
    duplicates = []
    standard = 0
    physical = 0
    other = 0
    master_of = {}
    for name, master, status, x, y, orient in components:
        if name in master_of:
            duplicates.append(name)
        master_of[name] = master
        if physical_pattern.match(master):
            physical += 1
        elif STANDARD_CELL.search(master):
            standard += status is not None
        else:
            other += 1
            if master not in macros:
                strangers.add(master)
        if name.startswith(args.prefix):
            match = name_pattern.match(name)
            if match is None:
                strays.append(name)
                continue
            spares.append({"name": name, "master": master, "island": match.group(1),
                           "kind": None if match.group(2) else match.group(3),
                           "placed": status is not None, "origin": (x, y), "orient": orient})
        elif master in macros:
            blocks.append({"name": name, "master": master, "placed": status is not None,
                           "origin": (x, y), "orient": orient})
        elif register_pattern.match(master):
            registers.append({"name": name, "master": master, "placed": status is not None,
                              "origin": (x, y), "orient": orient})
    ties = [spare for spare in spares if spare["kind"] is None]
    kept = [spare for spare in spares if spare["kind"] is not None]
    say(f"{standard} placed standard cells, {physical} fill, decap and tap cells, {other} macros and others left out")
    judge(not duplicates, "component names unique" if not duplicates else
          f"component names unique: {len(duplicates)} repeated, {listed(duplicates)}")
    judge(bool(kept), f"spares found: {len(kept)} spares and {len(ties)} ties named {args.prefix}*"
          if kept else f"spares found: no instance named {args.prefix}<island>_<kind>_<n>"
          f"{f' ({len(ties)} ties)' if ties else ''}, nothing to judge")
    if not kept:
        return finish()
    judge(not strays, f"spare names: all {len(spares)} follow {args.prefix}<island>_<kind>_<n> or "
          f"{args.prefix}<island>_tie" if not strays else
          f"spare names: {len(strays)} named {args.prefix}* follow no pattern, {listed(strays)}")

    # place every cell at its centre, or its origin without sizes
    unsized = set()

    def point(cell):
        x, y = cell["origin"]
        if not args.lef:
            return (float(x), float(y))
        if cell["master"] not in sizes:
            unsized.add(cell["master"])
            return (float(x), float(y))
        width, height = sizes[cell["master"]]
        if cell["orient"] in ROTATED:
            width, height = height, width
        return (x + width * units / 2.0, y + height * units / 2.0)

    for cell in spares + registers:
        cell["point"] = point(cell) if cell["placed"] else None
    if args.lef:
        judge(not unsized, "cell sizes: every spare and register master has a LEF size" if not unsized else
              f"cell sizes: no LEF size for {listed(sorted(unsized))}, measured from the origin")

    def microns(value):
        return value / units

    def where(xy):
        return f"( {microns(xy[0]):.2f} {microns(xy[1]):.2f} ) um"

    # judge the spares' placement
    say("judging")
    unplaced = [spare["name"] for spare in spares if not spare["placed"]]
    judge(not unplaced, f"spares placed: all {len(spares)}" if not unplaced else
          f"spares placed: {len(unplaced)} unplaced, {listed(unplaced)}")

    # gather the islands
    islands = {}
    for spare in spares:
        islands.setdefault(spare["island"], []).append(spare)
    order = sorted(islands, key=lambda index: (int(index), index))
    rows = []
    problems_by_check = {"content": [], "tie": [], "masters": []}
    for index in order:
        cells = islands[index]
        counts = {}
        for cell in cells:
            if cell["kind"] is not None:
                counts[cell["kind"]] = counts.get(cell["kind"], 0) + 1
        content = [f"{kind} {counts.get(kind, 0)} of {count}" for kind, (_, count) in plan.items()
                   if counts.get(kind, 0) != count]
        island_ties = [cell for cell in cells if cell["kind"] is None]
        tie = []
        if not island_ties:
            tie.append("no tie")
        elif island_ties[0]["master"] != args.tie:
            tie.append(f"tie is {island_ties[0]['master']}")
        masters = []
        for cell in cells:
            if cell["kind"] is None:
                continue
            if cell["kind"] not in plan:
                masters.append(f"{cell['name']} ({cell['master']}) of no planned kind")
            elif cell["master"] != plan[cell["kind"]][0]:
                masters.append(f"{cell['name']} is {cell['master']}, plan {plan[cell['kind']][0]}")
        for check, found in (("content", content), ("tie", tie), ("masters", masters)):
            if found:
                problems_by_check[check].append((index, found))

        placed = [cell["point"] for cell in cells if cell["point"] is not None]
        if placed:
            centroid = (sum(p[0] for p in placed) / len(placed), sum(p[1] for p in placed) / len(placed))
            span = max(abs(p[0] - centroid[0]) + abs(p[1] - centroid[1]) for p in placed)
        else:
            centroid = None
            span = None
        present = [f"{kind}:{counts[kind]}" for kind in plan if kind in counts]
        present += [f"{kind}:{counts[kind]}" for kind in sorted(counts) if kind not in plan]
        rows.append({"island": index,
                     "x_um": f"{microns(centroid[0]):.2f}" if centroid else "-",
                     "y_um": f"{microns(centroid[1]):.2f}" if centroid else "-",
                     "cells": str(len(cells)),
                     "span_um": f"{microns(span):.2f}" if span is not None else "-",
                     "tie": "yes" if island_ties else "no",
                     "kinds": " ".join(present) or "-",
                     "problems": "; ".join(content + tie + masters) or "ok"})

    # judge each island
    wanted = ", ".join(f"{kind} {count}" for kind, (_, count) in plan.items())
    descriptions = {"content": f"every island holds {wanted}",
                    "tie": f"every island has one {args.tie}",
                    "masters": "every spare is of its kind's planned master"}
    for check, found in problems_by_check.items():
        if not found:
            judge(True, f"island {check}: {descriptions[check]} ({len(order)} islands)")
            continue
        for index, problems in found[:LISTED]:
            judge(False, f"island {index} {check}: {'; '.join(problems)}")
        if len(found) > LISTED:
            judge(False, f"island {check}: {len(found) - LISTED} more islands, see the island table")

    # write or print the island table
    columns = ["island", "x_um", "y_um", "cells", "span_um", "tie", "kinds", "problems"]
    if args.islands:
        try:
            with open(args.islands, "w") as table:
                table.write("\t".join(columns) + "\n")
                for row in rows:
                    table.write("\t".join(row[column] for column in columns) + "\n")
        except OSError as error:
            judge(False, f"island table: {error}")
        else:
            say(f"island table of {len(rows)} islands written to {args.islands}")
    else:
        widths = {column: max(len(column), *(len(row[column]) for row in rows)) for column in columns}
        print("  ".join(column.ljust(widths[column]) for column in columns).rstrip(), flush=True)
        for row in rows:
            print("  ".join(row[column].ljust(widths[column]) for column in columns).rstrip(), flush=True)

    # map every pin of the kept nets to its net
    if not cell_pins:
        judge(False, "spare use: no --lef, so the spares' pins and the clock buffers' are not known")
        return finish()
    unknown = sorted({cell["master"] for cell in spares if cell["master"] not in cell_pins})
    if unknown:
        judge(False, f"spare use: no LEF pins for {listed(unknown)}")
        return finish()
    pin_net = {}
    for net, (_, connections) in net_kept.items():
        for connection in connections:
            pin_net[connection] = net

    # find each island's tie net
    tie_nets = {}
    for tie in ties:
        for pin, (direction, _) in sorted(cell_pins[tie["master"]].items()):
            net = pin_net.get((tie["name"], pin))
            if direction == "OUTPUT" and net is not None:
                tie_nets.setdefault(tie["island"], net)

    # trace the clock nets back to their ports
    clock_nets = {net for net, (use, _) in net_kept.items() if use == "CLOCK"}
    drivers = {}
    clock_inputs = {}
    for net in clock_nets:
        for instance, pin in net_kept[net][1]:
            if instance == "PIN":
                continue
            direction, use = cell_pins.get(master_of.get(instance), {}).get(pin, (None, None))
            if direction == "OUTPUT":
                drivers[net] = instance
            elif direction == "INPUT":
                clock_inputs.setdefault(instance, []).append((use != "CLOCK", pin, net))

    def clock_root(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in drivers:
                inputs = sorted(clock_inputs.get(drivers[net], []))
                if not inputs:
                    return None
                net = inputs[0][2]
                continue
            ports = [pin for instance, pin in net_kept[net][1] if instance == "PIN"]
            return ports[0] if len(ports) == 1 else None
        return None

    # tell used spares from free ones by their pins
    # A clock pin is not counted as tied, so that a used flop that keeps its
    # clock and takes D from the logic is not called partly connected for it.
    untraced = []
    for spare in kept:
        tie_net = tie_nets.get(spare["island"])
        tied = []
        moved = []
        loads = 0
        outputs = []
        spare["clock"] = None
        for pin, (direction, use) in sorted(cell_pins[spare["master"]].items()):
            net = pin_net.get((spare["name"], pin))
            if direction == "OUTPUT":
                outputs.append(pin)
                if net is not None:
                    loads += sum(1 for connection in net_kept[net][1] if connection != (spare["name"], pin))
            elif direction == "INPUT" and use == "CLOCK":
                if net in clock_nets:
                    spare["clock"] = clock_root(net)
                    if spare["clock"] is None:
                        untraced.append(spare["name"])
                if spare["clock"] is None:
                    moved.append(pin)
            elif direction == "INPUT":
                (tied if net is not None and net == tie_net else moved).append(pin)
        spare["used"] = bool(moved or loads)
        spare["loads"] = loads
        if not spare["used"]:
            spare["partly"] = None
        elif loads and tied:
            spare["partly"] = (f"output {' '.join(outputs)} drives {loads} load{'s' if loads > 1 else ''} while "
                               f"{' '.join(tied)} {'is' if len(tied) == 1 else 'are'} still on the tie")
        elif not loads:
            spare["partly"] = (f"output {' '.join(outputs)} is open while {' '.join(moved)} "
                               f"{'has' if len(moved) == 1 else 'have'} left the tie")
        else:
            spare["partly"] = None
        spare["moved"] = moved
    islands_untied = sorted(index for index in order if index not in tie_nets)
    judge(not islands_untied, f"tie nets: every island's tie drives a net ({len(order)} islands)"
          if not islands_untied else f"tie nets: the tie of {len(islands_untied)} islands drives no net, "
          f"{listed(islands_untied)}")
    judge(not untraced, "spare clocks: every spare clock pin on a clock net traced to its port" if not untraced
          else f"spare clocks: {len(untraced)} clock pins on a clock net not traced to one port, {listed(untraced)}")

    # report the used spares
    used = [spare for spare in kept if spare["used"]]
    say(f"{len(used)} spares used by connection, {len(kept) - len(used)} free")
    for spare in used:
        clock = f", clock {spare['clock']}" if spare["clock"] else ""
        say(f"  used {spare['name']}: {spare['loads']} load{'' if spare['loads'] == 1 else 's'}, "
            f"{' '.join(spare['moved']) or 'no input'} off the tie{clock}")
    for spare in used:
        if spare["partly"]:
            warn(f"spare {spare['name']} partly connected: {spare['partly']}")
    flop_clocks = {}
    for spare in kept:
        if spare["clock"] is not None:
            entry = flop_clocks.setdefault(spare["clock"], [0, 0])
            entry[spare["used"]] += 1
    if flop_clocks:
        say("spare clock pins by clock: " + ", ".join(f"{clock} {free} free and {taken} used"
                                                      for clock, (free, taken) in sorted(flop_clocks.items())))

    # write or print the use by island and kind
    use_rows = []
    kinds = list(plan) + sorted({spare["kind"] for spare in kept if spare["kind"] not in plan})
    totals = {}
    for index in order:
        for kind in kinds:
            cells = [cell for cell in islands[index] if cell["kind"] == kind]
            taken = sum(1 for cell in cells if cell["used"])
            use_rows.append([index, kind, plan[kind][1] if kind in plan else 0, taken, len(cells) - taken])
            entry = totals.setdefault(kind, [0, 0, 0])
            entry[0] += use_rows[-1][2]
            entry[1] += taken
            entry[2] += len(cells) - taken
    for kind in kinds:
        use_rows.append(["all", kind] + totals[kind])
    use_rows.append(["all", "all"] + [sum(entry[column] for entry in totals.values()) for column in range(3)])
    use_columns = ["island", "kind", "planned", "used", "free"]
    if args.use:
        try:
            with open(args.use, "w") as table:
                table.write("\t".join(use_columns) + "\n")
                for row in use_rows:
                    table.write("\t".join(str(value) for value in row) + "\n")
        except OSError as error:
            judge(False, f"use table: {error}")
        else:
            say(f"use table of {len(order)} islands and {len(kinds)} kinds written to {args.use}")
    else:
        print("\t".join(use_columns), flush=True)
        for row in use_rows:
            print("\t".join(str(value) for value in row), flush=True)

    # report the totals
    by_master = {}
    for spare in kept:
        by_master[spare["master"]] = by_master.get(spare["master"], 0) + 1
    say(f"{len(order)} islands, {len(kept)} spares, {len(ties)} ties")
    for kind in kinds:
        planned, taken, free = totals[kind]
        say(f"  kind {kind:12s} {taken + free:6d}  planned {planned}, used {taken}, free {free}")
    say(f"  all spares        {len(kept):6d}  planned {sum(entry[0] for entry in totals.values())}, "
        f"used {len(used)}, free {len(kept) - len(used)}")
    for master, count in sorted(by_master.items()):
        say(f"  master {master:24s} {count:6d}")
    if standard:
        say(f"spares {100.0 * len(kept) / standard:.2f}% and ties {100.0 * len(ties) / standard:.2f}% "
            f"of {standard} placed standard cells")
    slvt = sum(1 for spare in kept if spare["master"].endswith(SLVT_SUFFIX))
    say(f"SLVT spares {slvt}, {100.0 * slvt / len(kept):.1f}% of the spares")

    def targets(kind, master, free_only):
        # Count only spares of the planned master: one of another master has
        # failed above and cannot stand in for its kind.
        return [spare for spare in kept if spare["kind"] == kind and spare["master"] == master
                and spare["point"] is not None and not (free_only and spare["used"])]

    def reach_from(points, usable):
        """Distance to the nearest of usable, infinite when there is none, and that spare."""
        if not usable:
            return numpy.full(len(points), numpy.inf), [None] * len(points)
        distance, which = nearest(points, numpy.array([spare["point"] for spare in usable], dtype=float))
        return distance, [usable[int(index)] for index in which]

    # judge the registers' reach to each free kind
    # A register that had the kind within the reach before the change, and a
    # used spare flop, which is a register now, may be left without a free one
    # within the reach, and fails only beyond twice the reach.
    for spare in used:
        if register_pattern.match(spare["master"]):
            registers.append({"name": spare["name"], "master": spare["master"], "placed": spare["placed"],
                              "point": spare["point"], "spare": True})
    placed_registers = [cell for cell in registers if cell["point"] is not None]
    loose = [cell["name"] for cell in registers if cell["point"] is None]
    converted = sum(1 for cell in registers if cell.get("spare"))
    judge(bool(registers), f"registers found: {len(registers)} of masters {args.registers}"
          + (f", {converted} of them used spares" if converted else ""))
    judge(not loose, f"registers placed: all {len(registers)}" if not loose else
          f"registers placed: {len(loose)} unplaced, {listed(loose)}")
    limit = args.distance * units
    if placed_registers:
        say(f"measuring the reach of {len(placed_registers)} registers to each of {len(plan)} kinds")
        points = numpy.array([cell["point"] for cell in placed_registers], dtype=float)
        converted = numpy.array([bool(cell.get("spare")) for cell in placed_registers])
        for kind, (master, _) in plan.items():
            every = targets(kind, master, False)
            if not every:
                judge(False, f"register reach {kind}: no placed {kind} spare of {master}")
                continue
            any_distance, any_spare = reach_from(points, every)
            free_distance, free_spare = reach_from(points, targets(kind, master, True))
            short = free_distance > limit
            unplanned = short & (any_distance > limit) & ~converted
            left = numpy.flatnonzero(short & ~unplanned)
            if unplanned.any():
                worst = int(numpy.where(unplanned, any_distance, -1.0).argmax())
                judge(False, f"register reach {kind}: {int(unplanned.sum())} of {len(points)} registers have "
                      f"no {kind} within {args.distance:g} um; worst {placed_registers[worst]['name']} at "
                      f"{where(points[worst])}, {microns(any_distance[worst]):.2f} um from "
                      f"{any_spare[worst]['name']}")
            else:
                kept_free = numpy.where(short, -1.0, free_distance)
                worst = int(kept_free.argmax())
                detail = (f"worst {placed_registers[worst]['name']} at {where(points[worst])}, "
                          f"{microns(free_distance[worst]):.2f} um from {free_spare[worst]['name']}"
                          if kept_free[worst] >= 0 else "none keeps one")
                if len(left):
                    judge(True, f"register reach {kind}: {len(points) - len(left)} of {len(points)} registers "
                          f"within {args.distance:g} um of a free {kind}, {len(left)} left without one by the "
                          f"change; {detail}")
                else:
                    judge(True, f"register reach {kind}: all {len(points)} registers within "
                          f"{args.distance:g} um of a free {kind}; {detail}")

            # name every register that the change left without one
            for position in sorted(left, key=lambda position: placed_registers[position]["name"]):
                name = placed_registers[position]["name"]
                spare = free_spare[position]
                if spare is None:
                    judge(False, f"register {name}: no free {kind} left")
                    continue
                distance = microns(free_distance[position])
                text = (f"register {name}: no free {kind} within {args.distance:g} um, the nearest "
                        f"{spare['name']} at {distance:.2f} um")
                if free_distance[position] > 2 * limit:
                    judge(False, f"{text}, beyond twice the reach ({2 * args.distance:g} um)")
                else:
                    warn(f"{text}, within twice the reach ({2 * args.distance:g} um)")
    if not args.macro_lef:
        return finish()

    # judge the macro pins' reach to each kind
    if strangers:
        say(f"no macro LEF for {len(strangers)} other masters, their pins not measured: "
            f"{listed(sorted(strangers))}")
    if not blocks:
        judge(False, f"macros found: no component of the {len(macros)} macros of --macro-lef, "
              f"{listed(sorted(macros))}")
        return finish()
    found = {}
    for block in blocks:
        found[block["master"]] = found.get(block["master"], 0) + 1
    judge(True, f"macros found: {len(blocks)}, "
          + ", ".join(f"{master} x{count}" for master, count in sorted(found.items())))
    loose = [block["name"] for block in blocks if not block["placed"]]
    judge(not loose, f"macros placed: all {len(blocks)}" if not loose else
          f"macros placed: {len(loose)} unplaced, {listed(loose)}")
    names = []
    points = []
    measured = 0
    for block in blocks:
        if not block["placed"]:
            continue
        width, height = macros[block["master"]]["size"]
        x, y = block["origin"]
        for pin, pin_x, pin_y in macros[block["master"]]["pins"]:
            offset_x, offset_y = orient_point(block["orient"], pin_x, pin_y, width, height)
            names.append(f"{block['name']}/{pin}")
            points.append((x + offset_x * units, y + offset_y * units))
        measured += 1
    if points:
        say(f"measuring the reach of {len(points)} signal pins on {measured} macros to each of {len(plan)} kinds")
        points = numpy.array(points, dtype=float)
        # As for registers, a pin that had the kind within the reach before
        # the change may be left without a free one, and fails only beyond
        # twice the reach; such pins are counted by macro.
        for kind, (master, _) in plan.items():
            usable = targets(kind, master, True)
            every = targets(kind, master, False)
            if not usable or not every:
                judge(False, f"macro pin reach {kind}: no placed free {kind} spare of {master}")
                continue
            distance, spare = reach_from(points, usable)
            any_distance, _ = reach_from(points, every)
            unplanned = any_distance > limit
            left = (distance > limit) & ~unplanned
            worst = int(numpy.where(unplanned, any_distance, distance).argmax())
            detail = (f"worst {names[worst]} at {where(points[worst])}, {microns(distance[worst]):.2f} um "
                      f"from {spare[worst]['name']}")
            if unplanned.any():
                judge(False, f"macro pin reach {kind}: {int(unplanned.sum())} of {len(points)} macro pins have "
                      f"no free {kind} within {args.distance:g} um; {detail}")
            elif (distance[left] > 2 * limit).any():
                judge(False, f"macro pin reach {kind}: {int((distance[left] > 2 * limit).sum())} macro pins "
                      f"left by the change without a free {kind} within twice the reach; {detail}")
            elif left.any():
                judge(True, f"macro pin reach {kind}: {len(points) - int(left.sum())} of {len(points)} macro pins "
                      f"within {args.distance:g} um of a free {kind}, {int(left.sum())} left without one by the "
                      f"change, all within twice the reach; {detail}")
                by_macro = {}
                for position in numpy.flatnonzero(left):
                    by_macro.setdefault(names[position].rsplit("/", 1)[0], []).append(microns(distance[position]))
                for block, values in sorted(by_macro.items()):
                    warn(f"macro {block}: {len(values)} pins without a free {kind} within "
                         f"{args.distance:g} um, the farthest {max(values):.2f} um from one")
            else:
                judge(True, f"macro pin reach {kind}: all {len(points)} macro pins within "
                      f"{args.distance:g} um of a free {kind}; {detail}")
    elif measured:
        judge(False, f"macro pins: the {measured} placed macros have no signal pin")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
