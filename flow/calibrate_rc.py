#!/usr/bin/env python3
"""Wire RC of the placement and clock-tree estimates, fitted to a routed run's extraction."""

import argparse
import os
import subprocess
import sys

import numpy as np

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
PLATFORM_DIR = "/opt/orfs/flow/platforms/ihp-sg13g2"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]

# A layer with less than this share of the routed length keeps the platform's values,
# since the fit cannot separate it from its neighbours.
MIN_LAYER_SHARE = 0.01


def plain(name):
    return name.replace("\\", "")


# Routed length per layer and via count per cut, inside openroad -python
def decode(odb_path, nets_path, out_path):
    import odb

    wanted = set()
    with open(nets_path) as nets:
        next(nets)
        for line in nets:
            wanted.add(line.split("\t")[0])

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    opcodes = odb.dbWireDecoder
    found = set()
    with open(out_path, "w") as out:
        out.write("\t".join(["net", "db_length"] + LAYERS + CUTS) + "\n")
        for net in block.getNets():
            name = plain(net.getName())
            if name not in wanted:
                continue
            found.add(name)
            length = dict.fromkeys(LAYERS, 0)
            vias = dict.fromkeys(CUTS, 0)
            wire = net.getWire()
            total = 0.0
            if wire is not None:
                walker = odb.dbWireDecoder()
                walker.begin(wire)
                points = {}
                previous = None
                layer = None
                while True:
                    opcode = walker.next()
                    if opcode == opcodes.END_DECODE:
                        break
                    if opcode == opcodes.PATH:
                        layer = walker.getLayer().getName()
                        previous = None
                    # A branch starts at an earlier point or via, named by its id.
                    elif opcode in (opcodes.JUNCTION, opcodes.SHORT):
                        layer = walker.getLayer().getName()
                        previous = points.get(walker.getJunctionValue())
                    elif opcode == opcodes.VWIRE:
                        layer = walker.getLayer().getName()
                        previous = None
                    elif opcode in (opcodes.POINT, opcodes.POINT_EXT):
                        point = walker.getPoint()
                        here = (point[0], point[1])
                        if previous is not None and layer in length:
                            length[layer] += abs(here[0] - previous[0]) + abs(here[1] - previous[1])
                        previous = here
                        points[walker.getJunctionId()] = here
                    elif opcode in (opcodes.VIA, opcodes.TECH_VIA):
                        via = walker.getTechVia() if opcode == opcodes.TECH_VIA else walker.getVia()
                        cut = via.getBottomLayer().getUpperLayer().getName()
                        if cut in vias:
                            vias[cut] += 1
                        layer = walker.getLayer().getName()
                        points[walker.getJunctionId()] = previous
                total = wire.getLength() / dbu
            out.write("\t".join([name, f"{total:.3f}"]
                                + [f"{length[layer] / dbu:.3f}" for layer in LAYERS]
                                + [str(vias[cut]) for cut in CUTS]) + "\n")
    missing = wanted - found
    if missing:
        sys.exit(f"{len(missing)} nets not in {odb_path}, for example {sorted(missing)[0]}")


# Total wire capacitance (fF, coupling counted as grounded) and resistance (ohm) per net
def read_spef(path, wanted):
    names = {}
    c_scale = r_scale = None
    totals = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                c_scale = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2].upper()]
            elif key == "*R_UNIT":
                r_scale = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3}[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                name = names.get(fields[1], fields[1])
                net = plain(name) if plain(name) in wanted else None
                if net is not None:
                    totals[net] = [0.0, 0.0]
                section = None
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif key in ("*CONN", "*INDUC"):
                section = None
            elif key == "*END":
                net = None
                section = None
            elif section == "map" and len(fields) == 2 and key[1:].isdigit():
                names[key] = fields[1]
            elif key.startswith("*") and not key[1:].isdigit() and section == "map":
                section = None
            elif net is not None and section == "cap":
                totals[net][0] += float(fields[-1]) * c_scale
            elif net is not None and section == "res":
                totals[net][1] += float(fields[-1]) * r_scale
    if c_scale is None or r_scale is None:
        sys.exit(f"{path} has no *C_UNIT or *R_UNIT")
    missing = wanted - set(totals)
    if missing:
        sys.exit(f"{len(missing)} nets not in {path}, for example {sorted(missing)[0]}")
    return totals


def read_tsv(path):
    with open(path) as table:
        header = next(table).rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in table]


