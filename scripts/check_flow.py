#!/usr/bin/env python3
# Flow result check

import argparse
import re
import sys

FIGURE = re.compile(r"^(estimate|extracted): (ss|ff) setup WNS (-?[\d.]+) ps TNS (-?[\d.]+) ps "
                    r"\((\d+) ends\), hold WNS (-?[\d.]+) ps TNS (-?[\d.]+) ps \((\d+) ends\)")
VIOLATIONS = re.compile(r"^route repair: (\d+) violations left by the router")
OVERFLOW = re.compile(r"^route: net order (\d+) leaves (\d+) gcell edges over capacity")

COUNTS = ("flow_route_overflow", "flow_router_violations")


def pending_rows(path):
    rows = {}
    try:
        with open(path) as file:
            for line in file:
                parts = line.split(None, 1)
                if parts and not parts[0].startswith("#"):
                    rows[parts[0]] = parts[1].strip() if len(parts) > 1 else ""
    except FileNotFoundError:
        pass
    return rows


def main():
    parser = argparse.ArgumentParser(description="Hold the routed design's own figures to zero overflow and violations and non-negative slack.")
    parser.add_argument("route_log", help="log of the detailed routing stage")
    parser.add_argument("log", help="log of the repair stage on the routed design")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    print(f"flow check: reading {args.route_log}")
    try:
        route_lines = open(args.route_log).read().splitlines()
    except OSError as error:
        print(f"FAIL log: {error}")
        print("0 passed, 1 failed")
        return 1

    print(f"flow check: reading {args.log}")
    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print(f"FAIL log: {error}")
        print("0 passed, 1 failed")
        return 1

    # the last net order tried is the one that detailed routing took
    overflow = None
    for line in route_lines:
        match = OVERFLOW.match(line)
        if match:
            overflow = int(match[2])

    violations = None
    figures = {}
    for line in lines:
        match = VIOLATIONS.match(line)
        if match:
            violations = int(match[1])
        match = FIGURE.match(line)
        if match and match[1] == "extracted":
            figures[match[2]] = {"setup": float(match[3]), "hold": float(match[6])}

    pending = pending_rows(args.pending)
    items = [("flow_route_overflow", overflow, "gcell edges over capacity at the start of detailed routing", 0),
             ("flow_router_violations", violations, "router violations", 0),
             ("flow_setup_ss", figures.get("ss", {}).get("setup"), "setup WNS at SS, extracted (ps)", 0.0),
             ("flow_setup_ff", figures.get("ff", {}).get("setup"), "setup WNS at FF, extracted (ps)", 0.0),
             ("flow_hold_ss", figures.get("ss", {}).get("hold"), "hold WNS at SS, extracted (ps)", 0.0),
             ("flow_hold_ff", figures.get("ff", {}).get("hold"), "hold WNS at FF, extracted (ps)", 0.0)]
    passed = failed = 0
    for key, value, label, bound in items:
        if value is None:
            print(f"FAIL {key}: no line for {label} in the log")
            failed += 1
        elif (key in COUNTS and value > bound) or (key not in COUNTS and value < bound):
            if key in pending:
                print(f"OPEN {key}: {label} {value}, listed in {args.pending}: {pending[key]}")
                passed += 1
            else:
                print(f"FAIL {key}: {label} {value}, not listed in {args.pending}")
                failed += 1
        else:
            note = f", and its row in {args.pending} can go" if key in pending else ""
            print(f"PASS {key}: {label} {value}{note}")
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
