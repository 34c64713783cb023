#!/usr/bin/env python3
# Pin order from the DEF

import argparse
import csv
import re
import sys

EDGES = ("west", "north", "east", "south")
FIELDS = ("pin", "direction", "edge", "layer", "x", "y")


def def_tokens(path):
    """Tokens of the DEF's UNITS and DIEAREA lines and of its PINS section."""
    tokens = []
    in_pins = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:2] == ["END", "PINS"]:
                return tokens
            if in_pins or words[:1] in (["UNITS"], ["DIEAREA"]):
                tokens.extend(words)
            elif words[:1] == ["PINS"]:
                in_pins = True
                tokens.extend(words)
    raise ValueError(f"{path}: no END PINS" if in_pins else f"{path}: no PINS section")


ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
INTEGER = re.compile(r"-?[0-9]+")


def def_point(words, path, what):
    """The two integers of '( x y )', or ValueError."""
    if len(words) != 4 or words[0] != "(" or words[3] != ")" \
            or not all(INTEGER.fullmatch(word) for word in words[1:3]):
        raise ValueError(f"{path}: {what} is not '( x y )' in integers: {' '.join(words)}")
    return [int(words[1]), int(words[2])]


def def_box(words, path, what):
    """The four integers of '( x0 y0 ) ( x1 y1 )', or ValueError."""
    if len(words) != 8:
        raise ValueError(f"{path}: {what} is not '( x0 y0 ) ( x1 y1 )': {' '.join(words)}")
    return def_point(words[:4], path, what) + def_point(words[4:], path, what)


def read_def_pins(path, exact=False):
    """The die box in um and every pin, with its ports' shapes and places.

    With exact, coordinates stay integers in database units, a box or place
    out of the plain form or a pin named twice raises ValueError, and a third
    value gives the units and the count on the PINS line. Words of a pin that
    the reader does not take are kept in the pin's unread list."""
    tokens = def_tokens(path)
    units = None
    die = None
    declared = None
    pins = {}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "UNITS" and tokens[index + 1:index + 3] == ["DISTANCE", "MICRONS"]:
            units = int(tokens[index + 3]) if exact else float(tokens[index + 3])
            index += 4
        elif word == "DIEAREA":
            if exact:
                if tokens[index + 9:index + 10] != [";"]:
                    raise ValueError(f"{path}: DIEAREA is not a rectangle")
                die = def_box(tokens[index + 1:index + 9], path, "DIEAREA")
            else:
                numbers = [float(token) for token in tokens[index + 1:index + 9] if token not in "()"]
                if len(numbers) != 4:
                    raise ValueError(f"{path}: DIEAREA is not a rectangle")
                die = numbers
            index += 9
        elif word == "PINS":
            if exact and (tokens[index + 2:index + 3] != [";"] or not tokens[index + 1].isdigit()):
                raise ValueError(f"{path}: PINS line is not 'PINS count ;'")
            declared = int(tokens[index + 1]) if exact else None
            index += 3
            break
        else:
            index += 1
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA before PINS")
    if not exact:
        die = [value / units for value in die]

    def box(words, what):
        if exact:
            return def_box(words, path, what)
        return [float(token) / units for token in words if token not in "()"]

    # one entry a pin, from '-' to ';'
    while index < len(tokens):
        if tokens[index] != "-":
            raise ValueError(f"{path}: unexpected '{tokens[index]}' in PINS")
        if ";" not in tokens[index:]:
            raise ValueError(f"{path}: pin {''.join(tokens[index + 1:index + 2])} has no ';' before END PINS")
        end = tokens.index(";", index)
        entry = tokens[index + 1:end]
        index = end + 1
        pin = {"name": entry[0], "net": None, "special": False, "direction": None, "use": "SIGNAL",
               "ports": [], "unread": []}
        position = 1
        while position < len(entry):
            word = entry[position]
            if word == "+":
                position += 1
            elif word == "NET":
                pin["net"] = entry[position + 1]
                position += 2
            elif word == "SPECIAL":
                pin["special"] = True
                position += 1
            elif word == "DIRECTION":
                pin["direction"] = entry[position + 1]
                position += 2
            elif word == "USE":
                pin["use"] = entry[position + 1]
                position += 2
            elif word == "PORT":
                pin["ports"].append({"shapes": [], "place": None, "status": None})
                position += 1
            elif word == "LAYER":
                if not pin["ports"]:
                    pin["ports"].append({"shapes": [], "place": None, "status": None})
                numbers = box(entry[position + 2:position + 10], f"pin {pin['name']} LAYER {entry[position + 1]}")
                pin["ports"][-1]["shapes"].append((entry[position + 1], *numbers))
                position += 10
            elif word in ("FIXED", "PLACED", "COVER"):
                if exact:
                    x, y = def_point(entry[position + 1:position + 5], path, f"pin {pin['name']} {word}")
                    if "".join(entry[position + 5:position + 6]) not in ORIENTATIONS:
                        raise ValueError(f"{path}: pin {pin['name']} {word} has no orientation after its point")
                else:
                    x = float(entry[position + 2]) / units
                    y = float(entry[position + 3]) / units
                pin["ports"][-1]["place"] = (x, y, entry[position + 5])
                pin["ports"][-1]["status"] = word
                position += 6
            else:
                pin["unread"].append(word)
                position += 1
        if exact and pin["name"] in pins:
            raise ValueError(f"{path}: pin {pin['name']} is named twice in PINS")
        pins[pin["name"]] = pin
    if exact:
        return die, pins, {"units": units, "count": declared}
    return die, pins


def pin_row(pin, die):
    """Direction, edge, layer and centre of a signal pin with one shape."""
    if len(pin["ports"]) != 1 or len(pin["ports"][0]["shapes"]) != 1 or pin["ports"][0]["place"] is None:
        raise ValueError(f"pin {pin['name']} has not exactly one placed shape")
    layer, x0, y0, x1, y1 = pin["ports"][0]["shapes"][0]
    x, y, orientation = pin["ports"][0]["place"]
    if orientation != "N" and (abs(x0 + x1) > 1e-9 or abs(y0 + y1) > 1e-9):
        raise ValueError(f"pin {pin['name']}: off-centre shape at orientation {orientation}")
    x += (x0 + x1) / 2
    y += (y0 + y1) / 2
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(gaps, key=gaps.get)
    return {"pin": pin["name"], "direction": pin["direction"].lower(), "edge": edge,
            "layer": layer, "x": f"{x:.3f}", "y": f"{y:.3f}"}


def pin_rows(path):
    """Signal pins by edge, west and east from south to north, north and south from west to east."""
    die, pins = read_def_pins(path)
    rows = [pin_row(pin, die) for pin in pins.values() if pin["use"] not in ("POWER", "GROUND")]

    def order(row):
        along = float(row["y"]) if row["edge"] in ("west", "east") else float(row["x"])
        return (EDGES.index(row["edge"]), along, row["pin"])

    return sorted(rows, key=order)


def main():
    parser = argparse.ArgumentParser(description="Write the signal pins of a DEF, edge by edge, as CSV.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("csv_file", help="pin order to write")
    args = parser.parse_args()

    print(f"pin order: reading {args.def_file}")
    try:
        rows = pin_rows(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"pin order: {error}")
        return 1
    with open(args.csv_file, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    counts = ", ".join(f"{sum(row['edge'] == edge for row in rows)} {edge}" for edge in EDGES)
    print(f"pin order: {len(rows)} signal pins ({counts}) in {args.csv_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
