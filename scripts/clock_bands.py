#!/usr/bin/env python3
# Clock band summary

import argparse
import csv
import os
import statistics
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["M1-M2", "M2-M3", "M3-M4", "M4-M5", "M5-M6", "M6-M7"]
NET_COLUMNS = ["net", "label", "driver", "master", "driver_x_um", "driver_y_um", "pins", "span_um", "wire_cap_ss"] + LAYERS + CUTS
PATH_COLUMNS = ["band", "step", "net", "label", "driver", "load", "load_x_um", "load_y_um",
                "ss_driver_ps", "ss_load_ps", "ff_driver_ps", "ff_load_ps"]
SINK_COLUMNS = ["pin", "label", "kind", "ss_early_ps", "ss_late_ps", "ff_early_ps", "ff_late_ps"]


class Unreadable(Exception):
    pass


def read_table(path, columns):
    try:
        with open(path, newline="") as file:
            reader = csv.DictReader(file, delimiter="\t")
            missing = [name for name in columns if name not in (reader.fieldnames or [])]
            if missing:
                raise Unreadable(f"{path}: no column {', '.join(missing)}")
            rows = list(reader)
    except OSError as error:
        raise Unreadable(str(error))
    for number, row in enumerate(rows, 2):
        if None in row or any(row[name] is None for name in columns):
            raise Unreadable(f"{path}:{number}: line does not fit the header")
    if not rows:
        raise Unreadable(f"{path}: no lines")
    return rows


def number(row, name, path):
    try:
        return float(row[name])
    except ValueError:
        raise Unreadable(f"{path}: {name} is '{row[name]}' for {row.get('net') or row.get('pin')}")


# total resistance and capacitance of the wanted nets in a SPEF file
def read_spef(path, wanted):
    names = {}
    figures = {}
    net = None
    section = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
                continue
            if words[0] == "*D_NET":
                name = names.get(words[1], words[1].lstrip("*"))
                net = name if name in wanted else None
                if net is not None:
                    figures[net] = [0.0, float(words[2]) * 1000.0]
                section = None
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
                continue
            if words[0] == "*END":
                net = None
                section = None
                continue
            if net is not None and section == "*RES":
                if len(words) != 4:
                    raise Unreadable(f"{path}: resistor line '{line.strip()}'")
                figures[net][0] += float(words[3])
    return figures


def read_run(name, folder):
    print(f"clock bands: reading {name} from {folder}")
    nets_path = os.path.join(folder, "nets.tsv")
    nets = read_table(nets_path, NET_COLUMNS)
    paths = read_table(os.path.join(folder, "paths.tsv"), PATH_COLUMNS)
    sinks_path = os.path.join(folder, "sinks.tsv")
    sinks = read_table(sinks_path, SINK_COLUMNS)

    # global routes are not drawn, so their lengths come from the router's own table
    routes = os.path.join(folder, "global_routes.csv")
    if os.path.exists(routes):
        lengths = {}
        with open(routes) as file:
            header = file.readline().split()
            for line in file:
                words = line.split()
                if len(words) != len(header) or words[0] != "grt:":
                    raise Unreadable(f"{routes}: line '{line.strip()}'")
                lengths[words[1]] = dict(zip(header[1:], words[1:]))
        for row in nets:
            route = lengths.get(row["net"])
            if route is None:
                raise Unreadable(f"{routes}: no global route of {row['net']}")
            for layer in LAYERS:
                row[layer] = route[layer + "_wl"]
            for cut in CUTS:
                row[cut] = "0"
            row["vias"] = route["#vias"]

    spef = [os.path.join(folder, file) for file in ("wires.spef", "wires_ss.spef")]
    spef = [path for path in spef if os.path.exists(path)]
    if not spef:
        raise Unreadable(f"{folder}: no wires.spef or wires_ss.spef")
    parasitics = read_spef(spef[0], {row["net"] for row in nets})
    missing = [row["net"] for row in nets if row["net"] not in parasitics and row["master"] != "port"]
    if missing:
        raise Unreadable(f"{spef[0]}: no parasitics for {len(missing)} clock nets, such as {missing[0]}")
    return {"name": name, "nets": nets, "paths": paths, "sinks": sinks, "parasitics": parasitics,
            "nets_path": nets_path, "sinks_path": sinks_path}


# figures of one band's line (from the branch to the band buffer) and leaf tree
def band_figures(run, band):
    nets_path = run["nets_path"]
    by_name = {row["net"]: row for row in run["nets"]}
    steps = sorted((row for row in run["paths"] if row["band"] == band), key=lambda row: int(row["step"]))
    line_nets = [row["net"] for row in steps if not row["label"].startswith("trunk")]
    tree_nets = [row["net"] for row in run["nets"] if row["label"] == "tree:" + band]
    figures = {}
    for part, names in (("line", line_nets), ("tree", tree_nets)):
        rows = [by_name[name] for name in names]
        length = {layer: sum(number(row, layer, nets_path) for row in rows) for layer in LAYERS}
        if rows and "vias" in rows[0]:
            vias = {"all": sum(int(row["vias"]) for row in rows)}
        else:
            vias = {cut: sum(int(row[cut]) for row in rows) for cut in CUTS}
            vias["all"] = sum(vias.values())
        resistance = sum(run["parasitics"].get(name, (0.0, 0.0))[0] for name in names)
        capacitance = sum(run["parasitics"].get(name, (0.0, 0.0))[1] for name in names)
        figures[part] = {"nets": len(rows), "length": length, "vias": vias,
                         "span": sum(number(row, "span_um", nets_path) for row in rows),
                         "resistance": resistance, "capacitance": capacitance,
                         "cells": [by_name[name]["driver"] for name in names]}
    figures["line"]["repeaters"] = sum(1 for row in steps[1:] if not row["label"].startswith("trunk"))
    figures["line"]["designed"] = sum(1 for row in steps if row["driver"].startswith(f"clkband_{band}_repeat"))
    figures["buffer_in"] = {corner: float(steps[-1][f"{corner}_load_ps"]) for corner in ("ss", "ff")}
    figures["buffer_at"] = (float(steps[-1]["load_x_um"]), float(steps[-1]["load_y_um"]))
    for corner in ("ss", "ff"):
        late = [number(row, f"{corner}_late_ps", run["sinks_path"]) for row in run["sinks"]
                if row["label"] == "tree:" + band and row["kind"] in ("register", "macro")]
        if not late:
            raise Unreadable(f"{run['sinks_path']}: band {band} has no sinks")
        figures[corner] = (statistics.mean(late), min(late), max(late), len(late))
    return figures


