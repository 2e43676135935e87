#!/usr/bin/env python3
"""Runs the top bench on copies of the RTL, each with one listed one-line fault.

Each fault must be caught: at least one run of the bench key ends without
BENCH PASS as its last line, or does not end within the time-out. The script
fails on a fault that no run catches, and also when it cannot judge one: a
listed line that does not hold the expected text, a Verilator build that
fails, or a run that prints nothing.

The list (tests/cases/top_port_mutants.tsv) has one fault a line, four
tab-separated fields: file, line number, the line's text without its
indentation, and the text that replaces it.
"""

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
import time


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def read_list(path):
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4:
                fail(f"{path}:{number}: {len(fields)} fields, expected 4 (file, line, old, new)")
            name, line_text, old, new = fields
            if not line_text.isdigit():
                fail(f"{path}:{number}: line number '{line_text}' is not a number")
            if old == new:
                fail(f"{path}:{number}: old and new text are the same")
            faults.append({"file": name, "line": int(line_text), "old": old, "new": new})
    if not faults:
        fail(f"{path}: no fault listed")
    return faults


def apply_fault(fault, rtl_files, work):
    rtl_dir = os.path.join(work, "rtl")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(rtl_dir)
    copies = []
    for name in rtl_files:
        copy = os.path.join(rtl_dir, os.path.basename(name))
        shutil.copy(name, copy)
        copies.append(copy)
    if fault["file"] not in rtl_files:
        fail(f"{fault['file']} is not among the top's RTL files")
    target = os.path.join(rtl_dir, os.path.basename(fault["file"]))
    with open(target) as handle:
        lines = handle.readlines()
    index = fault["line"] - 1
    if index >= len(lines):
        fail(f"{fault['file']} has {len(lines)} lines, no line {fault['line']}")
    text = lines[index].rstrip("\n")
    stripped = text.lstrip()
    if stripped != fault["old"]:
        fail(f"{fault['file']}:{fault['line']} reads '{stripped}', expected '{fault['old']}'")
    lines[index] = text[: len(text) - len(stripped)] + fault["new"] + "\n"
    with open(target, "w") as handle:
        handle.writelines(lines)
    return copies


def last_line(log):
    last = None
    with open(log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("- ") or not line.strip():
                continue
            last = line
    return last


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="designs/NAME.json of the top")
    parser.add_argument("--list", required=True, help="the faults, one a line")
    parser.add_argument("--bench", required=True, help="the bench's source file")
    parser.add_argument("--models", nargs="+", required=True, help="cell and memory models")
    parser.add_argument("--verilator", required=True, help="the Verilator command and options, as one string")
    parser.add_argument("--work", required=True, help="folder for the copies, builds and logs")
    parser.add_argument("--period-ns", required=True, help="+period_ns given to each run")
    parser.add_argument("--timeout", type=int, default=120, help="seconds per run")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        rtl_files = design["files"]
        top = design["bench"]["top"]
        runs = design["bench"]["plusargs"]
        if not runs:
            fail(f"{args.design} lists no bench run")
        faults = read_list(args.list)
        if shutil.which(shlex.split(args.verilator)[0]) is None:
            fail(f"{shlex.split(args.verilator)[0]} not found")
        os.makedirs(args.work, exist_ok=True)

        survivors = 0
        for number, fault in enumerate(faults, 1):
            work = os.path.abspath(os.path.join(args.work, f"fault{number}"))
            label = f"fault {number}, {fault['file']}:{fault['line']} '{fault['old']}' -> '{fault['new']}'"
            copies = apply_fault(fault, rtl_files, work)
            build_log = os.path.join(work, "build.log")
            command = shlex.split(args.verilator) + ["--top-module", top, "--Mdir", os.path.join(work, "obj"),
                                                     "-o", "bench"] + copies + args.models + [args.bench]
            with open(build_log, "w") as handle:
                code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
            binary = os.path.join(work, "obj", "bench")
            if code != 0 or not os.path.exists(binary):
                fail(f"{label}: Verilator build failed, see {build_log}")
            caught = []
            for index, plusargs in enumerate(runs, 1):
                log = os.path.join(work, f"run{index}.log")
                start = time.time()
                with open(log, "w") as handle:
                    try:
                        subprocess.run([binary] + plusargs.split() + [f"+period_ns={args.period_ns}"],
                                       stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=os.getcwd())
                        ending = last_line(log)
                    except subprocess.TimeoutExpired:
                        ending = f"no end within {args.timeout} s"
                if ending is None:
                    fail(f"{label}: run '{plusargs}' printed nothing, see {log}")
                if ending != "BENCH PASS":
                    caught.append(f"'{plusargs}' ({ending}, {time.time() - start:.1f} s)")
            if caught:
                print(f"CAUGHT {label}")
                for item in caught:
                    print(f"    by {item}")
            else:
                survivors += 1
                print(f"SURVIVED {label}: all {len(runs)} runs end with BENCH PASS")
        if survivors:
            print(f"MUTANT PROBE FAIL: {survivors} of {len(faults)} faults survive")
            return 1
        print(f"MUTANT PROBE PASS: {len(faults)} of {len(faults)} faults caught")
        return 0
    except (CheckError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"MUTANT PROBE FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
