#!/usr/bin/env python3
"""Write a hand-off SDC that stands alone."""

import argparse
import pathlib
import re
import sys

SIGNOFF_HELPER = "/opt/signoff/sdc.tcl"
COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_propagated_clock", "set_clock_groups", "set_timing_derate", "set_case_analysis",
    "set_driving_cell", "set_load", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_disable_timing", "set_input_transition",
}
FORBIDDEN = [r"\$", r"\{\*\}", r"\bexpr\b", r"\bsource\b", r"\bproc\b", r"\bif\b", r"at_mean_arrival",
             r"mean_clock_arrival", r"::", r"\binfo\b"]


def fail(message):
    sys.exit(f"standalone_sdc: {message}")


def read_references(path):
    """Reference pins and arrivals by clock, as written by references.tcl."""
    references = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 5 and words[0] == "reference" and words[3] == "registers":
            references[words[1]] = {"pin": words[2], "registers": int(words[4]), "corners": {}}
        elif len(words) == 11 and words[0] == "arrival" and words[1] in references:
            values = dict(zip(words[3::2], (float(value) for value in words[4::2])))
            references[words[1]]["corners"][words[2]] = values
        else:
            fail(f"{path} line {number} is not understood: {line}")
    if not references:
        fail(f"{path} holds no reference")
    return references


def flatten(path, references, seen):
    """The SDC's lines with helper sourcing dropped and any other source inlined."""
    if path.resolve() in seen:
        fail(f"{path} sources itself")
    seen = seen | {path.resolve()}
    lines = []
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"\s*source\s+(\S+)\s*", line)
        if match and match.group(1) == SIGNOFF_HELPER:
            continue
        if match:
            lines += flatten(pathlib.Path(match.group(1)), references, seen)
            continue
        lines.append(line)
    return lines


def drop_explanation(output):
    """Drop the sentences above a skipped condition, keeping a bare label."""
    block = []
    while output and output[-1].startswith("#"):
        block.insert(0, output.pop())
    if block and not block[0].rstrip().endswith("."):
        output.append(block[0])


def resolve(lines, references):
    variables = {}
    output = []
    in_condition = False
    for number, line in enumerate(lines, 1):
        text = line.strip()

        # Replace the mean-arrival helper by the chosen pin
        match = re.fullmatch(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", text)
        if match:
            name, clock = match.groups()
            if clock not in references:
                fail(f"line {number}: no reference pin measured for {clock}")
            variables[name] = f"-clock {clock} -reference_pin [get_pins {{{references[clock]['pin']}}}]"
            continue

        # Inline plain variables
        match = re.fullmatch(r"set\s+(\w+)\s+(\[.*\]|\{.*\}|\S+)", text)
        if match:
            variables[match.group(1)] = match.group(2)
            continue

        # Keep the port drivers, which only a timing view of the flow leaves out
        if text == "if {![info exists ::timing_view]} {":
            drop_explanation(output)
            in_condition = True
            continue
        if in_condition and text == "}":
            in_condition = False
            continue
        if in_condition:
            line = text

        for name in sorted(variables, key=len, reverse=True):
            line = line.replace("{*}$" + name, variables[name]).replace("$" + name, variables[name])
        output.append(line)
    if in_condition:
        fail("a condition is not closed")

    # Propagate the clocks, which the flow and sign-off do outside the SDC
    clocks = [index for index, line in enumerate(output) if line.startswith("create_clock")]
    if not clocks:
        fail("no create_clock")
    end = clocks[-1]
    while end < len(output) and output[end].strip():
        end += 1
    output[end:end] = ["", "# propagated clocks", "set_propagated_clock [all_clocks]"]
    return output


def check(lines):
    """Every command line is plain SDC with balanced brackets."""
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        command = text.split()[0]
        if command not in COMMANDS:
            fail(f"output line {number} is not a known SDC command: {text}")
        for pattern in FORBIDDEN:
            if re.search(pattern, text):
                fail(f"output line {number} still holds Tcl ({pattern}): {text}")
        if text.count("[") != text.count("]") or text.count("{") != text.count("}"):
            fail(f"output line {number} has unbalanced brackets: {text}")


def header(title, references, source, commit):
    lines = [f"# {title} (hand-off copy)", ""]
    lines += [
        "# This copy sources no file. The project's SDC measures the registers' mean",
        "# clock arrival when it is read, and every port budget counts from it. Here each",
        "# budget names as -reference_pin the register clock pin nearest that mean at all",
        "# three corners, measured on the final database with its extracted parasitics,",
        "# and the clocks are propagated. Mean arrival in ns, and the pin's offset from it:",
    ]
    for clock, reference in references.items():
        lines.append(f"#   {clock}: {reference['pin']} ({reference['registers']} registers)")
        for corner, values in reference["corners"].items():
            offset = round(values["offset"], 3) + 0.0
            lines.append(f"#     {corner}  mean {values['mean']:.3f}  offset {offset:+.3f}"
                         f"  registers {values['min']:.3f} to {values['max']:.3f}")
    lines.append(f"# Written from {source} at commit {commit}.")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write a hand-off SDC that stands alone")
    parser.add_argument("sdc", type=pathlib.Path)
    parser.add_argument("references", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--commit", required=True)
    args = parser.parse_args()

    references = read_references(args.references)
    lines = flatten(args.sdc, references, set())
    if not lines or not lines[0].startswith("# "):
        fail(f"{args.sdc} does not begin with a title")
    title = lines[0][2:].strip()
    body = resolve(lines[1:], references)
    check(body)

    used = {clock for clock in references if any(f"-reference_pin" in line and f"-clock {clock} " in line for line in body)}
    if used != set(references):
        fail(f"references measured for {sorted(references)} but used for {sorted(used)}")
    text = "\n".join(header(title, references, args.sdc, args.commit) + body).rstrip() + "\n"
    text = re.sub(r"\n{3,}", "\n\n", text)
    args.output.write_text(text)
    print(f"standalone_sdc: wrote {args.output}, {sum(1 for line in body if line.strip() and not line.startswith('#'))} commands")


if __name__ == "__main__":
    main()
