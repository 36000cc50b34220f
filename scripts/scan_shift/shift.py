import argparse
import random
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from gatesim import BUFFER, LATCH, SCAN_FLOP, CheckError, drivers, flatten, kit_models, read_design, shift_cone, simulate, \
    write_netlist, write_q_delay

SHIFT_PERIOD = 40.0
HELD_HIGH = {"test_mode", "scan_en"}


def port_bit(name):
    match = re.fullmatch(r"([\w$]+)(?:\[(\d+)\])?", name)
    if not match:
        raise CheckError(f"'{name}' is not a port or port bit")
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def read_chain(path):
    if not Path(path).exists():
        raise CheckError(f"chain list {path} not found")
    names = [line.strip().replace("\\", "") for line in Path(path).read_text().splitlines() if line.strip()]
    if len(names) < 3:
        raise CheckError(f"chain list {path} holds no chain")
    return names


def chain_length(design, module, path, blocks, prefix=""):
    # a block's instance counts its own chain, a lock-up latch nothing
    names = read_chain(path)
    ports = design["modules"][module]["ports"]
    for name, direction in ((names[0], "input"), (names[-1], "output")):
        port, _ = port_bit(name)
        if port not in ports or ports[port]["direction"] != direction:
            raise CheckError(f"{path}: {name} is not an {direction} of {module}")
    cells = design["modules"][module]["cells"]
    length = 0
    latches = 0
    members = []
    for name in names[1:-1]:
        if name not in cells:
            raise CheckError(f"{path}: {name} is not an instance of {module}")
        cell_type = cells[name]["type"]
        if SCAN_FLOP.match(cell_type):
            length += 1
            members.append(prefix + name)
        elif LATCH.match(cell_type):
            latches += 1
            members.append(prefix + name)
        elif cell_type in blocks:
            block = chain_length(design, cell_type, blocks[cell_type], blocks, f"{prefix}{name}.")
            length += block["length"]
            latches += block["latches"]
            members += block["members"]
        else:
            raise CheckError(f"{path}: {name} is a {cell_type}, not a scan flop, a lock-up latch or a block with a chain list")
    if len(set(members)) != len(members):
        raise CheckError(f"{path}: an instance is listed twice")
    return {"list": path, "length": length, "latches": latches, "members": members, "scan_in": names[0],
            "scan_out": names[-1]}


def trace(driving, chain):
    # back from scan_out through buffers, pads, scan data and lock-up latches
    members = []
    bit = chain["scan_out_bit"]
    steps = 0
    while bit != chain["scan_in_bit"]:
        cells = driving.get(bit, [])
        ahead = members[-1] if members else chain["scan_out"]
        if len(cells) != 1:
            return members[::-1], f"{len(cells)} cells drive the net ahead of {ahead}"
        cell = cells[0]
        if SCAN_FLOP.match(cell["type"]):
            members.append(cell["name"])
            pin = "SCD"
        elif LATCH.match(cell["type"]):
            members.append(cell["name"])
            pin = "D"
        elif BUFFER.match(cell["type"]):
            pin = "A"
        elif cell["type"].startswith("sg13g2_IOPadIn"):
            pin = "pad"
        elif cell["type"].startswith("sg13g2_IOPadOut"):
            pin = "c2p"
        else:
            return members[::-1], f"the chain passes {cell['name']}, a {cell['type']}, ahead of {ahead}"
        bits = cell["pins"].get(pin, (None, []))[1]
        if not bits:
            return members[::-1], f"{cell['name']}.{pin} is open"
        bit = bits[0]
        if isinstance(bit, str):
            return members[::-1], f"{cell['name']}.{pin} is tied to {bit}"
        steps += 1
        if steps > len(driving):
            return members[::-1], "the chain runs in a loop"
    return members[::-1], None


