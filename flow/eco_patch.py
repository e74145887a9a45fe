#!/usr/bin/env python3
"""Functional patch between a routed netlist and a new synthesized one.

We simulate both netlists on the same random values at their shared cuts
(input ports, register outputs, memory and tile outputs) and compare every
endpoint: register D pins, memory and tile inputs, clock gate enables and
output ports. An endpoint whose value differs has a changed fan-in cone. Its
cone is taken from the new netlist back to the first nets whose values equal
a net of the routed netlist, which the patch then reads, so logic that did
not change is not copied. Register, port and macro names match between the
two netlists; gate and net names do not.

The values are random with several biases, so that wide ANDs and ORs also
toggle. Equal values are a strong hint, not a proof: the proof is the
equivalence check of the patched netlist against the new RTL.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

WORDS = 6
WIDTH = 1024
MASK = (1 << (WORDS * WIDTH)) - 1
BIASES = (0.5, 0.5, 0.2, 0.8, 0.04, 0.96)


# Liberty: output functions of the standard cells, pin directions of all
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            end = text.find("\n  cell", start)
            end = len(text) if end < 0 else end
            body = text[start:end]
            pins = {}
            for pin in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
                pins[pin.group(2)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            sequential = re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body)
            cells[name] = {"pins": pins, "sequential": bool(sequential)}
    return cells


def compile_function(expression):
    if expression.strip() in ("0", "1"):
        constant = expression.strip() == "1"
        return lambda v, M: M if constant else 0
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    return eval("lambda v, M: (" + text + ") & M")


# Structural Verilog: cells with their pin connections, expanded to bits
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-F_xz]+|\d+|[()\[\]{},;:.=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.cells = []
        position = 0
        depth = 0
        while position < len(stream):
            token = stream[position]
            if token == "module":
                position = stream.index(";", position) + 1
                continue
            if token == "endmodule":
                break
            if token in ("input", "output", "wire", "inout"):
                end = stream.index(";", position)
                words = stream[position + 1:end]
                bits = None
                if words and words[0] == "[":
                    bits = (int(words[1]), int(words[3]))
                    words = words[5:]
                for name in words:
                    if name == ",":
                        continue
                    self.ranges[name] = bits
                    names = self.expand(name)
                    if token == "input":
                        self.inputs.extend(names)
                    elif token == "output":
                        self.outputs.extend(names)
                position = end + 1
                continue
            if token == "assign":
                raise SystemExit(f"{path}: assign statements are not read")
            master, name = stream[position], stream[position + 1]
            end = position + 2
            pins = {}
            assert stream[end] == "(", (path, master, name)
            end += 1
            while stream[end] != ")":
                if stream[end] == ",":
                    end += 1
                    continue
                assert stream[end] == ".", (path, name, stream[end:end + 5])
                pin = stream[end + 1]
                end += 3
                depth = 1
                start = end
                while depth:
                    if stream[end] == "(":
                        depth += 1
                    elif stream[end] == ")":
                        depth -= 1
                    end += 1
                pins[pin] = self.connection(stream[start:end - 1])
            self.cells.append((master, name, pins))
            position = stream.index(";", end) + 1

    def expand(self, name):
        bits = self.ranges.get(name)
        if bits is None:
            return [name]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def connection(self, words):
        if not words:
            return []
        if words[0] == "{":
            words = words[1:-1]
        result = []
        position = 0
        while position < len(words):
            word = words[position]
            if word == ",":
                position += 1
                continue
            if "'" in word:
                size, value = word.split("'")
                value = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0]])
                result.extend(f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(size))))
                position += 1
            elif position + 1 < len(words) and words[position + 1] == "[":
                result.append(f"{word}[{words[position + 2]}]")
                position += 4
            else:
                result.extend(self.expand(word))
                position += 1
        return result


class Model:
    """One netlist as cells with bit-level pins, its cuts and its endpoints."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        self.cell_of = {}
        self.cuts = {}
        self.endpoints = {}
        self.gates = []
        for master, name, pins in netlist.cells:
            if not pins:
                continue
            self.cell_of[name] = (master, pins)
            kind = library.get(master)
            if kind is None:
                raise SystemExit(f"no Liberty cell {master} for {name}")
            outputs = []
            for pin, nets in pins.items():
                direction, _ = kind["pins"].get(pin, kind["pins"].get(re.sub(r"\[\d+\]$", "", pin), ("input", None)))
                for index, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if direction == "output":
                        self.driver[net] = (name, bit)
                        outputs.append((bit, net))
                    else:
                        self.loads[net].append((name, bit))
            functions = {pin: kind["pins"][pin][1] for pin, _ in outputs if pin in kind["pins"]}
            register = master.startswith(("DFF", "SDF"))
            if register:
                self.endpoints[f"{name}/D"] = pins["D"][0]
                for pin, net in outputs:
                    self.cuts[net] = (f"{name}/state", pin.endswith("N"))
            elif kind["sequential"] or not all(functions.values()) or not functions:
                for pin, net in outputs:
                    self.cuts[net] = (f"{name}/{pin}", False)
                if master.startswith("ICG"):
                    self.endpoints[f"{name}/ENA"] = pins["ENA"][0]
                elif not kind["sequential"]:
                    for pin, nets in pins.items():
                        direction = kind["pins"].get(pin, ("input", None))[0]
                        if direction != "output":
                            for index, net in enumerate(nets):
                                bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                                self.endpoints[f"{name}/{bit}"] = net
            else:
                self.gates.append((name, master, pins, [(pin, net, compile_function(functions[pin]))
                                                        for pin, net in outputs]))
        for port in netlist.inputs:
            self.cuts[port] = (f"port/{port}", False)
        for port in netlist.outputs:
            self.endpoints[f"port/{port}"] = port

    def simulate(self, values):
        """Values of every net, from the values of the cuts."""
        value = {"1'b0": 0, "1'b1": MASK}
        for net, (key, inverted) in self.cuts.items():
            value[net] = values[key] ^ (MASK if inverted else 0)
        order = self.order()
        for name, master, pins, outputs in order:
            inputs = {pin: value[nets[0]] for pin, nets in pins.items() if nets and nets[0] in value}
            for pin, net, function in outputs:
                value[net] = function(defaultdict(int, inputs), MASK)
        return value

    def order(self):
        ready = set(self.cuts) | {"1'b0", "1'b1"}
        waiting = defaultdict(list)
        missing = {}
        result = []
        queue = []
        for gate in self.gates:
            inputs = {nets[0] for pin, nets in gate[2].items() if nets and nets[0] not in {n for _, n, _ in gate[3]}}
            count = sum(1 for net in inputs if net not in ready)
            missing[gate[0]] = count
            if count == 0:
                queue.append(gate)
            for net in inputs:
                if net not in ready:
                    waiting[net].append(gate)
        while queue:
            gate = queue.pop()
            result.append(gate)
            for _, net, _ in gate[3]:
                for other in waiting.pop(net, []):
                    missing[other[0]] -= 1
                    if missing[other[0]] == 0:
                        queue.append(other)
        if len(result) != len(self.gates):
            stuck = [gate[0] for gate in self.gates if missing[gate[0]]][:5]
            raise SystemExit(f"combinational loop or undriven input near {stuck}")
        return result


