#!/usr/bin/env python3
# Content stamps of stage results

import argparse
import hashlib
import json
import os
import re
import sys
import time
import urllib.parse

SUFFIX = ".stamp"


def say(message):
    print(f"stamp: {message}", flush=True)


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return "sha256:" + digest.hexdigest()


def text_digest(text):
    return "sha256:" + hashlib.sha256(text.encode()).hexdigest()


def read_stamp(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError):
        return None


def write_json(path, data):
    temporary = f"{path}.{os.getpid()}.tmp"
    with open(temporary, "w") as handle:
        json.dump(data, handle, indent=1)
        handle.write("\n")
    os.replace(temporary, path)


def file_state(path):
    status = os.stat(path)
    return [status.st_size, status.st_mtime_ns]


# Trust a stamp for a result whose size and date it recorded, or else whose content it recorded
# A result that was touched or copied without its dates keeps its stamp this way, and its stamp's
# date is brought up to the file's.
def matches_file(stamp, path, build):
    if stamp is None or not os.path.exists(path):
        return False
    if stamp.get("file") == file_state(path):
        return True
    if stamp.get("content") != file_digest(path):
        return False
    say(f"{input_name(path, build)} has a new date, its content matches its stamp")
    stamp["file"] = file_state(path)
    write_json(path + SUFFIX, stamp)
    return True


def input_name(path, build):
    absolute = os.path.abspath(path)
    build_root = os.path.abspath(build)
    if absolute.startswith(build_root + os.sep):
        return "$(BUILD)/" + os.path.relpath(absolute, build_root)
    if absolute.startswith(os.getcwd() + os.sep):
        return os.path.relpath(absolute)
    return absolute


# Take an upstream result by its own stamp, so that large databases are not read
# A result that differs from its stamp was written outside make, so it is taken by its content.
def input_digest(path, build):
    if not os.path.exists(path):
        return "missing"
    stamp = read_stamp(path + SUFFIX)
    if matches_file(stamp, path, build) and "result" in stamp:
        return "result:" + stamp["result"]
    if stamp is not None:
        say(f"{input_name(path, build)} differs from its stamp, taken by its content")
    return file_digest(path)


# Keep the recipe's own text apart from the folders and thread counts of this run
def recipe_text(recipe, build):
    text = re.sub(r"\\\n", " ", recipe)
    text = text.replace(os.path.abspath(build), "$(BUILD)")
    text = text.replace(os.getcwd(), "$(CURDIR)")
    if not os.path.isabs(build):
        text = re.sub(r"(?<![\w./-])" + re.escape(os.path.normpath(build)) + r"(?=/|\s|$|[\"'])", "$(BUILD)", text)
    text = re.sub(r"(-threads|-j)\s+\d+", r"\1 N", text)
    text = re.sub(r"NUM_CORES=\d+", "NUM_CORES=N", text)
    return " ".join(text.split())


# Hold a stage's new inputs outside its own folders, which its command may empty
def pending_path(target, build):
    name = urllib.parse.quote(input_name(target, build), safe="")
    return os.path.join(build, ".stamps-pending", name + ".json")


def inputs_record(arguments):
    inputs = {input_name(path, arguments.build): input_digest(path, arguments.build) for path in arguments.inputs}
    return {"recipe": recipe_text(arguments.recipe, arguments.build), "inputs": inputs}


def difference(old, new):
    if old is None:
        return "no stamp"
    if old.get("recipe") != new["recipe"]:
        return "recipe changed"
    old_inputs = old.get("inputs", {})
    for name, digest in new["inputs"].items():
        if name not in old_inputs:
            return f"new input {name}"
        if old_inputs[name] != digest:
            return f"{name} changed"
    removed = sorted(set(old_inputs) - set(new["inputs"]))
    if removed:
        return f"input {removed[0]} removed"
    return None


def check(arguments):
    target = arguments.outputs[0]
    record = inputs_record(arguments)
    stamps = {output: read_stamp(output + SUFFIX) for output in arguments.outputs}

    # Find the first reason to redo the stage
    reason = difference(stamps[target], record)
    for output in arguments.outputs:
        name = input_name(output, arguments.build)
        if reason:
            break
        if not os.path.exists(output):
            reason = f"{name} missing"
        elif not matches_file(stamps[output], output, arguments.build):
            reason = f"{name} was written outside make"
        elif stamps[output].get("result") != stamps[target].get("result"):
            reason = f"{name} is from another run"
    target_name = input_name(target, arguments.build)

    # Refresh the dates of unchanged results so that make is satisfied
    if reason is None:
        for output in arguments.outputs:
            os.utime(output)
            stamps[output]["file"] = file_state(output)
            write_json(output + SUFFIX, stamps[output])
        say(f"keep {target_name} (inputs and recipe unchanged)")
        return 0

    # Drop the old stamps and hold the new inputs until the recipe succeeds
    for output in arguments.outputs:
        if os.path.exists(output + SUFFIX):
            os.remove(output + SUFFIX)
    record["outputs"] = [input_name(output, arguments.build) for output in arguments.outputs]
    pending = pending_path(target, arguments.build)
    os.makedirs(os.path.dirname(pending), exist_ok=True)
    write_json(pending, record)
    say(f"redo {target_name} ({reason})")
    return 1


def write(arguments):
    target = arguments.outputs[0]
    target_name = input_name(target, arguments.build)
    pending = pending_path(target, arguments.build)
    record = read_stamp(pending)
    if record is None or record.get("outputs") != [input_name(output, arguments.build) for output in arguments.outputs]:
        say(f"{target_name}: no inputs held from the check")
        return 1
    missing = [input_name(output, arguments.build) for output in arguments.outputs if not os.path.exists(output)]
    if missing:
        say(f"{target_name}: the recipe did not write {' '.join(missing)}")
        return 1

    # Name this run's result, which later stages take as their input
    run = json.dumps([record, [file_state(output) for output in arguments.outputs], time.time_ns()])
    record["result"] = text_digest(run)
    for output in arguments.outputs:
        record["file"] = file_state(output)
        record["content"] = file_digest(output)
        write_json(output + SUFFIX, record)
    os.remove(pending)
    say(f"stamped {target_name}")
    return 0


def discard(arguments):
    for path in [output + SUFFIX for output in arguments.outputs] + [pending_path(arguments.outputs[0], arguments.build)]:
        if os.path.exists(path):
            os.remove(path)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Redo a stage only when its inputs' content changed.")
    parser.add_argument("--build", required=True, help="build folder, left out of input names")
    commands = parser.add_subparsers(dest="command", required=True)

    check_parser = commands.add_parser("check", help="exit 0 and refresh the outputs' dates if the stamp matches")
    check_parser.add_argument("--recipe", required=True, help="the stage's command")
    check_parser.add_argument("outputs", nargs="+", help="target first, then the recipe's other outputs, then -- and the inputs")

    for name, usage in (("write", "stamp the outputs after the recipe succeeded"), ("discard", "remove the outputs' stamps")):
        command_parser = commands.add_parser(name, help=usage)
        command_parser.add_argument("outputs", nargs="+")

    # Split outputs from inputs at the first --
    argv = sys.argv[1:]
    inputs = []
    if "--" in argv:
        split = argv.index("--")
        argv, inputs = argv[:split], argv[split + 1:]
    arguments = parser.parse_args(argv)
    arguments.inputs = inputs
    return {"check": check, "write": write, "discard": discard}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
