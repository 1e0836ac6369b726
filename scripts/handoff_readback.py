#!/usr/bin/env python3
"""Record of the hand-off views as read back."""

import argparse
import datetime
import pathlib
import re
import sys

NOT_READ = [
    "The GDS is read for its cells, outline, macro placements, pin labels and merged macros only. "
    "DRC and LVS of the tile are the sign-off's (`signoff run`), and are not repeated here.",
    "The SRAM's LEF, Liberty and GDS come from the PDK's sky130_sram_macros and are not part of the hand-off. "
    "They are read only as the tile's macros.",
    "The tile's Liberty is timed only through the ring and scan hops of four tiles joined south to north, "
    "with ideal clocks and no wire between the tiles.",
    "The lane's shift views are read by the tile's shift sessions here, while the tile's sign-off times both modes "
    "with the lane's functional views.",
    "The netlists are linked and compared by ports, instances and supply pins, not simulated or proved equivalent here.",
]


def clock_tree_paths(path):
    """Insertion delay of each clock pin: the least and the largest of the view's clock tree arcs."""
    text = path.read_text()
    found = {}
    for pin, body in re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{(.*?)^    \}', text, re.S | re.M):
        for kind, arc in re.findall(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;(.*?)^      \}", body, re.S | re.M):
            values = [float(value) for value in re.findall(r'values\("\s*([-0-9.eE]+)\s*"\)', arc)]
            if values:
                low, high = found.get(pin, (float("inf"), float("-inf")))
                found[pin] = (min(low, min(values)), max(high, max(values)))
    return found


def references(path):
    lines = []
    for line in path.read_text().splitlines():
        words = line.split()
        if words and words[0] == "reference":
            lines.append(f"  {path.stem}: {words[1]} at {words[2]} ({words[4]} registers)")
        elif words and words[0] == "arrival":
            lines.append(f"    {words[2]}: mean {float(words[4]):.3f} ns, registers {float(words[8]):.3f} to "
                         f"{float(words[10]):.3f} ns, pin offset {round(float(words[6]), 3) + 0.0:+.3f} ns")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the read-back record of the hand-off views")
    parser.add_argument("views", type=pathlib.Path)
    parser.add_argument("checks_dir", type=pathlib.Path)
    parser.add_argument("checks", nargs="+")
    parser.add_argument("--source", required=True)
    parser.add_argument("--commit", required=True)
    args = parser.parse_args()

    lines = [f"Hand-off views in {args.views}, read back at commit {args.commit} "
             f"on {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
             f"Sources: {args.source}", ""]
    failed = []

    # Collect every check's verdicts
    lines.append("Checks (item, verdict, detail):")
    for check in args.checks:
        folder = args.checks_dir / check
        log, status = folder / "log", folder / "status"
        if not log.is_file() or not status.is_file():
            failed.append(check)
            lines.append(f"  {check} FAIL did not run (no log or status in {folder})")
            continue
        verdicts = [line[len("handoff_check: "):] for line in log.read_text().splitlines()
                    if line.startswith("handoff_check: ") and re.search(r" (PASS|FAIL)( |$)", line)]
        code = status.read_text().strip()
        if code != "0" or not verdicts or any(" FAIL" in line for line in verdicts):
            failed.append(check)
        if not verdicts:
            lines.append(f"  {check} FAIL no verdict in {log}, exit {code}")
        if code != "0" and not any(" FAIL" in line for line in verdicts):
            tail = [line for line in log.read_text().splitlines() if line.strip()][-1:] or ["(empty log)"]
            lines.append(f"  {check} FAIL exit {code}: {tail[0][:200]}")
        lines += [f"  {line}" for line in verdicts]
    lines.append("")

    # Give the insertion delays that the timing views carry
    lines.append("Clock insertion delay in the timing views (min to max clock tree path, ns):")
    libs = sorted(args.views.glob("*.lib"))
    if not libs:
        failed.append("views")
        lines.append("  FAIL no Liberty view found")
    for lib in libs:
        paths = clock_tree_paths(lib)
        if not paths:
            failed.append(lib.name)
            lines.append(f"  {lib.name} FAIL no clock tree path arcs")
            continue
        lines.append(f"  {lib.name}: " + ", ".join(f"{pin} {low:.3f} to {high:.3f}" for pin, (low, high) in sorted(paths.items())))
    lines.append("")

    # Give the reference pins that the SDC copies name
    refs = sorted((args.views / "logs").glob("*.ref"))
    lines.append("Mean clock arrival at the registers, as written into the SDC copies:")
    lines += [line for ref in refs for line in references(ref)] or ["  none found (the SDC copies were not made here)"]
    lines.append("")

    lines.append("Not read back:")
    lines += [f"  {text}" for text in NOT_READ]
    lines.append("")
    lines.append(f"handoff-check: {'FAIL' if failed else 'PASS'}, {len(args.checks)} checks, "
                 f"{len(set(failed))} failed{': ' + ', '.join(sorted(set(failed))) if failed else ''}")

    record = args.views / "readback.txt"
    record.write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if " FAIL" in line or line.startswith("handoff-check")))
    print(f"handoff-check: record in {record}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
