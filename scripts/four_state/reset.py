import argparse
import re
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan_shift"))
from gatesim import CheckError, flatten, kit_models, read_design, simulate, write_netlist, write_q_delay  # noqa: E402

SAMPLE_STEP = 0.5


def read_settings(path):
    try:
        settings = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"settings {path}: {error}")
    for key in ("reset", "clocks", "controls", "reset_cycles", "settle_cycles", "check_cycles"):
        if key not in settings:
            raise CheckError(f"settings {path} have no {key}")
    return settings


def write_bench(path, flat, settings):
    ports = flat["ports"]
    clocks = settings["clocks"]
    inputs = settings.get("inputs", {})
    reset = settings["reset"]
    controls = settings["controls"]
    for name in [*clocks, *inputs, reset]:
        if name not in ports or ports[name]["direction"] != "input":
            raise CheckError(f"{flat['name']} has no input {name}")
    for name in controls:
        if name not in ports or ports[name]["direction"] != "output":
            raise CheckError(f"{flat['name']} has no output {name}")

    # reset released a quarter period after an edge of the first clock, checks after the slowest has settled
    first = next(iter(clocks.values()))
    slowest = max(clock["period"] for clock in clocks.values())
    release = settings["reset_cycles"] * first["period"] + first.get("phase", 0.0) + first["period"] / 4
    check_start = release + settings["settle_cycles"] * slowest
    check_end = check_start + settings["check_cycles"] * slowest

    lines = ["`timescale 1ns/10ps", "", "module reset_bench;"]
    for name, port in ports.items():
        width = len(port["bits"])
        declared = f" [{width - 1}:0]" if width > 1 else ""
        if port["direction"] == "input":
            lines.append(f"  reg{declared} {name} = {width}'d{inputs.get(name, 0)};")
        else:
            lines.append(f"  wire{declared} {name};")
    lines += ["  reg checking = 0;", "  integer samples = 0;"]
    for name in controls:
        lines += [f"  integer unknown_{name} = 0;", f"  realtime first_{name} = -1;"]
    lines += ["", f"  {flat['name']} dut ({', '.join(f'.{name}({name})' for name in ports)});", ""]
    for name, clock in clocks.items():
        lines.append(f"  initial begin #{clock.get('phase', 0.0)}; forever #{clock['period'] / 2} {name} = !{name}; end")
    lines += [
        "",
        "  initial begin",
        f"    #{release:.3f} {reset} = 1;",
        f"    #{check_start - release:.3f} checking = 1;",
        f"    #{check_end - check_start:.3f} checking = 0;",
    ]
    for name in controls:
        lines.append(f'    $display("control {name} %0d %0d %0.2f %b", samples, unknown_{name}, first_{name}, {name});')
    lines += [
        '    $display("reset done");',
        "    $finish;",
        "  end",
        "",
        f"  always #{SAMPLE_STEP} if (checking) begin",
        "    samples = samples + 1;",
    ]
    for name in controls:
        lines += [
            f"    if ((^{name}) === 1'bx) begin",
            f"      if (unknown_{name} == 0) first_{name} = $realtime;",
            f"      unknown_{name} = unknown_{name} + 1;",
            "    end",
        ]
    lines += ["  end", "", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")
    return release, check_start, check_end


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of gate-level netlists in Icarus")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--settings", required=True, help="clocks, input values and control outputs, in TOML")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    start = time.time()
    try:
        settings = read_settings(args.settings)
        args.out.mkdir(parents=True, exist_ok=True)
        design = read_design(args.netlist, args.top, args.out)
        flat = flatten(design, args.top)
        renamed = write_q_delay(args.out / "q_delay.v", {cell["type"] for cell in flat["cells"]})
        write_netlist(args.out / "reset_netlist.v", flat, flat["cells"], renamed)
        release, check_start, check_end = write_bench(args.out / "reset_bench.v", flat, settings)
        sources = ["reset_netlist.v", "q_delay.v", *kit_models(design)]
        log = simulate(args.out, "reset_bench.v", sources, "reset_bench", args.timeout)

        results = {}
        for line in log:
            match = re.fullmatch(r"control (\w+) (\d+) (\d+) (\S+) (\S+)", line.strip())
            if match:
                name, samples, unknown, first, value = match.groups()
                results[name] = {"samples": int(samples), "unknown": int(unknown), "first": float(first), "value": value}
        if "reset done" not in log or set(results) != set(settings["controls"]):
            raise CheckError(f"the simulation did not report every control, see {args.out}/sim.log")
        if any(result["samples"] == 0 for result in results.values()):
            raise CheckError("the simulation took no samples")
    except CheckError as error:
        print(f"four-state reset: FAIL, the check could not run: {error}")
        return 1

    print(f"four-state reset: {args.top} from {', '.join(args.netlist)}")
    print(f"four-state reset: {len(flat['cells'])} cells, {settings['reset']} released at {release:.1f} ns, outputs sampled every "
          f"{SAMPLE_STEP} ns from {check_start:.1f} to {check_end:.1f} ns, {time.time() - start:.0f} s")
    print(f"{'control':<20} {'samples':>8} {'X/Z':>8} {'first X/Z (ns)':>15}  {'last value':<34} result")
    failed = []
    for name in settings["controls"]:
        result = results[name]
        first = f"{result['first']:.1f}" if result["unknown"] else "-"
        verdict = "FAIL" if result["unknown"] else "PASS"
        print(f"{name:<20} {result['samples']:>8} {result['unknown']:>8} {first:>15}  {result['value']:<34} {verdict}")
        if result["unknown"]:
            failed.append(name)
    for name in failed:
        print(f"four-state reset: FAIL {name} is X or Z in {results[name]['unknown']} samples after reset, "
              f"first at {results[name]['first']:.1f} ns")
    print(f"four-state reset: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
