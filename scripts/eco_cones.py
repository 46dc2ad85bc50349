#!/usr/bin/env python3
"""Functional ECO cones."""
import collections
import glob
import gzip
import json
import os
import re
import subprocess
import sys

sys.setrecursionlimit(100000)

MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")
CELL_NAME = re.compile(r"^(.*?)(x[0-9p]+[a-zA-Z]*)?_ASAP7_75t_(R|L|SL)$")
FLOP_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")
HOLD_INVERTER = "INVx1_ASAP7_75t_R"
HOLD_MUX = "AO22x1_ASAP7_75t_R"
RECTIFY_GATES = {"OR": "OR2x2_ASAP7_75t_R", "AND": "AND2x2_ASAP7_75t_R"}


def say(message):
    print(f"eco_cones: {message}", flush=True)


def fail(message):
    print(f"eco_cones: ERROR {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value


def family(cell_type):
    match = CELL_NAME.match(cell_type)
    return match.group(1) if match else cell_type


def flavor(cell_type):
    match = CELL_NAME.match(cell_type)
    return match.group(3) if match else ""


def kind(cell_type):
    name = family(cell_type)
    if cell_type in MACROS:
        return "macro"
    if re.match(r"^(DFF|SDF)", name):
        return "register"
    if re.match(r"^(DHL|DLL|DFFASR)", name):
        return "refused"
    if name.startswith("ICG"):
        return "gate"
    if name in ("TIEHI", "TIELO"):
        return "tie"
    if name == "BUF":
        return "buffer"
    return "logic"


def database_name(name):
    # OpenROAD keeps a flat name's brackets escaped
    return name.replace("[", "\\[").replace("]", "\\]")


def eco_name(name):
    # Keep a copy in the module of its original, which the timer needs to find it by its path
    path, separator, local = name.rpartition("/")
    return f"{path}/eco_{local}" if separator else f"eco_{local}"


def register_base(name):
    return FLOP_SUFFIX.sub("", name)


# Locate the slow corner's Liberty files, as the flow's setup does
def liberty_files():
    lib_dir = os.path.join(setting("FLOW_HOME"), "platforms/asap7/lib/NLDM")
    files = {}
    for group in ("AO", "OA", "SIMPLE", "INVBUF", "SEQ"):
        for threshold in ("RVT", "LVT", "SLVT"):
            found = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{threshold}_SS_nldm_2*.lib*"))
            if not found:
                fail(f"no {group} {threshold} Liberty file in {lib_dir}")
            files[(group, threshold)] = found[0]
    macros = [f"{lib_dir}/{name}.lib" for name in MACROS]
    for path in macros:
        if not os.path.exists(path):
            fail(f"macro Liberty file {path} is missing")
    return files, macros


def run_yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        fail(f"yosys failed, log in {log}")


class Nodes:
    """Structural hash of signals, shared by every netlist read"""

    def __init__(self):
        self.index = {}
        self.keys = []
        self.cell_type = []

    def get(self, key, cell_type=None):
        if key not in self.index:
            self.index[key] = len(self.keys)
            self.keys.append(key)
            self.cell_type.append(cell_type)
        return self.index[key]


class Netlist:
    """A netlist flattened by Yosys, with one structural node per signal"""

    def __init__(self, label, path, work, nodes, dissolve_all_gates):
        self.label = label
        self.nodes = nodes
        if not os.path.exists(path):
            fail(f"{label} netlist {path} is missing")
        json_path = os.path.join(work, f"{label}.json")
        files, macros = liberty_files()
        reads = "".join(f"read_liberty -lib {path}; " for path in list(files.values()) + macros)
        say(f"flattening the {label} netlist {path}")
        run_yosys(f"{reads}read_verilog {path}; hierarchy -top dace_csg; flatten -separator / -noscopeinfo; "
                  f"write_json {json_path}", os.path.join(work, f"{label}_flatten.log"))
        with open(json_path) as handle:
            module = json.load(handle)["modules"]["dace_csg"]

        # Index cells, drivers and ports
        self.cells = {}
        self.driver = {}
        self.port_bits = {}
        self.outputs = {}
        for name, cell in module["cells"].items():
            if not cell["connections"]:
                continue
            if not cell.get("port_directions"):
                fail(f"{label} netlist: cell {name} of type {cell['type']} has no known pins")
            cell_kind = kind(cell["type"])
            if cell_kind == "refused":
                fail(f"{label} netlist: {name} is a {cell['type']}, which the patch cannot carry")
            pins = {}
            directions = {}
            for bus, bits in cell["connections"].items():
                if len(bits) > 1 and cell_kind != "macro":
                    fail(f"{label} netlist: pin {name}/{bus} is {len(bits)} bits wide")
                for position, bit in enumerate(bits):
                    pin = bus if len(bits) == 1 else f"{bus}[{position}]"
                    pins[pin] = bit
                    directions[pin] = cell["port_directions"][bus]
                    if directions[pin] == "output" and isinstance(bit, int):
                        if bit in self.driver:
                            fail(f"{label} netlist: net bit {bit} has two drivers")
                        self.driver[bit] = (name, pin)
            self.cells[name] = (cell["type"], pins, directions, cell_kind)
        for port, data in module["ports"].items():
            offset = data.get("offset", 0)
            for position, bit in enumerate(data["bits"]):
                index = position + offset if not data.get("upto") else offset + len(data["bits"]) - 1 - position
                name = port if len(data["bits"]) == 1 else f"{port}[{index}]"
                if data["direction"] == "input":
                    self.port_bits[bit] = name
                elif data["direction"] == "output":
                    self.outputs[name] = bit
                else:
                    fail(f"{label} netlist: port {port} is {data['direction']}")

        # Name each net bit by its public names
        self.net_names = collections.defaultdict(list)
        for name, data in module["netnames"].items():
            if data.get("hide_name"):
                continue
            for position, bit in enumerate(data["bits"]):
                if isinstance(bit, int):
                    self.net_names[bit].append(name if len(data["bits"]) == 1 else f"{name}[{position}]")

        # Name registers by their base name, which scan replacement keeps and yosys suffixes by flop type
        self.registers = {}
        self.gates = {}
        for name, (cell_type, pins, directions, cell_kind) in self.cells.items():
            if cell_kind == "register":
                base = register_base(name)
                if base in self.registers:
                    fail(f"{label} netlist: registers {self.registers[base]} and {name} share the name {base}")
                if "QN" not in pins and "Q" not in pins:
                    fail(f"{label} netlist: register {name} has no output")
                self.registers[base] = name
            elif cell_kind == "gate":
                self.gates[name] = pins
        self.memo = {}
        self.first_cell = {}
        self.dissolve_all_gates = dissolve_all_gates
        self.dissolved = set()
        say(f"{label} netlist: {len(self.cells)} cells, {len(self.registers)} registers, {len(self.gates)} clock gates")

    # Give the structural node of one net bit
    def node(self, bit):
        if bit in ("0", "1"):
            return self.nodes.get(("CONST", bit))
        if not isinstance(bit, int):
            return self.nodes.get(("UNDRIVEN", self.label, str(bit)))
        if bit in self.memo:
            return self.memo[bit]
        if bit in self.port_bits:
            result = self.nodes.get(("PORT", self.port_bits[bit]))
        elif bit not in self.driver:
            result = self.nodes.get(("UNDRIVEN", self.label, bit))
        else:
            name, pin = self.driver[bit]
            cell_type, pins, directions, cell_kind = self.cells[name]
            if cell_kind == "register":
                if pin != "QN":
                    fail(f"{self.label} netlist: register {name} drives its {pin} pin, the patch knows only QN")
                result = self.nodes.get(("REG", register_base(name)))
            elif cell_kind == "macro":
                result = self.nodes.get(("MACRO", name, pin))
            elif cell_kind == "gate":
                result = self.nodes.get(("GATE", name))
            elif cell_kind == "tie":
                result = self.nodes.get(("CONST", "1" if family(cell_type) == "TIEHI" else "0"))
            elif cell_kind == "buffer":
                result = self.node(pins["A"])
            else:
                inputs = tuple((input_pin, self.node(pins[input_pin])) for input_pin in sorted(pins)
                               if directions[input_pin] == "input")
                result = self.nodes.get(("CELL", family(cell_type), pin, inputs), cell_type)
                self.first_cell.setdefault(result, (name, pin))
        self.memo[bit] = result
        return result

    # Follow a clock pin to its first gate that stays, and collect the enables of dissolved gates
    def clock_root(self, bit):
        enables = []
        for depth in range(16):
            node = self.node(bit)
            key = self.nodes.keys[node]
            if key[0] != "GATE":
                return node, enables
            gate = key[1]
            if not (self.dissolve_all_gates or gate in self.dissolved):
                return node, enables
            enables.append(self.node(self.gates[gate]["ENA"]))
            bit = self.gates[gate]["CLK"]
        fail(f"{self.label} netlist: clock gates nest more than 16 deep")

    # List every end point with its node: register next state and clock, gate and macro inputs, outputs
    def endpoints(self):
        points = {}
        for base, name in self.registers.items():
            cell_type, pins, directions, cell_kind = self.cells[name]
            clock, enables = self.clock_root(pins["CLK"])
            data = self.node(pins["D"])
            for enable in enables:
                data = self.nodes.get(("HOLD", enable, data, self.nodes.get(("REG", base))))
            points[("D", base)] = data
            points[("CLK", base)] = clock
        for name, (cell_type, pins, directions, cell_kind) in self.cells.items():
            if cell_kind == "gate" and (self.dissolve_all_gates or name in self.dissolved):
                continue
            if cell_kind in ("gate", "macro"):
                for pin, bit in pins.items():
                    if directions[pin] == "input":
                        points[("PIN", name, pin)] = self.node(bit)
        for name, bit in self.outputs.items():
            points[("OUT", name)] = self.node(bit)
        return points

    def net_name(self, bit):
        names = sorted(self.net_names.get(bit, []), key=lambda name: (name.startswith("$"), len(name), name))
        return names[0] if names else None


def endpoint_text(key):
    return "/".join(str(part) for part in key)


# Read the output functions of the combinational cells, and the file that holds each cell
def cell_functions():
    files, macros = liberty_files()
    functions = {}
    library_of = {}
    for (group, threshold), path in files.items():
        if group == "SEQ":
            continue
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    library_of[cell] = path
                    continue
                match = re.match(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return functions, library_of


class Simulator:
    """Random simulation of nodes on wide words, to find equal functions before proving them"""

    WIDTH = 16384

    def __init__(self, nodes, functions, seed=1):
        import random
        self.nodes = nodes
        self.functions = functions
        self.random = random.Random(seed)
        self.mask = (1 << self.WIDTH) - 1
        self.values = {}
        self.compiled = {}

    # Draw a leaf's value in four quarters that are 1 with odds of 1/2, 1/4, 1/16 and 3/4, since
    # uniform values saturate wide OR trees such as a register read multiplexer
    def leaf_value(self):
        quarter = self.WIDTH // 4
        parts = []
        for draws, invert in ((1, False), (2, False), (4, False), (2, True)):
            value = (1 << quarter) - 1
            for draw in range(draws):
                value &= self.random.getrandbits(quarter)
            parts.append(~value & ((1 << quarter) - 1) if invert else value)
        result = 0
        for part in parts:
            result = (result << quarter) | part
        return result

    def function(self, cell_type, pin, inputs):
        key = (cell_type, pin)
        if key not in self.compiled:
            if key not in self.functions:
                fail(f"no Liberty function for {cell_type}/{pin}")
            text = self.functions[key].replace("!", "~").replace("*", "&").replace("+", "|")
            self.compiled[key] = eval(f"lambda {', '.join(inputs)}: {text}")
        return self.compiled[key]

    def value(self, node):
        stack = [node]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.nodes.keys[current]
            if key[0] == "CELL":
                children = [child for pin, child in key[3]]
            elif key[0] in ("HOLD", "NOT"):
                children = list(key[1:])
            elif key[0] == "RECT":
                children = [key[2], key[3]]
            else:
                children = []
            pending = [child for child in children if child not in self.values]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            if key[0] == "CONST":
                result = self.mask if key[1] == "1" else 0
            elif key[0] == "CELL":
                inputs = [pin for pin, child in key[3]]
                function = self.function(self.nodes.cell_type[current], key[2], inputs)
                result = function(*[self.values[child] for pin, child in key[3]]) & self.mask
            elif key[0] == "HOLD":
                enable, data, state = (self.values[child] for child in key[1:])
                result = ((enable & data) | (~enable & ~state)) & self.mask
            elif key[0] == "NOT":
                result = ~self.values[key[1]] & self.mask
            elif key[0] == "RECT":
                start = self.values[key[2]]
                term = ~self.values[key[3]] if key[4] else self.values[key[3]]
                result = (start | term if key[1] == "OR" else start & term) & self.mask
            else:
                result = self.leaf_value()
            self.values[current] = result
        return self.values[node]


LIBRARY = []


def library():
    if not LIBRARY:
        LIBRARY.extend(cell_functions())
    return LIBRARY


# Prove pairs of nodes equal or not with Yosys, one $equiv cell each
def prove_pairs(nodes, pairs, work, tag):
    if not pairs:
        return set()
    leaves = {}
    lines = []
    emitted = set()
    used_types = set()

    def wire(node):
        return f"n{node}"

    def emit(node):
        stack = [node]
        while stack:
            current = stack[-1]
            if current in emitted:
                stack.pop()
                continue
            key = nodes.keys[current]
            children = []
            if key[0] == "CELL":
                children = [child for pin, child in key[3]]
            elif key[0] == "HOLD":
                children = [key[1], key[2], key[3]]
            elif key[0] == "NOT":
                children = [key[1]]
            elif key[0] == "RECT":
                children = [key[2], key[3]]
            pending = [child for child in children if child not in emitted]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            emitted.add(current)
            if key[0] == "CONST":
                lines.append(f"  assign {wire(current)} = 1'b{key[1]};")
            elif key[0] == "CELL":
                cell_type = nodes.cell_type[current]
                used_types.add(cell_type)
                connections = ", ".join([f".{pin}({wire(child)})" for pin, child in key[3]] + [f".{key[2]}({wire(current)})"])
                lines.append(f"  {cell_type} c{current} ({connections});")
            elif key[0] == "HOLD":
                lines.append(f"  assign {wire(current)} = {wire(key[1])} ? {wire(key[2])} : ~{wire(key[3])};")
            elif key[0] == "NOT":
                lines.append(f"  assign {wire(current)} = ~{wire(key[1])};")
            elif key[0] == "RECT":
                operator = "|" if key[1] == "OR" else "&"
                term = f"~{wire(key[3])}" if key[4] else wire(key[3])
                lines.append(f"  assign {wire(current)} = {wire(key[2])} {operator} {term};")
            else:
                leaves[current] = key

    for gold, gate in pairs.values():
        emit(gold)
        emit(gate)
    ports = [f"input {wire(node)}" for node in sorted(leaves)]
    outputs = [f"output y{index}" for index in range(len(pairs))]
    body = [f"module miter ({', '.join(ports + outputs)});"]
    body += [f"  wire {wire(node)};" for node in sorted(emitted) if node not in leaves]
    body += lines
    for index, (gold, gate) in enumerate(pairs.values()):
        body.append(f"  \\$equiv e{index} (.A({wire(gold)}), .B({wire(gate)}), .Y(y{index}));")
    body.append("endmodule")
    verilog = os.path.join(work, f"{tag}_miter.v")
    with open(verilog, "w") as handle:
        handle.write("\n".join(body) + "\n")

    # Read the functions of the cell groups in use
    groups = set()
    functions, library_of = library()
    for cell_type in used_types:
        if cell_type not in library_of:
            fail(f"no Liberty function for {cell_type}")
        groups.add(library_of[cell_type])
    reads = "".join(f"read_liberty -ignore_miss_func {path}; " for path in sorted(groups))
    status = os.path.join(work, f"{tag}_equiv_status.txt")
    say(f"{tag}: proving {len(pairs)} end points with SAT on {len(emitted)} nodes")
    run_yosys(f"{reads}read_verilog -icells {verilog}; hierarchy -top miter; flatten; opt_clean; "
              f"equiv_simple; tee -o {status} equiv_status", os.path.join(work, f"{tag}_equiv.log"))
    with open(status) as handle:
        text = handle.read()
    if "Found" not in text:
        fail(f"{tag}: no equivalence status in {status}")
    unproven = {int(index) for index in re.findall(r"Unproven \$equiv e(\d+):", text)}
    keys = list(pairs)
    return {keys[index] for index in unproven}


# Read the start database's cells and output nets, as the patch step writes them
def read_inventory(path):
    cells = {}
    if not os.path.exists(path):
        fail(f"database inventory {path} is missing")
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "inst":
                continue
            outputs = dict(field.split("=", 1) for field in fields[3:])
            cells[fields[1]] = (fields[2], outputs)
    if not cells:
        fail(f"database inventory {path} lists no cells")
    return cells


class Patch:
    """The cells, nets and connections that carry the new cones into the start database"""

    def __init__(self, new, old, database, reuse):
        self.new = new
        self.old = old
        self.database = database
        self.reuse = reuse
        self.nets = {}
        self.cells = []
        self.registers = []
        self.connects = []
        self.reconnects = []
        self.removes = []
        self.copied = {}
        self.holds = {}
        self.inverted = {}
        self.ties = 0
        self.reused = set()
        self.names = set()
        self.equal = {}
        self.inserts = []

    def unique(self, name):
        name = database_name(name)
        if name in self.names or name in self.database:
            fail(f"name {name} is taken")
        self.names.add(name)
        return name

    def register_name(self, base):
        if base in self.old.registers:
            return database_name(self.old.registers[base])
        if base in self.new.registers:
            return database_name(self.new.registers[base])
        fail(f"register {base} is in neither netlist")

    # Give a reference to a net of the database or of the patch that carries a node's function
    def realize(self, node):
        key = self.new.nodes.keys[node]
        if key[0] == "PORT":
            return ("port", key[1])
        if key[0] == "REG":
            return ("reg", self.register_name(key[1]))
        if key[0] == "MACRO":
            return ("pin", database_name(key[1]), key[2])
        if key[0] == "GATE":
            return ("pin", database_name(key[1]), "GCLK")
        if key[0] == "UNDRIVEN":
            fail(f"the new netlist reads an undriven net bit {key[2]}")
        if key[0] == "CONST":
            return ("const", key[1])
        if node in self.reuse:
            self.reused.add(node)
            return ("net", self.reuse[node])
        if node in self.equal:
            return self.equal_net(node)
        if key[0] == "HOLD":
            return self.hold(node, key)
        if key[0] == "RECT":
            return self.rectify(node, key)
        if node in self.copied:
            return self.copied[node]
        if node not in self.new.first_cell:
            fail(f"node {node} has no cell in the new netlist")
        name, pin = self.new.first_cell[node]
        cell_type, pins, directions, cell_kind = self.new.cells[name]
        copy = self.unique(eco_name(name))
        self.cells.append((copy, cell_type))
        for output, bit in pins.items():
            if directions[output] != "output":
                continue
            net_name = self.new.net_name(bit) or f"{name}_{output}"
            net = self.unique(eco_name(net_name))
            self.connects.append((copy, output, ("new", net)))
            output_node = self.new.node(bit)
            self.copied[output_node] = ("new", net)
        for input_pin, bit in pins.items():
            if directions[input_pin] == "input":
                self.connect(copy, input_pin, self.realize(self.new.node(bit)))
        return self.copied[node]

    # Combine a start end point's old function with one term of the new cone: old | term or old & term
    def rectify(self, node, key):
        if node in self.copied:
            return self.copied[node]
        operator, start, term, inverted = key[1:]
        tag = len(self.copied)
        term_reference = self.realize(term)
        if inverted:
            inverter = self.unique(f"eco_rectify_{tag}_invert")
            net = self.unique(f"eco_rectify_{tag}_term")
            self.cells.append((inverter, HOLD_INVERTER))
            self.connects.append((inverter, "Y", ("new", net)))
            self.connect(inverter, "A", term_reference)
            term_reference = ("new", net)
        gate = self.unique(f"eco_rectify_{tag}")
        net = self.unique(f"eco_rectify_{tag}_y")
        self.cells.append((gate, RECTIFY_GATES[operator]))
        self.connects.append((gate, "Y", ("new", net)))
        self.connect(gate, "A", self.realize(start))
        self.connect(gate, "B", term_reference)
        self.copied[node] = ("new", net)
        return self.copied[node]

    # Put a gate on a start net: its loads move to net AND or OR a term
    def insert(self, net, operator, term, inverted):
        tag = len(self.inserts)
        term_reference = self.realize(term)
        if inverted:
            inverter = self.unique(f"eco_rectify_net_{tag}_invert")
            inverted_net = self.unique(f"eco_rectify_net_{tag}_term")
            self.cells.append((inverter, HOLD_INVERTER))
            self.connects.append((inverter, "Y", ("new", inverted_net)))
            self.connect(inverter, "A", term_reference)
            term_reference = ("new", inverted_net)
        gate = self.unique(f"eco_rectify_net_{tag}")
        output = self.unique(f"eco_rectify_net_{tag}_y")
        self.cells.append((gate, RECTIFY_GATES[operator]))
        self.connects.append((gate, "Y", ("new", output)))
        self.connect(gate, "B", term_reference)
        self.inserts.append((net, gate, output))

    # Take a start net proved equal to a node, through an inverter where it has the other polarity
    def equal_net(self, node):
        if node in self.copied:
            return self.copied[node]
        start, inverted = self.equal[node]
        reference = self.realize(start)
        if inverted:
            inverter = self.unique(f"eco_inverter_{len(self.copied)}")
            net = self.unique(f"eco_inverter_{len(self.copied)}_y")
            self.cells.append((inverter, HOLD_INVERTER))
            self.connects.append((inverter, "Y", ("new", net)))
            self.connect(inverter, "A", reference)
            reference = ("new", net)
        self.copied[node] = reference
        return reference

    # Connect a pin, with a tie cell of its own for a constant
    def connect(self, inst, pin, reference):
        if reference[0] == "const":
            self.ties += 1
            tie = self.unique(f"eco_tie_{self.ties}")
            master = "TIEHIx1_ASAP7_75t_L" if reference[1] == "1" else "TIELOx1_ASAP7_75t_L"
            net = self.unique(f"eco_tie_{self.ties}_net")
            self.cells.append((tie, master))
            self.connects.append((tie, "H" if reference[1] == "1" else "L", ("new", net)))
            reference = ("new", net)
        self.connects.append((inst, pin, reference))

    # Hold a register behind a dissolved clock gate with a multiplexer on D: enable ? D : Q
    def hold(self, node, key):
        if node in self.holds:
            return self.holds[node]
        enable, data, register = key[1], key[2], key[3]
        register_base_name = self.new.nodes.keys[register][1]
        tag = len(self.holds)
        if enable not in self.inverted:
            inverter = self.unique(f"eco_hold_enable_{len(self.inverted)}")
            net = self.unique(f"eco_hold_enable_{len(self.inverted)}_n")
            self.cells.append((inverter, HOLD_INVERTER))
            self.connects.append((inverter, "Y", ("new", net)))
            self.connect(inverter, "A", self.realize(enable))
            self.inverted[enable] = ("new", net)
        if register not in self.inverted:
            inverter = self.unique(f"eco_hold_state_{tag}")
            net = self.unique(f"eco_hold_state_{tag}_q")
            self.cells.append((inverter, HOLD_INVERTER))
            self.connects.append((inverter, "Y", ("new", net)))
            self.connect(inverter, "A", ("reg", self.register_name(register_base_name)))
            self.inverted[register] = ("new", net)
        mux = self.unique(f"eco_hold_{tag}")
        net = self.unique(f"eco_hold_{tag}_d")
        self.cells.append((mux, HOLD_MUX))
        self.connects.append((mux, "Y", ("new", net)))
        self.connect(mux, "A1", self.realize(enable))
        self.connect(mux, "A2", self.realize(data))
        self.connect(mux, "B1", self.inverted[enable])
        self.connect(mux, "B2", self.inverted[register])
        self.holds[node] = ("new", net)
        return self.holds[node]


def reference_fields(reference):
    return "\t".join(reference)


# Compare the old and the new synthesis and write the patch
def make_patch():
    old_path = setting("ECO_OLD_SYNTH")
    new_path = setting("ECO_NEW_SYNTH")
    inventory_path = setting("ECO_INVENTORY")
    patch_path = setting("ECO_PATCH")
    work = os.environ.get("ECO_WORK") or os.path.dirname(os.path.abspath(patch_path))
    os.makedirs(work, exist_ok=True)
    nodes = Nodes()
    old = Netlist("old", old_path, work, nodes, False)
    new = Netlist("new", new_path, work, nodes, False)
    database = read_inventory(inventory_path)
    say(f"start database: {len(database)} cells in the inventory")

    # Dissolve the clock gates that the new netlist adds, since the tree above the leaves stays
    new.dissolved = set(new.gates) - set(old.gates)
    for gate in sorted(new.dissolved):
        say(f"clock gate {gate} is new and becomes a hold multiplexer on each of its registers")
    for gate in sorted(set(old.gates) - set(new.gates)):
        say(f"clock gate {gate} is gone from the new netlist")

    # Check every old register against the start database
    for base, name in old.registers.items():
        if database_name(name) not in database:
            fail(f"register {name} of the old netlist is not in the start database")
    old_points = old.endpoints()
    new_points = new.endpoints()

    # Sort the end points: the same structure, different structure, new, gone
    same = []
    candidates = {}
    for key, node in new_points.items():
        if key in old_points:
            if old_points[key] == node:
                same.append(key)
            else:
                candidates[key] = (old_points[key], node)
    added_registers = sorted(base for base in new.registers if base not in old.registers)
    removed_registers = sorted(base for base in old.registers if base not in new.registers)
    for key in new_points:
        if key not in old_points and not (key[0] in ("D", "CLK") and key[1] in added_registers):
            fail(f"end point {endpoint_text(key)} is new and is not a register's: the patch adds no port, macro or kept clock gate")
    for key in old_points:
        if key not in new_points and not (key[0] in ("D", "CLK") and key[1] in removed_registers) and \
                not (key[0] == "PIN" and key[1] in old.gates and key[1] not in new.gates):
            fail(f"end point {endpoint_text(key)} of the old netlist has no counterpart in the new one")
    say(f"{len(new_points)} end points: {len(same)} structurally equal, {len(candidates)} differ in structure, "
        f"{len(added_registers)} new registers, {len(removed_registers)} registers gone")

    # Keep every existing register on its clock
    for key in candidates:
        if key[0] == "CLK" or (key[0] == "PIN" and key[2] in ("CLK",)):
            old_key = nodes.keys[candidates[key][0]]
            new_key = nodes.keys[candidates[key][1]]
            fail(f"{endpoint_text(key)} moves from clock {endpoint_text(old_key)} to {endpoint_text(new_key)}, "
                 "which the patch does not do")

    # Prove the structurally different end points equal or different
    different = prove_pairs(nodes, candidates, work, "old_new")
    proved_equal = len(candidates) - len(different)
    say(f"SAT: {proved_equal} end points proved equal, {len(different)} changed")
    for key in sorted(different, key=endpoint_text):
        say(f"changed {endpoint_text(key)}")

    # Reuse start cells whose output carries a node that the new cones need
    reuse = {}
    for bit, node in old.memo.items():
        if bit not in old.driver:
            continue
        name, pin = old.driver[bit]
        cell_type, pins, directions, cell_kind = old.cells[name]
        if cell_kind != "logic":
            continue
        entry = database.get(database_name(name))
        if entry is None or family(entry[0]) != family(cell_type) or pin not in entry[1]:
            continue
        reuse.setdefault(node, entry[1][pin])
    say(f"{len(reuse)} start nets can carry a node of the new cones")

    # Find start nets and cut points that carry a needed function in another structure: equal
    # random simulation first, then a proof of each pair
    simulator = Simulator(nodes, library()[0])
    by_value = collections.defaultdict(list)
    for node in set(old.memo.values()):
        key = nodes.keys[node]
        if node in reuse or key[0] in ("PORT", "MACRO") or (key[0] == "REG" and key[1] in new.registers):
            value = simulator.value(node)
            if value not in (0, simulator.mask):
                by_value[value].append(node)
    targets = [new_points[key] for key in different] + [new_points[("D", base)] for base in added_registers]
    equal = {}
    refuted = set()
    for round_number in range(1, 21):
        pending = {}
        visited = set()
        stack = list(targets)
        while stack:
            node = stack.pop()
            if node in visited:
                continue
            visited.add(node)
            key = nodes.keys[node]
            if key[0] not in ("CELL", "HOLD") or node in reuse or node in equal:
                continue
            value = simulator.value(node)
            choice = None
            for inverted, wanted in ((False, value), (True, ~value & simulator.mask)):
                for candidate in by_value.get(wanted, []):
                    if candidate != node and (node, candidate, inverted) not in refuted:
                        choice = (node, candidate, inverted)
                        break
                if choice:
                    break
            if choice:
                pending[choice] = (node, nodes.get(("NOT", choice[1])) if choice[2] else choice[1])
                continue
            if key[0] == "CELL":
                stack.extend(child for pin, child in key[3])
            else:
                stack.extend(key[1:])
        if not pending:
            break
        refused = prove_pairs(nodes, pending, work, f"reuse_{round_number}")
        for choice in pending:
            if choice in refused:
                refuted.add(choice)
            else:
                equal[choice[0]] = (choice[1], choice[2])
    say(f"{len(equal)} nodes of the new cones proved equal to start nets of another structure, "
        f"{sum(1 for node in equal if equal[node][1])} of them inverted, {len(refuted)} candidates refuted")

    # Count the cells that copying a node's cone would add
    def copy_cost(node, seen):
        stack = [node]
        count = 0
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = nodes.keys[current]
            if key[0] not in ("CELL", "HOLD") or current in reuse:
                continue
            if current in equal:
                count += int(equal[current][1])
                continue
            count += 1 if key[0] == "CELL" else 3
            stack.extend(child for pin, child in key[3]) if key[0] == "CELL" else stack.extend(key[1:])
        return count

    # Rectify changed end points at one start net instead: every load of the net takes the net ANDed or
    # ORed with a new register's output, where that gives each end point behind the net its new function
    # and leaves the others as they are. A candidate must mend a difference that simulation sees, then
    # SAT proves every end point behind it.
    drivers = collections.Counter()
    parents = collections.defaultdict(set)
    for bit, node in old.memo.items():
        if bit in old.driver and old.cells[old.driver[bit][0]][3] == "logic":
            drivers[node] += 1
    for node in set(old.memo.values()):
        key = nodes.keys[node]
        if key[0] == "CELL":
            for pin, child in key[3]:
                parents[child].add(node)
    roots = collections.defaultdict(list)
    for key, node in old_points.items():
        roots[node].append(key)
        simulator.value(node)
    levels = {}

    def level(node):
        stack = [node]
        while stack:
            current = stack[-1]
            key = nodes.keys[current]
            children = [child for pin, child in key[3]] if key[0] == "CELL" else []
            pending = [child for child in children if child not in levels]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            levels[current] = 1 + max((levels[child] for child in children), default=0)
        return levels[node]

    def cone_of(node):
        seen = set()
        stack = [node]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = nodes.keys[current]
            if key[0] == "CELL":
                stack.extend(child for pin, child in key[3])
            elif key[0] in ("HOLD", "NOT"):
                stack.extend(key[1:])
        return seen

    # Terms: a new register's output, or a node of the new cones that reads one and costs at most two cells
    new_leaves = set()
    candidates_x = set()
    terms = set()
    for key in different:
        cone = cone_of(new_points[key])
        leaves = {node for node in cone if nodes.keys[node][0] == "REG" and nodes.keys[node][1] in added_registers}
        new_leaves |= leaves
        for node in cone:
            if nodes.keys[node][0] == "CELL" and cone_of(node) & leaves and copy_cost(node, set()) <= 2:
                terms.add(node)
        candidates_x |= {node for node in cone_of(old_points[key]) if node in reuse and drivers[node] == 1}
    terms |= new_leaves
    visible = {key for key in different if simulator.value(old_points[key]) != simulator.value(new_points[key])}
    say(f"simulation tells {len(visible)} of {len(different)} changed end points from their start function")
    trials = []
    for x in candidates_x:
        above = {x}
        stack = [x]
        while stack and len(above) <= 5000:
            for parent in parents[stack.pop()]:
                if parent not in above:
                    above.add(parent)
                    stack.append(parent)
        if len(above) > 5000:
            continue
        fanout = [key for node in above for key in roots.get(node, [])]
        if not any(key in visible for key in fanout) or any(key not in new_points for key in fanout):
            continue
        order = sorted(above - {x}, key=level)
        x_value = simulator.value(x)
        for term in terms:
            for inverted in (False, True):
                term_value = ~simulator.value(term) & simulator.mask if inverted else simulator.value(term)
                for operator in ("AND", "OR"):
                    values = {x: (x_value & term_value if operator == "AND" else x_value | term_value)}
                    for node in order:
                        key = nodes.keys[node]
                        function = simulator.function(nodes.cell_type[node], key[2], [pin for pin, child in key[3]])
                        values[node] = function(*[values.get(child, simulator.values.get(child)) for pin, child in key[3]]) & simulator.mask
                    if all(values.get(old_points[key], simulator.values[old_points[key]]) == simulator.value(new_points[key])
                           for key in fanout):
                        mended = [key for key in fanout if key in different]
                        trials.append((len(mended), x, operator, term, inverted, above, fanout))
    # Prefer a register output to a gate, and no inverter
    def term_cost(trial):
        return int(nodes.keys[trial[3]][0] == "CELL") + int(trial[4])

    trials.sort(key=lambda trial: (-trial[0], term_cost(trial), level(trial[1])))
    say(f"{len(trials)} single-net rectifications of {len(candidates_x)} start nets by {len(terms)} terms pass simulation")

    # Prove the best rectifications, each with every end point behind its net
    def substitute(node, x, replacement, above, memo):
        if node == x:
            return replacement
        if node not in above or nodes.keys[node][0] != "CELL":
            return node
        if node not in memo:
            key = nodes.keys[node]
            inputs = tuple((pin, substitute(child, x, replacement, above, memo)) for pin, child in key[3])
            memo[node] = nodes.get(("CELL", key[1], key[2], inputs), nodes.cell_type[node])
        return memo[node]

    rectified = []
    claimed = set()
    for round_number in range(1, 6):
        batch = []
        per_set = collections.Counter()
        for trial in trials:
            mended = frozenset(key for key in trial[6] if key in different)
            if claimed & set(trial[6]) or not mended or per_set[mended] >= 3 or len(batch) >= 40:
                continue
            per_set[mended] += 1
            batch.append(trial)
        if not batch:
            break
        pairs = {}
        for index, (score, x, operator, term, inverted, above, fanout) in enumerate(batch):
            replacement = nodes.get(("RECT", operator, x, term, inverted))
            memo = {}
            for key in fanout:
                pairs[(index, key)] = (new_points[key], substitute(old_points[key], x, replacement, above, memo))
        refused = prove_pairs(nodes, pairs, work, f"rectify_{round_number}")
        for index, (score, x, operator, term, inverted, above, fanout) in enumerate(batch):
            if any((index, key) in refused for key in fanout) or claimed & set(fanout):
                continue
            rectified.append((x, operator, term, inverted, fanout))
            claimed |= set(fanout)
            term_name = nodes.keys[term][1] if nodes.keys[term][0] == "REG" else f"a {nodes.keys[term][1]} gate"
            say(f"start net {reuse[x]} becomes net {operator} {'not ' if inverted else ''}{term_name}: "
                f"{sum(1 for key in fanout if key in different)} changed and {sum(1 for key in fanout if key not in different)} "
                f"unchanged end points behind it, all proved")
        trials = [trial for trial in trials if not claimed & set(trial[6])]
    different_left = different - claimed

    # Rewrite a changed end point as its start function ORed or ANDed with one node of its new cone,
    # where that copies fewer cells than the whole cone. Simulation rarely reaches the decodes that
    # tell such rewrites apart, so every rewrite that it allows, cheapest first, goes to SAT at once.
    trials = {}
    for key in sorted(different_left, key=endpoint_text):
        start, target = old_points[key], new_points[key]
        if start not in reuse and nodes.keys[start][0] not in ("PORT", "MACRO", "REG"):
            continue
        start_value = simulator.value(start)
        target_value = simulator.value(target)
        full = copy_cost(target, set())
        cone = set()
        copy_cost(target, cone)
        options = []
        for term in cone:
            if nodes.keys[term][0] not in ("CELL", "HOLD", "PORT", "REG", "MACRO") or term == target:
                continue
            value = simulator.value(term)
            for inverted in (False, True):
                term_value = ~value & simulator.mask if inverted else value
                for operator in ("OR", "AND"):
                    result = start_value | term_value if operator == "OR" else start_value & term_value
                    cost = copy_cost(term, set()) + 1 + int(inverted)
                    if result == target_value and cost < full:
                        options.append((cost, operator, term, inverted))
        for cost, operator, term, inverted in sorted(options, key=lambda option: option[0])[:200]:
            trials[(key, operator, term, inverted)] = (target, nodes.get(("RECT", operator, start, term, inverted)), cost, full)
    refused = prove_pairs(nodes, {trial: entry[:2] for trial, entry in trials.items()}, work, "rewrite")
    best = {}
    for trial, (target, node, cost, full) in trials.items():
        if trial not in refused and (trial[0] not in best or cost < best[trial[0]][1]):
            best[trial[0]] = (node, cost, full)
    for key in sorted(best, key=endpoint_text):
        node, cost, full = best[key]
        say(f"{endpoint_text(key)} becomes its start function {nodes.keys[node][1]} one term of the new cone: "
            f"{cost} cells to add for {full}")
        new_points[key] = node

    # Copy the cones of changed end points and new registers
    patch = Patch(new, old, database, reuse)
    patch.equal = equal
    for base in added_registers:
        name = new.registers[base]
        cell_type, pins, directions, cell_kind = new.cells[name]
        match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$", cell_type)
        if not match:
            fail(f"new register {name} is a {cell_type}, which has no SDFH scan twin")
        master = f"SDFHx{match.group(1)}_ASAP7_75t_{'L' if match.group(2) == 'SL' else match.group(2)}"
        register = patch.unique(name)
        clock = new_points[("CLK", base)]
        clock_key = nodes.keys[clock]
        if clock_key[0] == "PORT":
            clock_reference = ("port", clock_key[1])
        elif clock_key[0] == "GATE" and clock_key[1] in old.gates:
            clock_reference = ("gate", database_name(clock_key[1]))
        else:
            fail(f"new register {name} is clocked by {endpoint_text(clock_key)}, which has no counterpart in the start database")
        qn_net = patch.unique(eco_name(new.net_name(pins["QN"]) or name + "_QN"))
        patch.registers.append((register, master, clock_reference))
        patch.connects.append((register, "QN", ("new", qn_net)))
    for base in added_registers:
        register = database_name(new.registers[base])
        if any(nodes.keys[node][0] == "UNDRIVEN" for node in cone_of(new_points[("D", base)])):
            fail(f"new register {new.registers[base]} has no counterpart in the old netlist and no driven cone on D")
        patch.connect(register, "D", patch.realize(new_points[("D", base)]))
    for key in sorted(different_left, key=endpoint_text):
        reference = patch.realize(new_points[key])
        if key[0] == "D":
            patch.reconnects.append(("pin", patch.register_name(key[1]), "D", reference))
        elif key[0] == "PIN":
            patch.reconnects.append(("pin", database_name(key[1]), key[2], reference))
        elif key[0] == "OUT":
            patch.reconnects.append(("port", key[1], "-", reference))
        else:
            fail(f"cannot patch end point {endpoint_text(key)}")
    for x, operator, term, inverted, fanout in rectified:
        patch.insert(reuse[x], operator, term, inverted)
    for base in removed_registers:
        patch.removes.append(database_name(old.registers[base]))

    # Write the patch, cells first, then the output pins, then the inputs and the end points
    with open(patch_path, "w") as handle:
        for key in sorted(different | claimed, key=endpoint_text):
            handle.write(f"endpoint\t{endpoint_text(key)}\n")
        for base in added_registers:
            handle.write(f"endpoint\tD/{base}\nendpoint\tCLK/{base}\n")
        for register, master, clock in patch.registers:
            handle.write(f"register\t{register}\t{master}\t{reference_fields(clock)}\n")
        for cell, master in patch.cells:
            handle.write(f"cell\t{cell}\t{master}\n")
        ordered = [entry for entry in patch.connects if entry[2][0] == "new"] + \
                  [entry for entry in patch.connects if entry[2][0] != "new"]
        for inst, pin, reference in ordered:
            handle.write(f"connect\t{inst}\t{pin}\t{reference_fields(reference)}\n")
        for target, name, pin, reference in patch.reconnects:
            handle.write(f"reconnect\t{target}\t{name}\t{pin}\t{reference_fields(reference)}\n")
        for net, gate, output in patch.inserts:
            handle.write(f"insert\t{net}\t{gate}\t{output}\n")
        for name in patch.removes:
            handle.write(f"remove\t{name}\n")
    renamed = [base for base in new.registers if base in old.registers and new.registers[base] != old.registers[base]]
    say(f"patch: {len(added_registers)} new registers, {len(different)} changed end points "
        f"({sum(1 for key in different if key[0] == 'D')} registers), {len(rectified)} start nets rectified, "
        f"{len(different_left)} end points rewired, {len(patch.cells)} cells to add "
        f"({patch.ties} ties, {len(patch.holds)} hold multiplexers), {len(patch.reused)} start nets reused, "
        f"{len(removed_registers)} registers to remove")
    for base in renamed:
        say(f"register {base} keeps its start name {old.registers[base]}, the new netlist calls it {new.registers[base]}")
    say(f"patch written to {patch_path}")


# Compare the patched netlist with the new synthesis on the end points that the patch names
def check_patch():
    new_path = setting("ECO_NEW_SYNTH")
    patched_path = setting("ECO_PATCHED_NETLIST")
    patch_path = setting("ECO_PATCH")
    work = os.environ.get("ECO_WORK") or os.path.dirname(os.path.abspath(patch_path))
    os.makedirs(work, exist_ok=True)
    nodes = Nodes()
    new = Netlist("new", new_path, work, nodes, True)
    patched = Netlist("patched", patched_path, work, nodes, True)
    names = []
    with open(patch_path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "endpoint":
                names.append(fields[1])
    if not names:
        fail(f"{patch_path} names no end point")
    new_points = {endpoint_text(key): node for key, node in new.endpoints().items()}
    patched_points = {endpoint_text(key): node for key, node in patched.endpoints().items()}
    pairs = {}
    same = 0
    for name in names:
        if name not in new_points:
            fail(f"end point {name} is not in the new netlist")
        if name not in patched_points:
            fail(f"end point {name} is not in the patched netlist")
        if new_points[name] == patched_points[name]:
            same += 1
        else:
            pairs[name] = (new_points[name], patched_points[name])
    for name, node in patched_points.items():
        if nodes.keys[node][0] == "UNDRIVEN":
            fail(f"patched netlist: end point {name} is undriven")
    different = prove_pairs(nodes, pairs, work, "new_patched")
    say(f"check: {len(names)} patched end points, {same} structurally equal, {len(pairs) - len(different)} proved equal, "
        f"{len(different)} different")
    for name in sorted(different):
        say(f"check: FAIL {name} differs from the new netlist")
    if different:
        sys.exit(1)
    say("check: PASS, every patched end point equals the new netlist")


if __name__ == "__main__":
    mode = sys.argv[1] if len(sys.argv) > 1 else ""
    if mode == "patch":
        make_patch()
    elif mode == "check":
        check_patch()
    else:
        fail("usage: eco_cones.py patch|check, with paths in ECO_OLD_SYNTH, ECO_NEW_SYNTH, ECO_INVENTORY, "
             "ECO_PATCH, ECO_PATCHED_NETLIST and ECO_WORK")
