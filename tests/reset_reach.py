#!/usr/bin/env python3
# Reset assertion into running registers, on the elaborated RTL netlist
import argparse
import json
import os
import sys
from collections import defaultdict

CLOCK_GATE = "sg13g2_slgcp_1"
SRAM_DIR = "libs.ref/sg13g2_sram/verilog"
# The macro models instantiate these, so they must parse even though the macros stay black boxes
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]

# Functional mode
TIED_LOW = ("test_mode", "scan_en")

BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}
ARITHMETIC = {"$add", "$sub", "$neg"}
OTHER_LOGIC = {
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$mux", "$pmux", "$bwmux", "$bmux", "$demux",
}
COMBINATIONAL = BITWISE | ARITHMETIC | OTHER_LOGIC
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sdff", "$sdffe", "$sdffce"}
SILENT = {"$scopeinfo"}


class Undecided(Exception):
    pass


def number(text):
    return int(text, 2) if isinstance(text, str) else int(text)


# Elaboration script

def write_script(design_path, rtl_dir, out_dir):
    with open(design_path) as handle:
        design = json.load(handle)
    files = []
    for name in design["files"]:
        path = os.path.join(rtl_dir, os.path.basename(name))
        if not os.path.isfile(path):
            raise Undecided(f"missing file {path}")
        files.append(path)

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Undecided("PDK_ROOT is not set")
    sram = os.path.join(pdk, design["platform"], SRAM_DIR)
    macros = []
    for name in design.get("macros", []) + SRAM_CORES:
        path = os.path.join(sram, name + ".v")
        if not os.path.isfile(path):
            raise Undecided(f"missing kit model {path}")
        macros.append(path)

    # The cell's own model has a latch primitive that Yosys cannot read, and only its pins matter here
    cells = os.path.join(out_dir, "kit_cells.v")
    with open(cells, "w") as handle:
        handle.write("(* blackbox *)\n")
        handle.write(f"module {CLOCK_GATE} (output GCLK, input GATE, input CLK, input SCE);\nendmodule\n")

    blackboxes = " ".join(f"--blackboxed-module {name}" for name in design.get("macros", []))
    libraries = " ".join(f"-v {path}" for path in macros)
    script = os.path.join(out_dir, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog -lib {cells}\n")
        handle.write(f"read_slang --top {design['top']} --no-implicit-memories --ignore-assertions "
                     f"{blackboxes} {libraries} {' '.join(files)}\n")
        handle.write("proc\nflatten\nopt_clean\n")
        handle.write(f"write_json {os.path.join(out_dir, 'netlist.json')}\n")
    return script


# Netlist

class Netlist:
    def __init__(self, netlist_path, design_path):
        with open(design_path) as handle:
            self.design = json.load(handle)
        with open(netlist_path) as handle:
            data = json.load(handle)
        top = self.design["top"]
        if top not in data["modules"]:
            raise Undecided(f"top {top} not in the netlist")
        self.module = data["modules"][top]
        self.macros = set(self.design.get("macros", []))
        self.ports = self.module["ports"]
        self.cells = self.module["cells"]

        self.driver = {}
        self.loads = defaultdict(list)
        self.port_of_bit = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, str):
                    continue
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
                    self.port_of_bit[bit] = name
                else:
                    self.loads[bit].append(("port", name, index))

        unknown = set()
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in SILENT:
                continue
            if not (kind in COMBINATIONAL or kind in FLOPS or kind == CLOCK_GATE or kind in self.macros):
                unknown.add(kind)
                continue
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin)
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        if bit in self.driver:
                            raise Undecided(f"net bit {bit} has two drivers ({name})")
                        self.driver[bit] = ("cell", name, pin, index)
                    elif direction == "input":
                        self.loads[bit].append(("cell", name, pin, index))
                    else:
                        raise Undecided(f"pin {pin} of {name} ({kind}) has no direction")
        if unknown:
            raise Undecided("unknown cell types: " + ", ".join(sorted(unknown)))

        self.known = {}
        for name in TIED_LOW:
            if name not in self.ports or self.ports[name]["direction"] != "input":
                raise Undecided(f"no input port {name} to tie low")
            for bit in self.ports[name]["bits"]:
                self.known[bit] = "0"
        self.propagate_constants()
        self.build_fanout()

    # Constant values

    def value(self, bit):
        if isinstance(bit, str):
            return bit if bit in "01" else None
        return self.known.get(bit)

    @staticmethod
    def extend(bits, index, signed):
        if index < len(bits):
            return bits[index]
        if signed and bits:
            return bits[-1]
        return "0"

    def operand(self, cell, pin, index):
        bits = cell["connections"][pin]
        signed = number(cell["parameters"].get(pin + "_SIGNED", "0")) != 0
        return self.extend(bits, index, signed)

    def evaluate(self, cell):
        kind = cell["type"]
        connections = cell["connections"]
        width = len(connections.get("Y", []))
        result = [None] * width
        value = self.value

        def all_values(bits):
            return [value(bit) for bit in bits]

        def truth(bits):
            values = all_values(bits)
            if "1" in values:
                return "1"
            if all(v == "0" for v in values):
                return "0"
            return None

        def invert(v):
            return None if v is None else ("1" if v == "0" else "0")

        if kind in ("$not", "$pos", "$buf"):
            for index in range(width):
                a = value(self.operand(cell, "A", index))
                result[index] = invert(a) if kind == "$not" else a
        elif kind in ("$and", "$or", "$xor", "$xnor"):
            for index in range(width):
                a = value(self.operand(cell, "A", index))
                b = value(self.operand(cell, "B", index))
                if kind == "$and":
                    result[index] = "0" if "0" in (a, b) else ("1" if a == b == "1" else None)
                elif kind == "$or":
                    result[index] = "1" if "1" in (a, b) else ("0" if a == b == "0" else None)
                elif a is not None and b is not None:
                    differ = "1" if a != b else "0"
                    result[index] = differ if kind == "$xor" else invert(differ)
        elif kind in ("$reduce_or", "$reduce_bool", "$reduce_and", "$logic_not", "$logic_and", "$logic_or"):
            a = truth(connections["A"])
            if kind == "$reduce_and":
                values = all_values(connections["A"])
                a = "0" if "0" in values else ("1" if all(v == "1" for v in values) else None)
            if kind == "$logic_not":
                a = invert(a)
            elif kind in ("$logic_and", "$logic_or"):
                b = truth(connections["B"])
                if kind == "$logic_and":
                    a = "0" if "0" in (a, b) else ("1" if a == b == "1" else None)
                else:
                    a = "1" if "1" in (a, b) else ("0" if a == b == "0" else None)
            result = [a] + ["0"] * (width - 1)
        elif kind in ("$eq", "$ne"):
            size = max(len(connections["A"]), len(connections["B"]))
            pairs = [(value(self.operand(cell, "A", i)), value(self.operand(cell, "B", i))) for i in range(size)]
            equal = None
            if any(a is not None and b is not None and a != b for a, b in pairs):
                equal = "0"
            elif all(a is not None and a == b for a, b in pairs):
                equal = "1"
            result = [equal if kind == "$eq" else invert(equal)] + ["0"] * (width - 1)
        elif kind == "$mux":
            select = value(connections["S"][0])
            for index in range(width):
                a = value(connections["A"][index])
                b = value(connections["B"][index])
                if select == "0":
                    result[index] = a
                elif select == "1":
                    result[index] = b
                elif a is not None and a == b:
                    result[index] = a
        elif kind == "$pmux":
            chosen = self.pmux_choice(cell)
            if chosen is not None:
                result = [value(bit) for bit in chosen]
        return result

    def pmux_choice(self, cell):
        connections = cell["connections"]
        selects = [self.value(bit) for bit in connections["S"]]
        if None in selects or selects.count("1") > 1:
            return None
        width = len(connections["Y"])
        if "1" not in selects:
            return connections["A"]
        case = selects.index("1")
        return connections["B"][case * width:(case + 1) * width]

    def propagate_constants(self):
        pending = set()
        for bit in list(self.known):
            pending.update(load[1] for load in self.loads.get(bit, []) if load[0] == "cell")
        for name, cell in self.cells.items():
            if cell["type"] in COMBINATIONAL and any(
                    isinstance(bit, str) for bits in cell["connections"].values() for bit in bits):
                pending.add(name)
        while pending:
            name = pending.pop()
            cell = self.cells[name]
            if cell["type"] not in COMBINATIONAL:
                continue
            for bit, result in zip(cell["connections"]["Y"], self.evaluate(cell)):
                if result is None or isinstance(bit, str) or bit in self.known:
                    continue
                self.known[bit] = result
                pending.update(load[1] for load in self.loads.get(bit, []) if load[0] == "cell")

    # Combinational arcs under the constants

    def dependencies(self, cell, index):
        """Input bits that can change output bit Y[index] of a combinational cell."""
        if self.value(cell["connections"]["Y"][index]) is not None:
            return []
        kind = cell["type"]
        connections = cell["connections"]
        if kind in BITWISE:
            pins = ("A",) if kind in ("$not", "$pos", "$buf") else ("A", "B")
            found = [self.operand(cell, pin, index) for pin in pins]
        elif kind in ARITHMETIC:
            found = []
            for pin in ("A", "B"):
                if pin in connections:
                    found += [self.operand(cell, pin, i) for i in range(index + 1)]
        elif kind == "$mux":
            select = self.value(connections["S"][0])
            if select == "0":
                found = [connections["A"][index]]
            elif select == "1":
                found = [connections["B"][index]]
            else:
                found = [connections["A"][index], connections["B"][index], connections["S"][0]]
        elif kind == "$pmux":
            chosen = self.pmux_choice(cell)
            if chosen is not None:
                found = [chosen[index]]
            else:
                width = len(connections["Y"])
                found = [connections["A"][index]] + connections["B"][index::width] + connections["S"]
        elif kind == "$bwmux":
            found = [connections[pin][index] for pin in ("A", "B", "S")]
        else:
            found = [bit for pin, bits in connections.items()
                     if cell["port_directions"][pin] == "input" for bit in bits]
        return [bit for bit in found if not isinstance(bit, str) and self.value(bit) is None]

    def build_fanout(self):
        self.fanout = defaultdict(set)
        self.fanin = {}
        for name, cell in self.cells.items():
            if cell["type"] not in COMBINATIONAL:
                continue
            for index, out in enumerate(cell["connections"]["Y"]):
                if isinstance(out, str):
                    continue
                inputs = self.dependencies(cell, index)
                self.fanin[out] = inputs
                for bit in inputs:
                    self.fanout[bit].add(out)

    def identity_source(self, bit):
        """Follow cells that pass one input unchanged under the constants."""
        while True:
            driver = self.driver.get(bit)
            if driver is None or driver[0] != "cell" or self.value(bit) is not None:
                return bit
            cell = self.cells[driver[1]]
            kind = cell["type"]
            index = driver[3]
            connections = cell["connections"]
            if kind in ("$pos", "$buf"):
                passed = self.operand(cell, "A", index)
            elif kind == "$mux" and self.value(connections["S"][0]) is not None:
                passed = connections["B" if self.value(connections["S"][0]) == "1" else "A"][index]
            elif kind == "$pmux" and self.pmux_choice(cell) is not None:
                passed = self.pmux_choice(cell)[index]
            elif kind in ("$and", "$or"):
                neutral = "1" if kind == "$and" else "0"
                a = self.operand(cell, "A", index)
                b = self.operand(cell, "B", index)
                if self.value(b) == neutral:
                    passed = a
                elif self.value(a) == neutral:
                    passed = b
                else:
                    return bit
            else:
                return bit
            if isinstance(passed, str):
                return bit
            bit = passed


