#!/usr/bin/env python3
"""Verdicts on the flat sta sessions"""

import argparse
import os
import sys

INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0


class CheckError(Exception):
    pass


def read_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing report {path}")
    figures = {}
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[-1] != ["end"]:
        raise CheckError(f"{path} is incomplete")
    for fields in lines[:-1]:
        figures[fields[0]] = fields[1:]
    return figures


def number(figures, key, path):
    try:
        return float(figures[key][0])
    except (KeyError, IndexError, ValueError):
        raise CheckError(f"no figure {key} in {path}")


def judge_timing(reports, name):
    failures = 0
    for path in reports:
        figures = read_report(path)
        session = " ".join(figures.get("session", ["?"]))
        setup = number(figures, "setup_wns_ps", path)
        hold = number(figures, "hold_wns_ps", path)
        setup_count = int(number(figures, "setup_violations", path))
        hold_count = int(number(figures, "hold_violations", path))
        parasitics = " ".join(figures.get("parasitics", ["?"]))
        passed = setup >= 0 and hold >= 0
        failures += not passed
        print(f"{name}: {session}: setup {setup:.1f} ps ({setup_count} failing), "
              f"hold {hold:.1f} ps ({hold_count} failing), parasitics {parasitics}: {'pass' if passed else 'miss'}")
    return failures


def judge_clock(reports, name):
    failures = 0
    for path in reports:
        figures = read_report(path)
        session = " ".join(figures.get("session", ["?"]))
        if figures.get("clock_tree_built", ["0"])[0] != "1":
            raise CheckError(f"{path}: clocks were ideal, so the netlists have no tree to measure")
        flops = int(number(figures, "clock_flops", path))
        insertion = number(figures, "insertion_max_ps", path)
        earliest = number(figures, "insertion_min_ps", path)
        skew = number(figures, "skew_ps", path)
        latest_pin = figures["insertion_max_ps"][1] if len(figures["insertion_max_ps"]) > 1 else "?"
        earliest_pin = figures["insertion_min_ps"][1] if len(figures["insertion_min_ps"]) > 1 else "?"
        passed = insertion <= INSERTION_LIMIT_PS and skew <= SKEW_LIMIT_PS
        failures += not passed
        print(f"{name}: {session}: {flops} flops, insertion {earliest:.1f} to {insertion:.1f} ps "
              f"(limit {INSERTION_LIMIT_PS:.0f}), skew {skew:.1f} ps (limit {SKEW_LIMIT_PS:.0f}): "
              f"{'pass' if passed else 'miss'}")
        print(f"{name}:   latest {latest_pin}, earliest {earliest_pin}")
        pin = number(figures, "port_pin_ps", path)
        registers = int(number(figures, "port_registers", path))
        try:
            first, mean, last = (float(value) for value in figures["port_register_ps"][:3])
        except (KeyError, ValueError):
            raise CheckError(f"no figure port_register_ps in {path}")
        print(f"{name}:   core_clk_out at its pin {pin:.1f} ps, {registers} port registers {first:.1f} to "
              f"{last:.1f} ps (mean {mean:.1f}), pin minus mean {pin - mean:+.1f} ps (reported, not judged)")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Verdicts on the flat sta sessions")
    parser.add_argument("kind", choices=["timing", "clock"])
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    name = "flat_timing" if arguments.kind == "timing" else "clock_tree"
    try:
        if arguments.kind == "timing":
            failures = judge_timing(arguments.reports, name)
        else:
            failures = judge_clock(arguments.reports, name)
    except CheckError as error:
        print(f"{name}: {error}")
        print(f"{name}: FAIL")
        return 1
    print(f"{name}: {'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
