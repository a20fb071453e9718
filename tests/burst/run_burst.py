#!/usr/bin/env python3
"""Run the burst unit testbench on every case and compare it with model/burst.py.

Usage: tests/burst/run_burst.py [--case NAME ...] [--build DIR] [--wrong-expected]

The testbench is compiled with Icarus Verilog, with the kit's model of the
clock gating cell from $FLOW_HOME. Each case in tests/cases/burst_*.txt is
played, and the packets, records_waiting and lost_records seen at the ports
are compared with the model, which is given the cycles in which the
testbench saw trailers offered and accepted. --wrong-expected flips one bit
of the first expected word of every case, to show that the comparison fails.
Exit status 0 means every case passed.
"""

import argparse
import doctest
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import burst  # noqa: E402

RTL = [
    "tests/burst/tb_burst.sv",
    "rtl/slice/sca_burst.sv",
    "rtl/slice/sca_burst_tracker.sv",
    "rtl/slice/sca_burst_power.sv",
    "rtl/slice/sca_burst_square.sv",
    "rtl/slice/sca_burst_records.sv",
    "rtl/slice/sca_burst_points.sv",
    "rtl/slice/sca_burst_sender.sv",
    "rtl/lib/sca_clock_gate.sv",
    "rtl/lib/sca_sram_256x32.sv",
    "sim/models/fakeram7_256x32.sv",
]
KIT_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
TIME_LIMIT = 600


def read_case(path):
    """Per-cycle inputs of a case file, and its length."""
    end = None
    symbols = {}
    changes = {"enable": {}, "ready": {}, "hold": {}}
    clears = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        keyword, cycle = fields[0], int(fields[1])
        if keyword == "end":
            end = cycle
        elif keyword == "symbol":
            symbols[cycle] = (int(fields[2], 16), int(fields[3]), fields[4] == "1", fields[5] == "1", int(fields[6]))
        elif keyword in changes:
            changes[keyword][cycle] = fields[2] == "1"
        elif keyword == "clear":
            clears.add(cycle)
        else:
            raise ValueError(f"{path}:{number}: unknown event {keyword}")
    if end is None:
        raise ValueError(f"{path}: no end line")
    cycles = []
    enable = False
    for cycle in range(end):
        enable = changes["enable"].get(cycle, enable)
        inputs = burst.Cycle(burst_enable=enable, clear_counters=cycle in clears)
        if cycle in symbols:
            data, sid, first, last, order = symbols[cycle]
            inputs.symbol_valid = True
            inputs.symbol_data = data
            inputs.symbol_sid = sid
            inputs.symbol_first = first
            inputs.symbol_last = last
            inputs.symbol_order = order
        cycles.append(inputs)
    return cycles


def read_log(path):
    """Words, trailer offers, status changes, testbench errors and the end line of a run."""
    log = {"words": [], "offers": [], "waiting": {}, "lost": {}, "errors": [], "done": None}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "W":
            try:
                data = int(fields[2], 16)
            except ValueError:
                log["errors"].append(f"cycle {fields[1]}: word with unknown bits {fields[2]}")
                data = None
            log["words"].append((int(fields[1]), data, fields[3] == "1", int(fields[4])))
        elif kind == "O":
            log["offers"].append(int(fields[1]))
        elif kind == "R":
            log["waiting"][int(fields[1])] = int(fields[2])
        elif kind == "L":
            log["lost"][int(fields[1])] = int(fields[2])
        elif kind == "E":
            log["errors"].append(line)
        elif kind == "D":
            log["done"] = (int(fields[1]), int(fields[2]))
        else:
            log["errors"].append(f"unparsed log line: {line}")
    return log


def expand(changes, length):
    values = []
    value = None
    for cycle in range(length):
        value = changes.get(cycle, value)
        values.append(value)
    return values


