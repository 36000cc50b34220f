import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
STEP_SECONDS = 900

# Function mode: scan_en is held at 0 on both sides, and with it every clock gate's test_enable.
# A new input port that the reference lacks is allowed only if it is listed here.
TIED_INPUTS = {"scan_en": "0"}

# the reset check asserts these in its first step
RESET_INPUTS = {"rst_n": "0"}

GATE_CELL = "sg13g2_slgcp_1"

# kit logic cells that the RTL instantiates by name, with the cell each maps to and its pins
LOGIC_CELLS = {
    "sg13g2_and2_1": ("$and", {"A": "A", "B": "B"}, "X"),
}
PAD_INPUT_CELL = "sg13g2_IOPadIn"

# flop types and the same flop with a clock enable
ENABLED_TYPE = {
    "$dff": "$dffe",
    "$adff": "$adffe",
    "$aldff": "$aldffe",
    "$dffsr": "$dffsre",
    "$sdff": "$sdffce",
}
ENABLE_TYPES = {"$dffe", "$adffe", "$aldffe", "$dffsre", "$sdffce"}
FLOP_TYPES = set(ENABLED_TYPE) | ENABLE_TYPES | {"$sdffe"}


class ProofError(Exception):
    pass


def module_texts(folder):
    modules = {}
    for path in sorted(Path(folder).rglob("*.sv")):
        text = path.read_text()
        for match in re.finditer(r"^\s*module\s+(\w+).*?^\s*endmodule\b", text, re.M | re.S):
            modules[match.group(1)] = (path, match.group(0).strip())
    return modules


def run(script, log, env):
    command = ["yosys", "-q", "-l", str(log), "-c", str(SCRIPTS / script)]
    try:
        result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, env=env, timeout=STEP_SECONDS)
    except subprocess.TimeoutExpired:
        raise ProofError(f"yosys ran past {STEP_SECONDS} s, see {log}")
    if result.returncode != 0:
        lines = Path(log).read_text().splitlines() if Path(log).exists() else []
        errors = [line for line in lines if line.startswith("ERROR")] or lines[-1:]
        raise ProofError(f"yosys failed, see {log}: {errors[-1].strip() if errors else 'no log'}")


def bit_name(name, index, width):
    return name if width == 1 else f"{name}[{index}]"


def param(value):
    return format(value, "032b")


