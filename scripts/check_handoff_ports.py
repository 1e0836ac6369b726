#!/usr/bin/env python3
"""Hand-off views held to one port list, and a four-tile netlist for timing the tile's views."""

import argparse
import pathlib
import re
import sys

failed = False


def verdict(level, item, passed, detail):
    global failed
    failed |= not passed
    print(f"handoff_check: ports {level} {item} {'PASS' if passed else 'FAIL'} {detail}")


def verilog_ports(path, module):
    """Port bits of the module, and its bus widths."""
    text = path.read_text()
    match = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"check_handoff_ports: no module {module} in {path}")
    bits, buses = {}, {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;",
                                                 match.group(2), re.M):
        if high:
            buses[name] = (int(high), int(low))
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                bits[f"{name}[{bit}]"] = direction
        else:
            bits[name] = direction
    if not bits:
        sys.exit(f"check_handoff_ports: module {module} in {path} declares no ports")
    return bits, buses


def lef_pins(path, macro):
    text = path.read_text()
    match = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.S | re.M)
    if not match:
        sys.exit(f"check_handoff_ports: no macro {macro} in {path}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        pins[name.replace("\\", "")] = ((direction.group(1) if direction else "").lower(),
                                        (use.group(1) if use else "SIGNAL").upper())
    return pins


def liberty_pins(path, cell):
    text = path.read_text()
    if not re.search(rf'^\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text, re.M):
        sys.exit(f"check_handoff_ports: no cell {cell} in {path}")
    pins = {}
    for name, body in re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{(.*?)^\s*\}', text, re.S | re.M):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[name] = direction.group(1) if direction else ""
    return pins


def compare(level, item, first, second, names):
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    verdict(level, item, not only_first and not only_second,
            f"{len(first)} and {len(second)} pins, only in {names[0]} {only_first[:4]}, only in {names[1]} {only_second[:4]}")


def write_chip(path, bits, buses):
    """Four tiles with the ring and the chains closed from each south edge to the next north edge."""
    shared = ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "test_mode"]
    chained = {"ring_in_valid": "ring_out_valid", "ring_in_data": "ring_out_data", "scan_in": "scan_out"}
    names = sorted({bit.split("[")[0] for bit in bits})

    def declare(kind, name, signal):
        width = f"[{buses[name][0]}:{buses[name][1]}] " if name in buses else ""
        return f"  {kind} {width}{signal};"

    ports, declarations, instances = [], [], []
    for name in shared:
        ports.append(name)
        declarations.append(declare("input", name, name))
    for tile in range(4):
        connections = []
        for name in names:
            if name in shared:
                signal = name
            elif name in chained and tile == 0:
                signal = f"{name}_0"
                ports.append(signal)
                declarations.append(declare("input", name, signal))
            elif name in chained:
                signal = f"{chained[name]}_{tile - 1}"
            elif name in chained.values():
                signal = f"{name}_{tile}"
                if tile == 3:
                    ports.append(signal)
                declarations.append(declare("output" if tile == 3 else "wire", name, signal))
            else:
                signal = f"{name}_{tile}"
                direction = bits[f"{name}[{buses[name][1]}]" if name in buses else name]
                ports.append(signal)
                declarations.append(declare(direction, name, signal))
            connections.append(f".{name}({signal})")
        instances.append(f"  edt_tile u_tile{tile} ({', '.join(connections)});")
    text = [f"module chip ({', '.join(ports)});"] + declarations + instances + ["endmodule", ""]
    path.write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off views to one port list")
    parser.add_argument("level")
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--power-netlist", type=pathlib.Path, required=True)
    parser.add_argument("--lef", type=pathlib.Path, required=True)
    parser.add_argument("--lib", type=pathlib.Path, action="append", default=[])
    parser.add_argument("--chip", type=pathlib.Path, help="write a four-tile netlist here")
    args = parser.parse_args()

    inputs = [args.netlist, args.power_netlist, args.lef] + args.lib
    missing = [str(path) for path in inputs if not path.is_file() or path.stat().st_size == 0]
    verdict(args.level, "files", not missing, f"missing {missing}" if missing else f"{len(inputs)} views present")
    if missing:
        sys.exit(1)

    bits, buses = verilog_ports(args.netlist, args.level)
    power_bits, _ = verilog_ports(args.power_netlist, args.level)
    pins = lef_pins(args.lef, args.level)
    signals = {name: direction for name, (direction, use) in pins.items() if use not in ("POWER", "GROUND")}
    supplies = sorted(set(pins) - set(signals))
    compare(args.level, "netlist_lef", bits, signals, ("netlist", "LEF"))
    compare(args.level, "power_netlist_lef", power_bits, pins, ("netlist with supplies", "LEF"))
    wrong = [name for name in bits if name in signals and bits[name] != signals[name]]
    verdict(args.level, "directions", not wrong, f"{len(wrong)} netlist ports differ from the LEF, first {wrong[:4]}")
    for lib in args.lib:
        liberty = liberty_pins(lib, args.level)
        compare(args.level, f"lib:{lib.name}", {name: 1 for name in liberty if name not in supplies}, bits, ("Liberty", "netlist"))
        wrong = [name for name in bits if name in liberty and liberty[name] != bits[name]]
        if wrong:
            verdict(args.level, f"lib_directions:{lib.name}", False, f"{len(wrong)} differ, first {wrong[:4]}")

    if args.chip:
        write_chip(args.chip, bits, buses)
        print(f"handoff_check: ports {args.level} wrote {args.chip}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
