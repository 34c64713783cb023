#!/usr/bin/env python3
# Metal-only change on the spare cells

import argparse
import gzip
import math
import random
import re
import sys
import time

SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL", "ASYNC", "fake", "TIE")
UNESCAPE = re.compile(r"\\(.)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+(?:_slvt)?)_(\d+)$")
RANDOM_WORDS = 4096
ROUTE_LAYER = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)")
VIA_NAME = re.compile(r"\)\s+(?:via|VIA)(\d)_?(\d)")

# The change points, as the register map of release 1.3 defines them. Each
# register is found by its instance name, which synthesis keeps, and each
# net by its logic function over the access registers and the core reset.
REGISTERS = {
    "addr": "u_regs.u_port.access_addr[{}]$",
    "write": "u_regs.u_port.access_write$",
    "wdata": "u_regs.u_port.access_wdata[{}]$",
    "request": "u_regs.u_req_sync.q$",
    "done": "u_regs.u_core.access_done$",
    "reset": "u_core_reset.assert3$",
    "tenure": "u_regs.u_core.tenure[{}]$",
    "peak": "u_regs.u_core.fifo_peak[{}]$",
    "level": "u_regs.u_core.level_seen[{}]$",
    "dropped": "u_sched.event_dropped$",
    "event": "u_regs.u_core.event_seen[{}]$",
    "rdata": "u_regs.u_core.access_rdata[{}]$",
}
ADDRESS = {"SEARCH": 0x01, "STATUS": 0x04, "FIFO_PEAK": 0x11}
DROPPED_EVENT = 2
SPARE_CLOCK = "clk_core"


def log(message):
    print(f"[eco_patch {time.strftime('%H:%M:%S')}] {message}", flush=True)


def unescape(name):
    return UNESCAPE.sub(r"\1", name)