class Netlist:
    def __init__(self, design, top, side):
        self.side = side
        self.blackboxes = {name for name, module in design["modules"].items() if "blackbox" in module.get("attributes", {})}
        self.module = design["modules"][top]
        self.ports = self.module["ports"]
        self.cells = self.module["cells"]
        self.netnames = self.module["netnames"]
        bits = [bit for port in self.ports.values() for bit in port["bits"]]
        bits += [bit for cell in self.cells.values() for conn in cell["connections"].values() for bit in conn]
        bits += [bit for net in self.netnames.values() for bit in net["bits"]]
        self.next_bit = max([bit for bit in bits if isinstance(bit, int)] + [1]) + 1
        self.serial = 0

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit - 1

    def add_cell(self, kind, inputs, width=1):
        self.serial += 1
        output = self.new_bit()
        connections = {pin: [bit] for pin, bit in inputs.items()}
        connections["Y"] = [output]
        parameters = {"A_SIGNED": param(0), "A_WIDTH": param(width), "Y_WIDTH": param(width)}
        if "B" in inputs:
            parameters.update({"B_SIGNED": param(0), "B_WIDTH": param(width)})
        self.cells[f"$equiv${kind[1:]}${self.serial}"] = {
            "hide_name": 1,
            "type": kind,
            "parameters": parameters,
            "attributes": {},
            "port_directions": {pin: "input" for pin in inputs} | {"Y": "output"},
            "connections": connections,
        }
        return output

    def add_port(self, name, direction, bits):
        if name in self.ports:
            raise ProofError(f"{self.side}: port {name} exists already")
        self.ports[name] = {"direction": direction, "bits": bits}
        self.netnames[name] = {"hide_name": 0, "bits": bits, "attributes": {}}

    def replace_bits(self, mapping):
        def swap(bits):
            return [mapping.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]
        for port in self.ports.values():
            port["bits"] = swap(port["bits"])
        for cell in self.cells.values():
            for pin, bits in cell["connections"].items():
                cell["connections"][pin] = swap(bits)
        for net in self.netnames.values():
            net["bits"] = swap(net["bits"])

    def direction(self, cell, pin):
        direction = cell["port_directions"].get(pin)
        if direction is None:
            raise ProofError(f"{self.side}: no direction for pin {pin} of a {cell['type']}")
        return direction

    def readers(self):
        found = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if self.direction(cell, pin) != "output":
                    for bit in bits:
                        found.setdefault(bit, []).append((name, pin))
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for bit in port["bits"]:
                    found.setdefault(bit, []).append((name, None))
        return found

    def drivers(self):
        found = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    found[bit] = (name, None)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if self.direction(cell, pin) == "output":
                    for bit in bits:
                        found[bit] = (name, pin)
        return found

    def net_name(self, bit):
        names = sorted(
            (net["hide_name"], name, index)
            for name, net in self.netnames.items()
            for index, other in enumerate(net["bits"])
            if other == bit
        )
        if not names:
            return f"net {bit}"
        _, name, index = names[0]
        return bit_name(name, index, len(self.netnames[name]["bits"]))

    def add_enable(self, name, enable):
        cell = self.cells[name]
        kind = cell["type"]
        if kind in ENABLE_TYPES:
            current = cell["connections"]["EN"][0]
            if not int(cell["parameters"]["EN_POLARITY"], 2):
                current = self.add_cell("$not", {"A": current})
            cell["connections"]["EN"] = [self.add_cell("$and", {"A": current, "B": enable})]
        elif kind in ENABLED_TYPE:
            cell["type"] = ENABLED_TYPE[kind]
            cell["connections"]["EN"] = [enable]
            cell["port_directions"]["EN"] = "input"
        else:
            raise ProofError(f"{self.side}: {name} ({kind}) cannot take a clock enable")
        cell["parameters"]["EN_POLARITY"] = param(1)

    def tie_inputs(self):
        tied = {}
        names = []
        for name, value in TIED_INPUTS.items():
            port = self.ports.pop(name, None)
            if port is None:
                continue
            if port["direction"] != "input":
                raise ProofError(f"{self.side}: {name} is not an input")
            tied.update({bit: value for bit in port["bits"]})
            names.append(name)
        self.replace_bits(tied)

        # a pad input passes the tie on to the core
        pads = {}
        for cell in self.cells.values():
            if cell["type"] == PAD_INPUT_CELL and cell["connections"].get("pad") in (["0"], ["1"]):
                pads[cell["connections"].pop("p2c")[0]] = cell["connections"]["pad"][0]
        self.replace_bits(pads)
        return names

    # a kit logic cell of the RTL becomes its own logic, so that both sides compare through it
    def map_logic_cells(self):
        mapped = []
        for name, cell in list(self.cells.items()):
            if cell["type"] not in LOGIC_CELLS:
                continue
            kind, inputs, output = LOGIC_CELLS[cell["type"]]
            pins = cell["connections"]
            result = self.add_cell(kind, {ours: pins[theirs][0] for ours, theirs in inputs.items()})
            self.replace_bits({pins[output][0]: result})
            del self.cells[name]
            mapped.append(name)
        return mapped

    def map_clock_gates(self):
        gates = {name: cell for name, cell in self.cells.items() if cell["type"] == GATE_CELL}
        gated_clocks = {cell["connections"]["GCLK"][0]: name for name, cell in gates.items()}
        readers = self.readers()
        mapped = {}
        for name, gate in gates.items():
            pins = gate["connections"]
            clock, gated_clock = pins["CLK"][0], pins["GCLK"][0]
            if clock in gated_clocks:
                raise ProofError(f"{self.side}: clock gate {name} is clocked by clock gate {gated_clocks[clock]}")
            flops = []
            for reader, pin in readers.get(gated_clock, []):
                if pin is None:
                    raise ProofError(f"{self.side}: gated clock of {name} leaves the module at port {reader}")
                kind = self.cells[reader]["type"]
                if kind == GATE_CELL:
                    raise ProofError(f"{self.side}: clock gate {reader} is clocked by clock gate {name}")
                if kind not in FLOP_TYPES or pin != "CLK":
                    raise ProofError(f"{self.side}: gated clock of {name} feeds pin {pin} of {reader} ({kind}), not a flop's clock")
                if not int(self.cells[reader]["parameters"]["CLK_POLARITY"], 2):
                    raise ProofError(f"{self.side}: gated clock of {name} clocks {reader} on its falling edge")
                flops.append(reader)
            if not flops:
                # a gate whose registers nothing reads goes with them, as in synthesis
                if gated_clock not in readers:
                    mapped[name] = (self.net_name(clock), 0)
                    del self.cells[name]
                    continue
                raise ProofError(f"{self.side}: clock gate {name} clocks no flop")

            # The gate latches its enable while the clock is low, so the flops below it load exactly
            # when enable or test_enable is high before the rising edge. That the enable arrives in
            # time at the gate is a static timing check and is left to it.
            enable = self.add_cell("$or", {"A": pins["GATE"][0], "B": pins["SCE"][0]})
            for flop in flops:
                self.cells[flop]["connections"]["CLK"] = [clock]
                self.add_enable(flop, enable)
            mapped[name] = (self.net_name(clock), len(flops))
            del self.cells[name]
        return mapped

    # SRAM macros, pads and kit cells other than the clock gate are cut points. Each output pin
    # becomes an input port that both sides share and each input pin an output port that the
    # proof compares, matched by instance and pin name. Equal pin values at every step then give
    # equal macro outputs on both sides, so the cut loses no soundness.
    def cut(self):
        resets = {bit: value for name, value in RESET_INPUTS.items() if name in self.ports for bit in self.ports[name]["bits"]}
        self.resets = {name: value for name, value in RESET_INPUTS.items() if name in self.ports}
        cuts = {}
        for name, cell in list(self.cells.items()):
            if cell["type"] not in self.blackboxes or cell["type"] == GATE_CELL:
                continue
            pins = {}
            for pin, bits in cell["connections"].items():
                direction = self.direction(cell, pin)
                if direction == "inout":
                    raise ProofError(f"{self.side}: pin {pin} of {name} ({cell['type']}) is bidirectional")
                self.add_port(f"{name}/{pin}", "input" if direction == "output" else "output", bits)
                pins[pin] = (direction, len(bits))
            cuts[name] = (cell["type"], pins)
            if cell["type"] == PAD_INPUT_CELL and cell["connections"]["pad"][0] in resets:
                self.resets[f"{name}/p2c"] = resets[cell["connections"]["pad"][0]]
            del self.cells[name]
        return cuts

    def flops(self):
        inputs = {bit: (name, index, len(port["bits"])) for name, port in self.ports.items()
                  if port["direction"] == "input" for index, bit in enumerate(port["bits"])}
        registers = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            if not kind.startswith("$"):
                raise ProofError(f"{self.side}: {name} is an instance of {kind}, which has no model")
            if kind not in FLOP_TYPES and kind in ("$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem_v2"):
                raise ProofError(f"{self.side}: {name} is a {kind}, which the proof cannot map")
            if kind not in FLOP_TYPES:
                continue
            clock = cell["connections"]["CLK"][0]
            if clock not in inputs:
                raise ProofError(f"{self.side}: {name} is clocked by {self.net_name(clock)}, which is not an input of the module")
            edge = (bit_name(*inputs[clock]), int(cell["parameters"]["CLK_POLARITY"], 2))
            for bit in cell["connections"]["Q"]:
                registers[bit] = (name, edge)
        return registers

    def check_driven(self):
        drivers = self.drivers()
        for bit, users in self.readers().items():
            if isinstance(bit, int) and bit not in drivers:
                raise ProofError(f"{self.side}: {self.net_name(bit)} is read by {users[0][0]} and driven by nothing")
            if bit in ("x", "z"):
                raise ProofError(f"{self.side}: {users[0][0]} reads a constant {bit}")

    def register_names(self, registers):
        named = {}
        self.register_wires = set()
        for name, net in self.netnames.items():
            if net["hide_name"]:
                continue
            for index, bit in enumerate(net["bits"]):
                if bit in registers:
                    named[bit_name(name, index, len(net["bits"]))] = registers[bit][1]
                    self.register_wires.add(name)
        return named

    def add_ticks(self, edges, registers):
        ticks = {}
        for clock, rising in sorted(edges):
            ticks[clock, rising] = self.new_bit()
            self.add_port(f"{clock}/{'rising' if rising else 'falling'}_tick", "input", [ticks[clock, rising]])
        for name in sorted({name for name, _ in registers.values()}):
            edge = next(edge for flop, edge in registers.values() if flop == name)
            self.add_enable(name, ticks[edge])


