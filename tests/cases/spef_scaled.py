#!/usr/bin/env python3
"""Bad input for the flat timing: a SPEF with every capacitance scaled by a factor."""

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: spef_scaled.py SPEF FACTOR OUTPUT")
source, factor, output = sys.argv[1], float(sys.argv[2]), sys.argv[3]
section = None
scaled = 0
with open(source) as reader, open(output, "w") as writer:
    for line in reader:
        if line.startswith("*D_NET"):
            parts = line.split()
            line = f"{parts[0]} {parts[1]} {float(parts[2]) * factor:g}\n"
        elif line.startswith("*"):
            section = line.split()[0]
        elif section == "*CAP" and re.match(r"\d+\s", line):
            parts = line.split()
            parts[-1] = f"{float(parts[-1]) * factor:g}"
            line = " ".join(parts) + "\n"
            scaled += 1
        writer.write(line)
if scaled == 0:
    sys.exit(f"spef_scaled.py: no capacitance in {source}")
print(f"{output}: {scaled} capacitances scaled by {factor:g}")
