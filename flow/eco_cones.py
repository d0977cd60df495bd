"""Changed registers of the patched synthesis against the routed base, and the check of an edited base."""
import argparse
import fnmatch
import random
import re
import sys

WIDTH = 4096

# The edit is checked again on the changed endpoints' cones alone, with this many
# vectors a run. An outcome register that reads five single-bit conditions and a sign
# differs between the rules on about one vector in 4,000.
CHECK_WIDTH = 1 << 16
CHECK_RUNS = 8

# A net that is 1 (or 0) on fewer vectors than this is rebuilt from its driver rather
# than matched to a base net, because random values say little about it.
RARE = WIDTH // 64


# Liberty and netlists
def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    direction = None
    for line in open(path):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
        if match:
            cell = match.group(1)
            cells[cell] = {"outputs": {}, "inputs": set(), "sequential": False}
            continue
        if cell is None:
            continue
        if re.match(r'(ff|latch|statetable|clock_gating_integrated_cell)\b', text):
            cells[cell]["sequential"] = True
        match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
        if match and pin:
            direction = match.group(1)
            if direction == "input":
                cells[cell]["inputs"].add(pin)
            continue
        match = re.match(r'function\s*:\s*"([^"]*)"', text)
        if match and pin and direction == "output":
            cells[cell]["outputs"][pin] = match.group(1)
    # Assignments of the netlists are read as buffers
    cells["assign"] = {"outputs": {"X": "A"}, "inputs": {"A"}, "sequential": False}
    for cell in cells.values():
        cell["code"] = {} if cell["sequential"] else {
            pin: compile_function(function) for pin, function in cell["outputs"].items()}
    return cells


def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() == "1":
        expression = "-1"
    return compile(expression, function, "eval")


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header, body = text.split(";", 1)
    instances = []
    ports = {"input": [], "output": []}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("wire ", "endmodule")):
            continue
        direction = statement.split(" ", 1)[0]
        if direction in ("input", "output", "inout"):
            declared = statement.split(" ", 1)[1]
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declared)
            if match:
                high, low, name = int(match.group(1)), int(match.group(2)), net_name(match.group(3))
                names = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                names = [net_name(declared)]
            ports.setdefault(direction, []).extend(names)
            continue
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split(" = ")
            instances.append(("assign", f"assign {net_name(left)}", {"A": net_name(right), "X": net_name(left)}))
            continue
        match = re.match(r"(\S+) (\\\S+ |\S+)\s*\((.*)\)$", statement)
        if not match:
            sys.exit(f"{path}: statement not read: {statement[:120]}")
        master, name, connections = match.group(1), match.group(2).strip(), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+ )|[^)\s]*)\s*\)", connections):
            if net:
                pins[pin] = net_name(net)
        instances.append((master, name.lstrip("\\"), pins))
    return instances, ports


