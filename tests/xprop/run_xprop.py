#!/usr/bin/env python3

import argparse
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tests", "xprop", "slc_xprop_tb.sv")
BENCH_TOP = "slc_xprop_tb"
MODELS = os.path.join(ROOT, "tests", "models")
KIT_CELLS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
CELL_INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\w+\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)

# Exit codes: 1 when the bench finds an unknown output or another fault in the run,
# 2 when the check cannot run at all.
FOUND = 1
BROKEN = 2


def stop(code, message):
    print(f"XPROP CHECK FAIL: {message}")
    sys.exit(code)


def design_files(replacements):
    design = os.path.join(ROOT, "design.json")
    if not os.path.exists(design):
        stop(BROKEN, f"{design} not found")
    with open(design) as handle:
        files = json.load(handle)["files"]
    for original in replacements:
        if original not in files:
            stop(BROKEN, f"{original} is not an RTL file of design.json")
    paths = []
    for name in files:
        path = replacements.get(name, os.path.join(ROOT, name))
        if not os.path.exists(path):
            stop(BROKEN, f"{path} not found")
        paths.append(path)
    return paths


# Only the kit files that define a cell the wrappers instantiate are compiled.
def cell_files(rtl):
    cells = set()
    for path in rtl:
        with open(path) as handle:
            cells.update(CELL_INSTANCE.findall(handle.read()))
    defined = {}
    for path in sorted(glob.glob(os.path.join(KIT_CELLS, "*.v"))):
        with open(path, errors="replace") as handle:
            for name in MODULE.findall(handle.read()):
                defined.setdefault(name, path)
    missing = sorted(cell for cell in cells if cell not in defined)
    if missing:
        stop(BROKEN, f"no model in {KIT_CELLS} for {missing}")
    return sorted({defined[cell] for cell in cells})


def main():
    parser = argparse.ArgumentParser(description="Four-state reset and traffic check of slc_top in Icarus")
    parser.add_argument("--work", required=True, help="folder for the build and the logs")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the design.json file RTL")
    parser.add_argument("--timeout", type=int, default=100, help="seconds allowed for the compile and for the run")
    args = parser.parse_args()

    replacements = {}
    for item in args.replace:
        original, _, copy = item.partition("=")
        if not copy:
            stop(BROKEN, f"--replace {item} is not RTL=COPY")
        replacements[original] = os.path.abspath(copy)

    rtl = design_files(replacements)
    models = sorted(glob.glob(os.path.join(MODELS, "*.v")))
    if not models:
        stop(BROKEN, f"no macro models in {MODELS}")
    if not os.path.exists(BENCH):
        stop(BROKEN, f"{BENCH} not found")
    cells = cell_files(rtl)
    os.makedirs(args.work, exist_ok=True)

    # COMPILE
    # The packages come first for the bench's import, then the bench, so that its time unit reaches
    # the RTL, which has none. Concurrent assertions in the RTL are left out, since Icarus does not
    # evaluate them.
    packages = [path for path in rtl if os.path.basename(path).endswith("_pkg.sv")]
    modules = [path for path in rtl if path not in packages]
    simulation = os.path.join(args.work, "xprop.vvp")
    compile_log = os.path.join(args.work, "iverilog.log")
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", BENCH_TOP, "-o", simulation,
               *packages, BENCH, *modules, *models, *cells]
    try:
        with open(compile_log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        stop(BROKEN, "iverilog not found")
    except subprocess.TimeoutExpired:
        stop(BROKEN, f"iverilog ran past {args.timeout} s")
    if result.returncode != 0:
        stop(BROKEN, f"iverilog failed, see {compile_log}")

    # RUN
    run_log = os.path.join(args.work, "xprop.log")
    try:
        result = subprocess.run(["vvp", "-n", simulation], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except FileNotFoundError:
        stop(BROKEN, "vvp not found")
    except subprocess.TimeoutExpired as expired:
        with open(run_log, "w") as log:
            log.write(expired.stdout.decode(errors="replace") if expired.stdout else "")
        stop(BROKEN, f"the simulation ran past {args.timeout} s, see {run_log}")
    with open(run_log, "w") as log:
        log.write(result.stdout)
    for line in result.stdout.splitlines():
        if line.startswith("XPROP") or "FATAL" in line or "Error" in line:
            print(line)

    passed = re.search(r"^XPROP PASS$", result.stdout, re.M)
    failed = re.search(r"^XPROP FAIL", result.stdout, re.M)
    if failed:
        stop(FOUND, f"see {run_log}")
    if result.returncode != 0 or not passed:
        stop(BROKEN, f"the simulation ended without its verdict (exit {result.returncode}), see {run_log}")
    print("XPROP CHECK PASS")


if __name__ == "__main__":
    main()
