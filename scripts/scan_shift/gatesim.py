import json
import os
import re
import subprocess
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v", KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
IO_MODELS = [KIT / "sg13g2_io/verilog/sg13g2_io.v"]
SRAM_MODELS = KIT / "sg13g2_sram/verilog"
CELL_LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = KIT / "sg13g2_sram/lib"

FLOP = re.compile(r"sg13g2_s?df\w*_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w*_\d+$")
LATCH = re.compile(r"sg13g2_dl[hl]r?q?_\d+$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=None):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{command[0]} stopped with status {result.returncode}, see {log}\n" + "\n".join(tail))


def read_design(netlists, top, folder):
    # netlists in yosys's JSON form, the kit's cells and macros as black boxes
    for path in [CELL_LIBERTY, *CELL_MODELS, *IO_MODELS]:
        if not path.exists():
            raise CheckError(f"kit file {path} not found")
    macros = set()
    for netlist in netlists:
        if not Path(netlist).exists():
            raise CheckError(f"netlist {netlist} not found")
        macros |= set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", Path(netlist).read_text(errors="replace"), re.M))
    macro_liberty = []
    for macro in sorted(macros):
        path = SRAM_LIBERTY / f"{macro}_typ_1p20V_25C.lib"
        if not path.exists():
            raise CheckError(f"no Liberty view for macro {macro} at {path}")
        macro_liberty.append(path)

    # The pads' Liberty leaves out the corner and filler cells, which their model has. Fill, decap
    # and bond pad cells have no function and no model, and go before the netlists are checked.
    script = [f"read_liberty -lib {path}" for path in [CELL_LIBERTY, *macro_liberty]]
    script += [f"read_verilog -lib {path}" for path in IO_MODELS]
    script += [f"read_verilog {Path(netlist).resolve()}" for netlist in netlists]
    script += [
        "delete t:sg13g2_fill_* t:sg13g2_decap_* t:bondpad_*",
        f"hierarchy -check -top {top}",
        "write_json design.json",
    ]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "read.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", "read.ys"], folder / "read.log", 600, cwd=folder)
    design = json.loads((folder / "design.json").read_text())
    design["macros"] = sorted(macros)
    return design


def is_leaf(design, cell_type):
    module = design["modules"].get(cell_type)
    return module is None or "blackbox" in module.get("attributes", {})


def flatten(design, top):
    # one module of leaf cells, their pins as (direction, bits)
    modules = design["modules"]
    counter = [0]

    def fresh():
        counter[0] += 1
        return counter[0]

    def expand(name, prefix, bitmap, cells):
        module = modules[name]

        def mapped(bit):
            if isinstance(bit, str):
                return bit
            if bit not in bitmap:
                bitmap[bit] = fresh()
            return bitmap[bit]

        for cell_name, cell in module["cells"].items():
            cell_type = cell["type"]
            if cell_type.startswith("$"):
                raise CheckError(f"{name}: cell {cell_name} of internal type {cell_type}")
            if not is_leaf(design, cell_type):
                child = {}
                for port, detail in modules[cell_type]["ports"].items():
                    connection = cell["connections"].get(port, [])
                    for index, bit in enumerate(detail["bits"]):
                        if index < len(connection):
                            child[bit] = mapped(connection[index])
                expand(cell_type, f"{prefix}{cell_name}.", child, cells)
                continue
            directions = cell.get("port_directions", {})
            pins = {}
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    raise CheckError(f"{name}: pin {pin} of {cell_name} ({cell_type}) has no direction")
                pins[pin] = (directions[pin], [mapped(bit) for bit in bits])
            cells.append({"name": prefix + cell_name, "type": cell_type, "pins": pins})

    if top not in modules:
        raise CheckError(f"module {top} not in the netlists")
    bitmap = {}
    ports = {}
    for port, detail in modules[top]["ports"].items():
        bits = []
        for bit in detail["bits"]:
            if isinstance(bit, str):
                bits.append(bit)
            else:
                if bit not in bitmap:
                    bitmap[bit] = fresh()
                bits.append(bitmap[bit])
        ports[port] = {"direction": detail["direction"], "bits": bits,
                       "offset": detail.get("offset", 0), "upto": detail.get("upto", 0)}
    cells = []
    expand(top, "", bitmap, cells)
    return {"name": top, "ports": ports, "cells": cells}


def drivers(flat):
    cells = {}
    for cell in flat["cells"]:
        for direction, bits in cell["pins"].values():
            if direction in ("output", "inout"):
                for bit in bits:
                    cells.setdefault(bit, []).append(cell)
    return cells


def shift_cone(flat, start, driving):
    # A flop's D is left out, since scan_en holds every flop on SCD. The cone then gives the outputs
    # exactly as the whole netlist does in shift, with a sixth of its cells in a fifth of the time.
    pending = list(start)
    seen_bits = set()
    kept = {}
    while pending:
        bit = pending.pop()
        if bit in seen_bits or isinstance(bit, str):
            continue
        seen_bits.add(bit)
        for cell in driving.get(bit, []):
            if cell["name"] in kept:
                continue
            kept[cell["name"]] = cell
            for pin, (direction, bits) in cell["pins"].items():
                if direction in ("input", "inout") and not (pin == "D" and FLOP.match(cell["type"])):
                    pending += bits
    return [cell for cell in flat["cells"] if cell["name"] in kept]


