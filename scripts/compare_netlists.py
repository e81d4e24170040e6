#!/usr/bin/env python3
# Kit netlist comparison

import argparse
import os
import re
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PERIOD_NS = 8.47
DIFFERENCE_LIMIT = 10

LIBERTY = {
    "sky130": os.path.join(PDK_ROOT, "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib"),
    "ihp": os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
}
IHP_SRAM = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
IHP_SRAM_MODELS = [os.path.join(IHP_SRAM, name) for name in (
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
BENCH = [os.path.join(ROOT, "tb", "rex_top_tb.sv"), os.path.join(ROOT, "tb", "rex_netlist_harness.sv")]
CLOCK_GATES = os.path.join(ROOT, "tb", "clock_gate_cells.v")
SKY130_SRAM_MODELS = os.path.join(ROOT, "tb", "sky130_sram_models.v")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Simulate the sky130 reference netlist and the IHP netlists on one case "
                                                 "and compare their output streams cycle by cycle.")
    parser.add_argument("--reference", default="build/reference/synth.v", help="flat sky130 netlist of rex_top")
    parser.add_argument("--top", default="build/rex_top/synth.v", help="IHP netlist of rex_top")
    parser.add_argument("--partition", default="build/rex_tap/synth.v", help="IHP netlist of rex_tap")
    parser.add_argument("--case", default="workload", help="case under tests/cases (default workload)")
    parser.add_argument("--out", default="build/compare", help="build folder, from the project's root")
    parser.add_argument("--invert-output", metavar="PORT[BIT]",
                        help="invert one output bit of a copy of the IHP top netlist, to show that the comparison fails")
    parser.add_argument("--seed", type=int,
                        help="start every flip-flop and memory word from random values drawn with this seed, rather than zero")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs in all")
    return parser.parse_args()


def fail(message):
    print("COMPARE FAIL %s" % message, flush=True)
    sys.exit(1)


def absolute(path):
    return os.path.join(ROOT, path)


def run(command, log_path):
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        return subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode


def write_cell_models(folder):
    # Write each kit's cell functions from its Liberty, which leaves out the clock gates
    models = {}
    for kit, liberty in LIBERTY.items():
        if not os.path.exists(liberty):
            fail("missing Liberty %s" % liberty)
        target = os.path.join(folder, "%s_cells.v" % kit)
        fresh = target + ".new"
        command = ["yosys", "-q", "-p", "read_liberty -ignore_miss_func %s; write_verilog -noattr %s" % (liberty, fresh)]
        if run(command, os.path.join(folder, "%s_cells.log" % kit)) != 0 or not os.path.exists(fresh):
            fail("Yosys could not write the %s cell models" % kit)

        # Keep an unchanged file, so that a build on it can be reused
        with open(fresh) as handle:
            text = handle.read()
        if os.path.exists(target):
            with open(target) as handle:
                if handle.read() == text:
                    os.remove(fresh)
                    models[kit] = target
                    continue
        os.replace(fresh, target)
        models[kit] = target
    return models


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", handle.read(), re.MULTILINE))
    return names


def instantiated_modules(path):
    names = set()
    pattern = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*\)\s*)?[\\A-Za-z_][^\s(]*\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "if", "else", "initial"}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                names.add(match.group(1))
    return names


def invert_output(source, target, bit_name):
    # Give the port bit's driver a new net and drive the port from its inverse
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)\[(\d+)\]", bit_name)
    if not match:
        fail("--invert-output takes PORT[BIT], not %s" % bit_name)
    port, bit = match.group(1), match.group(2)
    with open(source) as handle:
        text = handle.read()
    found = re.search(r"^module\s+rex_top\s*\(", text, re.MULTILINE)
    end = text.find("endmodule", found.start()) if found else -1
    if end < 0:
        fail("no module rex_top in %s" % source)
    start = found.start()
    body = text[start:end]
    if not re.search(r"^\s*output\s+(\[\d+:\d+\]\s*)?%s\s*;" % port, body, re.MULTILINE):
        fail("rex_top has no output %s" % port)
    source_net = "%s_%s_before_inversion" % (port, bit)
    body, count = re.subn(r"(?<![A-Za-z0-9_$.\\])%s\s*\[%s\]" % (port, bit), source_net, body)
    if count == 0:
        fail("nothing drives %s in %s" % (bit_name, source))
    body += "  wire %s;\n  assign %s[%s] = ~%s;\n" % (source_net, port, bit, source_net)
    with open(target, "w") as handle:
        handle.write("// Generated by scripts/compare_netlists.py from %s with %s inverted\n" % (source, bit_name))
        handle.write(text[:start] + body + text[end:])
    print("wrote %s with %s inverted (%d references moved to its driver net)" % (target, bit_name, count), flush=True)