# Registers

class Register:
    def __init__(self, name, cell, netlist):
        self.cell = name
        self.name = name[len("$driver$"):] if name.startswith("$driver$") else name
        self.kind = cell["type"]
        connections = cell["connections"]
        parameters = cell["parameters"]
        self.q = connections["Q"]
        self.d = connections["D"]
        self.clock_bit = connections["CLK"][0]
        self.data_pins = [bit for pin in ("EN", "SRST") for bit in connections.get(pin, [])]

        # Asynchronous controls, each with its active level
        self.controls = []
        self.async_inputs = []
        if "ARST" in connections:
            self.controls.append((connections["ARST"][0], number(parameters["ARST_POLARITY"])))
        if "ALOAD" in connections:
            self.controls.append((connections["ALOAD"][0], number(parameters["ALOAD_POLARITY"])))
            if netlist.value(connections["ALOAD"][0]) is None:
                self.async_inputs += connections["AD"]
        for pin in ("SET", "CLR"):
            if pin in connections:
                polarity = number(parameters[pin + "_POLARITY"])
                self.controls += [(bit, polarity) for bit in connections[pin]]

        live = []
        for bit, polarity in self.controls:
            level = netlist.value(bit)
            if level is None:
                live.append(bit)
            elif level == str(polarity):
                raise Undecided(f"{self.name} is held in reset by a constant")
        self.controls = live
        self.async_inputs += live


