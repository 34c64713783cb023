#!/usr/bin/env python3
# Floorplan check

import argparse
import os
import re
import subprocess
import sys
import tempfile

ORIENTS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
           "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

SETTINGS_DUMP = r"""
source [lindex $argv 0]
foreach name {target_utilization utilization_tolerance die_aspect macro_halo
              max_stack_height pin_corner_keepout strip_fraction supply_pin_layer
              tech_lef pin_die_height} {
  puts "value $name [set $name]"
}
puts "list cell_lefs $cell_lefs"
puts "list macro_lefs $macro_lefs"
puts "list signal_layers $signal_layers"
puts "list clock_layers $clock_layers"
foreach element $layout_columns {
  if {[lindex $element 0] eq "column"} {
    puts "column [lindex $element 1] [lindex $element 2] [join [lindex $element 4]]"
  } else {
    puts "element [lindex $element 0] [lindex $element 1]"
  }
}
dict for {edge ports} $pin_edges {
  puts "edge $edge [join $ports]"
}
"""


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(SETTINGS_DUMP)
        script.flush()
        result = subprocess.run(["tclsh", script.name, path], capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise RuntimeError(f"tclsh could not read {path}: {result.stderr.strip()}")
    settings = {"columns": [], "elements": [], "edges": {}}
    for line in result.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "value":
            settings[words[1]] = " ".join(words[2:])
        elif words[0] == "list":
            settings[words[1]] = words[2:]
        elif words[0] == "column":
            settings["columns"].append({"name": words[1], "orient": words[2], "banks": words[3:]})
            settings["elements"].append(("column", words[1]))
        elif words[0] == "element":
            settings["elements"].append((words[1], words[2]))
        elif words[0] == "edge":
            settings["edges"][words[1]] = words[2:]
    return settings


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as lef:
            macro = None
            pin = None
            site = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2:
                    site = words[1]
                elif site is not None and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site is not None and words[0] == "END":
                    site = None
                elif words[0] == "MACRO":
                    macro = {"class": "", "size": (0.0, 0.0), "pin_y": None}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and not macro["class"]:
                    macro["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "USE" and pin is not None and words[1] != "SIGNAL":
                    pin = None
                elif words[0] == "RECT" and pin is not None and macro["pin_y"] is None:
                    macro["pin_y"] = (float(words[2]) + float(words[4])) / 2.0
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    masters["_sites"] = sites
    return masters


def def_statements(path, sections):
    """Yield (section, statement words) for the named sections of a DEF."""
    section = None
    words = []
    with open(path) as deffile:
        for line in deffile:
            stripped = line.strip()
            if section is None:
                head = stripped.split(" ", 1)[0]
                if head in sections:
                    section = head
                    words = []
                elif head in ("UNITS", "DIEAREA", "ROW", "TRACKS"):
                    yield head, stripped.rstrip(";").split()
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            words.extend(stripped.split())
            if stripped.endswith(";"):
                yield section, words
                words = []


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "tracks": {}, "units": 1000}
    for section, words in def_statements(path, ("COMPONENTS", "PINS")):
        if section == "UNITS":
            design["units"] = int(words[3])
        elif section == "DIEAREA":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif section == "ROW":
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11]), words[2]))
        elif section == "TRACKS":
            design["tracks"].setdefault((words[-1], words[1]), (int(words[2]), int(words[6])))
        elif section == "COMPONENTS" and words[0] == "-":
            component = {"master": words[2], "status": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    component["status"] = word
                    component["x"] = int(words[index + 2])
                    component["y"] = int(words[index + 3])
                    component["orient"] = words[index + 5]
            design["components"][words[1]] = component
        elif section == "PINS" and words[0] == "-":
            pin = {"layers": [], "use": "SIGNAL", "rects": []}
            index = 2
            while index < len(words):
                word = words[index]
                if word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[index + 1])
                    pin["rects"].append(tuple(int(words[index + k]) for k in (3, 4, 7, 8)))
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["x"] = int(words[index + 2])
                    pin["y"] = int(words[index + 3])
                index += 1
            design["pins"][words[1]] = pin
    return design


