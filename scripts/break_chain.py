#!/usr/bin/env python3
# ===========================================================================
# break_chain.py  Netlist copy with one scan link moved
# ===========================================================================

import argparse
import re
import sys

from scan_chains import read_chains


def instance_pin(netlist, instance, pin):
    # chain files give the database's names, with escaped brackets
    name = instance.replace("\\[", "[").replace("\\]", "]")
    header = re.compile(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s+\(", re.MULTILINE)
    found = header.search(netlist)
    if not found:
        sys.exit(f"instance {instance} not found in the netlist")
    end = netlist.index(");", found.end())
    connection = re.compile(r"\." + pin + r"\(([^()]*)\)").search(netlist, found.end(), end)
    if not connection:
        sys.exit(f"instance {instance} has no {pin} connection")
    return connection


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    members = chains[arguments.chain]
    position = len(members) // 2
    with open(arguments.netlist) as source:
        netlist = source.read()

    # The flop takes its scan data from two flops back, so the chain is one
    # flop shorter than its description.
    earlier = instance_pin(netlist, members[position - 1][0], "SCD")
    target = instance_pin(netlist, members[position][0], "SCD")
    netlist = netlist[:target.start(1)] + earlier.group(1) + netlist[target.end(1):]
    with open(arguments.out, "w") as out:
        out.write(netlist)
    print(f"chain {arguments.chain} position {position}: {members[position][0]} SCD moved from "
          f"{target.group(1).strip()} to {earlier.group(1).strip()}")


if __name__ == "__main__":
    main()
