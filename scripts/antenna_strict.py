#!/usr/bin/env python3
# Strict antenna check

import argparse
import os
import re
import subprocess
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT_DECKS = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")

# Edits to the kit's deck, each of which must hit exactly one line
# The kit's deck sets its diode flag on the whole net, so a driver's diffusion that only a higher
# metal joins shields every lower metal, and a net with any diffusion is held to Ant.e (20000).
# The edits judge every net against Ant.b and count a diffusion only on the layers at and above
# the one that joins it. The deck finds its rule values in its own folder, and the copy is pointed
# at the kit's.
EDITS = [
    ("diode flag", re.compile(re.escape("area(d) > 0.16 ? 1 : 0")), "0"),
    ("diffusion in each layer's nets", re.compile(re.escape("{ var =>")), '{ "d" => diode, var =>'),
    ("layer ratio without a joined diffusion", re.compile(re.escape("area(#{var})")), "area(d) > 0.16 ? 0 : area(#{var})"),
    ("rule value folder", re.compile(r"^ *script_dir = .*"), None),
]

# Rules of the deck and the property that holds each one's ratio
METALS = [("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"), ("Metal4", "sum_m1_m4"),
          ("Metal5", "sum_m1_m5"), ("TopMetal1", "sum_m1_tm1"), ("TopMetal2", "sum_m1_tm2")]
VIAS = [("Via1", "sum_v1"), ("Via2", "sum_v1_v2"), ("Via3", "sum_v1_v3"), ("Via4", "sum_v1_v4"),
        ("TopVia1", "sum_v1_tv1"), ("TopVia2", "sum_v1_tv2")]
RATIO_TAGS = {}
for metal, tag in METALS:
    RATIO_TAGS["Ant.b_" + metal] = tag
    RATIO_TAGS["Ant.e_" + metal] = tag
for via, tag in VIAS:
    RATIO_TAGS["Ant.d_" + via] = tag
    RATIO_TAGS["Ant.f_" + via] = tag
RULES = (["Ant.a", "Ant.c"] + ["Ant.b_" + metal for metal, _ in METALS] + ["Ant.e_" + metal for metal, _ in METALS]
         + ["Ant.d_" + via for via, _ in VIAS] + ["Ant.f_" + via for via, _ in VIAS] + ["Ant.g", "Ant.h", "Ant.i"])
LISTED_GATES = 40


def parse_arguments():
    parser = argparse.ArgumentParser(description="Run a stricter copy of the kit's KLayout antenna deck on a GDS.")
    parser.add_argument("--gds", required=True, help="layout to check")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", required=True, help="folder for the deck, the log and the report")
    parser.add_argument("--kit-deck", default=os.path.join(KIT_DECKS, "antenna.drc"), help="the kit's antenna deck")
    parser.add_argument("--threads", type=int, default=2, help="KLayout threads (default 2)")
    parser.add_argument("--timeout", type=float, default=360, help="minutes before the run is stopped (default 360)")
    return parser.parse_args()


def fail(top, message):
    print("ANTENNA STRICT FAIL %s: %s" % (top, message), flush=True)
    sys.exit(1)


def write_deck(top, kit_deck, deck):
    if not os.path.isfile(kit_deck):
        fail(top, "no kit deck at %s" % kit_deck)
    kit_folder = os.path.dirname(os.path.abspath(kit_deck))
    with open(kit_deck) as handle:
        lines = handle.read().splitlines(keepends=True)

    # Apply each edit to the first hit on a line, as sed does
    hits = {name: 0 for name, _, _ in EDITS}
    edited = []
    for line in lines:
        for name, pattern, replacement in EDITS:
            if replacement is None:
                replacement = "script_dir = '%s'" % kit_folder
            line, count = pattern.subn(lambda match: replacement, line, count=1)
            hits[name] += count
        edited.append(line)

    # Refuse a kit deck that no longer reads as expected
    wrong = ["%s %d lines" % (name, count) for name, count in hits.items() if count != 1]
    if wrong:
        fail(top, "the kit's deck %s has changed, edits hit: %s" % (kit_deck, ", ".join(wrong)))
    with open(deck, "w") as handle:
        handle.writelines(edited)
    print("deck: wrote %s from %s, %d edits on one line each" % (deck, kit_deck, len(EDITS)), flush=True)


def run_klayout(top, deck, gds, report, log_path, threads, timeout):
    command = ["klayout", "-b", "-r", deck, "-rd", "input=" + os.path.abspath(gds), "-rd", "topcell=" + top,
               "-rd", "report=" + os.path.abspath(report), "-rd", "threads=%d" % threads]
    print("run: %s" % " ".join(command), flush=True)
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        fail(top, "KLayout did not start: %s" % error)

    # Stop the run at the time limit
    expired = threading.Event()

    def stop():
        expired.set()
        process.kill()

    timer = threading.Timer(timeout * 60, stop)
    timer.start()

    # Echo the deck's log lines without their dates and memory sizes
    start = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        for line in process.stdout:
            log.write(line)
            log.flush()
            message = line.rstrip("\n")
            if "Memory Usage" in message and " : " in message:
                message = message.split(" : ", 1)[1]
            print("%6.0f s  %s" % (time.time() - start, message), flush=True)
    code = process.wait()
    timer.cancel()
    minutes = (time.time() - start) / 60
    if expired.is_set():
        fail(top, "KLayout was stopped after %.1f minutes, see %s" % (minutes, log_path))
    if code != 0:
        fail(top, "KLayout ended with code %d after %.1f minutes, see %s" % (code, minutes, log_path))
    print("run: KLayout ended after %.1f minutes" % minutes, flush=True)
    return minutes