def port_base(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def find_bank(components, masters, bank):
    pattern = re.compile(r"(^|[./\\])" + re.escape(bank) + r"([./\\]|$)")
    found = [name for name, c in components.items()
             if masters.get(c["master"], {}).get("class", "").startswith("BLOCK") and pattern.search(name)]
    return found


def placed_box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"],
            component["x"] + round(width * units), component["y"] + round(height * units))


def cell_area(design, masters, skip_taps):
    total = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise RuntimeError(f"no LEF view of {component['master']}")
        if skip_taps and master["class"].startswith(("CORE WELLTAP", "ENDCAP", "CORE SPACER")):
            continue
        total += master["size"][0] * master["size"][1]
    return total


def core_box(design, masters):
    rows = design["rows"]
    if not rows:
        raise RuntimeError("the DEF has no rows")
    units = design["units"]
    sites = masters["_sites"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[4] for r in rows),
            max(r[1] + round(sites[r[5]][1] * units) for r in rows))


def check_utilization(report, settings, masters, floorplan_path):
    if floorplan_path is None:
        report.item("utilization", False, "no floorplan DEF given, so the starting utilization is unchecked")
        return
    floorplan = read_def(floorplan_path)
    units = floorplan["units"]
    x0, y0, x1, y1 = core_box(floorplan, masters)
    core = (x1 - x0) / units * (y1 - y0) / units
    used = cell_area(floorplan, masters, skip_taps=True)
    utilization = used / core
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    report.item("utilization", abs(utilization - target) <= tolerance,
                f"{100 * utilization:.2f}% of the core at the floorplan, target {100 * target:.0f}% "
                f"within {100 * tolerance:.1f} points")


def check_outline(report, settings, design):
    lx, ly, ux, uy = design["die"]
    width = ux - lx
    height = uy - ly
    aspect = float(settings["die_aspect"])
    report.item("aspect", abs(width - aspect * height) <= 1,
                f"die {width / design['units']:.3f} x {height / design['units']:.3f} um, "
                f"width over height {width / height:.4f}, target {aspect:g}")


def check_macros(report, settings, design, masters):
    units = design["units"]
    components = design["components"]
    halo = round(float(settings["macro_halo"]) * units)
    macros = {name: c for name, c in components.items()
              if masters.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    expected = sum(len(column["banks"]) for column in settings["columns"])
    report.item("macro count", len(macros) == expected, f"{len(macros)} macros, {expected} in the columns")

    bad_orient = [f"{n} {ORIENTS.get(c['orient'], c['orient'])}" for n, c in macros.items()
                  if c.get("orient") not in ("N", "FN")]
    report.item("macro orientation", not bad_orient,
                "every macro R0 or MY" if not bad_orient else "; ".join(sorted(bad_orient)[:5]))

    x0, y0, x1, y1 = core_box(design, masters)
    outside = []
    for name, component in macros.items():
        if component["status"] is None:
            outside.append(name)
            continue
        box = placed_box(component, masters, units)
        if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
            outside.append(name)
    report.item("macros in the core", not outside,
                "every macro placed inside the core" if not outside else ", ".join(sorted(outside)[:5]))

    # The M4 pins meet the track grid when the first pin's centre lies on a track.
    track = design["tracks"].get(("M4", "Y"))
    off_track = []
    for name, component in macros.items():
        pin_y = masters[component["master"]]["pin_y"]
        if track is None or pin_y is None:
            off_track.append(name)
            continue
        centre = component["y"] + round(pin_y * units)
        if (centre - track[0]) % track[1]:
            off_track.append(name)
    report.item("macro pins on tracks", not off_track,
                "every macro's M4 pins on the M4 tracks" if not off_track else ", ".join(sorted(off_track)[:5]))

    # columns in order from west to east, each stacked in the listed order
    problems = []
    previous_x = None
    tallest = 0.0
    for column in settings["columns"]:
        boxes = []
        for bank in column["banks"]:
            found = find_bank(components, masters, bank)
            if len(found) != 1:
                problems.append(f"{bank} matches {len(found)} macros")
                continue
            component = components[found[0]]
            if component.get("orient") is None:
                problems.append(f"{bank} is not placed")
                continue
            orient = ORIENTS.get(component["orient"], component["orient"])
            if orient != column["orient"]:
                problems.append(f"{bank} is {orient}, column {column['name']} is {column['orient']}")
            boxes.append(placed_box(component, masters, units))
        if not boxes:
            continue
        if len({box[0] for box in boxes}) != 1:
            problems.append(f"column {column['name']} is not aligned")
        if any(later[1] < earlier[3] for earlier, later in zip(boxes, boxes[1:])):
            problems.append(f"column {column['name']} is not stacked south to north in order")
        height = (max(b[3] for b in boxes) - min(b[1] for b in boxes)) / units
        tallest = max(tallest, height)
        if previous_x is not None and boxes[0][0] <= previous_x:
            problems.append(f"column {column['name']} is not east of the one before")
        previous_x = boxes[0][2]
    report.item("column order", not problems,
                f"{len(settings['columns'])} columns in order" if not problems else "; ".join(problems[:5]))
    limit = float(settings["max_stack_height"])
    report.item("stack height", 0 < tallest <= limit + 1e-6, f"tallest stack {tallest:.1f} um, limit {limit:.1f} um")

    # no cell within the halo of a macro
    keepouts = [placed_box(c, masters, units) for c in macros.values() if c.get("orient")]
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in keepouts]
    intruders = []
    for name, component in components.items():
        if name in macros or component.get("orient") is None:
            continue
        box = placed_box(component, masters, units)
        for keepout in keepouts:
            if box[0] < keepout[2] and box[2] > keepout[0] and box[1] < keepout[3] and box[3] > keepout[1]:
                intruders.append(name)
                break
    report.item("halos", not intruders,
                f"no cell within {halo / units:g} um of a macro" if not intruders
                else f"{len(intruders)} cells inside a halo, such as {intruders[0]}")
    return macros


