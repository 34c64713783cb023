#!/usr/bin/env python3
# Scan shift check

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile

import numpy

SETTINGS_DUMP = r"""
source [lindex $argv 0]
foreach name {scan_in_port scan_out_port scan_enable_port scan_sync_first_stage scan_clock_gates spare_prefix} {
  puts "value $name [set $name]"
}
puts "list lefs [concat $cell_lefs $macro_lefs]"
puts "list scan_domains $scan_domains"
puts "list scan_excluded $scan_excluded"
"""

# 1100 twice, then a one walking through zeros
PATTERN = [1, 1, 0, 0, 1, 1, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0]
UNKNOWN = 2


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
    settings = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "value":
            settings[words[1]] = " ".join(words[2:])
        elif len(words) >= 2 and words[0] == "list":
            settings[words[1]] = words[2:]
    domains = settings["scan_domains"]
    settings["domains"] = [(domains[i], int(domains[i + 1])) for i in range(0, len(domains), 2)]
    return settings


def read_pin_directions(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = masters.setdefault(words[1], {})
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro[pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    macro.pop(pin, None)
                    pin = None
    return masters


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def tokens(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


def read_netlist(path):
    """Return the flat module's ports, instances and assigns."""
    design = {"inputs": set(), "outputs": set(), "instances": {}, "assigns": []}
    stream = list(tokens(path))
    position = 0

    def take():
        nonlocal position
        word = stream[position]
        position += 1
        return word

    def peek():
        return stream[position] if position < len(stream) else None

    widths = {}

    def expression():
        """Return the bits of an expression, most significant first."""
        word = take()
        if word == "{":
            bits = []
            while True:
                bits.extend(expression())
                if take() == "}":
                    return bits
        if peek() == "[":
            take()
            high = int(take())
            low = high
            if peek() == ":":
                take()
                low = int(take())
            take()
        elif word in widths:
            high, low = widths[word]
        else:
            return [word]
        step = -1 if high >= low else 1
        return [f"{word}[{i}]" for i in range(high, low + step, step)]

    modules = 0
    while position < len(stream):
        word = take()
        if word == "module":
            modules += 1
            design["name"] = take()
            while take() != ";":
                pass
        elif word in ("input", "output", "wire", "inout"):
            low = high = None
            if peek() == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
            while True:
                name = take()
                if high is not None:
                    widths[name] = (high, low)
                if word in ("input", "output"):
                    bits = [name] if high is None else [f"{name}[{i}]" for i in range(min(low, high), max(low, high) + 1)]
                    design["inputs" if word == "input" else "outputs"].update(bits)
                if take() == ";":
                    break
        elif word == "assign":
            left = expression()
            take()
            right = expression()
            take()
            if len(left) != len(right):
                raise RuntimeError(f"netlist: an assign to {left[0]} joins {len(right)} bits to {len(left)}")
            design["assigns"].extend(zip(left, right))
        elif word == "endmodule":
            continue
        else:
            master = word
            name = take()
            if take() != "(":
                raise RuntimeError(f"netlist: cannot read the statement at {master} {name}")
            pins = {}
            while True:
                word = take()
                if word == ")":
                    break
                if word == ",":
                    continue
                if word != ".":
                    raise RuntimeError(f"netlist: {name} connects pins by order, which is not read")
                pin = take()
                take()
                if peek() == ")":
                    take()
                    continue
                bits = expression()
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                take()
            take()
            design["instances"][name] = (master, pins)
    if modules != 1:
        raise RuntimeError(f"netlist: {modules} modules, expected one flat module")
    return design


class Netlist:
    """Resolves a net to the flop, port or constant that drives it."""

    def __init__(self, design, masters, settings):
        self.design = design
        self.masters = masters
        self.gate_pattern = settings["scan_clock_gates"]
        self.driver = {}
        for name, (master, pins) in design["instances"].items():
            directions = masters.get(master)
            if directions is None:
                raise RuntimeError(f"no LEF view of {master} ({name})")
            for pin, net in pins.items():
                if directions.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
        for left, right in design["assigns"]:
            self.driver[left] = ("=", right)
        self.memo = {}

    def kind(self, master):
        pins = self.masters[master]
        if "SI" in pins and "SE" in pins and "CLK" in pins:
            return "scan"
        if re.match(r"(BUF|HB)", master):
            return "buffer"
        if re.match(r"(INV|CKINV)", master):
            return "inverter"
        if master.startswith("TIEHI"):
            return "one"
        if master.startswith("TIELO"):
            return "zero"
        if fnmatch.fnmatch(master, self.gate_pattern):
            return "gate"
        return "other"

    def single_input(self, master, pins):
        inputs = [pin for pin, direction in self.masters[master].items() if direction == "INPUT"]
        if len(inputs) != 1 or inputs[0] not in pins:
            return None
        return pins[inputs[0]]

    def source(self, net, clock=False):
        """Return (kind, name, inversions) for a net: kind is flop, port, const or a fault."""
        key = (net, clock)
        if key in self.memo:
            return self.memo[key]
        inversions = 0
        seen = set()
        while True:
            if net in ("1'b0", "1'b1"):
                result = ("const", net[-1], inversions)
                break
            if net in self.design["inputs"]:
                result = ("port", net, inversions)
                break
            if net in seen or net not in self.driver:
                result = ("open", net, inversions)
                break
            seen.add(net)
            name, pin = self.driver[net]
            if name == "=":
                net = pin
                continue
            master, pins = self.design["instances"][name]
            kind = self.kind(master)
            if kind == "scan" and not clock:
                result = ("flop", name, inversions + (1 if pin == "QN" else 0))
                break
            if kind in ("one", "zero"):
                result = ("const", "1" if kind == "one" else "0", inversions)
                break
            if kind == "gate" and clock:
                net = pins.get("CLK", "")
                continue
            following = self.single_input(master, pins) if kind in ("buffer", "inverter") else None
            if following is None:
                result = ("cell", f"{name} ({master})", inversions)
                break
            if kind == "inverter":
                inversions += 1
            net = following
        self.memo[key] = result
        return result


def read_chain_list(path):
    chains = {}
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5:
                raise RuntimeError(f"chain list: cannot read line '{line.strip()}'")
            chain, order, instance, inversions, clock = words
            entries = chains.setdefault(int(chain), [])
            if int(order) != len(entries):
                raise RuntimeError(f"chain list: chain {chain} skips from {len(entries) - 1} to {order}")
            entries.append({"instance": instance, "inversions": int(inversions), "clock": clock})
    return chains


def trace_chain(netlist, scan_in, scan_out):
    """Walk a chain back from its scan output. Return the scan input and its flops, each with the
    inversions of the link that leaves it, and a fault or None."""
    kind, name, inversions = netlist.source(scan_out)
    flops = []
    seen = set()
    while kind == "flop":
        if name in seen:
            return flops[::-1], f"loops back to {name}"
        seen.add(name)
        flops.append((name, inversions))
        master, pins = netlist.design["instances"][name]
        kind, name, inversions = netlist.source(pins.get("SI", ""))
    flops.append((scan_in, inversions))
    if kind == "port" and name == scan_in:
        return flops[::-1], None
    return flops[::-1], f"reaches {kind} {name} from its input side"


def simulate(netlist, flops, scan_inputs, scan_outputs, cycles):
    """Shift with scan_en high: every scan flop takes its SI at each edge."""
    index = {name: i for i, name in enumerate(flops)}
    count = len(flops)
    ports = {port: count + i for i, port in enumerate(scan_inputs)}
    zero, one, unknown = count + len(ports), count + len(ports) + 1, count + len(ports) + 2

    def slot(net):
        kind, name, inversions = netlist.source(net)
        if kind == "flop":
            return index[name], inversions % 2
        if kind == "port" and name in ports:
            return ports[name], inversions % 2
        if kind == "const":
            return (one if name == "1" else zero), inversions % 2
        return unknown, 0

    links = [slot(netlist.design["instances"][name][1].get("SI", "")) for name in flops]
    sources = numpy.array([link[0] for link in links], dtype=numpy.int64)
    flips = numpy.array([link[1] for link in links], dtype=numpy.int8)
    taps = [slot(port) for port in scan_outputs]
    values = numpy.full(unknown + 1, UNKNOWN, dtype=numpy.int8)
    values[zero] = 0
    values[one] = 1
    stream = PATTERN + [0] * max(0, cycles - len(PATTERN))
    observed = [[] for _ in scan_outputs]
    for cycle in range(cycles):
        for port in scan_inputs:
            values[ports[port]] = stream[cycle]
        taken = values[sources]
        known = taken != UNKNOWN
        taken[known] ^= flips[known]
        values[:count] = taken
        for chain, (source, flip) in enumerate(taps):
            value = int(values[source])
            observed[chain].append(value if value == UNKNOWN else value ^ flip)
    return stream, observed


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("netlist", help="netlist written by the layout after stitching")
    parser.add_argument("chains", help="chain list written by the stitching")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    args = parser.parse_args()
    report = Report()
    try:
        print(f"scan check: settings {args.settings}", flush=True)
        settings = read_settings(args.settings)
        masters = read_pin_directions(settings["lefs"])
        print(f"scan check: reading {args.netlist}", flush=True)
        design = read_netlist(args.netlist)
        netlist = Netlist(design, masters, settings)
        listed = read_chain_list(args.chains)
        print(f"scan check: {len(design['instances'])} instances, {len(listed)} chains listed", flush=True)

        expected = [clock for clock, count in settings["domains"] for _ in range(count)]
        scan_inputs = [f"{settings['scan_in_port']}[{i}]" for i in range(len(expected))]
        scan_outputs = [f"{settings['scan_out_port']}[{i}]" for i in range(len(expected))]
        missing = [p for p in scan_inputs if p not in design["inputs"]] + \
                  [p for p in scan_outputs if p not in design["outputs"]]
        report.item("chain count", sorted(listed) == list(range(len(expected))) and not missing,
                    f"{len(listed)} chains listed, {len(expected)} expected"
                    + (f", ports missing: {', '.join(missing[:4])}" if missing else ""))

        # Spare flops stay off the chains with SE tied low, by plan, unless
        # a metal-only change has joined one to a chain as a register.
        all_scan = sorted(name for name, (master, _) in design["instances"].items() if netlist.kind(master) == "scan")
        joined = {entry["instance"] for entries in listed.values() for entry in entries}
        spares = [name for name in all_scan if name.startswith(settings["spare_prefix"]) and name not in joined]
        scan_flops = [name for name in all_scan if not name.startswith(settings["spare_prefix"]) or name in joined]
        live_spares = [name for name in spares
                       if netlist.source(design["instances"][name][1].get("SE", ""))[0] != "const"]
        report.item("spare flops", not live_spares,
                    f"{len(spares)} spare flops off the chains, each with SE held constant" if not live_spares
                    else f"{len(live_spares)} spare flops with SE not held constant, such as {live_spares[0]}")
        excluded = re.compile(r"^(" + "|".join(re.escape(u) for u in settings["scan_excluded"]) + r")[./]")
        plain = [name for name, (master, pins) in design["instances"].items()
                 if netlist.kind(master) != "scan" and "CLK" in masters[master] and "D" in pins
                 and not excluded.match(name)]
        report.item("scan flops", not plain and len(scan_flops) > 0,
                    f"{len(scan_flops)} scan flops, every other flop in the reset synchronizers" if not plain
                    else f"{len(plain)} plain flops outside the reset synchronizers, such as {plain[0]}")

        enable = settings["scan_enable_port"]
        bad_enable = []
        for name in scan_flops:
            source = netlist.source(design["instances"][name][1].get("SE", ""))
            if source[:2] != ("port", enable) or source[2] % 2:
                bad_enable.append(name)
        report.item("scan enable", not bad_enable,
                    f"every SE pin follows {enable}" if not bad_enable
                    else f"{len(bad_enable)} SE pins do not follow {enable}, such as {bad_enable[0]}")

        # Clock gates must pass the clock while scan_en is high.
        clock_of = {}
        for name in scan_flops:
            kind, port, inversions = netlist.source(design["instances"][name][1].get("CLK", ""), clock=True)
            clock_of[name] = port if kind == "port" and inversions % 2 == 0 else f"{kind} {port}"
        gates = [name for name, (master, _) in design["instances"].items() if netlist.kind(master) == "gate"]
        closed = []
        for name in gates:
            source = netlist.source(design["instances"][name][1].get("SE", ""))
            if source[:2] != ("port", enable) or source[2] % 2:
                closed.append(name)
        report.item("clock gates open in shift", not closed,
                    f"{len(gates)} clock gates with SE on {enable}" if not closed
                    else f"{len(closed)} clock gates with SE elsewhere, such as {closed[0]}")

        on_chain = set()
        traces = []
        for chain in range(len(expected)):
            flops, fault = trace_chain(netlist, scan_inputs[chain], scan_outputs[chain])
            traces.append((flops, fault))
            on_chain.update(name for name, _ in flops[1:])
        off = [name for name in scan_flops if name not in on_chain]
        report.item("every scan flop on a chain", not off,
                    f"{len(on_chain)} flops on {len(expected)} chains" if not off
                    else f"{len(off)} scan flops on no chain, such as {off[0]}")

        longest = max([len(entries) for entries in listed.values()] + [1])
        cycles = longest + len(PATTERN) + 2
        print(f"scan check: shifting {len(scan_flops)} flops for {cycles} cycles", flush=True)
        stream, observed = simulate(netlist, scan_flops, scan_inputs, scan_outputs, cycles)

        for chain, clock in enumerate(expected):
            entries = listed.get(chain, [])
            links, fault = traces[chain]
            flops = links[1:]
            length = len(entries)
            parity = entries[-1]["inversions"] % 2 if entries else 0
            problems = []
            if fault:
                problems.append(f"the chain {fault}")
            names = [name for name, _ in flops]
            listed_names = [entry["instance"] for entry in entries]
            if names != listed_names:
                step = next((i for i, pair in enumerate(zip(names, listed_names)) if pair[0] != pair[1]),
                            min(len(names), len(listed_names)))
                problems.append(f"netlist and list part at flop {step} ({len(names)} traced, {length} listed)")
            clocks = {clock_of.get(name, "none") for name in names}
            if clocks != {clock} or {entry["clock"] for entry in entries} != {clock}:
                problems.append(f"clocks {', '.join(sorted(clocks))}, expected {clock}")
            last = names[-1] if names else ""
            if fnmatch.fnmatch(last, settings["scan_sync_first_stage"]):
                problems.append(f"ends on the synchronizer stage {last}")
            if any(excluded.match(name) for name in names):
                problems.append("holds a reset synchronizer flop")

            # The first known value at scan_out measures the length.
            out = observed[chain]
            first = next((k for k, value in enumerate(out) if value != UNKNOWN), None)
            measured = None if first is None else first + 1
            if measured != length:
                problems.append(f"first value out after {measured} shifts, expected {length}")
            wrong = [k for k in range(length, cycles + 1)
                     if k <= len(out) and out[k - 1] != stream[k - length] ^ parity]
            if wrong:
                problems.append(f"{len(wrong)} of {cycles - length + 1} bits out wrong, first after {wrong[0]} shifts")
            # Repairs may add inverter pairs, so the list's inversions are held to the
            # netlist by parity, at the output of every flop.
            running = 0
            polarity = []
            for step in [step for _, step in links]:
                running += step
                polarity.append(running)
            traced_total = polarity[-1] if polarity else 0
            flipped = [k for k, entry in enumerate(entries[:len(polarity) - 1])
                       if (entry["inversions"] - polarity[k + 1]) % 2]
            if flipped:
                problems.append(f"{len(flipped)} flops with the other polarity than listed, first at flop {flipped[0]}")
            report.item(f"chain {chain}", length > 0 and not problems,
                        f"{clock}, {length} flops, pattern out after {length} shifts, "
                        f"{traced_total} inversions ({'inverted' if parity else 'true'}), "
                        f"every flop's polarity as listed" if not problems
                        else "; ".join(problems))
    except (OSError, RuntimeError, KeyError, ValueError, IndexError, subprocess.SubprocessError) as error:
        report.item("check ran", False, f"{type(error).__name__}: {error}")
    print(f"scan: {report.passed} passed, {report.failed} failed", flush=True)
    return 1 if report.failed or report.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
