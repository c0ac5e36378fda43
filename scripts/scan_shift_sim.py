#!/usr/bin/env python3
"""Inputs of the scan shift simulation: cell models and the chain map of the stitched netlist."""

import argparse
import glob
import os
import re
import sys

FLAVORS = ("L", "SL")
REGISTER_PREFIXES = ("DFF", "SDF", "DHL", "DLL")
LATCH_PREFIXES = ("DHL", "DLL")
MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x256")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\(")


def fail(message):
    print(f"scan shift: {message}", file=sys.stderr)
    sys.exit(1)


# Cell models
# The kit models its RVT cells only, so each module is written again under
# the L and SL names, which have the same function. Flop and latch outputs
# get 10 ps of delay. The clock buffers and gates have none, and a flop's
# new output could otherwise reach the next flop before a clock edge that
# passes more gates.
def write_cells(kit_dir, output):
    sources = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        fail(f"no cell models in {kit_dir}")
    sources.append(os.path.join(kit_dir, "empty.v"))
    texts = []
    for path in sources:
        with open(path) as handle:
            texts.append(handle.read())
    text = "\n".join(texts)

    delayed = 0

    def delay_output(match):
        nonlocal delayed
        body = match.group(0)
        if match.group(1).startswith(REGISTER_PREFIXES):
            body, count = re.subn(r"^(\s*)buf \((QN?), ", r"\1buf #(0.01) (\2, ", body, flags=re.M)
            if count != 1:
                fail(f"{match.group(1)}: expected one output buffer, found {count}")
            delayed += 1
        return body

    text = re.sub(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", delay_output, text, flags=re.M | re.S)
    if delayed == 0:
        fail("no register models found")

    modules = re.findall(r"^module \w+_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S)
    with open(output, "w") as handle:
        handle.write(text)
        handle.write("\n`timescale 1ns/10ps\n")
        for flavor in FLAVORS:
            for module in modules:
                handle.write("\n" + re.sub(r"^module (\w+)_ASAP7_75t_R\b", rf"module \1_ASAP7_75t_{flavor}", module, flags=re.M) + "\n")
    print(f"scan shift: {len(modules)} cell models in {len(FLAVORS) + 1} flavors, {delayed} registers delayed")


# Chain list
def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit() or words[3] not in ("0", "1"):
                fail(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            chain, order = int(words[0]), int(words[1])
            chains.setdefault(chain, []).append((order, words[2], int(words[3])))
    if not chains:
        fail(f"{path}: no chain elements")
    for chain, elements in chains.items():
        orders = sorted(order for order, _, _ in elements)
        if orders != list(range(len(orders))):
            fail(f"{path}: chain {chain} orders are not 0 to {len(orders) - 1}")
        elements.sort()
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains are not numbered from 0")
    return [[(name, inverted) for _, name, inverted in chains[chain]] for chain in sorted(chains)]


def read_instances(path):
    masters = {}
    scan_ports = 0
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                masters[match.group(2).strip().lstrip("\\")] = match.group(1)
            port = re.match(r"^\s*input \[(\d+):0\] scan_in;", line)
            if port:
                scan_ports = int(port.group(1)) + 1
    if not masters:
        fail(f"{path}: no instances")
    return masters, scan_ports


def reference(name, pin):
    return f"dut.\\{name} .{pin}"


def write_map(netlist, chain_list, output):
    chains = read_chains(chain_list)
    masters, scan_ports = read_instances(netlist)
    if scan_ports != len(chains):
        fail(f"the netlist has {scan_ports} scan inputs, the chain list {len(chains)} chains")

    lengths = []
    last_inverted = []
    elements = []
    for chain, members in enumerate(chains):
        flops = 0
        for name, inverted in members:
            master = masters.get(name)
            if master is None:
                fail(f"chain {chain}: {name} is not in the netlist")
            if not master.startswith(REGISTER_PREFIXES):
                fail(f"chain {chain}: {name} is a {master}, not a register")
            if master.startswith(LATCH_PREFIXES):
                if flops == 0:
                    fail(f"chain {chain}: the latch {name} leads its chain")
                elements.append((chain, flops - 1, inverted, name, "Q"))
            else:
                pin = "QN" if "QN" in master or master.startswith("SDF") else "Q"
                elements.append((chain, flops, inverted, name, pin))
                flops += 1
        lengths.append(flops)
        last_inverted.append(members[-1][1])

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    with open(output, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int ELEMENTS = {len(elements)};\n")
        handle.write(f"localparam int LONGEST = {max(lengths)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = {array(lengths)};\n")
        handle.write(f"localparam bit OUT_INVERTED [CHAINS] = {array(last_inverted)};\n")
        handle.write(f"localparam int ELEMENT_CHAIN [ELEMENTS] = {array(e[0] for e in elements)};\n")
        handle.write(f"localparam int ELEMENT_DEPTH [ELEMENTS] = {array(e[1] for e in elements)};\n")
        handle.write(f"localparam bit ELEMENT_INVERTED [ELEMENTS] = {array(e[2] for e in elements)};\n")
        handle.write("localparam string ELEMENT_NAME [ELEMENTS] = '{\n")
        handle.write(",\n".join(f'  "{e[3]}"' for e in elements) + "};\n\n")
        handle.write("wire element_out [ELEMENTS];\n")
        for index, element in enumerate(elements):
            handle.write(f"assign element_out[{index}] = {reference(element[3], element[4])};\n")

        macros = sorted(name for name, master in masters.items() if master in MACROS)
        if not macros:
            fail(f"{netlist}: no macros")
        handle.write(f"\nlocalparam int MACROS = {len(macros)};\n")
        handle.write("localparam string MACRO_NAME [MACROS] = '{\n")
        handle.write(",\n".join(f'  "{name}"' for name in macros) + "};\n")
        handle.write("wire [MACROS-1:0] macro_ce = {" + ", ".join(reference(name, "ce_in") for name in reversed(macros)) + "};\n")
        handle.write("wire [MACROS-1:0] macro_we = {" + ", ".join(reference(name, "we_in") for name in reversed(macros)) + "};\n")

    print(f"scan shift: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{len(elements) - sum(lengths)} lockup latches, {len(macros)} macros")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells", help="cell models in every threshold flavor")
    cells.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    cells.add_argument("--out", required=True)
    chain_map = commands.add_parser("map", help="chain map for the testbench")
    chain_map.add_argument("--netlist", required=True)
    chain_map.add_argument("--chains", required=True)
    chain_map.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "cells":
        write_cells(args.kit, args.out)
    else:
        write_map(args.netlist, args.chains, args.out)


if __name__ == "__main__":
    main()