def prepare(top, reference_json, design_json, folder):
    gold = Netlist(json.loads(Path(reference_json).read_text()), top, "reference")
    gate = Netlist(json.loads(Path(design_json).read_text()), top, "new text")
    notes = []

    # ports: the new text may add the tied inputs, nothing else
    def shape(netlist):
        return {name: (port["direction"], len(port["bits"])) for name, port in netlist.ports.items()}
    gold_ports, gate_ports = shape(gold), shape(gate)
    added = {name for name in gate_ports.keys() - gold_ports.keys() if name in TIED_INPUTS and gate_ports[name][0] == "input"}
    differ = sorted(name for name in gold_ports.keys() | gate_ports.keys() - added
                    if gold_ports.get(name) != gate_ports.get(name))
    if differ:
        details = ", ".join(f"{name} {gold_ports.get(name, 'absent')} against {gate_ports.get(name, 'absent')}" for name in differ)
        raise ProofError(f"ports differ from the reference: {details}")
    if added:
        notes.append(f"new input {', '.join(sorted(added))} tied to 0")

    for netlist in (gold, gate):
        for name in netlist.map_logic_cells():
            notes.append(f"{netlist.side}: kit cell {name} mapped to its logic")
        tied = netlist.tie_inputs()
        if tied:
            notes.append(f"{netlist.side}: {', '.join(tied)} held at 0 (function mode)")
        for gate_name, (clock, count) in sorted(netlist.map_clock_gates().items()):
            if count:
                notes.append(f"{netlist.side}: clock gate {gate_name} mapped to enables of {count} flops on {clock}")
            else:
                notes.append(f"{netlist.side}: clock gate {gate_name} clocks only unread registers, removed with them")

    gold_cuts, gate_cuts = gold.cut(), gate.cut()
    if gold_cuts != gate_cuts:
        only_gold = sorted(gold_cuts.keys() - gate_cuts.keys())
        only_gate = sorted(gate_cuts.keys() - gold_cuts.keys())
        changed = sorted(name for name in gold_cuts.keys() & gate_cuts.keys() if gold_cuts[name] != gate_cuts[name])
        raise ProofError(f"cut points differ: only in the reference {only_gold}, only in the new text {only_gate}, "
                         f"other pins {changed}")
    notes.append(f"{len(gold_cuts)} cut points (SRAM macros, pads and kit cells)")

    gold_registers, gate_registers = gold.flops(), gate.flops()
    gold_names, gate_names = gold.register_names(gold_registers), gate.register_names(gate_registers)
    for register in sorted(gold_names.keys() & gate_names.keys()):
        if gold_names[register] != gate_names[register]:
            raise ProofError(f"register {register} is clocked by {gold_names[register]} in the reference "
                             f"and by {gate_names[register]} in the new text")
    notes.append(f"{len(gold_names.keys() & gate_names.keys())} register bits matched by name, "
                 f"{len(gold_names.keys() - gate_names.keys())} only in the reference, "
                 f"{len(gate_names.keys() - gold_names.keys())} only in the new text")

    # The SAT model takes one step for every clock at once. With more than one clock edge every
    # edge gets a free tick input as a clock enable, so the steps cover edges in any order.
    edges = {edge for _, edge in gold_registers.values()} | {edge for _, edge in gate_registers.values()}
    if len(edges) > 1:
        gold.add_ticks(edges, gold_registers)
        gate.add_ticks(edges, gate_registers)
        notes.append(f"{len(edges)} clock edges, each with a tick input")

    for netlist in (gold, gate):
        netlist.check_driven()

    # only ports and registers are matched by name, so a renamed wire inside cannot fail the proof
    keep = set(gold.ports) | set(gate.ports) | gold.register_wires | gate.register_wires
    blacklist = sorted((set(gold.netnames) | set(gate.netnames)) - keep)
    (folder / "blacklist").write_text("".join(f"{name}\n" for name in blacklist if " " not in name))

    if not gold.resets:
        notes.append("no reset input, so the reset check starts both sides at zero")
    (folder / "reset").write_text("".join(f"{name} {value}\n" for name, value in sorted(gold.resets.items())))

    for netlist, label in ((gold, "gold"), (gate, "gate")):
        (folder / f"{label}.json").write_text(json.dumps({"modules": {label: netlist.module}}))
    return notes