def trace_clock(netlist, bit, clocks, owner):
    gates = []
    while True:
        driver = netlist.driver.get(bit)
        if driver is None:
            raise Undecided(f"clock of {owner} is undriven")
        if driver[0] == "port":
            if driver[1] not in clocks:
                raise Undecided(f"clock of {owner} comes from port {driver[1]}, not a listed clock")
            return driver[1], gates
        cell_name = driver[1]
        cell = netlist.cells[cell_name]
        if cell["type"] == CLOCK_GATE and driver[2] == "GCLK":
            gates.append(cell_name)
            bit = cell["connections"]["CLK"][0]
            continue
        source = netlist.identity_source(bit)
        if source != bit:
            bit = source
            continue
        if cell["type"] in ("$not", "$pos", "$buf"):
            inputs = netlist.fanin.get(bit, [])
            if len(inputs) == 1:
                bit = inputs[0]
                continue
        raise Undecided(f"clock of {owner} cannot be traced past {cell_name} ({cell['type']})")


class Check:
    def __init__(self, netlist):
        self.netlist = netlist
        design = netlist.design
        self.clocks = [clock["port"] for clock in design["clocks"]]
        self.resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
        for port in self.clocks + self.resets:
            if port not in netlist.ports or netlist.ports[port]["direction"] != "input":
                raise Undecided(f"no input port {port}")

        self.registers = {}
        self.register_of_bit = {}
        for name, cell in netlist.cells.items():
            if cell["type"] in FLOPS:
                register = Register(name, cell, netlist)
                register.clock, register.gates = trace_clock(netlist, register.clock_bit, self.clocks, register.name)
                self.registers[name] = register
                for bit in register.q:
                    if not isinstance(bit, str):
                        self.register_of_bit[bit] = name

        self.check_reset_sources()
        self.reach = {reset: self.asynchronous_reach(reset) for reset in self.resets}
        for register in self.registers.values():
            register.reset_by = {reset for reset in self.resets
                                 if any(bit in self.reach[reset] for bit in register.controls)}
            if register.controls and not register.reset_by:
                raise Undecided(f"asynchronous control of {register.name} comes from no reset pin")
        self.sources = {}

    def cone(self, bits):
        """Registers, and ports or black boxes, that reach these bits through combinational logic."""
        registers = set()
        others = set()
        seen = set()
        pending = [bit for bit in bits if not isinstance(bit, str)]
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = self.netlist.driver.get(bit)
            if bit in self.register_of_bit:
                registers.add(self.register_of_bit[bit])
            elif driver is None:
                continue
            elif driver[0] == "port":
                others.add(f"port {driver[1]}")
            elif self.netlist.cells[driver[1]]["type"] not in COMBINATIONAL:
                others.add(f"{driver[1]} ({self.netlist.cells[driver[1]]['type']})")
            else:
                pending.extend(self.netlist.fanin.get(bit, ()))
        return registers, others

    def check_reset_sources(self):
        """Asynchronous controls must come from reset pins, through logic and flops that take nothing else."""
        allowed = {f"port {reset}" for reset in self.resets}
        chain = {}
        pending = []
        for register in self.registers.values():
            registers, others = self.cone(register.controls)
            for other in sorted(others - allowed):
                raise Undecided(f"asynchronous control of {register.name} comes from {other}")
            for name in registers - set(chain):
                chain[name] = register.name
                pending.append(name)
        while pending:
            name = pending.pop()
            registers, others = self.cone(self.same_cycle_inputs(self.registers[name]))
            for other in sorted(others - allowed):
                raise Undecided(f"asynchronous control of {chain[name]} takes data from {other} "
                                f"through register {self.registers[name].name}")
            for source in registers - set(chain):
                chain[source] = chain[name]
                pending.append(source)

    def asynchronous_reach(self, reset):
        netlist = self.netlist
        reached = set()
        pending = [bit for bit in netlist.ports[reset]["bits"] if not isinstance(bit, str)]
        while pending:
            bit = pending.pop()
            if bit in reached:
                continue
            reached.add(bit)
            pending.extend(netlist.fanout.get(bit, ()))
            for load in netlist.loads.get(bit, []):
                if load[0] != "cell" or load[1] not in self.registers:
                    continue
                register = self.registers[load[1]]
                if bit in register.async_inputs:
                    pending.extend(q for q in register.q if not isinstance(q, str))
        return reached

    def source_registers(self, bit):
        """Registers whose outputs reach this net bit through combinational logic."""
        if bit in self.sources:
            return self.sources[bit]
        netlist = self.netlist
        stack = [(bit, False)]
        active = set()
        while stack:
            node, expanded = stack.pop()
            if node in self.sources:
                continue
            inputs = netlist.fanin.get(node) if node not in self.register_of_bit else None
            if inputs is None:
                owner = self.register_of_bit.get(node)
                self.sources[node] = frozenset([owner]) if owner else frozenset()
                continue
            if expanded:
                found = set()
                for source in inputs:
                    found |= self.sources[source]
                self.sources[node] = frozenset(found)
                active.discard(node)
                continue
            if node in active:
                raise Undecided(f"combinational loop through net bit {node}")
            active.add(node)
            stack.append((node, True))
            stack.extend((source, False) for source in inputs if source not in self.sources)
        return self.sources[bit]

    def same_cycle_inputs(self, register):
        netlist = self.netlist
        bits = [bit for bit in register.d + register.data_pins if not isinstance(bit, str)]
        for gate in register.gates:
            connections = netlist.cells[gate]["connections"]
            bits += [bit for pin in ("GATE", "SCE") for bit in connections[pin]
                     if not isinstance(bit, str) and netlist.value(bit) is None]
        return bits

    def sinks(self, register):
        """Every pin that the register's outputs reach through combinational logic."""
        netlist = self.netlist
        found = set()
        seen = set()
        pending = [bit for bit in register.q if not isinstance(bit, str)]
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            pending.extend(netlist.fanout.get(bit, ()))
            for load in netlist.loads.get(bit, []):
                if load[0] == "port":
                    found.add(("port", load[1]))
                elif netlist.cells[load[1]]["type"] not in COMBINATIONAL:
                    found.add((load[1], load[2]))
        return found

    def synchronizer_stage(self, cleared, reader):
        netlist = self.netlist
        if reader.data_pins or self.sinks(cleared) != {(reader.cell, "D")}:
            return False
        outputs = set(cleared.q)
        return all(netlist.identity_source(bit) in outputs for bit in reader.d)

    def run(self):
        violations = []
        allowances = []
        notes = []
        for reset in self.resets:
            for clock in self.clocks:
                cleared = {name for name, register in self.registers.items()
                           if register.clock == clock and reset in register.reset_by}
                if not cleared:
                    continue
                unreset = defaultdict(set)
                for name, register in self.registers.items():
                    if register.clock != clock or name in cleared:
                        continue
                    read = set()
                    for bit in self.same_cycle_inputs(register):
                        read |= self.source_registers(bit)
                    for source in sorted(read & cleared):
                        pair = (reset, clock, self.registers[source].name, register.name)
                        if not register.reset_by:
                            unreset[register.name].add(self.registers[source].name)
                        elif self.synchronizer_stage(self.registers[source], register):
                            allowances.append(pair)
                        else:
                            violations.append(pair)
                if unreset:
                    notes.append((reset, clock, len(cleared), unreset))
        return violations, allowances, notes


