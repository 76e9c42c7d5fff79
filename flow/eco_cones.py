#!/usr/bin/env python3
"""Writes the functional patch between two synthesized netlists as Tcl data for flow/eco.tcl."""

import argparse
import json
import os
import random
import re
import subprocess
import sys
import tempfile

FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_buf_")
TIE = re.compile(r"^sg13g2_tie")
PATTERN_BITS = 512
MASK = (1 << PATTERN_BITS) - 1


# FLATTENING
# Yosys flattens each netlist with the database's hierarchy separator, so that a cell
# inside a unit reads u_regs/NAME on both sides.
def flatten(netlist, libraries, out):
    script = "".join(f"read_liberty -lib {lib}; " for lib in libraries)
    script += f"read_verilog {netlist}; hierarchy -top ulr_rx; flatten -noscopeinfo -separator /; write_json {out}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    with open(out) as handle:
        return json.load(handle)["modules"]["ulr_rx"]


def port_bit_names(port, data):
    bits = data["bits"]
    if len(bits) == 1 and "offset" not in data:
        return [port]
    offset = data.get("offset", 0)
    if data.get("upto"):
        return [f"{port}[{offset + len(bits) - 1 - k}]" for k in range(len(bits))]
    return [f"{port}[{offset + k}]" for k in range(len(bits))]


# Output functions from the Liberty, for simulation only: every conclusion drawn from
# them is proven by ABC on Yosys's own reading of the Liberty.
def cell_functions(liberty):
    parts = re.split(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", open(liberty).read())
    functions = {}
    for cell, body in zip(parts[1::2], parts[2::2]):
        for pin, function in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]*)\"", body, re.S):
            functions[(cell, pin)] = function
    return functions


# Yosys names a register after its signal and its cell type ($_DFFE_PN0P_ and the
# like), and a changed enable can change the type, so registers are matched by signal.
def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+$", "", name)


class Netlist:
    def __init__(self, module):
        # Antenna diodes and other cells without an output carry no logic. A final netlist
        # (the start of a second ECO) has them.
        self.cells = {name: cell for name, cell in module["cells"].items()
                      if "output" in cell.get("port_directions", {}).values()}
        self.key_of = {name: register_key(name) for name in self.cells}
        self.name_of = {key: name for name, key in self.key_of.items()}
        self.driver = {}
        self.endpoints = {}
        self.net_names = {}
        for port, data in module["ports"].items():
            for name, bit in zip(port_bit_names(port, data), data["bits"]):
                if data["direction"] == "input":
                    self.driver[bit] = ("port", name)
                else:
                    self.endpoints[("port", name)] = bit
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for bus, bits in cell["connections"].items():
                for k, bit in enumerate(bits):
                    pin = bus if len(bits) == 1 else f"{bus}[{k}]"
                    if directions.get(bus) == "output":
                        self.driver[bit] = ("pin", name, pin)
                    elif self.is_leaf(name):
                        self.endpoints[("pin", self.key_of[name], pin)] = bit
        for name, data in module["netnames"].items():
            for k, bit in enumerate(data["bits"]):
                if isinstance(bit, int) and not data.get("hide_name"):
                    self.net_names.setdefault(bit, name if len(data["bits"]) == 1 else f"{name}[{data.get('offset', 0) + k}]")

    def kind(self, name):
        return self.cells[name]["type"]

    # Flops, clock gates and macros end a cone; their outputs are its leaves.
    def is_leaf(self, name):
        kind = self.kind(name)
        return bool(FLOP.match(kind) or CLOCK_GATE.match(kind) or not kind.startswith("sg13g2_"))

    def is_flop(self, name):
        return bool(FLOP.match(self.kind(name)))

    # The name of a leaf as both netlists know it
    def leaf_id(self, source):
        if source[0] == "port":
            return source
        return ("pin", self.key_of[source[1]], source[2])

    def gate_of(self, bit):
        source = self.driver.get(bit)
        if isinstance(bit, str) or source is None or source[0] == "port" or self.is_leaf(source[1]):
            return None
        return source

    def inputs(self, name, output):
        return [(pin, bits[0]) for pin, bits in sorted(self.cells[name]["connections"].items()) if pin != output]

    # Gates in a topological order, inputs first
    def ordered_gates(self):
        order = []
        state = {}
        for start in self.cells:
            if self.is_leaf(start) or start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if name in state:
                    continue
                state[name] = 1
                stack.append((name, True))
                output = self.output_pin(name)
                for _, bit in self.inputs(name, output):
                    source = self.gate_of(bit)
                    if source and source[1] not in state:
                        stack.append((source[1], False))
        return order

    # Synthesis buffers are not copied: a net behind one stands for the net ahead of it.
    def through_buffers(self, bit):
        source = self.gate_of(bit)
        while source is not None and BUFFER.match(self.kind(source[1])):
            bit = self.cells[source[1]]["connections"]["A"][0]
            source = self.gate_of(bit)
        return bit

    def output_pin(self, name):
        cell = self.cells[name]
        return [pin for pin, direction in cell["port_directions"].items() if direction == "output"][0]


