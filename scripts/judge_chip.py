import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, action="append", nargs=2, metavar=("MODE", "REPORT"),
                        help="a mode and the flow's timing report on the final database in that mode")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("chip", nargs="+", help="logs of the chip-level sessions, one corner each")
    args = parser.parse_args()

    failures = 0
    figures = {}
    judged = set()
    for mode, path in args.flow:
        try:
            with open(path) as stream:
                flow = stream.read()
        except OSError as error:
            print(f"FAIL read {error}")
            return 1
        found = re.findall(r"^corner (\w+): worst setup slack (\S+) ps, worst hold slack (\S+) ps$", flow, re.M)
        if not found:
            print(f"FAIL read {path}: no worst slack by corner")
            return 1
        figures.update({(corner, mode): (float(setup), float(hold)) for corner, setup, hold in found})

    print(f"{'corner':<8} {'mode':<6} {'check':<6} {'chip session':>13} {'flow report':>12} {'difference':>11}")
    for path in args.chip:
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            print(f"FAIL read {error}")
            failures += 1
            continue
        corner = re.search(r"^views of corner (\w+), mode (\w+)$", text, re.M)
        setup = re.search(r"^worst slack max (\S+)$", text, re.M)
        hold = re.search(r"^worst slack min (\S+)$", text, re.M)
        if not corner or not setup or not hold:
            print(f"FAIL read {path}: no corner or worst slack")
            failures += 1
            continue
        name, mode = corner.group(1), corner.group(2)
        if (name, mode) not in figures:
            print(f"FAIL read: no flow figures for corner {name}, mode {mode}")
            failures += 1
            continue
        judged.add((name, mode))
        figure = figures[(name, mode)]
        for check, chip, reference in (("setup", float(setup.group(1)), figure[0]),
                                       ("hold", float(hold.group(1)), figure[1])):
            difference = chip - reference
            verdict = "PASS" if abs(difference) <= args.tolerance else "FAIL"
            failures += verdict == "FAIL"
            print(f"{name:<8} {mode:<6} {check:<6} {chip:13.2f} {reference:12.2f} {difference:+11.2f}  {verdict}")
    for name, mode in sorted(set(figures) - judged):
        print(f"FAIL read: no chip session for corner {name}, mode {mode}")
        failures += 1
    print(f"{'PASS' if failures == 0 else 'FAIL'} chip session against the flow report within {args.tolerance:g} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
