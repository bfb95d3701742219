#!/usr/bin/env python3
# Control outputs after reset

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

RUNS = (("four-state start", "RESET_SIMULATE"), ("random two-state start", "RESET_SIMULATE_RANDOM"))


def fail(message):
    print(f"four-state reset: {message}")
    print("FOUR-STATE RESET FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Simulate the top level's reset and look for unknown control outputs")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--testbench", default="tests/cases/four_state_reset_tb.sv")
    parser.add_argument("--cell-model", default="tb/cells/ICGx1_ASAP7_75t_L.sv")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY", help="simulate COPY in place of FILE")
    parser.add_argument("--out", default="build/checks/four_state_reset")
    parser.add_argument("--seconds", type=int, default=900)
    arguments = parser.parse_args()

    # List the sources
    try:
        design = json.load(open(arguments.design))
    except (OSError, ValueError) as error:
        fail(f"cannot read {arguments.design}: {error}")
    if not design.get("files") or not design.get("top"):
        fail(f"{arguments.design} names no top or no files")
    replaced = dict(item.split("=", 1) for item in arguments.replace)
    macros = [f"rtl/macros/{name}.v" for name in design.get("macros", []) if os.path.isfile(f"rtl/macros/{name}.v")]
    sources = [arguments.cell_model] + macros + [replaced.get(path, path) for path in design["files"]] + [arguments.testbench]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        fail(f"missing {', '.join(missing)}")
    unused = set(replaced) - set(design["files"])
    if unused:
        fail(f"--replace names files that the design does not list: {', '.join(sorted(unused))}")
    os.makedirs(arguments.out, exist_ok=True)
    files = os.path.join(arguments.out, "files.f")
    with open(files, "w") as stream:
        stream.write("\n".join(sources) + "\n")
    for path in replaced.values():
        print(f"four-state reset: simulating {path} in place of its original")

    # Simulate from each start
    passed = True
    for title, variable in RUNS:
        template = os.environ.get(variable)
        if not template:
            fail(f"{variable} gives no simulator command")
        log_path = os.path.join(arguments.out, variable.lower() + ".log")
        command = template.format(files=shlex.quote(files), top="four_state_reset_tb", module=design["top"])
        print(f"four-state reset: {title}, log in {log_path}", flush=True)
        try:
            with open(log_path, "w") as log:
                status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.seconds).returncode
        except subprocess.TimeoutExpired:
            fail(f"the {title} ran past {arguments.seconds} s")

        # Read the testbench's verdict
        verdict = None
        for line in open(log_path):
            line = line.strip()
            if line.startswith(("unknown ", "wrong ", "four-state reset: ")):
                print("  " + line)
            match = re.fullmatch(r"four-state reset (PASS|FAIL)", line)
            if match:
                verdict = match.group(1)
        if verdict is None:
            fail(f"the {title} ended with status {status} and no verdict; see {log_path}")
        if status != 0:
            verdict = "FAIL"
            print(f"four-state reset: the simulator ended with status {status}; see {log_path}")
        print(f"four-state reset: {title}: {verdict}")
        passed &= verdict == "PASS"

    print("FOUR-STATE RESET PASS" if passed else "FOUR-STATE RESET FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
