#!/usr/bin/env python3
"""Functional patch for ECO 1: the fan-in cones of the registers that the RTL change touches.

Both syntheses are compared endpoint by endpoint (register D pins, clock gate and SRAM inputs, output ports). An
endpoint changes when its function of the registers, ports and SRAM outputs in its cone differs, or when it belongs
to the patch. The cones of the changed endpoints are written out, gate by gate, for eco/eco1.tcl to build in the
database.

    eco1_cones.py RELEASE_NETLIST PATCHED_NETLIST PATCH_FILE LIBERTY...
"""
import gzip
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}

# Registers of the patch: every one of these is rebuilt, whatever its cone. A function that differs anywhere else
# stops the ECO, since the change should reach nothing more.
PATCH_REGISTERS = [
    r"u_event_drop\..*",
    r"u_regs\.drop_count\[.*",
    r"u_regs\.drop_sync\..*",
]
EXPECTED_CHANGES = PATCH_REGISTERS + [
    r"u_regs\.requests_seen\[2\]",
    r"u_regs\.irq_status\[2\]",
    r"u_regs\.irq_level",
    r"u_regs\.event_sync\.(first|second)_stage\[2\]",
]


# ABC restructures logic far from the change between two runs, and may leave a register input in a cone on
# which the function does not depend. Cones are therefore compared by value: every cone input gets the same
# random word in both netlists, and the words at the endpoints are compared.
WORD_BITS = 4096


def read_functions(paths):
    """Cell name -> {output pin: Python expression over input pins}, from Liberty"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


def register_name(instance):
    """Register name without the cell suffix that synthesis appends ($_SDFF_PP0_ and the like)."""
    return instance.split("$")[0]


def db_name(name):
    """Name as the database holds it: brackets of an escaped Verilog name carry a backslash."""
    if "[" in name and not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*\[\d+\]", name):
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.driver = {}
        self.ports_in = set()
        self.ports_out = set()
        self.widths = {}
        self.read(path)

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in re.findall(r"\\\S+|[^\s,{}]+", expression[1:-1]):
                result.extend(self.bits(part))
            return result
        if re.fullmatch(r"\d+'[bh][0-9a-fA-Fx]+", expression):
            width, value = expression.split("'")
            number = int(value[1:], 2 if value[0] == "b" else 16)
            return ["1'b%d" % ((number >> index) & 1) for index in reversed(range(int(width)))]
        if expression.startswith("\\"):
            return [expression[1:].strip()]
        match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+)\]", expression)
        if match:
            return ["%s[%s]" % match.groups()]
        match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+):(\d+)\]", expression)
        if match:
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        if expression in self.widths:
            high, low = self.widths[expression]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (expression, index) for index in range(high, low + step, step)]
        return [expression]

    def read(self, path):
        text = open(path).read()
        body = text[text.index(");", text.index("module ")) + 2:]
        for match in re.finditer(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)\s*;", body, re.M):
            kind, high, low, name = match.groups()
            name = name.lstrip("\\")
            if high is not None:
                self.widths[name] = (int(high), int(low))
            names = self.bits(name) if high is None else [
                "%s[%d]" % (name, index) for index in range(int(low), int(high) + 1)]
            if kind == "input":
                self.ports_in.update(names)
            elif kind == "output":
                self.ports_out.update(names)
        if re.search(r"^\s*assign\s", body, re.M):
            raise SystemExit("cones: assign statements in %s are not handled" % path)
        pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(body):
            master, name, connections = match.groups()
            if master in ("module", "wire", "input", "output", "assign"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                bits = self.bits(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, index)] = bit
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.driver[net] = (name, pin)

    def kind(self, name):
        master = self.cells[name][0]
        if master.startswith("DFF") or master.startswith("SDF"):
            return "register"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith("fakeram"):
            return "macro"
        return "logic"

    def endpoints(self):
        """Endpoint key -> net: register D pins, clock gate enables, SRAM inputs, output ports"""
        result = {}
        for name, (master, pins) in self.cells.items():
            kind = self.kind(name)
            if kind == "register":
                result[("register", register_name(name), "D")] = pins["D"]
            elif kind == "gate":
                result[("gate", name, "ENA")] = pins["ENA"]
            elif kind == "macro":
                for pin, net in pins.items():
                    if pin.split("[")[0] not in OUTPUT_PINS and pin != "clk":
                        result[("macro", name, pin)] = net
        for port in self.ports_out:
            result[("port", port, "")] = port
        return result

    def leaf(self, net):
        """Cone boundary label of a net, or None where a logic gate drives it"""
        if net.startswith("1'b"):
            return "const:" + net[3:]
        if net in self.driver:
            name, pin = self.driver[net]
            kind = self.kind(name)
            if kind == "register":
                return "qn:" + register_name(name)
            if kind in ("macro", "gate"):
                return "%s:%s/%s" % (kind, name, pin)
            return None
        if net in self.ports_in:
            return "port:" + net
        return "undriven:" + net

    def cone(self, net, gates):
        """Logic gates behind a net, added to gates in the order found"""
        if self.leaf(net) is not None:
            return
        name, _ = self.driver[net]
        if name in gates:
            return
        gates[name] = None
        for pin, source in self.cells[name][1].items():
            if pin.split("[")[0] not in OUTPUT_PINS:
                self.cone(source, gates)

    def value(self, net, words, functions, memo):
        """Random-simulation word of a net; cone inputs take their word from words by label"""
        if net in memo:
            return memo[net]
        label = self.leaf(net)
        if label is not None:
            if label == "const:0":
                result = 0
            elif label == "const:1":
                result = (1 << WORD_BITS) - 1
            else:
                if label not in words:
                    words[label] = random.getrandbits(WORD_BITS)
                result = words[label]
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            expression = functions[master][pin]
            values = {}
            for input_pin in set(re.findall(r"[A-Za-z_]\w*", expression)):
                values[input_pin] = self.value(pins[input_pin], words, functions, memo)
            result = eval(expression, {}, values) & ((1 << WORD_BITS) - 1)
            if expression.strip() == "1":
                result = (1 << WORD_BITS) - 1
        memo[net] = result
        return result

    def clock_key(self, name):
        """Clock port, or clock gate, behind a register's clock pin"""
        net = self.cells[name][1]["CLK"]
        while net in self.driver:
            driver, _ = self.driver[net]
            master, pins = self.cells[driver]
            if master.startswith("ICG"):
                return "gate:" + driver
            net = pins.get("A", pins.get("CLK"))
        return "port:" + net


