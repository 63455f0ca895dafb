#!/usr/bin/env python3
# ============================================================================
# cones.py
# Changed register cones mapped onto spare cells
# ============================================================================

import argparse
import collections
import glob
import json
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
COMPARE_SECONDS = 60

# Kind, Yosys gate and master pins in the gate's input order. AO22 has no
# Yosys gate and is made from an AOI22 that drives only an inverter.
KIND_GATES = {
    "inv":   ("$_NOT_",  ["A"]),
    "buf":   ("$_BUF_",  ["A"]),
    "nand2": ("$_NAND_", ["A", "B"]),
    "nor2":  ("$_NOR_",  ["A", "B"]),
    "and2":  ("$_AND_",  ["A", "B"]),
    "or2":   ("$_OR_",   ["A", "B"]),
    "xor2":  ("$_XOR_",  ["A", "B"]),
    "xnor2": ("$_XNOR_", ["A", "B"]),
    "aoi21": ("$_AOI3_", ["A1", "A2", "B"]),
    "oai21": ("$_OAI3_", ["A1", "A2", "B"]),
    "aoi22": ("$_AOI4_", ["A1", "A2", "B1", "B2"]),
    "oai22": ("$_OAI4_", ["A1", "A2", "B1", "B2"]),
    "ao22":  ("$_AO4_",  ["A1", "A2", "B1", "B2"]),
}
GATE_PORTS = ["A", "B", "C", "D"]

SYNTH_SCRIPT = """\
read_liberty -lib {libraries}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top {top} {blackboxes} {files}
setattr -unset init
hierarchy -check -top {top}
opt_clean -purge

# Same generic steps as the flow, so every register is named as in the layout
synth -flatten -top {top} -run :fine -noabc -extra-map {extra_map}
synth -top {top} -run fine: -noabc -extra-map {extra_map}
chformal -remove
delete t:$print
rename -wire
opt -purge

# The layout flops have no enable or reset, so both go into the D logic
dfflegalize -cell $_DFF_P_ 01
setundef -zero
write_json {output}
"""

COMPARE_SCRIPT = """\
read_json {released}
read_json {changed}
equiv_make released changed equiv

# Identical cones merge here, so only the others go to the solver
opt_merge equiv
opt_clean equiv
tee -q -o {merged} dump equiv/t:$equiv
equiv_simple equiv
equiv_status equiv
tee -q -o {status} dump equiv/t:$equiv
"""

MAP_SCRIPT = """\
read_json {cones}
abc -g {gates}
opt_clean -purge
write_json {output}
"""

PROOF_SCRIPT = """\
read_liberty -ignore_miss_func {libraries}
read_json {gold}
read_verilog {netlist}
hierarchy -check -top proof
flatten
opt_clean -purge
sat -verify -prove differ 0 -show-ports proof
"""


def fail(message):
    sys.exit("cones: " + message)


def start_yosys(work, name, script):
    path = os.path.join(work, name + ".ys")
    with open(path, "w") as handle:
        handle.write(script)
    command = ["yosys", "-q", "-l", os.path.join(work, name + ".log"), "-s", path]
    try:
        return subprocess.Popen(command, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE,
                                text=True)
    except FileNotFoundError:
        fail("yosys not found")


def finish_yosys(work, name, process, timeout=120, check=True):
    try:
        _, errors = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        process.communicate()
        return None
    if check and process.returncode != 0:
        fail("yosys step %s failed, see %s.log\n%s" % (name, os.path.join(work, name),
                                                       errors.strip()))
    return errors.strip()


def read_text(path):
    with open(path) as handle:
        return handle.read()


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


# ============================================================================
# Synthesis and netlist reading
# ============================================================================

