#!/usr/bin/env python3
"""Hold buffers of a final netlist, by the cells that launch and capture their paths."""

import argparse
import collections
import gzip
import json
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<bad>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire"}


class NetlistError(Exception):
    pass


# Netlist reading

class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.stream = TOKEN.finditer(text)
        self.kind = self.value = None
        self.position = 0
        self.advance()

    def advance(self):
        for match in self.stream:
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            self.position = match.start()
            if kind == "bad":
                self.fail("unexpected character %r" % match.group())
            self.kind = kind
            self.value = match.group()[1:] if kind == "escaped" else match.group()
            return
        self.kind = self.value = None
        self.position = len(self.text)

    def fail(self, message, position=None):
        position = self.position if position is None else position
        line = self.text.count("\n", 0, position) + 1
        start = self.text.rfind("\n", 0, position) + 1
        end = self.text.find("\n", position)
        text = self.text[start:end if end >= 0 else len(self.text)].strip()
        raise NetlistError("%s:%d: %s%s" % (self.path, line, message, ": " + text[:120] if text else ""))

    def take(self, value=None, kinds=None):
        if self.kind is None:
            self.fail("unexpected end of file")
        if value is not None and self.value != value:
            self.fail("expected %r, found %r" % (value, self.value))
        if kinds is not None and self.kind not in kinds:
            self.fail("expected a %s, found %r" % (" or ".join(kinds), self.value))
        value = self.value
        self.advance()
        return value

    def identifier(self):
        return self.take(kinds=("name", "escaped"))

    def integer(self):
        return int(self.take(kinds=("number",)))

    def accept(self, value):
        if self.kind is not None and self.value == value and self.kind == "symbol":
            self.advance()
            return True
        return False


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []


CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)")


def constant_bits(token, text):
    width, base, digits = CONSTANT.fullmatch(text).groups()
    digits = digits.replace("_", "").lower()
    if base.lower() != "b":
        if re.search(r"[xz?]", digits):
            token.fail("constant %s with unknown digits" % text)
        digits = format(int(digits, {"o": 8, "d": 10, "h": 16}[base.lower()]), "b")
    width = int(width) if width else len(digits)
    return ["1'b" + digit for digit in digits[-width:].rjust(width, "0")]