def check(netlist_path, design_path):
    netlist = Netlist(netlist_path, design_path)
    checker = Check(netlist)
    registers = checker.registers.values()
    width = sum(len(register.q) for register in registers)
    print(f"reset reach: {len(checker.registers)} registers ({width} bits), "
          f"resets {', '.join(checker.resets)}, clocks {', '.join(checker.clocks)}, "
          f"{', '.join(name + ' = 0' for name in TIED_LOW)}")
    for reset in checker.resets:
        counts = []
        for clock in checker.clocks:
            counts.append(f"{clock} {sum(1 for r in registers if r.clock == clock and reset in r.reset_by)}")
        print(f"  {reset} clears asynchronously: {', '.join(counts)}")

    violations, allowances, notes = checker.run()
    for reset, clock, cleared, reader in allowances:
        print(f"ALLOWED {reset} {clock} {cleared} -> {reader} (synchronizer stage, sole reader)")
    for reset, clock, _, unreset in notes:
        readers = sorted(unreset)
        plural = "s" if len(readers) != 1 else ""
        print(f"NOTE {reset} {clock}: {len(readers)} register{plural} without an asynchronous reset read "
              f"registers that {reset} clears (no defined content across that reset):")
        for reader in readers:
            print(f"  {reader} <- {', '.join(sorted(unreset[reader]))}")
    for reset, clock, cleared, reader in sorted(violations):
        print(f"VIOLATION {reset} {clock} {cleared} -> {reader}")
    noted = sum(len(unreset) for _, _, _, unreset in notes)
    summary = f"violations {len(violations)}, synchronizer stages allowed {len(allowances)}, registers noted {noted}"
    if violations:
        print(f"reset reach: FAIL, {summary}")
        return 1
    print(f"reset reach: PASS, {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    script = commands.add_parser("script")
    script.add_argument("design")
    script.add_argument("rtl_dir")
    script.add_argument("out_dir")
    analyse = commands.add_parser("check")
    analyse.add_argument("netlist")
    analyse.add_argument("design")
    arguments = parser.parse_args()
    try:
        if arguments.command == "script":
            print(write_script(arguments.design, arguments.rtl_dir, arguments.out_dir))
            return 0
        return check(arguments.netlist, arguments.design)
    except Undecided as reason:
        print(f"reset reach: FAIL, cannot decide: {reason}")
        return 2
    except (OSError, ValueError, KeyError) as reason:
        print(f"reset reach: FAIL, cannot read the netlist: {reason!r}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
