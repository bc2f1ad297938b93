# block ram floorplan, run by nextpnr-ecp5 --pre-place

import re

SPLIT_COLUMN = 67
SPLIT_ROW = 46
SHARED_ROWS = (46, 70)
ROW_SITES = {"left": 28, "right": 24}

# channel: quadrant side, outer row, inner row
CHANNELS = {
    "channel0": ("left", 22, 46),
    "channel1": ("left", 82, 70),
    "channel2": ("right", 22, 46),
    "channel3": ("right", 82, 70),
}

# Every instance inside a channel needs a rule here. The glue of mxv_channel itself (the abort copies
# and the result port switch) goes with the quadrant units, the controller and phy stay free beside
# their pins.
QUADRANT_UNITS = [
    "stream_fifo", "bank", "accumulator", "unpack", "array", "top1", "engine_reset",
    "stream_command_fifo", "aux_command_fifo", "aux_return_fifo",
    "abort_req_sync", "abort_ack_sync", "peer_reset_sync", "ready_sync", "credit_stall_sync",
]
PIN_UNITS = ["controller", "phy"]
ENGINE_UNITS = ["unpack", "bank", "array", "accumulator", "top1"]
GLUE = ""

# block rams per unit, the counts behind the row budget. channel rams fill the rows in this order.
CHANNEL_RAMS = {"stream_fifo": 2, "bank": 33, "accumulator": 2}
SHARED_RAMS = {"host": 2}

# activation write registers that mxv_top keeps apart per channel, known by their output bits
NEAR_REGISTERS = {"act_near": 48, "act_near_en": 1}

SCOPE = re.compile(r"[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?$")


class FloorplanError(Exception):
    pass


def unit_of(name):
    """(channel or None, scope) of a flattened cell name. Channel glue has the scope GLUE."""
    parts = name.split(".")
    if len(parts) < 2:
        return None, GLUE
    if parts[0] in CHANNELS:
        if len(parts) > 2 and SCOPE.match(parts[1]):
            return parts[0], parts[1]
        return parts[0], GLUE
    if SCOPE.match(parts[0]):
        return None, parts[0]
    return None, GLUE


def unit_label(channel, scope):
    return ".".join(part for part in (channel, scope) if part) or "top level"


def rule_of(name):
    """Placement rule of a logic cell: ("quadrant", channel), ("pins", channel) or ("free", None)."""
    channel, scope = unit_of(name)
    if channel is None:
        return "free", None
    if scope == GLUE or scope in QUADRANT_UNITS:
        return "quadrant", channel
    if scope in PIN_UNITS:
        return "pins", channel
    raise FloorplanError(f"unit {channel}.{scope} has no floorplan rule (cell {name})")


def near_channel(net):
    """Channel of a top-level register that sits beside that channel's bank, from its output net."""
    match = re.fullmatch(r"(act_near|act_near_en)\[([0-9]+)\]", net)
    if not match:
        return None
    return f"channel{int(match.group(2)) // NEAR_REGISTERS[match.group(1)]}"


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"([0-9]+)", name)]


def side_of(x):
    return "left" if x <= SPLIT_COLUMN else "right"


def row_sites(sites, row, side):
    columns = [x for x, y in sites if y == row and side_of(x) == side]
    # pins are on the outer edge, so take sites from that edge inward
    return sorted(columns, reverse=(side == "right"))