def expression(token, module):
    """Bits of a net expression, most significant first."""
    if token.accept("{"):
        bits = []
        if token.value != "}":
            bits.extend(expression(token, module))
            while token.accept(","):
                bits.extend(expression(token, module))
        token.take("}")
        return bits
    if token.kind == "number":
        text = token.take()
        if "'" not in text:
            token.fail("unsized constant %s" % text)
        return constant_bits(token, text)
    name = token.identifier()
    if token.accept("["):
        high = token.integer()
        low = high
        if token.accept(":"):
            low = token.integer()
        token.take("]")
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
    if name in module.vectors:
        high, low = module.vectors[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
    return [name]


def declaration(token, module, keyword):
    span = None
    if token.accept("["):
        high = token.integer()
        token.take(":")
        low = token.integer()
        token.take("]")
        span = (high, low)
    while True:
        name = token.identifier()
        if span:
            module.vectors[name] = span
        if keyword != "wire":
            if keyword == "inout":
                token.fail("inout port %s" % name)
            module.ports[name] = keyword
        if not token.accept(","):
            break
    token.take(";")


def instance(token, module, master):
    name = token.identifier()
    if token.value == "#":
        token.fail("parameters on instance %s" % name)
    token.take("(")
    pins = {}
    while token.value != ")":
        if token.value != ".":
            token.fail("connection by position on instance %s" % name)
        token.take(".")
        pin = token.identifier()
        token.take("(")
        bits = [] if token.value == ")" else expression(token, module)
        token.take(")")
        if pin in pins:
            token.fail("pin %s of %s connected twice" % (pin, name))
        pins[pin] = bits
        if not token.accept(","):
            break
    token.take(")")
    token.take(";")
    module.instances.append((master, name, pins))


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError("%s: cannot read the netlist (%s)" % (path, error.strerror))
    token = Tokens(path, text)
    modules = []
    while token.kind is not None:
        if token.value != "module":
            token.fail("expected a module")
        token.take()
        module = Module(token.identifier())
        if token.accept("("):
            while token.value != ")":
                token.identifier()
                if not token.accept(","):
                    break
            token.take(")")
        token.take(";")
        while token.value != "endmodule":
            if token.kind is None:
                token.fail("module %s has no endmodule" % module.name)
            keyword = token.identifier()
            if keyword in DECLARATIONS:
                declaration(token, module, keyword)
            elif keyword == "assign":
                start = token.position
                target = expression(token, module)
                token.take("=")
                source = expression(token, module)
                if len(target) != len(source):
                    token.fail("assign of %d bits from %d" % (len(target), len(source)), start)
                token.take(";")
                module.assigns.extend(zip(target, source))
            else:
                instance(token, module, keyword)
        token.take("endmodule")
        modules.append(module)
    if not modules:
        raise NetlistError("%s: no module in the netlist" % path)
    names = collections.Counter(module.name for module in modules)
    twice = sorted(name for name, count in names.items() if count > 1)
    if twice:
        raise NetlistError("%s: module %s defined more than once" % (path, " ".join(twice)))
    return modules


def top_module(modules, path):
    used = {master for module in modules for master, _, _ in module.instances}
    tops = [module for module in modules if module.name not in used]
    if len(tops) != 1:
        raise NetlistError("%s: %d modules that no other instantiates (%s), expected one"
                           % (path, len(tops), " ".join(module.name for module in tops)))
    return tops[0]


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.kind = "logic"
        self.directions = {}
        self.functions = {}
        self.clocks = set()


CELL = re.compile(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
PIN_GROUP = re.compile(r"\b(?:pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError("%s: cannot read the Liberty file (%s)" % (path, error.strerror))
        starts = list(CELL.finditer(text))
        if not starts:
            raise NetlistError("%s: no cell in the Liberty file" % path)
        for order, match in enumerate(starts):
            end = starts[order + 1].start() if order + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell = cells.setdefault(match.group(1), Cell(match.group(1)))
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            if area and cell.area is None:
                cell.area = float(area.group(1))
            if "clock_gating_integrated_cell" in body:
                cell.kind = "clock gate"
            elif re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body):
                cell.kind = "register"
            elif re.search(r"\bmemory\s*\(", body):
                cell.kind = "memory"
            elif re.search(r"\bis_macro_cell\s*:\s*true", body):
                cell.kind = "block"
            pins = list(PIN_GROUP.finditer(body))
            for index, pin in enumerate(pins):
                segment = body[pin.end():pins[index + 1].start() if index + 1 < len(pins) else len(body)]
                base = pin.group(1).split("[")[0]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", segment)
                if direction and base not in cell.directions:
                    cell.directions[base] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment)
                if function and base not in cell.functions:
                    cell.functions[base] = re.sub(r"[\s()]", "", function.group(1))
                if re.search(r"\bclock\s*:\s*true", segment):
                    cell.clocks.add(base)
    for cell in cells.values():
        if cell.kind != "logic":
            continue
        inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        if not inputs and outputs:
            cell.kind = "tie"
        elif len(inputs) == 1 and len(outputs) == 1:
            function = cell.functions.get(outputs[0])
            if function == inputs[0]:
                cell.kind = "buffer"
            elif function == "!" + inputs[0]:
                cell.kind = "inverter"
    return cells


# Connectivity

class Design:
    def __init__(self, module, cells, path):
        self.module = module
        self.cells = cells
        self.path = path
        self.masters = []
        self.names = []
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)

        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while net != root:
                parent[net], net = root, parent.get(net, net)
            return root

        for target, source in module.assigns:
            left, right = find(target), find(source)
            if left != right:
                if left.startswith("1'b"):
                    left, right = right, left
                parent[left] = right

        unknown = collections.Counter()
        for master, name, pins in module.instances:
            cell = cells.get(master)
            if cell is None:
                if any(pins.values()):
                    unknown[master] += 1
                continue
            index = len(self.masters)
            self.masters.append(cell)
            self.names.append(name)
            for pin, bits in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise NetlistError("%s: instance %s: %s has no pin %s in the Liberty files"
                                       % (path, name, master, pin))
                for offset, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - offset)
                    net = find(bit)
                    if direction == "output":
                        self.drivers[net].append((index, pin_bit))
                        self.outputs[index].append((pin_bit, net))
                    else:
                        self.loads[net].append((index, pin_bit))
                        self.inputs[index].append((pin_bit, net))
        if unknown:
            raise NetlistError("%s: no Liberty cell for %s" % (path, ", ".join(
                "%s (%d connected)" % item for item in sorted(unknown.items()))))

        for port, direction in module.ports.items():
            if port in module.vectors:
                high, low = module.vectors[port]
                step = -1 if high >= low else 1
                bits = ["%s[%d]" % (port, index) for index in range(high, low + step, step)]
            else:
                bits = [port]
            for bit in bits:
                if direction == "input":
                    self.drivers[find(bit)].append(("port", bit))
                else:
                    self.loads[find(bit)].append(("port", bit))
        for net in list(self.loads):
            if net.startswith("1'b"):
                self.drivers[net].append(("constant", net))
        shorted = sorted(net for net, drivers in self.drivers.items() if len(drivers) > 1)
        if shorted:
            raise NetlistError("%s: net %s and %d more have more than one driver"
                               % (path, shorted[0], len(shorted) - 1))

    def driver(self, net):
        drivers = self.drivers.get(net)
        return drivers[0] if drivers else ("undriven", net)