def pin_side(pin, die):
    lx, ly, ux, uy = die
    x, y = pin["x"], pin["y"]
    distances = {"west": x - lx, "east": ux - x, "south": y - ly, "north": uy - y}
    return min(distances, key=distances.get)


def check_pins(report, settings, design, masters, macros):
    units = design["units"]
    die = design["die"]
    height = die[3] - die[1]
    width = die[2] - die[0]
    pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    wanted = {}
    for edge, bases in settings["edges"].items():
        for base in bases:
            wanted[base] = edge

    unplaced = [n for n, p in pins.items() if "x" not in p]
    report.item("pins placed", not unplaced and len(pins) > 0,
                f"{len(pins)} signal pins placed" if not unplaced else f"{len(unplaced)} unplaced, such as {unplaced[0]}")

    wrong = []
    for name, pin in pins.items():
        base = port_base(name)[0]
        if base not in wanted:
            wrong.append(f"{name} has no edge in the settings")
        elif "x" in pin and pin_side(pin, die) != wanted[base]:
            wrong.append(f"{name} on the {pin_side(pin, die)}, not the {wanted[base]}")
    report.item("pin sides", not wrong,
                "beam_* west, load_* north, det_* east, the rest south" if not wrong else "; ".join(wrong[:5]))

    keepout = round(float(settings["pin_corner_keepout"]) * units)
    # West and east pins stay below the base's strip line, and clear of the
    # corner of this die, which the strip revision lowers.
    strip_line = round((1.0 - float(settings["strip_fraction"])) * float(settings["pin_die_height"]) * units)
    top = min(strip_line, height) - keepout
    high = []
    for name, pin in pins.items():
        if "x" not in pin:
            continue
        side = pin_side(pin, die)
        rect = pin["rects"][0] if pin["rects"] else (0, 0, 0, 0)
        if side in ("west", "east"):
            low_edge, high_edge = pin["y"] + rect[1], pin["y"] + rect[3]
            if high_edge > die[1] + top or low_edge < die[1] + keepout:
                high.append(f"{name} at y {pin['y'] / units:.3f}")
        else:
            low_edge, high_edge = pin["x"] + rect[0], pin["x"] + rect[2]
            if low_edge < die[0] + keepout or high_edge > die[2] - keepout:
                high.append(f"{name} at x {pin['x'] / units:.3f}")
    report.item("pin heights", not high,
                f"west and east pins from {keepout / units:g} to {top / units:.3f} um, "
                f"others clear of the corners" if not high else "; ".join(high[:5]))

    # on the tracks of their layer, across the edge
    off = []
    for name, pin in pins.items():
        if "x" not in pin or not pin["layers"]:
            continue
        side = pin_side(pin, die)
        axis = "Y" if side in ("west", "east") else "X"
        track = design["tracks"].get((pin["layers"][0], axis))
        position = pin["y"] if axis == "Y" else pin["x"]
        if track is None or (position - track[0]) % track[1]:
            off.append(name)
    report.item("pins on tracks", not off, "every pin on a track" if not off else f"{len(off)} off, such as {off[0]}")

    # each bus in index order along its edge
    buses = {}
    for name, pin in pins.items():
        if "x" in pin:
            base, index = port_base(name)
            along = pin["y"] if pin_side(pin, die) in ("west", "east") else pin["x"]
            buses.setdefault(base, []).append((index, along))
    unordered = [base for base, bits in buses.items()
                 if [a for _, a in sorted(bits)] != sorted(a for _, a in bits)]
    report.item("bus order", not unordered,
                f"{len(buses)} buses in index order" if not unordered else ", ".join(sorted(unordered)[:5]))

    # north pins over the lanes, between columns A and B
    columns = {c["name"]: c for c in settings["columns"]}
    edges = {}
    for name in ("A", "B"):
        if name in columns:
            boxes = []
            for bank in columns[name]["banks"]:
                found = find_bank(design["components"], masters, bank)
                if len(found) == 1 and design["components"][found[0]].get("orient"):
                    boxes.append(placed_box(design["components"][found[0]], masters, units))
            if boxes:
                edges[name] = (min(b[0] for b in boxes), max(b[2] for b in boxes))
    north = [p for n, p in pins.items() if "x" in p and pin_side(p, die) == "north"]
    if "A" in edges and "B" in edges and north:
        outside = [p for p in north if not edges["A"][1] <= p["x"] <= edges["B"][0]]
        report.item("north pins over the lanes", not outside,
                    f"{len(north)} north pins between x {edges['A'][1] / units:.2f} and {edges['B'][0] / units:.2f} um")
    else:
        report.item("north pins over the lanes", False, "columns A and B or the north pins are missing")


