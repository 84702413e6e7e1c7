# ============================================================================
# cones.py    Changed fan-in cones between two synthesized netlists
# ============================================================================

import argparse
import hashlib
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Liberty pin directions and functions
# ----------------------------------------------------------------------------
def read_library(paths):
    outputs = defaultdict(set)
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as file:
            for line in file:
                found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)', line)
                if found:
                    if found.group(1) == "bus" or "[" not in found.group(2):
                        pin = found.group(2)
                    continue
                found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(pin)
                found = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if found and cell and pin:
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if re.fullmatch(r"[\w()~&|^ ]+", expression) and not expression.strip().startswith("I"):
                        functions[(cell, pin)] = compile(expression, cell, "eval")
                        functions[(cell, pin, "text")] = expression
    return outputs, functions


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bh][0-9a-fA-FxXzZ]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self, path, outputs):
        self.ports = {}       # bit name -> input or output
        self.vectors = {}     # name -> (msb, lsb)
        self.cells = {}       # name -> (type, {pin: net})
        self.alias = {}
        self.outputs = outputs
        self.read(path)
        self.index()

    def tokens(self, text):
        for match in TOKEN.finditer(text):
            escaped, word, literal, number, symbol = match.groups()
            if escaped is not None:
                yield ("id", escaped, True)
            elif word is not None:
                yield ("id", word, False)
            elif literal is not None:
                yield ("const", literal, False)
            elif number is not None:
                yield ("num", number, False)
            else:
                yield ("sym", symbol, False)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            items = list(self.tokens(statement))
            if not items:
                continue
            self.statement(items)

    def bits(self, items, position):
        """One expression from position; returns its bit nets (MSB first) and the next position."""
        kind, value, escaped = items[position]
        if kind == "sym" and value == "{":
            result = []
            position += 1
            while not (items[position][0] == "sym" and items[position][1] == "}"):
                if items[position][0] == "sym" and items[position][1] == ",":
                    position += 1
                    continue
                part, position = self.bits(items, position)
                result += part
            return result, position + 1
        if kind == "const":
            width, digits = value.split("'")
            base, digits = digits[0], digits[1:]
            number = int(digits.replace("x", "0").replace("z", "0"), 16 if base == "h" else 2)
            return ["1'b%d" % ((number >> k) & 1) for k in reversed(range(int(width)))], position + 1
        name = value
        position += 1
        if position < len(items) and items[position][0] == "sym" and items[position][1] == "[":
            index = items[position + 1][1]
            return ["%s[%s]" % (name, index)], position + 3
        if not escaped and name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, k) for k in range(msb, lsb + step, step)], position
        return [name], position

    def statement(self, items):
        kind, word, _ = items[0]
        if word in ("input", "output", "wire"):
            position = 1
            vector = None
            if items[1][1] == "[":
                vector = (int(items[2][1]), int(items[4][1]))
                position = 6
            name = items[position][1]
            if vector:
                self.vectors[name] = vector
                msb, lsb = vector
                step = -1 if msb >= lsb else 1
                names = ["%s[%d]" % (name, k) for k in range(msb, lsb + step, step)]
            else:
                names = [name]
            if word != "wire":
                for bit in names:
                    self.ports[bit] = word
            return
        if word == "assign":
            left, position = self.bits(items, 1)
            right, _ = self.bits(items, position + 1)
            for a, b in zip(left, right):
                self.alias[a] = b
            return
        # cell instance: TYPE NAME ( .PIN(expr), ... )
        cell_type = word
        name = items[1][1]
        pins = {}
        position = 3
        while position < len(items):
            kind, value, _ = items[position]
            if kind == "sym" and value == ".":
                pin = items[position + 1][1]
                nets, position = self.bits(items, position + 3)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    width = len(nets)
                    for k, net in enumerate(nets):
                        pins["%s[%d]" % (pin, width - 1 - k)] = net
            position += 1
        self.cells[name] = (cell_type, pins)

    def canonical(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def is_output(self, cell_type, pin):
        base = pin.split("[")[0]
        return base in self.outputs.get(cell_type, ())

    def index(self):
        self.driver = {}
        for name, (cell_type, pins) in self.cells.items():
            for pin, net in list(pins.items()):
                net = self.canonical(net)
                pins[pin] = net
                if self.is_output(cell_type, pin):
                    self.driver[net] = (name, pin)
        self.port_net = {bit: self.canonical(bit) for bit in self.ports}


# ----------------------------------------------------------------------------
# Cell kinds and structural keys
# ----------------------------------------------------------------------------
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def kind_of(cell_type):
    if cell_type == SRAM:
        return "sram"
    if cell_type.startswith("sg13g2_slgcp") or cell_type.startswith("sg13g2_lgcp"):
        return "gate"
    if re.match(r"sg13g2_s?df", cell_type):
        return "register"
    if cell_type in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    return "logic"


def register_name(name):
    return name.split("$")[0]


class Keys:
    """Key of every net: its structure down to registers, ports, SRAM outputs and constants"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        netlist = self.netlist
        if net.startswith("1'b"):
            return "const:" + net[-1]
        if net in netlist.ports and netlist.ports[net] == "input":
            return "port:" + net
        if net not in netlist.driver:
            if net in netlist.ports:
                return "port:" + net
            return "undriven:" + net
        name, pin = netlist.driver[net]
        cell_type, _ = netlist.cells[name]
        kind = kind_of(cell_type)
        if kind == "register":
            return "register:%s:%s" % (register_name(name), pin)
        if kind == "gate":
            return "gate:" + name
        if kind == "sram":
            return "sram:%s:%s" % (name, pin)
        if kind == "tie":
            return "const:" + ("1" if cell_type == "sg13g2_tiehi" else "0")
        return None

    def key(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = hashlib.sha1(leaf.encode()).hexdigest()
                stack.pop()
                continue
            name, pin = self.netlist.driver[top]
            cell_type, pins = self.netlist.cells[name]
            inputs = sorted((p, n) for p, n in pins.items() if not self.netlist.is_output(cell_type, p))
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            text = cell_type + ":" + pin + "(" + ",".join(p + "=" + self.memo[n] for p, n in inputs) + ")"
            self.memo[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


class Values:
    """Values of every net over random patterns, the same pattern on a leaf of
    the same name in both netlists"""

    WIDTH = 4096
    MASK = (1 << WIDTH) - 1

    def __init__(self, netlist, keys, functions):
        self.netlist = netlist
        self.keys = keys
        self.functions = functions
        self.memo = {}

    def leaf_value(self, leaf):
        if leaf == "const:0":
            return 0
        if leaf == "const:1":
            return self.MASK
        return random.Random(leaf).getrandbits(self.WIDTH)

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.keys.leaf(top)
            if leaf is not None:
                self.memo[top] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[top]
            cell_type, pins = self.netlist.cells[name]
            inputs = {p: n for p, n in pins.items() if not self.netlist.is_output(cell_type, p)}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions[(cell_type, pin)]
            result = eval(function, {}, {p: self.memo[n] for p, n in inputs.items()})
            self.memo[top] = result & self.MASK
            stack.pop()
        return self.memo[net]

    def telling(self, net):
        """A value that random patterns can tell apart from others"""
        ones = bin(self.value(net)).count("1")
        return self.WIDTH // 64 <= ones <= self.WIDTH - self.WIDTH // 64


class Support:
    """Leaves of every net's cone, as bits of a number indexed by leaf name"""

    def __init__(self, netlist, keys, index):
        self.netlist = netlist
        self.keys = keys
        self.index = index
        self.memo = {}

    def support(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.keys.leaf(top)
            if leaf is not None:
                if leaf.startswith("const:"):
                    self.memo[top] = 0
                else:
                    self.memo[top] = 1 << self.index.setdefault(leaf, len(self.index))
                stack.pop()
                continue
            name, pin = self.netlist.driver[top]
            cell_type, pins = self.netlist.cells[name]
            inputs = [n for p, n in pins.items() if not self.netlist.is_output(cell_type, p)]
            missing = [n for n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            bits = 0
            for n in inputs:
                bits |= self.memo[n]
            self.memo[top] = bits
            stack.pop()
        return self.memo[net]


class Prover:
    """Equivalence of net pairs of the two netlists by SAT, through Yosys and ABC"""

    def __init__(self, base, base_keys, final, final_keys, functions, folder):
        self.sides = {"b": (base, base_keys), "f": (final, final_keys)}
        self.functions = functions
        self.folder = folder

    def prove(self, pairs):
        leaves = {}
        wires = {}
        lines = []

        def wire(side, net):
            netlist, keys = self.sides[side]
            stack = [net]
            while stack:
                top = stack.pop()
                if (side, top) in wires:
                    continue
                leaf = keys.leaf(top)
                if leaf is not None:
                    if leaf == "const:0":
                        wires[(side, top)] = "1'b0"
                    elif leaf == "const:1":
                        wires[(side, top)] = "1'b1"
                    else:
                        wires[(side, top)] = "x[%d]" % leaves.setdefault(leaf, len(leaves))
                    continue
                name, pin = netlist.driver[top]
                cell_type, pins = netlist.cells[name]
                inputs = {p: n for p, n in pins.items() if not netlist.is_output(cell_type, p)}
                missing = [n for n in inputs.values() if (side, n) not in wires]
                if missing:
                    stack.append(top)
                    stack.extend(missing)
                    continue
                label = "%s%d" % (side, len(wires))
                wires[(side, top)] = label
                text = self.functions[(cell_type, pin, "text")]
                text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: wires[(side, inputs[m.group(1)])], text)
                lines.append("  wire %s = %s;" % (label, text))
            return wires[(side, net)]

        outputs = []
        for final_net, base_net in pairs:
            outputs.append("%s ^ %s" % (wire("f", final_net), wire("b", base_net)))
        verilog = os.path.join(self.folder, "miter.v")
        with open(verilog, "w") as file:
            file.write("module miter(input [%d:0] x, output [%d:0] o);\n" % (max(len(leaves), 1) - 1, len(pairs) - 1))
            file.write("\n".join(lines) + "\n")
            for index, expression in enumerate(outputs):
                file.write("  assign o[%d] = %s;\n" % (index, expression))
            file.write("endmodule\n")
        aiger = os.path.join(self.folder, "miter.aig")
        mapping = os.path.join(self.folder, "miter.map")
        proved = os.path.join(self.folder, "proved.aig")
        subprocess.run(["yosys", "-q", "-p", "read_verilog %s; hierarchy -top miter; aigmap; "
                        "write_aiger -map %s %s" % (verilog, mapping, aiger)], check=True)
        subprocess.run(["yosys-abc", "-c", "&r %s; &fraig -x -C 2000; &sat -a -z -C 20000; &w %s" % (aiger, proved)],
                       check=True, stdout=subprocess.DEVNULL)
        order = {}
        for line in open(mapping):
            fields = line.split()
            if fields[0] == "output":
                order[int(fields[1])] = int(fields[2])
        with open(proved, "rb") as file:
            header = file.readline().split()
            count = int(header[4])
            literals = [int(file.readline()) for _ in range(count)]
        if count != len(pairs):
            raise SystemExit("miter has %d outputs for %d pairs" % (count, len(pairs)))
        return {pairs[order[index]] for index, literal in enumerate(literals) if literal == 0}


def clock_source(netlist, net):
    """Clock gates between a clock pin and its port, as a path of names"""
    path = []
    for _ in range(16):
        if net not in netlist.driver:
            return "/".join([net] + path[::-1])
        name, _ = netlist.driver[net]
        cell_type, pins = netlist.cells[name]
        path.append(name)
        net = pins.get("CLK", pins.get("A"))
    raise SystemExit("clock path of %s too deep" % net)


def roots(netlist):
    """Every pin whose fan-in cone is compared, by a name common to both netlists"""
    result = {}
    for name, (cell_type, pins) in netlist.cells.items():
        kind = kind_of(cell_type)
        if kind == "register":
            for pin, net in pins.items():
                if pin != "CLK" and not netlist.is_output(cell_type, pin):
                    result[("register", register_name(name), pin)] = net
        elif kind in ("gate", "sram"):
            clock = "CLK" if kind == "gate" else "A_CLK"
            for pin, net in pins.items():
                if pin != clock and not netlist.is_output(cell_type, pin):
                    result[(kind, name, pin)] = net
    for bit, direction in netlist.ports.items():
        if direction == "output" and not bit.startswith("scan_out"):
            result[("port", bit, "")] = netlist.port_net[bit]
    return result


# ----------------------------------------------------------------------------
# Tcl output
# ----------------------------------------------------------------------------
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if text and re.fullmatch(r"[\w.$:/\\\[\]-]+", text):
        return "{" + text + "}"
    raise SystemExit("name not written: %r" % text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("final")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    outputs, functions = read_library(arguments.liberty)
    base = Netlist(arguments.base, outputs)
    final = Netlist(arguments.final, outputs)
    base_keys = Keys(base)
    final_keys = Keys(final)
    base_values = Values(base, base_keys, functions)
    final_values = Values(final, final_keys, functions)
    leaves = {}
    base_support = Support(base, base_keys, leaves)
    final_support = Support(final, final_keys, leaves)

    # Two nets match when their structure is the same, or when they read the
    # same leaves, agree on every random pattern and are then proved equal.
    # The second test absorbs the different mappings that ABC gives an
    # unchanged unit from one run to the next. A pair that random patterns
    # cannot tell apart may still differ in a rare case (an address compare),
    # so no pair is taken before its proof.
    proven = set()
    rejected = set()
    asked = set()

    def similar(final_net, base_net):
        pair = (final_net, base_net)
        if pair in rejected or not final_values.telling(final_net):
            return False
        if (final_values.value(final_net) != base_values.value(base_net)
                or final_support.support(final_net) != base_support.support(base_net)):
            return False
        if pair not in proven:
            asked.add(pair)
        return True

    def same(final_net, base_net):
        return final_keys.key(final_net) == base_keys.key(base_net) or similar(final_net, base_net)

    # Registers by name, without the suffix that gives their mapped type
    def registers(netlist):
        return {register_name(name): name for name, (cell_type, _) in netlist.cells.items()
                if kind_of(cell_type) == "register"}

    base_registers = registers(base)
    final_registers = registers(final)
    added = sorted(set(final_registers) - set(base_registers))
    removed = sorted(set(base_registers) - set(final_registers))

    for netlist in (base, final):
        for name, (cell_type, _) in netlist.cells.items():
            if kind_of(cell_type) in ("gate", "sram") and name not in (base.cells if netlist is final else final.cells):
                raise SystemExit("clock gate or SRAM %s is in one netlist only" % name)

    base_roots = roots(base)
    final_roots = roots(final)
    # Every base net by its key and by its value, driven by a cell that the
    # layout keeps
    base_by_key = {}
    base_by_value = {}
    drivers = [(net, driver) for net, driver in base.driver.items()]
    drivers += [(net, ("port", bit)) for bit, net in base.port_net.items() if base.ports[bit] == "input"]
    for net, (name, pin) in drivers:
        if name != "port" and kind_of(base.cells[name][0]) == "tie":
            continue
        base_by_key.setdefault(base_keys.key(net), (name, pin, net))
        if base_values.telling(net):
            base_by_value.setdefault(base_values.value(net), []).append((name, pin, net))

    def base_match(net):
        found = base_by_key.get(final_keys.key(net))
        if found:
            return found
        if not final_values.telling(net):
            return None
        for candidate in base_by_value.get(final_values.value(net), []):
            if similar(net, candidate[2]):
                return candidate
        return None

    prover = Prover(base, base_keys, final, final_keys, functions, os.path.dirname(os.path.abspath(arguments.plan)))
    for attempt in range(8):
        asked.clear()
        changed_roots = []
        for root, net in sorted(final_roots.items()):
            if root[0] == "register" and root[1] in added:
                continue
            if root not in base_roots:
                raise SystemExit("pin %s has no counterpart in the base netlist" % (root,))
            if not same(net, base_roots[root]):
                changed_roots.append(root)

        # Sources of the nets that the changed cones read: a base net of the same
        # structure where there is one, otherwise a copy of the final netlist's
        # driver, traced back until every leaf is a base net
        copied = {}
        sources = {}

        def source(net):
            pending = [net]
            while pending:
                top = pending.pop()
                if top in sources:
                    continue
                if top.startswith("1'b"):
                    sources[top] = ("const", top[-1])
                    continue
                driver = final.driver.get(top)
                if driver is not None:
                    cell_type = final.cells[driver[0]][0]
                    if kind_of(cell_type) == "tie":
                        sources[top] = ("const", "1" if cell_type == "sg13g2_tiehi" else "0")
                        continue
                    if kind_of(cell_type) == "register" and register_name(driver[0]) in added:
                        sources[top] = ("new", top)
                        continue
                found = base_match(top)
                if found:
                    name, pin, _ = found
                    if name == "port":
                        sources[top] = ("port", pin)
                    elif kind_of(base.cells[name][0]) == "sram":
                        sources[top] = ("sram", name, pin)
                    else:
                        sources[top] = ("cell", name, pin)
                    continue
                if driver is None:
                    raise SystemExit("net %s of the final netlist has no driver and no base counterpart" % top)
                name, pin = driver
                cell_type, pins = final.cells[name]
                if kind_of(cell_type) != "logic":
                    raise SystemExit("net %s is driven by %s %s, which has no base counterpart" % (top, cell_type, name))
                sources[top] = ("new", top)
                if name not in copied:
                    copied[name] = cell_type
                    for p, n in pins.items():
                        if not final.is_output(cell_type, p):
                            pending.append(n)

        root_sources = []
        for root in changed_roots:
            source(final_roots[root])
            root_sources.append((root, final_roots[root]))
        for register in added:
            _, pins = final.cells[final_registers[register]]
            for pin, net in pins.items():
                if pin not in ("CLK", "Q", "Q_N"):
                    source(net)

        if not asked:
            break
        pairs = sorted(asked)
        equal = prover.prove(pairs)
        proven.update(equal)
        rejected.update(set(pairs) - equal)
        print("pass %d: %d pairs proved equal, %d differ or are undecided" % (attempt, len(equal), len(pairs) - len(equal)))
    else:
        raise SystemExit("matching did not settle")

    changed_registers = set()
    for root in changed_roots:
        if root[0] == "register":
            changed_registers.add(root[1])
    moved_clocks = []
    for register in sorted(set(final_registers) & set(base_registers)):
        base_clock = clock_source(base, base.cells[base_registers[register]][1]["CLK"])
        final_clock = clock_source(final, final.cells[final_registers[register]][1]["CLK"])
        if base_clock != final_clock:
            moved_clocks.append(register)
            changed_registers.add(register)

    def spec(net):
        found = sources[net]
        if found[0] == "cell":
            return ["cell", database_name(found[1]), found[2]]
        if found[0] == "sram":
            return ["sram", database_name(found[1]), found[2]]
        if found[0] == "port":
            return ["port", found[1]]
        if found[0] == "const":
            return ["const", found[1]]
        return ["new", database_name(found[1])]

    # ------------------------------------------------------------------------
    # Plan
    # ------------------------------------------------------------------------
    with open(arguments.plan, "w") as plan:
        plan.write("# Changes of the final revision against the base, written by flow/cones.py\n\n")
        plan.write("set removed_registers %s\n\n" % tcl([database_name(base_registers[r]) for r in removed]))
        entries = []
        for register in added:
            name = final_registers[register]
            cell_type, pins = final.cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if pin == "CLK":
                    continue
                if pin in ("Q", "Q_N"):
                    connections += [pin, ["new", database_name(net)]]
                else:
                    connections += [pin, spec(net)]
            clock = clock_source(final, pins["CLK"])
            entries.append([database_name(name), cell_type, connections, clock])
        plan.write("set added_registers {\n")
        for entry in entries:
            plan.write("    %s\n" % tcl(entry))
        plan.write("}\n\n")
        plan.write("set copied_cells {\n")
        for name, cell_type in sorted(copied.items()):
            _, pins = final.cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if final.is_output(cell_type, pin):
                    connections += [pin, ["new", database_name(net)]]
                else:
                    connections += [pin, spec(net)]
            plan.write("    %s\n" % tcl([database_name(name), cell_type, connections]))
        plan.write("}\n\n")
        plan.write("set changed_pins {\n")
        for root, net in root_sources:
            kind, name, pin = root
            if kind == "register":
                name = base_registers[name]
            plan.write("    %s\n" % tcl([kind, database_name(name) if kind != "port" else name, pin, spec(net)]))
        plan.write("}\n\n")
        # Registers of the base on each clock path, as references for the new sinks
        clocks = defaultdict(list)
        for register, name in base_registers.items():
            if register in final_registers:
                clocks[clock_source(base, base.cells[name][1]["CLK"])].append(database_name(name))
        plan.write("set clock_references {\n")
        for clock in sorted({entry[3] for entry in entries}):
            plan.write("    %s %s\n" % (tcl(clock), tcl(clocks.get(clock, []))))
        plan.write("}\n")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    kinds = defaultdict(int)
    for root in changed_roots:
        kinds[root[0]] += 1
    units = defaultdict(lambda: [0, 0, 0])
    for register in added:
        units[".".join(register.split(".")[:2])][0] += 1
    for register in removed:
        units[".".join(register.split(".")[:2])][1] += 1
    for register in changed_registers:
        units[".".join(register.split(".")[:2])][2] += 1
    with open(arguments.report, "w") as report:
        report.write("%-36s %8d\n" % ("base registers", len(base_registers)))
        report.write("%-36s %8d\n" % ("final registers", len(final_registers)))
        report.write("%-36s %8d\n" % ("registers added", len(added)))
        report.write("%-36s %8d\n" % ("registers removed", len(removed)))
        report.write("%-36s %8d\n" % ("registers changed", len(changed_registers)))
        report.write("%-36s %8d\n" % ("registers on another clock", len(moved_clocks)))
        report.write("%-36s %8d\n" % ("compared pins", len(final_roots)))
        for kind in sorted(kinds):
            report.write("%-36s %8d\n" % ("changed pins, " + kind, kinds[kind]))
        report.write("%-36s %8d\n" % ("cells copied", len(copied)))
        report.write("%-36s %8d\n" % ("nets taken from the base", sum(1 for s in sources.values() if s[0] in ("cell", "sram", "port"))))
        report.write("\n%-44s %8s %8s %8s\n" % ("unit", "added", "removed", "changed"))
        for unit in sorted(units):
            a, r, c = units[unit]
            report.write("%-44s %8d %8d %8d\n" % (unit, a, r, c))
        report.write("\nregisters removed\n")
        for register in removed:
            report.write("    %s\n" % register)
    print(open(arguments.report).read())


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()
