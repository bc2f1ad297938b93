# block ram floorplan plus a region for each channel's clock quadrant,
# run by nextpnr-ecp5 --pre-place from the repository root

exec(open("flow/floorplan.py").read())

# pins and global buffers are fixed elsewhere, so only logic cells take a region
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

REGIONS = {
    "channel0": (0, 0, SPLIT_COLUMN, SPLIT_ROW),
    "channel1": (0, SPLIT_ROW + 1, SPLIT_COLUMN, 95),
    "channel2": (SPLIT_COLUMN + 1, 0, 126, SPLIT_ROW),
    "channel3": (SPLIT_COLUMN + 1, SPLIT_ROW + 1, 126, 95),
}

logic_rules = {name: unit_rules[name] for name, kind in logic if kind in LOGIC_TYPES}

# cluster links: a paired flip-flop keeps DI, a carry chain runs through FCI, a distributed RAM
# takes its write data from its TRELLIS_RAMW
links = []
for item in ctx.cells:
    cell = item.second
    if cell.type not in LOGIC_TYPES:
        continue
    for port in cell.ports:
        net = port.second.net
        if net is None or net.driver.cell is None:
            continue
        channel = near_channel(net.name) if port.first == "Q" else None
        if channel is not None and logic_rules[cell.name][0] == "free":
            logic_rules[cell.name] = ("quadrant", channel)
        source = net.driver.cell
        if (cell.type == "TRELLIS_FF" and port.first == "DI" and source.type == "TRELLIS_COMB") or \
                (cell.type == "TRELLIS_COMB" and port.first == "FCI") or \
                (cell.type == "TRELLIS_COMB" and source.type == "TRELLIS_RAMW"):
            links.append((cell.name, source.name))

regions, split = resolve_regions(logic_rules, links)

for channel, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(channel, x0, y0, x1, y1)

counts = {channel: 0 for channel in REGIONS}
for name, channel in regions.items():
    ctx.constrainCellToRegion(name, channel)
    counts[channel] += 1

for channel, count in counts.items():
    print(f"floorplan: {count} cells of {channel} held in its quadrant")
for cluster in split:
    print(f"floorplan: cluster of {len(cluster)} cells names two channels, left free: {', '.join(cluster)}")