def matches(name, patterns):
    return any(re.fullmatch(pattern, name) for pattern in patterns)


def main():
    release_path, patched_path, output_path = sys.argv[1:4]
    functions = read_functions(sys.argv[4:])
    random.seed(1)
    words = {}
    release = Netlist(release_path)
    patched = Netlist(patched_path)
    release_ends = release.endpoints()
    patched_ends = patched.endpoints()
    release_memo = {}
    patched_memo = {}
    release_values = {}
    patched_values = {}

    def registers(netlist):
        return {register_name(name): name for name in netlist.cells if netlist.kind(name) == "register"}

    release_registers = registers(release)
    patched_registers = registers(patched)
    removed = sorted(set(release_registers) - set(patched_registers))
    added = sorted(set(patched_registers) - set(release_registers))

    changed = []
    unexpected = []
    for key, net in sorted(patched_ends.items()):
        if key not in release_ends:
            if key[0] != "register":
                unexpected.append("%s %s %s is new" % key)
            continue
        differs = release.value(release_ends[key], words, functions, release_values) != \
            patched.value(net, words, functions, patched_values)
        if key[0] == "register" and release.clock_key(release_registers[key[1]]) != \
                patched.clock_key(patched_registers[key[1]]):
            unexpected.append("%s changes clock" % key[1])
        if differs and not (key[0] == "register" and matches(key[1], EXPECTED_CHANGES)):
            unexpected.append("%s %s %s has a different function" % key)
        if differs or (key[0] == "register" and matches(key[1], PATCH_REGISTERS)):
            changed.append(key)
    for key in release_ends:
        if key not in patched_ends and not (key[0] == "register" and key[1] in removed):
            unexpected.append("%s %s %s is gone" % key)
    for name in removed + added:
        if not matches(name, EXPECTED_CHANGES):
            unexpected.append("register %s is %s" % (name, "removed" if name in removed else "added"))
    if unexpected:
        for line in unexpected:
            print("cones: " + line, file=sys.stderr)
        raise SystemExit("cones: the synthesis differs outside the patch")

    # Cones of the changed and added registers
    targets = [key for key in changed] + [("register", name, "D") for name in added]
    gates = {}
    group_of = {}
    for key in targets:
        found = {}
        patched.cone(patched_ends[key], found)
        group = key[1].split(".")[0]
        for name in found:
            gates.setdefault(name, None)
            group_of.setdefault(name, group)

    def reference(net):
        label = patched.leaf(net)
        if label is None or label.startswith("qn:") and label[3:] in added:
            return "new:" + net
        kind, _, rest = label.partition(":")
        if kind == "qn":
            return "qn:" + db_name(patched_registers[rest])
        if kind in ("macro", "gate"):
            instance, pin = rest.rsplit("/", 1)
            return "%s:%s/%s" % (kind, db_name(instance), pin)
        if kind == "undriven":
            raise SystemExit("cones: %s is undriven in the patched synthesis" % rest)
        return label

    with open(output_path, "w") as out:
        for name in removed:
            out.write("removed %s\n" % db_name(release_registers[name]))
        for name in added:
            instance = patched_registers[name]
            master, pins = patched.cells[instance]
            out.write("flop %s %s %s %s %s\n" % (db_name(instance), master, patched.clock_key(instance),
                                                 name.split(".")[0], reference(pins["D"])))
            out.write("output %s %s\n" % (db_name(instance), reference(pins["QN"])))
        for key in changed:
            if key[0] != "register":
                raise SystemExit("cones: endpoint %s %s %s changed, which the ECO does not handle" % key)
            out.write("rewire %s D %s\n" % (db_name(patched_registers[key[1]]), reference(patched_ends[key])))
        for name in gates:
            master, pins = patched.cells[name]
            out.write("cell %s %s %s\n" % (name, master, group_of[name]))
            for pin, net in pins.items():
                out.write("pin %s %s %s\n" % (name, pin, reference(net)))

    print("cones: %d endpoints compared, %d changed, %d registers removed, %d added, %d gates in the new cones"
          % (len(patched_ends), len(changed), len(removed), len(added), len(gates)))
    for key in changed:
        print("cones: changed %s" % key[1])
    for name in removed:
        print("cones: removed %s" % name)
    for name in added:
        print("cones: added %s" % name)


if __name__ == "__main__":
    main()
