#!/usr/bin/env python3
"""Slice tests of capture, trigger and readback against model/capture.py.

Each case drives sca_slice from tests/cases/capture_<name>.vec in Icarus
Verilog, then compares the stream and the register answers with the model,
and checks what the case claims. ``--wrong claim`` or ``--wrong model`` swaps
in a deliberately wrong expectation, and every case must then fail.
"""

import argparse
import glob
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, ROOT)
sys.path.insert(0, HERE)

from model import capture  # noqa: E402
import cases  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_CELLS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")


def sample_value(index):
    return (index * 0x9E3779B1) & capture.MASK32


def sources(stub_dir):
    files = sorted(glob.glob(os.path.join(ROOT, "rtl/slice/*.sv")))
    files += sorted(glob.glob(os.path.join(ROOT, "rtl/lib/*.sv")))
    files += sorted(glob.glob(os.path.join(ROOT, "sim/models/*.sv")))
    stubs = sorted(glob.glob(os.path.join(stub_dir, "*.sv"))) if stub_dir else []
    for stub in stubs:
        unit = os.path.basename(stub)[:-3]
        files = [path for path in files if not os.path.basename(path).startswith(unit)]
    files += stubs
    if not any(os.path.basename(stub).startswith("icg") for stub in stubs):
        files.append(KIT_CELLS)
    return files


def compile_bench(build, stub_dir):
    os.makedirs(build, exist_ok=True)
    image = os.path.join(build, "tb_slice_capture.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "tb_slice_capture",
               os.path.join(HERE, "tb_slice_capture.sv")] + sources(stub_dir)
    result = subprocess.run(command, capture_output=True, text=True)
    errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
    if result.returncode != 0 or errors:
        print(result.stderr)
        raise SystemExit("FAIL: testbench did not compile")
    return image


def simulate(image, vector, log):
    result = subprocess.run(["vvp", "-n", image, f"+vec={vector}", f"+log={log}"],
                            capture_output=True, text=True, timeout=900)
    if result.returncode != 0:
        raise RuntimeError(f"vvp exited with {result.returncode}: {result.stderr[-400:]}")
    return result.stdout


def parse_log(path):
    run = {"rb": [], "ack": [], "close": [], "feed": [], "errors": [], "done": None}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if not parts:
                continue
            kind = parts[0]
            if kind == "rb":
                run["rb"].append((int(parts[1]), int(parts[2], 16), int(parts[3]), int(parts[4])))
            elif kind == "ack":
                run["ack"].append((int(parts[1]), int(parts[2], 16)))
            elif kind == "close":
                run["close"].append(int(parts[1]))
            elif kind == "feed":
                run["feed"].append((int(parts[1]), int(parts[2], 16), int(parts[3]), int(parts[4], 16)))
            elif kind == "done":
                run["done"] = int(parts[1])
            else:
                run["errors"].append(line.strip())
    return run


def packets(words):
    """Split (cycle, data, last, user) words into packets."""
    result = []
    current = []
    for word in words:
        current.append(word)
        if word[2]:
            result.append(current)
            current = []
    if current:
        result.append(current)
    return result


# CLAIMS
# Each case states what it expects, apart from matching the model. A claim
# takes the model and the run, and returns a list of problems.

def first_of(model, grant_cycle):
    for window in model.windows:
        if window.grant_cycle == grant_cycle:
            return window
    return None


def expect_windows(expected):
    """expected: list of (grant_cycle, first_index, extra checks dict)."""
    def check(model, run):
        problems = []
        cycles = [window.grant_cycle for window in model.windows]
        wanted = [grant_cycle for grant_cycle, _, _ in expected]
        if cycles != wanted:
            problems.append(f"windows from grants {cycles}, expected {wanted}")
        for grant_cycle, first, extra in expected:
            window = first_of(model, grant_cycle)
            if window is None:
                continue
            if first is not None and window.first != first & capture.MASK32:
                problems.append(f"grant {grant_cycle}: first {window.first}, expected {first}")
            for key, value in extra.items():
                if getattr(window, key) != value:
                    problems.append(f"grant {grant_cycle}: {key} {getattr(window, key)}, expected {value}")
        return problems
    return check


