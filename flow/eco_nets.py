"""Pins of the routed base netlist that the left-bias ECO reconnects, found by function."""
import argparse
import itertools
import random
import re
import sys

from eco_cones import net_name, read_liberty

WIDTH = 16384
MASK = (1 << WIDTH) - 1
LANES = 2
ADDR_CTRL = 1
DIFFERENCE_WIDTH = 25
PARTNER_WIDTH = 24

# Registers that read the dominance test, and their lanes
OUTCOMES = {
    "u_solver.raw_left_wins$_DFF_P_": 0,
    "u_solver.raw_partner_wins$_DFF_P_": 0,
    "u_solver.partner_left_wins$_DFF_P_": 0,
    "u_solver.partner_partner_wins$_DFF_P_": 0,
    "u_solver.left_left_wins$_DFF_P_": 1,
    "u_solver.left_partner_wins$_DFF_P_": 1,
}
READ_FLOP = "u_regs.core_rdata[2]$_SDFF_PN0_"

# Flops that eco.tcl adds: name, output, data and the neighbour it copies
NEW_FLOPS = [
    ("u_regs.ctrl_left_bias$_DFF_PN0_", "u_regs.ctrl_left_bias", "br_wdata[2]", "u_regs.ctrl_bypass$_DFF_PN0_"),
    ("u_regs.frm_left_bias$_DFF_PN0_", "frm_left_bias", "u_regs.ctrl_left_bias", "u_regs.frm_bypass$_DFF_PN0_"),
]
BIAS_FLOP = "u_regs.frm_left_bias$_DFF_PN0_"


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:]
    instances = []
    assigns = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("input ", "output ", "wire ", "inout ", "endmodule")):
            continue
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split(" = ")
            assigns.append((net_name(left), net_name(right)))
            continue
        match = re.match(r"(\S+) (\\\S+ |\S+)\s*\((.*)\)$", statement)
        if not match:
            continue
        master, name, ports = match.group(1), match.group(2).strip(), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+ )|[^)\s]*)\s*\)", ports):
            if net:
                pins[pin] = net_name(net)
        instances.append((master, name.lstrip("\\"), pins))
    return instances, assigns


class Netlist:
    def __init__(self, cells, instances, label):
        self.cells = cells
        self.instances = instances
        self.label = label
        self.by_name = {name: index for index, (master, name, pins) in enumerate(instances)}
        self.drivers = {}
        self.readers = {}
        for index, (master, name, pins) in enumerate(instances):
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.drivers[net] = index
                elif pin in cell["inputs"]:
                    self.readers.setdefault(net, []).append((index, pin))
        self.order = self.levelize()

    def combinational(self, index):
        cell = self.cells.get(self.instances[index][0])
        return cell is not None and not cell["sequential"]

    def levelize(self):
        pending = {}
        ready = []
        for index, (master, name, pins) in enumerate(self.instances):
            if not self.combinational(index):
                continue
            cell = self.cells[master]
            waiting = sum(1 for pin, net in pins.items()
                          if pin in cell["inputs"] and net in self.drivers and self.combinational(self.drivers[net]))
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
        return {name: pins["D"] for master, name, pins in self.instances
                if master in self.cells and self.cells[master]["sequential"] and "D" in pins}

    def cone(self, net):
        cells = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            index = self.drivers.get(net)
            if index is None or not self.combinational(index):
                continue
            cells.add(index)
            master, name, pins = self.instances[index]
            stack += [pins[pin] for pin in self.cells[master]["inputs"] if pin in pins]
        return cells

    def simulate(self, stimulus):
        values = {}
        for master, name, pins in self.instances:
            cell = self.cells.get(master)
            if cell is None:
                for pin, net in pins.items():
                    if net not in self.drivers and net not in values:
                        values[net] = stimulus.value(f"{name}/{pin}", net)
            elif cell["sequential"]:
                for pin, net in pins.items():
                    if pin in cell["outputs"]:
                        state = stimulus.register(name, net)
                        values[net] = ~state & MASK if "IQN" in cell["outputs"][pin] else state
        for net in self.readers:
            if net not in self.drivers and net not in values:
                constant = re.fullmatch(r"1'[bh]([01])", net)
                values[net] = (MASK if constant.group(1) == "1" else 0) if constant else stimulus.value(net, net)
        self.evaluate(values)
        return values

    def evaluate(self, values, only=None):
        for index in self.order:
            if only is not None and index not in only:
                continue
            master, name, pins = self.instances[index]
            cell = self.cells[master]
            scope = {pin: values.get(pins.get(pin), 0) for pin in cell["inputs"]}
            for pin, code in cell["code"].items():
                if pin in pins:
                    values[pins[pin]] = eval(code, {}, scope) & MASK