# Classes

COMBINATIONAL = ("buffer", "inverter", "logic")
SOURCES = ("port", "constant", "undriven")


def unit_of(design, end):
    index, _ = end
    if index in SOURCES:
        return index
    name = design.names[index]
    if design.masters[index].kind == "block":
        return name
    if "." in name or "/" in name:
        return re.split(r"[./]", name)[0]
    return design.module.name


def general(unit):
    return re.sub(r"\[\d+\]$", "[N]", re.sub(r"_\d+$", "_N", unit))


def launch_kind(design, end):
    index, _ = end
    if index == "port":
        return "input port"
    if index in SOURCES:
        return index
    cell = design.masters[index]
    return cell.name if cell.kind == "block" else cell.kind


def capture_kind(design, end):
    index, pin = end
    if index == "port":
        return "output port"
    cell = design.masters[index]
    base = pin.split("[")[0]
    # The kit's Liberty marks no scan pin, so the scan flops' pins go by name
    if cell.kind == "register":
        if base in cell.clocks:
            return "register clock"
        return {"SI": "scan in", "D": "register D", "SE": "scan enable"}.get(base, "register " + base)
    if cell.kind == "block":
        return cell.name + " pin"
    if cell.kind == "clock gate":
        return "clock gate " + base
    return cell.kind


def is_combinational(design, end):
    return end[0] not in SOURCES and design.masters[end[0]].kind in COMBINATIONAL


def describe(names):
    return " + ".join(sorted(set(names)))


class Walker:
    """Ends of the logic ahead of or behind a combinational cell, up to a number of cells."""

    def __init__(self, design, limit):
        self.design = design
        self.limit = limit
        self.found = {}

    def ends(self, index, forward):
        key = (index, forward)
        if key not in self.found:
            self.found[key] = self.walk(index, forward)
        return self.found[key]

    def walk(self, index, forward):
        design = self.design
        ends = set()
        seen = {index}
        stack = [index]
        while stack:
            current = stack.pop()
            if forward:
                following = [load for _, net in design.outputs[current] for load in design.loads.get(net, [])]
            else:
                following = [design.driver(net) for _, net in design.inputs[current]]
            for end in following:
                if not is_combinational(design, end):
                    ends.add(end)
                elif end[0] not in seen:
                    seen.add(end[0])
                    stack.append(end[0])
                    if len(seen) > self.limit:
                        return None
        return ends


