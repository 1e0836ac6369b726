#!/usr/bin/env python3
"""Scan shift check on placed netlists."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

import sim_kit

CHAINS = 9
LANES = 4
CELL_PREFIX = "sky130_fd_sc_hd__"
BUFFERS = ("buf_", "clkbuf_", "dlygate", "clkdlybuf", "dlymetal")
INVERTERS = ("inv_", "clkinv_")
TOKEN = re.compile(r"\\(\S+)\s|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def say(text):
    print(f"check-scan: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.buses = {}
        self.instances = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        yield match.group(1) if match.group(1) is not None else match.group(0)


def read_range(stream):
    msb = int(next(stream))
    assert next(stream) == ":"
    lsb = int(next(stream))
    assert next(stream) == "]"
    return msb, lsb


def read_net(stream, first, module):
    """One net reference as a list of bit names, most significant first."""
    if first == "{":
        bits = []
        token = next(stream)
        while token != "}":
            if token != ",":
                reference, token = read_net(stream, token, module)
                bits.extend(reference)
                continue
            token = next(stream)
        return bits, next(stream)
    token = next(stream)
    if token == "[":
        index = next(stream)
        closing = next(stream)
        if closing == ":":
            lsb = next(stream)
            next(stream)
            step = 1 if int(index) >= int(lsb) else -1
            bits = [f"{first}[{bit}]" for bit in range(int(index), int(lsb) - step, -step)]
            return bits, next(stream)
        return [f"{first}[{index}]"], next(stream)
    if first in module.buses:
        msb, lsb = module.buses[first]
        step = 1 if msb >= lsb else -1
        return [f"{first}[{bit}]" for bit in range(msb, lsb - step, -step)], token
    return [first], token


def parse_netlist(path):
    modules = {}
    stream = tokens(pathlib.Path(path).read_text())
    module = None
    for token in stream:
        if token == "module":
            module = Module(next(stream))
            modules[module.name] = module
            while next(stream) != ";":
                pass
        elif token == "endmodule":
            module = None
        elif module is None:
            continue
        elif token in ("input", "output", "inout", "wire"):
            names = []
            width = None
            item = next(stream)
            while item != ";":
                if item == "[":
                    width = read_range(stream)
                elif item != ",":
                    names.append(item)
                item = next(stream)
            if width:
                for name in names:
                    module.buses[name] = width
        elif token == "assign":
            fail(f"{path} has an assign statement, which this reader does not follow")
        else:
            cell = token
            name = next(stream)
            if next(stream) != "(":
                fail(f"{path}: cannot read the instance {name} of {cell}")
            pins = {}
            item = next(stream)
            while item != ")":
                if item == ".":
                    pin = next(stream)
                    assert next(stream) == "("
                    item = next(stream)
                    if item == ")":
                        pins[pin] = []
                    else:
                        pins[pin], item = read_net(stream, item, module)
                        assert item == ")"
                item = next(stream)
            assert next(stream) == ";"
            module.instances.append((cell, name, pins))
    return modules


def port_bits(module, name):
    if name in module.buses:
        msb, lsb = module.buses[name]
        step = 1 if msb >= lsb else -1
        return [f"{name}[{bit}]" for bit in range(msb, lsb - step, -step)]
    return [name]


def kind_of(cell):
    base = cell[len(CELL_PREFIX):] if cell.startswith(CELL_PREFIX) else ""
    if base.startswith(BUFFERS):
        return "buffer"
    if base.startswith(INVERTERS):
        return "inverter"
    return ""


def trace_chains(module, lane_lengths=None, lane_module=None):
    """Follow each chain from its scan-in port to its scan-out port.

    In the tile a chain must pass lanes 0 to 3 in order and then the top's
    own flops. Returns the total length of each chain, the flops of this
    module on it and the scan flops on no chain."""
    loads = {}
    for index, (cell, name, pins) in enumerate(module.instances):
        for pin, bits in pins.items():
            for position, net in enumerate(bits):
                loads.setdefault(net, []).append((index, pin, position))

    lane_in = lane_out = None
    if lane_module is not None:
        lane_in = port_bits(lane_module, "scan_in")
        lane_out = port_bits(lane_module, "scan_out")
    outputs = set(port_bits(module, "scan_out"))

    # Find the one chain element behind a net, through buffers and inverters
    def next_element(net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                found.append(("port", current, inverted))
            for index, pin, position in loads.get(current, []):
                cell, name, pins = module.instances[index]
                kind = kind_of(cell)
                if pin == "SCD":
                    found.append(("flop", index, inverted))
                elif pin == "A" and kind == "buffer":
                    stack.append((pins["X"][0], inverted))
                elif pin == "A" and kind == "inverter":
                    stack.append((pins["Y"][0], inverted ^ 1))
                elif lane_module is not None and cell == lane_module.name and pin == "scan_in":
                    found.append(("lane", (index, lane_in[position]), inverted))
        return found

    lengths = []
    members = []
    on_chain = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        target = f"scan_out[{chain}]"
        length = 0
        own = []
        lanes = []
        while True:
            found = next_element(net)
            if not found:
                fail(f"chain {chain} breaks after {length} flops: net {net} reaches no scan flop or scan-out port")
            if len(found) > 1:
                fail(f"chain {chain} forks after {length} flops: net {net} reaches {len(found)} chain pins")
            what, where, inverted = found[0]
            if inverted:
                fail(f"chain {chain} is inverted after {length} flops at net {net}")

            # A tile chain passes u_lane0 to u_lane3 first, then the top's segment
            lanes_due = lane_module is not None and len(lanes) < LANES
            if what == "port":
                if where != target:
                    fail(f"chain {chain} ends on {where} after {length} flops")
                if lanes_due:
                    fail(f"chain {chain} reaches {target} after {len(lanes)} lanes, short of u_lane{len(lanes)}")
                break
            if what == "flop":
                name = module.instances[where][1]
                if lanes_due:
                    fail(f"chain {chain} reaches the top's flop {name} after {len(lanes)} lanes, "
                         f"ahead of u_lane{len(lanes)}/scan_in[{chain}]")
                if where in on_chain:
                    fail(f"chain {chain} loops at {name}")
                on_chain.add(where)
                own.append(name)
                length += 1
                net = module.instances[where][2]["Q"][0]
            else:
                index, pin = where
                name = module.instances[index][1]
                if pin != f"scan_in[{chain}]":
                    fail(f"chain {chain} enters {name} at its {pin}")
                if own:
                    fail(f"chain {chain} enters {name} after {len(own)} of the top's flops, which must follow u_lane3")
                if name != f"u_lane{len(lanes)}":
                    fail(f"chain {chain} enters {name}/{pin} where u_lane{len(lanes)}/{pin} is due")
                lanes.append(name)
                length += lane_lengths[chain]
                pins = module.instances[index][2]["scan_out"]
                net = pins[lane_out.index(f"scan_out[{chain}]")]
        lengths.append(length)
        members.append((own, lanes))

    flops = [index for index, (cell, name, pins) in enumerate(module.instances) if "SCD" in pins]
    unchained = [module.instances[index][1] for index in flops
                 if index not in on_chain and not module.instances[index][1].startswith("spare_")]
    return lengths, members, unchained


def run(command, log):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode


def write_netlist(odb, netlist, work):
    if not pathlib.Path(odb).exists():
        fail(f"{odb} is missing; build it with make lane-place lane-abstract tile-place")
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    if run(["openroad", "-no_init", "-exit", str(script)], work / "write_netlist.log") != 0 or not netlist.exists():
        fail(f"OpenROAD could not write {netlist}, see {work / 'write_netlist.log'}")
    say(f"wrote {netlist} from {odb}")


# Make a bad copy of a netlist: one mid-chain flop's SCD or SCE pin tied low
def break_netlist(netlist, bad, pin, flop):
    text = netlist.read_text()
    pattern = re.compile(r"(\s\\?" + re.escape(flop) + r"\s*\((?:[^;]*?))\." + pin + r"\(([^()]*)\)", re.S)
    text, count = pattern.subn(lambda match: f"{match.group(1)}.{pin}(1'b0)", text, count=1)
    if count != 1:
        fail(f"cannot tie {flop}/{pin} in the bad copy")
    bad.write_text(text)
    say(f"bad copy {bad}: {flop}/{pin} tied low")


def simulate(level, lengths, netlists, work):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    missing = sim_kit.missing_models()
    if missing:
        fail(f"{missing[0]} is missing")
    try:
        sram = sim_kit.sram_copy(work)
    except RuntimeError as error:
        fail(str(error))

    # Give the flops a unit delay, since with none Icarus lets a flop behind a
    # deeper clock buffer take its neighbour's new value.
    bench = pathlib.Path("tests/scan_shift_tb.sv")
    image = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", str(image), "-s", "scan_shift_tb"]
    if level == "tile":
        command.append("-DTILE_LEVEL")
    command += [f"-Pscan_shift_tb.LENGTH{chain}={length}" for chain, length in enumerate(lengths)]
    command += [str(path) for path in sim_kit.cell_models()] + [str(sram)]
    command += [str(path) for path in netlists] + [str(bench)]
    say("compiling the bench with iverilog")
    if run(command, work / "compile.log") != 0:
        print((work / "compile.log").read_text()[-3000:])
        fail(f"iverilog failed, see {work / 'compile.log'}")

    say("shifting")
    started = time.time()
    process = subprocess.Popen(["vvp", "-n", str(image)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    passed = False
    with open(work / "simulate.log", "w") as log:
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan_shift_tb:"):
                print(line, end="", flush=True)
            if line.strip() == "scan_shift_tb: PASS":
                passed = True
    status = process.wait()
    say(f"simulation took {time.time() - started:.0f} s")
    return passed and status == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("lane", "tile"))
    parser.add_argument("--lane-odb", default="build/edt_lane/5_place.odb")
    parser.add_argument("--tile-odb", default="build/edt_tile/5_place.odb")
    parser.add_argument("--work", default=None)
    parser.add_argument("--tie", choices=("SCD", "SCE"), help="tie this pin of one mid-chain flop in a copy")
    options = parser.parse_args()

    started = time.time()
    if shutil.which("openroad") is None:
        fail("openroad is not installed")
    work = pathlib.Path(options.work or f"build/checks/scan_{options.level}")
    work.mkdir(parents=True, exist_ok=True)

    # Write and trace the lane
    lane_netlist = work / "edt_lane.v"
    write_netlist(options.lane_odb, lane_netlist, work)
    lane = parse_netlist(lane_netlist).get("edt_lane")
    if lane is None:
        fail(f"{lane_netlist} holds no module edt_lane")
    lane_lengths, lane_members, unchained = trace_chains(lane)
    for chain, length in enumerate(lane_lengths):
        say(f"lane chain {chain}: {length} flops")
    if unchained:
        fail(f"{len(unchained)} lane scan flops are on no chain, {unchained[0]} first")
    top, members = lane, lane_members
    netlists = [lane_netlist]
    lengths = lane_lengths

    # Write and trace the tile, with the lane's lengths in its lanes
    if options.level == "tile":
        tile_netlist = work / "edt_tile.v"
        write_netlist(options.tile_odb, tile_netlist, work)
        tile = parse_netlist(tile_netlist).get("edt_tile")
        if tile is None:
            fail(f"{tile_netlist} holds no module edt_tile")
        lengths, members, unchained = trace_chains(tile, lane_lengths, lane)
        for chain, length in enumerate(lengths):
            own, lanes = members[chain]
            say(f"tile chain {chain}: {length} flops, {len(lanes)} lanes ({' '.join(lanes)}) then {len(own)} in the top")
        if unchained:
            fail(f"{len(unchained)} tile scan flops are on no chain, {unchained[0]} first")
        top = tile
        netlists.append(tile_netlist)

    # Break one copy when asked, keeping the lengths of the good netlist
    if options.tie:
        own = members[0][0]
        flop = own[len(own) // 2]
        bad = netlists[-1].with_name(netlists[-1].stem + f"_{options.tie.lower()}_tied.v")
        break_netlist(netlists[-1], bad, options.tie, flop)
        netlists[-1] = bad
        retraced = parse_netlist(bad)[top.name]
        if options.level == "tile":
            trace_chains(retraced, lane_lengths, lane)
        else:
            trace_chains(retraced)

    passed = simulate(options.level, lengths, netlists, work)
    seconds = time.time() - started
    summary = " ".join(str(length) for length in lengths)
    if not passed:
        fail(f"{options.level} chains did not shift bit for bit, see {work / 'simulate.log'} ({seconds:.0f} s)")
    say(f"PASS {options.level} chains of {summary} flops shift bit for bit ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
