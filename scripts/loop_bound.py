#!/usr/bin/env python3
# Tracking loop bound

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_FOLDER = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
SRAM_MODELS = ["RM_IHPSG13_1P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               "RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
LEGAL_LAGS = (3, 5, 7)
LIMIT = 96
LINE_PIXELS = 512
PERIOD_NS = 8.47


def parse_arguments():
    parser = argparse.ArgumentParser(description="Measure the cycles from the last pixel of each line at the latest tap "
                                                 "to the new offsets at every partition's pins.")
    parser.add_argument("--case", default="skew", help="case under tests/cases (default skew)")
    parser.add_argument("--lags", type=int, nargs="+", default=list(LEGAL_LAGS),
                        help="CORR_LAGS_X values to build (default 3 5 7)")
    parser.add_argument("--bound", type=int, default=LIMIT, help="bound in core cycles, at most %d" % LIMIT)
    parser.add_argument("--out", default="build/loop_bound", help="build folder, from the project's root")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs")
    arguments = parser.parse_args()
    for lags in arguments.lags:
        if lags not in LEGAL_LAGS:
            parser.error("CORR_LAGS_X must be 3, 5 or 7, not %d" % lags)
    if arguments.bound > LIMIT:
        parser.error("the specification's bound is %d cycles, and a larger one is refused" % LIMIT)
    return arguments


def fail(message):
    print("LOOP BOUND FAIL %s" % message, flush=True)
    sys.exit(1)


def run(command, log_path, cwd=ROOT):
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        return subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT).returncode


def design_files():
    with open(os.path.join(ROOT, "designs", "rex_top.json")) as handle:
        design = json.load(handle)
    return design["files"], design["bench"]["files"]


def read_lags_x():
    with open(os.path.join(ROOT, "rtl", "rex_params.vh")) as handle:
        match = re.search(r"`define\s+REX_CORR_LAGS_X\s+(\d+)", handle.read())
    if not match:
        fail("rtl/rex_params.vh does not define REX_CORR_LAGS_X")
    return int(match.group(1))


def copy_rtl(folder, lags):
    # Copy the RTL with the sizing parameter set, as the cell-count build does
    target = os.path.join(folder, "rtl")
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(os.path.join(ROOT, "rtl"), target)
    parameters = os.path.join(target, "rex_params.vh")
    with open(parameters) as handle:
        text = handle.read()
    text, count = re.subn(r"`define\s+REX_CORR_LAGS_X\s+\d+", "`define REX_CORR_LAGS_X %d" % lags, text)
    if count != 1:
        fail("rtl/rex_params.vh does not define REX_CORR_LAGS_X exactly once")
    with open(parameters, "w") as handle:
        handle.write(text)
    return target


def build(folder, lags, jobs):
    rtl = copy_rtl(folder, lags)
    files, bench_files = design_files()
    sources = [os.path.join(SRAM_FOLDER, name) for name in SRAM_MODELS]
    sources.append(os.path.join(ROOT, "tb", "clock_gate_cells.v"))
    sources += [os.path.join(rtl, os.path.relpath(name, "rtl")) for name in files]
    sources += [os.path.join(ROOT, name) for name in bench_files]
    sources.append(os.path.join(ROOT, "tb", "rex_loop_harness.sv"))
    for source in sources:
        if not os.path.exists(source):
            fail("missing source %s" % source)

    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-DFUNCTIONAL", "--top-module", "rex_loop_harness",
               "-j", str(jobs), "--threads", "1", "--Mdir", os.path.join(folder, "obj"), "-o", "harness",
               "-I" + rtl] + sources
    if run(command, os.path.join(folder, "build.log")) != 0:
        fail("Verilator could not build the harness at CORR_LAGS_X %d, see %s" % (lags, os.path.join(folder, "build.log")))
    return os.path.join(folder, "obj", "harness")


def simulate(binary, folder, case):
    events = os.path.join(folder, "events.txt")
    if os.path.exists(events):
        os.remove(events)
    log_path = os.path.join(folder, "run.log")
    command = [binary, "+test=%s" % case, "+events=%s" % events, "+period_ns=%g" % PERIOD_NS]
    start = time.time()
    code = run(command, log_path)
    seconds = time.time() - start
    if code != 0:
        fail("the simulation stopped with code %d, see %s" % (code, log_path))
    if not os.path.exists(events):
        fail("the harness wrote no events, see %s" % log_path)
    with open(log_path) as handle:
        verdicts = [line.strip() for line in handle if line.startswith("BENCH ") or line.startswith("HARNESS ")]
    return events, seconds, verdicts[-1] if verdicts else "no verdict"


def read_events(path):
    lags = None
    epochs = []
    early = 0
    resets = []
    offsets = [[] for _ in range(4)]
    enables = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            values = [int(field) for field in fields[1:]]
            if kind == "lags":
                lags = values[0]
            elif kind == "reset":
                resets.append(values[0])
                epochs.append([[] for _ in range(4)])
            elif kind == "line" and not epochs:
                early += 1
            elif kind == "line":
                tap, last, length = values
                epochs[-1][tap].append((last, length))
            elif kind == "offsets":
                offsets[values[0]].append(values[1])
            elif kind == "enable":
                enables.append((values[0], values[1]))
    return lags, epochs, resets, offsets, enables, early