def check_layers(report, settings, design):
    allowed = [f"M{n}" for n in range(1, 8)]
    signal = settings.get("signal_layers", [])
    clock = settings.get("clock_layers", [])
    ok = (len(signal) == 2 and all(layer in allowed for layer in signal + clock)
          and signal[1] == "M7")
    report.item("routing layers", ok, f"signals {'-'.join(signal)}, clocks {'-'.join(clock)}, within M1-M7")

    supply_layer = settings["supply_pin_layer"]
    supplies = {n: p for n, p in design["pins"].items() if p["use"] in ("POWER", "GROUND")}
    uses = {p["use"] for p in supplies.values()}
    layers = sorted({layer for p in supplies.values() for layer in p["layers"]})
    report.item("supply pins", uses == {"POWER", "GROUND"} and layers == [supply_layer],
                f"{', '.join(sorted(supplies)) or 'none'} on {', '.join(layers) or 'no layer'}, "
                f"expected {supply_layer} only")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the layout settings to the floorplan targets.")
    parser.add_argument("placed_def")
    parser.add_argument("--floorplan", help="DEF written by the floorplan stage, for the starting utilization")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    args = parser.parse_args()
    report = Report()
    try:
        print(f"floorplan check: settings {args.settings}", flush=True)
        settings = read_settings(args.settings)
        masters = read_lefs([settings["tech_lef"]] + settings["cell_lefs"] + settings["macro_lefs"])
        print(f"floorplan check: reading {args.placed_def}", flush=True)
        design = read_def(args.placed_def)
        if "die" not in design:
            raise RuntimeError(f"{args.placed_def} has no die area")
        check_utilization(report, settings, masters, args.floorplan)
        check_outline(report, settings, design)
        macros = check_macros(report, settings, design, masters)
        check_pins(report, settings, design, masters, macros)
        check_layers(report, settings, design)
    except (OSError, RuntimeError, KeyError, ValueError, IndexError, subprocess.SubprocessError) as error:
        report.item("check ran", False, f"{type(error).__name__}: {error}")
    print(f"floorplan check: {report.passed} passed, {report.failed} failed", flush=True)
    return 1 if report.failed or report.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
