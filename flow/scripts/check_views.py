"""usage: python3 check_views.py LEVEL VIEWS [--partition-lef LEF]

LEVEL is sic_carrier or crdsa_sic. VIEWS holds LEVEL.lef and LEVEL_slow.lib, LEVEL_typ.lib and LEVEL_fast.lib.
The top needs the partition's LEF that it was built on, from which its outline is derived."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CORNERS = ["slow", "typ", "fast"]
TOLERANCE = 0.001


class ViewError(Exception):
    pass


# LEF

LEF_STATEMENTS = {
    "library": [r"VERSION \S+ ;", r'BUSBITCHARS "\S+" ;', r'DIVIDERCHAR "\S+" ;', r"UNITS", r"DATABASE MICRONS \d+ ;",
                r"END UNITS", r"MACRO \S+", r"END LIBRARY"],
    "macro": [r"FOREIGN \S+ \S+ \S+ ;", r"CLASS \S+ ;", r"SIZE \S+ BY \S+ ;", r"ORIGIN \S+ \S+ ;", r"SYMMETRY [\w ]+ ;",
              r"PIN \S+", r"OBS", r"END \S+"],
    "pin": [r"DIRECTION \w+ ;", r"USE \w+ ;", r"SHAPE \w+ ;", r"PORT", r"END \S+"],
    "shapes": [r"LAYER \S+ ;", r"RECT \S+ \S+ \S+ \S+ ;", r"END"],
}


def read_lef(path):
    macros = {}
    state = "library"
    macro = pin = layer = None
    for number, raw in enumerate(open(path), 1):
        line = " ".join(raw.split())
        if not line or line.startswith("#"):
            continue
        if not any(re.fullmatch(pattern, line) for pattern in LEF_STATEMENTS["shapes" if state in ("port", "obs") else state]):
            raise ViewError(f"{path}:{number}: unparsed line in {state}: {line}")
        words = line.rstrip(" ;").split()
        if state == "library":
            if words[0] == "MACRO":
                macro = {"name": words[1], "size": None, "pins": {}, "obs": []}
                macros[words[1]] = macro
                state = "macro"
        elif state == "macro":
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise ViewError(f"{path}:{number}: origin {words[1]} {words[2]} is not 0 0")
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                state = "pin"
            elif words[0] == "OBS":
                state = "obs"
                layer = None
            elif words[0] == "END":
                if words[1] != macro["name"]:
                    raise ViewError(f"{path}:{number}: END {words[1]} inside macro {macro['name']}")
                state = "library"
        elif state == "pin":
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "PORT":
                state = "port"
                layer = None
            elif words[0] == "END":
                if words[1] != pin["name"]:
                    raise ViewError(f"{path}:{number}: END {words[1]} inside pin {pin['name']}")
                state = "macro"
        else:
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise ViewError(f"{path}:{number}: RECT before any LAYER")
                box = tuple(float(word) for word in words[1:])
                shape = (layer, (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])))
                (pin["shapes"] if state == "port" else macro["obs"]).append(shape)
            else:
                state = "pin" if state == "port" else "macro"
    if state != "library":
        raise ViewError(f"{path}: ends inside {state}")
    return macros


# Liberty

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(path):
    text = open(path).read()
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith(("/*", "//", "\\"))):
            yield token, line
        line += token.count("\n")
        position = match.end()


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    tokens = list(liberty_tokens(path))
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != value:
            where = tokens[index][1] if index < len(tokens) else "end"
            found = tokens[index][0] if index < len(tokens) else "end of file"
            raise ViewError(f"{path}:{where}: expected {value!r}, found {found!r}")
        index += 1

    def values():
        nonlocal index
        found = []
        while index < len(tokens) and tokens[index][0] != ")":
            if tokens[index][0] != ",":
                found.append(tokens[index][0].strip('"'))
            index += 1
        expect(")")
        return found

    def statement(parent):
        nonlocal index
        name, line = tokens[index]
        index += 1
        if index >= len(tokens):
            raise ViewError(f"{path}:{line}: file ends after {name!r}")
        if tokens[index][0] == ":":
            # a simple attribute has one value and ends at a semicolon or at the end of its line
            index += 1
            if index >= len(tokens) or tokens[index][1] != line or tokens[index][0] in ";{}()":
                raise ViewError(f"{path}:{line}: attribute {name} has no value")
            parent.attributes[name] = tokens[index][0].strip('"')
            index += 1
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
            elif index < len(tokens) and tokens[index][1] == line and tokens[index][0] != "}":
                raise ViewError(f"{path}:{line}: attribute {name} has more than one value")
        elif tokens[index][0] == "(":
            index += 1
            arguments = values()
            if index < len(tokens) and tokens[index][0] == "{":
                index += 1
                group = Group(name, arguments)
                while index < len(tokens) and tokens[index][0] != "}":
                    statement(group)
                expect("}")
                parent.groups.append(group)
            else:
                expect(";")
                parent.attributes[name] = arguments
        else:
            raise ViewError(f"{path}:{line}: unparsed statement at {name!r} {tokens[index][0]!r}")

    root = Group("file", [])
    while index < len(tokens):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1 or root.attributes:
        raise ViewError(f"{path}: expected one library group and nothing else")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", " ".join(text).strip()) if value]


def table_value(group, load):
    if "values" not in group.attributes:
        raise ViewError(f"a {group.kind} table has no values")
    axis = group.attributes.get("index_1")
    points = numbers(group.attributes["values"])
    if axis is None:
        if len(points) != 1:
            raise ViewError(f"a table without index_1 has {len(points)} values")
        return points[0]
    axis = numbers(axis)
    if len(axis) != len(points):
        raise ViewError(f"a table has {len(axis)} loads and {len(points)} values")
    if load <= axis[0]:
        low = 0
    elif load >= axis[-1]:
        low = len(axis) - 2
    else:
        low = max(index for index, value in enumerate(axis) if value <= load)
    high = low + 1
    return points[low] + (points[high] - points[low]) * (load - axis[low]) / (axis[high] - axis[low])


ARC_TABLES = {
    "setup_rising": ("rise_constraint", "fall_constraint"),
    "setup_falling": ("rise_constraint", "fall_constraint"),
    "hold_rising": ("rise_constraint", "fall_constraint"),
    "hold_falling": ("rise_constraint", "fall_constraint"),
    "rising_edge": ("cell_rise", "cell_fall"),
    "falling_edge": ("cell_rise", "cell_fall"),
    "min_clock_tree_path": ("cell_rise", "cell_fall"),
    "max_clock_tree_path": ("cell_rise", "cell_fall"),
}


def liberty_view(path, level, loads):
    library = read_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.arguments == [level]]
    if len(cells) != 1:
        raise ViewError(f"{path}: no cell {level}")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))
    view = {}
    for pin in pins:
        name = pin.arguments[0]
        load = next((value for pattern, value in loads if fnmatch.fnmatchcase(name, pattern)), 0.0)
        arcs = []
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind not in ARC_TABLES:
                raise ViewError(f"{path}: pin {name} has an arc of type {kind}, which this check does not judge")
            # a reset's arc may have one edge only
            tables = [timing.children(table) for table in ARC_TABLES[kind]]
            if any(len(found) > 1 for found in tables) or not any(tables):
                raise ViewError(f"{path}: pin {name}, arc {kind}: expected one {' or one '.join(ARC_TABLES[kind])}")
            values = [table_value(found[0], load) for found in tables if found]
            value = min(values) if kind == "min_clock_tree_path" else max(values)
            arcs.append({"clock": timing.attributes.get("related_pin", name), "type": kind, "value": value})
        if pin.attributes.get("direction") not in ("input", "output"):
            raise ViewError(f"{path}: pin {name} has direction {pin.attributes.get('direction')}")
        view[name] = {"direction": pin.attributes.get("direction"), "clock": pin.attributes.get("clock") == "true",
                      "arcs": arcs}
    return view


# constraints, as the level's SDC sets them in each sign-off mode

def read_modes(level):
    configuration = tomllib.load(open(os.path.join(ROOT, "signoff", f"{level}.toml"), "rb"))
    modes = {}
    for mode in configuration.get("mode", []):
        if len(mode["sdc"]) != 1:
            raise ViewError(f"mode {mode['name']} reads {len(mode['sdc'])} SDC files, and this check reads one")
        sdc = os.path.join(ROOT, mode["sdc"][0])
        run = subprocess.run(["tclsh", os.path.join(ROOT, "flow", "scripts", "sdc_budgets.tcl"), sdc],
                             env=dict(os.environ, SIGNOFF_MODE=mode["name"]), capture_output=True, text=True)
        lines = run.stdout.splitlines()
        if run.returncode or not lines or lines[-1] != "end":
            raise ViewError(f"{sdc} in mode {mode['name']}: {run.stderr.strip() or 'no output'}")
        modes[mode["name"]] = constraints(lines[:-1], sdc)
    if not modes:
        raise ViewError(f"signoff/{level}.toml names no mode")
    allowed = [name for entry in configuration.get("allow", []) if entry["what"] == "unread_input" for name in entry["names"]]
    crossings = configuration.get("crossing", [])
    return modes, allowed, crossings


def constraints(lines, sdc):
    found = {"clocks": {}, "uncertainty": {}, "delays": [], "case": [], "max_delay": [], "load": []}
    for line in lines:
        words = line.split()
        if words[0] == "clock" and len(words) == 4:
            found["clocks"][words[1]] = {"period": float(words[2]), "source": words[3]}
        elif words[0] == "uncertainty" and len(words) == 4:
            if words[1] == "setup":
                found["uncertainty"][words[3]] = float(words[2])
        elif words[0] in ("input", "output") and len(words) == 6:
            found["delays"].append({"direction": words[0], "port": words[1], "clock": words[2], "side": words[3],
                                    "value": float(words[4]), "add": words[5] == "add"})
        elif words[0] == "case" and len(words) == 3:
            found["case"].append(words[1])
        elif words[0] == "max_delay" and len(words) == 3:
            found["max_delay"].append((words[1], float(words[2])))
        elif words[0] == "load" and len(words) == 3:
            found["load"].append((words[1], float(words[2])))
        else:
            raise ViewError(f"{sdc}: unparsed line from sdc_budgets.tcl: {line}")
    return found


def port_budgets(port, direction, mode):
    # the last delay without -add_delay replaces the earlier ones of its clock and side, as in the timer
    delays = {}
    for delay in mode["delays"]:
        if delay["direction"] != direction or not fnmatch.fnmatchcase(port, delay["port"]):
            continue
        for side in (("min", "max") if delay["side"] == "both" else (delay["side"],)):
            key = (delay["clock"], side)
            delays[key] = delays.get(key, []) + [delay["value"]] if delay["add"] else [delay["value"]]
    return {clock: max(values) for (clock, side), values in delays.items() if side == "max"}


def uncertainty(mode, clock):
    for pattern, value in reversed(list(mode["uncertainty"].items())):
        if fnmatch.fnmatchcase(clock, pattern):
            return value
    return 0.0


# checks

class Check:
    def __init__(self):
        self.failures = 0

    def verdict(self, name, problems, figure=""):
        print(f"{'FAIL' if problems else 'PASS'} {name} {figure}".rstrip())
        for problem in problems[:30]:
            print(f"  {problem}")
        if len(problems) > 30:
            print(f"  and {len(problems) - 30} more")
        self.failures += bool(problems)


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def covered_area(boxes, region):
    clipped = [(max(box[0], region[0]), max(box[1], region[1]), min(box[2], region[2]), min(box[3], region[3]))
               for box in boxes if overlaps(box, region)]
    xs = sorted({x for box in clipped for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        top = None
        for low, high in spans:
            if top is None or low > top:
                area += (high - low) * (right - left)
                top = high
            elif high > top:
                area += (high - top) * (right - left)
                top = high
    return area


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def config_value(level, name):
    text = open(os.path.join(ROOT, "flow", level, "config.mk")).read()
    match = re.search(rf"^export {name} = (.+)$", text, re.M)
    if not match:
        raise ViewError(f"flow/{level}/config.mk sets no {name}")
    return match.group(1).strip()


def top_outline(partition_lef):
    channel = config_value("crdsa_sic", "PARTITION_CHANNEL")
    spine = config_value("crdsa_sic", "TOP_SPINE")
    found = {}
    for what in ("die", "core", "notch"):
        run = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "scripts", "top_outline.py"), what, partition_lef,
                              channel, spine], capture_output=True, text=True)
        if run.returncode:
            raise ViewError(f"top_outline.py {what}: {run.stderr.strip()}")
        found[what] = tuple(float(value) for value in run.stdout.split())
    return found


def check_outline(check, macro, die, blocked_region, covered_regions, layers):
    size = macro["size"]
    problems = []
    if size is None or abs(size[0] - die[2]) > TOLERANCE or abs(size[1] - die[3]) > TOLERANCE:
        problems.append(f"SIZE {size} against the die {die[2]:g} by {die[3]:g} um")
    overlap = [box for layer, box in macro["obs"] if layer == "OVERLAP"]
    if overlap:
        free = [box for box in overlap if blocked_region and overlaps(box, blocked_region)]
        problems += [f"OVERLAP shape {box} enters the notch" for box in free]
        outline = sum(area(region) for region in covered_regions)
        if abs(sum(covered_area(overlap, region) for region in covered_regions) - outline) > 1.0:
            problems.append("the OVERLAP shapes do not cover the outline")
    if blocked_region:
        for layer, box in macro["obs"]:
            if layer != "OVERLAP" and overlaps(box, blocked_region):
                problems.append(f"{layer} obstruction {box} covers the notch {blocked_region}")
        for pin in macro["pins"].values():
            for layer, box in pin["shapes"]:
                if overlaps(box, blocked_region):
                    problems.append(f"pin {pin['name']} on {layer} at {box} lies in the notch")
    shape = "an L" if blocked_region else "a rectangle"
    check.verdict("outline", problems, f"{shape} of {die[2]:g} by {die[3]:g} um"
                  + (f", notch from ({blocked_region[0]:g}, {blocked_region[1]:g})" if blocked_region else ""))

    problems = []
    for layer in layers:
        boxes = [box for name, box in macro["obs"] if name == layer]
        for region in covered_regions:
            missing = area(region) - covered_area(boxes, region)
            if missing > 1.0:
                problems.append(f"{layer}: {missing:.0f} um2 of {region} has no obstruction")
    extra = sorted({layer for layer, box in macro["obs"] if layer not in layers and layer != "OVERLAP"})
    problems += [f"obstruction on {layer}, which the level does not own" for layer in extra]
    check.verdict("obstructions", problems, f"on {', '.join(layers)}")


def edge_of(box, die, notch):
    if abs(box[0]) < TOLERANCE:
        return "west"
    if abs(box[2] - die[2]) < TOLERANCE:
        return "east"
    if abs(box[1]) < TOLERANCE:
        return "south"
    if abs(box[3] - die[3]) < TOLERANCE:
        return "north"
    if notch and abs(box[3] - notch[1]) < TOLERANCE and box[0] >= notch[0] - TOLERANCE:
        return "notch"
    return "inside"


def check_pins(check, macro, plan, die, notch):
    problems = []
    placed = 0
    for pin in sorted(macro["pins"].values(), key=lambda pin: pin["name"]):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = next((rule for rule in plan if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in rule["pins"])), None)
        if rule is None:
            problems.append(f"{pin['name']} is in no group of the pin plan")
            continue
        if len(pin["shapes"]) != 1:
            problems.append(f"{pin['name']} has {len(pin['shapes'])} shapes")
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, die, notch)
        if edge != rule["edge"]:
            problems.append(f"{pin['name']} lies on the {edge} edge, not the {rule['edge']} ({rule['name']})")
        if layer not in rule["layers"]:
            problems.append(f"{pin['name']} is on {layer}, not {' or '.join(rule['layers'])} ({rule['name']})")
        low, high = rule["span"]
        along = (box[1], box[3]) if edge in ("west", "east") else (box[0], box[2])
        if along[0] < low - TOLERANCE or along[1] > high + TOLERANCE:
            problems.append(f"{pin['name']} at {along[0]:.2f} to {along[1]:.2f} um lies outside {low:.2f} to {high:.2f} um"
                            f" ({rule['name']})")
        placed += 1
    check.verdict("pins", problems, f"{placed} signal pins in {len(plan)} groups")


def check_supply(check, macro, layer, taps):
    problems = []
    for rail in ("VDD", "VSS"):
        pin = macro["pins"].get(rail)
        if pin is None or pin["use"] not in ("POWER", "GROUND"):
            problems.append(f"no supply pin {rail}")
            continue
        problems += [f"{rail} has a shape on {name}, not {layer}" for name, box in pin["shapes"] if name != layer]
        for tap_layer, x, y in taps.get(rail, []):
            if not any(name == tap_layer and box[0] <= x <= box[2] and box[1] <= y <= box[3] for name, box in pin["shapes"]):
                problems.append(f"the {rail} tap on {tap_layer} at ({x:g}, {y:g}) is on no {rail} pin shape")
    count = sum(len(value) for value in taps.values())
    check.verdict("supply", problems, f"{layer} pins" + (f", {count} taps" if count else ""))


# mean register insertion from the clock pin {corner: ns}, from the level's clock report when one is given
MEANS = {}


def read_clock_report(path):
    means = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"register insertion from the clock pin at (\S+): ([\d.]+) ns", line)
            if found:
                means[found.group(1)] = float(found.group(2))
    missing = [corner for corner in CORNERS if corner not in means]
    if missing:
        raise ViewError(f"{path} gives no register insertion at {', '.join(missing)}")
    return means


def insertion(view, clock_pin, corner=None):
    if clock_pin == "clk" and corner in MEANS:
        return MEANS[corner], MEANS[corner]
    lows = [arc["value"] for arc in view.get(clock_pin, {}).get("arcs", []) if arc["type"] == "min_clock_tree_path"]
    highs = [arc["value"] for arc in view.get(clock_pin, {}).get("arcs", []) if arc["type"] == "max_clock_tree_path"]
    if not lows or not highs:
        raise ViewError(f"clock pin {clock_pin} gives no insertion delay, so no budget can be placed against it")
    return min(lows), max(highs)


def unread(name, allowed):
    return name in allowed or name.split("[")[0] in allowed


def listed_crossing(crossings, port, mode):
    for crossing in crossings:
        if crossing.get("modes") and mode not in crossing["modes"]:
            continue
        if any(fnmatch.fnmatchcase(port.split("[")[0], pattern) for pattern in crossing.get("to", [])):
            return crossing["reason"]
    return None


def check_arcs(check, level, lef_pins, views, modes, allowed, crossings):
    signal_ports = sorted(name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND"))
    problems = []
    first = views[CORNERS[0]]
    for corner, view in views.items():
        problems += [f"{corner}: {name} is in the LEF but not in the Liberty" for name in sorted(set(signal_ports) - set(view))]
        problems += [f"{corner}: {name} is in the Liberty but not in the LEF" for name in sorted(set(view) - set(lef_pins))]
        if sorted(view) != sorted(first):
            problems.append(f"{corner}: the pins differ from the {CORNERS[0]} view's")
    check.verdict("liberty pins", problems, f"{len(signal_ports)} signal ports at {', '.join(views)}")

    problems = []
    clocks = sorted(name for name in signal_ports if first.get(name, {}).get("clock"))
    count = 0
    for name in signal_ports:
        pin = first.get(name)
        if pin is None or pin["clock"]:
            continue
        if not pin["arcs"] and not unread(name, allowed):
            problems.append(f"{name} has no timing arc")
        elif pin["arcs"] and unread(name, allowed):
            problems.append(f"{name} is listed as an unread input but has timing arcs")
        count += unread(name, allowed)
    check.verdict("arcs", problems, f"clock pins {', '.join(clocks)} excepted, {count} unread inputs listed in signoff/{level}.toml")

    # Each budget counts from the mean clock arrival M at the level's registers, and every arc of the view counts
    # from the clock pin. The outside takes the budget B of the period T, and the level keeps the rest less the
    # setup uncertainty U:
    #   input setup arc      <= T - U - B - M
    #   clock-to-output arc  <= T - U - B + M
    # with T / 2 in place of T for an arc of the falling edge. A port bounded only by set_max_delay D from its pin
    # (a reset) needs setup arc + M <= D. The level's clock report gives M at each corner. Without it the view
    # gives M only as the least and greatest insertion delay of the clock pin, so an arc is met when it holds
    # at the worse end of that range, missed when it fails at both ends, and undecided in between. Undecided
    # arcs fail too, since the view alone cannot show them.
    judged = 0
    worst = {}
    problems = []
    notes = set()
    for mode_name, mode in modes.items():
        for name in signal_ports:
            if name in clocks or unread(name, allowed) or name not in first:
                continue
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in mode["case"]):
                continue
            direction = "input" if first[name]["direction"] == "input" else "output"
            bound = next((value for pattern, value in mode["max_delay"] if fnmatch.fnmatchcase(name, pattern)), None)
            for corner, view in views.items():
                arcs = view[name]["arcs"]
                if bound is not None:
                    for arc in arcs:
                        if arc["type"].startswith("setup"):
                            judged += 1
                            low, high = insertion(view, arc["clock"], corner)
                            judge(worst, problems, f"{name} {arc['clock']} reset", mode_name, corner, arc,
                                  bound - high, bound - low, f"bound {bound:g} less insertion {low:.3f} to {high:.3f}")
                    continue
                for clock, budget in port_budgets(name, direction, mode).items():
                    if clock not in mode["clocks"]:
                        problems.append(f"{mode_name}: {name} is budgeted against {clock}, which the mode does not define")
                        continue
                    clock_pin = mode["clocks"][clock]["source"]
                    period = mode["clocks"][clock]["period"]
                    margin = uncertainty(mode, clock)
                    kinds = ("setup_rising", "setup_falling") if direction == "input" else ("rising_edge", "falling_edge")
                    own = [arc for arc in arcs if arc["clock"] == clock_pin and arc["type"] in kinds]
                    if not own:
                        crossing = listed_crossing(crossings, name, mode_name)
                        if crossing:
                            notes.add(f"{name} in {mode_name} has no arc of {clock}, a listed crossing: {crossing}")
                        else:
                            problems.append(f"{mode_name} {corner}: {name} has a {budget:g} ns budget against {clock}"
                                            f" but no {kinds[0].split('_')[0]} arc of pin {clock_pin}")
                        continue
                    if direction == "input" and not any(arc["clock"] == clock_pin and arc["type"].startswith("hold")
                                                        for arc in arcs):
                        problems.append(f"{mode_name} {corner}: {name} has no hold arc of pin {clock_pin}")
                    low, high = insertion(view, clock_pin, corner)
                    for arc in own:
                        judged += 1
                        edge = period / 2 if "falling" in arc["type"] else period
                        room = edge - margin - budget
                        group = re.sub(r"\d+", "N", name.split("[")[0]) + f" {clock} {arc['type'].split('_')[0]}"
                        detail = f"{edge:g} - {margin:g} - {budget:g} {'-' if direction == 'input' else '+'} insertion {low:.3f} to {high:.3f}"
                        if direction == "input":
                            judge(worst, problems, group, mode_name, corner, arc, room - high, room - low, detail)
                        else:
                            judge(worst, problems, group, mode_name, corner, arc, room + low, room + high, detail)
    for note in sorted(notes):
        print(f"note: {note}")
    print(f"{'arcs':36} {'mode':8} {'corner':6} {'worst arc':>9} {'limit, worse and better end':>28} {'margins':>16}")
    for group, (mode_name, corner, value, strict, loose) in sorted(worst.items()):
        print(f"{group:36} {mode_name:8} {corner:6} {value:9.3f} {strict:19.3f} {loose:8.3f} {strict - value:7.3f} {loose - value:8.3f}")
    check.verdict("budgets", problems, f"{judged} arcs judged in modes {', '.join(modes)}")


def judge(worst, problems, group, mode_name, corner, arc, strict, loose, detail):
    # strict and loose are the limits at the worse and the better end of the clock pin's insertion range
    if group not in worst or strict - arc["value"] < worst[group][3] - worst[group][2]:
        worst[group] = (mode_name, corner, arc["value"], strict, loose)
    if arc["value"] > loose + TOLERANCE:
        problems.append(f"{mode_name} {corner}: {group} {arc['value']:.3f} ns misses {loose:.3f} to {strict:.3f} ns ({detail})")
    elif arc["value"] > strict + TOLERANCE:
        problems.append(f"{mode_name} {corner}: {group} {arc['value']:.3f} ns is undecided between {strict:.3f} and"
                        f" {loose:.3f} ns ({detail})")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("level", choices=["sic_carrier", "crdsa_sic"])
    parser.add_argument("views")
    parser.add_argument("--partition-lef")
    parser.add_argument("--clock-report")
    arguments = parser.parse_args()
    level = arguments.level
    check = Check()
    try:
        lef_path = os.path.join(arguments.views, f"{level}.lef")
        print(f"check_views.py: {level} from {arguments.views}")
        if arguments.clock_report:
            MEANS.update(read_clock_report(arguments.clock_report))
        macros = read_lef(lef_path)
        if list(macros) != [level]:
            raise ViewError(f"{lef_path}: macros {', '.join(macros) or 'none'}, expected {level} alone")
        macro = macros[level]
        modes, allowed, crossings = read_modes(level)

        # outline, pins, supply and obstructions
        if level == "crdsa_sic":
            if not arguments.partition_lef:
                raise ViewError("the top's outline needs --partition-lef")
            outline = top_outline(arguments.partition_lef)
            die, core, notch = outline["die"], outline["core"], outline["notch"]
            partition_width, partition_height = read_lef(arguments.partition_lef)["sic_carrier"]["size"]
            channel = float(config_value("crdsa_sic", "PARTITION_CHANNEL"))
            lower = (core[0], core[1], core[2], notch[1])
            upper = (core[0], notch[1], notch[0], core[3])
            check_outline(check, macro, die, notch, [lower, upper],
                          ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"])
            middle = core[1] + partition_height
            region = (core[0] + partition_width + channel, core[2] - partition_width - channel)
            plan = [
                {"name": "samples", "pins": ["smp*"], "edge": "west", "layers": ["Metal3", "Metal5"],
                 "span": (middle, middle + channel)},
                {"name": "bursts and cleaned slots", "pins": ["rgn_*", "cln_*"], "edge": "notch",
                 "layers": ["Metal2", "Metal4"], "span": (notch[0], notch[2])},
                {"name": "clock, reset, AHB-Lite, TAP and scan", "pins": ["*"], "edge": "south", "layers": ["Metal2"],
                 "span": region},
            ]
            check_pins(check, macro, plan, die, notch)
            power = tomllib.load(open(os.path.join(ROOT, "signoff", "crdsa_sic.toml"), "rb")).get("power", {})
            check_supply(check, macro, "TopMetal2", power.get("sources", {}))
        else:
            die = tuple(float(value) for value in config_value("sic_carrier", "DIE_AREA").split())
            core = tuple(float(value) for value in config_value("sic_carrier", "CORE_AREA").split())
            check_outline(check, macro, die, None, [core], ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"])
            plan = [{"name": "logic band", "pins": ["*"], "edge": "east", "layers": ["Metal3"], "span": (core[1], core[3])}]
            check_pins(check, macro, plan, die, None)
            check_supply(check, macro, "TopMetal1", {})

        # timing views
        loads = modes[next(iter(modes))]["load"]
        views = {}
        for corner in CORNERS:
            views[corner] = liberty_view(os.path.join(arguments.views, f"{level}_{corner}.lib"), level, loads)
        check_arcs(check, level, macro["pins"], views, modes, allowed, crossings)
    except (ViewError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {level}: {error}")
        return 1
    print(f"check_views.py: {level} {'FAIL' if check.failures else 'PASS'}, {check.failures} checks failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
