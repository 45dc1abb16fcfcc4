#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

# The shift test's netlist, model and chain report helpers are shared. No
# bytecode is written, so that the checkout stays clean.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import run_shift  # noqa: E402

ROOT = run_shift.ROOT
SLICES = [f"u_slice{k}" for k in range(4)]
CROSSINGS = len(SLICES)
BENCH = os.path.join(ROOT, "tests", "scan", "array_flush_tb.sv")


def fail(message):
    print(f"array_flush: {message}")
    sys.exit(2)


# The shift test's helpers stop with status 1, which here means a failed
# chain, so their stops are turned into this script's own.
def borrowed(function, *args):
    try:
        return function(*args)
    except SystemExit:
        fail(f"{function.__name__} stopped")


def read_report(path, columns):
    if not os.path.exists(path):
        fail(f"{path} not found")
    rows = borrowed(run_shift.read_chains, path)
    for row in rows:
        missing = [column for column in columns if column not in row]
        if missing:
            fail(f"{path} lacks the columns {missing}")
    chains = {int(row["chain"]): row for row in rows}
    if sorted(chains) != list(range(8)):
        fail(f"{path} does not list chains 0 to 7")
    return chains


# The top report counts the slices' flops in its lengths. Its own segment plus
# four slice chains must give that length, and each chain must cross four slots.
def chain_lengths(top, slice_chains):
    lengths = {}
    for chain, row in sorted(top.items()):
        length = int(row["length"])
        segment = int(row["segment"])
        slice_length = int(slice_chains[chain]["length"])
        if segment + CROSSINGS * slice_length != length:
            fail(f"chain {chain}: top segment {segment} and four slice chains of {slice_length} "
                 f"do not make the reported {length}")
        if int(row["lockups"]) != CROSSINGS:
            fail(f"chain {chain} has {row['lockups']} lockup latches in the report, {CROSSINGS} slot crossings")
        lengths[chain] = (length, int(row["parity"]))
    return lengths


def netlist(odb, given, work, name):
    if given:
        if not os.path.exists(given):
            fail(f"{given} not found")
        return given
    if not os.path.exists(odb):
        fail(f"{odb} not found")
    return borrowed(run_shift.write_netlist, os.path.abspath(odb), work, name)


def main():
    parser = argparse.ArgumentParser(description="Flush test through every scan chain of the array")
    top_source = parser.add_mutually_exclusive_group(required=True)
    top_source.add_argument("--top-odb", help="stitched top database")
    top_source.add_argument("--top-netlist", help="stitched top netlist")
    slice_source = parser.add_mutually_exclusive_group(required=True)
    slice_source.add_argument("--slice-odb", help="stitched slice database")
    slice_source.add_argument("--slice-netlist", help="stitched slice netlist")
    parser.add_argument("--top-chains", required=True, help="scan_chains.txt of the top")
    parser.add_argument("--slice-chains", required=True, help="scan_chains.txt of the slice")
    parser.add_argument("--work", required=True, help="folder for netlists, logs and the simulation")
    parser.add_argument("--models", required=True, help="folder for the cell models built from Liberty")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for the simulation")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    top = read_report(args.top_chains, ["chain", "length", "segment", "lockups", "parity"])
    slice_chains = read_report(args.slice_chains, ["chain", "length", "parity"])
    lengths = chain_lengths(top, slice_chains)

    models = borrowed(run_shift.build_models, args.models)
    top_netlist = netlist(args.top_odb, args.top_netlist, args.work, "top")
    slice_netlist = netlist(args.slice_odb, args.slice_netlist, args.work, "slice")
    top_module = borrowed(run_shift.netlist_module, top_netlist)
    if borrowed(run_shift.netlist_module, slice_netlist) != "slc_slice":
        fail(f"{slice_netlist} does not hold slc_slice")
    with open(top_netlist) as handle:
        text = handle.read()
    for name in SLICES:
        if not re.search(rf"^\s*slc_slice\s+{name}\s*\(", text, re.M):
            fail(f"{top_netlist} has no slc_slice {name}")
    borrowed(run_shift.write_instance, top_module, run_shift.netlist_ports(top_netlist), "clk_test", args.work)

    # Slot 0 is taken at the latch of the first crossing, which sits on the
    # hub's clock mux output. Slots 1 to 4 are the slices' clock pins.
    if not re.search(r"^\s*DLLx1_ASAP7_75t_\w+\s+scan_lockup_0_0\s*\(", text, re.M):
        fail(f"{top_netlist} has no lockup latch scan_lockup_0_0 to take slot 0 from")
    with open(os.path.join(args.work, "slots.vh"), "w") as handle:
        handle.write("`define SLOT0 dut.scan_lockup_0_0.CLK\n")
        for slot, name in enumerate(SLICES, start=1):
            handle.write(f"`define SLOT{slot} dut.{name}.clk\n")

    memories = sorted(
        os.path.join(ROOT, "tests", "models", name)
        for name in os.listdir(os.path.join(ROOT, "tests", "models"))
        if name.endswith(".v")
    )
    simulation = os.path.join(args.work, "flush.vvp")
    compile_log = os.path.join(args.work, "iverilog.log")
    with open(compile_log, "w") as log:
        result = subprocess.run(
            ["iverilog", "-g2012", "-I", args.work, "-o", simulation, BENCH, models, top_netlist, slice_netlist,
             *memories],
            stdout=log,
            stderr=subprocess.STDOUT,
        )
    if result.returncode != 0:
        fail(f"iverilog failed, see {compile_log}")

    plusargs = []
    for chain, (length, parity) in sorted(lengths.items()):
        plusargs += [f"+length{chain}={length}", f"+parity{chain}={parity}"]
    log_path = os.path.join(args.work, "flush.log")
    try:
        result = subprocess.run(["vvp", "-n", simulation, *plusargs], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
        output = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        with open(log_path, "w") as log:
            log.write(output)
        fail(f"the simulation ran past {args.timeout} s, see {log_path}")
    with open(log_path, "w") as log:
        log.write(output)
    print(output, end="")
    summary = re.search(r"^flush: (\d+) passed, (\d+) failed$", output, re.M)
    if status != 0 or not summary:
        fail(f"the simulation did not finish, see {log_path}")
    if int(summary.group(2)) > 0 or int(summary.group(1)) != 8:
        sys.exit(1)


if __name__ == "__main__":
    main()