def source_files(root, design):
    paths = []
    for path in design["files"]:
        for candidate in (os.path.join(root, path), os.path.join(root, os.path.basename(path))):
            if os.path.isfile(candidate):
                paths.append(candidate)
                break
        else:
            fail("%s not found under %s" % (path, root))
    return paths


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            self.module = json.load(handle)["modules"][top]
        self.registers = {}
        self.boxes = {}
        self.drivers = {}
        for name, cell in self.module["cells"].items():
            kind = cell["type"]
            if kind == "$_DFF_P_":
                if name.startswith("$"):
                    fail("flip-flop %s has no register name" % name)
                self.registers[name[:name.rfind("$")]] = name
            elif not kind.startswith("$"):
                self.boxes[name] = cell
            elif re.search(r"DFF|DLATCH|_SR_|ALDFF", kind):
                fail("storage cell %s of type %s was not legalized" % (name, kind))
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        self.drivers[bit] = name
        self.inputs = {name: port["bits"] for name, port in self.module["ports"].items()
                       if port["direction"] == "input"}
        self.names = collections.defaultdict(set)
        for name, net in self.module["netnames"].items():
            if not net.get("hide_name"):
                for index, bit in enumerate(net["bits"]):
                    self.names[bit].add(name if len(net["bits"]) == 1 else "%s[%d]" % (name, index))
        self.top_bit = max([bit for net in self.module["netnames"].values()
                            for bit in net["bits"] if isinstance(bit, int)] +
                           [bit for cell in self.module["cells"].values()
                            for bits in cell["connections"].values()
                            for bit in bits if isinstance(bit, int)])

    def pin(self, register, port):
        return self.module["cells"][self.registers[register]]["connections"][port][0]

    def box_outputs(self):
        ports = {}
        for name, cell in self.boxes.items():
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    ports["%s.%s" % (name, port)] = cell["connections"][port]
        return ports

    def fresh(self, width=1):
        bits = list(range(self.top_bit + 1, self.top_bit + 1 + width))
        self.top_bit += width
        return bits

    def cut(self, module_name, registers, boxes, outputs):
        ports = {name: {"direction": "input", "bits": bits} for name, bits in self.inputs.items()}
        for register in registers:
            bits = [self.pin(register, "Q")] if register in self.registers else self.fresh()
            ports["q:" + register] = {"direction": "input", "bits": bits}
        box_outputs = self.box_outputs()
        for name, width in boxes.items():
            ports["m:" + name] = {"direction": "input",
                                  "bits": box_outputs.get(name) or self.fresh(width)}
        for register in outputs:
            ports["d:" + register] = {"direction": "output", "bits": [self.pin(register, "D")]}
        cells = {name: cell for name, cell in self.module["cells"].items()
                 if cell["type"] != "$_DFF_P_" and name not in self.boxes}
        return {"modules": {module_name: {"ports": ports, "cells": cells, "netnames": {}}}}

    def aliases(self, register):
        return sorted(self.names[self.pin(register, "Q")] - {register})

    def clock(self, register):
        bit = self.pin(register, "C")
        gate = self.drivers.get(bit)
        if gate in self.boxes:
            return gate.rsplit(".", 1)[0]
        for name, bits in self.inputs.items():
            if bit in bits:
                return name
        fail("the clock of %s comes from neither a clock gate nor a port" % register)


# A new wire can take over the name of a register bit, as last_beat does for
# stage_beat[6]. Such a register is matched through its aliases and keeps the
# released name, which is the one in the layout.
def match_names(released, changed):
    gone = set(released.registers) - set(changed.registers)
    named = collections.defaultdict(set)
    for old in gone:
        for alias in released.aliases(old):
            named[alias].add(old)
    for name in sorted(set(changed.registers) - set(released.registers)):
        matches = (named[name] | set(changed.aliases(name))) & gone
        if len(matches) > 1:
            fail("register %s matches %s" % (name, ", ".join(sorted(matches))))
        if matches:
            old = matches.pop()
            changed.registers[old] = changed.registers.pop(name)
            gone.discard(old)


def write_json(path, data):
    with open(path, "w") as handle:
        json.dump(data, handle)


# ============================================================================
# Changed registers
# ============================================================================

