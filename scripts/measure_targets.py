#!/usr/bin/env python3
# Design targets that sign-off does not report

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

# Limits
UTILIZATION_PCT = (53.0, 55.0)
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
INSERTION_PS = 350.0
SKEW_PS = 80.0
SRAM_EARLY_PS = 40.0
HOLD_AREA_PCT = 10.0
SLVT_PCT = 32.0
HEADER_CYCLES = 32

GROUPS = ("floorplan", "cells", "clock", "header")
CLOCK_FIGURES = [f"{prefix}_{name}" for prefix in ("clk", "clk_flop", "clk_sram", "ring")
                 for name in ("count", "mean", "least", "most", "latest")]
TIMEOUT_S = {"layout": 600, "extract": 3600, "clock": 2400}

rows = []
failures = []


def row(target, limit, measured, verdict):
    rows.append((target, limit, measured, verdict))
    if verdict == "FAIL":
        failures.append(f"{target}: {measured}")


def judge(target, limit, measured, met):
    row(target, limit, measured, "pass" if met else "FAIL")


def not_measured(target, limit, reason):
    rows.append((target, limit, "not measured", "FAIL"))
    failures.append(f"{target}: could not be measured, {reason}")


class Session:
    """One openroad run in the background, with its own log"""

    def __init__(self, name, command, log, kind, env=None, cwd=None):
        self.name = name
        self.log = log
        self.kind = kind
        self.command = command
        self.env = env
        self.cwd = cwd
        self.process = None
        self.code = None

    def start(self):
        print(f"Measure: start {self.name}, log {self.log}", flush=True)
        self.handle = open(self.log, "w")
        self.started = time.time()
        self.process = subprocess.Popen(self.command, stdout=self.handle, stderr=subprocess.STDOUT,
                                        stdin=subprocess.DEVNULL, env=self.env, cwd=self.cwd)

    def poll(self):
        if self.code is not None:
            return True
        if self.process.poll() is not None:
            self.code = self.process.returncode
        elif time.time() - self.started > TIMEOUT_S[self.kind]:
            self.process.kill()
            self.process.wait()
            self.code = "timeout"
        else:
            return False
        self.handle.close()
        print(f"Measure: {self.name} ended ({self.code}) after {time.time() - self.started:.0f} s", flush=True)
        return True

    def error(self):
        """Why the session failed, from its log"""
        if self.code == "timeout":
            return f"{self.name} timed out after {TIMEOUT_S[self.kind]} s"
        with open(self.log, errors="replace") as handle:
            for line in handle:
                if line.startswith("MEASURE ERROR: "):
                    return line[len("MEASURE ERROR: "):].strip()
        return f"{self.name} exited with {self.code}, see {self.log}"


def run_all(sessions, jobs):
    waiting = list(sessions)
    running = []
    while waiting or running:
        while waiting and len(running) < jobs:
            session = waiting.pop(0)
            session.start()
            running.append(session)
        time.sleep(2)
        running = [session for session in running if not session.poll()]


def openroad(script, *arguments, python=False):
    command = ["openroad", "-no_init", "-threads", "1", "-exit"]
    if python:
        command.append("-python")
    return command + [script] + list(arguments)


def read_json(session, path):
    if session.code != 0:
        raise RuntimeError(session.error())
    with open(path) as handle:
        return json.load(handle)


def read_figures(session, path):
    if session.code != 0:
        raise RuntimeError(session.error())
    figures = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.rstrip("\n").split(" ", 1)
            try:
                figures[name] = float(value)
            except ValueError:
                figures[name] = value
    return figures