def read_liberty(paths):
    """Pins of every cell as {cell: {pin: (direction, function)}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            for match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[match.end():match.end() + 4000]
                head = head.split("timing", 1)[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
                pins[match.group(1)] = (direction.group(1) if direction else None,
                                        function.group(1) if function else None)
            cells[name] = pins
    if not cells:
        raise SystemExit("FAIL no cell read from the Liberty files")
    return cells


def read_def(path, held_from):
    """Components {name: (master, (x, y))}, nets {name: [(inst, pin)]}, the
    nets with wire or vias on the held layers, and the database units."""
    components, nets, units = {}, {}, None
    held = set()
    section, net, listing = None, None, False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "components" and text.startswith("- "):
                words = text.split()
                place = PLACEMENT.search(text)
                components[unescape(words[1])] = (words[2], (int(place.group(1)), int(place.group(2))) if place else None)
            elif section == "nets":
                if text.startswith("- "):
                    raw = text.split()[1]
                    net = unescape(raw)
                    nets[net] = []
                    listing = True
                    text = text[2 + len(raw):]
                if net is None:
                    continue
                if not listing:
                    for layer in ROUTE_LAYER.findall(text):
                        if int(layer[1:]) >= held_from:
                            held.add(net)
                    for lower, _ in VIA_NAME.findall(text):
                        if int(lower) >= held_from - 1:
                            held.add(net)
                if listing:
                    cut = text.find("+")
                    for match in CONNECTION.finditer(text if cut < 0 else text[:cut]):
                        nets[net].append((unescape(match.group(1)), match.group(2)))
                    if cut >= 0:
                        listing = False
                        rest = text[cut:]
                        for layer in ROUTE_LAYER.findall(rest):
                            if int(layer[1:]) >= held_from:
                                held.add(net)
                        for lower, _ in VIA_NAME.findall(rest):
                            if int(lower) >= held_from - 1:
                                held.add(net)
                if text.endswith(";"):
                    net, listing = None, False
    if units is None or not components or not nets:
        raise SystemExit(f"FAIL {path}: no units, components or nets read")
    return components, nets, held, units


class Design:
    def __init__(self, components, nets, cells, units):
        self.components, self.nets, self.cells, self.units = components, nets, cells, units
        self.pin_net, self.driver, self.loads = {}, {}, {}
        for net, connections in nets.items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    self.driver.setdefault(net, ("PIN", pin))
                    continue
                master = components[inst][0]
                if master not in cells:
                    continue
                if cells[master].get(pin, (None,))[0] == "output":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.support_cache = {}
        self.expressions = {}

    def master(self, inst):
        return self.components[inst][0]

    def location(self, inst):
        x, y = self.components[inst][1]
        return x / self.units, y / self.units

    def instance(self, prefix):
        hits = [name for name in self.components if name.startswith(prefix)]
        if len(hits) != 1:
            raise SystemExit(f"FAIL register {prefix}: {len(hits)} instances match")
        return hits[0]

    def is_source(self, net):
        driver = self.driver.get(net)
        return driver is None or driver[0] == "PIN" or self.master(driver[0]).startswith(SEQUENTIAL)

    def inputs(self, inst):
        return [pin for pin, (direction, _) in self.cells[self.master(inst)].items() if direction == "input"]

    def support(self, net):
        if net not in self.support_cache:
            if self.is_source(net):
                result = frozenset([net])
            else:
                inst = self.driver[net][0]
                result = frozenset().union(*(self.support(self.pin_net[(inst, pin)]) for pin in self.inputs(inst)))
            self.support_cache[net] = result
        return self.support_cache[net]

    def cone(self, net, found):
        if net in found or self.is_source(net):
            return found
        found.add(net)
        inst = self.driver[net][0]
        for pin in self.inputs(inst):
            self.cone(self.pin_net[(inst, pin)], found)
        return found

    def evaluate(self, net, values, mask, memo):
        if net in values:
            return values[net]
        if net in memo:
            return memo[net]
        driver = self.driver.get(net)
        if driver is not None and driver[0] != "PIN" and self.master(driver[0]).startswith("TIELO"):
            return 0
        if driver is not None and driver[0] != "PIN" and self.master(driver[0]).startswith("TIEHI"):
            return mask
        if self.is_source(net):
            raise KeyError(net)
        inst, pin = driver
        key = (self.master(inst), pin)
        if key not in self.expressions:
            function = self.cells[key[0]][pin][1]
            text = function.replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", text)
            self.expressions[key] = compile(text, key[0], "eval")
        inputs = {p: self.evaluate(self.pin_net[(inst, p)], values, mask, memo) for p in self.inputs(inst)}
        result = eval(self.expressions[key], {}, {"v": inputs}) & mask
        memo[net] = result
        return result


def truth_tables(names):
    """Exhaustive patterns of the named source nets, as integers of 2**n bits."""
    mask = (1 << (1 << len(names))) - 1
    values = {}
    for index, name in enumerate(names):
        pattern = 0
        for row in range(1 << len(names)):
            if (row >> index) & 1:
                pattern |= 1 << row
        values[name] = pattern
    return values, mask


class Registers:
    """Register values as truth tables over the access registers and the reset."""

    def __init__(self, design):
        self.design = design
        self.nets = {}
        for bit in range(8):
            self.nets[f"addr{bit}"] = self.output("addr", bit)
        for key in ("write", "request", "done", "reset"):
            self.nets[key] = self.output(key)
        self.names = list(self.nets.values())
        self.values, self.mask = truth_tables(self.names)
        # each QN net holds the inverted register
        self.q = {key: ~self.values[net] & self.mask for key, net in self.nets.items()}

    def output(self, key, bit=None):
        pattern = REGISTERS[key] if bit is None else REGISTERS[key].format(bit)
        inst = self.design.instance(pattern)
        return self.design.pin_net[(inst, "QN")]

    def address(self, value):
        result = self.mask
        for bit in range(8):
            level = self.q[f"addr{bit}"]
            result &= level if (value >> bit) & 1 else ~level & self.mask
        return result

    def functions(self):
        perform = self.q["request"] & ~self.q["done"] & self.mask
        # assert3 is the synchronizer's released level, so reset is its inverse
        reset = ~self.q["reset"] & self.mask
        peak_decode = self.address(ADDRESS["FIFO_PEAK"])
        return {
            "peak_decode": peak_decode,
            "no_peak_decode": ~peak_decode & self.mask,
            "no_write": ~self.q["write"] & self.mask,
            "reset": reset,
            "no_reset": ~reset & self.mask,
            "perform": perform,
            "no_perform": ~perform & self.mask,
            "write": self.q["write"],
            "status": self.address(ADDRESS["STATUS"]),
            "peak_clear_or_reset": (perform & self.q["write"] & self.address(ADDRESS["FIFO_PEAK"])) | reset,
        }

    def find(self, cone, function):
        """Nets of the cone whose function over these registers is the one named."""
        target = self.functions()[function]
        allowed = set(self.names)
        hits = []
        for net in sorted(cone):
            if self.design.support(net) <= allowed:
                if self.design.evaluate(net, self.values, self.mask, {}) == target:
                    hits.append(net)
        return hits


def spare_islands(design, clock_nets):
    """Free spares as {kind: [(inst, island, x, y)]}; a spare is free when its
    inputs sit on its island's tie and its output drives nothing."""
    ties = {}
    for inst in design.components:
        match = re.match(r"^spare_(\d+)_tie$", inst)
        if match:
            ties[match.group(1)] = design.pin_net.get((inst, "L"))
    free = {}
    for inst in design.components:
        match = SPARE_NAME.match(inst)
        if not match:
            continue
        island, kind = match.group(1), match.group(2)
        tie = ties.get(island)
        master = design.master(inst)
        tied = True
        output_free = True
        for pin, (direction, _) in design.cells[master].items():
            net = design.pin_net.get((inst, pin))
            if direction == "output":
                output_free = net is None or not design.loads.get(net)
            elif pin == "CLK":
                tied = tied and net in clock_nets
            elif net != tie:
                tied = False
        if tied and output_free:
            x, y = design.location(inst)
            free.setdefault(kind, []).append((inst, island, x, y))
    return free


