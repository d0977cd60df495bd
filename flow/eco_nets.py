"""Nets of the routed base netlist that the left-bias ECO reconnects, found by function."""
import argparse
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
LANES = 2
ADDR_CTRL = 1


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    direction = None
    sequential = False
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
    return cells


def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() == "1":
        expression = "-1"
    return compile(expression, function, "eval")


def read_netlist(path):
    text = open(path).read()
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


def net_name(text):
    return text.strip().lstrip("\\").strip()


def simulate(cells, instances, assigns, sources):
    values = dict(sources)
    drivers = {}
    readers = {}
    for index, (master, name, pins) in enumerate(instances):
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if pin in cell["outputs"]:
                drivers[net] = index
            elif pin in cell["inputs"]:
                readers.setdefault(net, []).append(index)
    functions = {}
    for master, cell in cells.items():
        functions[master] = {pin: compile_function(f) for pin, f in cell["outputs"].items()
                             if not cell["sequential"]}
    pending = {}
    ready = []
    for index, (master, name, pins) in enumerate(instances):
        cell = cells.get(master)
        if cell is None or cell["sequential"]:
            continue
        inputs = [net for pin, net in pins.items() if pin in cell["inputs"]]
        waiting = sum(1 for net in inputs if net in drivers and not cells[instances[drivers[net]][0]]["sequential"])
        pending[index] = waiting
        if waiting == 0:
            ready.append(index)
    for index, (master, name, pins) in enumerate(instances):
        cell = cells.get(master)
        if cell is not None and cell["sequential"]:
            for pin, net in pins.items():
                if pin in cell["outputs"] and net not in values:
                    values[net] = random.getrandbits(WIDTH)
    while ready:
        index = ready.pop()
        master, name, pins = instances[index]
        cell = cells[master]
        scope = {}
        for pin in cell["inputs"]:
            net = pins.get(pin)
            if net is None:
                scope[pin] = 0
            elif net not in values:
                values[net] = random.getrandbits(WIDTH)
                scope[pin] = values[net]
            else:
                scope[pin] = values[net]
        for pin, code in functions[master].items():
            net = pins.get(pin)
            if net is None:
                continue
            values[net] = eval(code, {}, scope) & MASK
            for reader in readers.get(net, []):
                if reader in pending:
                    pending[reader] -= 1
                    if pending[reader] == 0:
                        ready.append(reader)
    for left, right in assigns:
        if right in values:
            values[left] = values[right]
    unevaluated = [instances[index][1] for index, waiting in pending.items() if waiting > 0]
    return values, drivers, readers, unevaluated


def bus(prefix, width):
    return [f"{prefix}[{bit}]" for bit in range(width)]


def random_words(width, zero_share):
    words = []
    for vector in range(WIDTH):
        if random.random() < zero_share:
            words.append(0)
        elif random.random() < zero_share:
            words.append((1 << width) - 1)
        else:
            words.append(random.getrandbits(width))
    return words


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--logic", required=True, help="the changed outcome bit, mapped on its own")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)

    cells = read_liberty(args.liberty)
    instances, assigns = read_netlist(args.netlist)
    by_name = {name: (master, pins) for master, name, pins in instances}

    # Free values: the lanes' numerators, the address and the register outputs
    sources = {}
    targets = {}
    difference_width = 25
    for lane in range(LANES):
        words = random_words(difference_width, 0.1)
        for net, bits in zip(bus(f"u_solver.g_lane[{lane}].n_difference2", difference_width), pack(words, difference_width)):
            sources[net] = bits
        targets[f"left_dominant_{lane}"] = signature(
            words, lambda word: word != 0 and not (word >> (difference_width - 1)) & 1)
    address_width = 10
    words = [ADDR_CTRL if random.random() < 0.2 else random.getrandbits(4) for vector in range(WIDTH)]
    for net, bits in zip(bus("br_addr", address_width), pack(words, address_width)):
        sources[net] = bits
    targets["address_ctrl"] = signature(words, lambda word: word == ADDR_CTRL)

    values, drivers, readers, unevaluated = simulate(cells, instances, assigns, sources)
    if unevaluated:
        sys.exit(f"{len(unevaluated)} cells not evaluated, first {unevaluated[:5]}: the netlist has a loop or an unknown cell")

    found = {}
    for key, target in targets.items():
        matches = [net for net, value in values.items() if value == target and net in drivers]
        inverted = [net for net, value in values.items() if value == (~target & MASK) and net in drivers]
        found[key] = (matches, inverted)
        print(f"{key}: {len(matches)} nets, {len(inverted)} inverted: {matches[:4]} {inverted[:4]}")

    read_flop = "u_regs.core_rdata[2]$_SDFF_PN0_"
    if read_flop not in by_name:
        sys.exit(f"{read_flop} is not in the netlist")
    lines = []
    for lane in range(LANES):
        matches, inverted = found[f"left_dominant_{lane}"]
        if len(matches) + len(inverted) != 1:
            sys.exit(f"lane {lane}: {len(matches)} nets carry n_difference2 > 0 and {len(inverted)} its inverse, expected exactly one")
        net = (matches or inverted)[0]
        sinks = []
        for index in readers.get(net, []):
            master, name, pins = instances[index]
            sinks += [f"{{{name}}} {pin}" for pin, pin_net in pins.items() if pin_net == net]
        lines.append(f"dict set eco_nets left_dominant_{lane} {{{net}}}")
        lines.append(f"dict set eco_nets left_dominant_{lane}_inverted {0 if matches else 1}")
        lines.append(f"dict set eco_nets left_dominant_{lane}_sinks {{{' '.join(sinks)}}}")
    matches, inverted = found["address_ctrl"]
    if not matches and not inverted:
        sys.exit("no net decodes the control register's address")
    lines.append(f"dict set eco_nets address_ctrl {{{(matches or inverted)[0]}}}")
    lines.append(f"dict set eco_nets address_ctrl_inverted {0 if matches else 1}")
    lines.append(f"dict set eco_nets read_data_2 {{{by_name[read_flop][1]['D']}}}")

    # Cells of the changed outcome bit, with the module's ports marked
    logic_instances, logic_assigns = read_netlist(args.logic)
    if logic_assigns:
        sys.exit(f"{args.logic} has assignments, expected cells only: {logic_assigns[:3]}")
    ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[[^]]*\]\s*)?(\w+)", open(args.logic).read(), re.M))
    for master, name, pins in logic_instances:
        if master not in cells:
            sys.exit(f"{args.logic}: {name} is a {master}, not a cell of the kit")
        connections = []
        for pin, net in sorted(pins.items()):
            if "'" in net:
                sys.exit(f"{args.logic}: {name}.{pin} is tied to {net}")
            kind = "port" if re.sub(r"\[\d+\]$", "", net) in ports else "net"
            connections.append(f"{pin} {kind} {{{net}}}")
        lines.append(f"lappend eco_cells [list {master} {{{name}}} [list {' '.join(connections)}]]")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