def hold_buffers(design, pattern):
    holds = [index for index, name in enumerate(design.names) if pattern.fullmatch(name)]
    for index in holds:
        cell = design.masters[index]
        if cell.kind != "buffer":
            raise NetlistError("%s: %s (%s) is not a buffer (%s)"
                               % (design.path, design.names[index], cell.name, cell.kind))
        if len(design.inputs[index]) != 1 or len(design.outputs[index]) != 1:
            raise NetlistError("%s: hold buffer %s is not connected at both pins"
                               % (design.path, design.names[index]))
    return holds


def launches(design, holds):
    """Launch of each hold buffer, back through hold buffers, and its place in the chain."""
    hold_set = set(holds)
    launch = {}
    position = {}
    for index in holds:
        path = []
        current = index
        while current not in launch:
            driver = design.driver(design.inputs[current][0][1])
            if driver[0] not in hold_set:
                launch[current], position[current] = driver, 1
                break
            if driver[0] in path or driver[0] == current:
                raise NetlistError("%s: hold buffers through %s form a loop"
                                   % (design.path, design.names[current]))
            path.append(current)
            current = driver[0]
        for buffer in reversed(path):
            driver = design.driver(design.inputs[buffer][0][1])[0]
            launch[buffer], position[buffer] = launch[driver], position[driver] + 1
    return launch, position


def captures(design, holds, index):
    """Pins and output ports behind a hold buffer, forward through hold buffers."""
    found = set()
    stack = [index]
    seen = {index}
    while stack:
        current = stack.pop()
        for _, net in design.outputs[current]:
            for load in design.loads.get(net, []):
                if load[0] in holds:
                    if load[0] not in seen:
                        seen.add(load[0])
                        stack.append(load[0])
                else:
                    found.add(load)
    return found


def classify(design, pattern, limit):
    holds = hold_buffers(design, pattern)
    hold_set = set(holds)
    launch, position = launches(design, holds)
    walker = Walker(design, limit)
    beyond = "over %d cells" % limit

    buffers = []
    for index in holds:
        origin = launch[index]
        ends = captures(design, hold_set, index)
        kinds = [capture_kind(design, end) for end in ends]
        record = {
            "name": design.names[index],
            "master": design.masters[index].name,
            "position": position[index],
            "launch": launch_kind(design, origin),
            "capture": describe(kinds) or "nothing",
            "pins": len(ends),
            "scan_pins": kinds.count("scan in"),
        }

        # Past logic at either end, to the registers, memories, blocks and ports
        far_launch = [origin]
        if is_combinational(design, origin):
            far_launch = walker.ends(origin[0], False)
            record["before_logic"] = describe(launch_kind(design, end) for end in far_launch) \
                if far_launch is not None else beyond
        far_capture = [end for end in ends if not is_combinational(design, end)]
        through = [walker.ends(end[0], True) for end in ends if is_combinational(design, end)]
        if through:
            if None in through:
                record["after_logic"] = beyond
                far_capture = None
            else:
                reached = set().union(*through)
                record["after_logic"] = describe(capture_kind(design, end) for end in reached)
                far_capture.extend(reached)
        record["launch_unit"] = describe(unit_of(design, end) for end in far_launch) if far_launch is not None \
            else "unknown"
        record["capture_unit"] = describe(unit_of(design, end) for end in far_capture) if far_capture is not None \
            else "unknown"
        buffers.append(record)
    return buffers


# Report

def mode(record):
    if record["scan_pins"] == 0:
        return "functional"
    return "scan" if record["scan_pins"] == record["pins"] else "scan and functional"


def collapsed(units):
    return describe(general(unit) for unit in units.split(" + "))