def floorplan_rows(session, path):
    utilization = f"{UTILIZATION_PCT[0]:g} to {UTILIZATION_PCT[1]:g} %"
    aspect = f"{ASPECT:g}:1, long side south"
    try:
        figures = read_json(session, path)
    except (RuntimeError, OSError, ValueError, KeyError) as error:
        not_measured("Starting utilization", utilization, error)
        not_measured("Aspect ratio", aspect, error)
        return
    value = figures["utilization_pct"]
    judge("Starting utilization", utilization,
          f"{value:.2f} % ({figures['cell_area']:.0f} + {figures['macro_area']:.0f} um2 of {figures['core_area']:.0f})",
          UTILIZATION_PCT[0] <= value <= UTILIZATION_PCT[1])
    row("Die", "report only", f"{figures['die_width']:.2f} x {figures['die_height']:.2f} um", "report")
    row("Core", "report only", f"{figures['core_width']:.2f} x {figures['core_height']:.2f} um", "report")
    ratio = figures["die_width"] / figures["die_height"]
    judge("Aspect ratio", aspect, f"{ratio:.3f}:1 (width over height)",
          abs(ratio - ASPECT) <= ASPECT * ASPECT_TOLERANCE)


def cell_rows(session, path):
    hold = f"under {HOLD_AREA_PCT:g} % of cell area"
    slvt = f"at most {SLVT_PCT:g} % of cells"
    try:
        figures = read_json(session, path)
    except (RuntimeError, OSError, ValueError, KeyError) as error:
        not_measured("Hold buffers", hold, error)
        not_measured("SLVT share", slvt, error)
        return
    value = figures["hold_pct"]
    judge("Hold buffers", hold,
          f"{value:.2f} % ({figures['hold_buffers']} cells, {figures['hold_area']:.1f} of {figures['cell_area']:.0f} um2)",
          value < HOLD_AREA_PCT)
    value = figures["slvt_pct"]
    judge("SLVT share", slvt, f"{value:.2f} % ({figures['slvt']} of {figures['cells']} cells)", value <= SLVT_PCT)


def clock_rows(corner, source, session, path, failed=None):
    insertion = f"at most {INSERTION_PS:g} ps"
    skew = f"at most {SKEW_PS:g} ps"
    try:
        if failed:
            raise RuntimeError(failed)
        figures = read_figures(session, path)
        missing = [name for name in CLOCK_FIGURES if name not in figures]
        if missing:
            raise RuntimeError(f"{path} lacks {', '.join(missing)}")
    except (RuntimeError, OSError, ValueError) as error:
        not_measured(f"clk insertion, {corner}", insertion, error)
        not_measured(f"clk skew, {corner}", skew, error)
        not_measured(f"ring_clk insertion and skew, {corner}", "report only", error)
        return
    sinks = f"{figures['clk_flop_count']:.0f} flops and {figures['clk_sram_count']:.0f} SRAM pins"
    value = figures["clk_most"]
    judge(f"clk insertion, {corner}", insertion, f"{value:.1f} ps at {figures['clk_latest']}", value <= INSERTION_PS)
    value = figures["clk_most"] - figures["clk_least"]
    judge(f"clk skew, {corner}", skew,
          f"{value:.1f} ps ({figures['clk_least']:.1f} to {figures['clk_most']:.1f} over {sinks}, {source})",
          value <= SKEW_PS)
    offset = figures["clk_sram_mean"] - figures["clk_flop_mean"]
    row(f"SRAM clock against flop mean, {corner}", f"report, plan about -{SRAM_EARLY_PS:g} ps",
        f"{offset:+.1f} ps (SRAM {figures['clk_sram_least']:.1f} to {figures['clk_sram_most']:.1f}, flops "
        f"{figures['clk_flop_least']:.1f} to {figures['clk_flop_most']:.1f}, mean {figures['clk_flop_mean']:.1f})",
        "report")
    row(f"ring_clk insertion and skew, {corner}", "report only",
        f"{figures['ring_most']:.1f} ps and {figures['ring_most'] - figures['ring_least']:.1f} ps "
        f"over {figures['ring_count']:.0f} flops", "report")