def prove(name, reference_files, design_files, folder):
    folder.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    try:
        for side, files in (("reference", reference_files), ("design", design_files)):
            env = dict(os.environ, EQUIV_TOP=name, EQUIV_FILES=" ".join(str(file) for file in files),
                       EQUIV_JSON=str(folder / f"{side}.json"))
            run("read.tcl", folder / f"read_{side}.log", env)
        notes = prepare(name, folder / "reference.json", folder / "design.json", folder)
        (folder / "notes").write_text("".join(f"{note}\n" for note in notes))
        env = dict(os.environ, EQUIV_FOLDER=str(folder))
        log = folder / "prove.log"
        try:
            run("prove.tcl", log, env)
        except ProofError as error:
            raise ProofError(f"{error}\n  {proof_failure(log.read_text())}")
        text = log.read_text()
        points = re.findall(r"Of those cells (\d+) are proven", text)[-1]
        unmerged = re.findall(r"Found (\d+) unproven \$equiv cells", text)
        notes.append(f"{points} compared points proved, {unmerged[0] if unmerged else 0} of them by SAT after the structural "
                     f"merge, and the two sides agree for three steps from reset")
        return name, True, notes, time.monotonic() - start
    except ProofError as error:
        return name, False, [str(error)], time.monotonic() - start


