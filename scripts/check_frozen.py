# SRAM placement and supply wiring of the ECO revision against the base it was edited from
import argparse
import collections
import os
import sys
import traceback

import odb

SHOWN = 5
DIRECTIONS = {odb.dbSBox.UNDEFINED: "-", odb.dbSBox.HORIZONTAL: "H", odb.dbSBox.VERTICAL: "V", odb.dbSBox.OCTILINEAR: "O"}


class CannotRun(Exception):
    pass


def read_block(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise CannotRun(f"{path} holds no design")
    return db, db.getChip().getBlock()


def macros(block):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(), inst.getPlacementStatus())
            for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"}


def cut_layer(via):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "CUT":
            return layer.getName()
    return via.getName()


def supply_wiring(block):
    wiring = {}
    via_layers = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        shapes = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    name = via.getName()
                    layer = via_layers.setdefault(name, cut_layer(via))
                else:
                    layer = name = box.getTechLayer().getName()
                shapes.append((layer, name, box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                               box.getWireShapeType(), DIRECTIONS[box.getDirection()], swire.getWireType()))
        wiring[net.getName()] = sorted(shapes)
    return wiring


def describe_macro(value, dbu):
    if value is None:
        return "missing"
    master, (x, y), orient, status = value
    return f"({x / dbu:.2f}, {y / dbu:.2f}) {orient} {status}"


def describe_shape(shape, dbu):
    layer, name, x0, y0, x1, y1, shape_type, direction, wire_type = shape
    via = f" {name}" if name != layer else ""
    return f"{layer}{via} ({x0 / dbu:.3f}, {y0 / dbu:.3f}) ({x1 / dbu:.3f}, {y1 / dbu:.3f}) {shape_type} {direction} {wire_type}"


def check(base_path, eco_path):
    base_db, base = read_block(base_path)
    eco_db, eco = read_block(eco_path)
    dbu = base.getDbUnitsPerMicron()
    if eco.getDbUnitsPerMicron() != dbu:
        raise CannotRun(f"database units differ: base {dbu}, ECO {eco.getDbUnitsPerMicron()}")
    misses = []

    # Macros
    base_macros, eco_macros = macros(base), macros(eco)
    if not base_macros:
        raise CannotRun(f"no BLOCK instances in {base_path}")
    width = max(len(name) for name in base_macros | eco_macros)
    print(f"{'Macro':<{width}}  {'Base':<28}  {'ECO':<28}  Result")
    for name in sorted(base_macros | eco_macros):
        before, after = base_macros.get(name), eco_macros.get(name)
        if before == after:
            result = "same"
        elif before is None or after is None:
            result = "only in ECO" if before is None else "missing in ECO"
        else:
            fields = ("master", "location", "orientation", "status")
            result = ", ".join(field for field, old, new in zip(fields, before, after) if old != new) + " changed"
        if result != "same":
            misses.append(name)
        print(f"{name:<{width}}  {describe_macro(before, dbu):<28}  {describe_macro(after, dbu):<28}  {result}")

    # Supply wiring
    base_wiring, eco_wiring = supply_wiring(base), supply_wiring(eco)
    if not any(base_wiring.values()):
        raise CannotRun(f"no supply special wiring in {base_path}")
    if not any(eco_wiring.values()):
        raise CannotRun(f"no supply special wiring in {eco_path}")
    print()
    print(f"{'Net':<6}{'Layer':<12}{'Base':>8}{'ECO':>8}")
    differences = []
    for net in sorted(base_wiring.keys() | eco_wiring.keys()):
        before, after = base_wiring.get(net, []), eco_wiring.get(net, [])
        base_counts = collections.Counter(shape[0] for shape in before)
        eco_counts = collections.Counter(shape[0] for shape in after)
        for layer in sorted(base_counts.keys() | eco_counts.keys()):
            print(f"{net:<6}{layer:<12}{base_counts[layer]:>8}{eco_counts[layer]:>8}")
        if before == after:
            continue
        misses.append(net)
        removed = collections.Counter(before) - collections.Counter(after)
        added = collections.Counter(after) - collections.Counter(before)
        differences += [f"{net} - {describe_shape(shape, dbu)}" for shape in sorted(removed.elements())]
        differences += [f"{net} + {describe_shape(shape, dbu)}" for shape in sorted(added.elements())]
    if differences:
        print(f"\nSupply wiring differences (- base only, + ECO only), first {min(SHOWN, len(differences))} of {len(differences)}:")
        for line in differences[:SHOWN]:
            print(f"  {line}")

    shape_count = sum(len(shapes) for shapes in base_wiring.values())
    print()
    if misses:
        print(f"FAIL: ECO differs from the base in {', '.join(misses)}")
        return False
    print(f"PASS: {len(base_macros)} macros and {len(base_wiring)} supply nets ({shape_count} special shapes) match the base")
    return True


parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--eco", required=True)
arguments = parser.parse_args()

# A check that cannot run fails, with the reason on the last line.
try:
    passed = check(arguments.base, arguments.eco)
except CannotRun as error:
    print(f"FAIL: cannot check, {error}")
    passed = False
except Exception as error:
    traceback.print_exc()
    print(f"FAIL: cannot check, {type(error).__name__}: {error}")
    passed = False
sys.exit(0 if passed else 1)
