#!/usr/bin/env python3
"""Copy of a netlist in which the spare flops that a metal-only change uses carry the names of
the RTL registers that they stand for.

usage: rename_registers.py NETLIST.v REGISTERS.txt OUT.v

REGISTERS.txt holds one line for each flop, the spare's name and the register's name. The
equivalence check takes register names as hints alone, so a wrong pair fails the proof.
"""

import re
import sys


def main():
    source, pairs_path, out = sys.argv[1:4]
    pairs = []
    with open(pairs_path) as file:
        for line in file:
            if line.strip() and not line.startswith("#"):
                spare, register = line.split()
                pairs.append((spare, register))
    if not pairs:
        raise SystemExit(f"rename_registers: no pair in {pairs_path}")
    with open(source) as file:
        text = file.read()
    for spare, register in pairs:
        text, count = re.subn(rf"(?<=\s){re.escape(spare)}(?=\s*\()", lambda match: f"\\{register} ", text)
        if count != 1:
            raise SystemExit(f"rename_registers: {spare} is in {source} {count} times")
    with open(out, "w") as file:
        file.write(text)
    print(f"rename_registers: {len(pairs)} spare flops named as their registers")


if __name__ == "__main__":
    main()