def read_rc_file(path):
    values = {"layer": {}, "via": {}, "wire": {}}
    with open(path) as rc:
        for line in rc:
            words = line.split()
            if words[:1] == ["set_wire_rc"]:
                options = dict(zip(words[2::2], words[3::2]))
                values["wire"][words[1].lstrip("-")] = (float(options["-resistance"]), float(options["-capacitance"]))
            elif words[:1] == ["set_layer_rc"]:
                options = dict(zip(words[1::2], words[2::2]))
                if "-layer" in options:
                    values["layer"][options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
                else:
                    values["via"][options["-via"]] = float(options["-resistance"])
    return values


# Nonnegative least squares, by the active set method of Lawson and Hanson
def nnls(matrix, target):
    columns = matrix.shape[1]
    passive = np.zeros(columns, dtype=bool)
    solution = np.zeros(columns)
    gradient = matrix.T @ (target - matrix @ solution)
    for _ in range(3 * columns):
        if passive.all() or gradient[~passive].max() <= 1e-12 * abs(gradient).max():
            break
        candidates = np.where(~passive, gradient, -np.inf)
        passive[int(np.argmax(candidates))] = True
        while True:
            trial = np.zeros(columns)
            trial[passive] = np.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                solution = trial
                break
            blocked = passive & (trial <= 0)
            step = np.min(solution[blocked] / (solution[blocked] - trial[blocked]))
            solution = solution + step * (trial - solution)
            passive &= solution > 1e-15
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def fit(rows, columns, target, fixed):
    """Fit target = sum(value * row[column]); columns in fixed keep their given value."""
    free = [column for column in columns if column not in fixed]
    matrix = np.array([[row[column] for column in free] for row in rows])
    goal = np.array([row[target] - sum(fixed[column] * row[column] for column in fixed) for row in rows])
    values = dict(zip(free, nnls(matrix, goal)))
    values.update(fixed)
    predicted = np.array([sum(values[column] * row[column] for column in columns) for row in rows])
    measured = np.array([row[target] for row in rows])
    residual = predicted - measured
    return values, {
        "rms": float(np.sqrt(np.mean(residual ** 2))),
        "mean": float(np.mean(measured)),
        "sum_ratio": float(predicted.sum() / measured.sum()),
        "median_error": float(np.median(np.abs(residual) / np.maximum(measured, 1e-9))),
    }


def openroad_step(step, environment, threads):
    command = ["openroad", "-no_splash", "-exit", "-threads", str(threads), os.path.join(FLOW_DIR, "calibrate_rc.tcl")]
    log = environment["CAL_OUT"] + ".log"
    with open(log, "w") as output:
        done = subprocess.run(command, env=dict(os.environ, CAL_STEP=step, **environment), stdout=output, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        sys.exit(f"calibrate_rc.tcl {step} failed, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--results", required=True, help="results folder of the routed run")
    parser.add_argument("--stage", default="6_final", help="routed database and SDC in the results folder")
    parser.add_argument("--sdc", help="SDC, if not the stage's own")
    parser.add_argument("--spef", required=True, help="extraction to fit to (sign-off's slow corner)")
    parser.add_argument("--flow-spef", help="a second extraction, fitted for comparison only")
    parser.add_argument("--libs", nargs="+", help="slow Liberty files (default: the kit's cells and the run's SRAM view)")
    parser.add_argument("--rc", default=os.path.join(PLATFORM_DIR, "setRC.tcl"), help="RC file the estimate uses")
    parser.add_argument("--paths", type=int, default=200)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--run", required=True, help="name of the run, for the file's first line")
    parser.add_argument("--work", default="calibrate_rc", help="folder for intermediate files")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    results = os.path.abspath(arguments.results)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    libraries = arguments.libs or [f"{PLATFORM_DIR}/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
                                   os.path.normpath(os.path.join(results, "../../../../views/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"))]
    environment = {
        "CHECK_LIBS": " ".join(os.path.abspath(library) for library in libraries),
        "CAL_ODB": os.path.join(results, f"{arguments.stage}.odb"),
        "CAL_SDC": os.path.abspath(arguments.sdc) if arguments.sdc else os.path.join(results, f"{arguments.stage}.sdc"),
    }

    # Nets of the worst paths, their estimate and their routes
    openroad_step("paths", dict(environment, CAL_SPEF=os.path.abspath(arguments.spef),
                                CAL_PATHS=str(arguments.paths), CAL_OUT=f"{work}/paths"), arguments.threads)
    openroad_step("estimate", dict(environment, CAL_RC=os.path.abspath(arguments.rc),
                                   CAL_NETS=f"{work}/paths.nets.tsv", CAL_OUT=f"{work}/estimate.tsv"), arguments.threads)
    with open(f"{work}/decode.log", "w") as output:
        done = subprocess.run(["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__), "decode",
                               environment["CAL_ODB"], f"{work}/paths.nets.tsv", f"{work}/routes.tsv"],
                              stdout=output, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        sys.exit(f"wire decoding failed, see {work}/decode.log")

    kinds = {row["net"]: row["kind"] for row in read_tsv(f"{work}/paths.nets.tsv")}
    estimate = {row["net"]: (float(row["wire_cap_ff"]), float(row["pin_cap_ff"])) for row in read_tsv(f"{work}/estimate.tsv")}
    rows = []
    for route in read_tsv(f"{work}/routes.tsv"):
        row = {column: float(route[column]) for column in LAYERS + CUTS + ["db_length"]}
        row.update(net=route["net"], kind=kinds[route["net"]])
        row["estimate"], row["pin_cap"] = estimate[route["net"]]
        row["vias"] = sum(row[cut] for cut in CUTS)
        row["length"] = sum(row[layer] for layer in LAYERS)
        rows.append(row)
    rows = [row for row in rows if row["length"] > 0]
    platform = read_rc_file(arguments.rc)

    lines = []
    results_by_spef = {}
    for label, spef in (("fit", arguments.spef), ("flow", arguments.flow_spef)):
        if spef is None:
            continue
        extracted = read_spef(spef, {row["net"] for row in rows})
        for row in rows:
            row["cap"], row["res"] = extracted[row["net"]]
            row[f"{label}_cap"], row[f"{label}_res"] = extracted[row["net"]]

        # Per layer, on every net; thin layers keep the platform's values
        total_length = sum(row["length"] for row in rows)
        thin = [layer for layer in LAYERS if sum(row[layer] for row in rows) < MIN_LAYER_SHARE * total_length]
        capacitance, cap_fit = fit(rows, LAYERS, "cap", {layer: platform["layer"][layer][1] * 1e3 for layer in thin})
        resistance, res_fit = fit(rows, LAYERS + ["vias"], "res",
                                  {layer: platform["layer"][layer][0] * 1e3 for layer in thin})

        # Effective values per micron of the estimate's Steiner length, so that they carry
        # the routes' detour and vias. Capacitance matches the extracted total. Resistance
        # is fitted to each net's wire delay, its resistance times half its capacitance
        # and its pins, by least squares: a plain total is set by the vias of the many
        # short nets and put twice the resistance on the long ones, where it delays.
        wire = {}
        for kind in ("signal", "clock"):
            chosen = [row for row in rows if row["kind"] == kind]
            per_um = platform["wire"][kind][1] * 1e3
            steiner = np.array([row["estimate"] / per_um for row in chosen])
            load = np.array([row["cap"] / 2 + row["pin_cap"] for row in chosen])
            res = np.array([row["res"] for row in chosen])
            wire[kind] = {
                "nets": len(chosen),
                "steiner": float(steiner.sum()),
                "routed": sum(row["length"] for row in chosen),
                "cap": sum(row["cap"] for row in chosen) / steiner.sum(),
                "res": float(np.sum(steiner * res * load ** 2) / np.sum((steiner * load) ** 2)),
                "res_total": float(res.sum() / steiner.sum()),
                "cap_ratio": sum(row["cap"] for row in chosen) / sum(row["estimate"] for row in chosen),
                "median_detour": float(np.median([row["length"] / max(row["estimate"] / per_um, 1.0) for row in chosen])),
            }
        results_by_spef[label] = (capacitance, resistance, wire, cap_fit, res_fit)

        lines.append(f"[{label}] {spef}: {len(rows)} nets, {total_length:.0f} um routed")
        for layer in LAYERS:
            share = sum(row[layer] for row in rows) / total_length
            note = " (platform value)" if layer in thin else ""
            lines.append(f"[{label}] {layer}\tshare {share:.3f}\tc {capacitance[layer]:.5f} fF/um\tr {resistance[layer]:.4f} ohm/um{note}")
        lines.append(f"[{label}] via\tr {resistance['vias']:.3f} ohm, {sum(row['vias'] for row in rows):.0f} vias")
        lines.append(f"[{label}] cap fit\trms {cap_fit['rms']:.3f} fF (mean {cap_fit['mean']:.3f}), median error {cap_fit['median_error']:.3f}, sum ratio {cap_fit['sum_ratio']:.4f}")
        lines.append(f"[{label}] res fit\trms {res_fit['rms']:.2f} ohm (mean {res_fit['mean']:.2f}), median error {res_fit['median_error']:.3f}, sum ratio {res_fit['sum_ratio']:.4f}")
        for kind, value in wire.items():
            lines.append(f"[{label}] {kind}\tnets {value['nets']}\tsteiner {value['steiner']:.0f} um\trouted {value['routed']:.0f} um"
                         f"\tdetour {value['routed'] / value['steiner']:.3f} (median {value['median_detour']:.3f})"
                         f"\tc {value['cap']:.5f} fF/um\tr {value['res']:.4f} ohm/um (total over length {value['res_total']:.4f})"
                         f"\textracted/estimate cap {value['cap_ratio']:.3f}")

    with open(f"{work}/nets.tsv", "w") as table:
        columns = ["net", "kind", "estimate", "pin_cap", "length", "db_length", "vias"] + LAYERS
        columns += [f"{label}_{value}" for label in results_by_spef for value in ("cap", "res")]
        table.write("\t".join(columns) + "\n")
        for row in rows:
            table.write("\t".join(str(row[column]) if isinstance(row[column], str) else f"{row[column]:.4f}" for column in columns) + "\n")
    with open(f"{work}/fit.txt", "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # RC file, in the units of the Liberty files (kohm and pF per micron)
    capacitance, resistance, wire, cap_fit, res_fit = results_by_spef["fit"]
    with open(arguments.out, "w") as out:
        out.write(f"# Generated by flow/calibrate_rc.py from {arguments.run}, do not edit\n")
        out.write(f"# {len(rows)} nets of the worst {arguments.paths} setup paths, extraction {os.path.basename(arguments.spef)};"
                  f" residual per net {cap_fit['rms']:.2f} fF and {res_fit['rms']:.2f} ohm rms\n")
        for layer in LAYERS:
            out.write(f"set_layer_rc -layer {layer} -resistance {resistance[layer] * 1e-3:.5E} -capacitance {capacitance[layer] * 1e-3:.5E}\n")
        for kind in ("signal", "clock"):
            out.write(f"set_wire_rc -{kind} -resistance {wire[kind]['res'] * 1e-3:.5E} -capacitance {wire[kind]['cap'] * 1e-3:.5E}\n")
        out.write("\n")
        for cut in CUTS:
            out.write(f"set_layer_rc -via {cut} -resistance {resistance['vias'] * 1e-3:.5E}\n")
        for cut, value in platform["via"].items():
            if cut not in CUTS:
                out.write(f"set_layer_rc -via {cut} -resistance {value:.5E}\n")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "decode":
        decode(*sys.argv[2:])
    else:
        main()
