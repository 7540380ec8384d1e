"""Registers that can take an asynchronous reset's assertion as data.

A register cleared by a reset changes at once when that reset asserts, whatever its clock. A register
that reads it through logic, is not cleared by a reset of the same origin, and either has a reset of its
own or another clock, may then capture a mix of old and new values. Each such reader must be the first
stage of a synchronizer named in the allowed file, with its source. Registers without a reset that read
their own domain's registers are data registers qualified by reset control, and are not reported.
"""

import json
import sys
from collections import defaultdict

SEQUENTIAL = {"$dff", "$adff", "$dffe", "$adffe", "$dlatch", "$adlatch", "$dffsr", "$dffsre", "$aldff",
              "$aldffe", "$sdff", "$sdffe", "$sdffce"}
CLEAR_PINS = ("ARST", "CLR", "SET", "ALOAD")
DATA_PINS = ("D", "EN", "SRST")
CLOCK_THROUGH = ("CLK", "A0", "A1")
TEST_CLOCKS = {"test_clk"}


def fail(message):
    print(f"RESET_DATA FAIL: {message}")
    return 1


def main(netlist_path, allowed_path):
    with open(netlist_path) as handle:
        netlist = json.load(handle)
    tops = [module for module in netlist["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        return fail(f"{len(tops)} top modules in {netlist_path}")
    top = tops[0]
    cells = top["cells"]

    # readable names, preferring visible ones
    names = {}
    ranked = sorted(top["netnames"].items(),
                    key=lambda item: (item[0] in top["ports"], not item[1].get("hide_name", 0), -item[0].count(".")))
    for name, net in ranked:
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit] = f"{name}[{index}]" if len(net["bits"]) > 1 else name
    ports = {bit for port in top["ports"].values() for bit in port["bits"] if isinstance(bit, int)}

    driver = {}
    registers = []
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions")
        if not directions:
            return fail(f"cell {cell_name} ({cell['type']}) has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (cell_name, port)
        if cell["type"] in SEQUENTIAL:
            registers.append(cell_name)

    def pins(cell_name, group):
        return [bit for port in group for bit in cells[cell_name]["connections"].get(port, [])
                if isinstance(bit, int)]

    # sources of a set of bits through logic: register outputs and ports
    def sources(start_bits):
        seen = set()
        found = set()
        stack = list(start_bits)
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in ports:
                found.add(("port", bit))
                continue
            if bit not in driver:
                continue
            cell_name, _ = driver[bit]
            cell = cells[cell_name]
            if cell["type"] in SEQUENTIAL:
                found.add(("register", cell_name))
                continue
            if not cell["type"].startswith("$"):
                continue
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    stack.extend(b for b in bits if isinstance(b, int))
        return found

    # the reset pins behind each register's clear, through reset synchronizers
    origin_memo = {}

    def origin(cell_name, depth=0):
        if cell_name in origin_memo:
            return origin_memo[cell_name]
        if depth > 16:
            raise RuntimeError(f"reset loop at {cell_name}")
        result = set()
        for kind, item in sources(pins(cell_name, CLEAR_PINS)):
            if kind == "port":
                result.add(names[item])
            else:
                result |= origin(item, depth + 1)
        origin_memo[cell_name] = frozenset(result)
        return origin_memo[cell_name]

    # clock ports behind each register's clock, through gates and muxes, the test clock left out
    def clock_roots(cell_name):
        seen = set()
        found = set()
        stack = pins(cell_name, ("CLK",))
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in ports:
                found.add(names[bit])
                continue
            if bit not in driver:
                continue
            cell = cells[driver[bit][0]]
            if cell["type"] in SEQUENTIAL:
                found.add(driver[bit][0])
                continue
            through = [port for port, direction in cell["port_directions"].items() if direction == "input"]
            if not cell["type"].startswith("$"):
                through = [port for port in through if port in CLOCK_THROUGH]
            for port in through:
                stack.extend(b for b in cell["connections"][port] if isinstance(b, int))
        return frozenset(found - TEST_CLOCKS)

    domain = {cell_name: clock_roots(cell_name) for cell_name in registers}

    allowed = {}
    with open(allowed_path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                reader, source = line.split()
                allowed[(reader, source)] = False

    def label(cell_name):
        for bit in cells[cell_name]["connections"].get("Q", []):
            if isinstance(bit, int) and bit in names:
                return names[bit]
        return cell_name

    failed = 0
    reset_pins = set()
    for cell_name in registers:
        reset_pins |= origin(cell_name)
    for cell_name in sorted(registers, key=label):
        own = origin(cell_name)
        for kind, item in sorted(sources(pins(cell_name, DATA_PINS))):
            if kind == "port":
                source, cleared, other_clock = names[item], {names[item]} & reset_pins, True
            else:
                source, cleared, other_clock = label(item), origin(item), domain[item] != domain[cell_name]
            if not cleared or cleared <= own or not (own or other_clock):
                continue
            key = (label(cell_name), source)
            if key in allowed:
                allowed[key] = True
                print(f"allowed  {key[0]} reads {source} (cleared by {', '.join(sorted(cleared))})")
            else:
                failed += 1
                print(f"FAIL     {key[0]} reads {source} (cleared by {', '.join(sorted(cleared))}) "
                      f"and is cleared by {', '.join(sorted(own)) or 'nothing'}")
    for key, used in sorted(allowed.items()):
        if not used:
            failed += 1
            print(f"FAIL     allowed entry matches nothing: {key[0]} {key[1]}")
    print(f"{len(registers)} registers, reset pins {', '.join(sorted(reset_pins))}, {failed} failures")
    print("RESET_DATA PASS" if failed == 0 else "RESET_DATA FAIL")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