def compare(chain, traced, problem):
    listed = chain["members"]
    if problem:
        return f"{len(traced)} instances traced back from scan_out, then {problem}"
    for position, (want, got) in enumerate(zip(listed, traced)):
        if want != got:
            return f"position {position + 1} holds {got} in the netlist and {want} in the list"
    if len(listed) != len(traced):
        return f"the netlist's chain holds {len(traced)} instances and the list {len(listed)}"
    return None


def select(flat, name):
    port, index = port_bit(name)
    if port not in flat["ports"]:
        raise CheckError(f"port {port} not in {flat['name']}")
    detail = flat["ports"][port]
    if index is None:
        if len(detail["bits"]) != 1:
            raise CheckError(f"port {port} is a bus, the chain list must name its bit")
        return port, detail["bits"][0]
    position = index - detail["offset"]
    if not 0 <= position < len(detail["bits"]):
        raise CheckError(f"port {port} has no bit {index}")
    return f"{port}[{index}]", detail["bits"][position]


def shift(folder, flat, chain, chains, pattern, plain_models, timeout):
    # Each scan_out gets a simulation of its own cone, with every chain's pattern on the inputs. It gives
    # that scan_out exactly as one simulation of all chains would, and the four run side by side.
    folder.mkdir(parents=True, exist_ok=True)
    cells = shift_cone(flat, [chain["scan_out_bit"]], chain["driving"])
    chain["cells"] = len(cells)
    renamed = set() if plain_models else write_q_delay(folder / "q_delay.v", {cell["type"] for cell in cells})
    write_netlist(folder / "shift_netlist.v", flat, cells, renamed)
    (folder / "pattern.mem").write_text("\n".join(pattern) + "\n")
    write_bench(folder / "shift_bench.v", flat, chains, len(pattern))
    sources = ["shift_netlist.v", *([] if plain_models else ["q_delay.v"]), *chain["models"]]
    log = simulate(folder, "shift_bench.v", sources, "shift_bench", timeout)
    samples = {}
    for line in log:
        match = re.fullmatch(r"shift (\d+) (\S+)", line.strip())
        if match:
            samples[int(match.group(1))] = match.group(2)
    if "shift done" not in log or sorted(samples) != list(range(len(pattern))):
        raise CheckError(f"the simulation did not shift all {len(pattern)} cycles, see {folder}/sim.log")
    return samples


