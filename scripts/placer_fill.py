#!/usr/bin/env python3
# usage: placer_fill.py NEXTPNR_LOG
# nextpnr's static placer fills every cell group with spacers up to 70 % of its
# bel area. A design whose logic cells already take more gets no spacers, and
# its solver was seen to stall at about 23 % overlap without legalising.
import re
import sys

SPACER_TARGET = 0.70

path = sys.argv[1]
try:
    text = open(path).read()
except OSError as error:
    sys.exit(f"FAIL: placer fill: {error}")
match = re.search(r"TRELLIS_COMB:\s+(\d+)/\s*(\d+)", text)
if not match:
    sys.exit(f"FAIL: placer fill: no TRELLIS_COMB utilisation line in {path}")
used, total = int(match.group(1)), int(match.group(2))
limit = int(SPACER_TARGET * total)
print(f"placer fill: {used} of {total} logic cells ({used / total:.2%}), "
      f"static placer spacer target {limit} ({SPACER_TARGET:.0%}), margin {limit - used}")
if used >= limit:
    sys.exit(f"FAIL: placer fill: {used} logic cells reach the static placer's spacer target of {limit}")