class Netlist:
    def __init__(self, cells, label, instances, ports):
        self.cells = cells
        self.label = label
        self.instances = instances
        self.ports = ports
        self.by_name = {name: index for index, (master, name, pins) in enumerate(self.instances)}
        self.drivers = {}
        self.readers = {}
        for index, (master, name, pins) in enumerate(self.instances):
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell is None:
                    # Macros: outputs are the pins whose nets nothing else drives
                    continue
                if pin in cell["outputs"]:
                    self.drivers[net] = (index, pin)
                elif pin in cell["inputs"]:
                    self.readers.setdefault(net, []).append((index, pin))
        self.order = self.levelize()

    def kind(self, index):
        cell = self.cells.get(self.instances[index][0])
        if cell is None:
            return "macro"
        return "sequential" if cell["sequential"] else "gate"

    def levelize(self):
        pending = {}
        ready = []
        for index, (master, name, pins) in enumerate(self.instances):
            if self.kind(index) != "gate":
                continue
            cell = self.cells[master]
            waiting = sum(1 for pin, net in pins.items()
                          if pin in cell["inputs"] and net in self.drivers
                          and self.kind(self.drivers[net][0]) == "gate")
            pending[index] = waiting
            if waiting == 0:
                ready.append(index)
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            master, name, pins = self.instances[index]
            for pin, net in pins.items():
                if pin not in self.cells[master]["outputs"]:
                    continue
                for reader, reader_pin in self.readers.get(net, []):
                    if reader in pending:
                        pending[reader] -= 1
                        if pending[reader] == 0:
                            ready.append(reader)
        stuck = [self.instances[index][1] for index, waiting in pending.items() if waiting > 0]
        if stuck:
            sys.exit(f"{self.label}: {len(stuck)} cells not evaluated, first {stuck[:5]}: the netlist has a loop")
        return order

    def registers(self):
        return {name: index for index, (master, name, pins) in enumerate(self.instances)
                if self.kind(index) == "sequential"}

    def endpoints(self):
        """Data pins of registers and macros, and output ports: (instance, pin) -> net."""
        points = {}
        for index, (master, name, pins) in enumerate(self.instances):
            kind = self.kind(index)
            if kind == "gate":
                continue
            for pin, net in pins.items():
                if pin in CLOCK_PINS or pin in SCAN_PINS:
                    continue
                if kind == "sequential" and pin in self.cells[master]["inputs"]:
                    points[(name, pin)] = net
                elif kind == "macro" and net in self.readers_or_driven_inputs(name, pin, net):
                    points[(name, pin)] = net
        for port in self.ports["output"]:
            points[("port", port)] = port
        return points

    def readers_or_driven_inputs(self, name, pin, net):
        # A macro pin is an input where something drives its net or it is a constant.
        return {net} if net in self.drivers or re.fullmatch(r"1'[bh][01]", net) else set()

    def cone(self, nets):
        gates = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None or self.kind(driver[0]) != "gate":
                continue
            gates.add(driver[0])
            master, name, pins = self.instances[driver[0]]
            stack += [pins[pin] for pin in self.cells[master]["inputs"] if pin in pins]
        return gates

    def leaves(self, nets):
        """Registers, macro outputs and inputs that the nets' cones read."""
        found = set()
        for index in self.cone(nets) | {-1}:
            if index < 0:
                pins = {"": net for net in nets}
                cell_inputs = {""}
            else:
                master, name, pins = self.instances[index]
                cell_inputs = self.cells[master]["inputs"]
            for pin, net in pins.items():
                if pin not in cell_inputs:
                    continue
                driver = self.drivers.get(net)
                if driver is None:
                    found.add(net)
                elif self.kind(driver[0]) != "gate":
                    found.add(self.instances[driver[0]][1])
        return found

    def simulate(self, stimulus, only=None):
        mask = stimulus.mask
        values = {}
        for index, (master, name, pins) in enumerate(self.instances):
            kind = self.kind(index)
            if kind == "macro":
                for pin, net in pins.items():
                    if net not in self.drivers and not re.fullmatch(r"1'[bh][01]", net):
                        values[net] = stimulus.value(f"{name}/{pin}")
            elif kind == "sequential":
                cell = self.cells[master]
                for pin, net in pins.items():
                    if pin in cell["outputs"]:
                        state = stimulus.value(name)
                        values[net] = ~state & mask if "IQN" in cell["outputs"][pin] else state
        for net in list(self.readers) + self.ports["output"]:
            if net not in self.drivers and net not in values:
                constant = re.fullmatch(r"1'[bh]([01])", net)
                values[net] = (mask if constant.group(1) == "1" else 0) if constant else stimulus.value(net)
        for index in self.order:
            if only is not None and index not in only:
                continue
            master, name, pins = self.instances[index]
            cell = self.cells[master]
            scope = {pin: values.get(pins.get(pin), 0) for pin in cell["inputs"]}
            for pin, code in cell["code"].items():
                if pin in pins:
                    values[pins[pin]] = eval(code, {}, scope) & mask
        return values


CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
SCAN_PINS = {"SCD", "SCE"}


# Stimulus
# Buses get special words on part of the vectors (zero, all ones, one bit, small
# magnitudes), so that comparisons and equalities between buses are exercised. With
# uniform words alone, a test of a > 0 and one of a >= 0 look the same.
BUS = re.compile(r"^(.*)\[(\d+)\](.*)$")


