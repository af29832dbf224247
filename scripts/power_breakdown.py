# ==============================================================================
# power_breakdown.py                    Sign-off power by cell class and unit
# ==============================================================================

import argparse
import collections
import json
import os
import re
import sys

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "workload_ns", "workload_energy_nj")
TOLERANCE = 0.001

CLASSES = (
    ("clk_buffer", "clk tree buffers"),
    ("clk_delay", "clk tree delay cells"),
    ("gate", "Clock gates"),
    ("mclk", "mclk tree"),
    ("flop", "Flip-flops"),
    ("spare_flop", "Spare flip-flops"),
    ("macro", "SRAM macros"),
    ("repair", "Repair buffers"),
    ("hold", "Hold delay cells"),
    ("physical", "Fill, tie and antenna cells"),
    ("logic", "Logic"),
)

# The longest prefix wins, so a name under u_texture that matches no sub-unit
# stays with u_texture. A name that matches none is the top level's.
UNITS = (
    ("u_input", "u_input"),
    ("u_config", "u_config"),
    ("u_scheduler", "u_scheduler"),
    ("u_coord_file", "u_coord_file"),
    ("u_texture", "u_texture outside its sub-units"),
    ("u_texture.u_address_l0", "u_texture.u_address_l0"),
    ("u_texture.u_address_l1", "u_texture.u_address_l1"),
    ("u_texture.u_cache", "u_texture.u_cache"),
    ("u_texture.u_tags", "u_texture.u_tags"),
    ("u_texture.u_fill_engine", "u_texture.u_fill_engine"),
    ("u_texture.u_fill_channel.u_clk_half", "u_texture.u_fill_channel.u_clk_half"),
    ("u_texture.u_fill_channel.u_mclk_half", "u_texture.u_fill_channel.u_mclk_half"),
    ("u_texture.u_filter_l0", "u_texture.u_filter_l0"),
    ("u_texture.u_filter_l1", "u_texture.u_filter_l1"),
    ("u_texture.u_offsets", "u_texture.u_offsets"),
    ("u_texture.u_texel_bank_", "u_texture.u_texel_bank_*"),
    ("u_color_file", "u_color_file"),
    ("u_combiner", "u_combiner"),
    ("u_output", "u_output"),
    ("top", "Top level and ports"),
    ("spare", "Spare cells"),
    ("clk_tree", "clk tree"),
    ("mclk_tree", "mclk tree"),
    ("physical", "Fill cells, not in the netlist"),
)
UNIT_ORDER = {key: index for index, (key, _) in enumerate(UNITS)}

MACRO_GROUPS = (
    ("Texel banks", "u_texture.u_texel_bank_"),
    ("Colour file, copy A", "u_color_file.u_color_a"),
    ("Colour file, copy B", "u_color_file.u_color_b"),
    ("Coordinate file", "u_coord_file."),
)

CLK_TREE = re.compile(r"^(clkbuf_(port|root|quadrant|region|local|unit|leaf|sram|sram_unit)(_|$)|clkload)")
CLK_DELAY = re.compile(r"^(eco_clock_delay|clkdly)")
MCLK_TREE = re.compile(r"^clkbuf_.*mclk")
REPAIR = re.compile(r"^(place|gain|wire|rebuffer|load_slew|max_cap|input|output|fanout|split|scan_(in|out)_\d+_buffer)")
MACRO_PREFIX = "RM_IHPSG13_"
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|tap|tiehi|tielo|antenna)")


class Failure(Exception):
    pass


# ==============================================================================
# Readers
# ==============================================================================