def build_command(folder, sources, jobs):
    return ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL", "--top-module", "rex_netlist_harness",
            "-j", str(jobs), "--threads", "1", "--Mdir", os.path.join(folder, "obj"), "-o", "harness"] + sources


def reusable(folder, sources):
    # Reuse a build whose sources have not changed since
    binary = os.path.join(folder, "obj", "harness")
    stamp = os.path.join(folder, "sources.txt")
    if not os.path.exists(binary) or not os.path.exists(stamp):
        return False
    with open(stamp) as handle:
        if handle.read() != "\n".join(sources):
            return False
    return all(os.path.getmtime(source) < os.path.getmtime(binary) for source in sources)


def build(name, folder, sources, jobs, results):
    # Build the harness around one kit's netlists
    os.makedirs(folder, exist_ok=True)
    binary = os.path.join(folder, "obj", "harness")
    start = time.time()
    print("%s: building in %s" % (name, folder), flush=True)
    if run(build_command(folder, sources, jobs), os.path.join(folder, "build.log")) != 0 or not os.path.exists(binary):
        print("%s: Verilator failed, see %s" % (name, os.path.join(folder, "build.log")), flush=True)
        results[name] = (None, time.time() - start)
        return
    with open(os.path.join(folder, "sources.txt"), "w") as handle:
        handle.write("\n".join(sources))
    results[name] = (binary, time.time() - start)
    print("%s: built in %.0f s" % (name, results[name][1]), flush=True)


def simulate(name, binary, folder, case, seed, results):
    stream = os.path.join(folder, "stream.txt")
    if os.path.exists(stream):
        os.remove(stream)
    log_path = os.path.join(folder, "run.log")
    command = [binary, "+test=%s" % case, "+stream=%s" % stream, "+period_ns=%g" % PERIOD_NS]
    if seed is not None:
        command[1:1] = ["+verilator+rand+reset+2", "+verilator+seed+%d" % seed]
    print("%s: simulating case %s" % (name, case), flush=True)
    start = time.time()
    code = run(command, log_path)
    seconds = time.time() - start
    verdict = "no verdict"
    figures = []
    with open(log_path) as handle:
        for line in handle:
            if line.startswith("BENCH ") or line.startswith("HARNESS "):
                verdict = line.strip()
            elif line.startswith("worst latency") or line.startswith("FIGURE "):
                figures.append(line.strip())
    results[name] = (stream if code == 0 and os.path.exists(stream) else None, seconds, verdict, code)
    print("%s: simulated in %.1f s, bench says: %s" % (name, seconds, verdict), flush=True)
    for figure in figures:
        print("%s: %s" % (name, figure), flush=True)


def read_stream(path):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle]


def stream_records(lines):
    records = []
    for line in lines:
        fields = line.split()
        if fields[0] != "beat" or fields[2] != "1":
            continue
        data = int(fields[3], 16)
        records.append(data & (2 ** 48 - 1))
        if data >> 95:
            records.append(data >> 48)
    return records


def expected_records(path):
    by_tap = [[] for _ in range(4)]
    epochs = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or set(line) == {"f"}:
                continue
            value = int(line, 16)
            epochs.add(value >> 88)
            by_tap[(value >> 80) & 0xFF].append(value & (2 ** 48 - 1))
    return by_tap, epochs


def check_expected(name, records, expected):
    # Compare each tap's records in order, since the order between taps is free
    problems = []
    for tap in range(4):
        received = [record for record in records if (record >> 45) & 3 == tap]
        wanted = expected[tap]
        for index, (got, want) in enumerate(zip(received, wanted)):
            if got != want:
                problems.append("%s: tap %d record %d is %012x, the model expects %012x" % (name, tap, index, got, want))
                break
        if len(received) != len(wanted):
            problems.append("%s: tap %d gave %d records, the model expects %d" % (name, tap, len(received), len(wanted)))
    return problems


def summarize(lines):
    beats = sum(1 for line in lines if line.startswith("beat "))
    taken = sum(1 for line in lines if line.startswith("beat ") and line.split()[2] == "1")
    reads = sum(1 for line in lines if line.startswith("read "))
    writes = sum(1 for line in lines if line.startswith("write "))
    return "%d beats offered, %d taken, %d reads, %d writes" % (beats, taken, reads, writes)


