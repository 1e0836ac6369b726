#!/usr/bin/env python3
"""Lane timing view with the input hold budget."""

import argparse
import re
import sys


def fail(text):
    print(f"lane_budget_view: FAIL {text}")
    sys.exit(1)


def block_end(text, start):
    """Index just past the brace that closes the group opening at start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def tree_path(text, clock, kind):
    start = text.find(f'pin("{clock}")')
    if start < 0:
        fail(f"no pin {clock}")
    group = text[start:block_end(text, start)]
    found = re.search(r"timing_type : " + kind + r";.*?values\(\"([-0-9.]+)\"", group, re.S)
    if not found:
        fail(f"no {kind} on {clock}")
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--budget", type=float, required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    args = parser.parse_args()
    text = open(args.source).read()

    # Take the mean of the earliest and latest clock tree paths as the
    # registers' mean arrival, as the tile's tree balancing does
    floors = {}
    for clock in args.clocks:
        earliest = tree_path(text, clock, "min_clock_tree_path")
        latest = tree_path(text, clock, "max_clock_tree_path")
        floors[clock] = (earliest + latest) / 2 + args.budget
        print(f"lane_budget_view: {clock} clock tree {earliest:.3f} to {latest:.3f} ns, hold floor {floors[clock]:.3f} ns")

    # Raise every hold constraint of an input to the floor of its clock
    raised = 0
    kept = 0
    pieces = []
    position = 0
    for match in re.finditer(r"timing\(\) \{", text):
        if match.start() < position:
            continue
        end = block_end(text, match.start())
        group = text[match.start():end]
        if "timing_type : hold_rising;" not in group:
            continue
        related = re.search(r'related_pin : "([^"]+)";', group)
        if not related or related.group(1) not in floors:
            fail(f"hold arc on an unknown clock: {group[:120]!r}")
        floor = floors[related.group(1)]

        def lift(values):
            nonlocal raised, kept
            numbers = []
            for number in re.findall(r"[-0-9.e+]+", values.group(1)):
                value = float(number)
                if value < floor:
                    raised += 1
                    numbers.append(f"{floor:.5f}")
                else:
                    kept += 1
                    numbers.append(number)
            return 'values("' + ", ".join(numbers) + '")'

        pieces.append(text[position:match.start()])
        pieces.append(re.sub(r'values\("([^"]*)"\)', lift, group))
        position = end
    pieces.append(text[position:])

    if raised + kept == 0:
        fail("no hold constraint found")
    open(args.target, "w").write("".join(pieces))
    print(f"lane_budget_view: {raised} hold values raised to the budget, {kept} already above it, written {args.target}")


if __name__ == "__main__":
    main()
