#!/usr/bin/env python3
# Metal-only ECO patch from spare cells

import argparse
import collections
import fnmatch
import gzip
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import Netlist, plain, read_lef_pins  # noqa: E402

WORDS = 128
CONE_DEPTH = 8
SIBLING_DEPTH = 3
MOST_CUTS = 10
SPARE_GROUP = re.compile(r"^group\s+(\S+)\s+([-\d.]+)\s+([-\d.]+)")
SPARE_CELL = re.compile(r"^\s+(\S+)\s+(\S+)")


# Netlist with the bus pins of macros taken bit by bit
class BusNetlist(Netlist):
    def __init__(self, path, directions):
        super().__init__(path, directions)
        text = open(path).read()
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.S | re.M):
            master, name, body = match.groups()
            if master not in directions or "{" not in body:
                continue
            name = plain(name)
            for pin, members in re.findall(r"\.(\w+)\(\s*\{(.*?)\}\s*\)", body, re.S):
                nets = [plain(net) for net in re.findall(r"\\\S+\s|[^\s,]+", members)]
                for index, net in enumerate(reversed(nets)):
                    bit = f"{pin}[{index}]"
                    if net.startswith(("1'b", "'")):
                        continue
                    self.cells[name][1][bit] = net
                    if directions[master].get(bit) == "OUTPUT":
                        self.driver[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))


# Liberty functions of the cells, and which cells hold state
def read_liberty(paths):
    functions = {}
    stateful = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", words)
                if match:
                    cell, pin = match.group(1), None
                    functions.setdefault(cell, {})
                    continue
                if cell is None:
                    continue
                match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", words)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", words) or \
                        words.startswith("clock_gating_integrated_cell"):
                    stateful.add(cell)
                    continue
                match = re.match(r"function\s*:\s*\"(.*)\"\s*;", words)
                if match and pin:
                    functions[cell][pin] = match.group(1)
    return functions, stateful


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "ONES", text)
    text = re.sub(r"\b0\b", "ZEROS", text)
    return text


class Model:
    """Bit-parallel simulation of a netlist's combinational logic between its
    state-holding cells, ports and macros, each of which is a free variable"""

    def __init__(self, netlist, functions, stateful, fixed):
        self.netlist = netlist
        self.functions = functions
        self.stateful = stateful
        self.fixed = fixed
        self.compiled = {}
        self.values = {}
        self.level = {}

    def boundary(self, name):
        master = self.netlist.cells[name][0]
        return master in self.stateful or master not in self.functions or not self.functions[master]

    def output_value(self, name, pin, variables):
        master = self.netlist.cells[name][0]
        function = self.functions.get(master, {}).get(pin, "")
        if master in self.stateful and re.fullmatch(r"\(?\s*!?\s*IQN?\s*\)?", function or ""):
            value = variables(name)
            return ~value if ("IQN" in function) != ("!" in function) else value
        return variables(f"{name}/{pin}")

    def evaluate(self, variables):
        ones = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF))
        zeros = numpy.zeros(WORDS, dtype=numpy.uint64)
        values = {}
        for net, value in self.fixed.items():
            values[net] = ones if value else zeros
        order = []
        pending = collections.Counter()
        ready = []
        for name, (master, pins) in self.netlist.cells.items():
            if self.boundary(name):
                for pin, net in pins.items():
                    if self.netlist.directions[master].get(pin) == "OUTPUT" and net not in values:
                        values[net] = self.output_value(name, pin, variables)
                continue
            inputs = [net for pin, net in pins.items() if self.netlist.directions[master].get(pin) != "OUTPUT"]
            pending[name] = len(inputs)
            ready.append(name)
        for net in self.netlist.inputs:
            if net not in values:
                values[net] = variables(net)
        level = {net: 0 for net in values}

        # Evaluate the cells in order of their inputs
        waiting = collections.defaultdict(list)
        for name in ready:
            master, pins = self.netlist.cells[name]
            missing = [net for pin, net in pins.items()
                       if self.netlist.directions[master].get(pin) != "OUTPUT" and net not in values]
            if missing:
                pending[name] = len(set(missing))
                for net in set(missing):
                    waiting[net].append(name)
            else:
                order.append(name)
        position = 0
        while position < len(order):
            name = order[position]
            position += 1
            master, pins = self.netlist.cells[name]
            inputs = {pin: values[net] for pin, net in pins.items()
                      if self.netlist.directions[master].get(pin) != "OUTPUT"}
            depth = 1 + max([level[net] for pin, net in pins.items()
                             if self.netlist.directions[master].get(pin) != "OUTPUT"] or [0])
            for pin, net in pins.items():
                if self.netlist.directions[master].get(pin) != "OUTPUT":
                    continue
                code = self.compiled.setdefault((master, pin), compile(
                    python_expression(self.functions[master][pin]), f"{master}/{pin}", "eval"))
                value = eval(code, {"ONES": ones, "ZEROS": zeros}, inputs)
                values[net] = value
                level[net] = depth
                for waiter in waiting.pop(net, []):
                    pending[waiter] -= 1
                    if pending[waiter] == 0:
                        order.append(waiter)
        if waiting:
            sys.exit(f"metal-patch: {len(waiting)} nets have no value, such as {sorted(waiting)[:3]} (a loop or an undriven net)")
        self.values = values
        self.level = level
        return values


