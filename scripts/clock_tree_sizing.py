#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CLOCK_PERIOD_NS = 8.333
REGISTERS = 11600
UTILIZATION = 0.55
CLOCK_LAYERS = ("Metal4", "Metal5")
PIN_VIAS = ("Via1", "Via2", "Via3", "Via4")
BUFFERS = [f"sg13g2_buf_{size}" for size in (1, 2, 4, 8, 16)]
INVERTERS = [f"sg13g2_inv_{size}" for size in (1, 2, 4, 8, 16)]
CLOCK_GATE = "sg13g2_slgcp_1"
SINK = ("sg13g2_sdfrbpq_1", "CLK")

# LIMITS
LIMIT_NS = 0.150
# Leaves aim below the 150 ps limit: routed detours and the sign-off's extraction add to the estimate.
LEAF_TARGET_NS = 0.110
TABLE_INPUT_NS = 0.100
FLOW_TARGETS_NS = (0.060, 0.100, 0.150)
TREE_INPUT_NS = 0.150
# A driver beside its only load, as the flow places gate copies and roots.
SINGLE_LOAD_WIRE_UM = 20.0
# 10-90% of a single pole; the Liberty's own 20-80% thresholds would give ln 4 = 1.39.
WIRE_SLEW_FACTOR = 2.2
GROUPS = (8, 32, 64, 128, 256)


class LibertyError(Exception):
    pass


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# LIBERTY READER
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.args[:1] == [name])]


