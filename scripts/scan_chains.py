#!/usr/bin/env python3
import argparse
import re
import sys

CLOCKS = {"clk_smp": 0, "clk_mem": 1, "clk_ring": 2}


def main():
    parser = argparse.ArgumentParser(
        description="Turns the flow's scan chain report into plusargs for the shift bench.")
    parser.add_argument("--report", required=True, help="scan_chains.txt of the placement step")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the layout")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("-o", "--output", required=True, help="plusargs file for the simulator")
    args = parser.parse_args()

    # REPORT
    chains = {}
    for line in open(args.report).read().splitlines()[1:]:
        fields = line.split()
        if not fields:
            continue
        chain, clock, length = int(fields[0]), fields[1], int(fields[2])
        if clock not in CLOCKS:
            sys.exit("chain %d: unknown clock %s" % (chain, clock))
        chains[chain] = (clock, length)
    if sorted(chains) != list(range(args.chains)):
        sys.exit("the report lists chains %s, not 0 to %d" % (sorted(chains), args.chains - 1))

    # NETLIST
    # Every register with a scan input must sit on some chain.
    registers = len(re.findall(r"\.SCD\(", open(args.netlist).read()))
    total = sum(length for _, length in chains.values())
    if registers != total:
        sys.exit("the netlist has %d scan registers, the chains %d" % (registers, total))

    with open(args.output, "w") as out:
        for chain, (clock, length) in sorted(chains.items()):
            out.write("+length%d=%d +clock%d=%d\n" % (chain, length, chain, CLOCKS[clock]))
    lengths = [length for _, length in chains.values()]
    print("%d chains, %d scan registers, lengths %d to %d" % (len(chains), total, min(lengths), max(lengths)))


if __name__ == "__main__":
    main()
