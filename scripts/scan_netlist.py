#!/usr/bin/env python3
# ============================================================================
# scan_netlist.py
# Cell models and scan chain trace of a netlist
# ============================================================================
"""Usage: scan_netlist.py NETLIST CHAIN_REPORT OUTDIR"""
import os
import re
import sys
from pathlib import Path

TOP = "dcd_slice"
CHAIN_CLOCKS = ["clk_core"] * 6 + ["clk_smp", "clk_ctl"]
TEST_PORTS = {"clk_scan", "test_mode"}

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = KIT / "sg13g2_sram" / "lib" / "{}_typ_1p20V_25C.lib"


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def read_liberty(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            # One token a value: the SRAM files leave out some semicolons
            stack[-1].attrs[token] = unquote(tokens[index + 2])
            index += 3
            continue
        if following == "(":
            args = []
            index += 2
            while tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(unquote(tokens[index]))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attrs.setdefault(token, " ".join(args))
            continue
        raise CannotRun(f"{path}: cannot read the Liberty text at '{token} {following}'")
    if len(stack) != 1:
        raise CannotRun(f"{path}: unbalanced braces")
    libraries = root.all("library")
    if not libraries:
        raise CannotRun(f"{path}: no library group")
    return libraries[0]


# ----------------------------------------------------------------------------
# Liberty Boolean functions to Verilog
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def wrapped(text):
    """Text in one pair of parentheses, added only where it has none."""
    depth = 0
    for position, char in enumerate(text):
        depth += {"(": 1, ")": -1}.get(char, 0)
        if depth == 0 and position < len(text) - 1:
            return f"({text})"
    return text if text.startswith("(") else f"({text})"


def verilog_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CannotRun(f"cannot read the function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    place = [0]

    def peek():
        return tokens[place[0]] if place[0] < len(tokens) else None

    def take():
        place[0] += 1
        return tokens[place[0] - 1]

    def operand():
        token = take()
        if token == "!":
            result = f"~{operand()}"
        elif token == "(":
            result = wrapped(either())
            if take() != ")":
                raise CannotRun(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise CannotRun(f"cannot read the function '{text}'")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def product():
        terms = [operand()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(operand())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    result = either()
    if peek() is not None:
        raise CannotRun(f"cannot read the function '{text}'")
    return result


def edge_of(expression, what, cell):
    """Sensitivity and condition of a clock, clear or preset expression of one pin."""
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_]\w*)\s*('?)\s*", expression)
    if not match:
        raise CannotRun(f"{cell}: the {what} '{expression}' is not a single pin")
    inverted = bool(match.group(1)) != bool(match.group(3))
    pin = match.group(2)
    return ("negedge" if inverted else "posedge"), pin, (f"!{pin}" if inverted else pin)


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, group, library):
        self.name = group.name()
        self.group = group
        self.pins = {}
        self.functions = {}
        self.scan_in = self.scan_out = self.scan_enable = None
        self.clock_pins = set()
        self.gate = group.attrs.get("clock_gating_integrated_cell")
        for pin in group.all("pin"):
            direction = pin.attrs.get("direction", "").strip('"')
            if direction == "internal":
                continue
            self.pins[pin.name()] = direction
            if "function" in pin.attrs:
                self.functions[pin.name()] = pin.attrs["function"]
            elif "state_function" in pin.attrs:
                self.functions[pin.name()] = pin.attrs["state_function"]
            if pin.attrs.get("clock") == "true" or pin.attrs.get("clock_gate_clock_pin") == "true":
                self.clock_pins.add(pin.name())
        bus_types = {kind.name(): (int(kind.attrs["bit_from"]), int(kind.attrs["bit_to"])) for kind in library.all("type")}
        for bus in group.all("bus"):
            kind = bus_types.get(bus.attrs.get("bus_type"))
            if kind is None:
                raise CannotRun(f"{self.name}: bus {bus.name()} has no bus_type in its library")
            self.pins[bus.name()] = (bus.attrs.get("direction", "").strip('"'), kind)
        for test in group.all("test_cell"):
            for pin in test.all("pin"):
                kind = pin.attrs.get("signal_type")
                if kind == "test_scan_in":
                    self.scan_in = pin.name()
                elif kind == "test_scan_out":
                    self.scan_out = pin.name()
                elif kind == "test_scan_enable":
                    self.scan_enable = pin.name()

    def inputs(self):
        return [pin for pin, way in self.pins.items() if (way[0] if isinstance(way, tuple) else way) == "input"]

    def outputs(self):
        return [pin for pin, way in self.pins.items() if (way[0] if isinstance(way, tuple) else way) == "output"]

    def follower(self):
        """The input that a buffer or inverter passes on, with its polarity."""
        if len(self.inputs()) != 1 or len(self.outputs()) != 1 or self.group.all("ff") or self.gate:
            return None
        single = self.inputs()[0]
        function = re.sub(r"\s", "", self.functions.get(self.outputs()[0], ""))
        if function in (single, f"({single})"):
            return single, False
        if function in (f"!{single}", f"!({single})", f"{single}'"):
            return single, True
        return None

    def is_macro(self):
        return self.group.attrs.get("is_macro_cell") == "true" or any(isinstance(way, tuple) for way in self.pins.values())


def model(cell):
    """Verilog model of one cell: its functions, flop, latch or clock gate."""
    ports = cell.outputs() + cell.inputs()
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    for pin in ports:
        way = cell.pins[pin]
        if isinstance(way, tuple):
            lines.append(f"  {way[0]} [{way[1][0]}:{way[1][1]}] {pin};")
        else:
            lines.append(f"  {way} {pin};")

    # SRAM macros stand as black boxes with unknown outputs
    if cell.is_macro():
        for pin in cell.outputs():
            lines.append(f"  assign {pin} = 'bx;")
        lines.append("endmodule")
        return "\n".join(lines)

    flops = cell.group.all("ff")
    latches = cell.group.all("latch")
    tables = cell.group.all("statetable")
    if len(flops) + len(latches) + len(tables) > 1:
        raise CannotRun(f"{cell.name}: more than one storage group")
    for flop in flops:
        state, state_n = flop.args[0], flop.args[1] if len(flop.args) > 1 else f"{flop.args[0]}_n"
        edge, clock, _ = edge_of(flop.attrs["clocked_on"], "clock", cell.name)
        sensitivity = [f"{edge} {clock}"]
        branches = []
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in flop.attrs:
                level_edge, pin, condition = edge_of(flop.attrs[key], key, cell.name)
                sensitivity.append(f"{level_edge} {pin}")
                branches.append((condition, value))
        if len(branches) > 1:
            raise CannotRun(f"{cell.name}: a flop with both clear and preset has no model here")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_n} = ~{state};")
        lines.append(f"  always @({' or '.join(sensitivity)})")
        keyword = "if"
        for condition, value in branches:
            lines.append(f"    {keyword} ({condition.replace('!', '~')}) {state} <= {value};")
            keyword = "else if"
        next_state = verilog_function(flop.attrs["next_state"])
        lines.append(f"    {'else ' if branches else ''}{state} <= {next_state};")
    for latch in latches:
        state, state_n = latch.args[0], latch.args[1] if len(latch.args) > 1 else f"{latch.args[0]}_n"
        if "preset" in latch.attrs:
            raise CannotRun(f"{cell.name}: latch with preset")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_n} = ~{state};")
        lines.append("  always @*")
        keyword = "if"
        if "clear" in latch.attrs:
            lines.append(f"    if ({verilog_function(latch.attrs['clear'])}) {state} = 1'b0;")
            keyword = "else if"
        lines.append(f"    {keyword} ({verilog_function(latch.attrs['enable'])}) {state} = {verilog_function(latch.attrs['data_in'])};")
    for table in tables:
        # Integrated clock gates: the statetable stands for the enable latch,
        # read here from the gate's kind and its pin roles.
        if cell.gate not in ("latch_posedge", "latch_posedge_precontrol"):
            raise CannotRun(f"{cell.name}: statetable of kind '{cell.gate}' has no model")
        state = table.args[1].split()[0]
        roles = {}
        for pin in cell.group.all("pin"):
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                if pin.attrs.get(role) == "true":
                    roles.setdefault(role, []).append(pin.name())
        enables = roles.get("clock_gate_enable_pin", [])
        if cell.gate.endswith("precontrol"):
            enables += roles.get("clock_gate_test_pin", [])
        if len(roles.get("clock_gate_clock_pin", [])) != 1 or not enables:
            raise CannotRun(f"{cell.name}: clock gate pins not marked in the Liberty")
        clock = roles["clock_gate_clock_pin"][0]
        lines.append(f"  reg {state};")
        lines.append("  always @*")
        lines.append(f"    if (~{clock}) {state} = {' | '.join(enables)};")
    for pin in cell.outputs():
        if pin not in cell.functions:
            raise CannotRun(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_function(cell.functions[pin])};")
    lines.append("endmodule")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]*)\s*\)")
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)


