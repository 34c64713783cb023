#!/usr/bin/env python3
# Hand-off view check

import argparse
import csv
import hashlib
import os
import re
import sys
from collections import Counter

from pin_order import FIELDS, pin_rows, read_def_pins

# nominal voltage and temperature of each corner's libraries
CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}
# scan_en under case analysis in each mode
MODES = {"func": "0", "shift": "1"}
CLOCKS = ("clk_core", "clk_stream", "clk_reg")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M7"
OBSTRUCTED = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
TOP = "bsdet"
BRACE = re.compile(r"[{}]")


def view_files():
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}_pins.csv"]
    names += [f"{TOP}_{corner}.lib" for corner in CORNERS]
    names += [f"{TOP}_{corner}.spef" for corner in CORNERS]
    names += [f"{TOP}_{mode}.sdc" for mode in MODES]
    return names


def plain(name):
    """A net or port name without escapes, as the DEF writes it."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def read_lef(path):
    """Size, pins and obstructions of the one macro in a LEF."""
    with open(path) as file:
        text = re.sub(r"#[^\n]*", "", file.read())
    tokens = text.split()
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    index = 0
    pin = None
    section = None
    layer = None
    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO":
            if macro["name"] is not None:
                raise ValueError("more than one MACRO")
            macro["name"] = tokens[index + 1]
            index += 2
            continue
        if word == "SIZE":
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
            index += 5
            continue
        if word == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][tokens[index + 1]] = pin
            section = "pin"
            index += 2
            continue
        if word == "OBS":
            section = "obs"
            index += 1
            continue
        if word == "DIRECTION" and section == "pin":
            pin["direction"] = tokens[index + 1]
        elif word == "USE" and section == "pin":
            pin["use"] = tokens[index + 1]
        elif word == "LAYER":
            layer = tokens[index + 1]
        elif word == "RECT":
            box = tuple(float(token) for token in tokens[index + 1:index + 5])
            if section == "pin":
                pin["shapes"].append((layer, *box))
            elif section == "obs":
                macro["obstructions"].setdefault(layer, []).append(box)
            index += 6
            continue
        elif word == "END" and section == "obs" and index + 1 < len(tokens) and tokens[index + 1] == macro["name"]:
            section = None
        index += 1
    if macro["name"] is None or macro["size"] is None:
        raise ValueError("no MACRO with a SIZE")
    return macro


def read_netlist(path):
    """Module name, port directions and the number of pins on each net."""
    with open(path) as file:
        text = file.read()
    header = re.search(r"^module\s+(\S+)\s*\(", text, re.M)
    if not header:
        raise ValueError("no module")
    ports = {}
    for direction, bits, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+?)\s*;", text, re.M):
        if bits:
            high, low = (int(value) for value in bits[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    wires = {plain(name) for name in re.findall(r"^\s*wire\s+(\\\S+\s|\S+?)\s*;", text, re.M)}
    terminals = Counter()
    name_pattern = r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?"
    for expression in re.findall(r"\.\w+\s*\(([^()]*)\)", text):
        for name in re.findall(name_pattern, expression):
            terminals[plain(name)] += 1
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
        for name in re.findall(name_pattern, left + " " + right):
            terminals[plain(name)] += 1
    for name in ports:
        terminals[name] += 1
    return header.group(1), ports, wires, terminals


def liberty_groups(text, keyword):
    """(name, body) of each group such as pin("x") { ... }, by brace matching."""
    groups = []
    for match in re.finditer(keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth = 1
        for brace in BRACE.finditer(text, match.end()):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                groups.append((match.group(1), text[match.end():brace.start()]))
                break
        else:
            raise ValueError(f"group {match.group(1)} is not closed")
    return groups


def read_liberty(path):
    """Library attributes, the cell's name and its pins with direction and clock flag."""
    with open(path) as file:
        text = file.read()
    library = {}
    for key in ("nom_voltage", "nom_temperature"):
        found = re.search(key + r"\s*:\s*([-\d.]+)\s*;", text)
        library[key] = float(found.group(1)) if found else None
    cells = liberty_groups(text, r"\bcell")
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells, expected one")
    name, body = cells[0]
    # Bus groups hold a pin group for each bit, under the bit's own name.
    pins = {}
    for pin, pin_body in liberty_groups(body, r"(?<!_)\bpin"):
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", pin_body)
        pins[pin] = {
            "direction": direction.group(1) if direction else None,
            "clock": re.search(r"\bclock\s*:\s*true\s*;", pin_body) is not None,
            "arcs": pin_body.count("timing()"),
            "delays": [float(value) for value in re.findall(r'cell_rise\([^)]*\)\s*\{\s*values\(\s*"([-\d.e]+)', pin_body)],
        }
    supplies = [supply for supply, _ in liberty_groups(body, r"\bpg_pin")]
    return library, name, pins, supplies


