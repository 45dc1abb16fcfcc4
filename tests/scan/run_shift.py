#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIB_GROUPS = ["SEQ", "SIMPLE", "AO", "OA", "INVBUF"]
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
ICG_SIZES = ["x1", "x2", "x2p67DC", "x3", "x4DC", "x4", "x5", "x5p33DC", "x6p67DC", "x8DC"]
PHYSICAL_CELLS = "TAPCELL* FILLER* DECAP*"
BENCHES = {"slc_slice": "slice_shift_tb.sv", "slc_top": "top_shift_tb.sv"}

# Yosys builds no model for a clock gate, whose Liberty has a state table
# and no function, so the gates get this latch-and-AND model.
ICG_MODEL = """module ICG{size}_ASAP7_75t_{flavor} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;
  reg    enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def fail(message):
    print(f"run_shift: {message}")
    sys.exit(1)


def run(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{command[0]} failed, see {log_path}")


def find_lib(group, flavor):
    pattern = re.compile(rf"asap7sc7p5t_{group}_{FLAVORS[flavor]}_SS_nldm_\d+\.lib(\.gz)?$")
    names = [name for name in os.listdir(LIB_DIR) if pattern.match(name)]
    if len(names) != 1:
        fail(f"expected one {group} {FLAVORS[flavor]} SS Liberty in {LIB_DIR}, found {names}")
    return os.path.join(LIB_DIR, names[0])


def build_models(models_dir):
    path = os.path.join(models_dir, "asap7_cells.v")
    if os.path.exists(path):
        return path
    os.makedirs(models_dir, exist_ok=True)
    script = []
    for flavor in FLAVORS:
        for group in LIB_GROUPS:
            script.append(f"read_liberty -ignore_miss_func {find_lib(group, flavor)}")
    script.append(f"write_verilog -noattr {path}.tmp")
    run(["yosys", "-q", "-p", "; ".join(script)], os.path.join(models_dir, "yosys.log"))
    with open(f"{path}.tmp", "a") as handle:
        for flavor in FLAVORS:
            for size in ICG_SIZES:
                handle.write(ICG_MODEL.format(size=size, flavor=flavor))
    os.replace(f"{path}.tmp", path)
    return path


def write_netlist(odb, work, name):
    netlist = os.path.join(work, f"{name}.v")
    script = os.path.join(work, f"write_{name}.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\n")
        handle.write(f"write_verilog -remove_cells {{{PHYSICAL_CELLS}}} {netlist}\n")
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", script], os.path.join(work, f"write_{name}.log"))
    return netlist


def netlist_module(netlist):
    modules = []
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
            if match:
                modules.append(match.group(1))
    if len(modules) != 1:
        fail(f"{netlist} should hold one module, found {modules}")
    return modules[0]


def read_chains(report):
    with open(report) as handle:
        lines = [line.split() for line in handle if line.strip()]
    return [dict(zip(lines[0], line)) for line in lines[1:]]


def chain_plusargs(rows):
    plusargs = []
    for row in rows:
        plusargs.append(f"+length{row['chain']}={row['length']}")
        plusargs.append(f"+parity{row['chain']}={row['parity']}")
    return plusargs


def netlist_ports(netlist):
    ports = []
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^\s;]+)\s*;", line)
            if match:
                ports.append((match.group(1), match.group(3)))
    return ports


def verilog_path(name):
    return "\\" + name.replace("\\", "") + " "


def read_order(path):
    if not os.path.exists(path):
        fail(f"{path} not found")
    order = {}
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    for chain, position, instance in lines[1:]:
        order.setdefault(int(chain), []).append((int(position), instance))
    return {chain: [name for _, name in sorted(items)] for chain, items in order.items()}


# The DUT gets every functional input tied off, resets released, so that a
# capture takes defined values wherever the logic allows.
def write_instance(module, ports, clock, work):
    bench = {clock, "test_mode", "scan_en", "scan_in", "scan_out"}
    missing = bench - {name for _, name in ports}
    if missing:
        fail(f"{module} lacks the ports {sorted(missing)}")
    connections = []
    for direction, name in ports:
        if name in bench:
            connections.append(f"    .{name} ({name})")
        elif direction == "input":
            tie = "'1" if re.fullmatch(r"rst.*_n", name) else "'0"
            connections.append(f"    .{name} ({tie})")
    with open(os.path.join(work, "dut.vh"), "w") as handle:
        handle.write(f"  {module} dut (\n" + ",\n".join(connections) + "\n  );\n")


# Each flop of a chain gets a probe: its QN before the capture, its inverted
# D at each of its own capture edges, and a count of edges that still shifted.
def write_capture_probes(chains, segments, work):
    lines = ["  initial begin", f"    segments = {len(segments[0])};"]
    for chain, ends in sorted(segments.items()):
        for index, end in enumerate(ends):
            lines.append(f"    segment_end[{chain}][{index}] = {end};")
    lines.append("  end")
    snapshot = []
    for chain, flops in sorted(chains.items()):
        for position, path in enumerate(flops):
            flop = f"dut.{path}"
            snapshot.append(f"    expected_qn[{chain}][{position}] = {flop}.QN;")
            lines.append(
                f"  always @(posedge {flop}.CLK) if (capturing) begin if ({flop}.SE === 1'b0) begin "
                f"expected_qn[{chain}][{position}] = ~{flop}.D; captures[{chain}][{position}]++; end "
                f"else shifted[{chain}][{position}]++; end"
            )
    with open(os.path.join(work, "capture.vh"), "w") as handle:
        handle.write("\n".join(lines) + "\n\n  task automatic snapshot;\n" + "\n".join(snapshot) + "\n  endtask\n")


def chain_paths(order, slice_order, slices):
    chains = {}
    segments = {}
    for chain in range(8):
        paths = [verilog_path(name) for name in order.get(chain, [])]
        segments[chain] = [len(paths)]
        for slice_name in slices:
            paths += [f"{slice_name}.{verilog_path(name)}" for name in slice_order.get(chain, [])]
            segments[chain].append(len(paths))
        chains[chain] = paths
    return chains, segments


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist")
    parser.add_argument("--level", required=True, choices=sorted(BENCHES))
    parser.add_argument("--chains", required=True, help="scan_chains.txt written by scan_stitch.tcl")
    parser.add_argument("--work", required=True, help="folder for the netlist, logs and simulation")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="stitched database")
    source.add_argument("--netlist", help="stitched Verilog netlist")
    parser.add_argument("--slice-odb", help="stitched slice database, for the top with its slices")
    parser.add_argument("--slice-netlist", help="stitched slice netlist, for the top with its slices")
    parser.add_argument("--slice-chains", default=os.path.join(ROOT, "build", "slc_slice", "scan_chains.txt"),
                        help="slice chain report, beside its scan_chain_order.txt")
    parser.add_argument("--models", default=os.path.join(ROOT, "build", "scan", "models"))
    args = parser.parse_args()

    for path in [args.chains, args.odb or args.netlist, args.slice_odb or args.slice_netlist or args.chains]:
        if not os.path.exists(path):
            fail(f"{path} not found")
    os.makedirs(args.work, exist_ok=True)

    models = build_models(args.models)
    netlist = write_netlist(os.path.abspath(args.odb), args.work, "netlist") if args.odb else args.netlist
    dut = netlist_module(netlist)
    netlists = [netlist]
    if args.level == "slc_top":
        if args.slice_odb:
            netlists.append(write_netlist(os.path.abspath(args.slice_odb), args.work, "slice"))
        elif args.slice_netlist:
            netlists.append(args.slice_netlist)
        else:
            fail("the top needs the slice netlist (--slice-odb or --slice-netlist)")
    rows = read_chains(args.chains)
    if sorted(int(row["chain"]) for row in rows) != list(range(8)):
        fail(f"{args.chains} does not list chains 0 to 7")
    order = read_order(os.path.join(os.path.dirname(args.chains), "scan_chain_order.txt"))
    if args.level == "slc_top":
        slice_order = read_order(os.path.join(os.path.dirname(args.slice_chains), "scan_chain_order.txt"))
        slices = [f"u_slice{k}" for k in range(4)]
        write_instance(dut, netlist_ports(netlist), "clk_test", args.work)
    else:
        slice_order, slices = {}, []
        write_instance(dut, netlist_ports(netlist), "clk", args.work)
    chains, segments = chain_paths(order, slice_order, slices)
    for row in rows:
        if len(chains[int(row["chain"])]) != int(row["length"]):
            fail(f"chain {row['chain']} has {len(chains[int(row['chain'])])} flops in the order files and {row['length']} in {args.chains}")
    write_capture_probes(chains, segments, args.work)
    # The top bench keeps step with the first slot through the lockup latch
    # into slice 0, which sits on the ungated slot clock.
    with open(os.path.join(args.work, "probes.vh"), "w") as handle:
        handle.write("`define SHIFT_CLOCK dut.scan_lockup_0_0.CLK\n")
    memories = sorted(
        os.path.join(ROOT, "tests", "models", name)
        for name in os.listdir(os.path.join(ROOT, "tests", "models"))
        if name.endswith(".v")
    )
    bench = os.path.join(ROOT, "tests", "scan", BENCHES[args.level])
    simulation = os.path.join(args.work, "shift.vvp")
    run(
        ["iverilog", "-g2012", f"-DDUT={dut}", "-I", args.work, "-o", simulation, bench, models, *netlists, *memories],
        os.path.join(args.work, "iverilog.log"),
    )

    log_path = os.path.join(args.work, "shift.log")
    with open(log_path, "w") as log:
        result = subprocess.run(
            ["vvp", "-n", simulation, *chain_plusargs(rows)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True
        )
        log.write(result.stdout)
    print(result.stdout, end="")
    summary = re.search(r"^scan: (\d+) passed, (\d+) failed$", result.stdout, re.M)
    if result.returncode != 0 or not summary:
        fail(f"the simulation did not finish, see {log_path}")
    if int(summary.group(2)) > 0 or int(summary.group(1)) == 0:
        sys.exit(1)


if __name__ == "__main__":
    main()
