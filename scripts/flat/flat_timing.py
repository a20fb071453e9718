#!/usr/bin/env python3
"""Flat timing of verden_sca with every slice copy as a netlist, in OpenSTA."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SCRIPT = ROOT / "scripts/flat/flat_timing.tcl"
SLICE_RESULTS = ROOT / "build/sca_slice/results/asap7/sca_slice/base"
TOP_RESULTS = ROOT / "build/verden_sca/results/asap7/verden_sca/base"
DEV = ROOT / "build/flat/dev"
MAX_THREADS = 3

# Development netlists come from the placed databases, which are only read.
DEV_SOURCES = {
    "sca_slice": (SLICE_RESULTS / "3_place.odb", FLOW_HOME / "platforms/asap7/setRC.tcl"),
    "verden_sca": (TOP_RESULTS / "3_3_place_gp.odb", ROOT / "flow/verden_sca/rc.tcl"),
}

# Physical-only cells are left out of the netlist, as the flow does for 6_final.v.
EXPORT_TCL = """\
source flow/verden_sca/libraries.tcl
read_kit_liberty SS
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram*.lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile*.lib] {
  read_liberty $lib
}
read_db $::env(FLAT_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet */[$master getName]] ne ""} continue
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)

if {$::env(FLAT_ESTIMATE)} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source $::env(FLAT_RC)
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
}
"""


def slice_instances():
    text = (ROOT / "rtl/top/verden_sca.sv").read_text()
    return re.findall(r"^\s*sca_slice\s+(\w+)\s*\(", text, re.MULTILINE)


def export_dev(estimate, threads):
    DEV.mkdir(parents=True, exist_ok=True)
    script = DEV / "export.tcl"
    script.write_text(EXPORT_TCL)
    status = 0
    for design, (database, rc) in DEV_SOURCES.items():
        if not database.exists():
            print(f"FAIL: missing {database}")
            status = 1
            continue
        environment = dict(os.environ, FLOW_HOME=str(FLOW_HOME), FLAT_DB=str(database),
                           FLAT_NETLIST=str(DEV / f"{design}.v"), FLAT_ESTIMATE="1" if estimate else "0",
                           FLAT_SPEF=str(DEV / f"{design}.estimated.spef"), FLAT_RC=str(rc))
        log = DEV / f"export_{design}.log"
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit", str(script)],
                                    cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT)
        print(f"{design}: {shown(database)} -> {shown(DEV / f'{design}.v')}"
              f"{' and .estimated.spef' if estimate else ''}, exit {result.returncode} ({shown(log)})")
        status |= result.returncode != 0
    return status


def read_facts(path):
    facts = []
    if path.exists():
        for line in path.read_text().splitlines():
            facts.append(line.split("\t"))
    return facts


def run_session(mode, corner, args, out):
    folder = out / f"{mode}_{corner}"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    environment = dict(os.environ, FLOW_HOME=str(FLOW_HOME), FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(folder),
                       FLAT_SLICES=" ".join(args.slices), FLAT_THREADS=str(args.threads),
                       FLAT_SLICE_NETLIST=str(args.slice_netlist), FLAT_TOP_NETLIST=str(args.top_netlist),
                       FLAT_SLICE_SPEF=str(args.slice_spef or ""), FLAT_TOP_SPEF=str(args.top_spef or ""),
                       FLAT_ALLOW_MISSING_SPEF="1" if args.dev else "0", FLAT_IDEAL_CLOCKS="1" if args.ideal_clocks else "0",
                       FLAT_UNANNOTATED_LIMIT=str(args.unannotated_limit))
    environment.pop("SCAN_EN_FREE", None)
    stream = open(folder / "sta.log", "w")
    process = subprocess.Popen(["sta", "-no_splash", "-no_init", "-exit", str(SCRIPT)], cwd=ROOT, env=environment,
                               stdout=stream, stderr=subprocess.STDOUT)
    return {"mode": mode, "corner": corner, "folder": folder, "process": process, "stream": stream,
            "start": time.time()}


def wait_session(running):
    pid, status, usage = os.wait4(-1, 0)
    session = next(session for session in running if session["process"].pid == pid)
    running.remove(session)
    session["returncode"] = session["process"].returncode = os.waitstatus_to_exitcode(status)
    session["stream"].close()
    session["seconds"] = time.time() - session["start"]
    session["memory_gb"] = usage.ru_maxrss / 1024 / 1024
    session["facts"] = read_facts(session["folder"] / "facts.tsv")
    return session


def run_all(args, out):
    pending = [(mode, corner) for corner in args.corners for mode in args.modes]
    running = []
    finished = []
    while pending or running:
        while pending and len(running) < args.jobs:
            mode, corner = pending.pop(0)
            print(f"running {mode} {corner} ({shown(out / f'{mode}_{corner}' / 'sta.log')})", flush=True)
            running.append(run_session(mode, corner, args, out))
        finished.append(wait_session(running))
    order = [(mode, corner) for corner in args.corners for mode in args.modes]
    return sorted(finished, key=lambda session: order.index((session["mode"], session["corner"])))


def shown(path):
    if path is None:
        return "none"
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def first(facts, key):
    for fact in facts:
        if fact[0] == key:
            return fact[1:]
    return None


def summarize(sessions, args):
    lines = []
    failed = False
    lines.append(f"netlists: {shown(args.slice_netlist)}, {shown(args.top_netlist)}")
    lines.append(f"parasitics: {shown(args.slice_spef)} in each slice, {shown(args.top_spef)}")
    lines.append(f"slice instances: {' '.join(args.slices)}")

    # MODES AND CORNERS
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'setup_wns':>10} {'setup_tns':>14} {'count':>7} "
                 f"{'hold_wns':>10} {'hold_tns':>14} {'count':>7}  {'result':6} {'time_s':>6} {'mem_gb':>6}  parasitics")
    for session in sessions:
        facts = session["facts"]
        status = first(facts, "status")
        setup = first(facts, "setup") or ["-", "-", "-"]
        hold = first(facts, "hold") or ["-", "-", "-"]
        parasitics = first(facts, "parasitics")
        if parasitics is None:
            annotation = "-"
        elif parasitics[0] == "missing":
            annotation = "NONE (development run)"
        else:
            counts = first(facts, "unannotated") or ["?", "?", "?"]
            annotation = f"SPEF, unannotated {counts[0]}, partial {counts[1]}"
        clocks = first(facts, "clocks")
        if clocks and clocks[0] == "ideal":
            annotation += ", IDEAL CLOCKS (development run)"
        result = status[0] if status else "crash"
        if session["returncode"] != 0 or result != "pass":
            failed = True
        lines.append(f"{session['mode']:6} {session['corner']:6} {setup[0]:>10} {setup[1]:>14} {setup[2]:>7} "
                     f"{hold[0]:>10} {hold[1]:>14} {hold[2]:>7}  {result:6} {session['seconds']:6.0f} "
                     f"{session['memory_gb']:6.1f}  {annotation}")
    lines.append("Slack in ps; count is the number of violating endpoints.")

    # FAILURES
    messages = [(session, fact[1]) for session in sessions for fact in session["facts"] if fact[0] == "fail"]
    for session in sessions:
        if first(session["facts"], "status") is None:
            messages.append((session, f"no result, exit {session['returncode']} (see sta.log)"))
    if messages:
        lines.append("")
        lines.append("Failures:")
        for session, message in messages:
            lines.append(f"  {session['mode']} {session['corner']}: {message}")

    # WORST PATHS
    for session in sessions:
        for check in ("setup", "hold"):
            paths = [fact[2:] for fact in session["facts"] if fact[0] == "path" and fact[1] == check]
            if not paths:
                continue
            lines.append("")
            lines.append(f"Worst {check} paths, {session['mode']} {session['corner']} ({session['folder'].name}/{check}.rpt):")
            for slack, start, end, clock in paths:
                lines.append(f"  {slack:>9}  {clock:5} {start} -> {end}")

    # SLICE BOUNDARY
    lines.append("")
    lines.append("Worst slack across each slice boundary (ps, setup/hold):")
    header = f"{'instance':10}" + "".join(f" {session['mode'] + ' ' + session['corner']:>17}" for session in sessions)
    lines.append(header)
    for instance in args.slices:
        row = f"{instance:10}"
        for session in sessions:
            worst = {}
            for fact in session["facts"]:
                if fact[0] == "boundary" and fact[1] == instance:
                    check, slack = fact[3], float(fact[4])
                    worst[check] = min(worst.get(check, slack), slack)
            cell = "/".join(f"{worst[check]:.1f}" if check in worst else "none" for check in ("setup", "hold"))
            row += f" {cell:>17}"
        lines.append(row)
    return lines, failed


def budget(sessions, args):
    lines = []
    failed = False
    worst = {}
    groups = []
    for session in sessions:
        for fact in session["facts"]:
            if fact[0] != "budget":
                continue
            _, instance, group, check, margin, pin = fact
            if group not in groups:
                groups.append(group)
            key = (group, check)
            if key not in worst or float(margin) < worst[key][0]:
                worst[key] = (float(margin), f"{instance} {session['mode']} {session['corner']}")
    runs = ", ".join(f"{session['mode']} {session['corner']}" for session in sessions)
    lines.append(f"Slice port budgets: least margin of the top's side against each budget, over "
                 f"{len(args.slices)} instances and {runs} (ps)")
    lines.append(f"{'group':18} {'check':13} {'margin_ps':>9}  where")
    inputs = ["stream", "grant", "register_request", "readback_ready", "reset", "test"]
    outputs = ["register_answer", "readback", "scan_out"]
    expected = [(group, check) for group in inputs for check in ("input_late", "input_early")]
    expected += [(group, check) for group in outputs for check in ("output_late", "output_early")]
    expected += [key for key in sorted(worst) if key not in expected]
    for group, check in expected:
        if (group, check) in worst:
            margin, where = worst[(group, check)]
            verdict = "FAIL" if margin < 0 else "pass"
            lines.append(f"{group:18} {check:13} {margin:9.1f}  {where:28} {verdict}")
            failed |= margin < 0
        else:
            lines.append(f"{group:18} {check:13} {'none':>9}  {'':28} FAIL")
            failed = True
    lines.append("Budgets: inputs 300 ps late and 0 ps early, outputs 300 ps late and held 50 ps, from the mean "
                 "register clock of each copy. A negative margin or a check without a figure fails.")
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dev", action="store_true",
                        help="development netlists from the placed databases; missing parasitics are allowed")
    parser.add_argument("--export-dev", action="store_true", help="write the development netlists and stop")
    parser.add_argument("--estimate", action="store_true", help="with --export-dev, also write placement-estimated SPEF")
    parser.add_argument("--slice-netlist", type=Path)
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--slice-spef", type=Path)
    parser.add_argument("--top-spef", type=Path)
    parser.add_argument("--ideal-clocks", action="store_true", help="with --dev, time the clocks as ideal")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--budget", action="store_true", help="also the top's side of every slice pin against the port budgets")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once")
    parser.add_argument("--threads", type=int, default=3, help="threads of each session")
    parser.add_argument("--unannotated-limit", type=int, default=10)
    args = parser.parse_args()

    if args.jobs * args.threads > MAX_THREADS:
        parser.error(f"--jobs times --threads must stay within {MAX_THREADS}")
    if args.export_dev:
        return export_dev(args.estimate, args.threads)

    if args.dev:
        args.slice_netlist = args.slice_netlist or DEV / "sca_slice.v"
        args.top_netlist = args.top_netlist or DEV / "verden_sca.v"
        args.out = args.out or ROOT / "build/flat/dev_run"
    else:
        args.slice_netlist = args.slice_netlist or SLICE_RESULTS / "6_final.v"
        args.top_netlist = args.top_netlist or TOP_RESULTS / "6_final.v"
        args.slice_spef = args.slice_spef or SLICE_RESULTS / "6_final.spef"
        args.top_spef = args.top_spef or TOP_RESULTS / "6_final.spef"
        args.out = args.out or ROOT / "build/flat/final"
    if args.ideal_clocks and not args.dev:
        parser.error("--ideal-clocks is for development runs only")
    for name in ("slice_netlist", "top_netlist", "slice_spef", "top_spef", "out"):
        if getattr(args, name) is not None:
            setattr(args, name, Path(os.path.abspath(getattr(args, name))))
    args.modes = args.modes.split(",")
    args.corners = args.corners.split(",")
    args.slices = slice_instances()
    args.out.mkdir(parents=True, exist_ok=True)

    sessions = run_all(args, args.out)
    lines, failed = summarize(sessions, args)
    finals = (SLICE_RESULTS / "6_final.v", TOP_RESULTS / "6_final.v")
    if args.dev or (args.slice_netlist, args.top_netlist) != finals:
        lines.insert(0, "DEVELOPMENT RUN: not the final netlists; parasitics and clocks as listed per row")
    if args.budget:
        budget_lines, budget_failed = budget(sessions, args)
        (args.out / "budget.txt").write_text("\n".join(budget_lines) + "\n")
        lines += [""] + budget_lines
        failed |= budget_failed
    lines += ["", f"FLAT TIMING {'FAIL' if failed else 'PASS'}"]
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