def expect_drops(expected):
    def check(model, run):
        if model.drops != list(expected):
            return [f"drops {model.drops}, expected {list(expected)}"]
        return []
    return check


def expect_reads(expected):
    """expected: the last register reads, in order."""
    def check(model, run):
        reads = [data for (_, data), kind in zip(run["ack"], model.answer_kinds) if kind == "read"]
        wanted = list(expected)
        got = reads[-len(wanted):] if len(wanted) <= len(reads) else reads
        if got != wanted:
            return [f"register reads {[hex(v) for v in got]}, expected {[hex(v) for v in wanted]}"]
        return []
    return check


def expect_rate(least):
    """Payload of the window leaves at ``least`` words per cycle or more, with
    the writer at full rate, and the spectrum feed runs without a gap."""
    return lambda model, run: rate_check(model, run, least)


def rate_check(model, run, least):
    problems = []
    windows = [packet for packet in packets(run["rb"]) if packet[0][3] == 1]
    if not windows:
        return ["no window packet"]
    words = windows[0][1:-1]
    span = words[-1][0] - words[0][0] + 1
    rate = len(words) / span
    run["measured"] = f"{len(words)} payload words in {span} cycles ({rate:.3f} word/cycle)"
    if rate < least:
        problems.append(f"rate {rate:.4f} below {least}")
    feeds = run["feed"]
    frames = []
    current = None
    for _, sample, start, frame_time in feeds:
        if start:
            if current is not None and len(current[0]) == 256:
                frames.append(current)
            current = ([], frame_time)
        if current is not None:
            current[0].append(sample)
    if current is not None and len(current[0]) == 256:
        frames.append(current)
    sync_index = cases.SYNC_CYCLE - cases.SAMPLES_FROM
    problems += capture.feed_check(frames, sample_value, sync_index)
    cycles = [cycle for cycle, _, _, _ in feeds]
    gaps = [b - a for a, b in zip(cycles, cycles[1:]) if b - a != 1]
    if len(frames) < 4:
        problems.append(f"only {len(frames)} complete spectrum frames")
    if len(feeds) != 256 * len(frames):
        problems.append(f"{len(feeds)} feed samples in {len(frames)} frames: a frame was cut short")
    if gaps:
        problems.append(f"spectrum feed paused {len(gaps)} times")
    run["measured"] += f"; spectrum feed {len(frames)} frames, {len(feeds)} samples without a gap"
    return problems


def index(cycle):
    return cycle - cases.SAMPLES_FROM