def random_variables(seed):
    cache = {}

    def variables(name):
        if name not in cache:
            generator = numpy.random.default_rng([seed, zlib_hash(name)])
            cache[name] = generator.integers(0, 2**63, size=WORDS, dtype=numpy.uint64) * numpy.uint64(2) + \
                generator.integers(0, 2, size=WORDS, dtype=numpy.uint64)
        return cache[name]
    return variables


def zlib_hash(name):
    import zlib
    return zlib.crc32(name.encode())


# Pins whose function the patch must keep or change
def targets(netlist, model):
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if not model.boundary(name):
            continue
        for pin, net in pins.items():
            direction = netlist.directions[master].get(pin)
            if direction == "OUTPUT" or pin in ("CLK", "SE", "SI") or pin.startswith("clk"):
                continue
            found[(name, pin)] = net
    for net in netlist.outputs:
        found[("", net)] = net
    return found


def cone(netlist, model, net, depth):
    seen = {net: 0}
    frontier = [net]
    while frontier:
        following = []
        for current in frontier:
            cell, _ = netlist.driver.get(current, ("", ""))
            if not cell or model.boundary(cell) or seen[current] >= depth:
                continue
            master, pins = netlist.cells[cell]
            for pin, source in pins.items():
                if netlist.directions[master].get(pin) != "OUTPUT" and source not in seen:
                    seen[source] = seen[current] + 1
                    following.append(source)
        frontier = following
    return seen


def support(netlist, model, net, limit=4000):
    found = set()
    seen = {net}
    frontier = [net]
    while frontier and len(seen) < limit:
        current = frontier.pop()
        cell, _ = netlist.driver.get(current, ("", ""))
        if not cell:
            found.add(current)
            continue
        if model.boundary(cell):
            found.add(cell)
            continue
        master, pins = netlist.cells[cell]
        for pin, source in pins.items():
            if netlist.directions[master].get(pin) != "OUTPUT" and source not in seen:
                seen.add(source)
                frontier.append(source)
    return found


def bits(signature):
    return numpy.unpackbits(signature.view(numpy.uint8), bitorder="little").astype(numpy.int64)


def conflicts(keys, target):
    ones = numpy.bincount(keys, weights=target)
    total = numpy.bincount(keys)
    return float(numpy.sum(ones * (total - ones)))