def clock_tree(design, port):
    """Nets of a clock's tree, from its port through buffers and gates."""
    nets, todo = set(), [port]
    while todo:
        net = todo.pop()
        if net in nets:
            continue
        nets.add(net)
        for inst, pin in design.loads.get(net, []):
            master = design.master(inst)
            if master.startswith(("BUF", "INV", "ICG", "CKINV")):
                for out, (direction, _) in design.cells[master].items():
                    if direction == "output" and (inst, out) in design.pin_net:
                        todo.append(design.pin_net[(inst, out)])
    return nets


class Patch:
    """Gates of the change, each on the nearest free spare of its kind."""

    def __init__(self, design, free, reach):
        self.design, self.free, self.reach = design, free, reach
        self.gates = []
        self.rewires = []
        self.net_places = {}

    def place_of(self, net):
        places = []
        driver = self.design.driver.get(net)
        if driver and driver[0] != "PIN":
            places.append(self.design.location(driver[0]))
        if net in self.net_places:
            places.append(self.net_places[net])
        return places

    def gate(self, change, name, kind, pins, output, sinks=(), near=None, at=None):
        """Take a spare of KIND for the gate NAME; PINS maps its inputs to nets
        or to earlier gates' outputs, and SINKS lists the (inst, pin) that its
        output net OUTPUT takes over."""
        places = []
        for net in pins.values():
            places += self.place_of(net)
        for inst, _ in sinks:
            places.append(self.design.location(inst))
        if near:
            places.append(near)
        if not places:
            raise SystemExit(f"FAIL {name}: no placed pin to measure from")
        cx = sum(p[0] for p in places) / len(places)
        cy = sum(p[1] for p in places) / len(places)
        if at:
            cx, cy = at
        candidates = self.free.get(kind, [])
        if not candidates:
            raise SystemExit(f"FAIL {name}: no free spare of kind {kind}")
        best = min(candidates, key=lambda c: abs(c[2] - cx) + abs(c[3] - cy))
        candidates.remove(best)
        inst, island, x, y = best
        distance = max(abs(x - p[0]) + abs(y - p[1]) for p in places)
        self.net_places[output] = (x, y)
        self.gates.append({"change": change, "gate": name, "kind": kind, "spare": inst,
                           "master": self.design.master(inst), "island": island,
                           "x": x, "y": y, "distance": distance, "pins": pins,
                           "output": output, "sinks": list(sinks)})
        return output

    def apply(self):
        """The patched connections, on a copy of the design's net lists."""
        nets = {net: list(connections) for net, connections in self.design.nets.items()}
        for gate in self.gates:
            inst = gate["spare"]
            master = gate["master"]
            out = [p for p, (d, _) in self.design.cells[master].items() if d == "output"][0]
            moved = set(gate["pins"]) | {out}
            for net in nets.values():
                net[:] = [c for c in net if not (c[0] == inst and c[1] in moved)]
            for pin, net in gate["pins"].items():
                nets.setdefault(net, []).append((inst, pin))
            nets.setdefault(gate["output"], []).append((inst, out))
            for sink in gate["sinks"]:
                for net in nets.values():
                    if sink in net and net is not nets[gate["output"]]:
                        net.remove(sink)
                nets[gate["output"]].append(sink)
        return nets