def claims(wrong):
    """What each case expects. With ``wrong``, each case expects instead the
    outcome its rule excludes."""
    stall = capture.STALL_PAYLOAD_WORDS
    right = {
        "on_time": [expect_windows([(3000, index(3000), {"sent": 32, "overrun": False})]),
                    expect_reads([0, 0, 1])],
        "early": [expect_windows([(3000, index(3000) + 500, {"sent": 64})])],
        "late": [expect_windows([(3000, index(3000) - 1000, {"sent": 100})])],
        "out_of_reach": [expect_windows([(3020, index(3020), {"dropped_at_trailer": 3})]),
                         expect_drops([(60, "no time base"), (3000, "out of reach"),
                                       (3010, "out of reach")]),
                         expect_reads([3, 0, 1])],
        "ring_edge": [expect_windows([(3000, index(3000) - 1792, {"sent": 32})]),
                      expect_drops([(3400, "out of reach")])],
        "queued_gone": [expect_windows([(3000, index(3000) + 20, {"dropped_at_trailer": 0}),
                                        (5000, index(5000), {"dropped_at_trailer": 1})]),
                        expect_drops([(3010, "too old at open")]),
                        expect_reads([1, 0, 1])],
        "odd_first": [expect_windows([(3000, index(3000) - 501, {"sent": 50}),
                                      (3100, index(3100) + 301, {"sent": 50})])],
        "overrun": [expect_windows([(3000, index(3000) - 100, {"overrun": True, "sent": stall})]),
                    expect_reads([0, 1, 1])],
        "throughput": [expect_windows([(3000, index(3000) - 1700, {"sent": 700})]),
                       expect_rate(1.0)],
        "two_entries": [expect_windows([(3000, index(3000), {"entry": 2}),
                                        (3001, index(3001) + 100, {"entry": 5})]),
                        expect_drops([]),
                        expect_reads([0, 0, 0, 0, 1])],
        "rearm": [expect_windows([(3000, index(3000) + 10, {"sent": 500}),
                                  (3200, index(3200) - 100, {"sent": 500})]),
                  expect_drops([]),
                  expect_reads([1, 0b000011, 0b000111, 0, 0, 0, 1])],
        "byte_strobes": [expect_reads([0xFF, 0x5FF, 0x5FF, 0x1FE, 0xAFE, 0x11223344, 0x11BB33DD,
                                       0xF0000, 0xF3ABC, 0x3F00, 0, 3, 0, 6, 0, 5, 0, 0])],
        "sync_move": [expect_windows([
            (3000, index(3000) + 10, {}),
            (3100, index(3100) + 200, {"time": (3100 - cases.SYNC_CYCLE) + 200}),
            (3200, index(3200) + 50, {"time": 50}),
            (3300, index(3300) + (3100 - 100 + 200) - 100, {"time": 3200})]),
            expect_drops([])],
        "queue_full": [expect_windows([(3000, index(3000) + 10, {"sent": 500})]
                                      + [(3100 + n, index(3100 + n) - 50, {"sent": 8}) for n in range(8)]),
                       expect_drops([(3108, "queue full")]),
                       expect_reads([0b100011, 1, 0, 1])],
        "before_start": [expect_windows([(130, index(130) - 110, {"sent": 32})]),
                         expect_drops([(110, "too old at open")])],
        "paused_edge": [expect_windows([(3000, 3048, {"sent": 200}), (3020, 3548 - 1 - 1792, {"sent": 200})]),
                        expect_drops([(3010, "too old at open")]),
                        expect_reads([1, 0, 0b101])],
        "odd_pause": [expect_windows([(3000, 3089, {"sent": 20}), (3500, 3281, {"sent": 1})]),
                      expect_drops([]),
                      expect_reads([0, 0, 1])],
        "odd_split_pairs": [expect_windows([(3000, 3089, {"sent": 6})]),
                          expect_drops([]),
                          expect_reads([0, 0, 1])],
    }
    if not wrong:
        return right
    # One wrong expectation per case, each the outcome its rule excludes
    new_base = index(3200) + (3100 - cases.SYNC_CYCLE) + 200
    return {
        "on_time": [expect_windows([(3000, index(3000) + 1, {})])],
        "early": [expect_windows([(3000, index(3000) + 499, {})])],
        "late": [expect_windows([(3000, index(3000) - 999, {})])],
        "out_of_reach": [expect_drops([(60, "no time base"), (3000, "out of reach")])],
        "ring_edge": [expect_drops([(3000, "out of reach"), (3400, "out of reach")])],
        "queued_gone": [expect_drops([])],
        "odd_first": [expect_windows([(3000, index(3000) - 502, {}),
                                      (3100, index(3100) + 300, {})])],
        "overrun": [expect_windows([(3000, index(3000) - 100, {"overrun": False, "sent": 1024})])],
        "throughput": [expect_rate(1.001)],
        "two_entries": [expect_windows([(3000, index(3000), {"entry": 5}),
                                        (3001, index(3001) + 100, {"entry": 2})])],
        "rearm": [expect_windows([(3000, index(3000) + 10, {})])],
        "byte_strobes": [expect_reads([0x7FF, 0x500, 0x7FF, 0xFFE, 0xA00, 0x11223344,
                                       0xAABBCCDD, 0xF1234, 0x3ABC, 0xFFFFF, 3, 3,
                                       7, 6, 5, 5, 0, 0])],
        "sync_move": [expect_windows([(3000, index(3000) + 10, {}),
                                      (3100, new_base, {}),
                                      (3200, index(3200) + 50, {}),
                                      (3300, new_base, {})])],
        "queue_full": [expect_drops([])],
        "before_start": [expect_drops([])],
        "paused_edge": [expect_drops([(3010, "too old at open"), (3020, "too old at open")])],
        "odd_pause": [expect_windows([(3000, 3089, {"sent": 19}), (3500, 3281, {"sent": 1})])],
        "odd_split_pairs": [expect_windows([(3000, 3089, {"sent": 5})])],
    }


