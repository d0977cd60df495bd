"""Partner rules of the model against each other on the mixed edges, every case and random mixes."""

import argparse
import math
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cases  # noqa: E402
import mpi_model  # noqa: E402
from mpi_model import (  # noqa: E402
    CANDIDATE_SETS, PARTNER_RULES, PROJECTION, RESIDUAL, RESOLVED, decide, dot, normal_equations,
    pair_terms, scale_shift, solve_pixel,
)


def run_case(builder, rule):
    """Model outputs of one case under a partner rule, with every solve_pixel call recorded."""
    calls = []
    solve = mpi_model.solve_pixel
    default = mpi_model.PARTNER_RULE

    def recording(z, cands, *arguments, **options):
        result = solve(z, cands, *arguments, **options)
        calls.append((z, cands, result))
        return result

    mpi_model.PARTNER_RULE = rule
    mpi_model.solve_pixel = recording
    try:
        case = builder()
        required = case.required
        case.required = {}
        _, expected, _, _ = case.run()
    finally:
        mpi_model.solve_pixel = solve
        mpi_model.PARTNER_RULE = default
    return expected, required, calls


def pair_residual(z, left, c):
    """Squared residual of the fit of z on (L, c) in floating point, or inf when L and c are
    within about 6 degrees of each other."""
    g_ll, g_cc, g_lc = dot(left, left), dot(c, c), dot(left, c)
    b_l, b_c = dot(left, z), dot(c, z)
    det = g_ll * g_cc - g_lc * g_lc
    if det <= g_ll * g_cc / 100:
        return math.inf
    return dot(z, z) - (b_l * (b_l * g_cc - b_c * g_lc) + b_c * (b_c * g_ll - b_l * g_lc)) / det


# Mixed edges

def mixed_edges(rules):
    print("Mixed column of depth_edges (rows meeting the required outcome, of 6)")
    print(f"{'rule':16s} {'edge (a)':>9s} {'edge (b)':>9s}  classes of the column")
    for rule in rules:
        expected, required, _ = run_case(cases.depth_edges, rule)
        met = [0, 0]
        column = [[], []]
        for index, (edge, outcome) in enumerate(sorted(required.items())[:12]):
            frame = index // 6
            met[frame] += int(tuple(expected[edge][3:]) == outcome)
            column[frame].append(expected[edge][5])
        shown = " / ".join("".join(str(c) for c in classes) for classes in column)
        print(f"{rule:16s} {met[0]:9d} {met[1]:9d}  {shown}")
    print()


# Every case

def best_fit(calls):
    """Solved pixels with L and a solvable pair, and how many of them got the best-fitting partner."""
    pairs = picked = 0
    for z, cands, result in calls:
        present = {k: v[0] for k, v in cands.items() if v is not None and not v[1]}
        if "L" not in present:
            continue
        fits = {k: pair_residual(z, present["L"], c) for k, c in present.items() if k != "L"}
        finite = [fit for fit in fits.values() if fit < math.inf]
        if not finite:
            continue
        pairs += 1
        partner = result["partner"]
        picked += int(partner is not None and fits[partner] <= min(finite) * (1 + 1e-9) + 1e-9)
    return pairs, picked


def describe(z, cands, result):
    present = {k: v[0] for k, v in cands.items() if v is not None and not v[1]}
    partner = result["partner"]
    fit = pair_residual(z, present["L"], present[partner]) if partner and "L" in present else math.inf
    return f"{partner} class {result['class']} choice {result['choice']} residual {fit:.4g}"


def every_case(rules, examples):
    base = {builder.__name__: run_case(builder, PROJECTION) for builder in cases.BUILDERS}
    for rule in rules:
        if rule == PROJECTION:
            continue
        print(f"Rule {rule} against {PROJECTION}")
        print(f"{'case':15s} {'outputs':>8s} {'changed':>8s} {'solved':>7s} {'partner':>8s} "
              f"{'resolved':>9s} {'best fit, before':>17s} {'after':>12s}")
        totals = Counter()
        shown = 0
        for builder in cases.BUILDERS:
            name = builder.__name__
            base_expected, _, base_calls = base[name]
            expected, _, calls = run_case(builder, rule)
            outputs = sum(1 for word in base_expected if word[0])
            changed = sum(1 for old, new in zip(base_expected, expected) if old != new)
            figures = Counter(outputs=outputs, changed=changed, solved=len(calls))
            figures["pairs"], figures["base_best"] = best_fit(base_calls)
            figures["rule_pairs"], figures["rule_best"] = best_fit(calls)
            for (z, old_cands, old), (_, cands, new) in zip(base_calls, calls):
                if old["partner"] == new["partner"] and old["class"] == new["class"]:
                    continue
                figures["partner"] += int(old["partner"] != new["partner"])
                figures["resolved"] += int(new["class"] == RESOLVED) - int(old["class"] == RESOLVED)
                if shown < examples and cands.get("L") and not cands["L"][1]:
                    shown += 1
                    print(f"    {name}: z {z} L {cands['L'][0]} "
                          + " ".join(f"{k} {cands[k][0]}" for k in ("A", "R", "AR")
                                     if cands.get(k) and not cands[k][1])
                          + f"\n      {describe(z, old_cands, old)} -> {describe(z, cands, new)}")
            totals.update(figures)
            print(f"{name:15s} {outputs:8d} {changed:8d} {figures['solved']:7d} {figures['partner']:8d} "
                  f"{figures['resolved']:+9d} {figures['base_best']:8d} of {figures['pairs']:5d} "
                  f"{figures['rule_best']:5d} of {figures['rule_pairs']:4d}")
        print(f"{'total':15s} {totals['outputs']:8d} {totals['changed']:8d} {totals['solved']:7d} "
              f"{totals['partner']:8d} {totals['resolved']:+9d} {totals['base_best']:8d} of {totals['pairs']:5d} "
              f"{totals['rule_best']:5d} of {totals['rule_pairs']:4d}")
        print()


