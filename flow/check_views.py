"""Checks the hand-off timing views of a block against each other and against its LEF."""
import argparse
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;?\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;\s*$')


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]

    def walk(self):
        yield self
        for child in self.children:
            yield from child.walk()


def read_liberty(path):
    root = Group("file", path)
    stack = [root]
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.strip() in ("", "}"):
                if line.strip() == "}":
                    stack.pop()
                    if not stack:
                        raise ValueError(f"{path}:{number}: unbalanced braces")
                continue
            opened = GROUP.match(line)
            if opened:
                group = Group(opened.group(1), opened.group(2))
                stack[-1].children.append(group)
                stack.append(group)
                continue
            simple = SIMPLE.match(line)
            if simple:
                stack[-1].attributes[simple.group(1)] = simple.group(2).strip()
                continue
            complex_attribute = COMPLEX.match(line)
            if complex_attribute:
                stack[-1].attributes[complex_attribute.group(1)] = complex_attribute.group(2).strip().strip('"')
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces at the end")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def lef_pins(path):
    signals, supplies = set(), set()
    name = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["PIN"]:
                name = words[1]
            elif words[:1] == ["USE"] and name:
                (supplies if words[1] in ("POWER", "GROUND") else signals).add(name)
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                name = None
    return signals, supplies


def lef_obstructions(path):
    layers = []
    inside = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["OBS"]:
                inside = True
            elif inside and words[:1] == ["LAYER"]:
                layers.append(words[1])
            elif inside and words == ["END"]:
                inside = False
    return layers


def first_value(table):
    return float(table.attributes["values"].split(",")[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock ports")
    parser.add_argument("--output", required=True, help="an output clocked by the first clock")
    parser.add_argument("liberty", nargs="+", help="CORNER=FILE, slowest corner first")
    arguments = parser.parse_args()
    failures = []

    # Abstract
    signals, supplies = lef_pins(arguments.lef)
    obstructions = lef_obstructions(arguments.lef)
    print(f"LEF: {len(signals)} signal pins, supplies {' '.join(sorted(supplies)) or 'none'}, "
          f"obstructions on {' '.join(obstructions) or 'no layer'}")
    if not signals:
        failures.append("the LEF has no signal pin")
    if not supplies:
        failures.append("the LEF has no supply pin")
    if not obstructions:
        failures.append("the LEF has no obstruction")

    # Timing views
    delays = []
    arc_counts = {}
    for entry in arguments.liberty:
        corner, path = entry.split("=", 1)
        library = read_liberty(path)
        cells = library.find("cell")
        if [cell.name for cell in cells] != [arguments.cell]:
            failures.append(f"{corner}: cells {[cell.name for cell in cells]}, not {arguments.cell}")
            continue
        if corner not in library.name:
            failures.append(f"{corner}: the file holds library {library.name}")
        cell = cells[0]
        pins = {group.name: group for group in cell.walk() if group.kind == "pin"}
        arc_counts[corner] = sum(1 for group in cell.walk() if group.kind == "timing")

        if set(pins) != signals | supplies:
            missing = sorted((signals | supplies) - set(pins))
            extra = sorted(set(pins) - signals - supplies)
            failures.append(f"{corner}: pins differ from the LEF (missing {missing[:5]}, extra {extra[:5]})")
        for clock in arguments.clock:
            if clock not in pins or pins[clock].attributes.get("clock") != "true":
                failures.append(f"{corner}: {clock} is not a clock pin")

        arcs = [timing for timing in pins.get(arguments.output, Group("", "")).find("timing")
                if timing.attributes.get("timing_type") == "rising_edge"
                and timing.attributes.get("related_pin") == arguments.clock[0]]
        if len(arcs) != 1:
            failures.append(f"{corner}: {len(arcs)} clock-to-output arcs from {arguments.clock[0]} to {arguments.output}")
            continue
        rise = first_value(arcs[0].find("cell_rise")[0])
        fall = first_value(arcs[0].find("cell_fall")[0])
        delays.append((corner, rise, fall))
        print(f"{corner}: library {library.name}, {len(pins)} pins, {arc_counts[corner]} arcs, "
              f"{arguments.clock[0]} to {arguments.output} rise {rise:.3f} ns, fall {fall:.3f} ns at the smallest load")

    if len(set(arc_counts.values())) > 1:
        failures.append(f"arc counts differ between corners: {arc_counts}")

    # Each corner must be faster than the one before it. A view written with several
    # corners loaded carries the slowest one's clock-to-output.
    for (slower, slower_rise, slower_fall), (faster, faster_rise, faster_fall) in zip(delays, delays[1:]):
        if not (faster_rise < slower_rise and faster_fall < slower_fall):
            failures.append(f"{arguments.output}: {faster} ({faster_rise:.3f}/{faster_fall:.3f} ns) "
                            f"is not faster than {slower} ({slower_rise:.3f}/{slower_fall:.3f} ns)")

    for failure in failures:
        print(f"FAIL {failure}")
    print("views: " + ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
