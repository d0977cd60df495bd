"""Nets and pins of the routed base that the left-bias ECO taps and reconnects, found by function."""
import argparse
import random
import re
import sys

from eco_cones import net_name, read_liberty, register_renames

WIDTH = 16384
MASK = (1 << WIDTH) - 1
ADDR_CTRL = 1
DIFFERENCE_WIDTH = 25
PARTNER_WIDTH = 21

# Outcome of a pair: qualified, L kept, partner kept, n_L - n_P, n_P >>> 3
DIFFERENCE_LOW = PARTNER_WIDTH

# Sides of the decision, each with its own dominance test: the operand nets by their names
# in the patched netlist, and the registers of the pairs that the side selects from
SIDES = {
    "kept": {
        "difference": [f"u_solver.kept_difference[{bit}]" for bit in range(DIFFERENCE_WIDTH)],
        "partner_eighth": [f"u_solver.kept_partner[{bit}]" for bit in range(PARTNER_WIDTH)],
        "registers": ["u_solver.kept_first17", "u_solver.kept_second17"],
    },
    "early": {
        "difference": [f"u_solver.early17[{DIFFERENCE_LOW + bit}]" for bit in range(DIFFERENCE_WIDTH)],
        "partner_eighth": [f"u_solver.early17[{bit}]" for bit in range(PARTNER_WIDTH)],
        "registers": ["u_solver.early17"],
    },
}
READ_FLOP = "u_regs.core_rdata[2]$_SDFF_PN0_"

# Flops that eco.tcl adds: name, output, data and the neighbour it copies
NEW_FLOPS = [
    ("u_regs.ctrl_left_bias$_DFF_PN0_", "u_regs.ctrl_left_bias", "br_wdata[2]", "u_regs.ctrl_bypass$_DFF_PN0_"),
    ("u_regs.frm_left_bias$_DFF_PN0_", "frm_left_bias", "u_regs.ctrl_left_bias", "u_regs.frm_bypass$_DFF_PN0_"),
]
BIAS_FLOP = "u_regs.frm_left_bias$_DFF_PN0_"

# Register pins that are not compared: clock, and the scan path that the base adds
UNCOMPARED_PINS = {"CLK", "SCD", "SCE"}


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

    def buffer(self, index):
        cell = self.cells.get(self.instances[index][0])
        return cell is not None and not cell["sequential"] and all(
            re.fullmatch(r"\s*\w+\s*", function) for function in cell["outputs"].values())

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
        """Input pins of flops and clock gates: (instance, pin) -> net."""
        points = {}
        for master, name, pins in self.instances:
            cell = self.cells.get(master)
            if cell is None or not cell["sequential"]:
                continue
            for pin, net in pins.items():
                if pin in cell["inputs"] and pin not in UNCOMPARED_PINS:
                    points[(name, pin)] = net
        return points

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

    def evaluate(self, values):
        for index in self.order:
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
    # Ties, -1, and n_L - n_P near -n_P/8 are where the two rules part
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
            difference = -signed(partner, PARTNER_WIDTH) + random.randint(-2, 2)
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


def unpack(bits):
    words = [0] * WIDTH
    for bit, value in enumerate(bits):
        for vector, digit in enumerate(reversed(format(value, f"0{WIDTH}b"))):
            if digit == "1":
                words[vector] |= 1 << bit
    return words


def signature(words, test):
    value = 0
    for vector, word in enumerate(words):
        if test(vector, word):
            value |= 1 << vector
    return value


def count(bits):
    return bin(bits).count("1")


def tap_net(netlist, values, by_value, reference_name, value):
    """The base net that carries a net of the patched netlist: the same name, else a
    register output or a net driven by logic rather than by a buffer."""
    if reference_name in netlist.drivers and values.get(reference_name) == value:
        return reference_name
    found = by_value.get(value)
    if not found:
        return None
    return min(found, key=lambda net: (netlist.buffer(netlist.drivers[net]), net))


