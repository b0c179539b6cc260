# Placement regions, a pre-place script for nextpnr-ecp5

import os
import re
import sys

# Share the table reader with the other region scripts
sys.path.insert(0, os.environ.get("RP_FLOW_DIR", "flow"))
from region_table import covers, describe, holds, prefixes_of, read_table  # noqa: E402


def param(cell, key):
    for name, value in cell.params:
        if name == key:
            return str(value)
    return ""


def chain_neighbours(cell):
    found = []
    for port in ("FCI", "FCO"):
        if port not in cell.ports or cell.ports[port].net is None:
            continue
        net = cell.ports[port].net
        if net.driver.cell is not None:
            found.append(net.driver.cell.name)
        for user in net.users:
            found.append(user.cell.name)
    return found


# Read every table named in RP_REGIONS, the shell's first
tables = os.environ.get("RP_REGIONS", "flow/regions.txt").split()
rows = []
for table in tables:
    rows += read_table(table)
    print(f"regions: {table}")
prefixes = prefixes_of(rows)
print(f"regions: {len(prefixes)} regions from {len(rows)} rectangles")

# Copy the cell names first; the binding's iterators work only in a plain for loop
names = []
for name, cell in ctx.cells:
    names.append(name)

# Assign each unplaced cell to the region of its prefix
owner = {}
for prefix in prefixes:
    count = 0
    for name in names:
        if name.startswith(prefix + ".") and "BEL" not in ctx.cells[name].attrs:
            owner[name] = prefix
            count += 1
    if count == 0:
        # the I/O ring check has only some of the shell instances
        if os.environ.get("RP_REGIONS_PARTIAL") == "1":
            print(f"regions: {prefix} has no cells in this design, skipped")
            continue
        raise RuntimeError(f"regions: no unplaced cell under {prefix}")

# Give the packer's unnamed carry cells the region of the chain they sit in,
# because a chain is placed as one cluster and would otherwise escape
added = 0
pending = [name for name in names if name.startswith("$nextpnr_CCU2C") and name not in owner]
changed = True
while changed and pending:
    changed = False
    left = []
    for name in pending:
        regions = {owner[other] for other in chain_neighbours(ctx.cells[name]) if other in owner}
        if len(regions) == 1:
            owner[name] = regions.pop()
            added += 1
            changed = True
        else:
            left.append(name)
    pending = left
print(f"regions: {added} carry cells join their chain's region, {len(pending)} stay free")

# Build each region from the sites of its rectangles and count them
KINDS = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD")
region_name = {prefix: "region_" + re.sub(r"[^A-Za-z0-9]", "_", prefix) for prefix in prefixes}
for prefix in prefixes:
    plain = [row for row in rows if row[0] == prefix and row[5] != "ebr"]
    if not plain:
        raise RuntimeError(f"regions: {prefix} has no rectangle of every site kind")
    ctx.createRectangularRegion(region_name[prefix], *plain[0][1:5])
sites = {prefix: dict.fromkeys(KINDS, 0) for prefix in prefixes}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    loc = ctx.getBelLocation(bel)
    for prefix in prefixes:
        if any(row[0] == prefix and covers(row, loc.x, loc.y, kind) for row in rows):
            ctx.addBelToRegion(region_name[prefix], bel)
            if kind in KINDS:
                sites[prefix][kind] += 1

# Leave free the cells of a kind that no row of their region takes
free = {prefix: 0 for prefix in prefixes}
for name in list(owner):
    prefix = owner[name]
    if not holds([row for row in rows if row[0] == prefix], ctx.cells[name].type):
        del owner[name]
        free[prefix] += 1

# Constrain the cells and check that each region can hold its own
demand = {prefix: dict.fromkeys(KINDS, 0) for prefix in prefixes}
for name, prefix in owner.items():
    kind = ctx.cells[name].type
    if kind in demand[prefix]:
        demand[prefix][kind] += 1
over = []
for prefix in prefixes:
    for name, cell_prefix in owner.items():
        if cell_prefix == prefix:
            ctx.constrainCellToRegion(name, region_name[prefix])
    use = ", ".join(f"{kind} {demand[prefix][kind]}/{sites[prefix][kind]}" for kind in KINDS)
    shape = describe([row for row in rows if row[0] == prefix])
    print(f"regions: {prefix} -> {shape}, {use}{f', {free[prefix]} cells free' if free[prefix] else ''}")
    for kind in KINDS:
        if demand[prefix][kind] > sites[prefix][kind]:
            over.append(f"{prefix} needs {demand[prefix][kind]} {kind} sites and has {sites[prefix][kind]}")

# Report the rectangles of different regions that share tiles
for index, (prefix, x0, y0, x1, y1, kinds) in enumerate(rows):
    for other, u0, v0, u1, v1, other_kinds in rows[index + 1:]:
        width = min(x1, u1) - max(x0, u0) + 1
        height = min(y1, v1) - max(y0, v0) + 1
        if other != prefix and width > 0 and height > 0:
            print(f"regions: {prefix} and {other} share {width} x {height} tiles")

if over:
    raise RuntimeError("regions: " + "; ".join(over))