def compare(work, released, changed):
    registers = sorted(set(released.registers) | set(changed.registers))
    common = sorted(set(released.registers) & set(changed.registers))
    boxes = {}
    for netlist in (released, changed):
        for name, bits in netlist.box_outputs().items():
            boxes[name] = len(bits)
    if set(released.inputs) != set(changed.inputs):
        fail("the block ports differ: %s" % sorted(set(released.inputs) ^ set(changed.inputs)))

    write_json(os.path.join(work, "released_cut.json"),
               released.cut("released", registers, boxes, common))
    write_json(os.path.join(work, "changed_cut.json"),
               changed.cut("changed", registers, boxes, common))
    for register in common:
        if released.clock(register) != changed.clock(register):
            fail("register %s moved from %s to %s" % (register, released.clock(register),
                                                     changed.clock(register)))

    merged = os.path.join(work, "compare_merged.il")
    status = os.path.join(work, "compare_status.il")
    process = start_yosys(work, "compare", COMPARE_SCRIPT.format(
        released=os.path.join(work, "released_cut.json"),
        changed=os.path.join(work, "changed_cut.json"), merged=merged, status=status))
    log = os.path.join(work, "compare.log")
    if finish_yosys(work, "compare", process, timeout=COMPARE_SECONDS) is None:
        if not os.path.isfile(merged):
            fail("the comparison timed out before the merge")
        print("cones: equiv_simple timed out, every unmerged register counts as changed")
        status = merged
    if "Setting undriven nets to undef" in read_text(log):
        fail("undriven nets in the compared designs, see " + log)

    unproven = []
    cells = re.findall(r"^ *cell \$equiv .*?^ *end$", read_text(status), re.M | re.S)
    for cell in cells:
        pins = dict(re.findall(r"^ *connect \\(\w+) (.*)$", cell, re.M))
        if pins.get("A") != pins.get("B") and pins.get("Y", "").startswith("\\d:"):
            unproven.append(pins["Y"][3:])
    if len(cells) < len(common):
        fail("fewer $equiv cells than registers in " + status)
    return sorted(unproven)


# ============================================================================
# Cone mapping
# ============================================================================

# D cones of the targets, cut at registers, whose QN pins are the inputs
def cone_module(changed, targets, inverted):
    inputs = {}
    for name, bits in changed.inputs.items():
        for index, bit in enumerate(bits):
            inputs[bit] = name if len(bits) == 1 else "%s[%d]" % (name, index)
    states = {changed.pin(register, "Q"): register for register in changed.registers}
    box_bits = {bit: "%s[%d]" % (name, index) for name, bits in changed.box_outputs().items()
                for index, bit in enumerate(bits)}

    cells = {}
    ports = {}
    seen = set()
    stack = [(changed.pin(register, "D"), register) for register in targets]
    while stack:
        bit, target = stack.pop()
        if bit in seen or isinstance(bit, str):
            continue
        seen.add(bit)
        if bit in states:
            register = states[bit]
            if register in inverted:
                ports["qn:" + register] = {"direction": "input", "bits": [bit]}
            else:
                qn = changed.fresh()
                ports["qn:" + register] = {"direction": "input", "bits": qn}
                cells["$qn:" + register] = {"type": "$_NOT_", "port_directions": {"A": "input",
                                           "Y": "output"},
                                           "connections": {"A": qn, "Y": [bit]}}
        elif bit in inputs:
            ports["p:" + inputs[bit]] = {"direction": "input", "bits": [bit]}
        elif bit in box_bits:
            fail("the cone of %s reaches the macro output %s" % (target, box_bits[bit]))
        elif bit in changed.drivers:
            name = changed.drivers[bit]
            cell = changed.module["cells"][name]
            cells[name] = cell
            for port, direction in cell["port_directions"].items():
                if direction == "input":
                    stack.extend((source, target) for source in cell["connections"][port])
        else:
            fail("the cone of %s has an undriven net" % target)

    for register in targets:
        d = changed.pin(register, "D")
        if register in inverted:
            y = changed.fresh()
            cells["$dn:" + register] = {"type": "$_NOT_", "port_directions": {"A": "input",
                                       "Y": "output"}, "connections": {"A": [d], "Y": y}}
            d = y[0]
        ports["d:" + register] = {"direction": "output", "bits": [d]}
    return {"ports": ports, "cells": cells, "netnames": {}}


# An AOI22 whose only load is an inverter becomes one AO22
def fold_ao22(cells, outputs):
    loads = collections.Counter(bit for cell in cells.values()
                                for port, bits in cell["connections"].items()
                                if cell["port_directions"][port] == "input" for bit in bits)
    drivers = {cell["connections"]["Y"][0]: name for name, cell in cells.items()}
    for name, cell in list(cells.items()):
        if cell["type"] != "$_NOT_":
            continue
        bit = cell["connections"]["A"][0]
        source = cells.get(drivers.get(bit))
        if source and source["type"] == "$_AOI4_" and loads[bit] == 1 and bit not in outputs:
            source["type"] = "$_AO4_"
            source["connections"]["Y"] = cell["connections"]["Y"]
            del cells[name]