def read_chains(path):
    """Chain entries as (chain, order, instance, inversions, clock)."""
    entries = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 5:
                raise SystemExit(f"FAIL {path}: unreadable line {line.strip()}")
            entries.append((int(words[0]), int(words[1]), words[2], int(words[3]), words[4]))
    if not entries:
        raise SystemExit(f"FAIL {path} lists no chain")
    return entries


def write_chains(path, entries, link, spare):
    """The chain list with the spare ahead of LINK; it adds one inversion to
    every flop after it on the chain."""
    chain, order = link[0], link[1]
    with open(path, "w") as out:
        out.write("# generated by scripts/eco_patch.py from the archived chain list: chain order instance inversions clock\n")
        for entry in entries:
            number, position, inst, inversions, clock = entry
            if number == chain and position == order:
                out.write(f"{number} {position} {spare} {inversions} {clock}\n")
            if number == chain and position >= order:
                position += 1
                inversions += 1
            out.write(f"{number} {position} {inst} {inversions} {clock}\n")


def write_tcl(patch, path, revision):
    design = patch.design
    with open(path, "w") as out:
        out.write(f"# Generated by scripts/eco_patch.py for {revision}: metal-only change 1\n\n")
        out.write("set block [ord::get_db_block]\n")
        out.write("set eco_touched_nets {}\n\n")
        for gate in patch.gates:
            inst = gate["spare"]
            master = gate["master"]
            out.write(f"# {gate['change']} {gate['gate']}: {gate['kind']} at island {gate['island']}\n")
            out.write(f"set inst [$block findInst {{{inst}}}]\n")
            for pin, net in gate["pins"].items():
                out.write(f"eco_connect $inst {pin} {{{net}}}\n")
            out_pin = [p for p, (d, _) in design.cells[master].items() if d == "output"][0]
            out.write(f"eco_connect $inst {out_pin} {{{gate['output']}}}\n")
            for sink_inst, sink_pin in gate["sinks"]:
                out.write(f"eco_connect [$block findInst {{{sink_inst}}}] {sink_pin} {{{gate['output']}}}\n")
            out.write("\n")


