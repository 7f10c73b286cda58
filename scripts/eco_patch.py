#!/usr/bin/env python3
# Functional ECO patch from two netlists

import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram|fakeregfile)")
TIES = {"1'b0": "TIELOx1_ASAP7_75t_R", "1'b1": "TIEHIx1_ASAP7_75t_R"}
TIE_PINS = {"TIELOx1_ASAP7_75t_R": "L", "TIEHIx1_ASAP7_75t_R": "H"}
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_lef_pins(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        self.directions = directions
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
            kind, _, high, low, name = match.groups()
            bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master not in directions:
                continue
            name = plain(name)
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net.strip()}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for net in self.inputs:
            self.driver[net] = ("", net)
        for net in self.outputs:
            self.loads[net].append(("", net))

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def clock_gate(self, name):
        # Clock gate in front of a register, through the buffers and inverters of a clock tree
        net = self.cells[name][1].get("CLK")
        for _ in range(40):
            cell, _ = self.driver.get(net, ("", ""))
            if cell == "":
                return ""
            master, pins = self.cells[cell]
            if master.startswith("ICG"):
                return cell
            if not re.match(r"^(BUF|INV|CKINV|HB)", master):
                return ""
            net = next(n for p, n in pins.items() if self.directions[master].get(p) != "OUTPUT")
        return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco", help="start of the names of new cells and nets")
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    print("eco-patch: reading the netlists")
    base = Netlist(args.base, directions)
    new = Netlist(args.new, directions)

    # Registers that the patch adds
    # Clock gates are not among them. Synthesis gates by its timing estimate of
    # the whole design, so the patched netlist can number, add or drop gates
    # anywhere. The registers of the base keep their gates, and a new register
    # takes the branch of a sibling below.
    new_registers = sorted(name for name in new.cells
                           if new.sequential(name) and name not in base.cells and not new.cells[name][0].startswith("ICG"))
    new_gates = sum(1 for name in new.cells if new.cells[name][0].startswith("ICG") and name not in base.cells)
    if new_gates:
        print(f"eco-patch: {new_gates} clock gates of the new netlist have no namesake in the base and are left out")
    for name in new_registers:
        if not new.cells[name][0].startswith("DFFHQN"):
            sys.exit(f"eco-patch: new register {name} is a {new.cells[name][0]}, which the patch can't place")

    # Find the nets of the new netlist that depend on a new register
    added = set(new_registers)
    depends = {}

    def tainted(net):
        stack = [net]
        order = []
        while stack:
            item = stack.pop()
            if item in depends:
                continue
            cell, _ = new.driver.get(item, ("", ""))
            if cell == "" or new.sequential(cell):
                depends[item] = cell in added
                continue
            inputs = [n for p, n in new.cells[cell][1].items() if directions[new.cells[cell][0]].get(p) != "OUTPUT"]
            missing = [n for n in inputs if n not in depends and n not in TIES]
            if missing:
                stack.append(item)
                stack.extend(missing)
                if item in order:
                    sys.exit(f"eco-patch: combinational loop at {item}")
                order.append(item)
                continue
            depends[item] = any(depends.get(n, False) for n in inputs)
        return depends[net]

    # Existing registers and outputs whose next state now reads a new register
    changed = []
    for name, (master, pins) in sorted(new.cells.items()):
        if name in added or not new.sequential(name) or master.startswith(("fakeram", "fakeregfile", "ICG")):
            continue
        if tainted(pins["D"]):
            changed.append(name)
            # A gated register's next state holds no enable, which an ungated one of the base would lose
            if new.clock_gate(name) and not base.clock_gate(name):
                sys.exit(f"eco-patch: changed register {name} is gated in the new netlist only, which the patch does not handle")
    changed_outputs = sorted(net for net in new.outputs if tainted(net))
    if changed_outputs:
        sys.exit(f"eco-patch: outputs {changed_outputs} change without a register, which the patch does not handle")

    # Copy the cones of the D pins, down to registers, ports and macros
    cone = []
    seen = set()

    def collect(net):
        stack = [net]
        while stack:
            item = stack.pop()
            if item in TIES:
                continue
            cell, _ = new.driver.get(item, ("", ""))
            if cell == "" or new.sequential(cell) or cell in seen:
                continue
            seen.add(cell)
            cone.append(cell)
            master, pins = new.cells[cell]
            stack.extend(n for p, n in pins.items() if directions[master].get(p) != "OUTPUT")

    for name in new_registers + changed:
        collect(new.cells[name][1]["D"])

    # Clock of each new register: a sibling's branch behind the same gate, else the root clock's
    clocks = {}
    for name in new_registers:
        clock_net = new.cells[name][1]["CLK"]
        cell, _ = new.driver.get(clock_net, ("", ""))
        if cell == "":
            clocks[name] = ("port", clock_net)
            continue
        siblings = [load for load, pin in new.loads[clock_net]
                    if load != name and load in base.cells and pin == "CLK" and base.clock_gate(load)]
        if not siblings:
            sys.exit(f"eco-patch: {name} is gated by {cell} with no register behind it that the base gates")
        stem = re.sub(r"\[\d+\]\$.*", "", name)
        siblings.sort(key=lambda s: (re.sub(r"\[\d+\]\$.*", "", s) != stem, s))
        clocks[name] = ("sibling", siblings)

    # Input ports reach the logic of the base through a buffer each
    def port_net(net):
        loads = base.loads.get(net, [])
        buffers = [cell for cell, _ in loads if cell and base.cells[cell][0].startswith("BUF")]
        if len(loads) == 1 and buffers:
            master, pins = base.cells[buffers[0]]
            return pins["Y"]
        return net

    # Reuse a base cell of the same function on the same nets in place of a cone cell
    def function(master):
        match = re.match(r"^([A-Z0-9]+?)x(p?\d+)_ASAP7", master)
        return match.group(1) if match else master

    base_index = {}
    for name, (master, pins) in base.cells.items():
        if base.sequential(name):
            continue
        inputs = tuple(sorted((p, n) for p, n in pins.items() if directions[master].get(p) != "OUTPUT"))
        outputs = [p for p in pins if directions[master].get(p) == "OUTPUT"]
        if len(outputs) == 1:
            base_index.setdefault((function(master), inputs), pins[outputs[0]])

    reused = {}

    def mapped(net):
        # The base net that carries a net of the new netlist, if one is known
        if net in reused:
            return reused[net]
        cell, pin = new.driver.get(net, ("", ""))
        if cell == "":
            return port_net(net) if net in base.driver else None
        if cell in added:
            return None
        if new.sequential(cell):
            base_pins = base.cells.get(cell, (None, {}))[1]
            return base_pins.get(pin)
        return None

    def cell_order(cells):
        # Inputs ahead of the cells that read them
        placed = set()
        ordered = []
        for cell in cells:
            stack = [(cell, False)]
            while stack:
                item, expanded = stack.pop()
                if item in placed:
                    continue
                if expanded:
                    placed.add(item)
                    ordered.append(item)
                    continue
                stack.append((item, True))
                master, pins = new.cells[item]
                for p, n in pins.items():
                    if directions[master].get(p) == "OUTPUT":
                        continue
                    driver, _ = new.driver.get(n, ("", ""))
                    if driver in seen and driver not in placed:
                        stack.append((driver, False))
        return ordered

    cone = cell_order(cone)
    kept = []
    for cell in cone:
        master, pins = new.cells[cell]
        outputs = [p for p in pins if directions[master].get(p) == "OUTPUT"]
        inputs = []
        for p, n in pins.items():
            if directions[master].get(p) == "OUTPUT":
                continue
            inputs.append((p, mapped(n)))
        if len(outputs) == 1 and all(n is not None for _, n in inputs):
            hit = base_index.get((function(master), tuple(sorted(inputs))))
            if hit is not None:
                reused[pins[outputs[0]]] = hit
                continue
        kept.append(cell)
    print(f"eco-patch: {len(cone) - len(kept)} cone cells found in the base")
    seen = set(kept)
    cone = kept

    # Net names: new registers' outputs keep a new net, cone nets get numbered ones
    net_names = {}
    counter = [0]

    def eco_net(net):
        if net not in net_names:
            counter[0] += 1
            net_names[net] = f"{args.prefix}_net_{counter[0]}"
        return net_names[net]

    def source(net):
        # Existing signal in the base, or a net that the patch creates
        if net in TIES:
            return ("tie", net)
        cell, pin = new.driver.get(net, ("", ""))
        if cell == "":
            buffered = port_net(net)
            return ("port", net) if buffered == net else ("base", buffered)
        if net in reused:
            return ("base", reused[net])
        if cell in added or cell in seen:
            return ("new", eco_net(net))
        if cell not in base.cells:
            sys.exit(f"eco-patch: {cell} drives {net} in the new netlist and is missing from the base")
        base_pins = base.cells[cell][1]
        if pin not in base_pins:
            sys.exit(f"eco-patch: {cell}/{pin} is missing from the base")
        return ("base", base_pins[pin])

    # Dead cells once the changed registers take their new D
    load_count = {net: len(loads) for net, loads in base.loads.items()}
    dead = []
    dead_set = set()
    pending = []
    for name in changed:
        old = base.cells[name][1]["D"]
        load_count[old] -= 1
        pending.append(old)
    while pending:
        net = pending.pop()
        if load_count.get(net, 0) > 0 or net in base.outputs:
            continue
        cell, _ = base.driver.get(net, ("", ""))
        if cell == "" or base.sequential(cell) or cell in dead_set:
            continue
        master, pins = base.cells[cell]
        outputs = [n for p, n in pins.items() if directions[master].get(p) == "OUTPUT"]
        if any(load_count.get(n, 0) > 0 for n in outputs):
            continue
        dead.append(cell)
        dead_set.add(cell)
        for p, n in pins.items():
            if directions[master].get(p) != "OUTPUT":
                load_count[n] -= 1
                pending.append(n)

    # Write the edit script
    with open(args.tcl, "w") as tcl:
        tcl.write(f"# Patch from {args.new} onto {args.base}, written by scripts/eco_patch.py\n\n")
        tcl.write("set eco_cells {}\nset eco_registers {}\nset eco_removed {}\n\n")
        tcl.write("# Create the nets of the patch\n")
        for net in sorted(set(net_names.values()), key=lambda n: int(n.rsplit("_", 1)[1])):
            tcl.write(f"eco_net {{{net}}}\n")
        tcl.write("\n# Create the cells of the cones\n")
        ties = 0
        for index, cell in enumerate(cone):
            master, pins = new.cells[cell]
            name = f"{args.prefix}_{index}"
            tcl.write(f"eco_cell {{{name}}} {master}\n")
            for pin, net in sorted(pins.items()):
                if directions[master].get(pin) == "OUTPUT":
                    tcl.write(f"eco_connect {{{name}}} {pin} new {{{eco_net(net)}}}\n")
                else:
                    kind, target = source(net)
                    if kind == "tie":
                        ties += 1
                        tie = f"{args.prefix}_tie_{ties}"
                        tie_net = f"{args.prefix}_tie_net_{ties}"
                        tcl.write(f"eco_net {{{tie_net}}}\neco_cell {{{tie}}} {TIES[target]}\n")
                        tcl.write(f"eco_connect {{{tie}}} {TIE_PINS[TIES[target]]} new {{{tie_net}}}\n")
                        tcl.write(f"eco_connect {{{name}}} {pin} new {{{tie_net}}}\n")
                    else:
                        tcl.write(f"eco_connect {{{name}}} {pin} {kind} {{{target}}}\n")
        tcl.write("\n# Create the new registers as scan flip-flops\n")
        for name in new_registers:
            pins = new.cells[name][1]
            kind, clock = clocks[name]
            if kind == "sibling":
                clock = " ".join("{" + sibling + "}" for sibling in clock)
            tcl.write(f"eco_register {{{name}}} {SCAN_FLOP} {kind} {{{clock}}}\n")
            tcl.write(f"eco_connect {{{name}}} QN new {{{eco_net(pins['QN'])}}}\n")
            kind, target = source(pins["D"])
            tcl.write(f"eco_connect {{{name}}} D {kind} {{{target}}}\n")
        tcl.write("\n# Give the changed registers their new next state\n")
        for name in changed:
            kind, target = source(new.cells[name][1]["D"])
            tcl.write(f"eco_reconnect {{{name}}} D {kind} {{{target}}}\n")
        tcl.write("\n# Remove the logic left without loads\n")
        for cell in dead:
            tcl.write(f"eco_remove {{{cell}}}\n")

    # Base nets that each new register reads through its cone, to place it among them
    with open(args.tcl, "a") as tcl:
        tcl.write("\n# Base nets read by each new register's cone\n")
        for name in new_registers:
            leaves = set()
            stack = [new.cells[name][1]["D"]]
            visited = set()
            while stack:
                net = stack.pop()
                if net in visited or net in TIES:
                    continue
                visited.add(net)
                kind, target = source(net)
                if kind in ("base", "port"):
                    leaves.add(target)
                    continue
                cell, _ = new.driver.get(net, ("", ""))
                if cell in seen:
                    master, pins = new.cells[cell]
                    stack.extend(n for p, n in pins.items() if directions[master].get(p) != "OUTPUT")
            tcl.write(f"eco_anchor {{{name}}} {{{' '.join('{' + n + '}' for n in sorted(leaves))}}}\n")

    with open(args.report, "w") as report:
        report.write(f"new registers {len(new_registers)}\n")
        for name in new_registers:
            kind, clock = clocks[name]
            report.write(f"  {name} clock {kind} {clock if kind == 'port' else clock[0] + ' and ' + str(len(clock) - 1) + ' more'}\n")
        report.write(f"changed registers {len(changed)}\n")
        for name in changed:
            report.write(f"  {name}\n")
        masters = collections.Counter(new.cells[c][0] for c in cone)
        units = collections.Counter(re.match(r"^(u_lane\[\d+\]|u_[a-z]+|)", c).group(1) or "top" for c in cone)
        report.write(f"cone cells {len(cone)}\n")
        for unit, count in sorted(units.items()):
            report.write(f"  unit {unit} {count}\n")
        for master, count in masters.most_common():
            report.write(f"  {master} {count}\n")
        report.write(f"removed cells {len(dead)}\n")
        for cell in dead:
            report.write(f"  {cell} {base.cells[cell][0]}\n")
    print(f"eco-patch: {len(new_registers)} new registers, {len(changed)} changed, {len(cone)} cone cells, "
          f"{len(dead)} cells removed")


if __name__ == "__main__":
    main()
