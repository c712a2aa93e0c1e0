#!/usr/bin/env python3
"""Bad input for the scan order check: the first two flops of chain 1 change places."""
import sys

lines = open(sys.argv[1]).read().splitlines()
chain = [index for index, line in enumerate(lines) if line.startswith("1 ")]
if len(chain) < 2:
    sys.exit(f"{sys.argv[1]}: chain 1 has fewer than two entries")
first, second = chain[0], chain[1]
lines[first], lines[second] = lines[second], lines[first]
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