class Stimulus:
    """Register and input values, the same for every netlist that has the name."""

    def __init__(self, seed):
        self.seed = seed
        self.nets = {}
        self.flops = {}
        self.free = {}

    def random(self, key):
        if key not in self.free:
            self.free[key] = random.Random(f"{self.seed} {key}").getrandbits(WIDTH)
        return self.free[key]

    def register(self, name, net):
        if name in self.flops:
            return self.flops[name]
        if net in self.nets:
            return self.nets[net]
        return self.random(name)

    def value(self, key, net):
        return self.nets[net] if net in self.nets else self.random(key)


def bus(prefix, width):
    return [f"{prefix}[{bit}]" for bit in range(width)]


def signed(word, width):
    return word - (1 << width) if (word >> (width - 1)) & 1 else word


def magnitude_word(width):
    word = random.getrandbits(random.randrange(width))
    return (-word if random.random() < 0.5 else word) & ((1 << width) - 1)


def operand_words():
    # Ties, -1, and n_L near -n_P/8 are where the two rules part
    partners = []
    differences = []
    for vector in range(WIDTH):
        partner = magnitude_word(PARTNER_WIDTH) if random.random() < 0.25 else random.getrandbits(PARTNER_WIDTH)
        kind = random.random()
        if kind < 0.125:
            difference = 0
        elif kind < 0.25:
            difference = -1
        elif kind < 0.5:
            difference = -(signed(partner, PARTNER_WIDTH) >> 3) + random.randint(-2, 2)
        elif kind < 0.75:
            difference = magnitude_word(DIFFERENCE_WIDTH)
        else:
            difference = random.getrandbits(DIFFERENCE_WIDTH)
        partners.append(partner)
        differences.append(difference & ((1 << DIFFERENCE_WIDTH) - 1))
    return differences, partners


def pack(words, width):
    bits = [0] * width
    for vector, word in enumerate(words):
        for bit in range(width):
            if (word >> bit) & 1:
                bits[bit] |= 1 << vector
    return bits


def signature(words, test):
    value = 0
    for vector, word in enumerate(words):
        if test(word):
            value |= 1 << vector
    return value


def count(bits):
    return bin(bits).count("1")


def old_test(difference):
    return difference != 0 and not (difference >> (DIFFERENCE_WIDTH - 1)) & 1


def implied_sign(value, target):
    # A part of an AND or OR form of the test implies it or is implied by it
    if not target & ~value & MASK or not value & ~target & MASK:
        return 0
    if not ~target & ~value & MASK or not value & target:
        return 1
    return None


