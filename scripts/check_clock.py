#!/usr/bin/env python3
# Clock tree check

import argparse
import csv
import sys

CORNERS = ("ss", "ff")
SINKS = ("register", "macro")


def read_arrivals(path):
    arrivals = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            key = (row["corner"], row["clock"], row["pin"])
            arrivals[key] = (row["kind"], float(row["early_ps"]), float(row["late_ps"]))
    return arrivals


def main():
    parser = argparse.ArgumentParser(description="Judge clock insertion delay and skew from a table of sink arrivals.")
    parser.add_argument("arrivals", help="tab-separated arrivals, one line a sink and corner")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--insertion-limit", type=float, default=380.0, help="ps")
    parser.add_argument("--skew-limit", type=float, default=60.0, help="ps")
    parser.add_argument("--macros", type=int, default=21, help="macro clock pins expected on the clock")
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

    try:
        arrivals = read_arrivals(args.arrivals)
    except (OSError, KeyError, ValueError) as error:
        judge(False, f"arrivals readable: {error}")
        print(f"clock: {passed} passed, {failed} failed")
        return 1

    # Insertion is the latest late arrival, skew its spread over every sink
    # of the clock on the same late timing, so the derates do not count twice.
    for corner in CORNERS:
        print(f"clock: {args.clock} at {corner.upper()}")
        sinks = {pin: value for (c, clock, pin), value in arrivals.items()
                 if c == corner and clock == args.clock and value[0] in SINKS}
        macros = [pin for pin, value in sinks.items() if value[0] == "macro"]
        registers = [pin for pin, value in sinks.items() if value[0] == "register"]
        judge(len(registers) > 0, f"{corner} registers listed: {len(registers)}")
        judge(len(macros) == args.macros, f"{corner} macro clock pins listed: {len(macros)} of {args.macros}")
        if not registers:
            continue
        late = {pin: value[2] for pin, value in sinks.items()}
        latest = max(late, key=late.get)
        earliest = min(late, key=late.get)
        insertion = late[latest]
        skew = insertion - late[earliest]
        judge(insertion <= args.insertion_limit,
              f"{corner} insertion delay {insertion:.1f} ps, limit {args.insertion_limit:.0f} ps (at {latest})")
        judge(skew <= args.skew_limit,
              f"{corner} skew {skew:.1f} ps, limit {args.skew_limit:.0f} ps ({earliest} at {late[earliest]:.1f} ps)")
        if macros:
            register_mean = sum(late[pin] for pin in registers) / len(registers)
            macro_late = [late[pin] for pin in macros]
            print(f"note: {corner} registers' mean {register_mean:.1f} ps, "
                  f"macros from {min(macro_late) - register_mean:+.1f} to {max(macro_late) - register_mean:+.1f} ps of it")

    # the other trees, for the record
    others = sorted({clock for (_, clock, _) in arrivals if clock != args.clock})
    for clock in others:
        for corner in CORNERS:
            late = [value[2] for (c, name, _), value in arrivals.items()
                    if c == corner and name == clock and value[0] in SINKS]
            if late:
                print(f"note: {clock} at {corner.upper()}: insertion {max(late):.1f} ps, skew {max(late) - min(late):.1f} ps, {len(late)} sinks")

    print(f"clock: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