def main():
    arguments = parse_arguments()
    out = absolute(arguments.out)
    os.makedirs(out, exist_ok=True)
    reference, top, partition = absolute(arguments.reference), absolute(arguments.top), absolute(arguments.partition)
    case_folder = os.path.join(ROOT, "tests", "cases", arguments.case)

    # Check the inputs
    inputs = [reference, top, partition, CLOCK_GATES, SKY130_SRAM_MODELS] + BENCH + IHP_SRAM_MODELS
    inputs += [os.path.join(case_folder, name) for name in ("cycles.hex", "axi.hex", "expected.hex", "strict.hex")]
    for path in inputs:
        if not os.path.exists(path):
            fail("missing %s" % path)
    print("reference %s" % reference, flush=True)
    print("IHP top %s, partition %s" % (top, partition), flush=True)
    if arguments.seed is not None:
        print("both netlists start from random values with seed %d" % arguments.seed, flush=True)

    # Write the cell models
    models = write_cell_models(out)

    # Make the bad netlist when asked
    ihp_name = "ihp"
    if arguments.invert_output:
        inverted = os.path.join(out, "rex_top_inverted.v")
        invert_output(top, inverted, arguments.invert_output)
        top = inverted
        ihp_name = "ihp_inverted"

    # Check that every instantiated cell has a model
    sets = {
        "reference": [models["sky130"], CLOCK_GATES, SKY130_SRAM_MODELS, reference] + BENCH,
        ihp_name: [models["ihp"], CLOCK_GATES] + IHP_SRAM_MODELS + [top, partition] + BENCH,
    }
    for name, sources in sets.items():
        netlists = [reference] if name == "reference" else [top, partition]
        missing = set()
        for netlist in netlists:
            missing |= instantiated_modules(netlist)
        missing -= defined_modules(sources)
        if missing:
            fail("%s: no model for %s" % (name, " ".join(sorted(missing))))

    # Build both harnesses side by side, sharing the jobs
    builds = {}
    needed = []
    for name, sources in sets.items():
        if reusable(os.path.join(out, name), sources):
            print("%s: reusing the build in %s" % (name, os.path.join(out, name)), flush=True)
            builds[name] = (os.path.join(out, name, "obj", "harness"), 0.0)
        else:
            needed.append(name)
    jobs = max(1, arguments.jobs // max(1, len(needed)))
    threads = [threading.Thread(target=build, args=(name, os.path.join(out, name), sets[name], jobs, builds))
               for name in needed]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    for name in sets:
        if builds.get(name, (None,))[0] is None:
            fail("%s: the harness was not built" % name)

    # Run both simulations side by side
    runs = {}
    threads = [threading.Thread(target=simulate, args=(name, builds[name][0], os.path.join(out, name), arguments.case, arguments.seed, runs))
               for name in sets]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    problems = []
    streams = {}
    for name in sets:
        stream, seconds, verdict, code = runs[name]
        if stream is None:
            problems.append("%s: no stream (exit code %d, see %s)" % (name, code, os.path.join(out, name, "run.log")))
            continue
        streams[name] = read_stream(stream)
        if not any(line.startswith("beat ") for line in streams[name]):
            problems.append("%s: the stream holds no beat" % name)
        print("%s: %s" % (name, summarize(streams[name])), flush=True)

    # Compare the two streams line by line
    if len(streams) == 2:
        first, second = streams["reference"], streams[ihp_name]
        differences = [index for index in range(max(len(first), len(second)))
                       if index >= len(first) or index >= len(second) or first[index] != second[index]]
        for index in differences[:DIFFERENCE_LIMIT]:
            problems.append("entry %d differs: reference '%s', %s '%s'"
                            % (index, first[index] if index < len(first) else "missing", ihp_name,
                               second[index] if index < len(second) else "missing"))
        if len(differences) > DIFFERENCE_LIMIT:
            problems.append("%d entries differ in all" % len(differences))
        print("stream comparison: %d entries against %d, %d differ" % (len(first), len(second), len(differences)), flush=True)

    # Compare each stream's records with the model's
    expected, epochs = expected_records(os.path.join(case_folder, "expected.hex"))
    if len(epochs) > 1:
        problems.append("the case's records span %d epochs, and this check takes one" % len(epochs))
    else:
        for name, lines in streams.items():
            found = check_expected(name, stream_records(lines), expected)
            problems += found
            if not found:
                print("%s: all %d records match the model's" % (name, sum(len(tap) for tap in expected)), flush=True)

    # Report
    print("", flush=True)
    print("netlist       build s  simulation s  bench")
    for name in sets:
        print("%-12s  %7.0f  %12.1f  %s" % (name, builds[name][1], runs[name][1], runs[name][2]))
    for problem in problems:
        print("problem: %s" % problem)
    if problems:
        print("COMPARE FAIL %d problems" % len(problems))
        return 1
    print("COMPARE PASS the streams are identical, beat for beat and cycle for cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
