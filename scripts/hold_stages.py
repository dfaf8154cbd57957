#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

CLASSES = [
    "macro write data", "macro address", "macro enable", "macro write enable", "macro other",
    "clock-gate enable", "output port", "flop data", "scan enable", "scan input", "other",
]
UNCONSTRAINED = "unconstrained"


class StageError(Exception):
    pass


def read_stage(path):
    if not path.is_file():
        raise StageError(f"{path}: no such file")
    lines = path.read_text().splitlines()
    if not lines:
        raise StageError(f"{path}: empty")

    header = lines[0].split("\t")
    if len(header) != 4 or header[0] != "database" or not header[3].startswith("parasitics "):
        raise StageError(f"{path}:1: no database line: {lines[0]!r}")

    # The last line carries the endpoint count, so that a file cut short fails here.
    trailer = lines[-1].split("\t")
    if len(lines) < 2 or len(trailer) != 2 or trailer[0] != "endpoints" or not trailer[1].isdigit():
        raise StageError(f"{path}:{len(lines)}: no endpoint count at the end, the file is cut short")

    slacks = {}
    classes = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in CLASSES or not fields[1]:
            raise StageError(f"{path}:{number}: unparsed line {line!r}")
        kind, name, text = fields
        if name in classes:
            raise StageError(f"{path}:{number}: endpoint {name} appears twice")
        if text == UNCONSTRAINED:
            slack = None
        else:
            try:
                slack = float(text)
            except ValueError:
                raise StageError(f"{path}:{number}: unparsed slack {text!r}") from None
            if not math.isfinite(slack):
                raise StageError(f"{path}:{number}: slack {text!r} is not finite")
        classes[name] = kind
        slacks[name] = slack

    if len(classes) != int(trailer[1]):
        raise StageError(f"{path}: {len(classes)} endpoints read, the file counts {trailer[1]}")
    if not any(slack is not None for slack in slacks.values()):
        raise StageError(f"{path}: no endpoint has a hold slack")
    return {"name": path.stem, "parasitics": header[3], "database": header[1], "class": classes, "slack": slacks}


# nearest rank, counted from the worst (lowest) value
def rank(values, share):
    return values[max(0, math.ceil(share * len(values)) - 1)]


def number(value):
    return "-" if value is None else f"{value:.1f}"


def stage_table(stages, margin):
    print("hold slack at each stage (ps, fast corner), endpoints with a hold check")
    print(f"{'stage':<10} {'class':<20} {'timed':>6} {'unconstr':>8} {'worst':>7} {'median':>7}"
          f" {'< 0':>5} {'< ' + format(margin, 'g'):>5}")
    for stage in stages:
        for kind in CLASSES + ["all"]:
            names = [name for name, value in stage["class"].items() if kind in ("all", value)]
            if not names:
                continue
            timed = sorted(stage["slack"][name] for name in names if stage["slack"][name] is not None)
            print(f"{stage['name']:<10} {kind:<20} {len(timed):>6} {len(names) - len(timed):>8}"
                  f" {number(timed[0] if timed else None):>7} {number(rank(timed, 0.5) if timed else None):>7}"
                  f" {sum(value < 0 for value in timed):>5} {sum(value < margin for value in timed):>5}")
        print()


def step_table(earlier, later, below):
    title = f"{earlier['name']} -> {later['name']}"
    if below is not None:
        title += f", endpoints under {below:g} ps at {earlier['name']}"
    print(title)
    print(f"{'class':<20} {'matched':>7} {'median':>7} {'p90':>7} {'p99':>7} {'worst':>7} {'best':>7}")
    for kind in CLASSES + ["all"]:
        changes = []
        for name, value in earlier["class"].items():
            if kind not in ("all", value) or name not in later["slack"]:
                continue
            before = earlier["slack"][name]
            after = later["slack"][name]
            if before is None or after is None or (below is not None and before >= below):
                continue
            changes.append(after - before)
        if not changes:
            continue
        changes.sort()
        print(f"{kind:<20} {len(changes):>7} {number(rank(changes, 0.5)):>7} {number(rank(changes, 0.1)):>7}"
              f" {number(rank(changes, 0.01)):>7} {number(changes[0]):>7} {number(changes[-1]):>7}")
    print()


def matching(earlier, later):
    only_earlier = sum(name not in later["class"] for name in earlier["class"])
    only_later = sum(name not in earlier["class"] for name in later["class"])
    timing_changed = sum(
        name in later["slack"] and (earlier["slack"][name] is None) != (later["slack"][name] is None)
        for name in earlier["slack"])
    print(f"{earlier['name']} -> {later['name']}: {only_earlier} endpoints only at {earlier['name']},"
          f" {only_later} only at {later['name']}, {timing_changed} timed at one and unconstrained at the other")


def main():
    parser = argparse.ArgumentParser(description="hold slack change between flow stages, by endpoint class")
    parser.add_argument("stages", nargs="+", type=Path, help="per-stage endpoint files in flow order")
    parser.add_argument("--margin", type=float, default=10.0, help="slack in ps counted as inside the margin")
    parser.add_argument("--near", type=float, default=30.0,
                        help="the steps again for endpoints under this slack in ps before the step")
    parser.add_argument("--span", action="append", default=[], metavar="FROM:TO",
                        help="a step across several stages, by stage name")
    args = parser.parse_args()

    try:
        stages = [read_stage(path) for path in args.stages]
    except StageError as error:
        print(f"hold_stages: {error}", file=sys.stderr)
        return 1
    if len(stages) < 2:
        print("hold_stages: at least two stages are needed", file=sys.stderr)
        return 1
    by_name = {stage["name"]: stage for stage in stages}
    if len(by_name) != len(stages):
        print("hold_stages: two stage files have the same name", file=sys.stderr)
        return 1
    steps = list(zip(stages, stages[1:]))
    for span in args.span:
        first, _, last = span.partition(":")
        if first not in by_name or last not in by_name:
            print(f"hold_stages: span {span} names no stage", file=sys.stderr)
            return 1
        steps.append((by_name[first], by_name[last]))

    for stage in stages:
        print(f"{stage['name']}: {stage['database']}, {stage['parasitics']}")
    print()
    stage_table(stages, args.margin)

    print("change of hold slack at each step (ps, later less earlier, negative where the step took slack);")
    print("p90 and p99: the change that 90% and 99% of the endpoints stay at or above")
    print()
    for earlier, later in steps:
        step_table(earlier, later, None)
    for earlier, later in steps:
        step_table(earlier, later, args.near)

    print("endpoints matched by name")
    for earlier, later in steps:
        matching(earlier, later)
    return 0


if __name__ == "__main__":
    sys.exit(main())
