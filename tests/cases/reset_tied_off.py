#!/usr/bin/env python3
"""Copy of a netlist whose first load of a reset port is tied off inactive."""
import re
import sys

source, target, port = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

# First cell pin on the port's net
match = re.search(r"^\s*(\w+)\s+(\S+)\s*\([^;]*?\.(\w+)\(" + re.escape(port) + r"\)", text, re.M | re.S)
if not match:
    sys.exit(f"reset_tied_off: no cell pin on {port} in {source}")
start = match.end(3) + 1
text = text[:start] + "1'b1" + text[start + len(port):]
open(target, "w").write(text)
print(f"reset_tied_off: {match.group(3)} of {match.group(2)} ({match.group(1)}) tied to 1 instead of {port}")
