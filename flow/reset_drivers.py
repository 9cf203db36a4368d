# ============================================================================
# reset_drivers.py : wide reset drivers moved beside their loads
# ============================================================================
# HeAP weights a connection by one over the fanout of its net, and a bounding
# box costs the same wherever the driver sits inside it, so the driver of a
# reset with a thousand loads can be left far from them. Router1 then rips
# up and reroutes the whole tree where it crosses the datapath columns. Such a
# driver is moved after placement (--pre-route) to the nearest legal flip-flop
# site to the median of its loads, so that only the arc to its D input is long.
import statistics

# ============================================================================
# Limits
# ============================================================================
MIN_RESET_LOADS = 500
MAX_OFFSET      = 8


def wide_resets(ctx):
    """Nets driven by a flip-flop with at least MIN_RESET_LOADS LSR loads."""
    nets = []
    for name, net in ctx.nets:
        driver = net.driver.cell
        if driver is None or driver.type != "TRELLIS_FF":
            continue
        # A for statement only, because the iterator of a nextpnr user list
        # has no __iter__ and comprehensions over it fail.
        resets = 0
        for user in net.users:
            resets += str(user.port) == "LSR"
        if resets >= MIN_RESET_LOADS:
            nets.append((str(name), net))
    return sorted(nets, key=lambda item: item[0])


def free_sites(ctx, x, y, reach):
    """Free flip-flop sites within reach tiles of (x, y), nearest first."""
    sites = []
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) != "TRELLIS_FF" or not ctx.checkBelAvail(bel):
            continue
        location = ctx.getBelLocation(bel)
        distance = abs(location.x - x) + abs(location.y - y)
        if distance <= reach:
            sites.append((distance, str(bel), bel))
    return sorted(sites, key=lambda site: site[:2])


def move_drivers(ctx, strength):
    moved = 0
    for name, net in wide_resets(ctx):
        driver = net.driver.cell
        if not driver.bel:
            raise RuntimeError("reset_drivers: driver %s of %s is not placed" % (driver.name, name))
        loads = []
        for user in net.users:
            if user.cell.bel:
                loads.append(ctx.getBelLocation(user.cell.bel))
        x = int(statistics.median(location.x for location in loads))
        y = int(statistics.median(location.y for location in loads))
        old_bel = driver.bel
        old = ctx.getBelLocation(old_bel)
        offset = abs(old.x - x) + abs(old.y - y)
        if offset <= MAX_OFFSET:
            print("reset_drivers: %s driver %s kept, %d tiles from its load median X%d/Y%d" % (
                name, old_bel, offset, x, y))
            continue

        # Nearest legal site that gains more than MAX_OFFSET tiles
        ctx.unbindBel(old_bel)
        placed = None
        reach = offset - MAX_OFFSET - 1
        for distance, site_name, bel in free_sites(ctx, x, y, reach):
            ctx.bindBel(bel, driver, strength)
            if ctx.isBelLocationValid(bel, False):
                placed = site_name
                break
            ctx.unbindBel(bel)

        # A driver with no legal site in reach stays where it was placed
        if placed is None:
            ctx.bindBel(old_bel, driver, strength)
            print("reset_drivers: %s driver %s kept, no legal flip-flop site within %d tiles of X%d/Y%d" % (
                name, old_bel, reach, x, y))
            continue
        moved += 1
        print("reset_drivers: %s driver %s moved from %s to %s, %d loads, median X%d/Y%d" % (
            name, driver.name, old_bel, placed, len(loads), x, y))
    return moved


if "ctx" in globals():
    move_drivers(ctx, STRENGTH_WEAK)