# STRUCTURAL SIGNATURES
# A net's signature is an integer shared by both netlists: equal structure on equal
# leaves gives an equal number. Buffers are transparent.
class Signatures:
    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def of_netlist(self, netlist):
        memo = {}
        for bit, source in netlist.driver.items():
            if source[0] == "port" or netlist.is_leaf(source[1]):
                memo[bit] = self.intern(netlist.leaf_id(source))
        for name in netlist.ordered_gates():
            output = netlist.output_pin(name)
            bit = netlist.cells[name]["connections"][output][0]
            kind = netlist.kind(name)
            inputs = netlist.inputs(name, output)
            values = [memo.get(b, self.intern(("const", b))) for _, b in inputs]
            if BUFFER.match(kind):
                memo[bit] = values[0]
            else:
                memo[bit] = self.intern((kind, output) + tuple(zip([p for p, _ in inputs], values)))
        for value in ("0", "1", "x", "z"):
            memo[value] = self.intern(("const", value))
        return memo


# RANDOM SIMULATION
# Every leaf gets the same random patterns in both netlists, by name.
def simulate(netlist, functions, seed, forced=None):
    compiled = {}
    values = {"0": 0, "1": MASK, "x": 0, "z": 0}
    for bit, source in netlist.driver.items():
        if source[0] == "port" or netlist.is_leaf(source[1]):
            values[bit] = random.Random(f"{seed}/{netlist.leaf_id(source)}").getrandbits(PATTERN_BITS)
    for bit, value in (forced or {}).items():
        values[bit] = value
    for name in netlist.ordered_gates():
        kind = netlist.kind(name)
        output = netlist.output_pin(name)
        key = (kind, output)
        if key not in compiled:
            if key not in functions:
                sys.exit(f"eco_cones: no function for {kind} {output}")
            expression = re.sub(r"[A-Za-z_]\w*", lambda m: f"v['{m.group(0)}']", functions[key])
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"^(0|1)$", lambda m: "MASK" if m.group(1) == "1" else "0", expression)
            compiled[key] = compile(expression, key[0], "eval")
        inputs = {pin: values.get(bit, 0) for pin, bit in netlist.inputs(name, output)}
        result = eval(compiled[key], {"MASK": MASK}, {"v": inputs}) & MASK
        values[netlist.cells[name]["connections"][output][0]] = result
    return values


# FUNCTIONAL CHECK
# Each check is a pair of expressions over nets of both netlists: ("base", bit),
# ("patched", bit), ("not", e), ("mux", select, when_0, when_1) or ("const", "0"). ABC
# compares them on a miter whose inputs are the shared leaves, and a check whose miter
# output it cannot sweep to zero counts as failed.
def proven_checks(base, patched, checks, liberty, workdir):
    if not checks:
        return set()
    leaf_names = {}
    lines = []
    wires = set()
    wanted = {"base": set(), "patched": set()}

    def collect(expression):
        if expression[0] in wanted:
            wanted[expression[0]].add(expression[1])
        elif expression[0] != "const":
            for part in expression[1:]:
                collect(part)

    for pair in checks:
        collect(pair[0])
        collect(pair[1])

    def emit(netlist, tag, bits):
        done = set()

        def net(bit):
            if isinstance(bit, str):
                return "1'b1" if bit == "1" else "1'b0"
            source = netlist.driver.get(bit)
            if source is None:
                return "1'b0"
            if source[0] == "port" or netlist.is_leaf(source[1]):
                return leaf_names.setdefault(netlist.leaf_id(source), f"l{len(leaf_names)}")
            wires.add(f"{tag}{bit}")
            return f"{tag}{bit}"

        stack = list(bits)
        while stack:
            source = netlist.gate_of(stack.pop())
            if source is None or source[1] in done:
                continue
            name = source[1]
            done.add(name)
            cell = netlist.cells[name]
            pins = ", ".join(f".{pin}({net(b[0])})" for pin, b in sorted(cell["connections"].items()))
            lines.append(f"  {cell['type']} {tag}c{len(lines)} ({pins});")
            stack.extend(b for _, b in netlist.inputs(name, netlist.output_pin(name)))
        return {bit: net(bit) for bit in bits}

    names = {"base": emit(base, "g", wanted["base"]), "patched": emit(patched, "p", wanted["patched"])}

    def render(expression):
        kind = expression[0]
        if kind in names:
            return names[kind][expression[1]]
        if kind == "const":
            return "1'b1" if expression[1] == "1" else "1'b0"
        if kind == "not":
            return f"~({render(expression[1])})"
        if kind == "and":
            return f"(({render(expression[1])}) & ({render(expression[2])}))"
        return f"(({render(expression[1])}) ? ({render(expression[3])}) : ({render(expression[2])}))"

    body = [f"  wire {w};" for w in sorted(wires)] + lines
    body += [f"  assign d{k} = ({render(a)}) ^ ({render(b)});" for k, (a, b) in enumerate(checks)]
    ports = [f"input {name}" for name in leaf_names.values()] + [f"output d{k}" for k in range(len(checks))]
    verilog = os.path.join(workdir, "miter.v")
    blif = os.path.join(workdir, "miter.blif")
    swept = os.path.join(workdir, "swept.blif")
    with open(verilog, "w") as handle:
        handle.write("module eco_miter(" + ", ".join(ports) + ");\n" + "\n".join(body) + "\nendmodule\n")
    script = f"read_liberty -ignore_miss_func {liberty}; read_verilog {verilog}; hierarchy -top eco_miter; "
    script += f"flatten; techmap; opt_clean; write_blif {blif}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    subprocess.run(["yosys-abc", "-c", f"read_blif {blif}; strash; dc2; fraig -C 10000; write_blif {swept}"],
                   check=True, stdout=subprocess.DEVNULL)
    text = open(swept).read().replace("\\\n", "")
    zero = set()
    for match in re.finditer(r"^\.names (d\d+)\n((?:[ 01-]+\n)*)", text, re.M):
        rows = match.group(2).split()
        if not rows or rows == ["0"]:
            zero.add(int(match.group(1)[1:]))
    return zero