def read_figures(path):
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"cannot read the figures of {path}: {error}")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} lacks {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


def read_instances(path):
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise Failure(f"{path}:1: unexpected header {header!r}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12):
                raise Failure(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in instances:
                raise Failure(f"{path}:{number}: {fields[0]} listed twice")
            instances[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not instances:
        raise Failure(f"{path} lists no instance")
    return instances


# Lines of the annotation that apply the table to the design
ACTIVITY_CODE = {
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
}


def read_activity(path):
    activity = {}
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            match = entry.match(line)
            if match:
                name = match.group(1).replace("\\[", "[").replace("\\]", "]")
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed line {line!r}")
            elif line and line not in ACTIVITY_CODE:
                raise Failure(f"{path}:{number}: unparsed line {line!r}")
    if "clk" not in activity:
        raise Failure(f"{path} has no activity for the clk port")
    return activity


def liberty_files(power_script):
    try:
        text = open(power_script).read()
    except OSError as error:
        raise Failure(f"cannot read {power_script}: {error}")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        raise Failure(f"{power_script} names no Liberty files")
    return re.findall(r'"([^"]+)"', match.group(1))


class Cell:
    def __init__(self):
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.sequential = False
        self.gating = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def is_repeater(self):
        inputs, outputs = self.inputs(), self.outputs()
        return (not self.sequential and len(inputs) == 1 and len(outputs) == 1
                and re.sub(r"[!()\s]", "", self.functions.get(outputs[0], "")) == inputs[0])


def read_liberty(paths):
    cells = {}
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')
    for path in paths:
        try:
            text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        except OSError as error:
            raise Failure(f"cannot read {path}: {error}")
        stack = []
        for match in token.finditer(text):
            group, argument, close, attribute, value = match.groups()
            if group:
                stack.append((group, argument.strip().strip('"')))
                if group == "cell":
                    cell = cells.setdefault(argument.strip().strip('"'), Cell())
                elif group in ("ff", "latch", "statetable") and len(stack) == 3:
                    cell.sequential = True
                continue
            if close:
                if not stack:
                    raise Failure(f"{path}: unbalanced braces")
                stack.pop()
                continue
            value = value.strip().strip('"')
            if len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                cell.gating = cell.sequential = True
            if len(stack) < 3 or stack[1][0] != "cell" or stack[-1][0] not in ("pin", "bus"):
                continue
            pin = re.sub(r"\[.*\]$", "", stack[-1][1])
            if attribute == "direction":
                cell.directions[pin] = value
            elif attribute == "function":
                cell.functions[pin] = value
            elif attribute == "clock" and value == "true":
                cell.clock_pins.add(pin)
    if not cells:
        raise Failure("no cell in the Liberty files")
    return cells


def read_netlist(path):
    """Instances as {name: (cell, {pin: [nets]})} and the module's ports."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    token = re.compile(r"\s*(?:\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
                       r"|(\[\d+:\d+\])|([(){},;.]))")
    tokens = []
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise Failure(f"{path}:{line}: unparsed text {text[position:position + 40].strip()!r}")
            break
        position = match.end()
        escaped, name, constant, width, mark = match.groups()
        tokens.append(("name", escaped or name) if (escaped or name) else ("const", constant)
                      if constant else ("width", width) if width else ("mark", mark))

    def fail(index, text):
        raise Failure(f"{path}: {text} near token {index} {tokens[index] if index < len(tokens) else 'end'}")

    instances, ports = {}, {"input": set(), "output": set()}
    index = 0
    if tokens[:1] != [("name", "module")]:
        fail(0, "no module")
    while tokens[index] != ("mark", ";"):
        index += 1
    index += 1
    while index < len(tokens):
        kind, word = tokens[index]
        if word == "endmodule":
            return instances, ports
        if word in ("input", "output", "inout", "wire"):
            index += 1
            bits = None
            if tokens[index][0] == "width":
                high, low = (int(side) for side in tokens[index][1][1:-1].split(":"))
                bits = range(min(high, low), max(high, low) + 1)
                index += 1
            while True:
                if tokens[index][0] != "name":
                    fail(index, f"bad {word} declaration")
                if word in ports:
                    base = tokens[index][1]
                    ports[word].update([f"{base}[{bit}]" for bit in bits] if bits else [base])
                index += 1
                if tokens[index] == ("mark", ";"):
                    break
                if tokens[index] != ("mark", ","):
                    fail(index, f"bad {word} declaration")
                index += 1
            index += 1
            continue
        if kind != "name" or tokens[index + 1][0] != "name" or tokens[index + 2] != ("mark", "("):
            fail(index, "unparsed statement")
        cell, instance = word, tokens[index + 1][1]
        index += 3
        pins = {}
        while tokens[index] != ("mark", ")"):
            if tokens[index] == ("mark", ","):
                index += 1
            if tokens[index] != ("mark", ".") or tokens[index + 1][0] != "name" or tokens[index + 2] != ("mark", "("):
                fail(index, f"bad connection of {instance}")
            pin = tokens[index + 1][1]
            index += 3
            nets = []
            concatenated = tokens[index] == ("mark", "{")
            if concatenated:
                index += 1
            while tokens[index] not in (("mark", ")"), ("mark", "}")):
                if tokens[index][0] in ("name", "const"):
                    nets.append(tokens[index][1] if tokens[index][0] == "name" else None)
                elif tokens[index] != ("mark", ","):
                    fail(index, f"bad net on {instance}/{pin}")
                index += 1
            if concatenated:
                index += 1
            if tokens[index] != ("mark", ")"):
                fail(index, f"bad connection of {instance}/{pin}")
            index += 1
            pins[pin] = nets
        if tokens[index + 1] != ("mark", ";"):
            fail(index, f"no semicolon after {instance}")
        index += 2
        if instance in instances:
            fail(index, f"{instance} instantiated twice")
        instances[instance] = (cell, pins)
    fail(index, "no endmodule")


# ==============================================================================
# Connectivity
# ==============================================================================

class Design:
    def __init__(self, instances, ports, cells):
        self.instances = instances
        self.ports = ports
        self.cells = cells
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            if cell not in cells:
                raise Failure(f"no Liberty view of {cell} ({name})")
            directions = cells[cell].directions
            for pin, nets in pins.items():
                if pin not in directions:
                    raise Failure(f"{cell} has no pin {pin} ({name})")
                for net in nets:
                    if net is None:
                        continue
                    if directions[pin] == "output":
                        self.drivers[net].append((name, pin))
                    else:
                        self.loads[net].append((name, pin))

    def cell(self, instance):
        return self.cells[self.instances[instance][0]]

    def is_macro(self, instance):
        return self.instances[instance][0].startswith(MACRO_PREFIX)

    def source(self, net):
        """The net behind a chain of buffers and inverters, and whether it is inverted."""
        inverted = False
        seen = set()
        while len(self.drivers[net]) == 1 and net not in seen:
            seen.add(net)
            instance, pin = self.drivers[net][0]
            cell = self.cell(instance)
            if not cell.is_repeater():
                break
            inverted ^= cell.functions[pin].strip().startswith("!")
            net = self.instances[instance][1][cell.inputs()[0]][0]
        return net, inverted

    def nets(self, instance, output):
        cell, pins = self.instances[instance]
        directions = self.cells[cell].directions
        return [net for pin, nets in pins.items() if (directions[pin] == "output") == output
                for net in nets if net is not None]


# ==============================================================================
# Classes and units
# ==============================================================================

def cell_class(name, cell, library):
    view = library.get(cell)
    if MCLK_TREE.match(name):
        return "mclk"
    if CLK_TREE.match(name):
        return "clk_buffer"
    if CLK_DELAY.match(name):
        return "clk_delay"
    if view and view.gating:
        return "gate"
    if view and view.sequential:
        return "spare_flop" if name.startswith("spare_") else "flop"
    if cell.startswith(MACRO_PREFIX):
        return "macro"
    if name.startswith("hold"):
        return "hold"
    if PHYSICAL.match(cell):
        return "physical"
    if REPAIR.match(name) or (cell.startswith("sg13g2_buf_") and "." not in name):
        return "repair"
    return "logic"


def named_unit(name):
    """Unit of a cell by its own name, or None for a cell named by the tools."""
    if name.startswith("spare_"):
        return "spare"
    if MCLK_TREE.match(name):
        return "mclk_tree"
    if CLK_TREE.match(name) or CLK_DELAY.match(name):
        return "clk_tree"
    if "." not in name:
        return None
    matches = [key for key, _ in UNITS if name.startswith(key if key.endswith("_") else key + ".")]
    return max(matches, key=len) if matches else "top"


def choose(units):
    counts = collections.Counter(units)
    return min(counts, key=lambda unit: (-counts[unit], UNIT_ORDER[unit]))


def anchor_unit(design, instance):
    """Unit of a flop, gate, macro or named cell, which ends a search through logic."""
    unit = named_unit(instance)
    if unit in ("clk_tree", "mclk_tree"):
        return None
    if unit is None and (design.cell(instance).sequential or design.is_macro(instance)):
        return "top"
    return unit


def clock_cell(name):
    return bool(CLK_TREE.match(name) or CLK_DELAY.match(name) or MCLK_TREE.match(name))


def search(design, instance, forward):
    seen = {instance}
    frontier = [instance]
    ports = design.ports["output" if forward else "input"]
    while frontier:
        found, following = [], []
        for current in frontier:
            for net in design.nets(current, output=forward):
                if net in ports:
                    found.append("top")
                for other, _ in (design.loads if forward else design.drivers)[net]:
                    if other in seen:
                        continue
                    seen.add(other)
                    unit = anchor_unit(design, other)
                    if unit is not None:
                        found.append(unit)
                    elif not clock_cell(other):
                        following.append(other)
        if found:
            return choose(found)
        frontier = following
    return None


def attribute_units(instances, design):
    units, rules = {}, {}
    for name in instances:
        unit = named_unit(name)
        if unit is not None:
            units[name], rules[name] = unit, "name"
        elif name not in design.instances:
            units[name], rules[name] = "physical", "physical"
    for name in instances:
        if name in units:
            continue
        unit = search(design, name, True)
        rule = "forward"
        if unit is None:
            unit, rule = search(design, name, False), "backward"
        if unit is None:
            unit, rule = "top", "default"
        units[name], rules[name] = unit, rule
    return units, rules


# ==============================================================================
# Clock gates and macros
# ==============================================================================

def clock_sinks(design, net):
    """Clock pins of flops and macros below a net, and the gates passed on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, passed = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads[net]:
            cell = design.cell(instance)
            if cell.gating and pin in cell.clock_pins:
                for output in design.nets(instance, output=True):
                    pending.append((output, passed + 1))
            elif cell.sequential or design.is_macro(instance):
                if pin in cell.clock_pins:
                    found.append((instance, passed))
            elif cell.is_repeater():
                for output in design.nets(instance, output=True):
                    pending.append((output, passed))
    return found


def gate_group(name):
    name = re.sub(r"\.u_cell(_part\d+)?$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def probability(activity, pin):
    if pin not in activity:
        raise Failure(f"no activity for {pin}")
    return activity[pin][1]


def joint(duties):
    """Range of the probability that every signal holds, from duties alone."""
    low = max(0.0, sum(duties) - (len(duties) - 1))
    return low, min(duties)


def port_accesses(design, activity, macro, port):
    _, pins = design.instances[macro]
    net = {pin: design.source(pins[f"{port}_{pin}"][0]) for pin in ("MEN", "REN", "WEN")}
    duty = {pin: probability(activity, f"{macro}.{port}_{pin}") for pin in ("MEN", "REN", "WEN")}

    # Pins on one net are one signal, and a constant pin drops out
    def terms(wanted):
        signals = {}
        for pin, high in wanted:
            key, inverted = net[pin]
            level = high != inverted
            value = duty[pin] if high else 1.0 - duty[pin]
            if value in (0.0, 1.0) and activity[f"{macro}.{port}_{pin}"][0] == 0.0:
                if value == 0.0:
                    return [0.0]
                continue
            signals[(key, level)] = value
            if (key, not level) in signals:
                return [0.0]
        return list(signals.values()) or [1.0]

    reads = joint(terms((("MEN", True), ("REN", True), ("WEN", False))))
    writes = joint(terms((("MEN", True), ("WEN", True))))
    return reads, writes


# ==============================================================================
# Tables
# ==============================================================================

NUMBER = re.compile(r"^[-+]?\d[\d.]*( to [-+]?\d[\d.]*)?( %)?$")


def table(headings, rows, total=None):
    lines = [headings] + rows + ([total] if total else [])
    widths = [max(len(str(line[column])) for line in lines) for column in range(len(headings))]
    numeric = [column > 0 and all(NUMBER.match(str(row[column])) for row in rows if str(row[column]))
               for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def format_row(row):
        cells = [str(value).rjust(width) if right else str(value).ljust(width)
                 for value, width, right in zip(row, widths, numeric)]
        return "  ".join(cells).rstrip()

    output = [rule, format_row(headings), rule] + [format_row(row) for row in rows]
    if total:
        output += [rule.replace("=", "-"), format_row(total)]
    return "\n".join(output + [rule, ""])


def mw(value):
    return f"{value * 1e3 + 0.0:.3f}".replace("-0.000", "0.000")


def span(low, high, digits=3):
    if abs(high - low) < 0.5 * 10 ** -digits:
        return f"{low:.{digits}f}"
    return f"{low:.{digits}f} to {high:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by cell class and unit")
    parser.add_argument("signoff_dir")
    parser.add_argument("--netlist")
    arguments = parser.parse_args()
    root = arguments.signoff_dir
    netlist = arguments.netlist or os.path.join(root, "layout", "final.v")
    for path in ("report.json", "power/instances.tsv", "power/power.tcl", "activity/activity.tcl"):
        if not os.path.isfile(os.path.join(root, path)):
            raise Failure(f"no {path} in {root}")

    figures = read_figures(os.path.join(root, "report.json"))
    instances = read_instances(os.path.join(root, "power", "instances.tsv"))
    activity = read_activity(os.path.join(root, "activity", "activity.tcl"))
    library = read_liberty(liberty_files(os.path.join(root, "power", "power.tcl")))
    design = Design(*read_netlist(netlist), library)

    # Netlist and power table list the same cells
    missing = [name for name in design.instances if name not in instances]
    if missing:
        raise Failure(f"{len(missing)} netlist instances have no power, first {missing[0]}")
    for name, (cell, *_) in instances.items():
        if name in design.instances and design.instances[name][0] != cell:
            raise Failure(f"{name} is {cell} in the power table, {design.instances[name][0]} in the netlist")
        if name not in design.instances and not PHYSICAL.match(cell):
            raise Failure(f"{name} of the power table is not in the netlist")
    failures = []

    # ==========================================================================
    # Sign-off figures
    # ==========================================================================

    total = sum(entry[4] for entry in instances.values())
    power = figures["power_mw"] * 1e-3
    difference = (total - power) / power
    print(f"Sign-off figures of {os.path.basename(os.path.normpath(root))}, typical corner.\n")
    rows = [[name, f"{figures[name]:.4f}"] for name in FIGURES]
    rows.append(["Sum over instances.tsv, mW", f"{total * 1e3:.4f}"])
    rows.append(["Difference to power_mw", f"{difference * 100:+.4f} %".replace("-0.0000", "0.0000")])
    print(table(["Figure", "Value"], rows))
    if abs(difference) > TOLERANCE:
        failures.append(f"instance total {total * 1e3:.4f} mW differs from power_mw by {difference * 100:+.3f} %")

    # ==========================================================================
    # Classes
    # ==========================================================================

    classes = {name: cell_class(name, entry[0], library) for name, entry in instances.items()}
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (_, *parts) in instances.items():
        entry = sums[classes[name]]
        entry[0] += 1
        for index, value in enumerate(parts):
            entry[index + 1] += value
    print("Power by class of cell, in mW.\n")
    rows = []
    for key, label in CLASSES:
        count, internal, switching, leakage, power_class = sums[key]
        rows.append([label, count, mw(internal), mw(switching), mw(leakage), mw(power_class),
                     f"{power_class / total * 100:.1f}"])
    class_total = sum(entry[4] for entry in sums.values())
    print(table(["Class", "Cells", "Internal", "Switching", "Leakage", "Total", "%"], rows,
                ["Total", sum(entry[0] for entry in sums.values()), mw(sum(e[1] for e in sums.values())),
                 mw(sum(e[2] for e in sums.values())), mw(sum(e[3] for e in sums.values())),
                 mw(class_total), "100.0"]))

    print("Sign-off's power groups against the classes, in mW.\n")
    signoff_groups = (("clock_power_mw", ("clk_buffer", "clk_delay", "gate", "mclk")),
                      ("sequential_power_mw", ("flop", "spare_flop")),
                      ("macro_power_mw", ("macro",)),
                      ("combinational_power_mw", ("repair", "hold", "physical", "logic")))
    rows = []
    for figure, members in signoff_groups:
        value = sum(sums[key][4] for key in members) * 1e3
        rows.append([figure, f"{figures[figure]:.3f}", f"{value:.3f}",
                     " + ".join(label for key, label in CLASSES if key in members)])
    print(table(["Figure", "Sign-off", "Classes", "Classes summed"], rows))

    families = collections.defaultdict(lambda: [0, 0.0])
    for name, entry in instances.items():
        if classes[name] == "repair":
            family = re.sub(r"_?\d+(_buffer)?$", "", re.sub(r"^(scan_(in|out))_\d+_buffer$", r"\1_buffer", name))
            families[family][0] += 1
            families[family][1] += entry[4]
    print("Repair buffers by family, in mW.\n")
    rows = [[family, count, mw(value)] for family, (count, value) in
            sorted(families.items(), key=lambda item: -item[1][1])]
    print(table(["Family", "Cells", "Total"], rows))

    # ==========================================================================
    # Units
    # ==========================================================================

    units, rules = attribute_units(instances, design)
    columns = {"flop": "flop", "spare_flop": "flop", "macro": "macro", "gate": "gate"}
    unit_sums = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_counts = collections.Counter()
    for name, entry in instances.items():
        unit_sums[units[name]][columns.get(classes[name], "other")] += entry[4]
        unit_counts[units[name]] += 1
    print("Power by unit, in mW. A cell with a hierarchical name (flop, clock gate, macro, kept tie) is\n"
          "in the unit of its name, a clock-tree cell in its tree and a spare cell with the spares. Every\n"
          "other cell is in the unit of the first hierarchical cell or output port reached forward from\n"
          "its outputs through logic and buffers, breadth first. Where the first level to reach any holds\n"
          "several units, the most common is taken, and a tie goes to the unit higher in this table. A cell\n"
          "that reaches none is placed by the same search backward from its inputs, which ends on flops,\n"
          "macros, ties and input ports, and failing that at the top level.\n")
    rows = []
    for key, label in UNITS:
        values = unit_sums[key]
        unit_power = sum(values.values())
        rows.append([label, unit_counts[key], mw(values["flop"]), mw(values["gate"]), mw(values["macro"]),
                     mw(values["other"]), mw(unit_power), f"{unit_power / total * 100:.1f}"])
    unit_total = sum(sum(values.values()) for values in unit_sums.values())
    print(table(["Unit", "Cells", "Flops", "Gates", "Macros", "Other", "Total", "%"], rows,
                ["Total", sum(unit_counts.values()), "", "", "", "", mw(unit_total), "100.0"]))
    texture = sum(sum(values.values()) for key, values in unit_sums.items() if key.startswith("u_texture"))
    print(f"u_texture with its sub-units: {mw(texture)} mW.\n")

    by_rule = collections.defaultdict(lambda: [0, 0.0])
    for name, rule in rules.items():
        by_rule[rule][0] += 1
        by_rule[rule][1] += instances[name][4]
    print("Attribution by rule, in mW.\n")
    labels = (("name", "Own name"), ("forward", "Forward to a hierarchical cell or port"),
              ("backward", "Fallback, backward from the inputs"), ("default", "Fallback, top level"),
              ("physical", "Fill cells, not in the netlist"))
    rows = [[label, by_rule[rule][0], mw(by_rule[rule][1]), f"{by_rule[rule][1] / total * 100:.3f}"]
            for rule, label in labels]
    print(table(["Rule", "Cells", "Total", "%"], rows))
    fallback = by_rule["backward"][1] + by_rule["default"][1]
    print(f"Fallback share: {fallback / total * 100:.3f} % of the power "
          f"({by_rule['backward'][0] + by_rule['default'][0]} cells).\n")

    for label, value in (("class", class_total), ("unit", unit_total)):
        if abs(value - power) / power > TOLERANCE:
            failures.append(f"{label} total {value * 1e3:.4f} mW differs from power_mw")

    # ==========================================================================
    # Macros
    # ==========================================================================

    rate, _ = activity["clk"]
    cycles = rate / 2 * figures["workload_ns"] * 1e-9
    print(f"Macro accesses per clk cycle, summed over each group's macros, over {cycles:.1f} clk cycles\n"
          f"({rate / 2 / 1e6:.3f} MHz from the clk pin's toggle rate, {figures['workload_ns']:.1f} ns of workload).\n"
          f"A range is left where the duties of separate enable nets do not decide the joint state. Where\n"
          f"WEN is asserted only with MEN, writes take the upper and reads the lower end.\n")
    rows = []
    for label, prefix in MACRO_GROUPS:
        macros = sorted(name for name in design.instances if name.startswith(prefix) and design.is_macro(name))
        if not macros:
            failures.append(f"no macro of the group {label}")
            continue
        reads, writes = [0.0, 0.0], [0.0, 0.0]
        for macro in macros:
            ports = ("A", "B") if "B_MEN" in design.instances[macro][1] else ("A",)
            for port in ports:
                port_reads, port_writes = port_accesses(design, activity, macro, port)
                reads = [reads[0] + port_reads[0], reads[1] + port_reads[1]]
                writes = [writes[0] + port_writes[0], writes[1] + port_writes[1]]
        group_power = sum(instances[macro][4] for macro in macros)
        rows.append([label, len(macros), span(*reads), span(*writes),
                     span(reads[0] * cycles, reads[1] * cycles, 0), span(writes[0] * cycles, writes[1] * cycles, 0),
                     mw(group_power)])
    print(table(["Group", "Macros", "Reads/cycle", "Writes/cycle", "Reads", "Writes", "mW"], rows))

    # ==========================================================================
    # Clock gates
    # ==========================================================================

    groups = collections.OrderedDict()
    for name in sorted(design.instances):
        if not design.cell(name).gating:
            continue
        group = groups.setdefault(gate_group(name), {"gates": 0, "flops": 0, "open": [], "power": 0.0})
        group["gates"] += 1
        group["power"] += instances[name][4]
        for net in design.nets(name, output=True):
            group["flops"] += sum(1 for sink, _ in clock_sinks(design, net) if not design.is_macro(sink))
        clock = activity.get(f"{name}.CLK")
        output = activity.get(f"{name}.GCLK")
        if not clock or not output or clock[0] == 0:
            raise Failure(f"no clock activity for the gate {name}")
        group["open"].append(output[0] / clock[0])
    print("Clock-gate groups, with the fraction of cycles open (GCLK over CLK toggle rate).\n")
    rows = [[name, group["gates"], group["flops"], f"{sum(group['open']) / len(group['open']):.4f}",
             f"{min(group['open']):.4f}", f"{max(group['open']):.4f}", mw(group["power"])]
            for name, group in groups.items()]
    print(table(["Group", "Gates", "Flops", "Open", "Least", "Most", "Gates mW"], rows,
                ["Total", sum(group["gates"] for group in groups.values()),
                 sum(group["flops"] for group in groups.values()), "", "", "",
                 mw(sum(group["power"] for group in groups.values()))]))

    print("Sinks of each clock port, in the netlist.\n")
    rows = []
    for port in ("clk", "mclk"):
        sinks = clock_sinks(design, port)
        flops = [(sink, passed) for sink, passed in sinks if not design.is_macro(sink)]
        below = sum(1 for _, passed in flops if passed)
        spares = sum(1 for sink, _ in flops if sink.startswith("spare_"))
        rows.append([port, len(flops), below, len(flops) - below, spares, len(sinks) - len(flops)])
    print(table(["Clock", "Flops", "Below a gate", "Not below a gate", "Spare flops", "Macro pins"], rows))
    all_flops = sum(1 for name in design.instances if design.cell(name).sequential and not design.cell(name).gating)
    clocked = sum(row[1] for row in rows)
    if all_flops != clocked:
        failures.append(f"{all_flops - clocked} flops are reached by neither clock")

    # ==========================================================================
    # Verdict
    # ==========================================================================

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS classes and units each add up to {class_total * 1e3:.4f} mW, power_mw {figures['power_mw']:.4f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
