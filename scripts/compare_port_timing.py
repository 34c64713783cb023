#!/usr/bin/env python3
# Timing model against the routed design

import argparse
import csv
import sys

KINDS = ("setup", "hold", "output_late", "output_early")
COLUMNS = ("transition_ps", "load_ff", "clock", "port", "kind", "edge", "ps", "at")


def read_figures(path):
    """The worst figure of each operating point, clock, port, kind and edge."""
    figures = {}
    with open(path, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or ())]
        if missing:
            raise ValueError(f"{path}: no column {', '.join(missing)}")
        for number, row in enumerate(reader, 2):
            try:
                if row["kind"] not in KINDS or row["edge"] not in ("rise", "fall"):
                    raise ValueError
                key = (float(row["transition_ps"]), float(row["load_ff"]), row["clock"], row["port"],
                       row["kind"], row["edge"])
                value = float(row["ps"])
            except (TypeError, ValueError):
                raise ValueError(f"{path} line {number} is not a figure: {list(row.values())}") from None
            # A port may end at a register and at a reset pin of one clock.
            worse = min if row["kind"] == "output_early" else max
            figures[key] = value if key not in figures else worse(figures[key], value)
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def describe(key):
    transition, load, clock, port, kind, edge = key
    return f"{port} {kind} {edge} on {clock} at {transition:g} ps, {load:g} fF"


def main():
    parser = argparse.ArgumentParser(description="Compare the port timing of a Liberty model with the routed design's.")
    parser.add_argument("flat", help="figures of the routed design")
    parser.add_argument("model", help="figures of the model, taken the same way")
    parser.add_argument("--corner", required=True, help="corner name for the printout")
    parser.add_argument("--limit", type=float, default=5.0, help="largest difference allowed, ps")
    parser.add_argument("--report", help="table to write, one line a figure")
    parser.add_argument("--shown", type=int, default=10, help="figures over the limit to print")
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

    corner = args.corner.upper()
    print(f"port timing: {corner}, model {args.model} against {args.flat}")
    try:
        flat = read_figures(args.flat)
        model = read_figures(args.model)
    except (OSError, ValueError) as error:
        judge(False, f"{corner} figures readable: {error}")
        print(f"port timing: {passed} passed, {failed} failed")
        return 1

    # every figure on both sides
    only_flat = sorted(set(flat) - set(model))
    only_model = sorted(set(model) - set(flat))
    judge(not only_flat, f"{corner} every flat figure has a model figure"
          + (f", not {len(only_flat)}: {'; '.join(describe(key) for key in only_flat[:5])}" if only_flat else ""))
    judge(not only_model, f"{corner} every model figure has a flat figure"
          + (f", not {len(only_model)}: {'; '.join(describe(key) for key in only_model[:5])}" if only_model else ""))

    # differences, model less flat
    shared = sorted(set(flat) & set(model))
    differences = {key: model[key] - flat[key] for key in shared}
    if args.report:
        with open(args.report, "w", newline="") as file:
            writer = csv.writer(file, delimiter="\t", lineterminator="\n")
            writer.writerow(("transition_ps", "load_ff", "clock", "port", "kind", "edge", "model_ps", "flat_ps", "difference_ps"))
            for key in shared:
                writer.writerow((*(f"{value:g}" if isinstance(value, float) else value for value in key),
                                 f"{model[key]:.3f}", f"{flat[key]:.3f}", f"{differences[key]:+.3f}"))
        print(f"port timing: {len(shared)} figures in {args.report}")

    over = sorted((key for key in shared if abs(differences[key]) > args.limit), key=lambda key: -abs(differences[key]))
    for key in over[:args.shown]:
        print(f"FAIL {describe(key)}: model {model[key]:.2f} ps, flat {flat[key]:.2f} ps, "
              f"difference {differences[key]:+.2f} ps")
    if len(over) > args.shown:
        print(f"port timing: {len(over) - args.shown} more figures over the limit")

    # largest difference of each kind
    for kind in KINDS:
        keys = [key for key in shared if key[4] == kind]
        if not keys:
            judge(False, f"{corner} {kind}: no figures")
            continue
        worst = max(keys, key=lambda key: abs(differences[key]))
        ports = len({key[3] for key in keys})
        judge(abs(differences[worst]) <= args.limit,
              f"{corner} {kind}: largest difference {differences[worst]:+.2f} ps at {describe(worst)} "
              f"(model {model[worst]:.2f}, flat {flat[worst]:.2f}), limit {args.limit:g} ps, "
              f"{len(keys)} figures on {ports} ports")

    print(f"port timing: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
