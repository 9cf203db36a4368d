# ============================================================================
# place_dsp.py : estimator multipliers in DSP blocks of their own
# ============================================================================
# nextpnr pre-place script. nextpnr lets multipliers of two clocks share a
# DSP block and then times the block on one clock only, so the estimator's
# clk_est multipliers are fixed to two whole blocks that no clk_dp
# multiplier can enter.

BLOCKS = [(78, 10), (78, 58)]
OFFSETS = [(0, 0), (1, 1), (4, 4), (5, 5)]

estimator = []
for name, cell in ctx.cells:
    if cell.type != "MULT18X18D":
        continue
    net = cell.ports["CLK0"].net
    if net is not None and "clk_est" in net.name:
        estimator.append(name)

# Test designs without an estimator pass through untouched
if estimator and len(estimator) != 4 * len(BLOCKS):
    raise RuntimeError("place_dsp: expected %d clk_est multipliers, found %d"
                       % (4 * len(BLOCKS), len(estimator)))

for index, name in enumerate(sorted(estimator)):
    x, y = BLOCKS[index // 4]
    dx, z = OFFSETS[index % 4]
    bel = "X%d/Y%d/MULT18_%d" % (x + dx, y, z)
    ctx.cells[name].setAttr("BEL", bel)
    print("place_dsp: %s -> %s" % (name, bel))