def enable_at(enables, cycle):
    value = 0
    for when, state in enables:
        if when <= cycle:
            value = state
    return value


def first_after(cycles, cycle):
    for when in cycles:
        if when > cycle:
            return when
    return None


def measure(path, bound):
    lags, epochs, resets, offsets, enables, early = read_events(path)
    checked = []
    problems = []
    skipped = {}

    def skip(reason):
        skipped[reason] = skipped.get(reason, 0) + 1

    # Number the epochs from the first core reset, which every case starts with
    if early:
        skipped["before the first core reset"] = early
    for index, lines in enumerate(epochs):
        epoch_end = resets[index + 1] if index + 1 < len(resets) else None
        count = min(len(tap_lines) for tap_lines in lines)
        if any(len(tap_lines) != count for tap_lines in lines):
            skip("line without a partner in every tap")
        for n in range(count):
            ends = [lines[tap][n][0] for tap in range(4)]
            lengths = [lines[tap][n][1] for tap in range(4)]
            latest = max(ends)
            if any(length != LINE_PIXELS for length in lengths):
                skip("shorter than %d pixels" % LINE_PIXELS)
                continue
            if epoch_end is not None and latest + bound >= epoch_end:
                skip("core reset before the bound")
                continue
            changes = [when for when, _ in enables if latest < when <= latest + bound]
            if changes:
                skip("loop enable changed before the bound")
                continue
            if not enable_at(enables, latest):
                skip("loop disabled")
                continue

            # Take the first offsets after the line, which must come before the next line ends
            following = max(lines[tap][n + 1][0] for tap in range(4)) if n + 1 < count else epoch_end
            counts = []
            for tap in range(4):
                arrival = first_after(offsets[tap], latest)
                if arrival is None or (following is not None and arrival >= following):
                    problems.append("epoch %d line %d: no update reached partition %d" % (index, n, tap))
                    counts.append(None)
                else:
                    counts.append(arrival - latest)
            if None in counts:
                continue
            checked.append((index, n, max(ends) - min(ends), counts))
            if max(counts) > bound:
                problems.append("epoch %d line %d: offsets reached the partitions %s cycles after the last pixel, above %d"
                                % (index, n, counts, bound))
    return lags, checked, problems, skipped


def main():
    arguments = parse_arguments()
    case_folder = os.path.join(ROOT, "tests", "cases", arguments.case)
    for name in ("cycles.hex", "axi.hex", "expected.hex"):
        if not os.path.exists(os.path.join(case_folder, name)):
            fail("missing case file %s" % os.path.join(case_folder, name))
    print("loop bound on case %s, bound %d cycles, CORR_LAGS_X %s"
          % (arguments.case, arguments.bound, " ".join(str(lags) for lags in arguments.lags)), flush=True)

    results = []
    built_lags = read_lags_x()
    for lags in arguments.lags:
        folder = os.path.join(ROOT, arguments.out, "lags_%d" % lags)
        os.makedirs(folder, exist_ok=True)

        # Build the harness at this lag count
        print("CORR_LAGS_X %d: building in %s" % (lags, folder), flush=True)
        start = time.time()
        binary = build(folder, lags, arguments.jobs)
        print("CORR_LAGS_X %d: built in %.0f s" % (lags, time.time() - start), flush=True)

        # Run the case and read the events
        events, seconds, verdict = simulate(binary, folder, arguments.case)
        print("CORR_LAGS_X %d: simulated in %.1f s, bench says: %s" % (lags, seconds, verdict), flush=True)
        if lags != built_lags:
            print("CORR_LAGS_X %d: the bench's expected records are made at CORR_LAGS_X %d, so only the loop timing is judged here"
                  % (lags, built_lags), flush=True)
        observed, checked, problems, skipped = measure(events, arguments.bound)
        if observed != lags:
            problems.append("the design reports CORR_LAGS_X %s, not %d" % (observed, lags))
        if not checked:
            problems.append("no line was held to the bound")
        for reason, count in sorted(skipped.items()):
            print("CORR_LAGS_X %d: %d lines not held to the bound: %s" % (lags, count, reason), flush=True)
        for problem in problems[:20]:
            print("CORR_LAGS_X %d: %s" % (lags, problem), flush=True)
        if len(problems) > 20:
            print("CORR_LAGS_X %d: %d more problems" % (lags, len(problems) - 20), flush=True)

        worst = max((max(counts) for *_, counts in checked), default=None)
        widest = max((skew for _, _, skew, _ in checked), default=0)
        if checked:
            best = min(min(counts) for *_, counts in checked)
            first = next((index, n) for index, n, _, counts in checked if max(counts) == worst)
            print("CORR_LAGS_X %d: %d lines checked, %d to %d cycles, worst first at line %d of epoch %d, widest tap skew %d cycles"
                  % (lags, len(checked), best, worst, first[1], first[0], widest), flush=True)
        results.append((lags, len(checked), worst, widest, not problems))

    # Summarize
    print("", flush=True)
    print("CORR_LAGS_X  lines  worst  skew  bound  result")
    for lags, count, worst, widest, passed in results:
        print("%11d  %5d  %5s  %4d  %5d  %s" % (lags, count, "-" if worst is None else worst, widest, arguments.bound,
                                                "pass" if passed else "FAIL"))
    if all(passed for *_, passed in results):
        print("LOOP BOUND PASS")
        return 0
    print("LOOP BOUND FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