def read_netlist(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"\bmodule\s+{TOP}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CannotRun(f"{path} holds no module {TOP}")
    ports = {}
    instances = []
    aliases = []
    statements = match.group(1).split(";")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            declared = re.fullmatch(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            for name in declared.group(4).split(","):
                name = name.strip()
                if declared.group(2) is None:
                    ports[name] = declared.group(1)
                else:
                    high, low = int(declared.group(2)), int(declared.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = declared.group(1)
            continue
        if word in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        if word == "assign":
            sides = re.fullmatch(r"assign\s+(\S+(?:\s+)?)\s*=\s*(\S+)", statement)
            if not sides:
                raise CannotRun(f"cannot read '{statement[:80]}'")
            aliases.append((sides.group(1).strip(), sides.group(2).strip()))
            continue
        found = INSTANCE.fullmatch(statement)
        if not found:
            raise CannotRun(f"cannot read '{statement[:80]}'")
        master, name, body = found.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances.append((master, name.strip(), pins))
    return ports, instances, aliases


# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

def read_report(path):
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if not lines or not re.match(r"\s*chain\s+clock\s+length\b", lines[0]):
        raise CannotRun(f"{path}: no chain table header")
    chains = {}
    for line in lines[1:]:
        if not line.strip():
            continue
        match = re.match(r"\s*(\d+)\s+(\w+)\s+(\d+)\s", line)
        if not match:
            raise CannotRun(f"{path}: cannot read '{line.strip()}'")
        index = int(match.group(1))
        if index in chains:
            raise CannotRun(f"{path}: chain {index} listed twice")
        chains[index] = (match.group(2), int(match.group(3)))
    return chains


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

class Graph:
    def __init__(self, ports, instances, aliases, cells):
        self.ports = ports
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for master, name, pins in instances:
            cell = cells[master]
            if cell.is_macro():
                continue
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in cell.outputs():
                    self.driver[net] = (name, pin)
                elif pin in cell.inputs():
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in aliases:
            self.driver[target] = ("assign", source)
            self.loads.setdefault(source, []).append(("assign", target))

    def scan_loads(self, net):
        """Scan inputs and ports reached from a net through buffers and inverters, with their polarity."""
        found, ports, seen, todo = [], [], set(), [(net, False)]
        while todo:
            net, inverted = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output":
                ports.append((net, inverted))
            for name, pin in self.loads.get(net, []):
                if name == "assign":
                    todo.append((pin, inverted))
                    continue
                cell, pins = self.instances[name]
                if pin == cell.scan_in:
                    found.append((name, inverted))
                    continue
                follower = cell.follower()
                if follower:
                    todo.append((pins[cell.outputs()[0]], inverted != follower[1]))
        return found, ports

    def source_ports(self, net):
        """Ports that reach a net through buffers and inverters."""
        for _ in range(256):
            if net in self.ports:
                return {net}
            name, pin = self.driver.get(net, (None, None))
            if name is None:
                return set()
            if name == "assign":
                net = pin
                continue
            cell, pins = self.instances[name]
            follower = cell.follower()
            if not follower:
                return set()
            net = pins.get(follower[0])
        return set()

    def clock_domain(self, net, cache):
        """Functional clock at the root of a register's clock, through buffers and gates."""
        path = []
        domain = None
        for _ in range(256):
            if net in cache:
                domain = cache[net]
                break
            path.append(net)
            if net in self.ports:
                domain = net
                break
            name, pin = self.driver.get(net, (None, None))
            if name is None:
                domain = f"undriven net {net}"
                break
            if name == "assign":
                net = pin
                continue
            cell, pins = self.instances[name]
            follower = cell.follower()
            if follower:
                net = pins.get(follower[0])
                continue
            if cell.gate:
                net = pins.get(next(iter(cell.clock_pins)))
                continue
            # The domain's clock mux: the functional clock among its sources
            sources = set()
            for input_pin in cell.inputs():
                sources |= self.source_ports(pins.get(input_pin, ""))
            functional = sorted(sources - TEST_PORTS)
            domain = functional[0] if len(functional) == 1 else f"{cell.name} {name} fed by {', '.join(sorted(sources)) or 'nothing'}"
            break
        for step in path:
            cache[step] = domain
        return domain

    def trace(self, index):
        """Registers of chain index in shift order, or an error."""
        chain, seen = [], set()
        net = f"scan_in[{index}]"
        if net not in self.ports:
            return chain, f"the netlist has no port scan_in[{index}]"
        while True:
            found, ports = self.scan_loads(net)
            if len(found) > 1:
                return chain, f"net {net} after {len(chain)} registers feeds {len(found)} scan inputs"
            if found:
                name, inverted = found[0]
                if inverted:
                    return chain, f"net {net} after {len(chain)} registers reaches {name} inverted"
                if name in seen:
                    return chain, f"the chain loops back to {name}"
                seen.add(name)
                chain.append(name)
                cell, pins = self.instances[name]
                net = pins.get(cell.scan_out, "")
                continue
            if ports == [(f"scan_out[{index}]", False)]:
                return chain, None
            if ports:
                return chain, f"the chain ends on {', '.join(port for port, _ in ports)} after {len(chain)} registers"
            return chain, f"net {net} after {len(chain)} registers reaches no scan input and no scan_out"


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip())
        return 2
    netlist, report_path, outdir = (Path(arg) for arg in sys.argv[1:])
    outdir.mkdir(parents=True, exist_ok=True)

    ports, instances, aliases = read_netlist(netlist)
    masters = sorted({master for master, _, _ in instances})
    library = read_liberty(CELL_LIBERTY)
    kit_cells = {group.name(): group for group in library.all("cell")}
    cells = {}
    for master in masters:
        if master in kit_cells:
            cells[master] = Cell(kit_cells[master], library)
        elif master.startswith("RM_IHPSG13_"):
            macro_library = read_liberty(str(SRAM_LIBERTY).format(master))
            found = [group for group in macro_library.all("cell") if group.name() == master]
            if not found:
                raise CannotRun(f"the Liberty of {master} does not hold it")
            cells[master] = Cell(found[0], macro_library)
        else:
            raise CannotRun(f"the netlist uses {master}, which is in no Liberty of the kit")
    for master, name, pins in instances:
        unknown = set(pins) - set(cells[master].pins)
        if unknown:
            raise CannotRun(f"{name} ({master}) connects pins {', '.join(sorted(unknown))} that its Liberty lacks")

    banner = "\n".join([
        "// " + "=" * 76,
        "// cells.v",
        "// Cell models generated by scripts/scan_netlist.py",
        "// " + "=" * 76,
        f"// From {CELL_LIBERTY.name} and the SRAM Liberty files, for {netlist.name}",
        "",
    ])
    (outdir / "cells.v").write_text(banner + "\n\n".join(model(cells[master]) for master in masters) + "\n")

    # Chains against the report
    reported = read_report(report_path)
    graph = Graph(ports, instances, aliases, cells)
    registers = {name for name, (cell, _) in graph.instances.items() if cell.scan_in}
    clock_cache = {}
    failures = []
    placed = set()
    print(f"{'chain':<7}{'clock':<10}{'reported':>9}{'traced':>8}  result")
    for index, clock in enumerate(CHAIN_CLOCKS):
        chain, error = graph.trace(index)
        placed |= set(chain)
        domains = {}
        for name in chain:
            cell, pins = graph.instances[name]
            domain = graph.clock_domain(pins.get(next(iter(cell.clock_pins)), ""), clock_cache)
            domains[domain] = domains.get(domain, 0) + 1
        problems = [error] if error else []
        if index not in reported:
            problems.append("missing from the report")
        else:
            if reported[index][1] != len(chain):
                problems.append("length differs from the report")
            if reported[index][0] != clock:
                problems.append(f"reported on {reported[index][0]}")
        strays = {domain: count for domain, count in domains.items() if domain != clock}
        for domain, count in strays.items():
            problems.append(f"{count} registers clocked from {domain}")
        length = reported[index][1] if index in reported else 0
        print(f"{index:<7}{clock:<10}{length:>9}{len(chain):>8}  {'; '.join(problems) or 'ok'}")
        failures += [f"chain {index}: {problem}" for problem in problems]
    extra = sorted(set(reported) - set(range(len(CHAIN_CLOCKS))))
    failures += [f"chain {index}: in the report but not in the specification" for index in extra]
    unplaced = registers - placed
    if unplaced:
        failures.append(f"{len(unplaced)} of {len(registers)} scan registers are on no chain, e.g. {sorted(unplaced)[0]}")
    print(f"{len(registers)} scan registers, {len(placed)} on chains")

    (outdir / "lengths.args").write_text(" ".join(
        f"+length{index}={reported[index][1]}" for index in range(len(CHAIN_CLOCKS)) if index in reported) + "\n")
    for failure in failures:
        print(f"TRACE FAIL: {failure}")

    # 0 when the netlist agrees with the report, 1 when it does not, 2 when unreadable
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"TRACE ERROR: {error}")
        sys.exit(2)