class Stimulus:
    def __init__(self, seed, keys, fixed, width=WIDTH):
        self.seed = seed
        self.width = width
        self.mask = (1 << width) - 1
        self.fixed = {key: self.mask if bit else 0 for key, bit in fixed.items()}
        self.values = {}
        buses = {}
        for key in keys:
            match = BUS.match(key)
            if match:
                buses.setdefault(match.group(1) + "[]" + match.group(3), {})[int(match.group(2))] = key
            else:
                buses.setdefault(key, {0: key})
        for bus, bits in sorted(buses.items()):
            self.make_bus(bus, bits)

    def words(self, label, count):
        generator = random.Random(f"{self.seed} {label}")
        return [generator.getrandbits(self.width) for index in range(count)]

    def make_bus(self, bus, bits):
        top = max(bits)
        special, mode_a, mode_b, mode_c = self.words(bus + " modes", 4)
        special &= self.words(bus + " special", 1)[0]
        modes = []
        for a in (0, 1):
            for b in (0, 1):
                for c in (0, 1):
                    modes.append(special & (mode_a if a else ~mode_a) & (mode_b if b else ~mode_b)
                                 & (mode_c if c else ~mode_c) & self.mask)
        zero, ones, lsb, msb, small, small_negative, maximum, equal_halves = modes
        uniform = ~special & self.mask
        for bit, key in bits.items():
            word = self.words(key, 1)[0]
            value = (word & uniform) | ones
            if bit == 0:
                value |= lsb
            if bit == top:
                value |= msb
            else:
                value |= maximum
            if bit < (top + 1) // 2:
                value |= (word & small) | (word & small_negative)
            else:
                value |= small_negative
            # Both halves equal: bit i and bit i + half from one word
            half = (top + 1) // 2
            if half:
                partner = bits.get(bit - half) if bit >= half else None
                source = self.words(partner, 1)[0] if partner else word
                value |= source & equal_halves
            self.values[key] = value & self.mask

    def value(self, key):
        if key in self.fixed:
            return self.fixed[key]
        if key not in self.values:
            self.values[key] = self.words(key, 1)[0]
        return self.values[key]


def stimulus_keys(*netlists):
    keys = set()
    for netlist in netlists:
        for index, (master, name, pins) in enumerate(netlist.instances):
            kind = netlist.kind(index)
            if kind == "sequential":
                keys.add(name)
            elif kind == "macro":
                keys.update(f"{name}/{pin}" for pin, net in pins.items() if net not in netlist.drivers)
        keys.update(netlist.ports["input"])
    return keys


def popcount(value):
    return bin(value).count("1")


# Merged flops
# Yosys merges flops with the same next state and keeps either name, and the choice can
# differ between the base's synthesis and the patched one.
def register_renames(base_points, patched_points):
    """Pairs of registers, one only in each netlist, whose input pins carry the same
    values. Points map (register, pin) to the pin's values."""
    def by_register(points):
        inputs = {}
        for (name, pin), value in points.items():
            inputs.setdefault(name, []).append((pin, value))
        return {name: tuple(sorted(pins)) for name, pins in inputs.items()}

    candidates = {}
    for name, inputs in by_register(base_points).items():
        candidates.setdefault(inputs, []).append(name)
    renames = {}
    for name, inputs in by_register(patched_points).items():
        found = candidates.get(inputs, [])
        if len(found) == 1:
            renames[name] = found[0]
    taken = list(renames.values())
    return {name: base_name for name, base_name in renames.items() if taken.count(base_name) == 1}


def rename_merged(cells, base, patched, fixed, seed, new_names=()):
    """The patched netlist with each register that only it has named as its base twin.
    A register that only the patched netlist has, is not one of the change's new_names,
    and whose input pins carry the values of one register that both netlists have, was
    merged into that twin by the base's synthesis (equal registers), and takes its name."""
    base_registers = base.registers()
    patched_registers = patched.registers()
    base_only = {name for name in base_registers if name not in patched_registers and not name.startswith("spare_")}
    patched_only = {name for name in patched_registers if name not in base_registers}
    if not patched_only:
        return patched
    stimulus = Stimulus(seed, stimulus_keys(base, patched), fixed)
    base_values = base.simulate(stimulus)
    patched_values = patched.simulate(stimulus)
    renames = {}
    if base_only:
        renames = register_renames(
            {point: base_values.get(net) for point, net in base.endpoints().items() if point[0] in base_only},
            {point: patched_values.get(net) for point, net in patched.endpoints().items() if point[0] in patched_only})
    remaining = patched_only - set(renames) - set(new_names)
    if remaining:
        shared = {name for name in base_registers if name in patched_registers and not name.startswith("spare_")}
        by_inputs = {}
        for (name, pin), net in base.endpoints().items():
            if name in shared:
                by_inputs.setdefault(name, []).append((pin, base_values.get(net)))
        twins = {}
        for name, inputs in by_inputs.items():
            twins.setdefault(tuple(sorted(inputs)), []).append(name)
        inputs_of = {}
        for (name, pin), net in patched.endpoints().items():
            if name in remaining:
                inputs_of.setdefault(name, []).append((pin, patched_values.get(net)))
        for name, inputs in sorted(inputs_of.items()):
            found = sorted(twins.get(tuple(sorted(inputs)), []))
            if found:
                renames[name] = found[0]
                print(f"register {name} of the patched netlist is merged into {found[0]} of the base")
    if not renames:
        return patched
    for name, base_name in sorted(renames.items()):
        print(f"register {name} of the patched netlist is {base_name} of the base")
    instances = [(master, renames.get(name, name), pins) for master, name, pins in patched.instances]
    return Netlist(cells, patched.label, instances, patched.ports)


