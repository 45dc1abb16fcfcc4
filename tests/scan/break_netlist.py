#!/usr/bin/env python3

import argparse
import re
import sys


def fail(message):
    print(f"break_netlist: {message}")
    sys.exit(2)


def verilog_name(name):
    return "\\" + name.replace("\\", "") + " " if re.search(r"[^\w]", name) else name


def instance_span(text, name):
    match = re.search(rf"^\s*\w+\s+{re.escape(verilog_name(name))}\s*\(", text, re.M)
    if not match:
        fail(f"no instance {name}")
    end = text.index(");", match.end())
    return match.start(), end + 2


def pin_net(block, pin):
    match = re.search(rf"\.{pin}\((.*?)\)(?=\s*[,)])", block, re.S)
    if not match:
        fail(f"no pin {pin} in {block.split('(')[0].strip()}")
    return match.group(1).strip()


def order_name(order_file, chain, position):
    with open(order_file) as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == [str(chain), str(position)]:
                return fields[2]
    fail(f"{order_file} has no flop at chain {chain} position {position}")


# The flop takes its SI from the SI of the flop before it, so that one flop
# drops out of the chain and the chain comes out one shorter.
def skip_predecessor(text, name):
    start, end = instance_span(text, name)
    block = text[start:end]
    net = pin_net(block, "SI")
    driver = re.search(rf"\.QN\({re.escape(net)}\s*\)", text)
    if not driver:
        fail(f"no flop drives {net}")
    driver_start = text.rindex(";", 0, driver.start()) + 1
    driver_end = text.index(");", driver.end()) + 2
    before = pin_net(text[driver_start:driver_end], "SI")
    patched = re.sub(r"\.SI\(.*?\)(?=\s*[,)])", lambda match: f".SI({before} )", block, count=1, flags=re.S)
    print(f"break_netlist: {name} takes SI from {before} in place of {net}")
    return text[:start] + patched + text[end:]


# The lockup latch becomes a buffer, so its crossing has no latch.
def remove_lockup(text, name):
    start, end = instance_span(text, name)
    block = text[start:end]
    if not re.match(r"\s*DLLx1_ASAP7_75t_\w+\s", block):
        fail(f"{name} is not a DLLx1")
    data = pin_net(block, "D")
    output = pin_net(block, "Q")
    print(f"break_netlist: {name} replaced by a buffer from {data} to {output}")
    return text[:start] + f" BUFx2_ASAP7_75t_R {name} (.A({data} ),\n    .Y({output} ));" + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Bad netlists for the flush test's self-test")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--skip", nargs=2, type=int, metavar=("CHAIN", "POSITION"),
                        help="reconnect the SI of this flop past the flop before it")
    parser.add_argument("--order", help="scan_chain_order.txt of the netlist's level, for --skip")
    parser.add_argument("--remove-lockup", help="name of a lockup latch to replace by a buffer")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if args.skip:
        if not args.order:
            fail("--skip needs --order")
        text = skip_predecessor(text, order_name(args.order, *args.skip))
    if args.remove_lockup:
        text = remove_lockup(text, args.remove_lockup)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
