# ============================================================================
# dsp_plan.py : multiplier bels of the chains and estimators
# ============================================================================
import os

# DSP blocks of the LFE5U-85F
# Every row (Y10, Y34, Y58) holds 13 blocks, each with four MULT18X18D bels
# at x, x+1, x+4 and x+5.
BLOCK_X       = [4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105, 114]
BLOCK_OFFSETS = [(0, 0), (1, 1), (4, 4), (5, 5)]

# Chain plan
# The twelve multipliers of a chain (NCO and mixer, channel FIR, canceller,
# AGC, in that order) take three whole blocks of one row, so that a chain's
# logic gathers around its own multipliers instead of spreading over every
# row. Pairs of mirror chains sit side by side, band A above band B.
# Chain 2 takes the free blocks of row Y58 rather than those of Y10, because
# its logic otherwise fills the slices of the read capture region (rows Y2 to
# Y8, X67 to X89), which binds only its own cells, and HeAP then found no
# legal site for a capture flop.
CHAIN_BLOCKS = {
    0: (10, [4, 13, 22]),
    1: (10, [31, 40, 49]),
    2: (58, [69, 78, 87]),
    3: (34, [69, 78, 87]),
    4: (34, [4, 13, 22]),
    5: (34, [31, 40, 49]),
    6: (58, [4, 13, 22]),
    7: (58, [31, 40, 49]),
}

# A chain has twelve multipliers, which fill its three blocks. A netlist
# with another count is planned with DSP_CHAIN_MULTIPLIERS set to it.
CHAIN_MULTIPLIERS = 12

# Estimator blocks
# nextpnr lets multipliers of two clocks share a DSP block and then times the
# block on one clock only, so each estimator takes one whole block of its own.
ESTIMATOR_BLOCKS = {0: (10, 58), 1: (34, 58)}

# Estimator feed blocks
# The level multiplier of each feed runs on clk_dp, so it takes a free block
# of its own, band A's right of chain 3 in row Y34 and band B's between
# chains 6 and 7 and its estimator. Band A's block is kept out of row Y10,
# whose right half lies beside the CK pin and the read capture region.
FEED_BLOCKS = {0: (34, 96), 1: (58, 58)}

CHAIN_ORDER = ["front.nco_mixer.", "front.decimator.", "canceller.", "agc."]

# Hierarchy above the datapath, empty when rfe_datapath is the top
PREFIX = os.environ.get("FLOORPLAN_PREFIX", "datapath.")


def bel_name(x, y, z):
    return "X%d/Y%d/MULT18_%d" % (x, y, z)


def block_bels(row, blocks):
    return [bel_name(x + dx, row, z) for x in blocks for dx, z in BLOCK_OFFSETS]


def chain_multipliers():
    """Multipliers that every chain must have in this build."""
    text = os.environ.get("DSP_CHAIN_MULTIPLIERS", str(CHAIN_MULTIPLIERS))
    bels = len(BLOCK_OFFSETS) * min(len(blocks) for _, blocks in CHAIN_BLOCKS.values())
    if not text.isdigit() or not 1 <= int(text) <= bels:
        raise RuntimeError("dsp_plan: DSP_CHAIN_MULTIPLIERS is %r, the plan takes 1 to %d" % (text, bels))
    return int(text)


def chain_rank(name):
    for rank, part in enumerate(CHAIN_ORDER):
        if part in name:
            return rank
    raise RuntimeError("dsp_plan: multiplier %s has no place in the chain order" % name)


def multiplier_plan(ctx):
    """Bel of every multiplier, or an empty list for a design without the datapath."""
    chains = {c: [] for c in CHAIN_BLOCKS}
    estimators = {b: [] for b in ESTIMATOR_BLOCKS}
    feeds = {b: [] for b in FEED_BLOCKS}
    others = []
    for name, cell in ctx.cells:
        if cell.type != "MULT18X18D":
            continue
        placed = False
        for c in CHAIN_BLOCKS:
            if name.startswith("%schain[%d]." % (PREFIX, c)):
                chains[c].append(name)
                placed = True
        for b in ESTIMATOR_BLOCKS:
            if name.startswith("%sband_estimator[%d].estimator." % (PREFIX, b)):
                estimators[b].append(name)
                placed = True
            if name.startswith("%sband_estimator[%d].feed." % (PREFIX, b)):
                feeds[b].append(name)
                placed = True
        if not placed:
            others.append(name)

    # Test designs without the datapath pass through untouched
    if not any(chains.values()) and not any(estimators.values()):
        return []
    if others:
        raise RuntimeError("dsp_plan: multipliers outside the plan: %s" % ", ".join(sorted(others)))
    expected = chain_multipliers()
    for c, names in chains.items():
        if len(names) != expected:
            raise RuntimeError("dsp_plan: chain %d has %d multipliers, the plan has %d" % (c, len(names), expected))
    for b, names in estimators.items():
        if len(names) != 4:
            raise RuntimeError("dsp_plan: estimator %d has %d multipliers, the plan has 4" % (b, len(names)))
    for b, names in feeds.items():
        if len(names) != 1:
            raise RuntimeError("dsp_plan: feed %d has %d multipliers, the plan has 1" % (b, len(names)))

    plan = []
    for c, (row, blocks) in sorted(CHAIN_BLOCKS.items()):
        names = sorted(chains[c], key=lambda name: (chain_rank(name), name))
        plan += zip(names, block_bels(row, blocks))
    for b, (row, x) in sorted(ESTIMATOR_BLOCKS.items()):
        plan += zip(sorted(estimators[b]), block_bels(row, [x]))
    for b, (row, x) in sorted(FEED_BLOCKS.items()):
        plan += zip(feeds[b], block_bels(row, [x]))

    used = [bel for name, bel in plan]
    if len(set(used)) != len(used):
        raise RuntimeError("dsp_plan: a DSP bel is planned twice")
    return plan


def block_of(bel):
    """Row and first column of the DSP block that holds a multiplier bel."""
    site = bel.split("/")
    x, row = int(site[0][1:]), int(site[1][1:])
    return row, max(block for block in BLOCK_X if block <= x)
