# ============================================================================
# outlier_flops.py : flops left outside the nets that they join
# ============================================================================
# nextpnr pre-route script.
#
# HeAP's legaliser packs flops by clock, reset and enable, and a flop whose
# control set few other flops share can be left far from all of its logic:
# on release run 62 a 13-flop register of band B's tap bank state sat at
# X5, 72 columns from its loads, with 4.10 ns of route to its enable, and a
# link reset synchronizer sat 59 columns from the framer that it resets.
# Such a flop lies outside the bounding box of every net that it joins, so
# moving it back inside shortens each of those nets, while a flop inside the
# boxes (a synchronizer between its two ends, say) gains nothing from a move
# and stays.
#
# After placement, each flop of a small control set (clock, reset and
# enable nets that at most MAX_SET flops share) is scored by the sum of the
# half-perimeters of the nets on its M input, its output, and its enable and
# reset inputs when those nets are small. A flop whose best legal free site
# within the search radius shortens that sum by more than MIN_GAIN tiles is
# moved there. Flops fixed by the floorplan, flops in a placement region
# and flops fed through the slice's own DI path from a LUT stay where they
# are. The move has no timing model. A flop inside the box of every net it
# joins gains nothing and stays, but a flop inside one box and far outside
# the others can be moved out of the first, which then grows by less than
# the others shrink.
import os
import re
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
import io_placement

# ============================================================================
# Limits
# ============================================================================
MIN_GAIN    = 12     # tiles of half-perimeter that a move must save
MAX_RADIUS  = 12     # tiles searched around the best point of the nets
MAX_SET     = 32     # largest control set whose flops are scored
MAX_PINS    = 2000   # data nets with more pins are left out of the score
MAX_CONTROL = 64     # enable and reset nets with more pins are left out

# Flops that the floorplan keeps in a region (floorplan.py, io_placement.py)
REGION_CELLS = [re.compile(r"^link_slot_copy\."), io_placement.CAPTURE_CELLS]

# Ports of a flop whose nets count in its score; CLK never does
DATA_PORTS    = ("M", "Q")
CONTROL_PORTS = ("CE", "LSR")


def location_of(ctx, cell):
    location = ctx.getBelLocation(cell.bel)
    return location.x, location.y


def movable(ctx, name, cell, weak):
    if cell.type != "TRELLIS_FF" or not cell.bel:
        return False
    if cell.belStrength != weak:
        return False
    for pattern in REGION_CELLS:
        if pattern.search(name):
            return False
    # A flop fed through DI takes its data from the LUT of its own slice
    for port, info in cell.ports:
        if str(port) == "DI" and info.net is not None:
            return False
    return True


def net_name(info):
    return None if info.net is None else str(info.net.name)


def control_set(cell):
    ports = {}
    for port, info in cell.ports:
        ports[str(port)] = net_name(info)
    return ports.get("CLK"), ports.get("LSR"), ports.get("CE")


def scored_nets(cell):
    """Nets on the flop's M input and output, and small enable and reset
    nets."""
    nets = []
    for port, info in cell.ports:
        if info.net is None:
            continue
        pins = len(info.net.users) + 1
        if str(port) in DATA_PORTS and pins <= MAX_PINS:
            nets.append(info.net)
        elif str(port) in CONTROL_PORTS and pins <= MAX_CONTROL:
            nets.append(info.net)
    return nets


def net_points(ctx, net, skip):
    """Locations of every placed pin of net other than those of cell skip."""
    points = []
    driver = net.driver.cell
    if driver is not None and driver.name != skip and driver.bel:
        points.append(location_of(ctx, driver))
    for user in net.users:
        if user.cell is not None and user.cell.name != skip and user.cell.bel:
            points.append(location_of(ctx, user.cell))
    return points


def half_perimeter(points, x, y):
    xs = [p[0] for p in points] + [x]
    ys = [p[1] for p in points] + [y]
    return max(xs) - min(xs) + max(ys) - min(ys)


def score(groups, x, y):
    return sum(half_perimeter(points, x, y) for points in groups if points)


def free_sites_by_tile(ctx):
    """Free flop sites, keyed by tile."""
    sites = {}
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) != "TRELLIS_FF" or not ctx.checkBelAvail(bel):
            continue
        location = ctx.getBelLocation(bel)
        sites.setdefault((location.x, location.y), []).append(bel)
    return sites


def median(values):
    ordered = sorted(values)
    return ordered[len(ordered) // 2]


def outlying(ctx, name, cell):
    """Nets, score and best point of a flop that its nets' best point
    would shorten by more than MIN_GAIN, or None."""
    groups = []
    for net in scored_nets(cell):
        groups.append(net_points(ctx, net, name))
    groups = [points for points in groups if points]
    if not groups:
        return None
    x, y = location_of(ctx, cell)
    here = score(groups, x, y)

    # Best point of the nets: the median of every pin
    every = [point for points in groups for point in points]
    tx, ty = median(p[0] for p in every), median(p[1] for p in every)
    if here - score(groups, tx, ty) <= MIN_GAIN:
        return None
    return groups, here, tx, ty


def move_outliers(ctx, weak):
    """Move every outlying flop; return the list of moves."""
    sets = {}
    for name, cell in ctx.cells:
        if cell.type == "TRELLIS_FF":
            key = control_set(cell)
            sets[key] = sets.get(key, 0) + 1
    candidates = []
    for name, cell in ctx.cells:
        if not movable(ctx, name, cell, weak) or sets[control_set(cell)] > MAX_SET:
            continue
        if outlying(ctx, name, cell) is not None:
            candidates.append((name, cell))

    # Each candidate is scored again when its turn comes, because a move
    # changes the nets of the flops that share them
    sites = free_sites_by_tile(ctx)
    moves = []
    for name, cell in candidates:
        found = outlying(ctx, name, cell)
        if found is None:
            print("outlier_flops: %s kept at %s, no longer outlying after earlier moves" % (name, cell.bel))
            continue
        groups, here, tx, ty = found
        old_bel = cell.bel
        old = location_of(ctx, cell)
        options = []
        for dx in range(-MAX_RADIUS, MAX_RADIUS + 1):
            for dy in range(-MAX_RADIUS, MAX_RADIUS + 1):
                tile = (tx + dx, ty + dy)
                if tile not in sites:
                    continue
                gain = here - score(groups, tile[0], tile[1])
                if gain > MIN_GAIN:
                    options.append((-gain, abs(dx) + abs(dy), tile))
        options.sort()
        ctx.unbindBel(old_bel)
        placed = None
        for _, _, tile in options:
            for bel in list(sites[tile]):
                if not ctx.checkBelAvail(bel):
                    sites[tile].remove(bel)
                    continue
                ctx.bindBel(bel, cell, weak)
                if ctx.isBelLocationValid(bel, False):
                    placed = (bel, tile)
                    break
                ctx.unbindBel(bel)
            if placed:
                break
        if placed is None:
            ctx.bindBel(old_bel, cell, weak)
            print("outlier_flops: %s kept at %s, no legal site saves more than %d tiles" % (
                name, old_bel, MIN_GAIN))
            continue
        bel, tile = placed
        sites[tile].remove(bel)
        sites.setdefault(old, []).append(old_bel)
        gain = here - score(groups, tile[0], tile[1])
        moves.append((name, str(old_bel), str(bel), gain))
        print("outlier_flops: %s moved from %s to %s, %d tiles shorter" % (name, old_bel, bel, gain))
    print("outlier_flops: %d of %d outlying flops moved" % (len(moves), len(candidates)))
    return moves


if "ctx" in globals():
    move_outliers(ctx, STRENGTH_WEAK)