def write_bench(path, flat, chains, cycles):
    ports = flat["ports"]
    for name in ("core_clk", "rst_n", *HELD_HIGH):
        if name not in ports or ports[name]["direction"] != "input":
            raise CheckError(f"{flat['name']} has no input {name}")
    lines = ["`timescale 1ns/10ps", "", "module shift_bench;"]
    for name, port in ports.items():
        width = f" [{len(port['bits']) - 1}:0]" if len(port["bits"]) > 1 else ""
        if port["direction"] == "input":
            value = "1" if name in HELD_HIGH else "0"
            lines.append(f"  reg{width} {name} = {value};")
        else:
            lines.append(f"  wire{width} {name};")
    lines += [
        f"  reg [{len(chains) - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "",
        f"  {flat['name']} dut ({', '.join(f'.{name}({name})' for name in ports)});",
        "",
        f"  always #{SHIFT_PERIOD / 2} core_clk = !core_clk;",
        "",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        "    repeat (4) @(negedge core_clk);",
        "    rst_n = 1;",
        "    repeat (2) @(negedge core_clk);",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge core_clk);",
        f'      $display("shift %0d {"%b" * len(chains)}", cycle, {", ".join(chain["scan_out"] for chain in chains)});',
        f"      {{{', '.join(chain['scan_in'] for chain in chains)}}} = pattern[cycle];",
        "    end",
        '    $display("shift done");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def judge(chain, pattern, output):
    length = chain["length"]
    cycles = len(output)
    compared = output[length:]
    expected = pattern[:cycles - length]
    chain["mismatches"] = sum(1 for got, want in zip(compared, expected) if got != want)
    chain["unknown"] = sum(1 for got in compared if got not in "01")
    chain["compared"] = len(compared)
    chain["latency"] = None
    for delay in range(cycles - 64):
        if output[delay:] == pattern[:cycles - delay]:
            chain["latency"] = delay
            break
    problems = []
    if chain["order"]:
        problems.append(f"chain list and netlist differ: {chain['order']}")
    if chain["latency"] is None:
        problems.append(f"scan_out never gave the pattern back whole, which the list expects after {length} cycles")
    elif chain["latency"] != length:
        problems.append(f"scan_out gave the pattern back after {chain['latency']} cycles, not after {length}")
    if chain["unknown"]:
        problems.append(f"{chain['unknown']} X or Z on scan_out after the flush")
    if chain["mismatches"]:
        problems.append(f"{chain['mismatches']} of {len(compared)} bits wrong")
    chain["problems"] = problems


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of gate-level netlists in Icarus")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chain", action="append", required=True, help="chain list, scan_in port first, scan_out port last")
    parser.add_argument("--block", action="append", default=[], help="MODULE=CHAIN_LIST for a block whose chain an instance stands for")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plain-models", action="store_true", help="the kit's models as they are, without the delay on Q")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at a time, at most 4")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    start = time.time()
    try:
        blocks = {}
        for entry in args.block:
            module, _, path = entry.partition("=")
            blocks[module] = path
        args.out.mkdir(parents=True, exist_ok=True)
        design = read_design(args.netlist, args.top, args.out)

        chains = [chain_length(design, args.top, path, blocks) for path in args.chain]

        flat = flatten(design, args.top)
        models = kit_models(design)
        driving = drivers(flat)
        for chain in chains:
            chain["scan_in"], chain["scan_in_bit"] = select(flat, chain["scan_in"])
            chain["scan_out"], chain["scan_out_bit"] = select(flat, chain["scan_out"])
            chain["models"] = models
            chain["driving"] = driving
            chain["order"] = compare(chain, *trace(driving, chain))

        cycles = 2 * max(chain["length"] for chain in chains) + 64
        generator = random.Random(args.seed)
        pattern = ["".join(generator.choice("01") for _ in chains) for _ in range(cycles)]
        with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
            jobs = [pool.submit(shift, args.out / f"chain_{index}", flat, chain, chains, pattern, args.plain_models,
                                args.timeout) for index, chain in enumerate(chains)]
            results = [job.result() for job in jobs]
        for index, (chain, samples) in enumerate(zip(chains, results)):
            output = "".join(samples[cycle][index] for cycle in range(cycles))
            judge(chain, "".join(row[index] for row in pattern), output.lower())
    except CheckError as error:
        print(f"scan shift: FAIL, the check could not run: {error}")
        return 1

    model_note = "the kit's models as they are" if args.plain_models else "the kit's models with 1 ns on Q"
    print(f"scan shift: {args.top} from {', '.join(args.netlist)}")
    print(f"scan shift: {cycles} cycles at {1000 / SHIFT_PERIOD:.0f} MHz, {model_note}, seed {args.seed}, "
          f"{time.time() - start:.0f} s")
    print(f"{'chain':<6} {'ports':<28} {'cone':>6} {'length':>7} {'latches':>8} {'cycles':>7} {'compared':>9} "
          f"{'mismatches':>11} {'X/Z':>5} {'order':>7}  result")
    failed = 0
    for index, chain in enumerate(chains):
        ports = f"{chain['scan_in']} -> {chain['scan_out']}"
        latency = "-" if chain["latency"] is None else chain["latency"]
        result = "FAIL" if chain["problems"] else "PASS"
        print(f"{index:<6} {ports:<28} {chain['cells']:>6} {chain['length']:>7} {chain['latches']:>8} {latency:>7} {chain['compared']:>9} "
              f"{chain['mismatches']:>11} {chain['unknown']:>5} {'differs' if chain['order'] else 'same':>7}  {result}")
    for index, chain in enumerate(chains):
        for problem in chain["problems"]:
            print(f"scan shift: FAIL chain {index} ({chain['list']}): {problem}")
            failed += 1
    print(f"scan shift: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