# Smallest set of base nets that the new function is a function of
def rectify(target_bits, candidates, base_bits, first):
    chosen = []
    keys = numpy.zeros(len(target_bits), dtype=numpy.int64)
    order = ([first] if first in candidates else []) + [net for net in candidates if net != first]
    remaining = conflicts(keys, target_bits)
    while remaining > 0:
        if len(chosen) >= MOST_CUTS:
            return None
        best = None
        for net in order:
            if net in chosen:
                continue
            trial = conflicts(keys * 2 + base_bits[net], target_bits)
            if best is None or trial < best[0]:
                best = (trial, net)
            if chosen == [] and net == first and trial < remaining:
                best = (trial, net)
                break
        if best is None or best[0] >= remaining:
            return None
        remaining = best[0]
        chosen.append(best[1])
        keys = keys * 2 + base_bits[best[1]]

    # Drop the cuts that the others make redundant, latest pick first
    for net in list(reversed(chosen)):
        rest = [other for other in chosen if other != net]
        trial = numpy.zeros(len(target_bits), dtype=numpy.int64)
        for other in rest:
            trial = trial * 2 + base_bits[other]
        if conflicts(trial, target_bits) == 0:
            chosen = rest
    keys = numpy.zeros(len(target_bits), dtype=numpy.int64)
    for net in chosen:
        keys = keys * 2 + base_bits[net]
    table = {}
    for key, value in zip(keys.tolist(), target_bits.tolist()):
        table[key] = value
    return chosen, table


# Layers that each routed net of a DEF uses, vias by their cut layers
# Two-level form of a function with free combinations, by prime implicants
def sum_of_products(width, ones, free):
    terms = {(value, 0) for value in ones | free}
    primes = set()
    while terms:
        merged = set()
        used = set()
        by_mask = collections.defaultdict(set)
        for value, mask in terms:
            by_mask[mask].add(value)
        for mask, values in by_mask.items():
            for value in values:
                for bit in range(width):
                    if not (mask >> bit) & 1 and not (value >> bit) & 1 and (value | 1 << bit) in values:
                        merged.add((value, mask | 1 << bit))
                        used.update({(value, mask), (value | 1 << bit, mask)})
        primes |= terms - used
        terms = merged
    cover = []
    remaining = set(ones)
    while remaining:
        best = max(sorted(primes), key=lambda prime: sum(1 for value in remaining
                                                         if value & ~prime[1] == prime[0] & ~prime[1]))
        cover.append(best)
        remaining = {value for value in remaining if value & ~best[1] != best[0] & ~best[1]}
    return cover