def ordered(gates, known):
    known = set(known)
    pending = list(gates)
    order = []
    while pending:
        ready = [gate for gate in pending if set(gate[1]) <= known]
        if not ready:
            return None
        order += ready
        known |= {gate[2] for gate in ready}
        pending = [gate for gate in pending if gate not in ready]
    return order


def gate_list(mapped, kinds, flops):
    kind_of = {KIND_GATES[kind][0]: kind for kind in kinds if kind in KIND_GATES}
    cells = mapped["cells"]
    ports = mapped["ports"]
    outputs = {bit for port in ports.values() if port["direction"] == "output"
               for bit in port["bits"]}
    if "ao22" in kinds:
        fold_ao22(cells, outputs)
    for cell in cells.values():
        if cell["type"] not in kind_of:
            kind = next((kind for kind, gate in KIND_GATES.items() if gate[0] == cell["type"]),
                        cell["type"])
            fail("the mapping needs %s, which is not in the kinds list" % kind)

    gates = [(name, [cell["connections"][port][0] for port in GATE_PORTS
                     if port in cell["connections"]], cell["connections"]["Y"][0])
             for name, cell in sorted(cells.items())]
    used = outputs | {bit for gate in gates for bit in gate[1]}
    inputs = {port["bits"][0]: name for name, port in ports.items()
              if port["direction"] == "input" and port["bits"][0] in used}
    constants = {bit for bit in used if isinstance(bit, str)}
    order = ordered(gates, set(inputs) | constants)
    if order is None:
        fail("the mapped cones have a combinational loop")

    nets = {}
    record = {"gates": [], "inputs": {}, "outputs": {}}
    for bit, name in sorted(inputs.items(), key=lambda item: item[1]):
        nets[bit] = "n%d" % (len(nets) + 1)
        source, _, label = name.partition(":")
        bus = re.fullmatch(r"(.*)\[(\d+)\]", label)
        if source == "qn":
            entry = {"register": label, "pin": "QN"}
        elif bus:
            entry = {"port": bus.group(1), "bit": int(bus.group(2))}
        else:
            entry = {"port": label}
        record["inputs"][nets[bit]] = entry
    for bit in sorted(constants):
        nets[bit] = "n%d" % (len(nets) + 1)
        record["inputs"][nets[bit]] = {"constant": int(bit)}
    for number, (name, sources, bit) in enumerate(order, 1):
        nets[bit] = "n%d" % (len(nets) + 1)
        kind = kind_of[cells[name]["type"]]
        pins = {pin: nets[source] for pin, source in zip(KIND_GATES[kind][1], sources)}
        pins["Y"] = nets[bit]
        record["gates"].append({"name": "eco_%d" % number, "kind": kind,
                                "master": kinds[kind], "pins": pins})
    for name, port in sorted(ports.items()):
        if port["direction"] == "output":
            record["outputs"][name[2:]] = nets[port["bits"][0]]

    counts = collections.Counter(gate["kind"] for gate in record["gates"])
    if flops:
        counts["flop"] = len(flops)
    record["counts"] = dict(sorted(counts.items()))
    return record


def map_cones(work, changed, targets, new, kinds):
    gates = sorted({KIND_GATES[kind][0][2:-1] for kind in kinds
                    if kind in KIND_GATES and kind not in ("inv", "buf", "ao22")})
    # A new register's spare flop holds the RTL value, as the equivalence
    # check and the scan patterns take it, and its loads read QN's complement
    choices = {"true": set()}
    cones = {"modules": {"cones_" + label: cone_module(changed, targets, inverted)
                         for label, inverted in choices.items()}}
    write_json(os.path.join(work, "cones.json"), cones)
    process = start_yosys(work, "map", MAP_SCRIPT.format(
        cones=os.path.join(work, "cones.json"), gates=",".join(gates),
        output=os.path.join(work, "mapped.json")))
    if finish_yosys(work, "map", process) is None:
        fail("the mapping timed out")
    mapped = json.loads(read_text(os.path.join(work, "mapped.json")))["modules"]

    best = None
    for label, inverted in choices.items():
        record = gate_list(mapped["cones_" + label], kinds, new)
        if best is None or len(record["gates"]) < len(best[0]["gates"]):
            best = (record, inverted)
    return best


# ============================================================================
# Checks of a mapping
# ============================================================================

def lef_pins(path):
    pins = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                pins[macro] = set()
            elif words[:1] == ["PIN"] and macro:
                pins[macro].add(words[1])
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


