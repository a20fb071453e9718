#!/usr/bin/env python3
"""Fixed latencies of verden_sca on the full top-level RTL.

The testbench tests/latency/tb_latency.sv runs under Icarus Verilog with every
file of rtl/top, rtl/slice and rtl/lib, the SRAM models of sim/models and the
kit's clock-gate model, and is built in build/tests/latency. It drives tagged
samples on all eight ports, first back to back and then as word pairs with
gaps between words, and watches the write port of every ring bank in every
slice. For each sample it reports the rising edges from the one that samples
the pin (edge 1) to the one at which its bank stores it. It also compares
pt_out with pt_in at delays of 1 to 6 cycles, with new random data on pt_in in
every cycle, through two core resets.

Checks:
  port N          every sample stored once, in its slice and ring location, the
                  first of a word at --expect-first edges, the second at
                  --expect-second edges
  ports identical the same figures for all eight ports
  bound           no sample stored later than --bound edges
  pass-through    pt_out equals pt_in of --pt-delay cycles before in every
                  cycle, and at no other delay

Each check is seen to fail on a wrong expectation:
  run.py --expect-first 7     the eight port checks fail
  run.py --pt-delay 2         the pass-through check fails
  run.py --bound 5            the bound check fails
  run.py --skew-port 4        the testbench takes port 4's samples as one
                              cycle earlier at the pins, so port 4 and the
                              identity check fail

--stand-in DIR replaces RTL files by the files of the same name in DIR, for
work on the test while a unit is missing. Such a run always exits with 2.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "latency"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_CELLS = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
PORTS = 8
TIME_LIMIT = 120

LINE_PATTERNS = {
    "sent": re.compile(r"sent port=(\d+) samples=(\d+)$"),
    "latency": re.compile(r"latency port=(\d+) position=(first|second) edges=(\d+) samples=(\d+)$"),
    "errors": re.compile(r"errors port=(\d+) missing=(\d+) misplaced=(\d+) duplicated=(\d+) unknown=(\d+)$"),
    "passthrough": re.compile(r"passthrough delay=(\d+) cycles=(\d+) mismatches=(\d+)$"),
    "end": re.compile(r"end edges=(\d+)$"),
}
# Detail lines of a miss, echoed but not counted
DETAIL_PREFIXES = ("stray ", "misplaced ", "unknown write control ")
FINISH = re.compile(r".*: \$finish called at \d+")


def sources(stand_in):
    files = []
    for folder in ("rtl/top", "rtl/slice", "rtl/lib", "sim/models"):
        files += sorted((ROOT / folder).glob("*.sv"))
    replaced = []
    if stand_in:
        for path in sorted(Path(stand_in).glob("*.sv")):
            files = [file for file in files if file.name != path.name]
            files.append(path)
            replaced.append(path.name)
    return [HERE / "tb_latency.sv", *files, KIT_CELLS], replaced


def build(work, stand_in):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return None, [], f"{tool} not found"
    files, replaced = sources(stand_in)
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        return None, replaced, "missing " + ", ".join(missing)
    if not (ROOT / "rtl" / "slice" / "sca_spectrum.sv").is_file() and "sca_spectrum.sv" not in replaced:
        return None, replaced, "rtl/slice/sca_spectrum.sv does not exist yet"
    work.mkdir(parents=True, exist_ok=True)
    image = work / "tb_latency.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "tb_latency", *map(str, files)]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        return None, replaced, f"compilation failed, see {work / 'compile.log'}"
    return image, replaced, None


def simulate(image, work, options):
    command = ["vvp", "-n", str(image), f"+seed={options.seed}"]
    if options.skew_port is not None:
        command.append(f"+skew_port={options.skew_port}")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT, cwd=work)
    except subprocess.TimeoutExpired:
        return None, f"time-out after {TIME_LIMIT} s"
    output = result.stdout + result.stderr
    (work / "simulation.log").write_text(output)
    if result.returncode != 0:
        return None, f"vvp exited with {result.returncode}, see {work / 'simulation.log'}"
    return output, None


def parse(output):
    figures = {"sent": {}, "latency": {}, "errors": {}, "passthrough": {}, "end": None}
    problems = []
    details = []
    for line in output.splitlines():
        text = line.strip()
        if not text:
            continue
        if text.startswith(DETAIL_PREFIXES):
            details.append(text)
            continue
        if FINISH.match(text):
            continue
        for kind, pattern in LINE_PATTERNS.items():
            match = pattern.match(text)
            if match:
                break
        else:
            problems.append(f"unparsed line: {text}")
            continue
        values = match.groups()
        if kind == "sent":
            figures["sent"][int(values[0])] = int(values[1])
        elif kind == "latency":
            key = (int(values[0]), values[1])
            figures["latency"].setdefault(key, {})[int(values[2])] = int(values[3])
        elif kind == "errors":
            figures["errors"][int(values[0])] = dict(zip(("missing", "misplaced", "duplicated", "unknown"),
                                                         map(int, values[1:])))
        elif kind == "passthrough":
            figures["passthrough"][int(values[0])] = (int(values[1]), int(values[2]))
        else:
            figures["end"] = int(values[0])
    if figures["end"] is None:
        problems.append("the testbench did not reach its report")
    return figures, problems, details


def describe(histogram):
    return ", ".join(f"{edges} edges x {count}" for edges, count in sorted(histogram.items())) or "none stored"


def check_ports(figures, options):
    results = []
    for port in range(PORTS):
        name = f"port {port}"
        sent = figures["sent"].get(port)
        errors = figures["errors"].get(port)
        first = figures["latency"].get((port, "first"), {})
        second = figures["latency"].get((port, "second"), {})
        if sent is None or errors is None:
            results.append((name, False, "no figures reported"))
            continue
        text = f"{sent} samples, first of word {describe(first)}, second {describe(second)}"
        misses = [f"{count} {kind}" for kind, count in errors.items() if count]
        if sent == 0:
            misses.append("no samples sent")
        if set(first) - {options.expect_first}:
            misses.append(f"first of word expected at {options.expect_first} edges")
        if set(second) - {options.expect_second}:
            misses.append(f"second of word expected at {options.expect_second} edges")
        if sum(first.values()) + sum(second.values()) != sent:
            misses.append("stored count differs from sent count")
        results.append((name, not misses, text + ("; " + "; ".join(misses) if misses else "")))
    return results


def check_identical(figures):
    shapes = {}
    for port in range(PORTS):
        shape = (tuple(sorted(figures["latency"].get((port, "first"), {}).items())),
                 tuple(sorted(figures["latency"].get((port, "second"), {}).items())))
        shapes.setdefault(shape, []).append(port)
    if len(shapes) == 1:
        return "ports identical", True, "one set of figures for ports 0 to 7"
    groups = "; ".join(f"ports {', '.join(map(str, ports))}" for ports in shapes.values())
    return "ports identical", False, f"{len(shapes)} different sets of figures: {groups}"


def check_bound(figures, options):
    worst = max((edges for histogram in figures["latency"].values() for edges in histogram), default=None)
    if worst is None:
        return "bound", False, "no sample stored"
    return "bound", worst <= options.bound, f"latest store at {worst} edges, bound {options.bound}"


def check_passthrough(figures, options):
    table = figures["passthrough"]
    if options.pt_delay not in table:
        return "pass-through", False, f"no comparison at {options.pt_delay} cycles"
    cycles, mismatches = table[options.pt_delay]
    others = [delay for delay, (_, count) in sorted(table.items()) if delay != options.pt_delay and count == 0]
    exact = [delay for delay, (_, count) in sorted(table.items()) if count == 0]
    text = f"{cycles} cycles compared at {options.pt_delay} cycles, {mismatches} mismatches; " \
           f"delays without mismatch: {', '.join(map(str, exact)) or 'none'}"
    return "pass-through", mismatches == 0 and cycles > 0 and not others, text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--expect-first", type=int, default=6, help="edges for the first sample of a word")
    parser.add_argument("--expect-second", type=int, default=5, help="edges for the second sample of a word")
    parser.add_argument("--bound", type=int, default=7, help="latest edge allowed for any sample")
    parser.add_argument("--pt-delay", type=int, default=3, help="pass-through delay in cycles")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--skew-port", type=int, help="bad input: record this port's pin edges one early")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "tests" / "latency")
    parser.add_argument("--stand-in", help="folder of stand-in RTL files (development only)")
    options = parser.parse_args()
    options.work = options.work.resolve()

    image, replaced, error = build(options.work, options.stand_in)
    output = None
    if error is None:
        output, error = simulate(image, options.work, options)
    if error is not None:
        print(f"FAIL build or run: {error}")
        print("0 passed, 1 failed")
        return 1

    figures, problems, details = parse(output)
    results = check_ports(figures, options)
    results.append(check_identical(figures))
    results.append(check_bound(figures, options))
    results.append(check_passthrough(figures, options))
    for problem in problems:
        results.append(("testbench output", False, problem))

    for name, passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    for line in details[:10]:
        print(f"  {line}")
    if len(details) > 10:
        print(f"  ... {len(details) - 10} more lines in {options.work / 'simulation.log'}")
    failed = sum(not passed for _, passed, _ in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    if replaced:
        print(f"stand-ins used for {', '.join(replaced)}: this run is not a result")
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