# Pairs (base bit, patched bit, complement) proven equal
def proven_pairs(base, patched, pairs, liberty, workdir):
    checks = [(("base", b), ("not", ("patched", p)) if inverted else ("patched", p)) for b, p, inverted in pairs]
    return {pairs[k] for k in proven_checks(base, patched, checks, liberty, workdir)}


# DATABASE NAMES
# The database escapes brackets in instance names, and scan replacement appended a
# number to some flops' names.
def database_names(path):
    names = {}
    suffixed = {}
    for name in open(path).read().split("\n"):
        if not name:
            continue
        plain = name.replace("\\", "")
        names[plain] = name
        match = re.match(r"^(.*)_\d+$", plain)
        if match:
            suffixed.setdefault(match.group(1), name)
    for plain, name in suffixed.items():
        names.setdefault(plain, name)
    return names


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


# CONE REMAPPING
# Every added cell counts against an ECO's budget, and the patched synthesis maps a cone
# in the context of the whole design. The cones to copy are therefore mapped again on
# their own, by ABC against the same Liberty and clock period, with the cut points and
# leaves as inputs and every net that the patch reads as an output. The new mapping
# stands only if it has fewer cells and ABC proves the two mappings equivalent.
REMAP_DONT_USE = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1", "sg13g2_sighold",
                  "sg13g2_antennanp", "sg13g2_ebufn_2", "sg13g2_ebufn_4", "sg13g2_ebufn_8", "sg13g2_einvn_2",
                  "sg13g2_einvn_4", "sg13g2_einvn_8", "sg13g2_lgcp_1", "sg13g2_slgcp_1"]


