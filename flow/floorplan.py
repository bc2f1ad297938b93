# block ram floorplan, run by nextpnr-ecp5 --pre-place

SPLIT_COLUMN = 67
SHARED_ROWS = (46, 70)
ROW_SITES = {"left": 28, "right": 24}

# channel: quadrant side, outer row, inner row
CHANNELS = {
    "channel0": ("left", 22, 46),
    "channel1": ("left", 82, 70),
    "channel2": ("right", 22, 46),
    "channel3": ("right", 82, 70),
}

SHARED = ["host.rx_fifo.storage.0.0", "host.tx_fifo.storage.0.0"]


class FloorplanError(Exception):
    pass


def channel_rams(channel):
    names = [f"{channel}.stream_fifo.storage.0.{i}" for i in range(2)]
    names += [f"{channel}.bank.column_ram[{i}].storage.0.0" for i in range(32)]
    names.append(f"{channel}.bank.scale_storage.0.0")
    names += [f"{channel}.accumulator.{half}_result.0.0" for half in ("lower", "upper")]
    return names


def side_of(x):
    return "left" if x <= SPLIT_COLUMN else "right"


def row_sites(sites, row, side):
    columns = [x for x, y in sites if y == row and side_of(x) == side]
    # pins are on the outer edge, so take sites from that edge inward
    return sorted(columns, reverse=(side == "right"))


def plan(sites, rams):
    """Map block RAM cells to sites. sites holds (x, y) pairs, rams the DP16KD cell names."""
    wanted = {channel: channel_rams(channel) for channel in CHANNELS}
    wanted["shared"] = list(SHARED)
    planned = {name for names in wanted.values() for name in names}

    missing = sorted(planned - set(rams))
    if missing:
        raise FloorplanError(f"{len(missing)} block RAM cells not found, first {missing[0]}")
    stray = sorted(set(rams) - planned)
    if stray:
        raise FloorplanError(f"{len(stray)} block RAM cells outside the floorplan, first {stray[0]}")

    for row in sorted({row for _, outer, inner in CHANNELS.values() for row in (outer, inner)}):
        for side, count in ROW_SITES.items():
            found = len(row_sites(sites, row, side))
            if found != count:
                raise FloorplanError(f"row {row} {side} has {found} block RAM sites, the plan needs {count}")

    placement = {}
    owner = {}

    def assign(cell, site, group):
        if site not in sites:
            raise FloorplanError(f"site X{site[0]}/Y{site[1]} for {cell} is not a block RAM site")
        if site in owner:
            raise FloorplanError(f"site X{site[0]}/Y{site[1]} used by {owner[site]} and {cell}")
        owner[site] = cell
        placement[cell] = (site, group)

    for channel, (side, outer, inner) in CHANNELS.items():
        order = [(x, outer) for x in row_sites(sites, outer, side)]
        order += [(x, inner) for x in row_sites(sites, inner, side)]
        cells = wanted[channel]
        if len(order) < len(cells):
            raise FloorplanError(f"{channel} needs {len(cells)} sites, its quadrant rows have {len(order)}")
        for cell, site in zip(cells, order):
            assign(cell, site, channel)

    # shared rams fill the free sites nearest the quadrant split, row 46 first
    middle = sorted((row, abs(x - SPLIT_COLUMN - 0.5), x) for x, row in sites
                    if row in SHARED_ROWS and (x, row) not in owner)
    if len(middle) < len(wanted["shared"]):
        raise FloorplanError(f"{len(wanted['shared'])} shared block RAM cells, {len(middle)} free sites")
    for cell, (row, _, x) in zip(wanted["shared"], middle):
        assign(cell, (x, row), "shared")

    return placement


def capacity(sites, placement):
    """Rows of (row, side, sites, {group: cells})."""
    table = []
    for row in sorted({y for _, y in sites}):
        for side in ("left", "right"):
            count = len(row_sites(sites, row, side))
            groups = {}
            for (x, y), group in placement.values():
                if y == row and side_of(x) == side:
                    groups[group] = groups.get(group, 0) + 1
            table.append((row, side, count, groups))
    return table


def print_capacity(table):
    print("floorplan: row  side   sites  used  free  cells")
    for row, side, count, groups in table:
        used = sum(groups.values())
        cells = ", ".join(f"{group} {number}" for group, number in sorted(groups.items()))
        print(f"floorplan: {row:3d}  {side:5s}  {count:5d}  {used:4d}  {count - used:4d}  {cells}")


if "ctx" in globals():
    bels = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD":
            location = ctx.getBelLocation(bel)
            bels[(location.x, location.y)] = bel

    # the cell map of nextpnr iterates only in a plain loop
    rams = []
    for item in ctx.cells:
        if item.second.type == "DP16KD":
            rams.append(item.first)

    placement = plan(set(bels), rams)
    print_capacity(capacity(set(bels), placement))
    for name, (site, _) in sorted(placement.items()):
        bel = bels[site]
        if not ctx.checkBelAvail(bel):
            raise FloorplanError(f"site X{site[0]}/Y{site[1]} is already bound")
        ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)
    print(f"floorplan: {len(placement)} block RAM cells bound")