def random_values(keys, seed):
    generator = random.Random(seed)
    values = {}
    for key in sorted(keys):
        word = 0
        for bias in BIASES:
            chunk = 0
            for bit in range(WIDTH):
                if generator.random() < bias:
                    chunk |= 1 << bit
            word = (word << WIDTH) | chunk
        values[key] = word
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("routed", help="netlist of the routed database")
    parser.add_argument("synthesized", help="netlist of the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="Tcl file of the patch, for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    sys.setrecursionlimit(100000)
    library = read_liberty(arguments.liberty)
    old = Model(Netlist(arguments.routed), library)
    new = Model(Netlist(arguments.synthesized), library)

    # The cuts must match by name
    old_keys = {key for key, _ in old.cuts.values()}
    new_keys = {key for key, _ in new.cuts.values()}
    unmatched = sorted(key for key in new_keys - old_keys if not key.startswith("port/"))
    if unmatched:
        raise SystemExit(f"cuts of the new netlist without a partner: {unmatched[:10]}")
    values = random_values(old_keys | new_keys, arguments.seed)
    old_value = old.simulate(values)
    new_value = new.simulate(values)

    # Routed nets by value, the one nearest the cuts first
    by_value = {}
    for net in list(old.cuts) + [net for gate in old.order() for _, net, _ in gate[3]]:
        by_value.setdefault(old_value[net], net)

    # Scan pins are stitched in layout, so the RTL's scan wiring is not compared
    def scan(key):
        return key.rsplit("/", 1)[1].startswith("scan_")

    changed = []
    for key, net in sorted(new.endpoints.items()):
        if scan(key):
            continue
        if key not in old.endpoints:
            raise SystemExit(f"endpoint {key} of the new netlist is not in the routed one")
        if new_value[net] != old_value[old.endpoints[key]]:
            changed.append(key)
    missing = sorted(set(old.endpoints) - set(new.endpoints))
    missing = [key for key in missing if not scan(key)]

    # The changed cones, back to nets that the routed netlist already has
    copied = {}
    inverted = {}
    used = set()

    def source(net):
        """Routed net or patch net that carries the new net's value."""
        if net in ("1'b0", "1'b1"):
            return ("old", by_value[old_value[net]]) if old_value[net] in by_value else ("const", net)
        found = by_value.get(new_value[net])
        if found is not None:
            used.add(found)
            return ("old", found)
        if net in inverted:
            return ("new", f"eco_net_inverted_{inverted[net][0]}")
        complement = by_value.get(new_value[net] ^ MASK)
        if complement is not None:
            used.add(complement)
            inverted[net] = (len(inverted), complement)
            return ("new", f"eco_net_inverted_{inverted[net][0]}")
        name, _ = new.driver[net]
        if name not in copied:
            master, pins = new.cell_of[name]
            copied[name] = None
            connections = {}
            for pin, nets in pins.items():
                direction = library[master]["pins"][pin][0]
                connections[pin] = ("out", f"eco_net_{net_id(nets[0])}") if direction == "output" \
                    else source(nets[0])
            copied[name] = (master, connections)
        return ("new", f"eco_net_{net_id(net)}")

    ids = {}

    def net_id(net):
        return ids.setdefault(net, len(ids))

    rewired = []
    for key in changed:
        rewired.append((key, source(new.endpoints[key])))

    with open(arguments.patch, "w") as handle:
        handle.write("# Functional patch, written by flow/eco_patch.py; do not edit\n")
        for index, old_net in sorted(inverted.values()):
            handle.write(f"eco_inverter eco_inverter_{index} eco_net_inverted_{index} {{{old_net}}}\n")
        for number, (name, (master, connections)) in enumerate(sorted(copied.items())):
            pins = " ".join(f"{pin} {{{kind} {{{target}}}}}" for pin, (kind, target) in sorted(connections.items()))
            handle.write(f"eco_cell eco_{number} {master} {{{name}}} {{{pins}}}\n")
        for key, (kind, target) in rewired:
            instance, pin = key.rsplit("/", 1)
            if instance == "port":
                raise SystemExit(f"output port {pin} changed; the patch stage does not drive ports")
            handle.write(f"eco_rewire {{{instance}}} {pin} {{{kind} {{{target}}}}}\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"routed netlist: {arguments.routed}, {len(old.cell_of)} cells\n")
        handle.write(f"new netlist: {arguments.synthesized}, {len(new.cell_of)} cells\n")
        handle.write(f"random values: {WORDS * WIDTH} per cut, seed {arguments.seed}\n")
        handle.write(f"endpoints compared: {len(new.endpoints)}, changed: {len(changed)}\n")
        handle.write(f"routed endpoints without a partner (scan pins left out): {len(missing)}\n")
        for key in missing[:20]:
            handle.write(f"  {key}\n")
        handle.write(f"cells copied from the new netlist: {len(copied)}, inverters: {len(inverted)}\n")
        handle.write(f"routed nets that the patch reads: {len(used)}\n")
        handle.write("changed endpoints:\n")
        for key in changed:
            handle.write(f"  {key}\n")
    print(f"eco_patch: {len(changed)} changed endpoints, {len(copied)} cells copied, {len(inverted)} inverters")
    if missing:
        print(f"eco_patch: {len(missing)} routed endpoints have no partner; see {arguments.report}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
