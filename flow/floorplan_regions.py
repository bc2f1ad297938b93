# block ram floorplan plus a region for each product array and accumulator,
# run by nextpnr-ecp5 --pre-place from the repository root

exec(open("flow/floorplan.py").read())

MARGIN = 6
UNITS = ("array", "accumulator")

# quadrant of each channel, widened toward the die centre
REGIONS = {
    "channel0": (0, 0, 67 + MARGIN, 46 + MARGIN),
    "channel1": (0, 47 - MARGIN, 67 + MARGIN, 95),
    "channel2": (68 - MARGIN, 0, 126, 46 + MARGIN),
    "channel3": (68 - MARGIN, 47 - MARGIN, 126, 95),
}

for channel, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(channel, x0, y0, x1, y1)

counts = {channel: 0 for channel in REGIONS}
names = []
for item in ctx.cells:
    if item.second.type != "DP16KD":
        names.append(item.first)
for name in names:
    parts = name.split(".")
    if len(parts) > 2 and parts[0] in REGIONS and parts[1] in UNITS:
        ctx.constrainCellToRegion(name, parts[0])
        counts[parts[0]] += 1

for channel, count in counts.items():
    if count == 0:
        raise FloorplanError(f"no array or accumulator cell of {channel} found")
    print(f"floorplan: {count} array and accumulator cells of {channel} in its region")
