#!/usr/bin/env python3
"""Run the top-level unit tests: the APB crossing and the readback merge.

The testbench runs under Icarus Verilog with stand-in slices and the kit's
clock-gate model. Every run must print its pass line, and every merge run is
compared with model/merge.py. Each check is also run once against a wrong
expectation, which must make it fail.

    python3 tests/top/run.py [--jobs N] [--only NAME]
"""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import merge  # noqa: E402

WORK = ROOT / "build" / "top" / "tests"
CASES = ROOT / "tests" / "cases"
TIME_LIMIT = 900

SOURCES = [
    ROOT / "tests" / "top" / "tb_top.sv",
    ROOT / "tests" / "top" / "slice_model.sv",
    *sorted((ROOT / "rtl" / "top").glob("*.sv")),
    ROOT / "rtl" / "lib" / "sca_clock_gate.sv",
    ROOT / "rtl" / "lib" / "sca_sync.sv",
    ROOT / "rtl" / "lib" / "sca_reset_sync.sv",
]

# name, plusargs, stream case or None, wrong expectation or None
RUNS = [
    ("apb", ["+test=apb"], None, None),
    ("merge_one_port", ["+ready_mode=always"], "one_port", None),
    ("merge_one_port_toggle_gaps", ["+ready_mode=toggle", "+gap_percent=20"], "one_port", None),
    ("merge_two_ports", ["+ready_mode=always", "+full_rate_ports=2"], "two_ports", None),
    ("merge_two_ports_toggle", ["+ready_mode=toggle"], "two_ports", None),
    ("merge_two_ports_random_gaps", ["+ready_mode=random", "+gap_percent=10"], "two_ports", None),
    ("merge_two_ports_short", ["+ready_mode=always", "+full_rate_ports=2"], "two_ports_short", None),
    ("merge_west_pair", ["+ready_mode=always", "+full_rate_ports=2"], "west_pair", None),
    ("merge_east_pair", ["+ready_mode=always", "+full_rate_ports=2"], "east_pair", None),
    ("merge_east_pair_random", ["+ready_mode=random", "+gap_percent=10"], "east_pair", None),
    ("merge_eight_ports", ["+ready_mode=always", "+full_rate_ports=2", "+share_window=8"], "eight_ports", None),
    ("merge_eight_ports_toggle", ["+ready_mode=toggle", "+share_window=8"], "eight_ports", None),
    ("merge_eight_ports_disable", ["+ready_mode=random", "+gap_percent=10", "+disable_port=5"], "eight_ports",
     None),
    ("merge_eight_ports_core_reset", ["+ready_mode=random", "+reset_at_beat=300"], "eight_ports", None),
    # Wrong expectations: each of these must fail
    ("wrong_id", ["+test=apb", "+wrong=id"], None, "id"),
    ("wrong_once", ["+test=apb", "+wrong=once"], None, "once"),
    ("wrong_passthrough", ["+test=apb", "+wrong=passthrough"], None, "passthrough"),
    ("wrong_map_ready", ["+test=apb", "+wrong=map_ready"], None, "map_ready"),
    ("wrong_slice_inputs", ["+test=apb", "+wrong=slice_inputs"], None, "slice_inputs"),
    ("wrong_release_error", ["+test=apb", "+wrong=release_error"], None, "release_error"),
    ("wrong_reset_window", ["+test=apb", "+wrong=reset_window"], None, "reset_window"),
    ("wrong_beat", ["+ready_mode=always"], "two_ports", "beat"),
    ("wrong_full_rate", ["+ready_mode=always", "+full_rate_ports=1"], "one_port", "full_rate"),
    ("wrong_share", ["+ready_mode=always", "+share_window=7"], "eight_ports", "share"),
    ("wrong_reset_loss", ["+ready_mode=random", "+reset_at_beat=300"], "eight_ports", "reset_loss"),
]


def kit_clock_gate_model():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    path = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
    return path


