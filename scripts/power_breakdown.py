#!/usr/bin/env python3
"""Power breakdown of a sign-off run."""

import argparse
import bisect
import json
import os
import pathlib
import re
import sys
import time
import tomllib

KIT_LIB = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
CLOCKS = ("clk", "ring_clk")
SUM_TOLERANCE = 0.005
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ("clock", "sequential", "combinational", "macro", "pad")
KINDS = ("internal", "switching", "leakage")

# Names that the flow's repair steps give the cells they add
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^(wire|max_cap|max_length|split|rebuffer|load_slew|fanout|place|clone|relay_)\d+$|_drive$")
PORT_BUFFER_NAME = re.compile(r"^(input|output)\d+$|_input_buffer$")
TEST_PORTS = ("scan_en", "test_mode")
SPARE_NAME = re.compile(r"^spare_(flop|gate|tie)_\d+$")
DELAY_CELL = re.compile(r"__(dlygate|dlymetal|clkdlybuf)")

# Clock buffers in series: the tree builder's delay buffers, the tile's
# balancing chains, and any buffer whose one load is the next buffer
CHAIN_NAME = re.compile(r"^delaybuf_\d+_|_delay_\d+$")
CHAINS = "balancing chains and region roots"

# Units of each level, by the first part of a register's flattened name
UNITS = {
    "edt_lane": [
        ("u_capture", "u_capture (lane_capture)"),
        ("u_correction", "u_correction (pixel_correction)"),
        ("u_line_buffer", "u_line_buffer (line_buffer)"),
        ("u_maximum", "u_maximum (window_maximum)"),
        ("u_queue", "u_queue (candidate_queue)"),
        ("u_output", "u_output (lane_output)"),
        ("u_decoder", "u_decoder (lane_register_decoder)"),
        ("u_registers", "u_registers (lane_registers)"),
        ("u_ring_node", "u_ring_node (ring_node)"),
        ("u_pipeline_gate", "u_pipeline_gate (clock_gate)"),
        ("eco", "ECO registers (rewired spare flops)"),
    ],
    "edt_tile": [
        ("u_reset_control", "u_reset_control (reset_control)"),
        ("u_pixel_input", "u_pixel_input (pixel_input)"),
        ("g_skid", "g_skid (skid_buffer, four)"),
        ("u_merger", "u_merger (merger)"),
        ("u_repeat_match", "u_repeat_match (repeat_match)"),
        ("u_event_output", "u_event_output (event_output)"),
        ("u_history_writer", "u_history_writer (history_writer)"),
        ("u_history_prefetch", "u_history_prefetch (history_prefetch)"),
        ("u_bank", "u_bank0-3 (history_bank wrappers)"),
        ("u_tile_registers", "u_tile_registers (tile_registers)"),
        ("u_ring_exit", "u_ring_exit (ring_exit)"),
        ("eco", "ECO registers (rewired spare flops)"),
    ],
}
BOUNDARY = "boundary registers (own top)"
LANE_MASTER = "edt_lane"
LANES_ROW = "lanes (as the run counts them)"
SRAMS_ROW = "SRAMs (as the run counts them)"
QUIET_SWITCHING_W = 1e-8

# Lane pins at the tile, by the unit that drives them
LANE_PIN_UNITS = [
    (re.compile(r"^pix_"), "pixel bus"),
    (re.compile(r"^cand_credit"), "g_skid"),
    (re.compile(r"^ring_in_"), "u_tile_registers"),
    (re.compile(r"^(rst_n|ring_rst_n|ring_core_rst_n)$"), "u_reset_control"),
]

# Rows of the unit table that are not RTL units, in print order
SPECIAL_ROWS = [
    "pixel bus repeaters", LANES_ROW, SRAMS_ROW, "clock network",
    "scan enable and test mode trees", "buffer trees over several units", "port buffers", "hold and delay buffers", "repair buffers", "tie and spare cells", "antenna diodes",
    "fill, tap and decap", "unassigned",
]