# Random two-surface mixes

def surface_vector(rng):
    return cases.phasor(rng.uniform(100.0, 7400.0), rng.uniform(300.0, 3000.0))


def random_vector(rng):
    scale = rng.choice((4095, 1000, 200))
    return tuple(rng.randint(-scale, scale) for _ in range(4))


def exact_residual_choice(z, present):
    """The residual rule with its last comparison on exact numerators."""
    left = present["L"]
    others = [name for name in mpi_model.PARTNER_ORDER if name in present]
    s = scale_shift(max([dot(z, z), dot(left, left)] + [dot(present[k], present[k]) for k in others]))
    best = None
    for name in others:
        n_l, n_c, det = pair_terms(z, left, present[name], s)
        if det > 0 and n_l + n_c > 0:
            if best is None or n_c * n_c * best[2] > best[1] * best[1] * det:
                best = (name, n_c, det)
    return best[0] if best else None


def random_mixes(rules, trials, seed, num_candidates, generator, noise):
    rng = random.Random(seed)
    slots = CANDIDATE_SETS[num_candidates][1:]
    picked = Counter()
    correct = Counter()
    exact_differs = 0
    for _ in range(trials):
        left, partner = generator(rng), generator(rng)
        weight = rng.choice((rng.uniform(0.05, 0.45), rng.uniform(0.55, 0.95)))
        z = tuple(cases.clip(weight * a + (1.0 - weight) * b + (rng.gauss(0.0, noise) if noise else 0.0))
                  for a, b in zip(left, partner))
        slot = rng.choice(slots)
        cands = {"L": (left, False), slot: (partner, False)}
        for name in slots:
            if name != slot:
                cands[name] = (generator(rng), False)
        dominant = left if weight > 0.5 else partner
        terms = normal_equations(z, left, partner)
        kept = decide(terms["n_L"], terms["n_P"], terms["det"], 128)
        correct["pair alone"] += int((left if kept == "L" else partner if kept == "P" else None) == dominant)
        for rule in rules:
            result = solve_pixel(z, cands, 128, num_candidates, partner_rule=rule)
            picked[rule] += int(result["partner"] == slot)
            correct[rule] += int(result["class"] == RESOLVED and result["value"] == dominant)
        present = {name: entry[0] for name, entry in cands.items()}
        exact_differs += int(exact_residual_choice(z, present)
                             != solve_pixel(z, cands, 128, num_candidates, partner_rule=RESIDUAL)["partner"])
    return picked, correct, exact_differs


def mixes(rules, trials, seed):
    print(f"Random mixes z = w L + (1 - w) c, w in 0.05..0.45 or 0.55..0.95, {trials} each, T 128")
    print(f"{'surfaces':9s} {'N':>2s} {'noise':>5s} " + " ".join(f"{rule:>22s}" for rule in rules)
          + "  exact differs  alone")
    for label, generator in (("phasors", surface_vector), ("vectors", random_vector)):
        for num_candidates in (3, 4):
            for noise in (0.0, 4.0):
                picked, correct, differs = random_mixes(rules, trials, seed, num_candidates, generator, noise)
                cells = " ".join(f"{100.0 * picked[r] / trials:10.1f}% {100.0 * correct[r] / trials:10.1f}%"
                                 for r in rules)
                print(f"{label:9s} {num_candidates:2d} {noise:5.1f} {cells}  {differs:6d}"
                      f"  {100.0 * correct['pair alone'] / trials:5.1f}%")
    print("(each rule: pair that explains z picked, pixel resolved to the dominant surface;")
    print(" the last column: resolved to the dominant surface when solved over (L, c) itself)")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", nargs="+", choices=PARTNER_RULES, default=list(PARTNER_RULES))
    parser.add_argument("--trials", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--examples", type=int, default=6)
    arguments = parser.parse_args()
    mixed_edges(arguments.rules)
    every_case(arguments.rules, arguments.examples)
    mixes(arguments.rules, arguments.trials, arguments.seed)


if __name__ == "__main__":
    main()
