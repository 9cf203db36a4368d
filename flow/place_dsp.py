# ============================================================================
# place_dsp.py : DSP block plan for the multipliers
# ============================================================================
# nextpnr pre-place script.

# Estimator blocks
# nextpnr lets multipliers of two clocks share a DSP block and then times the
# block on one clock only, so the clk_est multipliers are fixed to two whole
# blocks that no clk_dp multiplier can enter.
ESTIMATOR_BLOCKS = [(78, 10), (69, 34)]
BLOCK_OFFSETS    = [(0, 0), (1, 1), (4, 4), (5, 5)]

estimator = []
shared = []
for name, cell in ctx.cells:
    if cell.type != "MULT18X18D":
        continue
    net = cell.ports["CLK0"].net
    if net is not None and "clk_est" in net.name:
        estimator.append(name)
    else:
        shared.append(name)

# Test designs without an estimator pass through untouched
if estimator and len(estimator) != 4 * len(ESTIMATOR_BLOCKS):
    raise RuntimeError("place_dsp: expected %d clk_est multipliers, found %d"
                       % (4 * len(ESTIMATOR_BLOCKS), len(estimator)))

reserved = set()
for index, name in enumerate(sorted(estimator)):
    x, y = ESTIMATOR_BLOCKS[index // 4]
    dx, z = BLOCK_OFFSETS[index % 4]
    bel = "X%d/Y%d/MULT18_%d" % (x + dx, y, z)
    reserved.add(bel)
    ctx.cells[name].setAttr("BEL", bel)
    print("place_dsp: %s -> %s" % (name, bel))

if estimator:
    ctx.createRectangularRegion("dsp_shared", 0, 0, 0, 0)
    offered = 0
    for bel in ctx.getBels():
        if ctx.getBelType(bel) != "MULT18X18D":
            continue
        location = ctx.getBelLocation(bel)
        bel_name = "X%d/Y%d/MULT18_%d" % (location.x, location.y, location.z)
        if bel_name in reserved:
            continue
        ctx.addBelToRegion("dsp_shared", bel)
        offered += 1
    if offered < len(shared):
        raise RuntimeError("place_dsp: %d multipliers for %d offered bels" % (len(shared), offered))
    for name in shared:
        ctx.constrainCellToRegion(name, "dsp_shared")
    print("place_dsp: %d multipliers in %d offered bels" % (len(shared), offered))