def entry_pins(netlist, values, cone, lane_nets, target):
    """Pins where the old test enters the outcome logic (sign 1 takes its inverse), and
    the other pins that read a part of it."""
    cells = netlist.cells

    # Nets that depend on the lane's n_difference2 alone
    constant = set()
    alone = set(lane_nets)
    for index in netlist.order:
        master, name, pins = netlist.instances[index]
        inputs = [pins[pin] for pin in cells[master]["inputs"] if pin in pins]
        outputs = [pins[pin] for pin in cells[master]["outputs"] if pin in pins]
        if all(net in constant for net in inputs):
            constant.update(outputs)
        elif all(net in alone or net in constant for net in inputs):
            alone.update(outputs)

    # Cells that combine such nets with other signals, where those nets form the test
    # The largest group of pins is kept, since a subset can match on the old rule alone
    # (n_L sign with the nonzero test it is ANDed with) and differ on the new one.
    entries = []
    spares = []
    for index in sorted(cone):
        master, name, pins = netlist.instances[index]
        cell = cells[master]
        outputs = {pin: pins[pin] for pin in cell["outputs"] if pin in pins}
        if any(net in alone for net in outputs.values()):
            continue
        candidates = sorted(pin for pin in cell["inputs"] if pins.get(pin) in alone and pins[pin] not in constant)
        if not candidates:
            continue
        scope = {pin: values.get(pins.get(pin), 0) for pin in cell["inputs"]}
        found = []
        for size in range(len(candidates), 0, -1):
            for group in itertools.combinations(candidates, size):
                for signs in itertools.product((0, 1), repeat=size):
                    trial = dict(scope)
                    for pin, sign in zip(group, signs):
                        trial[pin] = ~target & MASK if sign else target
                    if all(eval(cell["code"][pin], {}, trial) & MASK == values[net] for pin, net in outputs.items()):
                        found = list(zip(group, signs))
                        break
                if found:
                    break
            if found:
                break
        entries += [(index, pin, sign) for pin, sign in found]
        for pin in candidates:
            sign = implied_sign(values[pins[pin]], target)
            if pin not in dict(found) and sign is not None:
                spares.append((index, pin, sign))
    return entries, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--logic", required=True, help="the changed outcome bit, mapped on its own")
    parser.add_argument("--reference", required=True, help="the patched RTL's synthesised netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)

    cells = read_liberty(args.liberty)
    base_instances, assigns = read_netlist(args.netlist)
    base_instances += [("assign", f"assign {left}", {"A": right, "X": left}) for left, right in assigns]
    base = Netlist(cells, base_instances, args.netlist)
    reference_instances, assigns = read_netlist(args.reference)
    reference_instances += [("assign", f"assign {left}", {"A": right, "X": left}) for left, right in assigns]
    reference = Netlist(cells, reference_instances, args.reference)

    # Values of the lanes' numerators, the bias, the address and the other registers
    stimulus = Stimulus(args.seed)
    old_tests = {}
    for lane in range(LANES):
        differences, partners = operand_words()
        for net, bits in zip(bus(f"u_solver.g_lane[{lane}].n_difference2", DIFFERENCE_WIDTH), pack(differences, DIFFERENCE_WIDTH)):
            stimulus.nets[net] = bits
        for net, bits in zip(bus(f"u_solver.g_lane[{lane}].n_p2", PARTNER_WIDTH), pack(partners, PARTNER_WIDTH)):
            stimulus.nets[net] = bits
        old_tests[lane] = signature(differences, old_test)
    stimulus.flops[BIAS_FLOP] = random.getrandbits(WIDTH)
    address_width = 10
    words = [ADDR_CTRL if random.random() < 0.2 else random.getrandbits(4) for vector in range(WIDTH)]
    for net, bits in zip(bus("br_addr", address_width), pack(words, address_width)):
        stimulus.nets[net] = bits
    address_ctrl = signature(words, lambda word: word == ADDR_CTRL)
    for netlist in (base, reference):
        missing = [net for net in stimulus.nets if net not in netlist.drivers and net not in netlist.readers]
        if missing:
            sys.exit(f"{netlist.label}: {len(missing)} register outputs are missing, first {missing[:4]}")
    for name in list(OUTCOMES) + [READ_FLOP]:
        if name not in base.by_name or name not in reference.by_name:
            sys.exit(f"{name} is not in both netlists")
    if BIAS_FLOP not in reference.by_name:
        sys.exit(f"{BIAS_FLOP} is not in {args.reference}")

    values = base.simulate(stimulus)

    # Address decode of the control register
    matches = [net for net, value in values.items() if value == address_ctrl and net in base.drivers]
    inverted = [net for net, value in values.items() if value == (~address_ctrl & MASK) and net in base.drivers]
    print(f"address_ctrl: {len(matches)} nets, {len(inverted)} inverted: {matches[:4]} {inverted[:4]}")
    if not matches and not inverted:
        sys.exit("no net decodes the control register's address")
    lines = [
        f"dict set eco_nets address_ctrl {{{(matches or inverted)[0]}}}",
        f"dict set eco_nets address_ctrl_inverted {0 if matches else 1}",
        f"dict set eco_nets read_data_2 {{{base.instances[base.by_name[READ_FLOP]][2]['D']}}}",
    ]

    # Entry pins of the old test in the outcome registers' input cones
    entries = {}
    spares = {}
    lane_registers = {lane: [name for name, register_lane in OUTCOMES.items() if register_lane == lane] for lane in range(LANES)}
    for lane in range(LANES):
        cone = set()
        for name in lane_registers[lane]:
            cone |= base.cone(base.instances[base.by_name[name]][2]["D"])
        lane_nets = set(bus(f"u_solver.g_lane[{lane}].n_difference2", DIFFERENCE_WIDTH))
        entries[lane], spares[lane] = entry_pins(base, values, cone, lane_nets, old_tests[lane])

    # Cells of the changed outcome bit, with the module's ports marked
    logic_instances, logic_assigns = read_netlist(args.logic)
    if logic_assigns:
        sys.exit(f"{args.logic} has assignments, expected cells only: {logic_assigns[:3]}")
    ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[[^]]*\]\s*)?(\w+)", open(args.logic).read(), re.M))
    logic_cells = []
    for master, name, pins in logic_instances:
        if master not in cells:
            sys.exit(f"{args.logic}: {name} is a {master}, not a cell of the kit")
        connections = []
        for pin, net in sorted(pins.items()):
            if "'" in net:
                sys.exit(f"{args.logic}: {name}.{pin} is tied to {net}")
            kind = "port" if re.sub(r"\[\d+\]$", "", net) in ports else "net"
            connections.append((pin, kind, net))
        logic_cells.append((master, name, connections))
        listed = " ".join(f"{pin} {kind} {{{net}}}" for pin, kind, net in connections)
        lines.append(f"lappend eco_cells [list {master} {{{name}}} [list {listed}]]")

    # The base with the change made as eco.tcl makes it
    patched = [(master, name, dict(pins)) for master, name, pins in base_instances]
    for flop_name, output, data, neighbour in NEW_FLOPS:
        patched.append((base_instances[base.by_name[neighbour]][0], flop_name, {"D": data, "Q": output}))
    read_flop = patched[base.by_name[READ_FLOP]][2]
    if matches:
        patched.append(("sg13g2_a21o_1", "u_regs.eco_read_data_2_gate",
                        {"A1": matches[0], "A2": "u_regs.ctrl_left_bias", "B1": read_flop["D"], "X": "u_regs.eco_read_data_2"}))
    else:
        patched.append(("sg13g2_nor2b_1", "u_regs.eco_read_select_2_gate",
                        {"A": inverted[0], "B_N": "u_regs.ctrl_left_bias", "Y": "u_regs.eco_read_select_2"}))
        patched.append(("sg13g2_or2_1", "u_regs.eco_read_data_2_gate",
                        {"A": "u_regs.eco_read_select_2", "B": read_flop["D"], "X": "u_regs.eco_read_data_2"}))
    read_flop["D"] = "u_regs.eco_read_data_2"
    bit_nets = {}
    for lane in range(LANES):
        prefix = f"u_solver.g_lane[{lane}]"
        bit_nets[lane] = (f"{prefix}.eco_left_dominant", f"{prefix}.eco_left_dominant_n")
        port_nets = {"left_bias": "frm_left_bias", "left_dominant_n": bit_nets[lane][1]}
        for bit in range(DIFFERENCE_WIDTH):
            port_nets[f"n_difference[{bit}]"] = f"{prefix}.n_difference2[{bit}]"
        for bit in range(PARTNER_WIDTH):
            port_nets[f"n_p[{bit}]"] = f"{prefix}.n_p2[{bit}]"
        for master, name, connections in logic_cells:
            pins = {pin: port_nets[net] if kind == "port" else f"{prefix}.eco_net{net.strip('_')}"
                    for pin, kind, net in connections}
            patched.append((master, f"{prefix}.eco_cell{name.strip('_')}", pins))
        patched.append(("sg13g2_inv_1", f"{prefix}.eco_left_dominant_inverter",
                        {"A": bit_nets[lane][1], "Y": bit_nets[lane][0]}))
        for index, pin, sign in entries[lane]:
            patched[index][2][pin] = bit_nets[lane][sign]
    patched_netlist = Netlist(cells, patched, "patched base")
    patched_values = patched_netlist.simulate(stimulus)
    reference_values = reference.simulate(stimulus)
    patched_registers = patched_netlist.registers()
    reference_registers = reference.registers()
    unmatched = sorted(set(reference_registers) - set(patched_registers))
    if unmatched:
        sys.exit(f"{len(unmatched)} registers of {args.reference} are not in the patched base, first {unmatched[:4]}")

    def misses(names, values):
        return {name: count(values[patched_registers[name]] ^ reference_values[reference_registers[name]]) for name in names}

    # Pins that the cell-level search leaves out
    # A test split over two cells (the sign ANDed with another signal ahead of the
    # nonzero test) passes the old rule one pin at a time, so each remaining pin that
    # reads a part of the test is kept only where it brings the lane's outcome
    # registers closer to the patched netlist without losing any.
    for lane in range(LANES):
        cone = set()
        for name in lane_registers[lane]:
            cone |= patched_netlist.cone(patched_registers[name])
        before = misses(lane_registers[lane], patched_values)
        for index, pin, sign in spares[lane]:
            if not sum(before.values()):
                break
            old_net = patched[index][2][pin]
            patched[index][2][pin] = bit_nets[lane][sign]
            trial = dict(patched_values)
            patched_netlist.evaluate(trial, cone)
            after = misses(lane_registers[lane], trial)
            if sum(after.values()) < sum(before.values()) and all(after[name] <= before[name] for name in after):
                entries[lane].append((index, pin, sign))
                patched_values = trial
                before = after
            else:
                patched[index][2][pin] = old_net

    for lane in range(LANES):
        pins_out = []
        for index, pin, sign in entries[lane]:
            master, name, pins = base_instances[index]
            print(f"lane {lane}: {name} {master} {pin} ({pins[pin]}) takes {bit_nets[lane][sign]}")
            pins_out.append(f"{{{name}}} {pin} {{{pins[pin]}}} {sign}")
        lines.append(f"dict set eco_nets left_dominant_{lane}_pins [list {' '.join(pins_out)}]")

    # Next states against the patched RTL's netlist
    # Every register of both must match, and every outcome register must also have
    # moved off the base's next state, so that the rule change was exercised.
    failures = []
    for name, net in sorted(reference_registers.items()):
        difference = patched_values.get(patched_registers[name], 0) ^ reference_values.get(net, 0)
        if difference:
            failures.append(f"{name} ({count(difference)} vectors)")
    base_registers = base.registers()
    for name in sorted(OUTCOMES):
        changed = count(values[base_registers[name]] ^ reference_values[reference_registers[name]])
        print(f"{name}: next state differs from the base in {changed} of {WIDTH} vectors")
        if not changed:
            failures.append(f"{name} (rule change not exercised)")
    if failures:
        sys.exit(f"{len(failures)} of {len(reference_registers)} registers differ from the patched netlist: {', '.join(failures[:8])}")
    print(f"All {len(reference_registers)} registers of the patched netlist match on {WIDTH} vectors")

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