def storage_cells():
    # kit cells built on a flop or latch primitive that give a Q, ports in order
    text = CELL_MODELS[1].read_text()
    cells = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
        name, ports, body = match.groups()
        if not re.search(r"\bihp_(dff|latch)\w*\s*\(", body):
            continue
        outputs = set()
        for declaration in re.findall(r"^\s*output\s+([\w\s,]+);", body, re.M):
            outputs |= {port.strip() for port in declaration.split(",")}
        if "Q" not in outputs:
            continue
        cells[name] = ([port.strip() for port in ports.split(",")], outputs)
    return cells


def write_q_delay(path, cell_types, delay=1):
    # The kit's flops and latches have no clock-to-Q delay. In Icarus a flop behind more clock buffers
    # than its neighbour then takes the neighbour's new value in the same time step and the chain loses
    # bits. Wrappers give each one 1 ns on Q instead, leaving the kit's models as they are.
    storage = storage_cells()
    wrapped = sorted(cell_type for cell_type in cell_types if cell_type in storage)
    lines = ["`timescale 1ns/10ps", ""]
    for cell_type in wrapped:
        ports, outputs = storage[cell_type]
        lines.append(f"module {cell_type}_q_delay ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {'output' if port in outputs else 'input'} {port};")
        for port in ports:
            if port in outputs:
                lines.append(f"  wire cell_{port};")
        connections = ", ".join(f".{port}({'cell_' + port if port in outputs else port})" for port in ports)
        lines.append(f"  {cell_type} storage ({connections});")
        for port in ports:
            if port in outputs:
                lines.append(f"  assign #{delay} {port} = cell_{port};")
        lines += ["endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return set(wrapped)


def verilog_bit(bit):
    if isinstance(bit, str):
        return {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bz"}[bit]
    return f"n{bit}"


def port_range(port):
    width = len(port["bits"])
    low = port["offset"]
    high = low + width - 1
    return f"[{low}:{high}]" if port["upto"] else f"[{high}:{low}]"


def write_netlist(path, flat, cells, renamed=frozenset()):
    # one wire per bit, storage cells swapped for their wrappers
    ports = flat["ports"]
    lines = [f"module {flat['name']} ({', '.join(ports)});"]
    for name, port in ports.items():
        width = f" {port_range(port)}" if len(port["bits"]) > 1 else ""
        lines.append(f"  {port['direction']}{width} {name};")
    used = set()
    for port in ports.values():
        used |= {bit for bit in port["bits"] if not isinstance(bit, str)}
    for cell in cells:
        for _, bits in cell["pins"].values():
            used |= {bit for bit in bits if not isinstance(bit, str)}
    lines += [f"  wire n{bit};" for bit in sorted(used)]
    for name, port in ports.items():
        for index, bit in enumerate(port["bits"]):
            select = f"{name}[{port['offset'] + index}]" if len(port["bits"]) > 1 else name
            if port["direction"] == "input":
                lines.append(f"  assign n{bit} = {select};")
            elif port["direction"] == "output":
                lines.append(f"  assign {select} = {verilog_bit(bit)};")
            else:
                raise CheckError(f"port {name} of {flat['name']} is an inout")
    for cell in cells:
        cell_type = cell["type"] + "_q_delay" if cell["type"] in renamed else cell["type"]
        connections = []
        for pin, (_, bits) in cell["pins"].items():
            if not bits:
                connections.append(f".{pin}()")
            elif len(bits) == 1:
                connections.append(f".{pin}({verilog_bit(bits[0])})")
            else:
                connections.append(f".{pin}({{{', '.join(verilog_bit(bit) for bit in reversed(bits))}}})")
        lines.append(f"  {cell_type} \\{cell['name']} ({', '.join(connections)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def kit_models(design):
    models = [*CELL_MODELS, *IO_MODELS]
    for macro in design["macros"]:
        path = SRAM_MODELS / f"{macro}.v"
        if not path.exists():
            raise CheckError(f"no model for macro {macro} at {path}")
        models.append(path)
    if design["macros"]:
        models += sorted(SRAM_MODELS.glob("RM_IHPSG13_*_core_behavioral*.v"))
    return [str(path) for path in models]


def simulate(folder, bench, sources, top, timeout):
    run(["iverilog", "-g2012", "-o", "bench.vvp", "-s", top, str(bench), *map(str, sources)],
        folder / "compile.log", timeout, cwd=folder)
    run(["vvp", "-n", "bench.vvp"], folder / "sim.log", timeout, cwd=folder)
    return (folder / "sim.log").read_text(errors="replace").splitlines()