def logic_path(record):
    text = "%s -> %s" % (record["launch"], record["capture"])
    if "before_logic" in record:
        text = "(%s) %s" % (record["before_logic"], text)
    if "after_logic" in record:
        text = "%s (%s)" % (text, record["after_logic"])
    return text


def group(buffers, cells, key):
    table = {}
    for record in buffers:
        entry = table.setdefault(key(record), {"buffers": 0, "pins": 0, "area_um2": 0.0,
                                              "masters": collections.Counter()})
        entry["buffers"] += 1
        entry["pins"] += record["pins"]
        entry["area_um2"] += cells[record["master"]].area
        entry["masters"][record["master"]] += 1
    return [{"class": name, "buffers": entry["buffers"], "pins": entry["pins"],
             "area_um2": round(entry["area_um2"], 4), "masters": dict(entry["masters"])}
            for name, entry in sorted(table.items(), key=lambda item: (-item[1]["buffers"], item[0]))]


def summarize(buffers, cells):
    masters = collections.Counter(record["master"] for record in buffers)
    return {
        "buffers": len(buffers),
        "area_um2": round(sum(cells[master].area * count for master, count in masters.items()), 4),
        "masters": [{"master": master, "buffers": count, "cell_area_um2": cells[master].area,
                     "area_um2": round(cells[master].area * count, 4)}
                    for master, count in sorted(masters.items(), key=lambda item: (-item[1], item[0]))],
        "modes": group(buffers, cells, mode),
        "classes": group(buffers, cells, lambda record: "%s -> %s" % (record["launch"], record["capture"])),
        "through_logic": group([record for record in buffers if "before_logic" in record or "after_logic" in record],
                               cells, logic_path),
        "units": group(buffers, cells, lambda record: "%s: %s -> %s" % (
            mode(record), collapsed(record["launch_unit"]), collapsed(record["capture_unit"]))),
        "units_exact": group(buffers, cells, lambda record: "%s: %s -> %s" % (
            mode(record), record["launch_unit"], record["capture_unit"])),
        "positions": group(buffers, cells, lambda record: record["position"]),
    }


def thousands(value):
    return "{:,}".format(value)


def print_table(title, rows, heading, shown=20):
    print()
    print(title)
    width = max([len(heading)] + [len(str(row["class"])) for row in rows[:shown]])
    print("  %-*s %8s %8s %9s" % (width, heading, "buffers", "pins", "area um2"))
    for row in rows[:shown]:
        print("  %-*s %8s %8s %9.1f" % (width, row["class"], thousands(row["buffers"]), thousands(row["pins"]),
                                       row["area_um2"]))
    if len(rows) > shown:
        rest = rows[shown:]
        print("  %-*s %8s %8s %9.1f" % (width, "%d more, in the JSON" % len(rest),
                                       thousands(sum(row["buffers"] for row in rest)),
                                       thousands(sum(row["pins"] for row in rest)),
                                       sum(row["area_um2"] for row in rest)))