def compile_bench():
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return f"{tool} not found"
    model = kit_clock_gate_model()
    if not model.is_file():
        return f"kit model {model} not found"
    missing = [str(path) for path in SOURCES if not path.is_file()]
    if missing:
        return "missing sources: " + ", ".join(missing)
    WORK.mkdir(parents=True, exist_ok=True)
    command = ["iverilog", "-g2012", "-o", str(WORK / "tb_top.vvp"), "-s", "tb_top",
               *map(str, SOURCES), str(model)]
    result = subprocess.run(command, capture_output=True, text=True)
    (WORK / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return "compilation failed, see build/top/tests/compile.log"
    return None


def expected_beats(case):
    beats = merge.read_beats(CASES / f"top_merge_{case}.beats")
    streams = merge.read_words(CASES / f"top_merge_{case}.hex")
    by_port = merge.merge(streams)
    flat = [beat for port in sorted(by_port) for beat in by_port[port]]
    if len(flat) != len(beats) or not all(a.matches(b) for a, b in zip(flat, beats)):
        raise ValueError(f"tests/cases/top_merge_{case}.beats is stale: rerun tests/top/gen_merge_cases.py")
    return by_port


def read_beats_around_reset(path):
    """Beats before and after the core reset mark, or all beats and None."""
    before, after = [], None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text == "# core reset":
                after = []
            elif text and not text.startswith("#"):
                (before if after is None else after).append(merge.parse_beat(text))
    return before, after


def compare_across_reset(expected, before, after, lossless):
    """Check a stream cut by a core reset.

    Before the reset every port sends a prefix of its beats. After it, every
    port sends the rest of its beats from a packet start on, so the packets
    in flight at the reset are lost, and nothing is sent twice.
    """
    problems = []
    for port in range(merge.PORTS):
        wanted = expected.get(port, [])
        first = [beat for beat in before if beat.port == port]
        second = [beat for beat in after if beat.port == port]
        if len(first) > len(wanted) or not all(w.matches(g) for w, g in zip(wanted, first)):
            problems.append(f"port {port}: beats before the reset are not a prefix of its stream")
            continue
        start = len(wanted) - len(second)
        if lossless and start != len(first):
            problems.append(f"port {port}: {start - len(first)} beats lost at the reset")
        if start < len(first) or (start > 0 and not wanted[start - 1].last):
            problems.append(f"port {port}: the stream after the reset does not resume at a packet start")
        elif not all(w.matches(g) for w, g in zip(wanted[start:], second)):
            problems.append(f"port {port}: beats after the reset differ from the end of its stream")
    return problems


def run_one(run):
    name, plusargs, case, wrong = run
    log_path = WORK / f"{name}.log"
    arguments = list(plusargs)
    expected = None
    if case is not None:
        expected = expected_beats(case)
        if wrong == "beat":
            # One data bit of one beat in the middle of port 5's stream
            beats = expected[5]
            middle = len(beats) // 2
            original = beats[middle]
            beats[middle] = merge.Beat(original.port, original.data ^ (1 << 70), original.keep,
                                       original.last, original.user)
        total = sum(len(beats) for beats in expected.values())
        arguments += ["+test=merge", f"+stream_case={CASES / f'top_merge_{case}.hex'}",
                      f"+expected_beats={total}", f"+beats_out={WORK / f'{name}.beats'}"]
    command = ["vvp", "-n", str(WORK / "tb_top.vvp"), *arguments]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT, cwd=WORK)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        log_path.write_text("time-out\n")
        return name, wrong, False, f"time-out after {TIME_LIMIT} s"
    log_path.write_text(output)

    problems = []
    summary = ""
    passed_line = [line for line in output.splitlines() if line.startswith("TEST PASS")]
    failed_lines = [line for line in output.splitlines() if line.startswith(("FAIL", "TEST FAIL", "ERROR"))]
    if not passed_line:
        problems.append(failed_lines[0] if failed_lines else "no pass line")
    else:
        summary = passed_line[0]
    if case is not None and not problems:
        before, after = read_beats_around_reset(WORK / f"{name}.beats")
        if after is None:
            observed = before
            problems += merge.compare(expected, observed)
        else:
            observed = before + after
            problems += compare_across_reset(expected, before, after, wrong == "reset_loss")
        summary += f", {len(observed)} beats compared"
        for line in output.splitlines():
            if line.startswith("merge:"):
                summary += f" ({line[7:]})"
    return name, wrong, not problems, problems[0] if problems else summary


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", help="run only the runs whose name contains this text")
    options = parser.parse_args()

    error = compile_bench()
    if error:
        print(f"FAIL compile: {error}")
        return 1

    runs = [run for run in RUNS if options.only is None or options.only in run[0]]
    if not runs:
        print("FAIL: no run selected")
        return 1
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(options.jobs, 4))) as pool:
        for name, wrong, passed, detail in pool.map(run_one, runs):
            if wrong is None:
                verdict = "PASS" if passed else "FAIL"
                failures += not passed
            else:
                verdict = "FAIL (wrong expectation caught)" if not passed else "PASS (wrong expectation MISSED)"
                failures += passed
            print(f"{name:32s} {verdict}: {detail}")
    print(f"{len(runs) - failures} of {len(runs)} runs as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
