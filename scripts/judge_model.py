import argparse
import sys

PARTS = ["model", "load", "driver", "derate", "uncertainty"]
KINDS = ["setup", "hold", "output_max", "output_min"]


class ReadError(Exception):
    pass


def read_side(path):
    arcs = {}
    trace = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise ReadError(str(error))
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if words[0] == "arc" and len(words) == 5 and words[1] in KINDS:
                arcs[(words[1], words[2], words[3])] = float(words[4])
            elif words[0] == "trace" and len(words) == 6 and words[1] in PARTS and words[2] in KINDS:
                trace[(words[1], words[2], words[3], words[4])] = None if words[5] == "none" else float(words[5])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise ReadError(f"{path} line {number}: not understood: {line}")
    if not arcs:
        raise ReadError(f"{path}: no port arcs")
    if not trace:
        raise ReadError(f"{path}: no trace")
    return arcs, trace


def name(kind, port, clock):
    return {"setup": f"{port} -> {clock} setup", "hold": f"{port} -> {clock} hold",
            "output_max": f"{clock} -> {port} max", "output_min": f"{clock} -> {port} min"}[kind]


def text(value):
    return "none" if value is None else f"{value:.1f}"


def trace_table(title, trace):
    print(title)
    print(f"{'arc':<34} {'model':>8} {'+load':>8} {'+driver':>8} {'+derate':>8} {'+uncert':>8} {'sign-off':>9}")
    named = sorted({key[1:] for key in trace}, key=lambda key: (KINDS.index(key[0]), key[2], key[1]))
    for kind, port, clock in named:
        values = [trace.get((part, kind, port, clock)) for part in PARTS]
        steps = [text(None if before is None or after is None else after - before)
                 for before, after in zip(values, values[1:])]
        print(f"{name(kind, port, clock):<34} {text(values[0]):>8} " + " ".join(f"{step:>8}" for step in steps)
              + f" {text(values[-1]):>9}")
    print()
    return named


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("model")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    args = parser.parse_args()

    try:
        database, database_trace = read_side(args.database)
        model, model_trace = read_side(args.model)
    except ReadError as error:
        print(f"FAIL read {error}")
        return 1

    print(f"timing model against the database, corner {args.corner}, ps")
    print()
    named = trace_table("database, from the model's context to the sign-off context", database_trace)
    trace_table("model in an empty chip, from the model's context to the sign-off context", model_trace)

    print("named arcs, model less database")
    print(f"{'arc':<34} {'database':>9} {'model':>9} {'diff':>7} {'model context diff':>19}")
    for kind, port, clock in named:
        left = database_trace.get(("uncertainty", kind, port, clock))
        right = model_trace.get(("uncertainty", kind, port, clock))
        bare_left = database_trace.get(("model", kind, port, clock))
        bare_right = model_trace.get(("model", kind, port, clock))
        difference = text(None if left is None or right is None else right - left)
        bare = text(None if bare_left is None or bare_right is None else bare_right - bare_left)
        print(f"{name(kind, port, clock):<34} {text(left):>9} {text(right):>9} {difference:>7} {bare:>19}")
    print()

    # every arc, in the sign-off context
    failures = 0
    worst = {kind: (0.0, None) for kind in KINDS}
    counts = {kind: 0 for kind in KINDS}
    for key in sorted(database):
        kind, port, clock = key
        counts[kind] += 1
        if key not in model:
            print(f"FAIL arc {kind} {port} {clock} missing from the model (database {database[key]:.1f})")
            failures += 1
            continue
        difference = model[key] - database[key]
        if abs(difference) > abs(worst[kind][0]) or worst[kind][1] is None:
            worst[kind] = (difference, key)
        if abs(difference) > args.tolerance:
            print(f"FAIL arc {kind} {port} {clock} model {model[key]:.1f} database {database[key]:.1f} "
                  f"difference {difference:+.1f}")
            failures += 1
    for key in sorted(set(model) - set(database)):
        print(f"FAIL arc {key[0]} {key[1]} {key[2]} in the model only ({model[key]:.1f})")
        failures += 1
    for kind in KINDS:
        difference, key = worst[kind]
        where = f", at {name(*key)}" if key else ""
        print(f"{kind:<10} {counts[kind]:5d} arcs, largest difference {difference:+.1f} ps{where}")
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"{verdict} model {args.corner}: {sum(counts.values())} arcs, {failures} missing or outside "
          f"{args.tolerance:g} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
