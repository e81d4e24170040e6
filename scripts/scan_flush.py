#!/usr/bin/env python3
# Scan shift flush

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
TAP_CHAINS = 4
TAPS = 4
TOP_CHAINS = [16, 17, 18, 19]
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)


def fail(text):
    print(f"SCAN FLUSH FAIL: {text}")
    sys.exit(1)


def cell_kinds(models):
    scan = set()
    plain = set()
    for match in re.finditer(r"^module (\w+)\((.*?)^endmodule", models, re.MULTILINE | re.DOTALL):
        name, body = match.groups()
        if "always @(posedge" not in body:
            continue
        if re.search(r"^\s*input SCD;", body, re.MULTILINE):
            scan.add(name)
        else:
            plain.add(name)
    return scan, plain


def count_cells(netlist, names):
    counts = {}
    for master, _ in INSTANCE.findall(netlist):
        if master in names:
            counts[master] = counts.get(master, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the rex_top netlist in Verilator.")
    parser.add_argument("top", help="rex_top gate netlist, with rex_tap and the SRAMs as macros")
    parser.add_argument("tap", help="rex_tap gate netlist")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "scan_flush"), help="work folder")
    parser.add_argument("--jobs", type=int, default=2, help="Verilator build jobs")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start states")
    args = parser.parse_args()

    for path in (args.top, args.tap):
        if not os.path.isfile(path):
            fail(f"missing netlist {path}")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set, so the cell library cannot be found")
    liberty = os.path.join(pdk_root, LIBERTY)
    if not os.path.isfile(liberty):
        fail(f"missing Liberty {liberty}")
    os.makedirs(args.out, exist_ok=True)

    # Turn the kit's Liberty into cell models
    # Cells without a function, such as the clock gate, are skipped here and modelled in the testbench folder.
    models_path = os.path.join(args.out, "cells.v")
    print(f"scan_flush: writing cell models from {liberty}", flush=True)
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models_path}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("yosys could not convert the Liberty")
    with open(models_path) as handle:
        scan_masters, plain_masters = cell_kinds(handle.read())
    if not scan_masters:
        fail("no scan flip-flop among the cell models")

    # Count the flip-flops of each level
    with open(args.top) as handle:
        top_netlist = handle.read()
    with open(args.tap) as handle:
        tap_netlist = handle.read()
    if not re.search(r"^module rex_top\b", top_netlist, re.MULTILINE):
        fail(f"{args.top} holds no module rex_top")
    if not re.search(r"^module rex_tap\b", tap_netlist, re.MULTILINE):
        fail(f"{args.tap} holds no module rex_tap")
    tap_instances = len(re.findall(r"^\s*rex_tap\s", top_netlist, re.MULTILINE))
    top_scan = sum(count_cells(top_netlist, scan_masters).values())
    tap_scan = sum(count_cells(tap_netlist, scan_masters).values())
    top_plain = count_cells(top_netlist, plain_masters)
    tap_plain = count_cells(tap_netlist, plain_masters)
    print(f"scan_flush: rex_top has {top_scan} scan flip-flops and {tap_instances} rex_tap instances, rex_tap has {tap_scan}", flush=True)

    # Build the testbench with both netlists
    # Every variable starts from a random value, so that the pattern must come from scan_in to pass.
    # The data-flow optimizer is off because it takes two thirds of the build on these netlists and gains nothing in a run this short.
    build = os.path.join(args.out, "verilator")
    sources = [os.path.join(ROOT, "tb", "scan_flush_tb.v"), os.path.join(ROOT, "tb", "clock_gate_model.v"),
               os.path.join(ROOT, "tb", "scan_flush_sram_stubs.v"), models_path, os.path.abspath(args.top), os.path.abspath(args.tap)]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "-fno-dfg", "--top-module", "scan_flush_tb", "-j", str(args.jobs), "--Mdir", build, "-o", "scan_flush_tb"] + sources
    build_log = os.path.join(args.out, "build.log")
    print(f"scan_flush: building with Verilator, log in {build_log}", flush=True)
    start = time.time()
    with open(build_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(build_log) as log:
            print("".join(log.readlines()[-20:]), end="")
        fail(f"Verilator failed with exit code {result.returncode}")
    print(f"scan_flush: built in {time.time() - start:.0f} s", flush=True)

    # Shift, passing the testbench's lines through as they come
    # No chain can hold more flops than its level has, so that bounds the wait for each marker.
    start = time.time()
    lengths = {}
    verdict = None
    command = [os.path.join(build, "scan_flush_tb"), f"+max_length={max(top_scan, tap_scan)}",
               "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    with subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as run:
        for line in run.stdout:
            print(line, end="", flush=True)
            match = re.match(r"chain (\d+) length (\d+),", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
            if line.startswith("SHIFT "):
                verdict = line.strip()
    print(f"scan_flush: simulated in {time.time() - start:.1f} s", flush=True)

    # Hold the lengths to the flop counts
    problems = []
    if run.returncode != 0:
        problems.append(f"the simulation failed with exit code {run.returncode}")
    if verdict is None:
        problems.append("the testbench ended without a verdict")
    elif verdict != "SHIFT PASS":
        problems.append("the testbench found chains that do not shift the stream")
    if tap_instances != TAPS:
        problems.append(f"rex_top has {tap_instances} rex_tap instances, not {TAPS}")
    if top_plain or tap_plain:
        problems.append(f"flip-flops without scan: {top_plain} in rex_top, {tap_plain} in rex_tap")
    tap_lengths = [lengths.get(chain) for chain in range(TAP_CHAINS)]
    if None not in tap_lengths and sum(tap_lengths) != tap_scan:
        problems.append(f"the rex_tap chains hold {sum(tap_lengths)} flops, but rex_tap has {tap_scan}")
    for tap in range(1, TAPS):
        for chain in range(TAP_CHAINS):
            mirror = lengths.get(TAP_CHAINS * tap + chain)
            if mirror is not None and tap_lengths[chain] is not None and mirror != tap_lengths[chain]:
                problems.append(f"chain {TAP_CHAINS * tap + chain} has {mirror} flops, but chain {chain} of the same partition has {tap_lengths[chain]}")
    top_lengths = [lengths.get(chain) for chain in TOP_CHAINS]
    if None not in top_lengths and sum(top_lengths) != top_scan:
        problems.append(f"the top chains hold {sum(top_lengths)} flops, but rex_top has {top_scan}")

    # Print the chain table and the verdict
    print("chain  flops")
    for chain in range(TAPS * TAP_CHAINS + len(TOP_CHAINS)):
        print(f"{chain:5d}  {lengths.get(chain, 'none')}")
    for problem in problems:
        print(f"ERROR: {problem}")
    if problems:
        fail("1 check failed" if len(problems) == 1 else f"{len(problems)} checks failed")
    print("SCAN FLUSH PASS")


if __name__ == "__main__":
    main()