# Plan
class Plan:
    """Cells to add and pins to reconnect, in terms of base nets and new nets."""

    def __init__(self, base, patched, base_values, patched_values, new_registers):
        self.base = base
        self.patched = patched
        self.base_values = base_values
        self.patched_values = patched_values
        self.new_registers = new_registers
        self.by_value = {}
        for net, value in base_values.items():
            if net in base.drivers or net in base.ports["input"]:
                self.by_value.setdefault(value, []).append(net)
        self.mapped = {}
        self.cells = []
        self.count = 0

    def candidate(self, value):
        nets = self.by_value.get(value, [])
        usable = [net for net in nets if not self.clock_net(net)]
        if not usable:
            return None
        return min(usable, key=lambda net: (len(self.base.readers.get(net, [])), net))

    def clock_net(self, net):
        return any(pin in CLOCK_PINS for index, pin in self.base.readers.get(net, []))

    def net(self, net):
        """The base net, existing or new, that carries patched net's function."""
        if net in self.mapped:
            return self.mapped[net]
        driver = self.patched.drivers.get(net)
        constant = re.fullmatch(r"1'[bh]([01])", net)
        if constant:
            result = self.constant(int(constant.group(1)))
        elif driver is not None and self.patched.kind(driver[0]) == "sequential":
            name = self.patched.instances[driver[0]][1]
            if name in self.new_registers:
                result = ("new", f"eco_flop_net_{self.new_registers.index(name)}")
            elif name in self.base.by_name:
                result = ("base", self.register_output(name, driver[1]))
            else:
                sys.exit(f"register {name} of the patched netlist is in neither netlist's common set")
        elif driver is None:
            # Inputs and macro outputs, by name
            if net in self.patched.ports["input"]:
                result = ("base", net)
            else:
                result = ("base", self.macro_output(net))
        else:
            value = self.patched_values[net]
            ones = popcount(value)
            balanced = RARE <= ones <= WIDTH - RARE
            found = self.candidate(value) if balanced else None
            inverse = self.candidate(~value & ((1 << WIDTH) - 1)) if balanced and not found else None
            if found:
                result = ("base", found)
            elif inverse:
                result = self.inverter(inverse)
            else:
                result = self.copy(driver[0])
        self.mapped[net] = result
        return result

    def register_output(self, name, pin):
        master, base_name, pins = self.base.instances[self.base.by_name[name]]
        if pin not in pins:
            sys.exit(f"base register {name} has no pin {pin}")
        return pins[pin]

    def macro_output(self, net):
        for index, (master, name, pins) in enumerate(self.patched.instances):
            if self.patched.kind(index) == "macro":
                for pin, other in pins.items():
                    if other == net:
                        base_pins = self.base.instances[self.base.by_name[name]][2]
                        return base_pins[pin]
        sys.exit(f"net {net} has no driver in the patched netlist")

    def constant(self, bit):
        key = ("constant", bit)
        if key not in self.mapped:
            name = f"eco_tie_{'hi' if bit else 'lo'}"
            master, pin = ("sg13g2_tiehi", "L_HI") if bit else ("sg13g2_tielo", "L_LO")
            self.cells.append((master, name, {pin: ("new", name + "_net")}))
            self.mapped[key] = ("new", name + "_net")
        return self.mapped[key]

    def inverter(self, net):
        key = ("inverse", net)
        if key not in self.mapped:
            self.count += 1
            output = ("new", f"eco_net_{self.count}_Y")
            self.cells.append(("sg13g2_inv_1", f"eco_cell_{self.count}", {"A": ("base", net), "Y": output}))
            self.mapped[key] = output
        return self.mapped[key]

    def copy(self, index):
        master, name, pins = self.patched.instances[index]
        cell = self.patched.cells[master]
        if master == "assign":
            return self.net(pins["A"])
        self.count += 1
        number = self.count
        new_name = f"eco_cell_{number}"
        connections = {}
        output = None
        for pin, net in sorted(pins.items()):
            if pin in cell["outputs"]:
                connections[pin] = ("new", f"eco_net_{number}_{pin}")
                self.mapped[net] = connections[pin]
                output = connections[pin]
            elif pin in cell["inputs"]:
                connections[pin] = self.net(net)
        self.cells.append((master, new_name, connections))
        return output