def group_rams(rams):
    """Block RAM names by channel and unit, each list in natural order."""
    groups = {channel: {unit: [] for unit in CHANNEL_RAMS} for channel in CHANNELS}
    shared = {unit: [] for unit in SHARED_RAMS}
    for name in rams:
        channel, scope = unit_of(name)
        if channel is not None and scope in CHANNEL_RAMS:
            groups[channel][scope].append(name)
        elif channel is None and scope in SHARED_RAMS:
            shared[scope].append(name)
        else:
            raise FloorplanError(f"block RAM {name} of unit {unit_label(channel, scope)} is outside the floorplan, "
                                 "no rule claims it")

    for channel, units in groups.items():
        for unit, names in units.items():
            names.sort(key=natural_key)
            if len(names) < CHANNEL_RAMS[unit]:
                raise FloorplanError(f"{CHANNEL_RAMS[unit] - len(names)} block RAM cells of {channel}.{unit} "
                                     f"not found, the floorplan has {CHANNEL_RAMS[unit]}")
    for unit, names in shared.items():
        names.sort(key=natural_key)
        if len(names) < SHARED_RAMS[unit]:
            raise FloorplanError(f"{SHARED_RAMS[unit] - len(names)} block RAM cells of {unit} not found, "
                                 f"the floorplan has {SHARED_RAMS[unit]}")
    return groups, shared


def plan(sites, rams):
    """Map block RAM cells to sites. sites holds (x, y) pairs, rams the DP16KD cell names."""
    groups, shared = group_rams(rams)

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
        cells = [name for unit in CHANNEL_RAMS for name in groups[channel][unit]]
        if len(order) < len(cells):
            raise FloorplanError(f"{channel} needs {len(cells)} sites, its quadrant rows have {len(order)}")
        for cell, site in zip(cells, order):
            assign(cell, site, channel)

    # shared rams fill the free sites nearest the quadrant split, row 46 first
    cells = [name for unit in SHARED_RAMS for name in shared[unit]]
    middle = sorted((row, abs(x - SPLIT_COLUMN - 0.5), x) for x, row in sites
                    if row in SHARED_ROWS and (x, row) not in owner)
    if len(middle) < len(cells):
        raise FloorplanError(f"{len(cells)} shared block RAM cells, {len(middle)} free sites")
    for cell, (row, _, x) in zip(cells, middle):
        assign(cell, (x, row), "shared")

    return placement


def check_units(names):
    """Rule of every logic cell. A channel without cells of an engine unit stops the flow."""
    counts = {channel: {unit: 0 for unit in ENGINE_UNITS} for channel in CHANNELS}
    rules = {}
    for name in names:
        rule, channel = rule_of(name)
        rules[name] = (rule, channel)
        if rule == "quadrant":
            scope = unit_of(name)[1]
            if scope in ENGINE_UNITS:
                counts[channel][scope] += 1
    for channel, units in counts.items():
        for unit, count in units.items():
            if count == 0:
                raise FloorplanError(f"no cell of {channel}.{unit} found")
    return rules


def resolve_regions(rules, links):
    """Channel region of each logic cell. Cells that nextpnr places as one cluster (a LUT and its
    paired flip-flop, a carry chain, a distributed RAM) need one region, so a cluster whose cells
    name two channels is left free. Returns ({cell: channel}, [clusters left free])."""
    parent = {name: name for name in rules}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for first, second in links:
        if first in parent and second in parent:
            parent[root(first)] = root(second)

    members = {}
    for name in rules:
        members.setdefault(root(name), []).append(name)

    regions = {}
    split = []
    for cluster in members.values():
        channels = {rules[name][1] for name in cluster if rules[name][0] == "quadrant"}
        if len(channels) > 1:
            split.append(sorted(cluster))
            continue
        for name in cluster:
            if rules[name][0] == "quadrant":
                regions[name] = rules[name][1]
    return regions, split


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
    logic = []
    for item in ctx.cells:
        if item.second.type == "DP16KD":
            rams.append(item.first)
        else:
            logic.append((item.first, item.second.type))

    unit_rules = check_units([name for name, _ in logic])
    placement = plan(set(bels), rams)
    print_capacity(capacity(set(bels), placement))
    for name, (site, _) in sorted(placement.items()):
        bel = bels[site]
        if not ctx.checkBelAvail(bel):
            raise FloorplanError(f"site X{site[0]}/Y{site[1]} is already bound")
        ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)
    print(f"floorplan: {len(placement)} block RAM cells bound")