def compare(summary, path):
    """Differences from a hand count, one line a figure: table | class | count."""
    expected = collections.defaultdict(dict)
    try:
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                fields = [field.strip() for field in line.split("|")]
                if len(fields) != 3:
                    raise NetlistError("%s:%d: expected table | class | count: %s" % (path, line_number, line))
                expected[fields[0]][fields[1]] = float(fields[2])
    except OSError as error:
        raise NetlistError("%s: cannot read the hand count (%s)" % (path, error.strerror))
    if not expected:
        raise NetlistError("%s: no figures in the hand count" % path)

    found = {"total": {"buffers": summary["buffers"], "area_um2": summary["area_um2"]}}
    found["masters"] = {row["master"]: row["buffers"] for row in summary["masters"]}
    for table in ("modes", "classes", "through_logic", "units", "positions"):
        found[table] = {str(row["class"]): row["buffers"] for row in summary[table]}
        found[table + " pins"] = {str(row["class"]): row["pins"] for row in summary[table]}

    differences = []
    figures = 0
    for table, counts in sorted(expected.items()):
        if table not in found:
            raise NetlistError("%s: no table %s in the report" % (path, table))
        for name in sorted(set(counts) | (set(found[table]) if table != "total" else set())):
            figures += 1
            want, have = counts.get(name), found[table].get(name)
            if want is None or have is None or abs(want - have) > 1e-3:
                differences.append("%s | %s: hand count %s, script %s"
                                   % (table, name, "none" if want is None else "%g" % want, have))
    return figures, differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty file of the cells, memories and blocks (once a file)")
    parser.add_argument("--pattern", default=r"hold\d+", help="instance names of hold buffers (default hold<N>)")
    parser.add_argument("--limit", type=int, default=1000, help="cells walked through logic past a buffer's ends")
    parser.add_argument("--json", help="write the figures to this file as well")
    parser.add_argument("--buffers", help="write one line a hold buffer to this file")
    parser.add_argument("--expect", help="compare with a hand count (lines of table | class | count)")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        module = top_module(read_netlist(arguments.netlist), arguments.netlist)
        design = Design(module, cells, arguments.netlist)
        buffers = classify(design, re.compile(arguments.pattern), arguments.limit)
        missing = sorted({record["master"] for record in buffers if cells[record["master"]].area is None})
        if missing:
            raise NetlistError("no area in the Liberty files for %s" % " ".join(missing))
    except NetlistError as error:
        sys.exit("hold_classes: FAIL %s" % error)

    summary = summarize(buffers, cells)
    summary.update(module=module.name, netlist=arguments.netlist, pattern=arguments.pattern, limit=arguments.limit,
                   area_source="Liberty", liberty=arguments.liberty)

    print("%s: %s hold buffers, %.1f um2 of cell area (Liberty), in %s"
          % (module.name, thousands(summary["buffers"]), summary["area_um2"], arguments.netlist))
    print()
    print("  %-24s %8s %9s" % ("master", "buffers", "area um2"))
    for row in summary["masters"]:
        print("  %-24s %8s %9.1f" % (row["master"], thousands(row["buffers"]), row["area_um2"]))

    # Each buffer is counted once: one that reaches several kinds of pin is
    # listed under all of them joined by +, and pins counts every pin reached
    print_table("by mode of the pins reached", summary["modes"], "mode")
    print_table("by launching cell and capturing pin (a buffer once, its kinds of pin joined by +)",
                summary["classes"], "launch -> capture")
    if summary["through_logic"]:
        print_table("past logic at either end (in parentheses, %d cells at most)" % arguments.limit,
                    summary["through_logic"], "path")
    print_table("by unit of launch and capture", summary["units"], "mode: launch unit -> capture unit")
    print()
    print("place in the chain from the launch: " + ", ".join(
        "%d: %s" % (row["class"], thousands(row["buffers"])) for row in sorted(summary["positions"],
                                                                          key=lambda row: row["class"])))
    print("total: %s hold buffers, %.1f um2 (%s)" % (thousands(summary["buffers"]), summary["area_um2"], ", ".join(
        "%s %s" % (thousands(row["buffers"]), row["master"]) for row in summary["masters"])))

    if arguments.expect:
        try:
            figures, differences = compare(summary, arguments.expect)
        except NetlistError as error:
            sys.exit("hold_classes: FAIL %s" % error)
        for line in differences:
            print("hold_classes: differs: " + line)
        if differences:
            sys.exit("hold_classes: FAIL %d of %d figures differ from the hand count %s"
                     % (len(differences), figures, arguments.expect))
        print("hold_classes: PASS %d figures agree with the hand count %s" % (figures, arguments.expect))

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(summary, handle, indent=1)
    if arguments.buffers:
        with open(arguments.buffers, "w") as handle:
            for record in buffers:
                handle.write(json.dumps(record) + "\n")


if __name__ == "__main__":
    main()