def say(text):
    print(f"power-breakdown: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def need(path, what):
    if not path.is_file():
        fail(f"{what} {path} does not exist")
    return path


class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clock_pins = set()
        self.function = {}
        self.kind = "logic"
        self.macro = False


def read_liberty(path, masters, macro):
    """Pin directions, clock pins and the kind of every cell in one Liberty file."""
    group = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(direction|clock|function)\s*:\s*"?([^";]*)"?\s*;')
    cell = None
    pin = None
    pin_depth = 0
    depth = 0
    flags = set()

    def close_cell():
        if cell is None:
            return
        if macro:
            cell.kind = "macro"
        elif not cell.inputs and not cell.outputs:
            cell.kind = "physical"
        elif "ff" in flags:
            cell.kind = "flop"
        elif "latch" in flags:
            cell.kind = "latch"
        elif "gate" in flags:
            cell.kind = "gate"
        elif not cell.inputs:
            cell.kind = "tie"
        elif not cell.outputs:
            cell.kind = "diode"
        elif len(cell.inputs) == 1 and len(cell.outputs) == 1:
            function = cell.function.get(cell.outputs[0], "").replace(" ", "").strip("()")
            if function == cell.inputs[0]:
                cell.kind = "buffer"
            elif function in (f"!{cell.inputs[0]}", f"!({cell.inputs[0]})", f"{cell.inputs[0]}'"):
                cell.kind = "inverter"
        cell.macro = macro
        masters[cell.name] = cell

    # Put every group and attribute on a line of its own
    text = pathlib.Path(path).read_text(errors="replace")
    text = text.replace("{", "{\n").replace("}", "\n}\n").replace(";", ";\n")
    for line in text.splitlines():
        found = group.match(line)
        if found:
            kind, name = found.groups()
            if kind == "cell":
                close_cell()
                cell = Master(name)
                flags = set()
            elif cell is not None and pin is None:
                pin = re.sub(r"\[.*$", "", name)
                pin_depth = depth
        elif cell is not None:
            if re.match(r"^\s*ff\s*\(", line):
                flags.add("ff")
            elif re.match(r"^\s*latch\s*\(", line):
                flags.add("latch")
            elif re.match(r"^\s*clock_gating_integrated_cell\s*:", line):
                flags.add("gate")
            elif pin is not None:
                value = attribute.match(line)
                if value:
                    key, text = value.group(1), value.group(2).strip()
                    if key == "direction" and text in ("input", "output", "inout"):
                        side = cell.outputs if text == "output" else cell.inputs
                        if pin not in side:
                            side.append(pin)
                    elif key == "clock" and text == "true":
                        cell.clock_pins.add(pin)
                    elif key == "function":
                        cell.function[pin] = text
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
    close_cell()


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}


TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def plain(name):
    return name.replace("\\", "")


