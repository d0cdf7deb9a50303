#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import json
import os
import re
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPO, "model"))

import a2a_ref  # noqa: E402
MACRO_MODELS = sorted(glob.glob(os.path.join(REPO, "sim", "macros", "*.v")))
ENGINE_SUPPLY = "VDD_ENG"
ENGINE_PREFIX = "u_engine."
CLAMP_PATTERN = re.compile(r"^u_clamp_\w+\.g_bit\[\d+\]\.u_and$")
SCAN_GATE_PATTERN = re.compile(r"^scan_out_gate_\d+$")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")

# Clock-to-output delay given to every kit flop and latch, in ns. The kit models have none, and after clock
# tree synthesis a zero-delay simulation races wherever the clock reaches two flops through different numbers
# of buffers.
SEQUENTIAL_DELAY_NS = 0.01


class CheckError(Exception):
    pass


def kit_model_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    path = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    if not glob.glob(os.path.join(path, "asap7sc7p5t_*.v")):
        raise CheckError(f"no kit cell models in {path}")
    return path


def tool(name):
    for folder in os.environ.get("PATH", "").split(os.pathsep):
        candidate = os.path.join(folder, name)
        if os.access(candidate, os.X_OK):
            return candidate
    raise CheckError(f"{name} is not installed")


# NETLIST EXPORT
# The netlist is written without taps, fill and decaps, together with the supply net of every instance.
EXPORT_TCL = r"""
read_db {@DB@}
set block [ord::get_db_block]
set removed {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend removed [$master getName]
    }
  }
}
write_verilog -remove_cells $removed {@NETLIST@}
set handle [open {@CELLS@} w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $removed $master] >= 0} {
    continue
  }
  set supplies {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      lappend supplies [[$iterm getNet] getName]
    }
  }
  set group [$inst getGroup]
  set group_name [expr {$group eq "NULL" || $group eq "" ? "" : [$group getName]}]
  puts $handle "[$inst getName]\t$master\t[join [lsort -unique $supplies] ,]\t$group_name"
}
close $handle
puts "export: [llength [$block getInsts]] instances"
"""


