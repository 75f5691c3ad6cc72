#!/usr/bin/env python3
"""Copy of a netlist with the scan inputs of two scan flops swapped."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Scan flops in netlist order, with the net on each one's SI
flops = [(match.start(2), match.end(2), match.group(1), match.group(2))
         for match in re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\([^;]*?\.SI\(([^()]+)\)", text, re.M | re.S)]
if len(flops) < 4:
    sys.exit(f"scan_links_swapped: {len(flops)} scan flops in {source}")

# Two flops far apart, so that most of a chain lies between them
first = flops[len(flops) // 4]
second = flops[3 * len(flops) // 4]
if first[3] == second[3]:
    sys.exit("scan_links_swapped: both flops share one scan input")

text = (text[:first[0]] + second[3] + text[first[1]:second[0]] + first[3] + text[second[1]:])
open(target, "w").write(text)
print(f"scan_links_swapped: SI of {first[2]} ({first[3]}) and {second[2]} ({second[3]}) swapped")