def compare(model, run):
    problems = []
    if run["done"] is None:
        problems.append("the run did not finish")
    problems += run["errors"]
    got = [packet for packet in packets(run["rb"])]
    other = [packet for packet in got if packet[0][3] != 1]
    if other:
        problems.append(f"{len(other)} packets of other types")
    windows = [packet for packet in got if packet[0][3] == 1]
    if got and not got[-1][-1][2]:
        problems.append("the run ended inside a packet")
    for packet in windows:
        if any(word[3] != 1 for word in packet):
            problems.append("packet type changes inside a packet")
    expected = [window.words for window in model.windows if window.close_cycle is not None]
    if len(windows) != len(expected):
        problems.append(f"{len(windows)} window packets, model has {len(expected)}")
    for number, (packet, words) in enumerate(zip(windows, expected)):
        data = [word[1] for word in packet]
        if data != words:
            mismatch = next((k for k, (a, b) in enumerate(zip(data, words)) if a != b),
                            min(len(data), len(words)))
            detail = ""
            if mismatch < min(len(data), len(words)):
                detail = f" ({data[mismatch]:016x} vs {words[mismatch]:016x})"
            problems.append(f"window {number}: {len(data)} words, model {len(words)}, "
                            f"first difference at word {mismatch}{detail}")
    if run["ack"] != model.answers:
        pairs = list(zip(run["ack"], model.answers))
        mismatch = next((pair for pair in pairs if pair[0] != pair[1]), None)
        problems.append(f"register answers differ: {len(run['ack'])} vs {len(model.answers)}, "
                        f"first {mismatch}")
    return problems


def run_case(name, image, build, wrong):
    vector = os.path.join(ROOT, "tests", "cases", f"capture_{name}.vec")
    log = os.path.join(build, f"capture_{name}.log")
    simulate(image, vector, log)
    run = parse_log(log)
    cycles, events = cases.read_vector(vector)
    stim = capture.Stimulus.from_events(cycles, events)
    sample = sample_value
    if wrong == "model":
        def sample(value):
            return sample_value(value + 1)
    model = capture.SliceModel(stim, sample, closes=run["close"]).run()
    problems = compare(model, run)
    for check in claims(wrong == "claim")[name]:
        problems += check(model, run)
    return problems, run


def stale_vectors():
    stale = []
    for case in cases.build_all():
        path = os.path.join(ROOT, "tests", "cases", f"capture_{case.name}.vec")
        if not os.path.exists(path) or open(path).read() != case.vector_text():
            stale.append(case.name)
    return stale


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "slice_capture_tests"))
    parser.add_argument("--stub-dir", help="folder with stand-ins of other units and of the clock-gate cell")
    parser.add_argument("--case", action="append", help="run only this case")
    parser.add_argument("--wrong", choices=["claim", "model"],
                        help="swap in a wrong expectation; every case must fail")
    args = parser.parse_args()

    stale = stale_vectors()
    if stale:
        raise SystemExit(f"FAIL: vectors out of date, run tests/slice/cases.py: {stale}")
    image = compile_bench(args.build, args.stub_dir)
    names = args.case or [make().name for make in cases.CASES]
    failed = []
    for name in names:
        try:
            problems, run = run_case(name, image, args.build, args.wrong)
        except Exception as error:  # a crash is a failure, never a pass
            problems, run = [f"crashed: {error}"], {}
        status = "PASS" if not problems else "FAIL"
        print(f"{status} {name}")
        for problem in problems[:8]:
            print(f"    {problem}")
        if run.get("measured"):
            print(f"    measured: {run['measured']}")
        if problems:
            failed.append(name)
    if args.wrong:
        caught = len(failed) == len(names)
        print(f"wrong expectation ({args.wrong}): {len(failed)} of {len(names)} cases failed")
        return 0 if caught else 1
    print(f"{len(names) - len(failed)} of {len(names)} cases passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