def export_netlist(db, folder):
    if not os.path.isfile(db):
        raise CheckError(f"{db} is missing")
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, "netlist.v")
    cells = os.path.join(folder, "cells.tsv")
    script = os.path.join(folder, "export.tcl")
    text = EXPORT_TCL.replace("@DB@", os.path.abspath(db))
    text = text.replace("@NETLIST@", netlist).replace("@CELLS@", cells)
    with open(script, "w") as handle:
        handle.write(text)
    for stale in (netlist, cells):
        if os.path.exists(stale):
            os.remove(stale)
    command = [tool("openroad"), "-no_init", "-no_splash", "-threads", "1", "-exit", script]
    with open(os.path.join(folder, "export.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1200)
    if result.returncode != 0 or not os.path.isfile(netlist) or not os.path.isfile(cells):
        raise CheckError(f"netlist export from {db} failed, see {folder}/export.log")
    return netlist, cells


def read_supplies(cells):
    supplies = {}
    with open(cells) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise CheckError(f"{cells}: unparsed line {line.strip()!r}")
            supplies[unescape(fields[0])] = (fields[2], fields[3])
    return supplies


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# NETLIST PARSING
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANT = re.compile(r"^(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$")


def reference(bit):
    """Verilog text of one bit below the instance, for a hierarchical name."""
    name, index = bit
    text = name if SIMPLE_NAME.match(name) else "\\" + name + " "
    return text if index is None else f"{text}[{index}]"


def constant_bits(token):
    width, base, digits = CONSTANT.match(token).groups()
    width = int(width)
    digits = digits.replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base.lower())
    if bits_per_digit is None:
        value = int(digits)
        return [str((value >> position) & 1) for position in reversed(range(width))]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend([digit.replace("?", "z")] * bits_per_digit)
        else:
            bits.extend(format(int(digit, 16), f"0{bits_per_digit}b"))
    bits = bits[-width:]
    return [bits[0] if bits and bits[0] in "xz" else "0"] * (width - len(bits)) + bits


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()
        del self.tokens

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        found = self.next()
        if found != token:
            raise CheckError(f"{self.path}: expected {token!r}, found {found!r} at token {self.position}")

    def name(self):
        token = self.next()
        return token[1:] if token.startswith("\\") else token

    def parse(self):
        while self.peek() is not None and self.peek() != "module":
            self.next()
        if self.peek() is None:
            raise CheckError(f"{self.path}: no module")
        self.expect("module")
        self.top = self.name()
        while self.next() != ";":
            pass
        while True:
            token = self.peek()
            if token is None:
                raise CheckError(f"{self.path}: no endmodule")
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.declaration()
            elif token == "assign":
                self.next()
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                self.assigns.append((left, right))
            else:
                self.instance()
        if len([token for token in self.tokens[self.position:] if token == "module"]):
            raise CheckError(f"{self.path}: more than one module, a flat netlist is expected")

    def declaration(self):
        kind = self.next()
        if self.peek() in ("wire", "reg"):
            self.next()
        width = None
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            self.expect(":")
            lsb = int(self.next())
            self.expect("]")
            width = (msb, lsb)
        while True:
            name = self.name()
            if kind in ("input", "output", "inout"):
                self.ports[name] = (kind, width)
            if width is not None or name not in self.widths:
                self.widths[name] = width
            token = self.next()
            if token == ";":
                return
            if token != ",":
                raise CheckError(f"{self.path}: unparsed declaration of {name}")

    def expression(self):
        token = self.peek()
        if token == "{":
            self.next()
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    raise CheckError(f"{self.path}: unparsed concatenation")
        if CONSTANT.match(token):
            self.next()
            return constant_bits(token)
        name = self.name()
        width = self.widths.get(name)
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            lsb = msb
            if self.peek() == ":":
                self.next()
                lsb = int(self.next())
            self.expect("]")
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        if width is None:
            return [(name, None)]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def instance(self):
        master = self.name()
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.next()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = self.name()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.name()
            self.expect("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.instances.append(Instance(master, name, pins))


# CELL MODELS
MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+\w+.*?^endprimitive", re.M | re.S)
PORT_DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*([^;]*?)\s*"
                              r"(?=;|\)|\b(?:input|output|inout)\b)", re.S)


def model_pins(header, body):
    directions = {}
    for kind, names in PORT_DECLARATION.findall(header + ";" + body):
        for name in re.split(r"[\s,]+", names.strip()):
            if SIMPLE_NAME.match(name) and name not in ("wire", "reg"):
                directions[name] = kind
    return directions


class Models:
    """The kit's RVT cell models, the project's macro models and the pin directions of both."""

    def __init__(self):
        self.kit = {}
        self.primitives = {}
        for path in sorted(glob.glob(os.path.join(kit_model_dir(), "asap7sc7p5t_*.v"))):
            with open(path) as handle:
                text = handle.read()
            for match in MODULE.finditer(text):
                self.kit[match.group(1)] = match
            for primitive in PRIMITIVE.finditer(text):
                name = re.match(r"primitive\s+(\w+)", primitive.group(0)).group(1)
                self.primitives.setdefault(name, primitive.group(0))
        self.macros = {}
        for path in MACRO_MODELS:
            with open(path) as handle:
                text = handle.read()
            for match in MODULE.finditer(text):
                self.macros[match.group(1)] = (path, model_pins(match.group(2), match.group(3)), match.group(0))
        if not self.macros:
            raise CheckError("no macro models in sim/macros")
        self.directions = {}

    def pins(self, master):
        if master not in self.directions:
            if master in self.macros:
                self.directions[master] = self.macros[master][1]
            else:
                match = self.kit_match(master)
                self.directions[master] = model_pins(match.group(2), match.group(3))
        return self.directions[master]

    def kit_match(self, master):
        cell = KIT_CELL.match(master)
        if not cell or cell.group(1) + "_ASAP7_75t_R" not in self.kit:
            raise CheckError(f"no simulation model for cell {master}")
        return self.kit[cell.group(1) + "_ASAP7_75t_R"]

    def write(self, masters, path):
        # The kit ships RVT models only. LVT and SLVT cells have the same function, so their models are the RVT
        # text under the other name.
        parts = ["`timescale 1ns/10ps"]
        parts.extend(self.primitives.values())
        for master in sorted(masters):
            if master in self.macros:
                continue
            text = self.kit_match(master).group(0)
            text = re.sub(r"^module\s+\w+", f"module {master}", text, count=1)
            if SEQUENTIAL.match(master):
                text = re.sub(r"\bbuf\s*\((Q|QN)\s*,", rf"buf #({SEQUENTIAL_DELAY_NS}) (\1,", text)
            parts.append("`celldefine\n" + text + "\n`endcelldefine")
        with open(path, "w") as handle:
            handle.write("\n\n".join(parts) + "\n")
        return [path] + sorted({self.macros[master][0] for master in masters if master in self.macros})

    def memory(self, master):
        """Depth of the array in a macro model and its read data registers, for clearing them."""
        text = self.macros[master][2]
        match = re.search(r"reg\s*\[(\d+):0\]\s*mem\s*\[0:(\d+)\]", text)
        if not match:
            raise CheckError(f"macro model {master} has no mem array")
        outputs = re.findall(r"\boutput\s+reg\s*(?:\[[^\]]*\])?\s*(\w+)", text)
        return int(match.group(2)) + 1, outputs


# DESIGN VIEW
class Design:
    """A parsed netlist with its models, drivers, loads and power domains."""

    def __init__(self, netlist_path, cells_path=None):
        started = time.time()
        self.models = Models()
        self.netlist = Netlist(netlist_path)
        self.supplies = read_supplies(cells_path) if cells_path else {}
        self.driver = {}
        self.loads = {}
        self.engine = set()
        self.by_name = {}
        self.domain_by_name = 0
        self.domain_by_group = 0
        for instance in self.netlist.instances:
            directions = self.models.pins(instance.master)
            for pin, bits in instance.pins.items():
                if pin not in directions:
                    raise CheckError(f"cell {instance.master} of {instance.name} has no pin {pin} in its model")
                for position, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "output":
                        self.driver[bit] = (instance, pin, position)
                    else:
                        self.loads.setdefault(bit, []).append((instance, pin, position))
            if self.in_engine(instance):
                self.engine.add(instance.name)
        for left, right in self.netlist.assigns:
            for bit, source in zip(left, right):
                self.loads.setdefault(source, []).append((None, bit, 0))
        self.assign_new_cells()
        self.seconds = time.time() - started

    def assign_new_cells(self):
        """Cells of the database that have neither a supply nor a group yet (repair buffers before detailed
        placement) follow the flow's rule: engine when their driver is, or when every load is."""
        self.domain_inferred = 0
        if not self.supplies:
            return
        pending = [instance for instance in self.netlist.instances if self.supplies.get(instance.name, ("", ""))
                   == ("", "")]
        self.domain_by_name -= len(pending)
        self.domain_inferred = len(pending)
        for instance in pending:
            self.engine.discard(instance.name)
        changed = True
        while changed:
            changed = False
            for instance in pending:
                if instance.name in self.engine:
                    continue
                directions = self.models.pins(instance.master)
                inputs = [bit for pin, bits in instance.pins.items() if directions[pin] == "input" for bit in bits
                          if not isinstance(bit, str)]
                outputs = [bit for pin, bits in instance.pins.items() if directions[pin] == "output" for bit in bits
                           if not isinstance(bit, str)]
                driven = any(bit in self.driver and self.driver[bit][0].name in self.engine for bit in inputs)
                loads = [load for bit in outputs for load, _, _ in self.loads.get(bit, [])]
                ports = any(bit[0] in self.netlist.ports for bit in outputs)
                served = loads and not ports and all(load is not None and load.name in self.engine for load in loads)
                if driven or served:
                    self.engine.add(instance.name)
                    changed = True

    def in_engine(self, instance):
        """The supply that the database connects, else the domain group of the flow, else the name."""
        supply, group = self.supplies.get(instance.name, ("", ""))
        if supply:
            return ENGINE_SUPPLY in supply.split(",")
        if group:
            self.domain_by_group += 1
            return group == "PD_ENG"
        self.domain_by_name += 1
        return instance.name.startswith(ENGINE_PREFIX)

    def masters(self):
        return {instance.master for instance in self.netlist.instances}

    def write_models(self, folder):
        return self.models.write(self.masters(), os.path.join(folder, "cells.v"))

    def combinational(self, instance):
        return (instance.master not in self.models.macros and not SEQUENTIAL.match(instance.master)
                and not instance.master.startswith("ICG"))

    def read_cone(self):
        """Nets reached from the read data of always-on macros through always-on logic, up to flops."""
        cone = set()
        work = []
        for instance in self.netlist.instances:
            if instance.master in self.models.macros and instance.name not in self.engine:
                directions = self.models.pins(instance.master)
                work.extend(bit for pin, bits in instance.pins.items() if directions[pin] == "output"
                            for bit in bits if not isinstance(bit, str))
        while work:
            bit = work.pop()
            if bit in cone:
                continue
            cone.add(bit)
            for instance, pin, _ in self.loads.get(bit, []):
                if instance is None:
                    work.append(pin)
                elif instance.name not in self.engine and self.combinational(instance):
                    directions = self.models.pins(instance.master)
                    work.extend(out for name, bits in instance.pins.items() if directions[name] == "output"
                                for out in bits if not isinstance(out, str))
        return cone

    def instance(self, name):
        if not self.by_name:
            self.by_name = {instance.name: instance for instance in self.netlist.instances}
        if name not in self.by_name:
            raise CheckError(f"no instance {name} in {self.netlist.path}")
        return self.by_name[name]


# FAULTS
STATEMENT = re.compile(r"(?m)^([ \t]*)(\w+)[ \t]+(\\\S+ |\w+)\s*\((.*?)\);", re.S)


def write_fault(netlist_path, fault, output_path):
    """A copy of the netlist with the connections of a fault file changed. Each change names an instance, or
    patterns of instance and master names, a pin and the net or constant that the pin gets instead."""
    with open(netlist_path) as handle:
        text = handle.read()
    changes = fault["reconnect"]
    counts = [0] * len(changes)

    def change(match):
        master, name = match.group(2), match.group(3).strip()
        name = name[1:] if name.startswith("\\") else name
        statement = match.group(0)
        for index, item in enumerate(changes):
            if "instance" in item and name != item["instance"]:
                continue
            if not fnmatch.fnmatchcase(name, item.get("pattern", "*")):
                continue
            if not fnmatch.fnmatchcase(master, item.get("master", "*")):
                continue
            pin = re.search(r"\.\s*" + re.escape(item["pin"]) + r"\s*\(([^()]*)\)", statement)
            if not pin:
                raise CheckError(f"fault: instance {name} has no pin {item['pin']}")
            statement = statement[:pin.start(1)] + item["net"] + statement[pin.end(1):]
            counts[index] += 1
            if counts[index] <= 3:
                print(f"fault: {name} pin {item['pin']} moved from {pin.group(1).strip()} to {item['net']}")
        return statement

    text = STATEMENT.sub(change, text)
    for item, count in zip(changes, counts):
        described = item.get("instance") or f"{item.get('pattern', '*')} of {item.get('master', '*')}"
        if count == 0:
            raise CheckError(f"fault: no instance {described} in {netlist_path}")
        if count > 3:
            print(f"fault: {count} instances {described} changed in all")
    with open(output_path, "w") as handle:
        handle.write(text)


# SIMULATION
def build(folder, top, sources, includes=(), limit=3600):
    """Compiles one Icarus bench and returns the image."""
    image = os.path.join(folder, top + ".vvp")
    command = [tool("iverilog"), "-g2005", "-s", top, "-o", image]
    for include in includes:
        command += ["-I", include]
    command += sources
    with open(os.path.join(folder, top + ".build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=limit)
    if result.returncode != 0:
        raise CheckError(f"iverilog failed, see {folder}/{top}.build.log")
    return image


def run(folder, image, runs, limit=3600):
    """Runs the image once for each (name, plusargs) at the same time and returns the output lines of each."""
    vvp = tool("vvp")
    started = time.time()
    processes = []
    for name, plusargs in runs:
        log = open(os.path.join(folder, name + ".log"), "w")
        processes.append((name, log, subprocess.Popen([vvp, "-n", image] + list(plusargs), stdout=log,
                                                      stderr=subprocess.STDOUT)))
    outputs = {}
    problems = []
    for name, log, process in processes:
        try:
            code = process.wait(timeout=max(1, limit - (time.time() - started)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            code = None
        log.close()
        if code is None:
            problems.append(f"{name} still running after {limit} s")
        elif code != 0:
            problems.append(f"{name}: vvp exit code {code}")
        with open(os.path.join(folder, name + ".log")) as handle:
            outputs[name] = handle.read().splitlines()
    if problems:
        raise CheckError(", ".join(problems) + f", see the logs in {folder}")
    return outputs


def simulate(folder, top, sources, includes=(), plusargs=(), limit=3600):
    """Builds and runs one Icarus simulation and returns its output lines."""
    started = time.time()
    image = build(folder, top, sources, includes, limit)
    built = time.time()
    lines = run(folder, image, [(top, plusargs)], limit)[top]
    return lines, built - started, time.time() - built


# Lines of Icarus itself that carry no result
TOOL_LINE = re.compile(r"^(VCD info: .*|.*: \$finish called at .*|WARNING: .*: timescale .*)$")


def prepare(arguments, folder, resolve=None):
    """Netlist, supplies and models for one run. A fault file is turned into reconnections by resolve, which
    reads the good netlist, and applied to a copy of it."""
    os.makedirs(folder, exist_ok=True)
    cells = None
    if arguments.db:
        netlist, cells = export_netlist(arguments.db, folder)
    else:
        if not arguments.netlist or not os.path.isfile(arguments.netlist):
            raise CheckError(f"netlist {arguments.netlist} is missing")
        netlist = arguments.netlist
    design = Design(netlist, cells)
    if arguments.fault:
        with open(arguments.fault) as handle:
            fault = json.load(handle)
        reconnect = (resolve or resolve_fault)(design, fault)
        faulty = os.path.join(folder, "netlist_fault.v")
        write_fault(netlist, reconnect, faulty)
        netlist = faulty
        design = Design(netlist, cells)
    models = design.write_models(folder)
    return design, netlist, models


def resolve_fault(design, fault):
    """Reconnections as given, the clamp of an output held open, or the loads of a net's inverters tied."""
    if fault.get("reconnect"):
        return fault
    if "open_clamp" in fault:
        clamp = port_clamp(design, fault["open_clamp"])
        return {"reconnect": [{"instance": clamp.name, "pin": "B", "net": "1'b1"}]}
    if "tie_inverted" in fault:
        net = fault["tie_inverted"]
        inverters = [load for load, _, _ in design.loads.get((net, None), [])
                     if load is not None and INVERTER.match(load.master)]
        if not inverters:
            raise CheckError(f"no inverter on {net}")
        changes = []
        for inverter in inverters:
            for load, pin, _ in design.loads.get(inverter.pins["Y"][0], []):
                if load is None:
                    raise CheckError(f"the inverter {inverter.name} of {net} drives an assignment")
                changes.append({"instance": load.name, "pin": pin, "net": fault.get("value", "1'b1")})
        return {"reconnect": changes}
    raise CheckError("the fault file names no reconnection, no clamp and no inverted net")


def port_clamp(design, port):
    """The clamp cell that drives an output port, through buffers and assignments."""
    sources = {bit: right[position] for left, right in design.netlist.assigns for position, bit in enumerate(left)}
    bit = (port, None)
    for _ in range(16):
        if bit in sources:
            bit = sources[bit]
            continue
        driver = design.driver.get(bit)
        if not driver:
            break
        instance = driver[0]
        if CLAMP_PATTERN.match(instance.name):
            return instance
        if not BUFFER.match(instance.master):
            break
        bit = instance.pins["A"][0]
    raise CheckError(f"no clamp drives {port}")


def common_arguments(parser):
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", help="OpenROAD database to write the netlist from")
    source.add_argument("--netlist", help="flat Verilog netlist, domains taken from instance names")
    parser.add_argument("--build", required=True, help="build folder of the check")
    parser.add_argument("--fault", help="fault file: connections to change in a copy of the netlist")
    parser.add_argument("--limit", type=int, default=3600, help="time-out of each tool, in seconds")


# POWER-DOWN STIMULUS
def write_powerdown_include(design, path):
    """Forces for the switched-off engine and the list of always-on inputs to watch."""
    netlist = design.netlist
    engine_nets = []
    flop_nets = {}
    engine_macros = []
    for instance in netlist.instances:
        if instance.name not in design.engine:
            continue
        directions = design.models.pins(instance.master)
        outputs = [bit for pin, bits in instance.pins.items() if directions[pin] == "output"
                   for bit in bits if not isinstance(bit, str)]
        if instance.master in design.models.macros:
            engine_macros.append(instance)
        if FLOP.match(instance.master):
            edge = "negedge" if re.match(r"^(DFFL|SDFL)", instance.master) else "posedge"
            clock = instance.pins.get("CLK", [])
            if len(clock) != 1 or isinstance(clock[0], str):
                engine_nets.extend(outputs)
            else:
                flop_nets.setdefault((edge, clock[0]), []).extend(outputs)
        else:
            engine_nets.extend(outputs)

    # Always-on inputs. The data pin of a clamp faces the engine and is expected to be unknown, and so is the
    # chain end at each scan_out gate, which scan_mode holds at 0 in functional use. Pins in the
    # combinational fan-out of a macro read port are left out too, because the SRAM models give unknown data
    # after a cycle without a read. The flops behind that logic are still watched through their loads.
    read_cone = design.read_cone()
    clamps = [instance for instance in netlist.instances if CLAMP_PATTERN.match(instance.name)]
    if not clamps:
        raise CheckError("no clamp instances (u_clamp_*.g_bit[*].u_and) in the netlist")
    enables = {}
    for clamp in clamps:
        if clamp.name in design.engine:
            raise CheckError(f"clamp {clamp.name} is on the engine supply")
        bit = clamp.pins.get("B", [None])[0]
        if not isinstance(bit, str):
            enables[bit] = enables.get(bit, 0) + 1
    clamp_enable = max(enables, key=enables.get)
    watched = []
    seen = set()
    read_pins_skipped = 0
    for instance in netlist.instances:
        if instance.name in design.engine:
            continue
        directions = design.models.pins(instance.master)
        clamp = CLAMP_PATTERN.match(instance.name) or SCAN_GATE_PATTERN.match(instance.name)
        for pin, bits in sorted(instance.pins.items()):
            if directions[pin] == "output" and not clamp:
                continue
            if clamp and pin == "A":
                continue
            for bit in bits:
                if isinstance(bit, str) or bit in seen:
                    continue
                if bit in read_cone and directions[pin] != "output":
                    read_pins_skipped += 1
                    continue
                seen.add(bit)
                watched.append((instance.name, pin, bit))

    lines = [f"localparam AON_WATCHED = {len(watched)};", "integer macro_word;", ""]
    lines.append(f"wire clamps_open = dut.{reference(clamp_enable)};")
    lines.append("")
    lines.append("task engine_off;")
    lines.append("begin")
    lines.append("  engine_restored = 1'b0;")
    for bit in engine_nets + [bit for bits in flop_nets.values() for bit in bits]:
        lines.append(f"  force dut.{reference(bit)} = 1'bx;")
    for macro in engine_macros:
        depth, outputs = design.models.memory(macro.master)
        macro_path = "dut." + reference((macro.name, None))
        for output in outputs:
            lines.append(f"  {macro_path}.{output} = 'bx;")
        lines.append(f"  for (macro_word = 0; macro_word < {depth}; macro_word = macro_word + 1)")
        lines.append(f"    {macro_path}.mem[macro_word] = 'bx;")
    lines.append("end")
    lines.append("endtask")
    lines.append("")
    lines.append("task engine_on;")
    lines.append("begin")
    for bit in engine_nets:
        lines.append(f"  release dut.{reference(bit)};")
    lines.append("  engine_restored = 1'b1;")
    lines.append("end")
    lines.append("endtask")
    lines.append("")
    lines.append("// A flop output stays unknown until the first edge of its clock after each return of the rail.")
    for (edge, clock), bits in sorted(flop_nets.items(), key=lambda item: str(item[0])):
        lines.append("initial forever begin")
        lines.append("  wait (engine_restored);")
        lines.append(f"  @({edge} dut.{reference(clock)});")
        for bit in bits:
            lines.append(f"  release dut.{reference(bit)};")
        lines.append("  wait (!engine_restored);")
        lines.append("end")
    lines.append("")
    chunk = 256
    lines.append("task check_aon;")
    lines.append("begin")
    for start in range(0, len(watched), chunk):
        members = watched[start:start + chunk]
        lines.append("  if (^{" + ", ".join("dut." + reference(bit) for _, _, bit in members) + "} === 1'bx) begin")
        for offset, (_, _, bit) in enumerate(members):
            lines.append(f"    if (^dut.{reference(bit)} === 1'bx) aon_unknown({start + offset});")
        lines.append("  end")
    lines.append("end")
    lines.append("endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    flop_count = sum(len(bits) for bits in flop_nets.values())
    return {
        "engine_cells": len(design.engine),
        "forced_nets": len(engine_nets) + flop_count,
        "flop_nets": flop_count,
        "engine_macros": len(engine_macros),
        "watched": watched,
        "read_pins_skipped": read_pins_skipped,
        "clamps": len(clamps),
        "clamp_enable": reference(clamp_enable),
    }


# Top outputs in the order of all_outputs in the power-down and reset benches
OUTPUTS = [("rsp_ready", 1), ("dma_valid", 1), ("dma_addr", 64), ("dma_data", 512), ("dma_be", 64), ("req_valid", 1),
           ("req_desc", 128), ("cpl_valid", 1), ("cpl_data", 32), ("reg_ack", 1), ("reg_err", 1), ("reg_rdata", 32),
           ("pwr_req", 1), ("scan_out", 18)]


def output_names(mask):
    """Names of the unknown bits in a printed all_outputs mask."""
    names = []
    position = 0
    for name, width in OUTPUTS:
        field = mask[position:position + width]
        position += width
        for offset, value in enumerate(field):
            if value in "xz":
                names.append(name if width == 1 else f"{name}[{width - 1 - offset}]")
    if position != len(mask):
        raise CheckError(f"output mask of {len(mask)} bits, {position} expected")
    return names


def first_unknown_outputs(masks):
    """Each output bit that went unknown, with the first time, in order of time."""
    first = {}
    for at, mask in masks:
        for name in output_names(mask):
            first.setdefault(name, at)
    return sorted(first.items(), key=lambda item: item[1])


def summarize(items, limit=6):
    text = ", ".join(f"{name} at {at:.1f} ns" for name, at in items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


# PORT TRANSCRIPT
# Kinds of transcript line and the number of fields after the time
TRANSCRIPT = {"REG": 5, "DESC": 1, "WAIT": 1, "BEAT": 2, "DMA": 3, "CPL": 1, "CREDIT": 1, "REGRESET": 0}


def transcript_value(text):
    try:
        return int(text, 16)
    except ValueError:
        raise a2a_ref.RefError(f"unknown value {text[:16]} in the transcript") from None


def replay(transcript):
    """Feeds the port transcript of the bench to the reference model. The model takes its power state from the
    STATUS reads, and the bench reads CREDITS only with no credit moving. Returns figures and failures."""
    figures = {"descriptors": 0, "beats": 0, "host_writes": 0, "completions": 0, "accesses": 0, "credit_reads": 0,
               "refunds": 0, "refunds_checked": 0, "tags": None}
    identity = [fields for kind, at, fields in transcript
                if kind == "REG" and fields[0] == "0" and int(fields[1], 16) == a2a_ref.ID]
    if not identity:
        return figures, ["model: the bench did not read ID"]
    figures["tags"] = int(identity[0][3], 16) & 0xFFFF
    try:
        model = a2a_ref.A2aRef(figures["tags"])
    except ValueError as error:
        return figures, [f"model: ID gives {figures['tags']} tags: {error}"]
    running = (a2a_ref.ON, a2a_ref.DRAIN)
    transcript = sorted(transcript, key=lambda item: item[1])
    waiting = 0
    refund_open = False
    at = 0.0
    try:
        for kind, at, fields in transcript:
            if kind == "REGRESET":
                if waiting and model.pstate in running:
                    figures["refunds"] += 1
                    refund_open = True
                waiting = 0
                model.reg_rst_n()
            elif kind == "CREDIT":
                model.credit(int(fields[0]))
            elif kind == "WAIT":
                waiting = a2a_ref.decode_descriptor(transcript_value(fields[0]))["length"]
                waiting = (waiting + a2a_ref.BEAT - 1) // a2a_ref.BEAT
            elif kind == "DESC":
                model.descriptor(transcript_value(fields[0]))
                waiting = 0
                figures["descriptors"] += 1
            elif kind == "BEAT":
                model.beat(transcript_value(fields[0]), transcript_value(fields[1]))
                figures["beats"] += 1
            elif kind == "DMA":
                model.dma_accept(*(transcript_value(field) for field in fields))
                figures["host_writes"] += 1
            elif kind == "CPL":
                model.completion(transcript_value(fields[0]))
                figures["completions"] += 1
            else:
                write = fields[0] == "1"
                address, wdata, rdata, error = (transcript_value(field) for field in fields[1:])
                mask = 0xFFFFFFFF

                # Power state as read, with the credits of a waiting descriptor given back when it leaves ON
                if address == a2a_ref.STATUS and not write:
                    state = (rdata >> 8) & 7
                    if waiting and model.pstate in running and state not in running:
                        figures["refunds"] += 1
                        refund_open = True
                        waiting = 0
                    model.set_pstate(state)
                    mask = ~0x1000
                result = model.access(address, write, wdata)
                figures["accesses"] += 1
                mask &= result.mask
                if bool(error) != result.error or (rdata & mask) != (result.rdata & mask):
                    raise a2a_ref.RefError(
                        f"{'write' if write else 'read'} of {address:#06x} gives {rdata:#010x} with error {error}, "
                        f"expected {result.rdata & mask:#010x} under mask {mask & 0xFFFFFFFF:#010x} with error "
                        f"{int(result.error)}")

                # The counter less the beats of a descriptor still waiting
                if address == a2a_ref.CREDITS and not write and not result.error:
                    expected = model.credits - waiting
                    figures["credit_reads"] += 1
                    if rdata & 0xFFFF != expected:
                        raise a2a_ref.RefError(f"CREDITS reads {rdata & 0xFFFF}, expected {expected}"
                                               + (" after a descriptor was dropped" if refund_open else ""))
                    if refund_open:
                        figures["refunds_checked"] += 1
                        refund_open = False
    except a2a_ref.RefError as error:
        return figures, [f"model: {error} at {at:.1f} ns"]

    failures = []
    if model.pending_writes:
        failures.append(f"model: {len(model.pending_writes)} host writes expected and not seen")
    if model.completions:
        failures.append(f"model: {len(model.completions)} completions expected and not seen")
    pending = sorted(number for number, peer in model.peers.items() if peer.active)
    if pending:
        failures.append(f"model: peers {pending} posted and not completed")
    if figures["refunds"] == 0:
        failures.append("no descriptor was waiting at req when the clamps closed")
    elif figures["refunds_checked"] != figures["refunds"]:
        failures.append(f"CREDITS read after {figures['refunds_checked']} of {figures['refunds']} dropped descriptors")
    return figures, failures


def judge_powerdown(lines, watched):
    """Reads the bench output. Returns the summary figures and the list of failures."""
    figures = {"x_outputs": [], "x_aon": [], "bases": 0, "steps": [], "samples": None, "openings": None}
    failures = []
    bench_failures = []
    masks = []
    transcript = []
    done = False
    for line in lines:
        fields = line.split()
        if not fields or TOOL_LINE.match(line):
            continue
        kind = fields[0]
        if kind in TRANSCRIPT and len(fields) == TRANSCRIPT[kind] + 2:
            transcript.append((kind, float(fields[1]), fields[2:]))
        elif kind == "STEP" and len(fields) == 3:
            figures["steps"].append((fields[1], float(fields[2])))
        elif kind == "XOUT" and len(fields) == 3:
            masks.append((float(fields[1]), fields[2]))
        elif kind == "XAON" and len(fields) == 3:
            instance, pin, bit = watched[int(fields[2])]
            figures["x_aon"].append((f"{instance}/{pin} ({reference(bit).strip()})", float(fields[1])))
        elif kind == "BASE" and len(fields) == 4:
            figures["bases"] += 1
        elif kind == "SAMPLES" and len(fields) == 3:
            figures["samples"] = (int(fields[1]), int(fields[2]))
        elif kind == "OPENINGS" and len(fields) == 3:
            figures["openings"] = (int(fields[1]), int(fields[2]))
        elif kind == "FAIL":
            bench_failures.append(" ".join(fields[1:]))
        elif kind == "DONE" and len(fields) == 2:
            done = True
        else:
            bench_failures.append(f"unparsed line: {line.strip()[:80]}")

    # Unknown values first, since a bench failure often follows from them
    figures["x_outputs"] = first_unknown_outputs(masks)
    if figures["x_outputs"]:
        failures.append("unknown output " + summarize(figures["x_outputs"]))
    if figures["x_aon"]:
        failures.append("unknown always-on input " + summarize(figures["x_aon"]))
    failures.extend(bench_failures)
    figures["model"], model_failures = replay(transcript)
    failures.extend(model_failures)
    if not done or figures["samples"] is None or figures["openings"] is None:
        failures.append("the bench did not reach its end")
    return figures, failures


def powerdown(arguments):
    folder = arguments.build
    design, netlist, models = prepare(arguments, folder)
    include = os.path.join(folder, "powerdown.vh")
    stimulus = write_powerdown_include(design, include)
    print(f"powerdown: {netlist}: {len(design.netlist.instances)} cells, {stimulus['engine_cells']} on the engine "
          f"supply, {stimulus['forced_nets']} engine nets forced, {stimulus['engine_macros']} engine macros cleared, "
          f"{len(stimulus['watched'])} always-on inputs watched ({stimulus['read_pins_skipped']} behind macro read "
          f"ports left out), {stimulus['clamps']} clamps "
          f"(parsed in {design.seconds:.0f} s)")
    if design.domain_by_group or design.domain_by_name or design.domain_inferred:
        print(f"powerdown: note: domain not taken from the supply connection for {design.domain_by_group} cells "
              f"(from their group), {design.domain_inferred} cells (from their driver and loads) and "
              f"{design.domain_by_name} cells (from their name)")
    bench = os.path.join(REPO, "tests", "gate", "powerdown_tb.v")
    lines, build_seconds, run_seconds = simulate(folder, "powerdown_tb", [bench, netlist] + models,
                                                 includes=[folder], limit=arguments.limit)
    figures, failures = judge_powerdown(lines, stimulus["watched"])
    steps = ", ".join(f"{name} {at / 1000:.2f} us" for name, at in figures["steps"])
    print(f"powerdown: {steps}")
    with open(os.path.join(folder, "powerdown_report.txt"), "w") as report:
        report.write(f"netlist\t{netlist}\n")
        for name, at in figures["x_outputs"]:
            report.write(f"unknown output\t{name}\t{at:.3f} ns\n")
        for name, at in figures["x_aon"]:
            report.write(f"unknown always-on input\t{name}\t{at:.3f} ns\n")
        for failure in failures:
            report.write(f"failure\t{failure}\n")
    output_samples, aon_samples = figures["samples"] or (0, 0)
    print(f"powerdown: {len(figures['x_outputs'])} output bits unknown in {output_samples} samples, "
          f"{len(figures['x_aon'])} always-on inputs unknown while isolated in {aon_samples} samples, "
          f"{figures['bases']} bases read back, build {build_seconds:.0f} s, run {run_seconds:.0f} s")
    model = figures["model"]
    openings, rail_cycles = figures["openings"] or (0, 0)
    print(f"powerdown: model ({model['tags']} tags): {model['descriptors']} descriptors, {model['beats']} beats, "
          f"{model['host_writes']} host writes, {model['completions']} completions, {model['accesses']} register "
          f"accesses, {model['credit_reads']} CREDITS reads, credits of {model['refunds']} waiting descriptors "
          f"given back and read ({model['refunds_checked']}), {openings} clamp openings, {rail_cycles} rail cycles")
    if failures:
        print("POWERDOWN FAIL " + "; ".join(failures[:6]))
        return 1
    print("POWERDOWN PASS")
    return 0


# ACTIVITY RUNS
def activity(arguments):
    """Full-load and idle runs of the netlist that write the VCD files for the idle power check."""
    folder = arguments.build
    loads = arguments.activity.split(",")
    if not loads or any(load not in ("full", "idle") for load in loads):
        raise CheckError(f"--activity takes full, idle or both, not {arguments.activity}")
    design, netlist, models = prepare(arguments, folder)
    bench = os.path.join(REPO, "tests", "gate", "activity_tb.v")
    started = time.time()
    image = build(folder, "activity_tb", [bench, netlist] + models, limit=arguments.limit)
    runs = []
    for load in loads:
        vcd = os.path.join(folder, load + ".vcd")
        if os.path.exists(vcd):
            os.remove(vcd)
        runs.append((f"activity_{load}", [f"+load={load}", f"+vcd={vcd}"]))
    outputs = run(folder, image, runs, limit=arguments.limit)
    failures = []
    for load, (name, _) in zip(loads, runs):
        window = None
        done = False
        for line in outputs[name]:
            fields = line.split()
            if not fields or TOOL_LINE.match(line):
                continue
            if fields[0] == "WINDOW" and len(fields) == 3:
                window = (float(fields[1]), int(fields[2]))
            elif fields[0] == "WINDOW_END" and len(fields) == 3 and window:
                beats = int(fields[2])
                print(f"activity: {load}: {window[1]} cycles from {window[0]:.1f} ns to {float(fields[1]):.1f} ns, "
                      f"{beats} beats accepted by the end")
            elif fields[0] == "DONE" and len(fields) == 1:
                done = True
            elif fields[0] == "FAIL":
                failures.append(f"{load}: " + " ".join(fields[1:]))
            else:
                failures.append(f"{load}: unparsed line: {line.strip()[:80]}")
        vcd = os.path.join(folder, load + ".vcd")
        if not done or not window or not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
            failures.append(f"{load}: the run did not write its window")
    print(f"activity: {netlist}, {time.time() - started:.0f} s")
    if failures:
        print("ACTIVITY FAIL " + "; ".join(failures))
        return 1
    print("ACTIVITY DONE")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Four-state power-down simulation of the a2a_pull netlist")
    common_arguments(parser)
    parser.add_argument("--activity", help="instead, write the VCD of the full-load run, the idle run or both")
    arguments = parser.parse_args()
    try:
        if arguments.activity:
            return activity(arguments)
        return powerdown(arguments)
    except (CheckError, OSError, subprocess.SubprocessError) as error:
        print(f"POWERDOWN FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
