#!/usr/bin/env python3
"""Write the run-time abstract of fakeregfile_128x64 with its M4 obstruction from the pin edge.

The kit's abstract starts the M4 obstruction 0.1 um inside the pin edge, while its supply bars start 0.048 um in, so
the router takes the gap for free track and runs pin wires into the bars. The kit's SRAM abstracts obstruct M4 from
x = 0, and this copy does the same. Pins, supply bars, size and the other layers are left as they are.
"""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

obstruction = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
if not obstruction:
    sys.exit(f"{source}: no OBS section")

old = "    LAYER M4 ;\n    RECT 0.1 0 8.260 33.600 ;"
new = "    LAYER M4 ;\n    RECT 0 0 8.260 33.600 ;"
if obstruction.group(1).count(old) != 1:
    sys.exit(f"{source}: the M4 obstruction is not the one this copy was written for")

body = obstruction.group(0).replace(old, new)
with open(target, "w") as out:
    out.write(text[:obstruction.start()] + body + text[obstruction.end():])