def random_check(design, nets_after, checks, words):
    """Compare patched nets with their intended functions on random words."""
    patched = Design(design.components, nets_after, design.cells, design.units)
    sources = set()
    for net, _ in checks:
        sources |= patched.support(net)
    mask = (1 << words) - 1
    rng = random.Random(1)
    values = {net: rng.getrandbits(words) for net in sorted(sources)}
    failures = 0
    for net, intended in checks:
        got = patched.evaluate(net, values, mask, {})
        want = intended(values, mask, patched) & mask
        status = "PASS" if got == want else "FAIL"
        failures += status == "FAIL"
        print(f"{status} function of {net} on {words} random words")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--reach", type=float, default=30.0)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--held", required=True, help="list of the nets with wire on the held layers")
    parser.add_argument("--chains", required=True, help="scan chain list of the archived layout")
    parser.add_argument("--chains-out", required=True, help="scan chain list after the change")
    parser.add_argument("--held-from", type=int, default=5,
                        help="lowest metal layer whose masks the change must keep")
    args = parser.parse_args()

    log(f"reading {args.def_file}")
    components, nets, held, units = read_def(args.def_file, args.held_from)
    cells = read_liberty(args.liberty)
    design = Design(components, nets, cells, units)
    registers = Registers(design)
    log(f"{len(components)} components, {len(nets)} nets, {len(held)} with wire on M{args.held_from} or above")

    def register(key, bit=None):
        return design.instance(REGISTERS[key] if bit is None else REGISTERS[key].format(bit))

    def raw_qn(key, bit=None):
        return design.pin_net[(register(key, bit), "QN")]

    def qn(key, bit=None):
        return lower_only(raw_qn(key, bit), f"the QN of {key}")

    def d_net(inst):
        return design.pin_net[(inst, "D")]

    def lower_only(net, what):
        # A net that the change touches is routed anew, so it must have no
        # wire on the held layers.
        if net in held:
            raise SystemExit(f"FAIL {what} ({net}) has wire on the held layers")
        return net

    def nearest(hits, point, what):
        """The net of HITS without held wire whose driver is nearest to POINT."""
        usable = [net for net in hits if net not in held]
        if not usable:
            raise SystemExit(f"FAIL no net for {what} without wire on the held layers ({len(hits)} with)")

        def distance(net):
            x, y = design.location(design.driver[net][0])
            return abs(x - point[0]) + abs(y - point[1])
        return min(usable, key=distance)

    clock_nets = clock_tree(design, SPARE_CLOCK)
    free = spare_islands(design, clock_nets)
    log("free spares: " + ", ".join(f"{k} {len(v)}" for k, v in sorted(free.items())))
    patch = Patch(design, free, args.reach)

    # cones that hold the access decode, the reset levels and the clear
    tenure = register("tenure", 0)
    tenure_d = lower_only(d_net(tenure), "the D net of tenure[0]")
    rdata3 = register("rdata", 3)
    access_cone = set()
    for bit in range(8):
        design.cone(d_net(register("peak", bit)), access_cone)
        design.cone(d_net(register("rdata", bit)), access_cone)
        design.cone(d_net(register("tenure", bit % 3)), access_cone)
    reset_cone = set(access_cone)
    for bit in range(10):
        design.cone(d_net(register("event", bit)), reset_cone)

    # C1: tenure[0] takes the reset level into its D, so SEARCH resets to 0x38
    reset_level = nearest(registers.find(reset_cone, "reset"), design.location(tenure), "the core reset level")
    patch.gate("C1", "tenure0_reset_one", "ao22",
               {"A1": reset_level, "A2": reset_level, "B1": tenure_d, "B2": tenure_d},
               "eco_c1_tenure0_d", sinks=[(tenure, "D")])

    # C2: one positive term of the FIFO_PEAK clear takes AND wdata[0]
    peak_cone = set()
    for bit in range(8):
        design.cone(d_net(register("peak", bit)), peak_cone)
    clear_hits = registers.find(peak_cone, "peak_clear_or_reset")
    if len(clear_hits) != 1:
        raise SystemExit(f"FAIL {len(clear_hits)} nets hold the FIFO_PEAK clear-or-reset term")
    clear = clear_hits[0]
    clear_gate = design.driver[clear][0]
    options = []
    for pin in design.inputs(clear_gate):
        net = design.pin_net[(clear_gate, pin)]
        for term, inverse in (("write", "no_write"), ("peak_decode", "no_peak_decode"), ("perform", "no_perform")):
            if net not in held and registers.find({net}, term):
                inverse_hits = [n for n in registers.find(access_cone | {raw_qn("write")}, inverse) if n not in held]
                if inverse_hits:
                    options.append((pin, net, term, nearest(inverse_hits, design.location(clear_gate), inverse)))
    if not options:
        raise SystemExit(f"FAIL no input of {clear_gate} can take the wdata[0] term on the lower layers")
    pin, net, term, inverse_net = options[0]
    log(f"C2: {clear_gate}/{pin} ({term}, {net}) takes AND wdata[0]")
    patch.gate("C2", "peak_clear_bit0", "nor2",
               {"A": inverse_net, "B": qn("wdata", 0)},
               "eco_c2_term_bit0", sinks=[(clear_gate, pin)])

    # C3: DROP_SEEN on a spare flop of clk_core, its clear and its read
    here = design.location(rdata3)
    status = nearest(registers.find(access_cone, "status"), here, "the STATUS address decode")
    perform = nearest(registers.find(access_cone, "perform"), here, "the access perform level")
    no_reset = nearest(registers.find(reset_cone, "no_reset"), here, "the core reset's inverse")
    rdata_old = lower_only(d_net(rdata3), "the D net of access_rdata[3]")
    dropped = register("dropped")
    drop_place = design.location(dropped)

    # the dropped event's level, from an inverter beside its register
    drop_level = patch.gate("C3", "drop_event", "inv", {"A": qn("dropped")}, "eco_c3_drop", at=drop_place)
    flop = patch.gate("C3", "drop_seen", "flop", {"D": "eco_c3_next"}, "eco_c3_drop_seen_n", near=here)
    flop_gate = patch.gates[-1]

    # DROP_SEEN joins the nearest core chain ahead of a chain flop whose
    # scan input and enable nets have no held wire
    chains = read_chains(args.chains)
    spare_place = (flop_gate["x"], flop_gate["y"])
    link = None
    for entry in sorted((e for e in chains if e[4] == SPARE_CLOCK and e[1] > 0),
                        key=lambda e: abs(design.location(e[2])[0] - spare_place[0])
                        + abs(design.location(e[2])[1] - spare_place[1])):
        scan_in = design.pin_net.get((entry[2], "SI"))
        enable = design.pin_net.get((entry[2], "SE"))
        if scan_in and enable and scan_in not in held and enable not in held:
            link = entry
            break
    if link is None:
        raise SystemExit("FAIL no core chain link near the DROP_SEEN flop without held wire")
    flop_gate["pins"].update({"SI": design.pin_net[(link[2], "SI")], "SE": design.pin_net[(link[2], "SE")]})
    flop_gate["sinks"] = [(link[2], "SI")]
    log(f"C3: DROP_SEEN joins chain {link[0]} ahead of {link[2]} (order {link[1]})")
    write_chains(args.chains_out, chains, link, flop_gate["spare"])
    read_enable = patch.gate("C3", "status_read_n", "nand2", {"A": status, "B": perform}, "eco_c3_status_read_n")
    write_bit3 = patch.gate("C3", "write_bit3", "nor2", {"A": qn("write"), "B": qn("wdata", 3)}, "eco_c3_write_bit3")
    write_bit3_n = patch.gate("C3", "write_bit3_n", "inv", {"A": write_bit3}, "eco_c3_write_bit3_n")
    clear3 = patch.gate("C3", "status_clear", "nor2", {"A": read_enable, "B": write_bit3_n}, "eco_c3_clear")
    hold = patch.gate("C3", "drop_hold", "nor2", {"A": flop, "B": clear3}, "eco_c3_hold")
    patch.gate("C3", "drop_next", "ao22", {"A1": drop_level, "A2": no_reset, "B1": no_reset, "B2": hold},
               "eco_c3_next", at=(flop_gate["x"], flop_gate["y"]))
    read = patch.gate("C3", "status_bit3", "nor2", {"A": read_enable, "B": flop}, "eco_c3_read")
    patch.gate("C3", "rdata3_or", "ao22", {"A1": rdata_old, "A2": rdata_old, "B1": read, "B2": read},
               "eco_c3_rdata3_d", sinks=[(rdata3, "D")])

    # every tie net that gives up pins is routed anew too
    for gate in patch.gates:
        tie = design.pin_net.get((f"spare_{gate['island']}_tie", "L"))
        lower_only(tie, f"the tie net of island {gate['island']}")

    # check the patched functions against the register map on random words
    after = patch.apply()

    def intended_tenure(v, mask, p):
        return p.evaluate(tenure_d, v, mask, {}) | p.evaluate(reset_level, v, mask, {})

    def intended_clear(v, mask, p):
        g = lambda key, bit=None: ~v[raw_qn(key, bit)]
        perform_level = g("request") & ~g("done")
        decode = ~0
        for bit in range(8):
            level = g("addr", bit)
            decode &= level if (ADDRESS["FIFO_PEAK"] >> bit) & 1 else ~level
        return (perform_level & g("write") & g("wdata", 0) & decode) | ~g("reset")

    def intended_next(v, mask, p):
        g = lambda key, bit=None: ~v[raw_qn(key, bit)]
        perform_level = g("request") & ~g("done")
        decode = ~0
        for bit in range(8):
            level = g("addr", bit)
            decode &= level if (ADDRESS["STATUS"] >> bit) & 1 else ~level
        seen = ~v["eco_c3_drop_seen_n"]
        clear_now = perform_level & g("write") & g("wdata", 3) & decode
        return g("reset") & (g("dropped") | (seen & ~clear_now))

    def intended_rdata(v, mask, p):
        g = lambda key, bit=None: ~v[raw_qn(key, bit)]
        perform_level = g("request") & ~g("done")
        decode = ~0
        for bit in range(8):
            level = g("addr", bit)
            decode &= level if (ADDRESS["STATUS"] >> bit) & 1 else ~level
        return p.evaluate(rdata_old, v, mask, {}) | (perform_level & decode & ~v["eco_c3_drop_seen_n"])

    checks = [("eco_c1_tenure0_d", intended_tenure), (clear, intended_clear),
              ("eco_c3_next", intended_next), ("eco_c3_rdata3_d", intended_rdata)]
    failures = random_check(design, after, checks, RANDOM_WORDS)

    write_tcl(patch, args.tcl, args.revision)
    with open(args.held, "w") as out:
        out.write("".join(f"{net}\n" for net in sorted(held)))
    with open(args.table, "w") as table:
        table.write("change\tgate\tkind\tspare\tmaster\tisland\tx_um\ty_um\tdistance_um\toutput\tsinks\n")
        for gate in patch.gates:
            sinks = ",".join(f"{i}/{p}" for i, p in gate["sinks"]) or "-"
            table.write(f"{gate['change']}\t{gate['gate']}\t{gate['kind']}\t{gate['spare']}\t{gate['master']}\t"
                        f"{gate['island']}\t{gate['x']:.2f}\t{gate['y']:.2f}\t{gate['distance']:.1f}\t"
                        f"{gate['output']}\t{sinks}\n")
    for gate in patch.gates:
        print(f"{gate['change']} {gate['gate']:18s} {gate['spare']:24s} island {gate['island']} "
              f"{gate['distance']:6.1f} um")
    far = [g for g in patch.gates if g["distance"] > 2 * args.reach]
    for gate in far:
        print(f"NOTE {gate['gate']} spans {gate['distance']:.1f} um to its farthest pin")
    if failures:
        print("PATCH FAIL")
        sys.exit(1)
    print(f"PATCH PASS {len(patch.gates)} spares")


if __name__ == "__main__":
    main()