def compare(case_cycles, log, wrong_expected):
    """List of mismatches between a run and the model, and a short summary."""
    problems = list(log["errors"])
    if log["done"] is None:
        problems.append("run did not reach its end line")
        return problems, {}
    if log["done"][0] != len(case_cycles):
        problems.append(f"run ended at cycle {log['done'][0]}, case has {len(case_cycles)}")

    trailer_cycles = [cycle for cycle, _, last, _ in log["words"] if last]
    trace = burst.burst_records(case_cycles, trailer_cycles)
    problems += trace.errors
    if len(log["offers"]) < len(trace.records):
        problems.append("fewer trailer offers than trailers")
        return problems, {}
    expected = burst.expected_packets(trace, log["offers"])
    if wrong_expected and expected:
        expected[0][0] ^= 1

    packets = []
    current = []
    for cycle, data, last, packet_type in log["words"]:
        if packet_type != burst.PACKET_TYPE:
            problems.append(f"cycle {cycle}: packet type {packet_type}")
        current.append((cycle, data))
        if last:
            packets.append(current)
            current = []
    if current:
        problems.append(f"{len(current)} words after the last trailer")
    if trace.unsent:
        problems.append(f"{trace.unsent} records still unsent at the end of the case")

    for index, (got, want) in enumerate(zip(packets, expected)):
        if len(got) != len(want):
            problems.append(f"packet {index}: {len(got)} words, expected {len(want)}")
        for word, ((cycle, data), value) in enumerate(zip(got, want)):
            if data != value:
                shown = "unknown" if data is None else f"{data:016x}"
                problems.append(f"packet {index} word {word} (cycle {cycle}): {shown}, expected {value:016x}")
                break

    for name, model_values in (("records_waiting", trace.records_waiting), ("lost_records", trace.lost_records)):
        key = "waiting" if name == "records_waiting" else "lost"
        seen = expand(log[key], len(case_cycles))
        for cycle, (got, want) in enumerate(zip(seen, model_values)):
            if got != want:
                problems.append(f"{name} in cycle {cycle}: {got}, expected {want}")
                break

    summary = {
        "packets": len(packets),
        "words": len(log["words"]),
        "point packets": sum(1 for record in trace.records if record.points_included),
        "dropped": len(trace.dropped),
        "lost at end": trace.lost_records[-1] if trace.lost_records else 0,
    }
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--case", action="append", help="case name without burst_ and .txt")
    parser.add_argument("--build", default=str(ROOT / "build" / "burst" / "tests"))
    parser.add_argument("--wrong-expected", action="store_true")
    args = parser.parse_args()

    failures, _ = doctest.testmod(burst)
    if failures:
        print(f"FAIL model doctests: {failures}")
        return 1

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home or not (Path(flow_home) / KIT_CELLS).is_file():
        print("FAIL the kit cell models are not found under $FLOW_HOME")
        return 1
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    binary = build / "tb_burst.vvp"
    compile_command = ["iverilog", "-g2012", "-s", "tb_burst", "-o", str(binary)]
    compile_command += [str(ROOT / name) for name in RTL] + [str(Path(flow_home) / KIT_CELLS)]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        print("FAIL compile\n" + result.stderr)
        return 1

    names = args.case or sorted(path.stem[len("burst_"):] for path in (ROOT / "tests" / "cases").glob("burst_*.txt"))
    if not names:
        print("FAIL no cases found")
        return 1
    failed = 0
    for name in names:
        case_path = ROOT / "tests" / "cases" / f"burst_{name}.txt"
        log_path = build / f"burst_{name}.log"
        if log_path.exists():
            log_path.unlink()
        try:
            subprocess.run(["vvp", "-n", str(binary), f"+case={case_path}", f"+log={log_path}"],
                           capture_output=True, text=True, timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            print(f"FAIL {name}: no end within {TIME_LIMIT} s")
            failed += 1
            continue
        if not log_path.exists():
            print(f"FAIL {name}: no log written")
            failed += 1
            continue
        problems, summary = compare(read_case(case_path), read_log(log_path), args.wrong_expected)
        facts = ", ".join(f"{key} {value}" for key, value in summary.items())
        if problems:
            failed += 1
            print(f"FAIL {name}: {facts}")
            for problem in problems[:10]:
                print(f"    {problem}")
        else:
            print(f"PASS {name}: {facts}")
    print(f"{len(names) - failed} of {len(names)} cases passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