def validate(record, kinds, lef):
    drivers = collections.Counter(record["inputs"].keys())
    for gate in record["gates"]:
        kind = gate["kind"]
        if kind not in KIND_GATES or gate["master"] != kinds.get(kind):
            fail("gate %s has kind %s and master %s, not in the kinds list"
                 % (gate["name"], kind, gate["master"]))
        expected = set(KIND_GATES[kind][1]) | {"Y"}
        if set(gate["pins"]) != expected:
            fail("gate %s has pins %s, a %s has %s" % (gate["name"], sorted(gate["pins"]),
                                                       kind, sorted(expected)))
        missing = expected - lef.get(gate["master"], set())
        if missing:
            fail("master %s has no pins %s in the LEF" % (gate["master"], sorted(missing)))
        drivers[gate["pins"]["Y"]] += 1
    for net, count in drivers.items():
        if count != 1:
            fail("net %s has %d drivers" % (net, count))
    gates = [(gate["name"], [net for pin, net in gate["pins"].items() if pin != "Y"],
              gate["pins"]["Y"]) for gate in record["gates"]]
    if ordered(gates, record["inputs"]) is None:
        fail("the gates have an undriven input or a combinational loop")
    for register, net in record["outputs"].items():
        if net not in drivers:
            fail("output net %s of %s has no driver" % (net, register))