def entry_pins(netlist, values, target):
    """Pins that read the old test, or its inverse (sign 1), from outside its own buffers
    and inverters."""
    signs = {target: 0, ~target & MASK: 1}
    test_nets = {net: signs[value] for net, value in values.items() if value in signs and net in netlist.drivers}
    entries = []
    for net, sign in sorted(test_nets.items()):
        for index, pin in netlist.readers.get(net, []):
            master, name, pins = netlist.instances[index]
            outputs = [pins[output] for output in netlist.cells[master]["outputs"] if output in pins]
            if outputs and all(output in test_nets for output in outputs):
                continue
            entries.append((index, pin, sign))
    return test_nets, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--logic", required=True, help="the changed dominance test, mapped on its own")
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

    # Operand words in the pair registers, then the bias, the address and the other registers
    # A register bit's flop name ends in the flop's type, which differs where synthesis folded
    # a constant into a reset. Its tie cell carries the same name followed by a number.
    flop_names = {}
    for name in base.by_name:
        match = re.match(r"(.*\[\d+\])\$_\w*_$", name)
        if match:
            flop_names[match.group(1)] = name
    stimulus = Stimulus(args.seed)
    operand_flops = []
    for side, spec in SIDES.items():
        for register in spec["registers"]:
            differences, partners = operand_words()
            fields = list(zip(range(DIFFERENCE_LOW, DIFFERENCE_LOW + DIFFERENCE_WIDTH), pack(differences, DIFFERENCE_WIDTH)))
            fields += list(zip(range(PARTNER_WIDTH), pack(partners, PARTNER_WIDTH)))
            for bit, bits in fields:
                name = flop_names.get(f"{register}[{bit}]", f"{register}[{bit}]$_DFF_P_")
                stimulus.flops[name] = bits
                operand_flops.append(name)
    stimulus.flops[BIAS_FLOP] = random.getrandbits(WIDTH)
    address_width = 10
    words = [ADDR_CTRL if random.random() < 0.2 else random.getrandbits(4) for vector in range(WIDTH)]
    for net, bits in zip(bus("br_addr", address_width), pack(words, address_width)):
        stimulus.nets[net] = bits
    address_ctrl = signature(words, lambda vector, word: word == ADDR_CTRL)
    for netlist in (base, reference):
        missing = [name for name in operand_flops if name not in netlist.by_name]
        if missing:
            sys.exit(f"{netlist.label}: {len(missing)} operand registers are missing, first {missing[:4]}. "
                     "The base must keep the n_P bits through the floorplan's removal of dead logic.")
        missing = [net for net in stimulus.nets if net not in netlist.drivers and net not in netlist.readers]
        if missing:
            sys.exit(f"{netlist.label}: {len(missing)} inputs are missing, first {missing[:4]}")
    for name in [READ_FLOP] + [neighbour for flop_name, output, data, neighbour in NEW_FLOPS]:
        if name not in base.by_name or name not in reference.by_name:
            sys.exit(f"{name} is not in both netlists")
    if BIAS_FLOP not in reference.by_name:
        sys.exit(f"{BIAS_FLOP} is not in {args.reference}")

    values = base.simulate(stimulus)
    reference_values = reference.simulate(stimulus)

    # Flops that synthesis merged under another name
    renames = register_renames(
        {point: values.get(net) for point, net in base.registers().items()
         if point[0] not in reference.by_name and not point[0].startswith("spare_")},
        {point: reference_values.get(net) for point, net in reference.registers().items() if point[0] not in base.by_name})
    if renames:
        for name, base_name in sorted(renames.items()):
            print(f"register {name} of the patched netlist is {base_name} of the base")
        reference_instances = [(master, renames.get(name, name), pins) for master, name, pins in reference_instances]
        reference = Netlist(cells, reference_instances, args.reference)
        reference_values = reference.simulate(stimulus)

    # Flops that synthesis merged into a twin that both netlists have
    # A register that only the reference has, and whose input pins carry the values of
    # one register that the base has under a name the reference also uses, was merged
    # into that twin by the base's synthesis (equal registers): on the base with the
    # partner choice with L, u_solver.g_unit[2].n_difference2[0] into n_sum2[0]. It takes
    # the twin's name, so that both hold the same state in the stimulus, and its pins are
    # then checked with the twin's.
    def pin_values(registers, state, names):
        pins = {}
        for (name, pin), net in registers.items():
            if name in names:
                pins.setdefault(name, []).append((pin, state.get(net, 0)))
        return {name: tuple(sorted(found)) for name, found in pins.items()}
    # The change's own new flops are left out: ctrl_left_bias loads the same write data
    # as u_regs.edge_amp[2] and would be taken for its twin.
    reference_only = ({name for name, _ in reference.registers()} - {name for name, _ in base.registers()}
                      - {flop for flop, _, _, _ in NEW_FLOPS})
    if reference_only:
        by_pins = {}
        shared = {name for name, _ in base.registers() if name in reference.by_name and not name.startswith("spare_")}
        for name, pins in pin_values(base.registers(), values, shared).items():
            by_pins.setdefault(pins, []).append(name)
        merged = {}
        for name, pins in sorted(pin_values(reference.registers(), reference_values, reference_only).items()):
            twins = sorted(by_pins.get(pins, []))
            if twins:
                merged[name] = twins[0]
                print(f"register {name} of the patched netlist is merged into {twins[0]} of the base")
        if merged:
            reference_instances = [(master, merged.get(name, name), pins) for master, name, pins in reference.instances]
            reference = Netlist(cells, reference_instances, args.reference)
            reference_values = reference.simulate(stimulus)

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

    # Operand nets of each side in the base, and the old and new test on every vector
    # The floorplan's buffer removal drops most of the keep names, so the nets are matched by value.
    bias = stimulus.flops[BIAS_FLOP]
    by_value = {}
    for net, value in values.items():
        if net in base.drivers:
            by_value.setdefault(value, []).append(net)
    port_nets = {}
    entries = {}
    for side, spec in SIDES.items():
        port_nets[side] = {}
        operands = {}
        for port in ("difference", "partner_eighth"):
            absent = [name for name in spec[port] if name not in reference_values]
            if absent:
                sys.exit(f"{args.reference}: {len(absent)} nets of the {side} {port} are missing, first {absent[:4]}")
            bits = [reference_values[name] for name in spec[port]]
            flat = [bit for bit in bits if min(count(bit), WIDTH - count(bit)) < WIDTH // 64]
            if flat:
                sys.exit(f"{side} {port}: {len(flat)} bits hardly change on the stimulus, so they cannot be found by value")
            unmatched = []
            for bit, (name, value) in enumerate(zip(spec[port], bits)):
                net = tap_net(base, values, by_value, name, value)
                if net is None:
                    unmatched.append(name)
                port_nets[side][f"{port}[{bit}]"] = net
            if unmatched:
                sys.exit(f"{args.netlist}: no net carries {len(unmatched)} of the {side} {port} bits, first {unmatched[:4]}")
            operands[port] = unpack(bits)
        differences = [signed(word, DIFFERENCE_WIDTH) for word in operands["difference"]]
        partners = [signed(word, PARTNER_WIDTH) for word in operands["partner_eighth"]]
        old = signature(differences, lambda vector, difference: difference > 0)
        new = signature(differences, lambda vector, difference: difference >= 0 or (
            (bias >> vector) & 1 and difference + partners[vector] >= 0))
        print(f"{side}: rules differ on {count(old ^ new)} of {WIDTH} vectors")
        if not old ^ new:
            sys.exit(f"{side}: the stimulus never separates the two rules")

        # Where the old test enters the decision
        test_nets, entries[side] = entry_pins(base, values, old)
        print(f"{side}: old test on {len(test_nets)} nets, {len(entries[side])} pins read it")
        if not entries[side]:
            sys.exit(f"{args.netlist}: no pin reads the {side} side's old dominance test")

    # Cells of the changed test, with the module's ports marked
    logic_instances, logic_assigns = read_netlist(args.logic)
    if logic_assigns:
        sys.exit(f"{args.logic} has assignments, expected cells only: {logic_assigns[:3]}")
    ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[[^]]*\]\s*)?(\w+)", open(args.logic).read(), re.M))
    if ports != {"difference", "partner_eighth", "left_bias", "dominant"}:
        sys.exit(f"{args.logic}: ports {sorted(ports)} are not those of left_dominant")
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
        master, name, pins = base_instances[base.by_name[neighbour]]
        pins = {pin: net for pin, net in pins.items() if pin not in cells[master]["outputs"]}
        patched.append((master, flop_name, dict(pins, D=data, Q=output)))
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
    for side in SIDES:
        prefix = f"u_solver.eco_{side}"
        outputs = (f"{prefix}_dominant", f"{prefix}_dominant_n")
        nets = dict(port_nets[side], left_bias="frm_left_bias", dominant=outputs[0])
        for master, name, connections in logic_cells:
            pins = {pin: nets[net] if kind == "port" else f"{prefix}_net{net.strip('_')}"
                    for pin, kind, net in connections}
            patched.append((master, f"{prefix}_cell{name.strip('_')}", pins))
        patched.append(("sg13g2_inv_1", f"{prefix}_dominant_inverter", {"A": outputs[0], "Y": outputs[1]}))
        for index, pin, sign in entries[side]:
            patched[index][2][pin] = outputs[sign]
    patched_netlist = Netlist(cells, patched, "patched base")
    patched_values = patched_netlist.simulate(stimulus)

    # Next states against the patched RTL's netlist
    # Every register pin of the reference must match, and some must have moved off the
    # base's next state, so that the rule change reaches the registers.
    patched_registers = patched_netlist.registers()
    reference_registers = reference.registers()

    unmatched = sorted(set(reference_registers) - set(patched_registers))
    if unmatched:
        sys.exit(f"{len(unmatched)} register pins of {args.reference} are not in the patched base, first {unmatched[:4]}")
    failures = []
    for point, net in sorted(reference_registers.items()):
        difference = patched_values.get(patched_registers[point], 0) ^ reference_values.get(net, 0)
        if difference:
            failures.append(f"{point[0]}/{point[1]} ({count(difference)} vectors)")
    if failures:
        sys.exit(f"{len(failures)} of {len(reference_registers)} register pins differ from the patched netlist: {', '.join(failures[:8])}")
    base_registers = base.registers()
    changed = sorted(((count(values[base_registers[point]] ^ reference_values[net]), point)
                      for point, net in reference_registers.items() if point in base_registers
                      and values[base_registers[point]] != reference_values[net]), reverse=True)
    print(f"{len(changed)} register pins differ from the base's next state, most often:")
    for vectors, (name, pin) in changed[:6]:
        print(f"  {name}/{pin}: {vectors} of {WIDTH} vectors")
    if not changed:
        sys.exit("no register of the patched netlist differs from the base: the rule change was not exercised")
    print(f"All {len(reference_registers)} register pins of the patched netlist match on {WIDTH} vectors")

    for side in SIDES:
        listed = " ".join(f"{{{port}}} {{{net}}}" for port, net in port_nets[side].items())
        lines.append(f"dict set eco_nets {side}_ports [list {listed}]")
        pins_out = []
        for index, pin, sign in entries[side]:
            master, name, pins = base_instances[index]
            print(f"{side}: {name} {master} {pin} ({pins[pin]}) takes the new test{' inverted' if sign else ''}")
            pins_out.append(f"{{{name}}} {pin} {{{pins[pin]}}} {sign}")
        lines.append(f"dict set eco_nets {side}_pins [list {' '.join(pins_out)}]")

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
