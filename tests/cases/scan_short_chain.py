#!/usr/bin/env python3
"""Bad input for the scan check: a chain list with the last flop of one chain left out."""

import sys

if len(sys.argv) != 3:
    sys.exit("usage: scan_short_chain.py CHAINS CHAIN > OUTPUT")
path, chain = sys.argv[1], sys.argv[2]
with open(path) as handle:
    lines = handle.readlines()
last = max((index for index, line in enumerate(lines) if line.split()[:1] == [chain]), default=None)
if last is None:
    sys.exit(f"scan_short_chain.py: no chain {chain} in {path}")
del lines[last]
sys.stdout.writelines(lines)