def read_verilog(path):
    """A flat structural netlist: ports, instances and the bits on each pin."""
    text = path.read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    lines = [match.start() for match in re.finditer("\n", text)]
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, other = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped, match.start()))
        elif word is not None:
            tokens.append(("name", word, match.start()))
        elif constant is not None:
            tokens.append(("constant", constant, match.start()))
        elif number is not None:
            tokens.append(("number", number, match.start()))
        else:
            tokens.append(("symbol", other, match.start()))
    netlist = Netlist()
    position = 0

    def where():
        offset = tokens[min(position, len(tokens) - 1)][2]
        return f"{path} line {bisect.bisect_right(lines, offset) + 1}"

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "", len(text))

    def take(kind=None, value=None):
        nonlocal position
        token = peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"cannot parse {where()}: expected {value or kind}, found {token[1]!r}")
        position += 1
        return token[1]

    def bus_range():
        take("symbol", "[")
        msb = int(take("number"))
        take("symbol", ":")
        lsb = int(take("number"))
        take("symbol", "]")
        return msb, lsb

    def bits_of(name, msb, lsb):
        step = 1 if msb >= lsb else -1
        return [f"{name}[{bit}]" for bit in range(msb, lsb - step, -step)]

    def reference():
        """A net expression as its bits, most significant first; None for a constant bit."""
        token = peek()
        if token[1] == "{" and token[0] == "symbol":
            take()
            bits = reference()
            while peek()[1] == ",":
                take()
                bits += reference()
            take("symbol", "}")
            return bits
        if token[0] == "constant":
            take()
            width = int(token[1].split("'")[0])
            return [None] * width
        name = take("name")
        if peek()[1] == "[":
            take()
            first = int(take("number"))
            if peek()[1] == ":":
                take()
                last = int(take("number"))
                take("symbol", "]")
                return bits_of(name, first, last)
            take("symbol", "]")
            return [f"{name}[{first}]"]
        if name in netlist.ranges:
            return bits_of(name, *netlist.ranges[name])
        return [name]

    take("name", "module")
    netlist.top = take("name")
    take("symbol", "(")
    while peek()[1] != ")":
        take("name")
        if peek()[1] == ",":
            take()
    take("symbol", ")")
    take("symbol", ";")
    while True:
        keyword = take("name")
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            width = bus_range() if peek()[1] == "[" else None
            while True:
                name = take("name")
                if width:
                    netlist.ranges[name] = width
                if keyword != "wire":
                    netlist.ports[name] = (keyword, bits_of(name, *width) if width else [name])
                if peek()[1] != ",":
                    break
                take()
            take("symbol", ";")
        elif keyword == "assign":
            left = reference()
            take("symbol", "=")
            right = reference()
            take("symbol", ";")
            if len(left) != len(right):
                fail(f"cannot parse {where()}: assign of {len(right)} bits to {len(left)}")
            for one, other in zip(left, right):
                if one is not None and other is not None:
                    netlist.aliases.setdefault(one, set()).add(other)
                    netlist.aliases.setdefault(other, set()).add(one)
        else:
            master = keyword
            name = plain(take("name"))
            if name in netlist.instances:
                fail(f"cannot parse {where()}: instance {name} appears twice")
            take("symbol", "(")
            pins = {}
            while peek()[1] != ")":
                take("symbol", ".")
                pin = take("name")
                take("symbol", "(")
                bits = [] if peek()[1] == ")" else reference()
                take("symbol", ")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                if peek()[1] == ",":
                    take()
            take("symbol", ")")
            take("symbol", ";")
            netlist.instances[name] = (master, {pin: bit for pin, bit in pins.items() if bit is not None})
    if position != len(tokens):
        fail(f"cannot parse {where()}: text after endmodule")
    return netlist


def read_instances(path):
    """Each instance's power from the sign-off's table, in watts."""
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            fail(f"{path} line 1 is not the header {' '.join(TSV_HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"cannot parse {path} line {number}: {line.rstrip()[:120]!r}")
            # Internal power can be negative in the kit's tables, so only the sum is held
            scale = max(abs(internal), abs(switching), abs(leakage), abs(total))
            if abs(internal + switching + leakage - total) > 1e-6 * scale + 1e-15:
                fail(f"{path} line {number}: the parts do not add up to the total: {line.rstrip()[:120]!r}")
            name = plain(fields[0])
            if name in rows:
                fail(f"{path} line {number}: {name} appears twice")
            rows[name] = (fields[1], internal, switching, leakage)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def resolve(value, variables):
    """Replace each $name by its [vars] entry, whole names only."""
    def lookup(match):
        if match.group(1) not in variables:
            fail(f"{value} names ${match.group(1)}, which [vars] does not set")
        return variables[match.group(1)]
    return re.sub(r"\$(\w+)", lookup, value)


def read_config(config_path):
    """A sign-off configuration with its included files."""
    config = {}
    pending = [config_path]
    while pending:
        path = need(pathlib.Path(pending.pop(0)), "sign-off configuration")
        with open(path, "rb") as handle:
            part = tomllib.load(handle)
        includes = part.pop("include", [])
        pending += [includes] if isinstance(includes, str) else includes
        for key, value in part.items():
            if isinstance(value, list):
                config.setdefault(key, []).extend(value)
            elif isinstance(value, dict):
                config.setdefault(key, {}).update(value)
            else:
                config[key] = value
    return config


def macro_views(config):
    """The typical Liberty that the configuration gives each macro."""
    variables = config.get("vars", {})
    return {macro["name"]: resolve(macro["lib"]["typical"], variables) for macro in config.get("macro", [])
            if isinstance(macro.get("lib"), dict) and macro["lib"].get("typical")}


def macro_additions(config, config_path, masters_used):
    """The mW that the sign-off adds to each instance of a macro: its own run's power, or power.macro_mw."""
    variables = config.get("vars", {})
    added = {}
    for master, milliwatts in config.get("power", {}).get("macro_mw", {}).items():
        added[master] = (float(milliwatts), f"power.macro_mw in {config_path}")
    for macro in config.get("macro", []):
        if macro.get("report") and macro["name"] not in added:
            report_path = need(pathlib.Path(resolve(macro["report"], variables)), f"report of macro {macro['name']}")
            figures = json.loads(report_path.read_text()).get("figures", {})
            if "power_mw" not in figures:
                fail(f"{report_path} has no power_mw for macro {macro['name']}")
            added[macro["name"]] = (float(figures["power_mw"]), f"its own run, {report_path}")
    return {master: value for master, value in added.items() if master in masters_used}


class Design:
    """Connectivity of the netlist with the Liberty's pin directions."""

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.drivers = {}
        self.loads = {}
        self.outputs = {}
        self.inputs = {}
        group = {}
        for net, others in netlist.aliases.items():
            members = {net}
            pending = list(others)
            while pending:
                other = pending.pop()
                if other not in members:
                    members.add(other)
                    pending += netlist.aliases.get(other, ())
            for member in members:
                group[member] = min(members)
        self.net = lambda bit: group.get(bit, bit)
        for name, (master_name, pins) in netlist.instances.items():
            master = masters[master_name]
            self.outputs[name] = {}
            self.inputs[name] = {}
            for pin, bit in pins.items():
                base = re.sub(r"\[.*$", "", pin)
                net = self.net(bit)
                if base in master.outputs:
                    self.outputs[name][pin] = net
                    self.drivers.setdefault(net, []).append((name, pin))
                elif base in master.inputs:
                    self.inputs[name][pin] = net
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    fail(f"{name} ({master_name}) has a pin {pin} that its Liberty does not list")

    def kind(self, name):
        return self.masters[self.netlist.instances[name][0]].kind

    def master(self, name):
        return self.masters[self.netlist.instances[name][0]]

    def fanout(self, name):
        return [load for net in self.outputs[name].values() for load in self.loads.get(net, [])]


def trace_clocks(design, clocks):
    """Walk each clock from its port through buffers, inverters and gates to its sinks."""
    network = {}
    registers = {}
    macro_pins = {}
    stray = []
    for clock in clocks:
        if clock not in design.netlist.ports or design.netlist.ports[clock][0] != "input":
            fail(f"the netlist has no input port {clock}")
        start = design.net(clock)
        level = {start: 0}
        gated = {start: None}
        pending = [start]
        while pending:
            net = pending.pop(0)
            for name, pin in design.loads.get(net, []):
                master = design.master(name)
                kind = master.kind
                if kind in ("flop", "latch"):
                    if pin in master.clock_pins:
                        registers.setdefault(name, (clock, gated[net]))
                    else:
                        stray.append(f"{name}/{pin}")
                elif kind == "macro":
                    macro_pins.setdefault(clock, []).append(f"{name}/{pin}")
                elif kind == "diode":
                    network.setdefault(name, {"clock": clock, "level": level[net] + 1, "kind": "diode"})
                elif kind == "gate" and pin not in master.clock_pins:
                    stray.append(f"{name}/{pin}")
                elif kind in ("buffer", "inverter", "gate", "logic"):
                    if name in network:
                        continue
                    network[name] = {"clock": clock, "level": level[net] + 1, "kind": kind}
                    for output in design.outputs[name].values():
                        if output not in level:
                            level[output] = level[net] + 1
                            gated[output] = name if kind == "gate" else gated[net]
                            pending.append(output)
                else:
                    stray.append(f"{name}/{pin}")
    return network, registers, macro_pins, stray


def static_trees(design, ports):
    """Buffers and inverters that fan a static port out."""
    found = set()
    pending = [design.net(port) for port in ports if port in design.netlist.ports]
    while pending:
        net = pending.pop()
        for name, _ in design.loads.get(net, []):
            if design.kind(name) in ("buffer", "inverter") and name not in found:
                found.add(name)
                pending += design.outputs[name].values()
    return found


def hold_paths(design, holds, registers):
    """The path that each hold or delay buffer sits on (into a scan input or
    a functional one), and whether the registers at its two ends share a
    clock gate where a register drives it through buffers alone."""
    buffering = ("buffer", "inverter")
    kinds = {}
    for name in holds:
        ends = []
        pending = [name]
        seen = set()
        while pending:
            cell = pending.pop()
            for load, pin in design.fanout(cell):
                if load in seen:
                    continue
                seen.add(load)
                if design.kind(load) in buffering:
                    pending.append(load)
                elif load in registers:
                    ends.append((load, pin))
        launch = None
        cell = name
        for _ in range(256):
            nets = list(design.inputs[cell].values())
            drivers = design.drivers.get(nets[0], []) if len(nets) == 1 else []
            if len(drivers) != 1:
                break
            cell = drivers[0][0]
            if cell in registers:
                launch = cell
                break
            if design.kind(cell) not in buffering:
                break
        scan = any(pin == "SCD" for _, pin in ends)
        path = "scan" if scan else "functional"
        if launch is None:
            kinds[name] = (path, "through logic")
        elif any(registers[launch] != registers[end] for end, _ in ends):
            kinds[name] = (path, "across clock gates")
        else:
            kinds[name] = (path, "under one clock gate")
    return kinds


def clock_class(design, name, cell, registers):
    """Class of a clock network cell, by its place in the tree."""
    if cell["kind"] == "diode":
        return "antenna diodes on clock nets"
    if cell["kind"] == "gate":
        return "clock gates"
    if cell["kind"] == "logic":
        return "other logic on the clock"
    loads = design.fanout(name)
    if not loads:
        return "dummy loads"
    if any(load in registers for load, _ in loads):
        return "leaf buffers"
    if CHAIN_NAME.search(name):
        return CHAINS
    if cell["level"] == 1:
        return "tree root"
    if all(design.kind(load) in ("macro", "diode") for load, _ in loads):
        return "macro clock pin buffers"
    buffers = [load for load, _ in loads if design.kind(load) != "diode"]
    if len(buffers) == 1 and design.kind(buffers[0]) in ("buffer", "inverter"):
        return CHAINS
    return f"trunk and branch, level {cell['level']}"


def unit_of_name(name, level):
    """The RTL unit that a cell's flattened name places it in, or None."""
    if SPARE_NAME.match(name) or name.startswith("eco_"):
        return "eco"
    head = re.split(r"[.\[]", name, maxsplit=1)[0]
    for prefix, _ in UNITS[level]:
        if head == prefix or (prefix == "u_bank" and re.fullmatch(r"u_bank\d+", head)):
            return prefix
    return None


def assign_units(design, anchors, skip):
    """Unit of each combinational cell: the unit that holds the most of the
    anchors (registers, clock gates, macro input pins) in its fanout cone.
    A cell whose cone reaches no anchor takes the unit of its drivers. Cells
    whose cone spreads over three units or more, none with half, are listed."""
    unit_names = sorted({unit for unit in anchors.values()})
    index = {name: position for position, name in enumerate(sorted(anchors))}
    masks = {unit: 0 for unit in unit_names}
    for name, unit in anchors.items():
        masks[unit] |= 1 << index[name]
    macro_pin_anchor = {}
    for key, unit in anchors.items():
        if "/" in key:
            macro_pin_anchor[key] = 1 << index[key]
    cone = {}
    combinational = [name for name in design.netlist.instances
                     if design.kind(name) in ("buffer", "inverter", "logic", "gate") and name not in anchors and name not in skip]
    candidates = set(combinational)

    def load_bits(name):
        bits = 0
        for load, pin in design.fanout(name):
            if load in anchors:
                bits |= 1 << index[load]
            elif f"{load}/{pin}" in macro_pin_anchor:
                bits |= macro_pin_anchor[f"{load}/{pin}"]
            elif load in candidates:
                bits |= cone.get(load, 0)
        return bits

    # Sweep the cones from the anchors backwards in dependency order
    state = {}
    for root in combinational:
        if root in state:
            continue
        stack = [(root, False)]
        while stack:
            name, expanded = stack.pop()
            if expanded:
                cone[name] = load_bits(name)
                state[name] = "done"
                continue
            if state.get(name):
                continue
            state[name] = "open"
            stack.append((name, True))
            for load, _ in design.fanout(name):
                if load in candidates and not state.get(load):
                    stack.append((load, False))

    assigned = {}
    spread = set()
    for name in combinational:
        bits = cone[name]
        if not bits:
            continue
        counts = [((bits & masks[unit]).bit_count(), unit) for unit in unit_names]
        best = max(counts, key=lambda count: (count[0], -unit_names.index(count[1])))
        reached = sum(count for count, _ in counts)
        assigned[name] = best[1]
        if sum(1 for count, _ in counts if count) >= 3 and best[0] < reached / 2:
            spread.add(name)

    # Cells with an empty cone take their drivers' unit
    for name in combinational:
        if name in assigned:
            continue
        seen = set()
        frontier = [name]
        found = {}
        while frontier and not found:
            following = []
            for cell in frontier:
                for net in design.inputs[cell].values():
                    for driver, _ in design.drivers.get(net, []):
                        if driver in seen:
                            continue
                        seen.add(driver)
                        unit = anchors.get(driver) or assigned.get(driver)
                        if unit:
                            found[unit] = found.get(unit, 0) + 1
                        elif driver in candidates:
                            following.append(driver)
            frontier = following
        if found:
            assigned[name] = max(sorted(found), key=lambda unit: found[unit])
    return assigned, spread


def milliwatts(rows, names, additions=None):
    internal = sum(rows[name][1] for name in names) * 1e3
    switching = sum(rows[name][2] for name in names) * 1e3
    leakage = sum(rows[name][3] for name in names) * 1e3
    added = sum(additions.get(name, 0.0) for name in names) if additions else 0.0
    return internal, switching, leakage, internal + switching + leakage + added


def table(headers, rows, title):
    """A reStructuredText simple table."""
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    return "\n".join([title, "", rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def share(value, total):
    return f"{100 * value / total:.1f}"


def check_rows(rows, netlist, masters, tsv_path):
    """Every netlist instance has its row, and the other rows are cells without signal pins."""
    lost = sorted(set(netlist.instances) - set(rows))
    if lost:
        fail(f"{len(lost)} netlist instances have no row in {tsv_path}, e.g. {', '.join(lost[:3])}")
    strange = [name for name in sorted(set(rows) - set(netlist.instances))
               if not (masters[rows[name][0]].kind == "physical" if rows[name][0] in masters else rows[name][1:] == (0.0, 0.0, 0.0))]
    if strange:
        fail(f"{len(strange)} rows of {tsv_path} are not in the netlist and have signal pins, e.g. {', '.join(strange[:3])}")
    mismatched = [name for name, (master, _) in netlist.instances.items() if rows[name][0] != master]
    if mismatched:
        fail(f"{len(mismatched)} instances have another cell in {tsv_path} than in the netlist, e.g. {mismatched[0]}")


def check_sum(rows, additions, figures):
    """The instances and what the run adds to macros make the run's power_mw."""
    total_mw = figures["power_mw"]
    kind_sums = {kind: sum(row[position] for row in rows.values()) * 1e3 for position, kind in enumerate(KINDS, 1)}
    summed = sum(kind_sums.values()) + sum(additions.values())
    difference = summed / total_mw - 1 if total_mw else float("inf")
    if abs(difference) > SUM_TOLERANCE:
        fail(f"the instances add up to {summed:.3f} mW, and power_mw is {total_mw:.3f} mW ({100 * difference:+.2f}%, at most "
             f"{100 * SUM_TOLERANCE:.1f}%)")
    for kind in KINDS:
        stated = figures[f"{kind}_power_mw"]
        if abs(kind_sums[kind] - stated) > SUM_TOLERANCE * total_mw:
            fail(f"the instances' {kind} power is {kind_sums[kind]:.3f} mW, and the report states {stated:.3f} mW")
    say(f"sum check PASS: instances {summed:.3f} mW against power_mw {total_mw:.3f} mW ({100 * difference:+.3f}%)")
    return summed


def power_row(label, count, rows, names, total_mw):
    internal, switching, leakage, total = milliwatts(rows, names)
    return [label, count, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{total:.3f}", share(total, total_mw)]


def group_table(figures, additions):
    total_mw = figures["power_mw"]
    names = [name for name in GROUPS + KINDS if f"{name}_power_mw" in figures]
    lines = [[name, f"{figures[f'{name}_power_mw']:.3f}", share(figures[f"{name}_power_mw"], total_mw)] for name in names]
    if additions:
        added = sum(additions.values())
        lines.append(["added to macros", f"{added:.3f}", share(added, total_mw)])
    lines.append(["total (power_mw)", f"{total_mw:.3f}", "100.0"])
    return table(["Group", "mW", "%"], lines, "Sign-off groups")


def clock_table(design, rows, network, registers, macro_pins, figures, groups_log):
    """Clock network cells by class, and the registers that they clock."""
    total_mw = figures["power_mw"]
    classes = {}
    for name, cell in network.items():
        classes.setdefault((cell["clock"], clock_class(design, name, cell, registers)), []).append(name)
    for name, (clock, gate) in registers.items():
        if SPARE_NAME.match(name) and not design.fanout(name):
            label = "spare flops"
        else:
            label = "registers on the ungated tree" if gate is None else "registers behind a clock gate"
        classes.setdefault((clock, label), []).append(name)
    tree = ["tree root"] + [f"trunk and branch, level {depth}" for depth in range(2, 64)] + [
        CHAINS, "clock gates", "leaf buffers", "macro clock pin buffers", "dummy loads", "antenna diodes on clock nets",
        "other logic on the clock"]
    sinks = ["registers behind a clock gate", "registers on the ungated tree", "spare flops"]
    lines = []
    for clock in CLOCKS:
        for label in tree + sinks:
            names = classes.get((clock, label))
            if names:
                lines.append(power_row(f"{clock}: {label}", len(names), rows, names, total_mw))
        names = [name for label in tree for name in classes.get((clock, label), [])]
        lines.append(power_row(f"{clock}: network, registers aside", len(names), rows, names, total_mw))
    lines.append(power_row("both clocks: network, registers aside", len(network), rows, list(network), total_mw))
    text = [table(["Clock structure", "Cells", "Internal", "Switching", "Leakage", "Total mW", "%"], lines,
                  "By clock structure (the registers' internal power is mostly clock-pin power)")]
    notes = []
    for clock, pins in macro_pins.items():
        reached = sorted({design.netlist.instances[pin.split("/")[0]][0] for pin in pins})
        notes.append(f"{clock} also reaches {len(pins)} macro clock pins ({', '.join(reached)}), whose power is the macros'.")
    notes.append(f"The sign-off's clock group is {figures['clock_power_mw']:.3f} mW, "
                f"and the traced network {milliwatts(rows, list(network))[3]:.3f} mW.")

    # Compare the trace with the cells that the sign-off's timer put in its clock group
    if groups_log.is_file():
        grouped = set(re.findall(r"^GROUP clock (\S+)$", groups_log.read_text(), re.M))
        traced = {name for name, cell in network.items() if cell["kind"] != "diode"}
        notes.append(f"The sign-off's clock group holds {len(grouped)} cells, the trace {len(traced)}, "
                     f"{len(grouped & traced)} of them in both.")
    if notes:
        text.append("\n".join(notes))
    return "\n\n".join(text), classes


def classify(design, rows, network, level):
    """The row of the unit table for every instance, and the units of the anchors."""
    netlist = design.netlist
    row_of = {name: "fill, tap and decap" for name in rows if name not in netlist.instances}
    for name in network:
        row_of[name] = "antenna diodes" if network[name]["kind"] == "diode" else "clock network"
    for name in static_trees(design, TEST_PORTS):
        row_of.setdefault(name, "scan enable and test mode trees")

    # Anchor registers and gates by name, and macro inputs by pin
    anchors = {}
    for name, (master, _) in netlist.instances.items():
        kind = design.kind(name)
        if kind == "gate":
            anchors[name] = unit_of_name(name, level) or BOUNDARY
        if name in row_of:
            continue
        if kind == "macro":
            row_of[name] = LANES_ROW if master == LANE_MASTER else SRAMS_ROW
            for pin in design.inputs[name]:
                if master == LANE_MASTER:
                    unit = next((target for pattern, target in LANE_PIN_UNITS if pattern.match(pin)), None)
                else:
                    unit = unit_of_name(name, level)
                if unit:
                    anchors[f"{name}/{pin}"] = unit
        elif kind == "physical":
            row_of[name] = "fill, tap and decap"
        elif kind == "diode":
            row_of[name] = "antenna diodes"
        elif kind == "tie" or (SPARE_NAME.match(name) and not design.fanout(name)):
            row_of[name] = "tie and spare cells"
        elif kind in ("flop", "latch"):
            anchors[name] = unit_of_name(name, level) or BOUNDARY
    assigned, spread = assign_units(design, anchors, set(row_of))

    # Give the rest a unit, the flow's added buffers a row of their own
    for name in netlist.instances:
        if name in row_of:
            continue
        unit = anchors.get(name) or assigned.get(name)
        buffer = design.kind(name) in ("buffer", "inverter")
        if unit == "pixel bus":
            row_of[name] = "pixel bus repeaters"
        elif DELAY_CELL.search(netlist.instances[name][0]) or HOLD_NAME.match(name):
            row_of[name] = "hold and delay buffers"
        elif buffer and name in spread:
            row_of[name] = "buffer trees over several units"
        elif buffer and PORT_BUFFER_NAME.search(name):
            row_of[name] = "port buffers"
        elif buffer and REPAIR_NAME.search(name):
            row_of[name] = "repair buffers"
        else:
            row_of[name] = unit or "unassigned"
    unassigned = [name for name, row in row_of.items() if row == "unassigned"]
    if unassigned:
        say(f"note: {len(unassigned)} cells reach no unit either way, e.g. {', '.join(unassigned[:4])}")
    rewired = [name for name in netlist.instances if SPARE_NAME.match(name) and row_of[name] != "tie and spare cells"]
    say(f"units: {len(anchors)} anchors, {len(assigned)} combinational cells placed by their cones"
        + (f", {len(rewired)} rewired spare cells among them" if rewired else ""))
    return row_of, anchors


def unit_table(design, rows, row_of, additions, level, total_mw, summed):
    labels = dict(UNITS[level])
    order = [prefix for prefix, _ in UNITS[level]] + [BOUNDARY] + SPECIAL_ROWS
    members = {}
    for name, row in row_of.items():
        members.setdefault(row, []).append(name)
    unknown = sorted(set(members) - set(order))
    if unknown:
        fail(f"rows without a place in the table: {', '.join(unknown)}")
    lines = []
    counted = 0.0
    for row in order:
        names = members.get(row)
        if not names:
            continue
        total = milliwatts(rows, names, additions)[3]
        counted += total
        sequential = [name for name in names if name in design.netlist.instances and design.kind(name) in ("flop", "latch")]
        register_mw = milliwatts(rows, sequential)[3]
        lines.append([labels.get(row, row), len(names), len(sequential), f"{register_mw:.3f}", f"{total - register_mw:.3f}",
                      f"{total:.3f}", share(total, total_mw)])
    lines.append(["total", len(row_of), "", "", "", f"{counted:.3f}", share(counted, total_mw)])
    if abs(counted - summed) > 1e-6 * max(summed, 1.0):
        fail(f"the unit table adds up to {counted:.3f} mW, not {summed:.3f} mW")
    notes = []
    text = [table(["Unit", "Cells", "Registers", "Registers mW", "Other mW", "Total mW", "%"], lines,
                  "By unit (a combinational cell counts in the unit that holds the most of the registers, "
                  "clock gates and macro inputs in its fanout cone)")]

    # Split the macros' power into what the run adds and what the top sees
    if additions:
        macros = [name for name in design.netlist.instances if design.kind(name) == "macro"]
        for master in sorted({design.netlist.instances[name][0] for name in macros}):
            copies = [name for name in macros if design.netlist.instances[name][0] == master]
            added = sum(additions.get(name, 0.0) for name in copies)
            notes.append(f"{len(copies)} x {master}: {added:.3f} mW added by the run, "
                        f"{milliwatts(rows, copies)[3]:.3f} mW from their Liberty and the nets that they drive.")
        own = counted - milliwatts(rows, macros, additions)[3]
        notes.append(f"The top's own cells, macros aside: {own:.3f} mW ({share(own, total_mw)}%).")
    if notes:
        text.append("\n".join(notes))
    return "\n\n".join(text)


def lever_table(design, rows, row_of, anchors, classes, registers, level, total_mw):
    """Figures that the estimates of each power lever rest on."""
    labels = dict(UNITS[level])
    lines = []

    # Unit logic by drive strength
    strengths = {}
    for name, row in row_of.items():
        if (row in labels or row == BOUNDARY) and design.kind(name) in ("buffer", "inverter", "logic"):
            found = re.search(r"_(\d+)$", design.netlist.instances[name][0])
            size = int(found.group(1)) if found else 1
            strengths.setdefault("x1 and smaller" if size <= 1 else ("x2" if size == 2 else "x4 and larger"), []).append(name)
    for label in ("x1 and smaller", "x2", "x4 and larger"):
        if label in strengths:
            lines.append(power_row(f"unit logic, drive {label}", len(strengths[label]), rows, strengths[label], total_mw))

    # Hold buffers by the path that they sit on
    holds = [name for name, row in row_of.items() if row == "hold and delay buffers"]
    paths = hold_paths(design, holds, registers)
    for path in ("scan", "functional"):
        for launch in ("across clock gates", "under one clock gate", "through logic"):
            names = [name for name, kind in paths.items() if kind == (path, launch)]
            if names:
                lines.append(power_row(f"hold buffers, {path} path, {launch}", len(names), rows, names, total_mw))

    # Ungated registers whose output hardly moves
    ungated = classes.get(("clk", "registers on the ungated tree"), [])
    quiet = [name for name in ungated if rows[name][2] < QUIET_SWITCHING_W]
    lines.append(power_row("clk registers on the ungated tree", len(ungated), rows, ungated, total_mw))
    lines.append(power_row(f"of which Q switching below {QUIET_SWITCHING_W * 1e9:g} nW", len(quiet), rows, quiet, total_mw))
    notes = []
    text = [table(["Cells", "Count", "Internal", "Switching", "Leakage", "Total mW", "%"], lines, "Figures for the levers")]
    quiet_units = {}
    for name in quiet:
        unit = labels.get(anchors.get(name), anchors.get(name))
        quiet_units[unit] = quiet_units.get(unit, 0.0) + milliwatts(rows, [name])[3]
    for unit, value in sorted(quiet_units.items(), key=lambda item: -item[1]):
        notes.append(f"Quiet ungated clk registers in {unit}: {value:.3f} mW")
    if notes:
        text.append("\n".join(notes))
    return "\n\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="sign-off run folder, build/signoff/NAME")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="file for the tables")
    parser.add_argument("--config", help="sign-off configuration, for the macros' views and the power that the run adds to them")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of a macro that the configuration gives none")
    parser.add_argument("--kit-liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_LIB))
    args = parser.parse_args()
    start = time.time()

    # Read the run's figures and instance table
    report_path = need(args.run / "report.json", "sign-off report")
    tsv_path = need(args.run / "power" / "instances.tsv", "instance table")
    verilog_path = need(args.run / "layout" / "final.v", "final netlist")
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    missing = [name for name in ["power_mw"] + [f"{part}_power_mw" for part in KINDS + GROUPS[:4]] if name not in figures]
    if missing:
        fail(f"{report_path} lacks the figures {', '.join(missing)}")
    total_mw = figures["power_mw"]
    level = report.get("top")
    if level not in UNITS:
        fail(f"{report_path} is of {level!r}, and the units are known for {', '.join(UNITS)} only")
    say(f"{report['name']} ({level}), verdict {report.get('verdict')}, power {total_mw:.3f} mW")
    rows = read_instances(tsv_path)
    say(f"read {len(rows)} instances from {tsv_path}")

    # Read the cells' pins and the netlist
    masters = {}
    config = read_config(args.config) if args.config else {}
    libraries = args.liberty + list(macro_views(config).values())
    read_liberty(need(pathlib.Path(args.kit_liberty), "kit Liberty"), masters, macro=False)
    for path in libraries:
        read_liberty(need(pathlib.Path(path), "macro Liberty"), masters, macro=True)
    say(f"read {len(masters)} cells from {1 + len(libraries)} Liberty files")
    netlist = read_verilog(verilog_path)
    if netlist.top != level:
        fail(f"{verilog_path} holds {netlist.top}, and the report is of {level}")
    unknown = sorted({master for master, _ in netlist.instances.values() if master not in masters})
    if unknown:
        fail(f"no Liberty for {', '.join(unknown[:5])}; give a macro's with --liberty")
    say(f"read {len(netlist.instances)} instances and {len(netlist.ports)} ports from {verilog_path}")
    check_rows(rows, netlist, masters, tsv_path)

    # Add what the run counts for macros, then hold the sum to the run's total
    macros_used = {master for master, _ in netlist.instances.values() if masters[master].macro}
    additions = {}
    if macros_used:
        if not args.config:
            fail(f"the layout holds the macros {', '.join(sorted(macros_used))}; give the run's configuration with --config")
        for master, (value, source) in sorted(macro_additions(config, args.config, macros_used).items()):
            copies = [name for name, (cell, _) in netlist.instances.items() if cell == master]
            say(f"each of the {len(copies)} {master} counts {value:.4f} mW more, from {source}")
            additions |= {name: value for name in copies}
    summed = check_sum(rows, additions, figures)

    # Trace the clocks
    design = Design(netlist, masters)
    network, registers, macro_pins, stray = trace_clocks(design, CLOCKS)
    if not registers:
        fail("the clock trace reached no register")
    say(f"clock trace: {len(network)} network cells, {len(registers)} registers, "
        f"{sum(len(pins) for pins in macro_pins.values())} macro clock pins")
    if stray:
        say(f"note: the clocks also reach {len(stray)} other pins, e.g. {', '.join(stray[:3])}")
    unclocked = [name for name in netlist.instances if design.kind(name) in ("flop", "latch") and name not in registers]
    if unclocked:
        say(f"note: {len(unclocked)} registers are on no traced clock, e.g. {', '.join(unclocked[:3])}")

    # Write the tables
    clocks_text, classes = clock_table(design, rows, network, registers, macro_pins, figures, args.run / "power" / "clocks.log")
    row_of, anchors = classify(design, rows, network, level)
    text = "\n\n".join([
        f"Power breakdown of {args.run} ({level}), {total_mw:.3f} mW",
        group_table(figures, additions),
        clocks_text,
        unit_table(design, rows, row_of, additions, level, total_mw, summed),
        lever_table(design, rows, row_of, anchors, classes, registers, level, total_mw),
    ]) + "\n"
    print(text)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    say(f"PASS, tables written to {args.out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