# Edited base, simulated against the patched netlist
def edited_netlist(base, plan, splices, flops):
    instances = [(master, name, dict(pins)) for master, name, pins in base.instances]
    by_name = {name: index for index, (master, name, pins) in enumerate(instances)}
    for master, name, connections in plan.cells:
        instances.append((master, name, {pin: reference[1] for pin, reference in connections.items()}))
    for flop in flops:
        pins = dict(instances[by_name[flop["neighbour"]]][2])
        pins["Q"] = f"eco_flop_net_{flop['index']}"
        instances.append((instances[by_name[flop["neighbour"]]][0], flop["name"], pins))
        by_name[flop["name"]] = len(instances) - 1
    for (name, pin), reference in splices.items():
        instances[by_name[name]][2][pin] = reference[1]
    return instances


def verify(edited, base, patched, base_points, patched_points, changed, fixed, seed):
    """Every endpoint of the edited base against the patched netlist, then the changed ones
    on their cones alone with many more vectors."""
    check = Stimulus(seed + 1000, stimulus_keys(edited, patched), fixed)
    edited_values = edited.simulate(check)
    reference_values = patched.simulate(check)
    edited_points = edited.endpoints()
    misses = [point for point, net in patched_points.items()
              if point not in edited_points or edited_values.get(edited_points[point]) != reference_values.get(net)]
    if misses:
        for point in misses[:10]:
            print(f"  miss {point[0]}/{point[1]}")
        sys.exit(f"FAIL: {edited.label} differs from the patched netlist at {len(misses)} endpoints")
    print(f"all {len(patched_points)} endpoints equal on {WIDTH} vectors of seed {seed + 1000}")

    edited_cone = edited.cone([edited_points[point] for point in changed])
    patched_cone = patched.cone([patched_points[point] for point in changed])
    keys = edited.leaves([edited_points[point] for point in changed]) | patched.leaves([patched_points[point] for point in changed])
    hits = {point: 0 for point in changed}
    for run in range(CHECK_RUNS):
        check = Stimulus(seed + 2000 + run, keys, fixed, CHECK_WIDTH)
        edited_values = edited.simulate(check, edited_cone)
        reference_values = patched.simulate(check, patched_cone)
        for point in changed:
            edited_value = edited_values.get(edited_points[point])
            reference_value = reference_values.get(patched_points[point])
            if edited_value is None or reference_value is None or edited_value != reference_value:
                sys.exit(f"FAIL: {edited.label} differs from the patched netlist at {point[0]}/{point[1]} in run {run}")
            old_value = base_values_check(base, check, base_points.get(point))
            if old_value is not None:
                hits[point] += popcount(old_value ^ reference_value)
    print(f"changed endpoints equal on {CHECK_RUNS * CHECK_WIDTH} vectors; vectors where the base differs:")
    for point in changed:
        print(f"  {point[0]}/{point[1]}: {hits[point] if point in base_points else 'new'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the routed base netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesised netlist")
    parser.add_argument("--liberty", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--cone-size", action="store_true",
                        help="size of a copy of the changed cones, cut where a base net carries the same function")
    action.add_argument("--check", help="an edited base netlist to check against the patched one")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fixed", nargs="*", default=["scan_en=0", "scan_mode=0"],
                        help="inputs held in the base, as NAME=0 or NAME=1")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"],
                        help="output ports that the flow drives and the RTL ties low")
    parser.add_argument("--new", nargs="*", default=[],
                        help="registers that the change adds, never taken as merged into a base register")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    base = Netlist(cells, args.base, *read_netlist(args.base))
    patched = Netlist(cells, args.patched, *read_netlist(args.patched))
    fixed = {}
    for item in args.fixed:
        name, bit = item.split("=")
        fixed[name] = bit == "1"

    # Registers of both, by name
    patched = rename_merged(cells, base, patched, fixed, args.seed, args.new)
    base_registers = base.registers()
    patched_registers = patched.registers()
    new_registers = sorted(name for name in patched_registers if name not in base_registers)
    # Spare flops of the base are in no synthesis.
    gone = sorted(name for name in base_registers
                  if name not in patched_registers and not name.startswith("spare_")
                  and base.instances[base_registers[name]][0].startswith("sg13g2_sdf"))
    print(f"registers: base {len(base_registers)}, patched {len(patched_registers)}, new {new_registers}")
    if gone:
        sys.exit(f"FAIL: {len(gone)} base registers are not in the patched netlist, first {gone[:5]}")

    keys = stimulus_keys(base, patched)
    stimulus = Stimulus(args.seed, keys, fixed)
    base_values = base.simulate(stimulus)
    patched_values = patched.simulate(stimulus)

    # Changed endpoints
    # An endpoint whose values differ has changed. One whose cone reads a new register is
    # taken as changed too, since random values reach some outcome bits too seldom to
    # show a difference.
    base_points = base.endpoints()
    patched_points = patched.endpoints()
    for points in (base_points, patched_points):
        for point in [point for point in points if point[0] == "port"
                      and any(fnmatch.fnmatchcase(point[1], pattern) for pattern in args.inserted)]:
            del points[point]
    changed = []
    missing = []
    for point, net in sorted(patched_points.items()):
        if point[0] in new_registers:
            changed.append((point, "new register"))
        elif point not in base_points:
            missing.append(point)
        elif base_values.get(base_points[point]) != patched_values.get(net):
            changed.append((point, "values differ"))
        elif patched.leaves([net]) & set(new_registers):
            changed.append((point, "reads a new register"))
    if missing:
        sys.exit(f"FAIL: {len(missing)} endpoints of the patched netlist are not in the base, first {missing[:5]}")
    print(f"endpoints: {len(patched_points)}, changed {len(changed)}")
    for point, reason in changed:
        print(f"  changed {point[0]}/{point[1]}: {reason}")
    if not changed:
        sys.exit("FAIL: no endpoint differs between the netlists")
    changed = [point for point, reason in changed]

    if args.check:
        edited = Netlist(cells, args.check, *read_netlist(args.check))
        verify(edited, base, patched, base_points, patched_points, changed, fixed, args.seed)
        print(f"PASS: {args.check} equals the patched netlist at every endpoint")
        return

    # New registers: each copies the base register that shares its clock and reset in the
    # patched netlist and whose name is closest
    flops = []
    for position, name in enumerate(new_registers):
        master, flop_name, pins = patched.instances[patched_registers[name]]
        peers = []
        for other, index in patched_registers.items():
            other_pins = patched.instances[index][2]
            if other == name or other not in base_registers:
                continue
            if other_pins.get("CLK") == pins.get("CLK") and other_pins.get("RESET_B") == pins.get("RESET_B"):
                peers.append((-len(_common_prefix(other, name)), other))
        if not peers:
            sys.exit(f"FAIL: {name}: no base register shares its clock and reset")
        neighbour = sorted(peers)[0][1]
        print(f"new register {name}: copies {neighbour}")
        flops.append({"index": position, "name": name, "neighbour": neighbour})

    # Cones
    # A new register's reset and data take its neighbour's nets where those carry the
    # same function.
    plan = Plan(base, patched, base_values, patched_values, new_registers)
    neighbours = {flop["name"]: flop["neighbour"] for flop in flops}
    splices = {}
    for point in changed:
        if point[0] == "port":
            sys.exit(f"FAIL: output port {point[1]} changed: ports are not spliced")
        net = patched_points[point]
        reference = None
        if point[0] in neighbours:
            own = base.instances[base.by_name[neighbours[point[0]]]][2].get(point[1])
            if own is not None and base_values.get(own) == patched_values.get(net):
                reference = ("base", own)
        splices[point] = reference or plan.net(net)
    print(f"cells copied: {len(plan.cells)}, registers added: {len(flops)}")

    edited = Netlist(cells, "edited base", edited_netlist(base, plan, splices, flops), base.ports)
    verify(edited, base, patched, base_points, patched_points, changed, fixed, args.seed)

    print(f"cone copy: {len(plan.cells) + len(flops)} cells added")


def base_values_check(base, stimulus, net):
    """The unedited base's value of one net on the check's vectors."""
    if net is None:
        return None
    values = base.simulate(stimulus, base.cone([net]))
    return values.get(net)


def _common_prefix(first, second):
    size = 0
    while size < min(len(first), len(second)) and first[size] == second[size]:
        size += 1
    return first[:size]


if __name__ == "__main__":
    main()