def bands_of(run):
    return sorted({row["band"] for row in run["paths"]})


def report_run(run):
    print(f"\n== {run['name']}")
    print(f"{'band':8} {'part':5} {'nets':>5} {'cells':>5} {'span':>8} {'M1-M4':>8} {'M5':>8} {'M6':>8} {'M7':>8} "
          f"{'vias':>6} {'R ohm':>8} {'C fF':>8}  buffer in SS/FF ps   sinks SS late mean, min, max ps")
    for band in bands_of(run):
        figures = band_figures(run, band)
        for part in ("line", "tree"):
            item = figures[part]
            low = sum(item["length"][layer] for layer in ("M1", "M2", "M3", "M4"))
            cells = item["repeaters"] if part == "line" else item["nets"] - 1
            text = (f"{band:8} {part:5} {item['nets']:5d} {cells:5d} {item['span']:8.1f} {low:8.1f} {item['length']['M5']:8.1f} "
                    f"{item['length']['M6']:8.1f} {item['length']['M7']:8.1f} {item['vias']['all']:6d} "
                    f"{item['resistance']:8.0f} {item['capacitance']:8.1f}")
            if part == "line":
                text += f"  {figures['buffer_in']['ss']:6.1f} / {figures['buffer_in']['ff']:6.1f}"
            else:
                mean, low_late, high_late, count = figures["ss"]
                text += f"  {'':15}  {mean:6.1f}, {low_late:6.1f}, {high_late:6.1f} ({count} sinks)"
            print(text)
        cuts = figures["line"]["vias"]
        if "M1-M2" in cuts and cuts["all"] > 0:
            print(f"{'':8} line vias by cut: " + ", ".join(f"{cut} {cuts[cut]}" for cut in CUTS))


def report_spread(runs):
    for corner in ("ss", "ff"):
        print(f"\n== band means of the late arrival at {corner.upper()}, ps (band buffer input + its tree)")
        bands = bands_of(runs[0])
        print(f"{'run':22} " + " ".join(f"{band:>22}" for band in bands) + f" {'spread':>7} {'skew':>6}")
        for run in runs:
            means = []
            cells = []
            for band in bands:
                figures = band_figures(run, band)
                mean = figures[corner][0]
                buffer_in = figures["buffer_in"][corner]
                means.append(mean)
                cells.append(f"{buffer_in:6.1f} +{mean - buffer_in:6.1f} ={mean:6.1f}")
            late = [number(row, f"{corner}_late_ps", run["sinks_path"]) for row in run["sinks"]
                    if row["kind"] in ("register", "macro")]
            print(f"{run['name']:22} " + " ".join(f"{cell:>22}" for cell in cells)
                  + f" {max(means) - min(means):7.1f} {max(late) - min(late):6.1f}")


def report_cells(runs):
    first = runs[0]
    print(f"\n== tree cells against {first['name']}: resized, moved over 1 um, by band")
    drivers = {row["driver"]: row for row in first["nets"]}
    for run in runs[1:]:
        counts = {}
        for row in run["nets"]:
            before = drivers.get(row["driver"])
            band = row["label"].split(":")[-1]
            count = counts.setdefault(band, [0, 0, 0, 0])
            count[0] += 1
            if before is None:
                count[3] += 1
                continue
            if before["master"] != row["master"]:
                count[1] += 1
            moved = abs(float(before["driver_x_um"]) - float(row["driver_x_um"])) \
                + abs(float(before["driver_y_um"]) - float(row["driver_y_um"]))
            if moved > 1.0:
                count[2] += 1
        print(f"{run['name']:22} " + ", ".join(
            f"{band} {count[1]}/{count[2]} of {count[0]}" + (f" ({count[3]} new)" if count[3] else "")
            for band, count in sorted(counts.items())))


def main():
    parser = argparse.ArgumentParser(description="Summarize the core clock's band lines and leaf trees "
                                     "from the tables of the clock band session.")
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER, the first one the reference")
    args = parser.parse_args()
    runs = []
    try:
        for item in args.runs:
            if "=" not in item:
                raise Unreadable(f"'{item}' is not NAME=FOLDER")
            name, folder = item.split("=", 1)
            runs.append(read_run(name, folder))
        for run in runs:
            report_run(run)
        report_spread(runs)
        report_cells(runs)
    except Unreadable as error:
        print(f"clock bands: FAIL {error}")
        return 1
    print("\nclock bands: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