def header_rows(path):
    limit = f"at most {HEADER_CYCLES} cycles"
    target = "Header deadline"
    if not os.path.isfile(path):
        not_measured(target, limit, f"no bench log {path}")
        return
    figures = []
    timed = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("FIGURE header_cycles_max"):
                figures.append(line.strip())
            match = re.search(r"summary: .*?(\d+) blocks timed against the header deadline", line)
            if match:
                timed = int(match.group(1))
    if not figures:
        rows.append((target, limit, "no figure", "FAIL"))
        failures.append(f"{target}: no FIGURE header_cycles_max line in {path}")
        return
    if len(figures) > 1:
        not_measured(target, limit, f"{len(figures)} FIGURE header_cycles_max lines in {path}")
        return
    match = re.fullmatch(r"FIGURE header_cycles_max (\d+)", figures[0])
    if not match:
        not_measured(target, limit, f"unreadable line '{figures[0]}' in {path}")
        return
    value = int(match.group(1))
    blocks = f"{timed} block{'' if timed == 1 else 's'} timed" if timed is not None else "timed blocks not stated"
    judge(target, limit, f"{value} cycles ({blocks})", value <= HEADER_CYCLES)


def write_table(path, inputs, notes):
    widths = [max(len(item[column]) for item in rows + [("Target", "Limit", "Measured", "Verdict")])
              for column in range(4)]
    lines = ["Design targets of pbc_top, made by scripts/measure_targets.py", ""]
    lines += [f"{name}: {value}" for name, value in inputs]
    lines.append("")
    for item in [("Target", "Limit", "Measured", "Verdict")] + rows:
        lines.append("  ".join(item[column].ljust(widths[column]) for column in range(3)) + "  " + item[3])
    lines.append("")
    lines += notes
    lines.append("")
    lines += [f"FAIL: {failure}" for failure in failures]
    passed = sum(1 for item in rows if item[3] == "pass")
    lines.append(f"MEASURE {'FAIL' if failures else 'PASS'}: {passed} targets met, {len(failures)} failed")
    text = "\n".join(lines) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description="measure the design targets of pbc_top")
    parser.add_argument("--odb", required=True, help="database to measure, normally 6_final.odb")
    parser.add_argument("--floorplan", required=True, help="2_floorplan.odb")
    parser.add_argument("--bench-log", required=True, help="workload run's log from signoff's bench check")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--only", default=",".join(GROUPS), help="groups to measure: " + ",".join(GROUPS))
    parser.add_argument("--corners", default="SS FF TT")
    parser.add_argument("--parasitics", choices=("auto", "extract", "placement"), default="auto")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    groups = [group for group in arguments.only.split(",") if group]
    unknown = [group for group in groups if group not in GROUPS]
    corners = arguments.corners.split()
    if unknown or not groups:
        parser.error(f"unknown groups {unknown}")
    if any(corner not in ("SS", "FF", "TT") for corner in corners) or ("clock" in groups and not corners):
        parser.error(f"corners must be SS, FF or TT, not '{arguments.corners}'")
    if not 1 <= arguments.jobs <= 4:
        parser.error("use 1 to 4 jobs")
    if "FLOW_HOME" not in os.environ:
        parser.error("FLOW_HOME is not set")
    if shutil.which("openroad") is None and set(groups) - {"header"}:
        print("MEASURE FAIL: openroad is not on the PATH")
        sys.exit(1)

    # Work from the top of the repository, where the constraints name their files
    out = os.path.abspath(arguments.out)
    floorplan = os.path.abspath(arguments.floorplan)
    odb = os.path.abspath(arguments.odb)
    bench_log = os.path.abspath(arguments.bench_log)
    here = os.path.dirname(os.path.abspath(__file__))
    os.chdir(os.path.dirname(here))
    work = os.path.join(os.path.dirname(out), os.path.splitext(os.path.basename(out))[0])
    os.makedirs(work, exist_ok=True)
    for name in os.listdir(work):
        if os.path.splitext(name)[1] in (".json", ".txt", ".spef", ".log"):
            os.remove(os.path.join(work, name))
    inputs = []
    notes = []

    # Floorplan, cells and extraction, side by side
    sessions = {}
    if "floorplan" in groups:
        inputs.append(("Floorplan", arguments.floorplan))
        sessions["floorplan"] = Session("floorplan figures", openroad(
            os.path.join(here, "measure_layout.py"), "floorplan", floorplan,
            os.path.join(work, "floorplan.json"), python=True), os.path.join(work, "floorplan.log"), "layout")
    if set(groups) & {"cells", "clock"}:
        inputs.append(("Database", arguments.odb))
    if "cells" in groups:
        sessions["cells"] = Session("cell figures", openroad(
            os.path.join(here, "measure_layout.py"), "cells", odb,
            os.path.join(work, "cells.json"), python=True), os.path.join(work, "cells.log"), "layout")
    spef = os.path.join(work, "parasitics.spef")
    if "clock" in groups and arguments.parasitics != "placement":
        sessions["extract"] = Session("extraction", openroad(os.path.join(here, "measure_extract.tcl")),
                                      os.path.join(work, "extract.log"), "extract",
                                      env=dict(os.environ, MEASURE_ODB=odb, MEASURE_SPEF=spef), cwd=work)
    run_all(list(sessions.values()), arguments.jobs)

    if "floorplan" in groups:
        floorplan_rows(sessions["floorplan"], os.path.join(work, "floorplan.json"))
    if "cells" in groups:
        cell_rows(sessions["cells"], os.path.join(work, "cells.json"))
        notes.append("Cells are every standard cell but fill, decap, tap and end cells (tie cells count). "
                     "SLVT cells are those whose master ends in _SL.")
        notes.append("Hold buffers are the top-level BUF or HB cells named hold, scan_head_ or hold_residue_ "
                     "and a number: the names that OpenROAD's hold repair and the global-routing stage's own "
                     "hold fixes give the buffers they insert.")

    # One corner a session, since OpenSTA mixes corners that are loaded together
    if "clock" in groups:
        extract = sessions.get("extract")
        failed = None
        if extract is None or (extract.code == 3 and arguments.parasitics == "auto"):
            spef = ""
            source = "estimated"
            row("Clock parasitics", "report only", "estimated from placement (setRC.tcl, clock wires on M5)", "report")
        elif extract.code == 0:
            source = "extracted"
            row("Clock parasitics", "report only", "extracted from routing with rcx_patterns.rules", "report")
        else:
            failed = f"{arguments.odb} is not routed" if extract.code == 3 else extract.error()
            source = "not extracted"
        corner_sessions = {}
        for corner in corners:
            result = os.path.join(work, f"clock_{corner}.txt")
            env = dict(os.environ, MEASURE_ODB=odb, MEASURE_CORNER=corner, MEASURE_SPEF=spef, MEASURE_OUT=result)
            corner_sessions[corner] = Session(f"clock at {corner}", openroad(os.path.join(here, "measure_clock.tcl")),
                                              os.path.join(work, f"clock_{corner}.log"), "clock", env=env)
        if failed is None:
            run_all(list(corner_sessions.values()), arguments.jobs)
        for corner in corners:
            clock_rows(corner, source, corner_sessions[corner], os.path.join(work, f"clock_{corner}.txt"), failed)
        notes.append("Clock figures are late arrivals of the rising edge, with the SDC's derates, read with "
                     "clock_tree_built set. Insertion is the latest sink, and skew is the spread over every flop "
                     "clock pin and every SRAM clock pin of clk together.")
        notes.append("Each corner reads the LVT and SLVT Liberty of that corner and the macros' typical Liberty.")

    if "header" in groups:
        inputs.append(("Bench log", arguments.bench_log))
        header_rows(bench_log)

    write_table(out, inputs, notes)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