def parse(text, where):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = [token.strip('"') if token.startswith('"') else token for token in TOKEN.findall(text)]
    root = Group("root", [])
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            name = tokens[index]
            if name == "}":
                stack.pop()
                index += 1
                continue
            if tokens[index + 1] == ":":
                stack[-1].attributes[name] = tokens[index + 2]
                index += 3
            elif tokens[index + 1] == "(":
                close = tokens.index(")", index + 2)
                args = [token for token in tokens[index + 2:close] if token != ","]
                index = close + 1
                if index < len(tokens) and tokens[index] == "{":
                    group = Group(name, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index += 1
                    continue
                stack[-1].complex.setdefault(name, []).append(args)
            else:
                raise LibertyError(f"{where}: cannot read Liberty near '{name} {tokens[index + 1]}'")
            if index < len(tokens) and tokens[index] == ";":
                index += 1
    except (IndexError, ValueError):
        raise LibertyError(f"{where}: Liberty ends in the middle of a statement")
    return root


def cell_text(text, name, path):
    match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), text)
    if not match:
        raise LibertyError(f"{path}: no cell {name}")
    depth = 0
    for position in range(match.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[match.start():position + 1]
    raise LibertyError(f"{path}: cell {name} is not closed")


class Table:
    def __init__(self, group, library, value_scale):
        template = library.templates.get(group.args[0] if group.args else "", {})
        try:
            axes = [[float(value) for value in (group.complex.get(key) or template[key])[0][0].split(",")]
                    for key in ("index_1", "index_2")]
            rows = [[float(value) * value_scale for value in row.split(",")] for row in group.complex["values"][0]]
        except (KeyError, IndexError, ValueError):
            raise LibertyError(f"{library.path}: cannot read the indices or values of a {group.kind} table")
        if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
            raise LibertyError(f"{library.path}: a {group.kind} table does not match its indices")
        if template.get("variable_1") == "total_output_net_capacitance":
            axes.reverse()
            rows = [list(column) for column in zip(*rows)]
        self.slews = [value * library.time_scale for value in axes[0]]
        self.loads = [value * library.cap_scale for value in axes[1]]
        self.rows = rows

    def __call__(self, slew, load):
        i, u = segment(self.slews, slew)
        j, v = segment(self.loads, load)
        rows = self.rows
        return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
                + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def segment(axis, value):
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


class Library:
    def __init__(self, path, cells):
        self.path = path
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise LibertyError(f"cannot read {path}: {error.strerror}")
        first_cell = re.search(r"\bcell\s*\(", text)
        header = parse(text[:first_cell.start() if first_cell else len(text)], path).find("library")
        if not header:
            raise LibertyError(f"{path}: no library group")
        self.library = header[0]
        attributes = self.library.attributes
        try:
            self.time_scale = {"1ns": 1.0, "1ps": 1e-3}[attributes["time_unit"]]
            unit = self.library.complex["capacitive_load_unit"][0]
            self.cap_scale = float(unit[0]) * {"pf": 1.0, "ff": 1e-3}[unit[1].lower()]
            self.voltage = float(attributes["nom_voltage"])
            # Energy tables come in capacitance units times volts squared, so pF here gives pJ.
            if attributes["voltage_unit"] != "1V":
                raise KeyError("voltage_unit")
            self.max_fanout = int(float(attributes["default_max_fanout"]))
        except (KeyError, IndexError, ValueError) as error:
            raise LibertyError(f"{path}: library attribute or unit {error} missing or unknown")
        self.templates = {}
        for kind in ("lu_table_template", "power_lut_template"):
            for group in self.library.find(kind):
                entry = dict(group.attributes)
                entry.update(group.complex)
                self.templates[group.args[0]] = entry
        self.cells = {name: parse(cell_text(text, name, path), path).groups[0] for name in cells}

    def pin(self, cell, pin):
        found = self.cells[cell].find("pin", pin)
        if not found:
            raise LibertyError(f"{self.path}: cell {cell} has no pin {pin}")
        return found[0]

    def number(self, cell, pin, key, scale=1.0):
        group = self.pin(cell, pin) if pin else self.cells[cell]
        if key not in group.attributes:
            raise LibertyError(f"{self.path}: {cell} {pin or ''} has no {key}")
        return float(group.attributes[key]) * scale

    def pin_cap(self, cell, pin):
        return max(self.number(cell, pin, key, self.cap_scale)
                   for key in ("capacitance", "rise_capacitance", "fall_capacitance"))

    def max_cap(self, cell, pin):
        return self.number(cell, pin, "max_capacitance", self.cap_scale)

    def table(self, cell, pin, related, owner, kind):
        scale = self.time_scale if owner == "timing" else self.cap_scale
        for group in self.pin(cell, pin).find(owner):
            if group.attributes.get("related_pin") == related and group.find(kind):
                return Table(group.find(kind)[0], self, scale)
        raise LibertyError(f"{self.path}: {cell} {related}->{pin} has no {kind} table")


# CELL ARCS
def arc_pins(cell):
    if cell == CLOCK_GATE:
        return "CLK", "GCLK"
    return ("A", "Y") if "_inv_" in cell else ("A", "X")


class Arc:
    def __init__(self, library, cell):
        self.cell = cell
        self.input, self.output = arc_pins(cell)
        self.input_cap = library.pin_cap(cell, self.input)
        self.max_cap = library.max_cap(cell, self.output)
        self.tables = {kind: library.table(cell, self.output, self.input, "timing", kind)
                       for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
        self.energy_tables = [library.table(cell, self.output, self.input, "internal_power", kind)
                              for kind in ("rise_power", "fall_power")]

    def delay(self, slew, load):
        return max(self.tables["cell_rise"](slew, load), self.tables["cell_fall"](slew, load))

    def transition(self, slew, load):
        return max(self.tables["rise_transition"](slew, load), self.tables["fall_transition"](slew, load))

    def cycle_energy(self, slew, load):
        return sum(table(slew, load) for table in self.energy_tables)

    def max_load(self, slew, target):
        if self.transition(slew, 0.0) > target:
            return 0.0
        low, high = 0.0, self.max_cap
        if self.transition(slew, high) <= target:
            return high
        for _ in range(50):
            middle = (low + high) / 2
            low, high = (middle, high) if self.transition(slew, middle) <= target else (low, middle)
        return low


# WIRE VALUES
def read_layer_rc(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    layers = {}
    for match in re.finditer(r"set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)"
                             r"(?:\s+-capacitance\s+(\S+))?", text):
        layers[match.group(2)] = (float(match.group(3)), float(match.group(4) or 0.0))
    missing = [name for name in CLOCK_LAYERS + PIN_VIAS if name not in layers]
    if missing:
        fail(f"{path} has no values for {', '.join(missing)}")
    return layers


class Wire:
    def __init__(self, layers, sink_area):
        self.r = sum(layers[name][0] for name in CLOCK_LAYERS) / len(CLOCK_LAYERS)
        self.c = sum(layers[name][1] for name in CLOCK_LAYERS) / len(CLOCK_LAYERS)
        self.via_r = sum(layers[name][0] for name in PIN_VIAS)
        self.sink_area = sink_area

    def natural_diameter(self, sinks):
        return 2.0 * math.sqrt(sinks * self.sink_area)

    # 0.7 sqrt(nA) for random points plus D to reach the driver: 2.0 D for 8 pins, above Cheng's 1.4 D.
    @staticmethod
    def steiner_length(loads, diameter):
        if loads == 1:
            return min(diameter, SINGLE_LOAD_WIRE_UM)
        return 0.7 * math.sqrt(loads * (diameter / 2.0) ** 2) + diameter


# The far pin's path is the cluster's whole half-perimeter, twice a central driver's reach to a
# corner, seeing every pin and half the wire (lumped pi), with a via stack at each end.
class Net:
    def __init__(self, arc, wire, slew, loads, pin_cap, diameter, length=None):
        self.max_cap = arc.max_cap
        self.length = wire.steiner_length(loads, diameter) if length is None else length
        path = min(diameter, self.length)
        self.wire_cap = wire.c * self.length
        self.load = self.wire_cap + loads * pin_cap
        self.delay = arc.delay(slew, self.load)
        self.drive_slew = arc.transition(slew, self.load)
        self.elmore = (wire.via_r * self.load + wire.r * path * (self.wire_cap / 2 + loads * pin_cap)
                       + wire.via_r * pin_cap)
        self.far_slew = math.hypot(self.drive_slew, WIRE_SLEW_FACTOR * self.elmore)
        self.arrival = self.delay + self.elmore

    def fits(self, target):
        return self.far_slew <= target and self.load <= self.max_cap


def smallest(arcs, wire, target, slew, loads, pin_cap, diameter):
    for arc in arcs:
        if Net(arc, wire, slew, loads, pin_cap, diameter).fits(target):
            return arc
    return None


def largest_count(arc, wire, limit, target, slew, pin_cap, diameter_of):
    count = 0
    while count < limit and Net(arc, wire, slew, count + 1, pin_cap, diameter_of(count + 1)).fits(target):
        count += 1
    return count


def chained_stage(arc, wire, loads, pin_cap, diameter):
    slew = TREE_INPUT_NS
    for _ in range(8):
        net = Net(arc, wire, slew, loads, pin_cap, diameter)
        slew = net.far_slew
    return net


# GROUP TREES
def plan(group_size, model, leaf=None, upper=None):
    typ, gate, sink_cap, wire, fanout = model["typ"], model["gate"], model["sink_cap"], model["wire"], model["fanout"]
    buffers = [typ[name] for name in BUFFERS]

    # levels from the leaf up
    levels = []
    count = math.ceil(group_size / fanout)
    pin_cap = sink_cap
    while True:
        loads = levels[-1]["count"] if levels else group_size
        per_net = math.ceil(loads / count)
        diameter = wire.natural_diameter(group_size / count)
        forced = leaf if not levels else upper
        target = LIMIT_NS if levels else LEAF_TARGET_NS
        arc = forced or smallest(buffers, wire, target, TREE_INPUT_NS, per_net, pin_cap, diameter) or buffers[-1]
        levels.append({"arc": arc, "count": count, "per_net": per_net, "pin_cap": pin_cap,
                       "diameter": diameter, "wire_cap": count * wire.c * wire.steiner_length(per_net, diameter)})
        root = Net(gate, wire, TREE_INPUT_NS, count, arc.input_cap, wire.natural_diameter(group_size))
        if count == 1 or (count <= fanout and root.fits(LIMIT_NS)):
            break
        pin_cap = arc.input_cap
        count = math.ceil(count / fanout)

    # edges from the gate down
    energy = 0.0
    slew = root.far_slew
    for level in reversed(levels):
        net = Net(level["arc"], wire, slew, level["per_net"], level["pin_cap"], level["diameter"])
        energy += level["count"] * level["arc"].cycle_energy(slew, net.load)
        slew = net.far_slew

    # switched capacitance
    pins = group_size * sink_cap + sum(level["count"] * level["arc"].input_cap for level in levels)
    wires = root.wire_cap + sum(level["wire_cap"] for level in levels)
    frequency = 1e3 / CLOCK_PERIOD_NS
    return {"levels": levels, "sinks": group_size * sink_cap, "pins": pins, "wires": wires,
            "switching": (pins + wires) * model["voltage"] ** 2 * frequency,
            "internal": energy * frequency,
            "gate": gate.cycle_energy(TREE_INPUT_NS, root.load) * frequency}


# REPORT
def short(name):
    return name.replace("sg13g2_", "")


def print_table(heading, columns, rows):
    cells = [columns] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(columns))]
    print(f"\n{heading}")
    for number, row in enumerate(cells):
        print("  ".join(value.rjust(width) for value, width in zip(row, widths)))
        if number == 0:
            print("  ".join("-" * width for width in widths))


def summary(heading, model, leaf=None, upper=None):
    rows = []
    for group_size in GROUPS:
        result = plan(group_size, model, leaf, upper)
        tree = " > ".join(f"{level['count']} {short(level['arc'].cell)}" for level in reversed(result["levels"]))
        total = result["switching"] + result["internal"] + result["gate"]
        rows.append([group_size, len(result["levels"]), tree, f"{result['sinks'] * 1e3:.0f}",
                     f"{(result['pins'] - result['sinks']) * 1e3:.0f}", f"{result['wires'] * 1e3:.0f}",
                     f"{result['switching']:.1f}", f"{result['internal']:.1f}", f"{result['gate']:.2f}",
                     f"{total:.1f}", f"{total / group_size:.3f}", f"{total / group_size * REGISTERS / 1e3:.2f}"])
    print_table(heading, ["G", "levels", "gate > ... > leaf", "C sinks fF", "C buf in fF", "C wire fF",
                          "P switch uW", "P int buf uW", "P int gate uW", "total uW", "uW/reg",
                          f"{REGISTERS} regs mW"], rows)


def main():
    parser = argparse.ArgumentParser(prog="clock_tree_sizing.py")
    parser.add_argument("--typ", help="typical Liberty (default: the platform's typ_1p20V_25C)")
    parser.add_argument("--slow", help="slow Liberty (default: the platform's slow_1p08V_125C)")
    parser.add_argument("--layer-rc", default=str(ROOT / "flow" / "layer_rc.tcl"))
    args = parser.parse_args()
    for corner, name in (("typ", "typ_1p20V_25C"), ("slow", "slow_1p08V_125C")):
        if getattr(args, corner) is None:
            if "FLOW_HOME" not in os.environ:
                fail(f"FLOW_HOME is not set, so the {corner} Liberty cannot be found (or give --{corner})")
            setattr(args, corner, os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib",
                                               f"sg13g2_stdcell_{name}.lib"))

    # LOAD
    layers = read_layer_rc(args.layer_rc)
    cells = BUFFERS + INVERTERS + [CLOCK_GATE, SINK[0]]
    try:
        libraries = {corner: Library(path, cells) for corner, path in (("typ", args.typ), ("slow", args.slow))}
        typ = {name: Arc(libraries["typ"], name) for name in BUFFERS + INVERTERS + [CLOCK_GATE]}
        slow = {name: Arc(libraries["slow"], name) for name in BUFFERS + INVERTERS + [CLOCK_GATE]}
        sink_cap = libraries["typ"].pin_cap(*SINK)
        sink_area = libraries["typ"].number(SINK[0], None, "area") / UTILIZATION
    except LibertyError as error:
        fail(str(error))
    wire = Wire(layers, sink_area)
    fanout = libraries["typ"].max_fanout
    model = {"typ": typ, "gate": typ[CLOCK_GATE], "sink_cap": sink_cap, "wire": wire, "fanout": fanout,
             "voltage": libraries["typ"].voltage}
    buffers = [typ[name] for name in BUFFERS]

    print(f"Liberty typical: {args.typ}")
    print(f"Liberty slow:    {args.slow}")
    print(f"Wire values:     {args.layer_rc}")
    for name in CLOCK_LAYERS:
        print(f"  {name}: {layers[name][0] * 1e3:.4f} ohm/um, {layers[name][1] * 1e3:.4f} fF/um")
    print(f"  clock wire (mean): {wire.r * 1e3:.4f} ohm/um, {wire.c * 1e3:.4f} fF/um; "
          f"pin via stack {'+'.join(PIN_VIAS)}: {wire.via_r * 1e3:.1f} ohm at each end")
    print(f"Sink {SINK[0]}/{SINK[1]}: {sink_cap * 1e3:.2f} fF; default_max_fanout {fanout}; "
          f"{libraries['typ'].voltage} V; clock {1e3 / CLOCK_PERIOD_NS:.0f} MHz")
    print(f"Wire slew: sqrt(driver^2 + ({WIRE_SLEW_FACTOR} x Elmore)^2); Elmore over a path of the "
          f"cluster's half-perimeter D to all pins and half the wire; Steiner L = 0.7 sqrt(n (D/2)^2) + D")

    # DRIVE
    rows = []
    for name in BUFFERS + INVERTERS:
        row = [short(name), f"{typ[name].input_cap * 1e3:.2f}", f"{typ[name].max_cap * 1e3:.0f}"]
        for arc in (typ[name], slow[name]):
            for target in (LIMIT_NS, 0.100):
                load = arc.max_load(TABLE_INPUT_NS, target)
                row += [f"{load * 1e3:.0f}", f"{arc.delay(TABLE_INPUT_NS, load) * 1e3:.0f}" if load else "-"]
        rows.append(row)
    print_table("1. Largest load (fF) for an output edge of at most 150 or 100 ps, input 100 ps, and the delay (ps)"
                " at that load",
                ["cell", "C in fF", "max cap fF", "typ 150", "delay", "typ 100", "delay", "slow 150", "delay",
                 "slow 100", "delay"], rows)

    # FLOW TABLE
    # The tree stage sizes leaves to 100 ps, the levels above them to 60 ps and data nets to
    # 150 ps; its table in flow/settings_layout.tcl must be the one printed here.
    settings = (ROOT / "flow" / "settings_layout.tcl").read_text()
    print("\n1a. The tree stage's table: largest load (fF) within 60, 100 and 150 ps at typical, input 100 ps")
    mismatches = 0
    for group, names in (("buffer_loads_ff", BUFFERS), ("inverter_loads_ff", INVERTERS)):
        block = re.search(r"set " + group + r" \{(.*?)\n\}", settings, re.S)
        if not block:
            fail(f"flow/settings_layout.tcl has no {group}")
        entries = dict(re.findall(r"(sg13g2_\w+) \{([\d ]+)\}", block[1]))
        for name in names:
            loads = [round(typ[name].max_load(TABLE_INPUT_NS, target) * 1e3) for target in FLOW_TARGETS_NS]
            stated = [int(value) for value in entries.get(name, "").split()]
            verdict = "matches" if stated == loads else f"MISMATCH (settings {stated or 'missing'})"
            mismatches += stated != loads
            print(f"  {name} {{{' '.join(str(load) for load in loads)}}}  {verdict}")
    if mismatches:
        fail(f"{mismatches} entries of flow/settings_layout.tcl differ from the derivation")

    # LEAVES
    leaf_diameter = wire.natural_diameter(fanout)
    print(f"\n{REGISTERS} registers of {sink_area * UTILIZATION:.1f} um2 at utilization {UTILIZATION}: "
          f"{sink_area:.1f} um2 a register, so {fanout} sinks cover D = {leaf_diameter:.1f} um")
    rows = []
    for loads in (4, 6, 8):
        for diameter in (30, 40, 60, 80, 100, round(leaf_diameter)):
            arc = smallest(buffers, wire, LEAF_TARGET_NS, TREE_INPUT_NS, loads, sink_cap, diameter)
            if arc is None:
                rows.append([loads, diameter] + ["none"] + ["-"] * 7)
                continue
            net = Net(arc, wire, TREE_INPUT_NS, loads, sink_cap, diameter)
            quick = Net(arc, wire, TABLE_INPUT_NS, loads, sink_cap, diameter)
            late = Net(slow[arc.cell], wire, TREE_INPUT_NS, loads, sink_cap, diameter)
            rows.append([loads, diameter, f"{net.length:.0f}", f"{net.load * 1e3:.1f}", short(arc.cell),
                         f"{net.drive_slew * 1e3:.0f}", f"{net.far_slew * 1e3:.0f}",
                         f"{quick.arrival * 1e3:.0f}", f"{net.arrival * 1e3:.0f}", f"{late.far_slew * 1e3:.0f}"])
    print_table(f"2. Leaf nets: smallest buffer with at most {LEAF_TARGET_NS * 1e3:.0f} ps at the far sink (typical,"
                f" input {TREE_INPUT_NS * 1e3:.0f} ps); delay to the far pin with input 100 and 150 ps",
                ["n", "D um", "wire um", "load fF", "buffer", "drv slew", "far slew", "delay in100", "delay in150",
                 "slow far slew"], rows)

    # UPPER LEVELS
    rows = []
    below = smallest(buffers, wire, LEAF_TARGET_NS, TREE_INPUT_NS, fanout, sink_cap, leaf_diameter)
    for level in (1, 2, 3, 4):
        loads, pin_cap = (fanout, sink_cap) if level == 1 else (fanout, below.input_cap)
        diameter = leaf_diameter * math.sqrt(fanout) ** (level - 1)
        target = LEAF_TARGET_NS if level == 1 else LIMIT_NS
        arc = below if level == 1 else smallest(buffers, wire, target, TREE_INPUT_NS, loads, pin_cap, diameter)
        over = arc is None
        arc = arc or buffers[-1]
        net = Net(arc, wire, TREE_INPUT_NS, loads, pin_cap, diameter)
        late = chained_stage(slow[arc.cell], wire, loads, pin_cap, diameter)
        rows.append([level, f"{diameter:.0f}", f"{net.length:.0f}", f"{net.load * 1e3:.1f}",
                     short(arc.cell) + (" (over)" if over else ""), f"{net.far_slew * 1e3:.0f}",
                     f"{net.arrival * 1e3:.0f}", f"{late.far_slew * 1e3:.0f}", f"{late.arrival * 1e3:.0f}"])
        below = arc
    print_table(f"3. Levels: level 1 drives {fanout} sinks, level k {fanout} buffers of level k-1"
                f" over D x sqrt({fanout}) a level;"
                f" typical input {TREE_INPUT_NS * 1e3:.0f} ps, slow input the stage's own slow edge",
                ["level", "D um", "wire um", "load fF", "buffer", "typ far slew", "typ delay", "slow far slew",
                 "slow delay"], rows)

    # CLOCK GATE
    gate = typ[CLOCK_GATE]
    lumped = gate.max_load(TREE_INPUT_NS, LIMIT_NS)
    rows = []
    for arc in buffers:
        alone = largest_count(gate, wire, 64, LIMIT_NS, TREE_INPUT_NS, arc.input_cap, lambda count: 0.0)
        low, high = 0.0, 5000.0
        for _ in range(40):
            middle = (low + high) / 2
            fits = Net(gate, wire, TREE_INPUT_NS, 1, arc.input_cap, middle, middle).fits(LIMIT_NS)
            low, high = (middle, high) if fits else (low, middle)
        spread = largest_count(gate, wire, 64, LIMIT_NS, TREE_INPUT_NS, arc.input_cap,
                               lambda count: wire.natural_diameter(count * fanout))
        net = Net(gate, wire, TREE_INPUT_NS, max(spread, 1), arc.input_cap,
                    wire.natural_diameter(max(spread, 1) * fanout))
        rows.append([short(arc.cell), f"{arc.input_cap * 1e3:.2f}", alone, f"{low:.0f}", spread,
                     f"{net.length:.0f}", f"{net.far_slew * 1e3:.0f}"])
    print_table(f"4. {CLOCK_GATE} GCLK (max_capacitance {gate.max_cap * 1e3:.0f} fF, {lumped * 1e3:.1f} fF lumped"
                f" within {LIMIT_NS * 1e3:.0f} ps at input {TREE_INPUT_NS * 1e3:.0f} ps):"
                f" buffers it drives within {LIMIT_NS * 1e3:.0f} ps",
                ["buffer", "C in fF", "count, no wire", "wire to one um", "count over their leaves", "wire um",
                 "far slew"], rows)

    # POWER
    print(f"\nPower at {1e3 / CLOCK_PERIOD_NS:.0f} MHz: switching C V^2 f (OpenSTA's 0.5 C V^2 at 2f edges a second);"
          f" internal (E_rise + E_fall) f per cell at its load and input edge (OpenSTA's mean energy x 2f)."
          f"\nBelow the gate copy only: without its CLK pin, the tree above it and the registers' own clock pin power")
    summary("5. Group of G registers under one gate copy: smallest buffers (leaf 110 ps, upper levels 150 ps)", model)
    summary("6a. Current practice: leaves and upper levels sg13g2_buf_16", model, typ["sg13g2_buf_16"],
            typ["sg13g2_buf_16"])
    summary("6b. Current practice: leaves sg13g2_buf_8, upper levels sg13g2_buf_16", model, typ["sg13g2_buf_8"],
            typ["sg13g2_buf_16"])


if __name__ == "__main__":
    main()
