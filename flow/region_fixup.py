# Placement region repair, a pre-route script for nextpnr-ecp5

import os
import sys

# Share the table reader with the other region scripts
sys.path.insert(0, os.environ.get("RP_FLOW_DIR", "flow"))
from region_table import covers, holds, prefixes_of, read_table  # noqa: E402


def param(cell, key):
    for name, value in cell.params:
        if name == key:
            return str(value)
    return ""


def drives_paired_ff(cell):
    if "F" not in cell.ports or cell.ports["F"].net is None:
        return False
    for user in cell.ports["F"].net.users:
        if user.cell.type == "TRELLIS_FF" and user.port == "DI":
            return True
    return False


# The Python binding does not show clusters, so infer them from the packed
# netlist: a flip-flop fed on DI sits in its LUT's slice, and carry, RAM and
# wide-mux cells are chained to their neighbours
def in_cluster(cell):
    if cell.type == "TRELLIS_RAMW":
        return True
    if cell.type == "TRELLIS_FF":
        return "DI" in cell.ports and cell.ports["DI"].net is not None
    if cell.type == "TRELLIS_COMB":
        if param(cell, "MODE") in ("CCU2", "DPRAM", "RAMW_BLOCK"):
            return True
        for port in ("FXA", "FXB", "OFX", "FCI", "FCO"):
            if port in cell.ports and cell.ports[port].net is not None:
                return True
        return drives_paired_ff(cell)
    return False


def inside(loc, shape, kind):
    return any(covers(row, loc.x, loc.y, kind) for row in shape)


def movable(cell):
    return cell.belStrength in (STRENGTH_WEAK, STRENGTH_STRONG) and not in_cluster(cell)


def in_any_region(cell, shapes):
    return any(cell.name.startswith(prefix + ".") and holds(shape, cell.type) for prefix, shape in shapes.items())


# Take a site inside the region that is free, or that holds a movable cell
# of no region, which then takes the old site. A swap moves two cells, so its
# distance counts twice. Both tiles must stay legal.
def move_inside(cell, shape, bels, shapes):
    old_bel = cell.bel
    old = ctx.getBelLocation(old_bel)
    strength = cell.belStrength
    candidates = []
    for bel, loc in bels:
        if inside(loc, shape, cell.type) and ctx.isValidBelForCellType(cell.type, bel):
            distance = abs(loc.x - old.x) + abs(loc.y - old.y)
            occupied = not ctx.checkBelAvail(bel)
            candidates.append((distance * (2 if occupied else 1), occupied, distance, loc.y, loc.x, loc.z, bel))
    candidates.sort()

    for cost, occupied, distance, y, x, z, bel in candidates:
        other = ctx.getBoundBelCell(bel) if occupied else None
        if occupied:
            if other is None or in_any_region(other, shapes) or not movable(other):
                continue
            if not ctx.isValidBelForCellType(other.type, old_bel):
                continue
            other_strength = other.belStrength
            ctx.unbindBel(bel)
        ctx.unbindBel(old_bel)
        ctx.bindBel(bel, cell, strength)
        if other is not None:
            ctx.bindBel(old_bel, other, other_strength)
        if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old_bel, False):
            return bel, other, distance
        ctx.unbindBel(bel)
        if other is not None:
            ctx.unbindBel(old_bel)
            ctx.bindBel(bel, other, other_strength)
        ctx.bindBel(old_bel, cell, strength)
    return None, None, len(candidates)


tables = os.environ.get("RP_REGIONS", "flow/regions.txt").split()
rows = []
for table in tables:
    rows += read_table(table)
prefixes = prefixes_of(rows)
shapes = {prefix: [row for row in rows if row[0] == prefix] for prefix in prefixes}
print(f"region_fixup: checking {len(prefixes)} regions from {' '.join(tables)}")

# Find the cells that the placer left outside their regions
names = []
for name, cell in ctx.cells:
    names.append(name)
strays = []
for prefix in prefixes:
    shape = [row for row in rows if row[0] == prefix]
    count = 0
    for name in names:
        if not name.startswith(prefix + "."):
            continue
        count += 1
        cell = ctx.cells[name]
        if not cell.bel:
            raise RuntimeError(f"region_fixup: {name} is not placed")
        if holds(shape, cell.type) and not inside(ctx.getBelLocation(cell.bel), shape, cell.type):
            strays.append((prefix, name, shape))
    print(f"region_fixup: {prefix}, {count} cells")
print(f"region_fixup: {len(strays)} cells outside their regions")

# Index the BELs once, only when something has to move
bels = []
if strays:
    for bel in ctx.getBels():
        bels.append((bel, ctx.getBelLocation(bel)))

# Move each stray back into its region
LISTED = 40
failures = []
moved = 0
for prefix, name, shape in strays:
    cell = ctx.cells[name]
    old_bel = cell.bel
    if in_cluster(cell):
        failures.append(f"{name} at {old_bel} is part of a cluster and is not moved")
        continue
    if cell.belStrength not in (STRENGTH_WEAK, STRENGTH_STRONG):
        failures.append(f"{name} at {old_bel} is fixed ({cell.belStrength})")
        continue
    bel, other, detail = move_inside(cell, shape, bels, shapes)
    if bel is None:
        failures.append(f"{name} at {old_bel}: none of {detail} {cell.type} sites of {prefix} can take it")
        continue
    moved += 1
    if moved <= LISTED:
        swap = f", swapped with {other.name}" if other is not None else ""
        print(f"region_fixup: moved {name} ({cell.type}) from {old_bel} to {bel}, {detail} tiles{swap}")

print(f"region_fixup: moved {moved} of {len(strays)} cells")
if failures:
    for failure in failures[:LISTED]:
        print(f"region_fixup: FAIL {failure}")
    raise RuntimeError(f"region_fixup: {len(failures)} cells left outside their regions")
