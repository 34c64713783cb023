#!/usr/bin/env python3
# Table of the metal-only change

import argparse
import csv
import sys

COLUMNS = ("change", "gate", "spare", "master", "island", "distance_um",
           "setup_before", "setup_after", "hold_ss_before", "hold_ss_after", "hold_ff_before", "hold_ff_after")


def read_tsv(path):
    try:
        with open(path) as handle:
            return list(csv.DictReader(handle, delimiter="\t"))
    except FileNotFoundError:
        raise SystemExit(f"FAIL {path} is missing")


def by_gate(path):
    rows = {row["gate"]: row for row in read_tsv(path)}
    if not rows:
        raise SystemExit(f"FAIL {path} lists no gate")
    return rows


def number(text):
    return None if text == "-" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan")
    parser.add_argument("--before-ss", required=True)
    parser.add_argument("--after-ss", required=True)
    parser.add_argument("--before-ff", required=True)
    parser.add_argument("--after-ff", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = read_tsv(args.plan)
    slacks = {name: by_gate(getattr(args, name)) for name in ("before_ss", "after_ss", "before_ff", "after_ff")}
    failures = 0
    with open(args.out, "w") as out:
        out.write("\t".join(COLUMNS) + "\n")
        for row in plan:
            gate = row["gate"]
            for name, rows in slacks.items():
                if gate not in rows:
                    raise SystemExit(f"FAIL gate {gate} is missing from the {name.replace('_', ' ')} slack")
            before_ss, after_ss = slacks["before_ss"][gate], slacks["after_ss"][gate]
            before_ff, after_ff = slacks["before_ff"][gate], slacks["after_ff"][gate]
            values = [row["change"], gate, row["spare"], row["master"], row["island"], row["distance_um"],
                      before_ss["setup_sinks"], after_ss["setup_through"],
                      before_ss["hold_sinks"], after_ss["hold_through"],
                      before_ff["hold_sinks"], after_ff["hold_through"]]
            out.write("\t".join(values) + "\n")
            # Hold goes untimed where an exception covers every path, as on
            # the held register words; setup must be timed.
            setup = number(after_ss["setup_through"])
            timed = [value for value in (setup, number(after_ss["hold_through"]), number(after_ff["hold_through"]))
                     if value is not None]
            if setup is None:
                print(f"FAIL {gate}: no timed setup path through {row['spare']}")
                failures += 1
            elif min(timed) < 0:
                print(f"FAIL {gate}: slack {min(timed):.1f} ps through {row['spare']}")
                failures += 1
            print(f"{row['change']} {gate:18s} {row['spare']:22s} setup {values[6]:>7s} -> {values[7]:>7s} ps, "
                  f"hold SS {values[8]:>6s} -> {values[9]:>6s}, FF {values[10]:>6s} -> {values[11]:>6s}")
    if failures:
        print("ECO TABLE FAIL")
        sys.exit(1)
    print(f"ECO TABLE PASS {len(plan)} gates")


if __name__ == "__main__":
    main()