def read_spef(path):
    """Design name and the plain names of every D_NET."""
    names = {}
    nets = set()
    design = None
    with open(path) as file:
        for line in file:
            if line.startswith("*D_NET"):
                key = line.split()[1]
                nets.add(plain(names.get(key, key)))
            elif line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif not nets and re.match(r"\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
    return design, nets


def read_sdc(path):
    """Clocks by port, case analysis by port and every port that the file names."""
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    clocks = {}
    for name, period, port in re.findall(
            r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s+\[get_ports\s+\{?([^\s{}\]]+)\}?\]", text):
        clocks[port.strip()] = (name, float(period))
    cases = {port.strip(): value for value, port in
             re.findall(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\s{}\]]+)\}?\]", text)}
    named = set()
    for braced, bare in re.findall(r"\[get_ports\s+(?:\{([^}]*)\}|([^\s\[\]{}]+))\s*\]", text):
        named.update((braced or bare).split())
    return clocks, cases, named


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off views to the routed design.")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--gds", required=True, help="the layout's GDS, of which the view is a copy")
    parser.add_argument("--netlist", required=True, help="the layout's netlist, of which the view is a copy")
    args = parser.parse_args()

    passed = 0
    failed = 0

    def judge(ok, text):
        nonlocal passed, failed
        print(("PASS " if ok else "FAIL ") + text)
        if ok:
            passed += 1
        else:
            failed += 1

    def path(name):
        return os.path.join(args.views, name)

    # every view present and not empty
    usable = set()
    for name in view_files():
        size = os.path.getsize(path(name)) if os.path.isfile(path(name)) else None
        if size is None:
            judge(False, f"{name} present")
        elif size == 0:
            judge(False, f"{name} not empty")
        else:
            usable.add(name)
            judge(True, f"{name} present, {size} bytes")

    # the design as the DEF gives it
    try:
        die, def_pins = read_def_pins(args.def_file)
        def_rows = pin_rows(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        judge(False, f"DEF readable: {error}")
        print(f"views: {passed} passed, {failed} failed")
        return 1
    signals = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    width = die[2] - die[0]
    height = die[3] - die[1]
    print(f"views: DEF die {width:.3f} x {height:.3f} um, {len(signals)} signal pins, "
          f"supplies {', '.join(sorted(set(def_pins) - set(signals)))}")
    rows = {row["pin"]: row for row in def_rows}

    # GDS, a copy of the layout's
    name = f"{TOP}.gds"
    if name in usable:
        with open(path(name), "rb") as file:
            judge(file.read(4) == b"\x00\x06\x00\x02", f"{name} starts with a GDS header")
        judge(os.path.getsize(path(name)) == os.path.getsize(args.gds) and sha256(path(name)) == sha256(args.gds),
              f"{name} equals {args.gds}")

    # LEF abstract
    name = f"{TOP}.lef"
    if name in usable:
        try:
            macro = read_lef(path(name))
        except (OSError, ValueError, IndexError) as error:
            judge(False, f"{name} readable: {error}")
        else:
            judge(macro["name"] == TOP, f"{name} macro {macro['name']}")
            size = macro["size"]
            judge(abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3,
                  f"{name} size {size[0]:.3f} x {size[1]:.3f} um, DEF die {width:.3f} x {height:.3f} um")
            missing = sorted(set(def_pins) - set(macro["pins"]))
            extra = sorted(set(macro["pins"]) - set(def_pins))
            judge(not missing and not extra,
                  f"{name} pins {len(macro['pins'])}, DEF pins {len(def_pins)}"
                  + (f", missing {missing[:5]}" if missing else "") + (f", not in DEF {extra[:5]}" if extra else ""))
            wrong = [pin for pin, lef_pin in macro["pins"].items()
                     if pin in def_pins and lef_pin["direction"] != def_pins[pin]["direction"]]
            judge(not wrong, f"{name} pin directions as in the DEF" + (f", not {wrong[:5]}" if wrong else ""))
            moved = []
            for pin, row in rows.items():
                shapes = macro["pins"].get(pin, {}).get("shapes", [])
                centres = [((x0 + x1) / 2, (y0 + y1) / 2) for _, x0, y0, x1, y1 in shapes]
                if not any(abs(x - float(row["x"])) < 1e-3 and abs(y - float(row["y"])) < 1e-3 for x, y in centres):
                    moved.append(pin)
            judge(not moved, f"{name} signal pins at the DEF's places" + (f", not {moved[:5]}" if moved else ""))
            for supply, use in SUPPLIES.items():
                lef_pin = macro["pins"].get(supply)
                if lef_pin is None or supply not in def_pins:
                    judge(False, f"{name} {supply}: in the LEF {lef_pin is not None}, in the DEF {supply in def_pins}")
                    continue
                layers = sorted({shape[0] for shape in lef_pin["shapes"]})
                def_shapes = sum(len(port["shapes"]) for port in def_pins[supply]["ports"])
                judge(lef_pin["use"] == use and layers == [SUPPLY_LAYER] and len(lef_pin["shapes"]) == def_shapes,
                      f"{name} {supply}: use {lef_pin['use']}, shapes on {layers}, "
                      f"{len(lef_pin['shapes'])} of the DEF's {def_shapes}")
            for layer in OBSTRUCTED:
                boxes = macro["obstructions"].get(layer, [])
                covered = any(x0 <= 1e-3 and y0 <= 1e-3 and x1 >= width - 1e-3 and y1 >= height - 1e-3
                              for x0, y0, x1, y1 in boxes)
                judge(covered, f"{name} obstruction over the die on {layer}")

    # netlist, a copy of the layout's
    name = f"{TOP}.v"
    netlist_nets = None
    if name in usable:
        judge(os.path.isfile(args.netlist) and os.path.getsize(path(name)) == os.path.getsize(args.netlist)
              and sha256(path(name)) == sha256(args.netlist), f"{name} equals {args.netlist}")
        try:
            module, ports, wires, terminals = read_netlist(path(name))
        except (OSError, ValueError) as error:
            judge(False, f"{name} readable: {error}")
        else:
            judge(module == TOP, f"{name} module {module}")
            missing = sorted(set(signals) - set(ports))
            extra = sorted(set(ports) - set(signals))
            judge(not missing and not extra, f"{name} ports {len(ports)}, DEF signal pins {len(signals)}"
                  + (f", missing {missing[:5]}" if missing else "") + (f", not in DEF {extra[:5]}" if extra else ""))
            wrong = [port for port, direction in ports.items()
                     if port in signals and direction.upper() != signals[port]["direction"]]
            judge(not wrong, f"{name} port directions as in the DEF" + (f", not {wrong[:5]}" if wrong else ""))
            netlist_nets = wires | set(ports)
            # A net on one pin has no wire, so it has nothing to extract.
            routed = {net for net in netlist_nets if terminals[net] >= 2}
            print(f"views: {name} has {len(netlist_nets)} nets, {len(netlist_nets) - len(routed)} of them on fewer than two pins")

    # Liberty of each corner
    output_delays = {}
    for corner, (voltage, temperature) in CORNERS.items():
        name = f"{TOP}_{corner}.lib"
        if name not in usable:
            continue
        try:
            library, cell, pins, supplies = read_liberty(path(name))
        except (OSError, ValueError) as error:
            judge(False, f"{name} readable: {error}")
            continue
        judge(library["nom_voltage"] == voltage and library["nom_temperature"] == temperature,
              f"{name} at {library['nom_voltage']} V and {library['nom_temperature']} C, "
              f"{corner.upper()} is {voltage} V and {temperature} C")
        judge(cell == TOP, f"{name} cell {cell}")
        missing = sorted(set(signals) - set(pins))
        extra = sorted(set(pins) - set(signals))
        judge(not missing and not extra, f"{name} pins {len(pins)}, DEF signal pins {len(signals)}"
              + (f", missing {missing[:5]}" if missing else "") + (f", not in DEF {extra[:5]}" if extra else ""))
        wrong = [pin for pin, value in pins.items()
                 if pin in signals and (value["direction"] or "").upper() != signals[pin]["direction"]]
        judge(not wrong, f"{name} pin directions as in the DEF" + (f", not {wrong[:5]}" if wrong else ""))
        clocks = sorted(pin for pin, value in pins.items() if value["clock"])
        judge(clocks == sorted(CLOCKS), f"{name} clock pins {clocks}")
        judge(sorted(supplies) == sorted(SUPPLIES), f"{name} supply pins {sorted(supplies)}")
        delays = sorted(delay for value in pins.values() if value["direction"] == "output" for delay in value["delays"])
        if delays:
            output_delays[corner] = delays[len(delays) // 2]
        bare = sorted(pin for pin, value in pins.items() if value["arcs"] == 0)
        print(f"note: {name} pins without timing arcs: {len(bare)}" + (f" ({', '.join(bare[:4])} ...)" if bare else ""))

    # A model written with several corners loaded took the slow clock-to-output at every corner.
    if len(output_delays) > 1:
        order = sorted(output_delays, key=output_delays.get)
        text = ", ".join(f"{corner.upper()} {output_delays[corner]:.1f}" for corner in order)
        judge(order == [corner for corner in ("ff", "tt", "ss") if corner in output_delays]
              and len(set(output_delays.values())) == len(output_delays),
              f"median output delay rises from FF to SS: {text} ps")

    # SPEF of each corner
    for corner in CORNERS:
        name = f"{TOP}_{corner}.spef"
        if name not in usable:
            continue
        design, nets = read_spef(path(name))
        judge(design == TOP, f"{name} design {design}")
        if netlist_nets is None:
            judge(False, f"{name} nets: no netlist to compare with")
            continue
        unnamed = sorted(routed - nets)
        unknown = sorted(nets - netlist_nets)
        judge(not unnamed and not unknown,
              f"{name} nets {len(nets)}, netlist nets on two pins or more {len(routed)}"
              + (f", missing {unnamed[:5]}" if unnamed else "") + (f", not in netlist {unknown[:5]}" if unknown else ""))

    # SDC of each mode
    for mode, value in MODES.items():
        name = f"{TOP}_{mode}.sdc"
        if name not in usable:
            continue
        clocks, cases, named = read_sdc(path(name))
        judge(sorted(clocks) == sorted(CLOCKS) and all(clocks[port][0] == port for port in clocks),
              f"{name} clocks on {sorted(clocks)}")
        judge(cases.get("scan_en") == value, f"{name} scan_en held at {cases.get('scan_en')}, mode {mode} needs {value}")
        unknown = sorted(named - set(signals))
        judge(not unknown and named, f"{name} names {len(named)} ports, all in the DEF"
              + (f", not {unknown[:5]}" if unknown else ""))

    # pin order
    name = f"{TOP}_pins.csv"
    if name in usable:
        with open(path(name), newline="") as file:
            reader = csv.DictReader(file)
            header = reader.fieldnames
            written = list(reader)
        judge(tuple(header or ()) == FIELDS, f"{name} columns {header}")
        judge(written == def_rows, f"{name} rows {len(written)}, DEF signal pins {len(def_rows)}, in the DEF's order and places")

    print(f"views: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