def read_net_layers(path, lef_paths):
    via_layers = {}
    for lef in lef_paths:
        via = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                via = words[1]
                via_layers[via] = set()
            elif via and words[:1] == ["LAYER"]:
                via_layers[via].add(words[1])
            elif via and words[:1] == ["END"]:
                via = None
    layers = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(("VIAS", "NETS", "SPECIALNETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "VIAS":
                match = re.match(r"\s*-\s+(\S+).*\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
                if match:
                    via_layers[match.group(1)] = set(match.group(2, 3, 4))
            elif section == "NETS":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1).replace("\\", "")
                    layers[net] = set()
                for word in re.findall(r"\b[A-Za-z][\w]*\b", line):
                    if word in via_layers:
                        layers[net] |= via_layers[word]
                    elif re.fullmatch(r"M\d+", word):
                        layers[net].add(word)
    return layers


def read_positions(path):
    positions = {}
    masters = {}
    units = 1000.0
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("-"):
                words = line.split()
                name = words[1].replace("\\", "")
                masters[name] = words[2]
                match = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    positions[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return positions, masters


def read_spares(path):
    groups = {}
    current = None
    for line in open(path):
        match = SPARE_GROUP.match(line)
        if match:
            current = match.group(1)
            groups[current] = {"at": (float(match.group(2)), float(match.group(3))), "cells": []}
            continue
        match = SPARE_CELL.match(line)
        if match and current and not line.startswith("#"):
            groups[current]["cells"].append((f"{current}_{match.group(1)}", match.group(2)))
    return groups


def compare(base, new, base_model, new_model, args):
    print(f"metal-patch: simulating {len(base.cells)} and {len(new.cells)} cells on {WORDS * 64} patterns")
    variables = random_variables(args.seed)
    base_values = base_model.evaluate(variables)
    new_values = new_model.evaluate(variables)
    base_targets = targets(base, base_model)
    new_targets = targets(new, new_model)
    changed = []
    for key, net in sorted(new_targets.items()):
        if key[0] and key[0] not in base.cells:
            continue
        if not key[0] and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.ignore_port):
            continue
        if key not in base_targets:
            continue
        if not numpy.array_equal(new_values[net], base_values[base_targets[key]]):
            changed.append(key)
    return changed, base_values, new_values, base_targets, new_targets


def models(args):
    directions = read_lef_pins(args.lef)
    functions, stateful = read_liberty(args.liberty)
    print("metal-patch: reading the netlists")
    base = BusNetlist(args.base, directions)
    new = BusNetlist(args.new, directions)
    fixed = {}
    for name, (master, pins) in base.cells.items():
        if master.startswith("TIELO"):
            fixed.update({net: 0 for net in pins.values()})
        elif master.startswith("TIEHI"):
            fixed.update({net: 1 for net in pins.values()})
    for assignment in args.hold:
        port, value = assignment.split("=")
        fixed[port] = int(value)
    new_fixed = {net: value for net, value in fixed.items() if net in new.inputs}
    return base, new, Model(base, functions, stateful, fixed), Model(new, functions, stateful, new_fixed), \
        functions, stateful, fixed


# The base with the patch's edits against the new netlist, on other patterns
def stage_check(args):
    base, new, base_model, new_model, _, _, _ = models(args)
    edits = 0
    for line in open(args.edits):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        instance, pin, net = words[:3]
        if instance not in base.cells:
            sys.exit(f"metal-patch: the edits name {instance}, which the base lacks")
        base.cells[instance][1][pin] = net
        edits += 1
    changed, _, _, _, _ = compare(base, new, base_model, new_model, args)
    if changed:
        sys.exit(f"metal-patch: FAIL: with the patch, {len(changed)} pins still differ from the new netlist, "
                 f"such as {changed[:3]}")
    print(f"metal-patch: with its {edits} edits the base equals the new netlist at every register, macro and port "
          f"on {WORDS * 64} patterns of seed {args.seed}")


def stage_cone(args):
    base, new, base_model, new_model, functions, stateful, fixed = models(args)

    # Registers, macros and ports must pair by name
    base_state = {name for name in base.cells if base_model.boundary(name) and not base.cells[name][0].startswith("TIE")}
    new_state = {name for name in new.cells if new_model.boundary(name) and not new.cells[name][0].startswith("TIE")}
    spares = {name for group in read_spares(args.spares).values() for name, _ in group["cells"]}
    added = sorted(new_state - base_state)
    if added:
        sys.exit(f"metal-patch: the new netlist has {len(added)} state cells that the base lacks, such as {added[:3]}; "
                 "this mode builds combinational changes only")
    dropped = sorted(name for name in base_state - new_state if name not in spares and not base.cells[name][0].startswith("ICG"))
    if dropped:
        print(f"metal-patch: note: {len(dropped)} base state cells are absent from the new netlist, such as {dropped[:3]}")

    # Simulate both netlists from the same random state
    changed, base_values, new_values, base_targets, new_targets = compare(base, new, base_model, new_model, args)
    print(f"metal-patch: {len(changed)} pins change their function")
    if not changed:
        sys.exit("metal-patch: nothing changes between the two netlists")
    if len(changed) > args.most_pins:
        sys.exit(f"metal-patch: {len(changed)} pins change, more than {args.most_pins}: {changed[:5]}")

    # Cut nets for each changed pin
    held = set(args.held_layer)
    net_layers = read_net_layers(args.def_file, args.lef) if args.def_file else {}
    patches = []
    for key in changed:
        base_net = base_targets[key]
        target_support = support(new, new_model, new_targets[key])
        candidates = dict(cone(base, base_model, base_net, CONE_DEPTH))
        stem = re.sub(r"\[\d+\][^.]*$", "", key[0])
        for other, net in base_targets.items():
            if other[0] and other[0] != key[0] and re.sub(r"\[\d+\][^.]*$", "", other[0]) == stem:
                if support(base, base_model, net) & target_support:
                    for found, depth in cone(base, base_model, net, SIBLING_DEPTH).items():
                        candidates.setdefault(found, depth)
        # A hold buffer's output carries its input's function later: the patch
        # takes the input, since its own gates give the hold delay
        for net in list(candidates):
            cell, _ = base.driver.get(net, ("", ""))
            if net != base_net and cell.startswith("hold") and not base_model.boundary(cell):
                source = [source for pin, source in base.cells[cell][1].items()
                          if base.directions[base.cells[cell][0]].get(pin) != "OUTPUT"]
                depth = candidates.pop(net)
                if len(source) == 1:
                    candidates[source[0]] = min(depth, candidates.get(source[0], depth))
        candidates = [net for net, _ in sorted(candidates.items(), key=lambda item: (item[1], item[0]))
                      if net in base_values and net not in fixed and not net.startswith("clknet")]
        base_bits = {net: bits(base_values[net]) for net in candidates}

        # Nets on held layers would have to be rerouted there, so take them last
        free = [net for net in candidates if not net_layers.get(net, set()) & held]
        result = rectify(bits(new_values[new_targets[key]]), free, base_bits, base_net)
        if result is None:
            print(f"metal-patch: note: {key[0]}/{key[1]} needs a net routed on the held layers")
            result = rectify(bits(new_values[new_targets[key]]), candidates, base_bits, base_net)
        if result is None:
            sys.exit(f"metal-patch: no set of at most {MOST_CUTS} nets near {key} gives its new function")
        cuts, table = result
        patches.append((key, base_net, cuts, table))
        print(f"metal-patch: {key[0]}/{key[1]} takes {len(cuts)} nets: {' '.join(cuts)}")

    # Logic of the patch, for synthesis with the spare types alone
    cut_ports = {}
    for _, _, cuts, _ in patches:
        for net in cuts:
            cut_ports.setdefault(net, f"cut_{len(cut_ports)}")
    with open(args.logic, "w") as handle:
        handle.write("// Generated by scripts/metal_patch.py: the function of each changed pin over its cut nets,\n")
        handle.write("// as prime implicants with the combinations that never occurred left free\n")
        ports = list(cut_ports.values()) + [f"pin_{index}" for index in range(len(patches))]
        handle.write(f"module metal_patch ({', '.join(ports)});\n")
        for port in cut_ports.values():
            handle.write(f"  input {port};\n")
        for index, (key, _, cuts, table) in enumerate(patches):
            width = len(cuts)
            ones = {value for value, bit in table.items() if bit}
            free = set(range(2 ** width)) - set(table)
            products = []
            for value, mask in sum_of_products(width, ones, free):
                literals = [("" if (value >> (width - 1 - position)) & 1 else "~") + cut_ports[net]
                            for position, net in enumerate(cuts) if not (mask >> (width - 1 - position)) & 1]
                products.append("(" + " & ".join(literals) + ")" if literals else "1'b1")
            handle.write(f"  output pin_{index};\n")
            expression = " | ".join(products) if products else "1'b0"
            handle.write(f"  assign pin_{index} = {expression};\n")
        handle.write("endmodule\n")
    # Aim synthesis at a short patch, so that it takes the shallowest form
    with open(args.constraints, "w") as handle:
        handle.write("# Generated by scripts/metal_patch.py: delay that the patch's synthesis aims at\n")
        handle.write(f"set_max_delay {args.patch_delay:g} -from [all_inputs] -to [all_outputs]\n")
    with open(args.cuts, "w") as handle:
        handle.write("# PIN_INDEX INSTANCE PIN OLD_NET, then the cut nets as PORT NET\n")
        for index, (key, base_net, _, _) in enumerate(patches):
            handle.write(f"pin pin_{index} {key[0] or '-'} {key[1]} {base_net}\n")
        for net, port in cut_ports.items():
            handle.write(f"cut {port} {net}\n")

    # Cells other than the spares' gate types are not to be used
    allowed = set(args.allow) or {master for group in read_spares(args.spares).values() for _, master in group["cells"]
                                  if master in functions and master not in stateful}
    allowed = {master for master in allowed if not any(fnmatch.fnmatchcase(master, pattern) for pattern in args.bar)}
    with open(args.dont_use, "w") as handle:
        for cell in sorted(functions):
            if cell not in allowed:
                handle.write(cell + "\n")
    print(f"metal-patch: {len(patches)} pins over {len(cut_ports)} cut nets written to {args.logic}")


def read_mapped(path, directions):
    text = open(path).read()
    gates = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire") or master not in directions:
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)}
        gates.append((plain(name), master, pins))
    assigns = {}
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        assigns[plain(match.group(1))] = plain(match.group(2))
    return gates, assigns


