#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# close_reserved_track.py
# Abstract copy with one reserved M7 track closed
# ------------------------------------------------------------------------------

import sys

# Reserved track 516 lies at x = 0.016 + 0.192 * 516 um and is one of the
# twelve that the trial crosses by default.
TRACK_X = 0.016 + 0.192 * 516
HALF_WIDTH = 0.016

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines(keepends=True)

in_obstruction = False
for index, line in enumerate(lines):
    words = line.split()
    if words == ["OBS"]:
        in_obstruction = True
    elif in_obstruction and words[:2] == ["LAYER", "M7"]:
        rect = "     RECT  %.3f 60.000 %.3f 80.000 ;\n" % (TRACK_X - HALF_WIDTH, TRACK_X + HALF_WIDTH)
        lines.insert(index + 1, rect)
        break
else:
    sys.exit("close_reserved_track.py: no M7 obstruction in %s" % source)

with open(target, "w") as output:
    output.writelines(lines)
print("close_reserved_track.py: M7 closed at x %.3f um, y 60 to 80 um, in %s" % (TRACK_X, target))
