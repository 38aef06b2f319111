# ----------------------------------------------------------------------------
# outline.py : tile die and core from the synthesized area
# ----------------------------------------------------------------------------

# Run as: python3 outline.py STAT LEF UTILIZATION DIE_WIDTH
# Prints the die and the core as eight figures in um, or nothing while the
# synthesis report does not exist yet.

import os
import re
import sys

stat, lef, utilization, die_width = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
if not os.path.exists(stat):
    sys.exit(0)

# Site, row and track grid
SITE        = 0.48
ROW         = 3.78
MARGIN_X    = 6 * SITE
MARGIN_Y    = ROW

sizes = {}
with open(lef) as source:
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", source.read(), re.M | re.S):
        sizes[name] = float(width) * float(height)

# The floorplan removes the buffers that ABC left and turns every flop into
# its scan twin, so the area is counted as the floorplan sees it.
area = 0.0
with open(stat) as source:
    for count, name in re.findall(r"^\s+(\d+)\s+\S+\s+(sg13g2_\w+)$", source.read(), re.M):
        if name.startswith("sg13g2_buf_"):
            continue
        scan = re.sub(r"^sg13g2_df", "sg13g2_sdf", name)
        area += int(count) * sizes[scan if scan in sizes else name]

core_width  = die_width - 2 * MARGIN_X
rows        = round(area / (utilization / 100.0) / core_width / ROW)
core_height = rows * ROW
die_height  = core_height + 2 * MARGIN_Y

print("%.2f %.2f %.2f %.2f" % (0, 0, die_width, die_height))
print("%.2f %.2f %.2f %.2f" % (MARGIN_X, MARGIN_Y, MARGIN_X + core_width, MARGIN_Y + core_height))
