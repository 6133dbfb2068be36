#!/usr/bin/env python3
"""Bad input for the drop check: a SAIF with every toggle count scaled by a factor."""

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: saif_scaled.py SAIF FACTOR OUTPUT")
source, factor, output = sys.argv[1], float(sys.argv[2]), sys.argv[3]
count = 0


def scale(match):
    global count
    count += 1
    return f"(TC {round(int(match.group(1)) * factor)})"


with open(source) as reader, open(output, "w") as writer:
    for line in reader:
        writer.write(re.sub(r"\(TC (\d+)\)", scale, line))
if count == 0:
    sys.exit(f"saif_scaled.py: no toggle counts in {source}")
print(f"{output}: {count} toggle counts scaled by {factor:g}")