def remap_cone(netlist, cells, outputs, liberty, period_ps, workdir):
    cell_set = set(cells)
    inside = {}
    for name in cells:
        out_pin = netlist.output_pin(name)
        inside[netlist.cells[name]["connections"][out_pin][0]] = name
    inputs = {}
    body = []

    def net(bit):
        bit = netlist.through_buffers(bit)
        if isinstance(bit, str):
            return "1'b1" if bit == "1" else "1'b0"
        if bit in inside:
            return f"w{bit}"
        return inputs.setdefault(bit, f"i{len(inputs)}")

    for k, name in enumerate(cells):
        cell = netlist.cells[name]
        pins = ", ".join(f".{pin}({net(bits[0])})" for pin, bits in sorted(cell["connections"].items()))
        body.append(f"  {cell['type']} c{k} ({pins});")
    outputs = sorted({netlist.through_buffers(bit) for bit in outputs} & set(inside))
    body += [f"  assign o{k} = w{bit};" for k, bit in enumerate(outputs)]
    ports = [f"input {n}" for n in inputs.values()] + [f"output o{k}" for k in range(len(outputs))]
    wires = [f"  wire w{bit};" for bit in inside]
    original = os.path.join(workdir, "cone.v")
    with open(original, "w") as handle:
        handle.write("module cone(" + ", ".join(ports) + ");\n" + "\n".join(wires + body) + "\nendmodule\n")
    remapped_json = os.path.join(workdir, "cone_remapped.json")
    dont_use = " ".join(f"-dont_use {cell}" for cell in REMAP_DONT_USE)
    script = (f"read_liberty -ignore_miss_func {liberty}; read_verilog {original}; hierarchy -top cone; flatten -noscopeinfo; "
              f"techmap; opt -fast; write_blif {workdir}/cone_a.blif; "
              f"abc -D {period_ps} -liberty {liberty} {dont_use}; opt_clean; write_json {remapped_json}; "
              f"design -reset; read_liberty -ignore_miss_func {liberty}; read_json {remapped_json}; hierarchy -top cone; "
              f"flatten -noscopeinfo; techmap; opt -fast; write_blif {workdir}/cone_b.blif")
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    module = json.load(open(remapped_json))["modules"]["cone"]
    new_cells = {name: cell for name, cell in module["cells"].items() if cell["type"].startswith("sg13g2_")}
    if len(new_cells) != len(module["cells"]):
        return cells, "the remapping left cells outside the library"
    # The library's combinational cells drive X or Y, and every other pin is an input.
    for cell in new_cells.values():
        cell["port_directions"] = {pin: "output" if pin in ("X", "Y") else "input" for pin in cell["connections"]}
    result = subprocess.run(["yosys-abc", "-c", f"cec {workdir}/cone_a.blif {workdir}/cone_b.blif"],
                            capture_output=True, text=True)
    if "Networks are equivalent" not in result.stdout:
        return cells, "ABC did not prove the remapped cone equivalent"
    # Port bits of the remapped module stand for the original nets.
    bit_of = {}
    for port, data in module["ports"].items():
        original_bit = list(inputs)[int(port[1:])] if port[0] == "i" else outputs[int(port[1:])]
        bit_of[data["bits"][0]] = original_bit
    drivers = {}
    for name, cell in new_cells.items():
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                drivers[cell["connections"][pin][0]] = name
    for port, data in module["ports"].items():
        if port[0] == "o" and data["bits"][0] not in drivers:
            return cells, f"remapped output {port} is not driven by a cell"
    # Buffers that ABC placed are dropped: their loads read the buffer's input.
    alias = {}
    for name, cell in list(new_cells.items()):
        if BUFFER.match(cell["type"]):
            out_bit = cell["connections"]["X"][0]
            if out_bit in bit_of:
                return cells, "a remapped output is a buffer"
            alias[out_bit] = cell["connections"]["A"][0]
            del new_cells[name]
    if len(new_cells) >= len(cells):
        return cells, f"the remapping has {len(new_cells)} cells, no fewer"

    fresh = {}

    def translate(bit):
        while bit in alias:
            bit = alias[bit]
        if isinstance(bit, str):
            return bit
        if bit in bit_of:
            return bit_of[bit]
        return fresh.setdefault(bit, 10 ** 9 + len(fresh))

    names = []
    for k, (name, cell) in enumerate(sorted(new_cells.items())):
        new_name = f"eco_remap/c{k}"
        connections = {pin: [translate(bits[0])] for pin, bits in cell["connections"].items()}
        if any(isinstance(bits[0], str) for bits in connections.values()):
            return cells, "the remapping tied a pin to a constant"
        netlist.cells[new_name] = {"type": cell["type"], "port_directions": cell["port_directions"],
                                   "connections": connections}
        netlist.key_of[new_name] = new_name
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                netlist.driver[connections[pin][0]] = ("pin", new_name, pin)
        names.append(new_name)
    for name in cells:
        del netlist.cells[name]
    return names, f"{len(cells)} cells mapped again to {len(names)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist that the start database was built from")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cells first, then the macros")
    parser.add_argument("--database-cells", required=True, help="instance names of the start database, one a line")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--out", required=True, help="Tcl patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--period-ps", type=int, default=8333, help="clock period for the cone remapping")
    args = parser.parse_args()
    database_cells = database_names(args.database_cells)
    functions = cell_functions(args.liberty[0])

    with tempfile.TemporaryDirectory() as workdir:
        base = Netlist(flatten(args.base, args.liberty, os.path.join(workdir, "base.json")))
        patched = Netlist(flatten(args.patched, args.liberty, os.path.join(workdir, "patched.json")))
        signatures = Signatures()
        base_signature = signatures.of_netlist(base)
        patched_signature = signatures.of_netlist(patched)

        # CHANGED ENDPOINTS
        # The scan outputs are tied low in the RTL and driven by the chains in a final
        # netlist, so they are left out.
        differing = []
        for endpoint, bit in patched.endpoints.items():
            if endpoint[0] == "port" and endpoint[1].startswith("scan_out"):
                continue
            if endpoint not in base.endpoints or base_signature[base.endpoints[endpoint]] != patched_signature[bit]:
                differing.append(endpoint)
        suspects = [e for e in differing if e in base.endpoints and not (e[0] == "pin" and e[2] == "CLK")]
        equal = proven_pairs(base, patched, [(base.endpoints[e], patched.endpoints[e], False) for e in suspects],
                             args.liberty[0], workdir)
        changed = [e for e in differing if e not in base.endpoints or (base.endpoints[e], patched.endpoints[e], False) not in equal]

        # CUT POINTS
        # A patched cone stops at any net that an existing gate of the database already
        # drives with the same function or its complement, found by simulation and proven
        # by ABC. A complement costs one new inverter.
        base_values = simulate(base, functions, 1)
        patched_values = simulate(patched, functions, 1)
        existing = {}
        for bit, source in base.driver.items():
            if source[0] == "pin" and not base.is_leaf(source[1]) and not TIE.match(base.kind(source[1])) \
                    and not BUFFER.match(base.kind(source[1])) and source[1] in database_cells:
                value = base_values.get(bit)
                if value not in (None, 0, MASK):
                    existing.setdefault(value, (bit, False))
                    existing.setdefault(~value & MASK, (bit, True))
        clock_changes = [e for e in changed if e[0] == "pin" and patched.is_flop(patched.name_of[e[1]]) and e[2] == "CLK"]
        data_changes = [e for e in changed if e not in clock_changes]
        def condition_expression(bit):
            if not isinstance(bit, tuple):
                return ("patched", bit)
            _, leaf, active, other, other_active = bit
            first = ("patched", leaf) if active else ("not", ("patched", leaf))
            second = ("patched", other) if other_active else ("not", ("patched", other))
            return ("and", first, second)

        # ENABLE-STYLE CHANGES
        # An endpoint whose new function is its old one except where some condition
        # holds, and there a constant or its own register's value, takes a single gate
        # in front of its old net, with the condition's cone shared by every such
        # endpoint. A bus behind a new enable then costs a gate a bit, not its whole
        # datapath. Conditions are sought among the patched cones' nets by simulation,
        # and every rewrite is proven by ABC before it is used.
        def cone(bits):
            cells = set()
            seen = set()
            stack = list(bits)
            while stack:
                bit = patched.through_buffers(stack.pop())
                source = patched.gate_of(bit)
                if source is None or bit in seen:
                    continue
                seen.add(bit)
                if existing.get(patched_values.get(bit)) is not None:
                    continue
                cells.add(source[1])
                stack.extend(b for _, b in patched.inputs(source[1], source[2]))
            return cells, seen

        pool = set()
        for endpoint in data_changes:
            pool |= cone([patched.endpoints[endpoint]])[1]
        pool = sorted(bit for bit in pool if isinstance(bit, int) and patched_values.get(bit) not in (None, 0, MASK))
        condition_cost = {}

        def cost_of(bit):
            if bit not in condition_cost:
                condition_cost[bit] = len(cone([bit])[0])
            return condition_cost[bit]

        base_keys = {base.key_of[name] for name in base.cells if base.is_leaf(name)}
        new_leaf_bits = [patched.cells[name]["connections"]["Q"][0] for name in patched.cells
                         if patched.is_flop(name) and patched.key_of[name] not in base_keys]
        forced_memo = {}

        def forced_values(leaf, level):
            if (leaf, level) not in forced_memo:
                forced_memo[(leaf, level)] = simulate(patched, functions, 1, {leaf: MASK if level else 0})
            return forced_memo[(leaf, level)]

        rewrites = {}
        chosen = set()

        # The cheapest (value, condition) pair for which select ? value : old equals new
        # wherever old and new differ in the patterns, and old elsewhere. Values are
        # constants, the register's own output or a net of the endpoint's patched cone.
        def search(differ, new, values, conditions, independent):
            best = None
            for value, pattern, value_cost in values:
                agree = ~(new ^ pattern) & MASK
                if differ & ~agree:
                    continue
                for bit in pool:
                    if not independent(bit):
                        continue
                    for inverted in (False, True):
                        condition = ~conditions[bit] & MASK if inverted else conditions[bit]
                        if differ & ~condition or condition & ~agree:
                            continue
                        cost = 1 + value_cost + (0 if bit in chosen else cost_of(bit))
                        if best is None or cost < best[0]:
                            best = (cost, value, bit, inverted)
            return best

        def accept(endpoint, best):
            cost, value, bit, inverted = best
            chosen.add(bit)
            if isinstance(bit, tuple):
                chosen.add(bit[3])
            if value[0] == "patched":
                chosen.add(value[1])
            rewrites[endpoint] = (value, bit, inverted)

        deferred = []
        for endpoint in data_changes:
            if endpoint[0] != "pin" or endpoint not in base.endpoints:
                continue
            old = base_values.get(base.endpoints[endpoint])
            new_bit = patched.endpoints[endpoint]
            new = patched_values.get(new_bit)
            differ = old ^ new
            plain_cost = len(cone([new_bit])[0])
            own_cone = cone([new_bit])[1] - {patched.through_buffers(new_bit)}
            own_cone = sorted(bit for bit in own_cone if isinstance(bit, int))

            def candidate_values(simulated):
                values = [(("const", "0"), 0, 0), (("const", "1"), MASK, 0)]
                base_name = base.name_of[endpoint[1]]
                if endpoint[2] == "D" and base.is_flop(base_name):
                    q = base.cells[base_name]["connections"]["Q"][0]
                    values.append((("base", q), base_values[q], 0))
                values += [(("patched", bit), simulated[bit], 0 if bit in chosen else cost_of(bit)) for bit in own_cone]
                return values

            candidates = []
            if differ:
                found = search(differ, new, candidate_values(patched_values), patched_values, lambda bit: True)
                if found is not None:
                    candidates.append(found)
            # The condition may also be a new register's output, or its complement, ANDed
            # with a net that does not depend on it: the old function must hold with the
            # register at one value, and the rewrite with it at the other. Forcing the
            # register also reaches differences that the random patterns alone miss.
            for leaf in new_leaf_bits:
                for active in (True, False):
                    idle = forced_values(leaf, not active)
                    if idle.get(new_bit) != old:
                        continue
                    busy = forced_values(leaf, active)
                    differ_busy = old ^ busy[new_bit]
                    if not differ_busy:
                        continue
                    found = search(differ_busy, busy[new_bit], candidate_values(busy), busy,
                                   lambda bit: idle.get(bit) == busy.get(bit))
                    if found is not None:
                        cost, value, bit, inverted = found
                        term = ("and", leaf, active, bit, not inverted)
                        cost += 1 if term not in chosen else -cost_of(bit)
                        candidates.append((cost, value, term, False))
            if not candidates:
                continue
            best = min(candidates, key=lambda candidate: candidate[0])
            if best[0] >= plain_cost:
                deferred.append((endpoint, candidates))
                continue
            accept(endpoint, best)

        # A condition that several endpoints could share (the decode of one address for
        # a register's bits, say) is dear for the first endpoint and cheap for the rest.
        # Endpoints left over above are taken together by their shared net, and a group
        # is rewritten when it costs less than the plain copy of all its cones together.
        groups = {}
        for endpoint, candidates in deferred:
            for candidate in candidates:
                bit = candidate[2]
                shared = bit[3] if isinstance(bit, tuple) else bit
                members = groups.setdefault(shared, {})
                if endpoint not in members or candidate[0] < members[endpoint][0]:
                    members[endpoint] = candidate
        for shared, members in sorted(groups.items(), key=lambda item: -len(item[1])):
            members = {endpoint: best for endpoint, best in members.items() if endpoint not in rewrites}
            if len(members) < 2 or shared in chosen:
                continue
            shared_cost = cost_of(shared)
            group_cost = shared_cost + sum(best[0] - shared_cost for best in members.values())
            plain_cost = len(cone([patched.endpoints[endpoint] for endpoint in members])[0])
            print(f"eco_cones: a shared condition for {len(members)} endpoints costs {group_cost} cells, "
                  f"their plain cones {plain_cost}")
            if group_cost < plain_cost:
                for endpoint, best in members.items():
                    accept(endpoint, best)
        checks = []
        for endpoint, (value, bit, inverted) in rewrites.items():
            select = condition_expression(bit)
            old = ("base", base.endpoints[endpoint])
            checks.append((("patched", patched.endpoints[endpoint]),
                           ("mux", select, value, old) if inverted else ("mux", select, old, value)))
        proven = proven_checks(base, patched, checks, args.liberty[0], workdir)
        rewrites = {e: rewrite for k, (e, rewrite) in enumerate(rewrites.items()) if k in proven}

        rejected = set()
        for _ in range(6):
            cells = []
            cuts = {}
            seen = set()
            stack = [patched.endpoints[e] for e in data_changes if e not in rewrites]
            for value, bit, _ in rewrites.values():
                stack += [bit[1], bit[3]] if isinstance(bit, tuple) else [bit]
                if value[0] == "patched":
                    stack.append(value[1])
            while stack:
                bit = patched.through_buffers(stack.pop())
                source = patched.gate_of(bit)
                if source is None or bit in seen:
                    continue
                seen.add(bit)
                match = existing.get(patched_values.get(bit))
                if match is not None and (match[0], bit, match[1]) not in rejected:
                    cuts[bit] = match
                    continue
                cells.append(source[1])
                stack.extend(b for _, b in patched.inputs(source[1], source[2]))
            candidates = {(match[0], bit, match[1]) for bit, match in cuts.items()}
            unproven = candidates - proven_pairs(base, patched, sorted(candidates), args.liberty[0], workdir)
            if not unproven:
                break
            rejected.update(unproven)
        else:
            sys.exit("eco_cones: cut points still unproven after six rounds")

        read_nets = [patched.endpoints[e] for e in data_changes if e not in rewrites]
        for value, bit, _ in rewrites.values():
            read_nets += [bit[1], bit[3]] if isinstance(bit, tuple) else [bit]
            if value[0] == "patched":
                read_nets.append(value[1])
        copied_cells = len(cells)
        cells, remap_note = remap_cone(patched, cells, read_nets, args.liberty[0], args.period_ps, workdir)
        print(f"eco_cones: cone remapping: {remap_note}")

    base_leaves = {base.key_of[name] for name in base.cells if base.is_leaf(name)}
    patched_leaves = {patched.key_of[name] for name in patched.cells if patched.is_leaf(name)}
    new_flops = sorted(patched.name_of[key] for key in patched_leaves - base_leaves)
    removed_flops = sorted(base.name_of[key] for key in base_leaves - patched_leaves)

    # Database name of a leaf that the start has, by its key
    def database_name(key):
        name = base.name_of.get(key)
        if name not in database_cells:
            sys.exit(f"eco_cones: {key} is not in the start database")
        return database_cells[name]
    for name in new_flops:
        if not patched.is_flop(name):
            sys.exit(f"eco_cones: new cell {name} ({patched.kind(name)}) is neither a flop nor logic")
    for name in removed_flops:
        if not base.is_flop(name):
            sys.exit(f"eco_cones: {name} ({base.kind(name)}) is gone from the patched netlist and is no flop")

    # PATCH
    cell_name = {name: f"{args.prefix}_cell{k}" for k, name in enumerate(cells)}
    new_nets = {}
    inverters = {}

    def reference(bit):
        bit = patched.through_buffers(bit)
        if isinstance(bit, str):
            sys.exit(f"eco_cones: constant {bit} on a patched cone")
        if bit in cuts:
            base_bit, inverted = cuts[bit]
            source = base.driver[base_bit]
            if not inverted:
                return ["pin", database_cells[source[1]], source[2]]
            if bit not in inverters:
                inverters[bit] = (f"{args.prefix}_inverter{len(inverters)}", ["pin", database_cells[source[1]], source[2]])
            return ["net", new_nets.setdefault(bit, f"{args.prefix}_net{len(new_nets)}")]
        source = patched.driver.get(bit)
        if source is None:
            sys.exit(f"eco_cones: undriven net {patched.net_names.get(bit, bit)} on a patched cone")
        if source[0] == "port":
            return ["port", source[1]]
        if source[1] in cell_name:
            return ["net", new_nets.setdefault(bit, f"{args.prefix}_net{len(new_nets)}")]
        if source[1] in new_flops:
            return ["pin", escaped(source[1]), source[2]]
        return ["pin", database_name(patched.key_of[source[1]]), source[2]]

    lines = [f"set eco_prefix {args.prefix}", "set eco_new_flops {"]
    for name in new_flops:
        q = patched.cells[name]["connections"]["Q"][0]
        lines.append("  " + tcl_list([escaped(name), patched.kind(name), escaped(patched.net_names.get(q, name))]))
    lines += ["}", "set eco_removed_flops {"]
    lines += ["  {" + database_name(base.key_of[name]) + "}" for name in removed_flops]
    lines += ["}", "set eco_cells {"]
    for name in cells:
        cell = patched.cells[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            pins += [pin, tcl_list(reference(bits[0]))]
        lines.append("  {" + " ".join("{" + item + "}" for item in (cell_name[name], cell["type"], name)) + " {" + " ".join(pins) + "}}")
    endpoint_lines = []
    gates = []
    conditions = {}
    for endpoint in sorted(data_changes):
        target = list(endpoint)
        if target[0] == "pin":
            target[1] = database_name(target[1]) if target[1] in base_leaves else escaped(patched.name_of[target[1]])
        if endpoint not in rewrites:
            endpoint_lines.append("  {" + tcl_list(target) + " " + tcl_list(reference(patched.endpoints[endpoint])) + "}")
            continue
        # One gate in front of the old net: select ? value : old, or the reverse when
        # the condition is the complement of the net found.
        value, bit, inverted = rewrites[endpoint]
        name = f"{args.prefix}_enable{len(gates)}"
        output = ["net", f"{name}_net"]
        old = tcl_list(["oldnet", target[1], target[2]])
        if isinstance(bit, tuple):
            if bit not in conditions:
                _, leaf, active, other, other_active = bit
                condition = f"{args.prefix}_condition{len(conditions)}"
                first, second = tcl_list(reference(leaf)), tcl_list(reference(other))
                master, pins = {
                    (True, True): ("sg13g2_and2_1", f"A {first} B {second} X"),
                    (True, False): ("sg13g2_nor2b_1", f"A {second} B_N {first} Y"),
                    (False, True): ("sg13g2_nor2b_1", f"A {first} B_N {second} Y"),
                    (False, False): ("sg13g2_nor2_1", f"A {first} B {second} Y"),
                }[(active, other_active)]
                conditions[bit] = ["net", f"{condition}_net"]
                gates.append("  {" + " ".join("{" + item + "}" for item in (condition, master, "enable condition"))
                             + " {" + pins + " " + tcl_list(conditions[bit]) + "}}")
            select = tcl_list(conditions[bit])
        else:
            select = tcl_list(reference(bit))
        if value == ("const", "0"):
            master, pins = ("sg13g2_and2_1", f"A {select} B {old} X") if inverted else ("sg13g2_nor2b_1", f"A {select} B_N {old} Y")
        elif value == ("const", "1"):
            master, pins = ("sg13g2_nand2b_1", f"A_N {old} B {select} Y") if inverted else ("sg13g2_or2_1", f"A {select} B {old} X")
        else:
            other = tcl_list(["pin", target[1], "Q"] if value[0] == "base" else reference(value[1]))
            first, second = (other, old) if inverted else (old, other)
            master, pins = "sg13g2_mux2_1", f"A0 {first} A1 {second} S {select} X"
        gates.append("  {" + " ".join("{" + item + "}" for item in (name, master, "enable of " + " ".join(target[1:])))
                     + " {" + pins + " " + tcl_list(output) + "}}")
        endpoint_lines.append("  {" + tcl_list(target) + " " + tcl_list(output) + "}")
    lines += gates
    for bit, (name, source) in inverters.items():
        lines.append("  {" + " ".join("{" + item + "}" for item in (name, "sg13g2_inv_1", "complement of " + " ".join(source[1:])))
                     + " {A " + tcl_list(source) + " Y " + tcl_list(["net", new_nets[bit]]) + "}}")
    lines += ["}", "set eco_endpoints {"] + endpoint_lines
    lines += ["}", "set eco_clocks {"]
    for endpoint in sorted(clock_changes):
        source = patched.driver.get(patched.endpoints[endpoint])
        while source and source[0] == "pin" and BUFFER.match(patched.kind(source[1])):
            source = patched.driver.get(patched.cells[source[1]]["connections"]["A"][0])
        if source is None or (source[0] == "pin" and not CLOCK_GATE.match(patched.kind(source[1]))):
            sys.exit(f"eco_cones: the clock of {endpoint[1]} comes from neither a port nor a clock gate")
        if source[0] == "pin":
            source = ("pin", database_name(patched.key_of[source[1]]), source[2])
        name = database_name(endpoint[1]) if endpoint[1] in base_leaves else escaped(patched.name_of[endpoint[1]])
        lines.append("  {{" + name + "} " + tcl_list(source) + "}")
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # REPORT
    with open(args.report, "w") as handle:
        rows = [
            ("endpoints compared", len(patched.endpoints)),
            ("structure differs", len(differing)),
            ("proven equal", len(differing) - len(changed)),
            ("changed data endpoints", len(data_changes)),
            ("changed clock pins", len(clock_changes)),
            ("new flops", len(new_flops)),
            ("removed flops", len(removed_flops)),
            ("cone cells as synthesized", copied_cells),
            ("patched cone cells", len(cells)),
            ("cut points on existing nets", len(cuts)),
            ("inverters at cut points", len(inverters)),
            ("enable-style gates", len(rewrites)),
            ("enable conditions", len(conditions)),
        ]
        for label, value in rows:
            handle.write(f"{label:<30} {value:>8}\n")
        handle.write("\nchanged endpoints\n")
        for endpoint in sorted(changed):
            handle.write("  " + " ".join(endpoint[1:]) + "\n")
        handle.write("\nnew flops\n")
        handle.writelines(f"  {name}\n" for name in new_flops)
        handle.write("\nremoved flops\n")
        handle.writelines(f"  {name}\n" for name in removed_flops)
        handle.write("\npatched cone cells\n")
        handle.writelines(f"  {cell_name[name]:<16} {patched.kind(name):<18} {name}\n" for name in cells)
    print(open(args.report).read().split("\nchanged endpoints\n")[0])


if __name__ == "__main__":
    main()