def read_report(top, report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(top, "the report %s can't be read: %s" % (report, error))
    if root.tag != "report-database":
        fail(top, "the report %s is not a KLayout report database" % report)

    # Read each rule's limit from its description
    limits = {}
    categories = root.find("categories")
    for category in categories.iter("category") if categories is not None else []:
        name = category.findtext("name", "").strip()
        numbers = re.findall(r"\d+(?:\.\d+)?", category.findtext("description", "").split(":", 1)[-1])
        limits[name] = float(numbers[-1]) if numbers else None
    missing = [rule for rule in RULES if rule not in limits]
    if missing:
        fail(top, "the report lacks %d of the deck's %d rules, the first %s" % (len(missing), len(RULES), missing[0]))

    # Read each marker's gate and ratio
    markers = []
    items = root.find("items")
    for item in items if items is not None else []:
        rule = item.findtext("category", "").strip().strip("'")
        if rule not in limits:
            fail(top, "a marker of the unknown rule %r" % rule)
        cell = item.findtext("cell", "").strip()
        location = "-"
        properties = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            shape = re.match(r"(polygon|box|edge|edge-pair|path): \((.*)\)", text)
            tagged = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if shape and location == "-":
                points = [tuple(float(number) for number in point.split(","))
                          for point in re.split(r"[;/]", shape.group(2)) if "," in point]
                if points:
                    location = "%.3f %.3f" % (min(point[0] for point in points), min(point[1] for point in points))
            elif tagged:
                properties[tagged.group(1)] = float(tagged.group(2))
        tag = RATIO_TAGS.get(rule)
        if tag and tag not in properties:
            fail(top, "a marker of %s at %s carries no %s" % (rule, location, tag))
        markers.append((rule, cell, location, properties.get(tag)))
    return limits, markers


def main():
    arguments = parse_arguments()
    top = arguments.top
    if not os.path.isfile(arguments.gds):
        fail(top, "no layout at %s" % arguments.gds)
    os.makedirs(arguments.out, exist_ok=True)
    deck = os.path.join(arguments.out, "antenna_strict.drc")
    report = os.path.join(arguments.out, top + ".lyrdb")
    log_path = os.path.join(arguments.out, top + "_klayout.log")
    table_path = os.path.join(arguments.out, top + "_markers.tsv")
    print("antenna strict: %s (top cell %s) into %s" % (arguments.gds, top, arguments.out), flush=True)

    # Generate the deck and run it
    write_deck(top, arguments.kit_deck, deck)
    for stale in (report, table_path):
        if os.path.exists(stale):
            os.remove(stale)
    minutes = run_klayout(top, deck, arguments.gds, report, log_path, arguments.threads, arguments.timeout)
    limits, markers = read_report(top, report)

    # Write every marker
    with open(table_path, "w") as handle:
        handle.write("rule\tcell\tgate x y (um)\tratio\n")
        for rule, cell, location, ratio in markers:
            handle.write("%s\t%s\t%s\t%s\n" % (rule, cell, location, "-" if ratio is None else "%.2f" % ratio))

    # Tabulate the markers by rule
    print("", flush=True)
    print("%-17s %8s %8s %6s %12s %14s" % ("rule", "limit", "markers", "gates", "worst ratio", "within 10%"))
    for rule in RULES:
        found = [marker for marker in markers if marker[0] == rule]
        if not found:
            continue
        ratios = [marker[3] for marker in found if marker[3] is not None]
        limit = limits[rule]
        near = "-"
        if ratios and limit:
            near = "%d" % sum(1 for ratio in ratios if ratio <= 1.1 * limit)
        print("%-17s %8s %8d %6d %12s %14s" % (rule, "-" if limit is None else "%g" % limit, len(found),
                                               len({(marker[1], marker[2]) for marker in found}),
                                               "%.2f" % max(ratios) if ratios else "-", near))
    quiet = sum(1 for rule in RULES if not any(marker[0] == rule for marker in markers))
    print("%d of the deck's %d rules have no marker" % (quiet, len(RULES)))

    # List the worst gates
    worst = {}
    for rule, cell, location, ratio in markers:
        key = (cell, location)
        if key not in worst or (ratio or 0) > (worst[key][1] or 0):
            worst[key] = (rule, ratio)
    if worst:
        print("", flush=True)
        print("%-22s %-26s %-17s %10s" % ("cell", "gate x y (um)", "worst rule", "ratio"))
        ranked = sorted(worst.items(), key=lambda entry: -(entry[1][1] or 0))
        for (cell, location), (rule, ratio) in ranked[:LISTED_GATES]:
            print("%-22s %-26s %-17s %10s" % (cell, location, rule, "-" if ratio is None else "%.2f" % ratio))
        if len(ranked) > LISTED_GATES:
            print("%d more gates in %s" % (len(ranked) - LISTED_GATES, table_path))

    # Fail on any marker, including ratios just over Ant.b's 200
    # The deck states each limit as a maximum with no margin, so none is allowed here.
    print("", flush=True)
    if markers:
        print("ANTENNA STRICT FAIL %s: %d markers on %d gates in %.1f minutes, listed in %s"
              % (top, len(markers), len(worst), minutes, table_path), flush=True)
        sys.exit(1)
    print("ANTENNA STRICT PASS %s: no marker on any of the deck's %d rules in %.1f minutes" % (top, len(RULES), minutes),
          flush=True)


if __name__ == "__main__":
    main()