def real_port(net, assigns):
    while net in assigns:
        net = assigns[net]
    return net


def stage_bind(args):
    directions = read_lef_pins(args.lef)
    gates, assigns = read_mapped(args.mapped, directions)
    positions, masters = read_positions(args.def_file)
    groups = read_spares(args.spares)
    pins = {}
    cuts = {}
    for line in open(args.cuts):
        words = line.split()
        if words and words[0] == "pin":
            pins[words[1]] = (words[2], words[3], words[4])
        elif words and words[0] == "cut":
            cuts[words[1]] = words[2]
    tie_of = {}
    for group, entry in groups.items():
        tie_of[group] = f"{group}_low"

    # Nets of the patch: cut nets keep their names, inner nets get new ones
    def real(net):
        while net in assigns:
            net = assigns[net]
        if net in cuts:
            return cuts[net]
        if net in ("1'b0", "1'b1"):
            sys.exit(f"metal-patch: the patch needs the constant {net}, which no spare gives")
        return f"{args.prefix}_{net.replace('[', '_').replace(']', '')}"

    # Fixed ends of the patch's nets: the drivers of the cut nets and the changed pins
    base = BusNetlist(args.base, directions)
    fixed_at = collections.defaultdict(list)
    for port, (instance, _, _) in pins.items():
        if instance in positions:
            fixed_at[port].append(positions[instance])
    for port, net in cuts.items():
        cell, _ = base.driver.get(net, ("", ""))
        if cell in positions:
            fixed_at[port].append(positions[cell])
    gate_master = {gate: master for gate, master, _ in gates}
    gate_nets = {gate: {real_port(net, assigns) for net in connections.values()} for gate, _, connections in gates}
    output_of = {gate: real_port(net, assigns) for gate, master, connections in gates
                 for pin, net in connections.items() if directions[master].get(pin) == "OUTPUT"}
    net_gates = collections.defaultdict(set)
    for gate, nets in gate_nets.items():
        for net in nets:
            net_gates[net].add(gate)

    def wire(net, place):
        points = list(fixed_at.get(net, [])) + [positions[place[gate]] for gate in net_gates[net] if gate in place]
        if len(points) < 2:
            return 0.0
        xs, ys = [x for x, _ in points], [y for _, y in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    # Each gate first takes the nearest free spare of its type to the cells
    # that it drives, from the changed pins back to the cut nets
    spares = collections.defaultdict(list)
    for group, entry in groups.items():
        for name, master in entry["cells"]:
            if name in positions:
                spares[master].append(name)
    group_of = {name: group for group, entry in groups.items() for name, _ in entry["cells"]}

    # A group whose tie net runs on the kept layers would change them when its
    # tie net is routed again
    net_layers = read_net_layers(args.def_file, args.lef) if args.held_layer else {}
    barred = sorted(group for group in groups if net_layers.get(tie_of[group], set()) & set(args.held_layer))
    if barred:
        print(f"metal-patch: note: {len(barred)} groups have tie nets on the kept layers and give no spares: {' '.join(barred)}")
        for master in spares:
            spares[master] = [name for name in spares[master] if group_of[name] not in barred]
    ends = [point for points in fixed_at.values() for point in points]
    centre = (sum(x for x, _ in ends) / len(ends), sum(y for _, y in ends) / len(ends))
    level = {}
    for gate in gate_nets:
        if output_of[gate] in pins:
            level[gate] = 0
    for depth in range(1, len(gate_nets) + 1):
        for gate in gate_nets:
            if gate not in level and any(level.get(other) == depth - 1 for other in net_gates[output_of[gate]]):
                level[gate] = depth
    place = {}
    taken = set()
    for gate in sorted(gate_nets, key=lambda gate: (level.get(gate, len(gate_nets)), gate)):
        points = [positions[place[other]] for other in net_gates[output_of[gate]] if other in place]
        points += [point for net in gate_nets[gate] for point in fixed_at.get(net, [])] + [centre]
        anchor = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        master = gate_master[gate]
        free = [name for name in spares.get(master, []) if name not in taken]
        if not free:
            sys.exit(f"metal-patch: type {master} ran out: no free spare is left for gate {gate}; "
                     f"map without it with METAL_BAR={master}")
        spare = min(free, key=lambda name: math.dist(positions[name], anchor))
        if math.dist(positions[spare], anchor) > args.reach:
            sys.exit(f"metal-patch: type {master} ran out within {args.reach} um of gate {gate} at "
                     f"({anchor[0]:.1f}, {anchor[1]:.1f}); the nearest free one is "
                     f"{math.dist(positions[spare], anchor):.1f} um away; map without it with METAL_BAR={master}")
        place[gate] = spare
        taken.add(spare)
    print(f"metal-patch: first places give {sum(wire(net, place) for net in net_gates):.0f} um of patch wire")

    # Then move or swap gates among the spares of their type while that
    # shortens the longest path's wire, and then the patch's wire in all
    driver_of = {net: gate for gate, net in output_of.items()}
    paths = []

    def walk(net, trail):
        gate = driver_of.get(net)
        if gate is None:
            paths.append(trail + [net])
            return
        for source in gate_nets[gate]:
            if source != net:
                walk(source, trail + [net])
    for port in pins:
        walk(port, [])

    def cost():
        wires = {net: wire(net, place) for net in net_gates}
        longest = max((sum(wires[net] for net in path) for path in paths), default=0.0)
        return 10 * longest + sum(wires.values()), longest

    best_cost, longest = cost()
    rounds = 0
    improved = True
    while improved and rounds < 20:
        improved = False
        rounds += 1
        for gate in sorted(place):
            holder = {spare: other for other, spare in place.items()}
            choice = None
            for spare in spares[gate_master[gate]]:
                if spare == place[gate] or math.dist(positions[spare], centre) > args.reach:
                    continue
                other = holder.get(spare)
                old = place[gate]
                place[gate] = spare
                if other:
                    place[other] = old
                trial, _ = cost()
                place[gate] = old
                if other:
                    place[other] = spare
                if trial < best_cost - 1e-6 and (choice is None or trial < choice[0]):
                    choice = (trial, spare, other)
            if choice:
                best_cost, spare, other = choice
                old = place[gate]
                place[gate] = spare
                if other:
                    place[other] = old
                improved = True
    best_cost, longest = cost()
    print(f"metal-patch: placed {len(place)} gates on spares after {rounds} rounds: "
          f"{sum(wire(net, place) for net in net_gates):.0f} um of patch wire, {longest:.0f} um on the longest path")

    used = []
    lines = []
    new_nets = set()
    for gate, master, connections in gates:
        spare = place[gate]
        group = group_of[spare]
        points = [point for net in gate_nets[gate] for point in fixed_at.get(net, [])]
        distance = min((math.dist(positions[spare], point) for point in points), default=0.0)
        used.append((spare, master, group, distance))
        for pin, net in connections.items():
            name = real(net)
            if not name.startswith(args.prefix) and name not in cuts.values():
                sys.exit(f"metal-patch: gate {gate} pin {pin} reads {net}, which is neither a cut nor a patch net")
            if name.startswith(args.prefix):
                new_nets.add(name)
            output = directions[master].get(pin) == "OUTPUT"
            lines.append(f"{spare} {pin} {name} {'-' if output else tie_of[group]}")
    for port, (instance, pin, old_net) in pins.items():
        lines.append(f"{instance} {pin} {real(port)} {old_net}")

    # Nets whose wires change: cut nets, patch nets, the changed pins' old nets and the ties
    touched = set(cuts.values()) | new_nets | {old for _, _, old in pins.values()} | \
        {tie_of[group] for _, _, group, _ in used}
    # Every touched net is routed anew, so none may hold wires on the kept layers
    if args.held_layer:
        clash = sorted(net for net in touched if net_layers.get(net, set()) & set(args.held_layer))
        if clash:
            sys.exit(f"metal-patch: {len(clash)} nets to route have wires on the kept layers: {' '.join(clash[:5])}")
    with open(args.edits, "w") as handle:
        handle.write("# Generated by scripts/metal_patch.py: INSTANCE PIN NEW_NET OLD_NET\n")
        handle.write("\n".join(lines) + "\n")
    with open(args.touched, "w") as handle:
        handle.write("\n".join(sorted(touched)) + "\n")
    with open(args.report, "w") as handle:
        handle.write("Metal-only patch\n\n")
        handle.write(f"Changed pins          {len(pins)}\n")
        for port, (instance, pin, old_net) in sorted(pins.items()):
            handle.write(f"  {instance}/{pin} (was {old_net})\n")
        handle.write(f"Cut nets              {len(cuts)}\n")
        handle.write(f"Spare cells used      {len(used)}\n")
        for spare, master, group, distance in used:
            handle.write(f"  {spare:28s} {master:22s} {distance:6.1f} um from the nearest fixed end of its nets\n")
        handle.write(f"Nets to route         {len(touched)}\n")
        count = collections.Counter(master for _, master, _, _ in used)
        for master in sorted(spares):
            handle.write(f"  {master:22s} used {count.get(master, 0):3d}, left {len(spares[master]) - count.get(master, 0):3d}\n")
    print(f"metal-patch: {len(used)} spare cells bound, {len(touched)} nets to route, report in {args.report}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=["cone", "bind", "check"])
    parser.add_argument("--base", required=True, help="final netlist of the base layout")
    parser.add_argument("--new", help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--spares", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during the comparison")
    parser.add_argument("--ignore-port", action="append", default=[], help="output ports that only the layout drives (scan)")
    parser.add_argument("--bar", action="append", default=[], help="spare type that the patch may not use")
    parser.add_argument("--allow", action="append", default=[], help="cell types for the patch, else the spares' gates")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--most-pins", type=int, default=64)
    parser.add_argument("--logic")
    parser.add_argument("--cuts")
    parser.add_argument("--constraints", help="SDC for the patch's synthesis")
    parser.add_argument("--patch-delay", type=float, default=60.0, help="delay of the patch that synthesis aims at, ps")
    parser.add_argument("--dont-use")
    parser.add_argument("--mapped")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--held-layer", action="append", default=[], help="layer whose wires the change keeps")
    parser.add_argument("--reach", type=float, default=60.0)
    parser.add_argument("--prefix", default="metal")
    parser.add_argument("--edits")
    parser.add_argument("--touched")
    parser.add_argument("--report")
    args = parser.parse_args()
    {"cone": stage_cone, "bind": stage_bind, "check": stage_check}[args.stage](args)


if __name__ == "__main__":
    main()