def prove(work, changed, record, libraries):
    inverted = {entry["name"] for entry in record["new"] if entry["inverted_d"]}
    targets = sorted(record["outputs"])
    registers = sorted({entry["register"] for entry in record["inputs"].values()
                        if "register" in entry})
    for register in registers + targets:
        if register not in changed.registers:
            fail("register %s is not in the changed design" % register)
    boxes = {name: len(bits) for name, bits in changed.box_outputs().items()}
    write_json(os.path.join(work, "gold.json"),
               changed.cut("changed", sorted(changed.registers), boxes, targets))

    # Block ports and register states
    ports = ["differ"]
    lines = []
    for name, bits in changed.inputs.items():
        ports.append(escape(name))
        lines.append("  input [%d:0] %s;" % (len(bits) - 1, escape(name)))
    for register in registers:
        ports.append(escape("s:" + register))
        lines.append("  input %s;" % escape("s:" + register))
    lines.append("  output differ;")

    # Mapped cones, with QN as the complement of the register state
    nets = set(record["inputs"]) | {gate["pins"]["Y"] for gate in record["gates"]}
    lines += ["  wire %s;" % escape("e:" + net) for net in sorted(nets)]
    for net, entry in sorted(record["inputs"].items()):
        if "constant" in entry:
            value = "1'b%d" % entry["constant"]
        elif "register" in entry:
            state = escape("s:" + entry["register"])
            value = state if entry["register"] in inverted else "~" + state
        else:
            value = escape(entry["port"]) + ("[%d]" % entry["bit"] if "bit" in entry else "")
        lines.append("  assign %s = %s;" % (escape("e:" + net), value))
    for gate in record["gates"]:
        pins = ", ".join(".%s(%s)" % (pin, escape("e:" + net))
                         for pin, net in sorted(gate["pins"].items()))
        lines.append("  %s %s (%s);" % (gate["master"], escape(gate["name"]), pins))

    # Gold cones and miter
    connections = [".%s(%s)" % (escape(name), escape(name)) for name in changed.inputs]
    connections += [".%s(%s)" % (escape("q:" + register), escape("s:" + register))
                    for register in registers]
    terms = []
    for register in targets:
        gold = escape("g:" + register)
        lines.append("  wire %s;" % gold)
        connections.append(".%s(%s)" % (escape("d:" + register), gold))
        mapped = escape("e:" + record["outputs"][register])
        terms.append("(%s ^ %s%s)" % (gold, "~" if register in inverted else "", mapped))
    lines.append("  changed gold (%s);" % ", ".join(connections))
    lines.append("  assign differ = %s;" % (" | ".join(terms) or "1'b0"))
    netlist = os.path.join(work, "proof.v")
    with open(netlist, "w") as handle:
        handle.write("module proof (%s);\n%s\nendmodule\n" % (", ".join(ports), "\n".join(lines)))

    process = start_yosys(work, "proof", PROOF_SCRIPT.format(
        libraries=" ".join(libraries), gold=os.path.join(work, "gold.json"), netlist=netlist))
    errors = finish_yosys(work, "proof", process, check=False)
    if errors is None:
        fail("the proof timed out")
    log = read_text(os.path.join(work, "proof.log"))
    if "model found: FAIL!" in log:
        example = [" ".join(line.split()) for line in
                   log[log.rfind("Signal Name"):].splitlines()[2:] if line.strip()]
        fail("the mapped cones differ from the changed design, for example at\n  "
             + "\n  ".join(example[:60]))
    if process.returncode != 0 or "no model found: SUCCESS!" not in log:
        fail("the proof did not finish, see %s\n%s" % (os.path.join(work, "proof.log"), errors))
    return "SAT proof finished - no model found: SUCCESS!"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", required=True)
    parser.add_argument("--kinds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", metavar="MAPPING", help="prove this mapping instead")
    args = parser.parse_args()

    design = json.loads(read_text(args.files))
    kinds = json.loads(read_text(args.kinds))
    unknown = set(kinds) - set(KIND_GATES) - {"flop"}
    if unknown:
        fail("unknown kinds %s" % ", ".join(sorted(unknown)))
    if "inv" not in kinds:
        fail("the kinds list has no inverter")

    # Platform views
    platform = os.environ.get("PLATFORM_DIR",
                              os.path.join(FLOW_HOME, "platforms", design["platform"]))
    libraries = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "*_LVT_SS_nldm_2*.lib*")))
    macros = [os.path.join(platform, "lib", "NLDM", macro + ".lib") for macro in design["macros"]]
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "*_L_1x_*.lef")))
    extra_map = os.path.join(FLOW_HOME, "platforms", "common", "lcu_kogge_stone.v")
    if not libraries or not lefs:
        fail("no LVT Liberty files or LEF under " + platform)
    for path in macros + [extra_map]:
        if not os.path.isfile(path):
            fail(path + " not found")
    lef = lef_pins(lefs[0])
    if "flop" in kinds and not {"D", "QN"} <= lef.get(kinds["flop"], set()):
        fail("flop master %s has no D and QN pins in the LEF" % kinds["flop"])

    work = os.path.splitext(os.path.abspath(args.out))[0] + ".work"
    os.makedirs(work, exist_ok=True)

    # Both designs are synthesized side by side
    processes = {}
    for label, root in (("released", args.released), ("changed", args.changed)):
        processes[label] = start_yosys(work, "synth_" + label, SYNTH_SCRIPT.format(
            libraries=" ".join(libraries + macros), top=args.top,
            blackboxes=" ".join("--blackboxed-module " + macro for macro in design["macros"]),
            files=" ".join(source_files(root, design)), extra_map=extra_map,
            output=os.path.join(work, label + ".json")))
    for label, process in processes.items():
        if finish_yosys(work, "synth_" + label, process) is None:
            fail("synthesis of the %s design timed out" % label)
    released = Netlist(os.path.join(work, "released.json"), args.top)
    changed = Netlist(os.path.join(work, "changed.json"), args.top)
    match_names(released, changed)

    if args.check:
        record = json.loads(read_text(args.check))
    else:
        differing = compare(work, released, changed)
        new = sorted(set(changed.registers) - set(released.registers))
        if not differing and not new:
            fail("no register changed")
        mapping, inverted = map_cones(work, changed, differing + new, new, kinds)

        record = {"changed": differing, "new": [],
                  "removed": sorted(set(released.registers) - set(changed.registers))}
        for register in new:
            record["new"].append({"name": register, "clock": changed.clock(register),
                                  "inverted_d": register in inverted,
                                  "master": kinds.get("flop")})
        record.update(mapping)
        used = {entry["register"] for entry in mapping["inputs"].values() if "register" in entry}
        record["instances"] = {register: released.registers[register]
                               for register in sorted(used | set(differing))
                               if register in released.registers}
        record["aliases"] = {register: released.aliases(register) for register in differing}

    validate(record, kinds, lef)
    record["proof"] = prove(work, changed, record, libraries)
    if not args.check:
        with open(args.out, "w") as handle:
            json.dump(record, handle, indent=2)
            handle.write("\n")
    print("changed: %s" % (", ".join(record["changed"]) or "none"))
    print("new:     %s" % (", ".join(entry["name"] for entry in record["new"]) or "none"))
    print("gates:   %s" % ", ".join("%s %d" % item for item in record["counts"].items()))
    print("proof:   " + record["proof"])


if __name__ == "__main__":
    main()
