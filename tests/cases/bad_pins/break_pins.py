#!/usr/bin/env python3
# Strip DEF with pins out of place

import argparse
import re
import sys

PLACE = re.compile(r"^(\s*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)$", flags=re.S)


def pin_places(path, names):
    """Place point of each named pin, from the PINS section."""
    places = {}
    in_pins = False
    pin = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if words[:1] == ["PINS"]:
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[:1] == ["-"]:
                pin = words[1]
            elif in_pins and pin in names and PLACE.match(line):
                if pin in places:
                    raise ValueError(f"pin {pin} has more than one place")
                match = PLACE.match(line)
                places[pin] = (int(match.group(2)), int(match.group(3)))
    missing = [name for name in names if name not in places]
    if missing:
        raise ValueError(f"no placed pin {', '.join(missing)} in the PINS section of {path}")
    return places


def main():
    parser = argparse.ArgumentParser(
        description="Copy the strip revision's DEF with three faults in its pins: the west pin WEST one M4 "
                    "track up, the north pin NORTH one track further down than the band, and the south pins "
                    "SOUTH swapped, each at the other's place.")
    parser.add_argument("good", help="DEF of the strip revision")
    parser.add_argument("bad", help="copy to write")
    parser.add_argument("--west", default="beam_tdata[3]")
    parser.add_argument("--north", default="load_data[60]")
    parser.add_argument("--south", nargs=2, default=["reg_wdata[24]", "reg_wdata[25]"])
    parser.add_argument("--track", type=int, default=48, help="M4 track pitch in database units")
    args = parser.parse_args()

    # find the four pins
    first, second = args.south
    try:
        places = pin_places(args.good, {args.west, args.north, first, second})
    except (OSError, ValueError) as error:
        print(f"break pins: {error}", file=sys.stderr)
        return 1
    if places[first][1] != places[second][1] or places[first][0] == places[second][0]:
        print(f"break pins: {first} and {second} are not two places along one horizontal edge", file=sys.stderr)
        return 1

    # move them
    x, y = places[args.west]
    moved = {args.west: (x, y + args.track)}
    x, y = places[args.north]
    moved[args.north] = (x, y - args.track)
    moved[first] = places[second]
    moved[second] = places[first]

    # copy with the new places
    in_pins = False
    pin = None
    written = 0
    with open(args.good) as good, open(args.bad, "w") as bad:
        for line in good:
            words = line.split()
            if words[:1] == ["PINS"]:
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                in_pins = False
            elif in_pins and words[:1] == ["-"]:
                pin = words[1]
            elif in_pins and pin in moved:
                match = PLACE.match(line)
                if match:
                    line = f"{match.group(1)}{moved[pin][0]} {moved[pin][1]}{match.group(4)}"
                    written += 1
            bad.write(line)
    if written != len(moved):
        print(f"break pins: {written} places rewritten, {len(moved)} expected", file=sys.stderr)
        return 1
    for name, (x, y) in moved.items():
        print(f"break pins: {name} from ( {places[name][0]} {places[name][1]} ) to ( {x} {y} )")
    print(f"break pins: {args.bad} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