def proof_failure(text):
    unproven = {}
    for name in re.findall(r"Unproven \$equiv \S+ (\S+)", text):
        name = name.lstrip("\\").removesuffix("_gold")
        unproven[name] = unproven.get(name, 0) + 1
    if unproven:
        listed = ", ".join(f"{name} ({count} bits)" for name, count in sorted(unproven.items()))
        return f"induction leaves {sum(unproven.values())} points unproven: {listed}"
    if "model found: FAIL" in text:
        return "reset check: the two sides differ in the reset step or the two after it"
    return "no proof result"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", nargs="*", default=[], help="prove only these of the changed modules")
    arguments = parser.parse_args()

    reference = module_texts(arguments.reference)
    design = module_texts(arguments.design)
    for folder, modules in ((arguments.reference, reference), (arguments.design, design)):
        if not modules:
            print(f"equiv: FAIL, no module in {folder}")
            return 1
    changed = []
    print(f"equiv: {arguments.design} against {arguments.reference}")
    for name in sorted(design.keys() | reference.keys()):
        if name not in reference:
            print(f"  {name:24} new, proved inside the modules that use it")
        elif name not in design:
            print(f"  {name:24} removed")
        elif design[name][1] == reference[name][1]:
            print(f"  {name:24} same text")
        else:
            print(f"  {name:24} changed")
            changed.append(name)
    if arguments.only:
        missing = set(arguments.only) - set(changed)
        if missing:
            print(f"equiv: FAIL, not among the changed modules: {' '.join(sorted(missing))}")
            return 1
        changed = [name for name in changed if name in arguments.only]
        print(f"equiv: proving only {' '.join(changed)}")
    if not changed:
        print(f"equiv: no module differs from the reference, {len(design)} compared, nothing to prove")
        return 0

    build = Path(arguments.build)
    reference_files = sorted({path for path, _ in reference.values()})
    design_files = sorted({path for path, _ in design.values()})
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda name: prove(name, reference_files, design_files, build / name), changed))
    failed = 0
    for name, proved, notes, seconds in results:
        print(f"{name}: {'PASS' if proved else 'FAIL'} in {seconds:.0f} s")
        for line in notes:
            print(f"  {line}")
        failed += not proved
    print(f"equiv: {len(changed) - failed} of {len(changed)} changed modules proved equivalent to the reference")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
