#!/usr/bin/env python3
"""Flow slack against sign-off's"""

import argparse
import collections
import os
import sys

HEADER = ["mode", "corner", "check", "role", "slack_ps", "endpoint"]
DELAY = {"setup": "max", "hold": "min"}


class Unreadable(Exception):
    pass


def read_flow(path):
    """Rows of the flow's endpoint list, grouped by mode, corner and check."""
    groups = collections.OrderedDict()
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise Unreadable(f"{path}:1: expected the header {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Unreadable(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}")
        mode, corner, check, role, slack, endpoint = fields
        if check not in DELAY or corner not in ("ss", "ff") or not mode or not endpoint:
            raise Unreadable(f"{path}:{number}: cannot read {line!r}")
        try:
            value = float(slack)
        except ValueError:
            raise Unreadable(f"{path}:{number}: slack {slack!r} is no number")
        ends = groups.setdefault((mode, corner, check), collections.OrderedDict())
        if endpoint in ends:
            raise Unreadable(f"{path}:{number}: {endpoint} is listed twice")
        ends[endpoint] = value
    if not groups:
        raise Unreadable(f"{path}: no endpoints")
    return groups


def read_signoff(path, delay):
    """Each endpoint's worst slack in ps over sign-off's path groups."""
    worst = {}
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6 or fields[1] not in ("max", "min"):
                raise Unreadable(f"{path}:{number}: cannot read {line.strip()!r}")
            try:
                value = float(fields[4]) * 1000.0
            except ValueError:
                raise Unreadable(f"{path}:{number}: slack {fields[4]!r} is no number")
            if fields[1] != delay:
                continue
            endpoint = fields[5]
            worst[endpoint] = min(value, worst.get(endpoint, value))
    if not worst:
        raise Unreadable(f"{path}: no {delay} slack lines")
    return worst


def compare(key, flow, signoff, tolerance, count):
    """Print one check's comparison, and return its faults."""
    mode, corner, check = key
    faults = []
    flow_order = sorted(flow, key=flow.get)
    signoff_order = sorted(signoff, key=signoff.get)[:count]
    if len(signoff) < count:
        print(f"  {mode} {corner} {check}: sign-off lists {len(signoff)} endpoints, fewer than {count}; comparing those")
    if len(flow) < min(count, len(signoff)):
        faults.append(f"{mode} {corner} {check}: the flow lists {len(flow)} endpoints, expected {min(count, len(signoff))}")

    # every endpoint that the flow lists, against sign-off
    largest = 0.0
    for endpoint in flow_order:
        if endpoint not in signoff:
            faults.append(f"{mode} {corner} {check}: {endpoint} is missing from sign-off's report")
            continue
        difference = flow[endpoint] - signoff[endpoint]
        largest = max(largest, abs(difference))
        if abs(difference) > tolerance:
            faults.append(f"{mode} {corner} {check}: {endpoint} flow {flow[endpoint]:+.2f} ps, "
                          f"sign-off {signoff[endpoint]:+.2f} ps, {difference:+.2f} ps apart")

    # Sign-off's worst endpoints must be in the flow's list, unless sign-off
    # reads them within the tolerance of the list's last slack.
    cutoff = flow[flow_order[-1]] if flow_order else float("inf")
    listed = 0
    for endpoint in signoff_order:
        if endpoint in flow:
            listed += 1
        elif len(flow) < count or signoff[endpoint] < cutoff - tolerance:
            faults.append(f"{mode} {corner} {check}: {endpoint} is missing from the flow's list, "
                          f"sign-off {signoff[endpoint]:+.2f} ps")
    flow_worst = flow[flow_order[0]] if flow_order else float("nan")
    print(f"  {mode} {corner} {check}: worst flow {flow_worst:+.2f} ps, sign-off {signoff[signoff_order[0]]:+.2f} ps; "
          f"{len(flow)} flow endpoints, largest difference {largest:.2f} ps; "
          f"{listed} of sign-off's {len(signoff_order)} worst in the flow's list")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder, with MODE/CORNER/sta.tsv")
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest difference in ps")
    parser.add_argument("--count", type=int, default=100, help="worst endpoints of each check")
    parser.add_argument("flow", nargs="+", help="the flow's endpoint lists")
    args = parser.parse_args()

    faults = []
    compared = 0
    for path in args.flow:
        print(f"compare slack: {path}")
        try:
            groups = read_flow(path)
        except (OSError, Unreadable) as error:
            faults.append(str(error))
            continue
        for key, flow in groups.items():
            mode, corner, check = key
            report = os.path.join(args.signoff, mode, corner.upper(), "sta.tsv")
            try:
                signoff = read_signoff(report, DELAY[check])
            except (OSError, Unreadable) as error:
                faults.append(str(error))
                continue
            faults += compare(key, flow, signoff, args.tolerance, args.count)
            compared += 1

    if compared == 0:
        faults.append("no check was compared")
    for fault in faults:
        print(f"  FAIL {fault}")
    print(f"{'SLACK FAIL' if faults else 'SLACK PASS'}: {compared} checks compared, {len(faults)} faults, "
          f"tolerance {args.tolerance:g} ps")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
