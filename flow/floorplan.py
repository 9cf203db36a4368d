# ============================================================================
# floorplan.py : multiplier blocks, samplers and clock enable placement
# ============================================================================
# nextpnr pre-place script.
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
import dsp_plan
import io_placement

# Multiplier plan
plan = dsp_plan.multiplier_plan(ctx)
for name, bel in plan:
    ctx.cells[name].setAttr("BEL", bel)
    print("floorplan: %s -> %s" % (name, bel))
if plan:
    print("floorplan: %d multipliers placed" % len(plan))

# Memory clock enable
# The enable reaches its falling-edge relaunch registers beside the CK pins
# in half a clk_mem cycle. The relaunch registers take FF0 of slices A and B
# in fabric row Y2 of the CK pin's column, and the enable register, with the
# one-LUT state decode on its input, takes slice A of the tile above. Slice C
# of the relaunch tile is refused by nextpnr's tile check for it. A region
# of ten tiles around the pin held the enable until the split tap set's
# extra flops, and then every slice in the region carried another control
# set when HeAP legalised the enable, which it can never rip up, so every
# seed stopped without a site for it.
CK_ENABLE_CELL = "capture.controller.io_ck_enable"
CK_RELAUNCH_CELLS = ["capture.pins.ck_enable_fall", "capture.pins.ck_disable_fall"]
CK_ROW = 2

# nextpnr's cell map iterates only in a plain for loop, not in a comprehension
ck_io = None
ck_cells = {}
for name, cell in ctx.cells:
    if name == "hr_ck$tr_io":
        ck_io = cell
    elif cell.type == "TRELLIS_FF":
        for prefix in [CK_ENABLE_CELL] + CK_RELAUNCH_CELLS:
            if name.startswith(prefix):
                ck_cells.setdefault(prefix, []).append((name, cell))

# Stand-in designs without the memory controller pass through untouched
if ck_io is not None and ck_cells:
    # The IO carries its site as a BEL attribute (X<x>/Y<y>/PIO<z>) until placement
    site = str(ck_io.attrs["BEL"]).split("/")
    location_x, location_y = int(site[0][1:]), int(site[1][1:])
    if location_y != 0:
        raise RuntimeError("floorplan: CK pin at X%d/Y%d is not on the top edge" % (location_x, location_y))
    for prefix in [CK_ENABLE_CELL] + CK_RELAUNCH_CELLS:
        if len(ck_cells.get(prefix, [])) != 1:
            raise RuntimeError("floorplan: %d registers found for %s, 1 expected" % (len(ck_cells.get(prefix, [])),
                                                                                     prefix))
    name, cell = ck_cells[CK_ENABLE_CELL][0]
    io_placement.fix_flop(name, cell, "X%d/Y%d/SLICEA" % (location_x, CK_ROW + 1))
    for index, prefix in enumerate(CK_RELAUNCH_CELLS):
        name, cell = ck_cells[prefix][0]
        io_placement.fix_flop(name, cell, "X%d/Y%d/SLICE%s" % (location_x, CK_ROW, "AB"[index]))

# Start detector samplers
# The write pointer must reach the sixteen samplers of a band within 1.0 ns
# (design review case Q1). A region box stalled the static placer's
# legalisation, so the samplers are fixed instead, one group of four to a
# tile in four neighbouring tiles, and the pointer flops, whose only loads
# they are, follow them. With the pointer flops fixed as well, nextpnr 0.11
# aborted in its annealing (assertion slot == nullptr) on every seed.
SAMPLER_TILES = {"adc_a": (60, 76), "adc_b": (60, 88)}
SAMPLER_GROUPS = ["rise_meta", "fall_meta", "quarter_rise_meta", "quarter_fall_meta"]
SAMPLER_SLICES = ["A", "B", "C", "D"]

sampler_cells = {band: {group: [] for group in SAMPLER_GROUPS} for band in SAMPLER_TILES}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    for band in SAMPLER_TILES:
        for group in SAMPLER_GROUPS:
            if name.startswith("%s.elastic.%s_TRELLIS_FF_Q" % (band, group)):
                sampler_cells[band][group].append(name)

# Stand-in designs without the elastic buffers pass through untouched
for band, (tile_x, tile_y) in sorted(SAMPLER_TILES.items()):
    groups = sampler_cells[band]
    if not any(groups.values()):
        continue
    for index, group in enumerate(SAMPLER_GROUPS):
        names = sorted(groups[group])
        if len(names) != len(SAMPLER_SLICES):
            raise RuntimeError("floorplan: %s.elastic.%s has %d flops, the plan has %d" % (
                band, group, len(names), len(SAMPLER_SLICES)))
        for name, slice_name in zip(names, SAMPLER_SLICES):
            bel = "X%d/Y%d/SLICE%s.FF0" % (tile_x + index, tile_y, slice_name)
            ctx.cells[name].setAttr("BEL", bel)
            print("floorplan: %s -> %s" % (name, bel))

# Quarter-phase stages
# The quarter-phase samplers feed a second synchronizer stage, a stage that
# retimes the falling-edge copy to the rising edge in half a clk_dp90 cycle,
# and the near flag. Left free with the legaliser's limit lifted, a retiming
# flop landed 82 tiles from its source on seed 2 of run 57 (3.87 ns of route
# in a half cycle of 4.07 ns). The second stages take FF1 of their samplers'
# slices, the retiming flops FF0 of the next tile, and the near flag, with
# the LUT on its input, slice A of the tile after that.
QUARTER_STAGES = [("quarter_rise_gray", 2, "FF1"), ("quarter_fall_gray", 3, "FF1"),
                  ("quarter_fall_retimed", 4, "FF0")]
QUARTER_NEAR = "quarter_near_rise"

for band, (tile_x, tile_y) in sorted(SAMPLER_TILES.items()):
    if not any(sampler_cells[band].values()):
        continue
    for group, offset, flop in QUARTER_STAGES:
        prefix = "%s.elastic.%s_TRELLIS_FF_Q" % (band, group)
        names = []
        for name, cell in ctx.cells:
            if cell.type == "TRELLIS_FF" and name.startswith(prefix):
                names.append(name)
        if len(names) != len(SAMPLER_SLICES):
            raise RuntimeError("floorplan: %s.elastic.%s has %d flops, the plan has %d" % (
                band, group, len(names), len(SAMPLER_SLICES)))
        for name, slice_name in zip(sorted(names), SAMPLER_SLICES):
            bel = "X%d/Y%d/SLICE%s.%s" % (tile_x + offset, tile_y, slice_name, flop)
            ctx.cells[name].setAttr("BEL", bel)
            print("floorplan: %s -> %s" % (name, bel))
    near = []
    for name, cell in ctx.cells:
        if cell.type == "TRELLIS_FF" and name.startswith("%s.elastic.%s_TRELLIS_FF_Q" % (band, QUARTER_NEAR)):
            near.append((name, cell))
    if len(near) != 1:
        raise RuntimeError("floorplan: %d flops found for %s.elastic.%s, 1 expected" % (len(near), band, QUARTER_NEAR))
    io_placement.fix_flop(near[0][0], near[0][1], "X%d/Y%d/SLICEA" % (tile_x + 5, tile_y))

# ADC reset synchronizers
# The three asynchronous-set flops of each band's reset synchronizer have a
# control set of their own, and with the legaliser's limit lifted HeAP put
# band A's 40 to 118 columns from the band's logic (seed 2 of run 59: 4.5 ns
# of route from the synchronizer output to the capture logic, clk_adc_a
# missed). Each band's three flops are fixed in one tile among the capture
# logic that its output resets, away from the block RAM rows (Y22, Y46, Y70,
# Y82) and multiplier rows (Y10, Y34, Y58) that have no slices.
RESET_TILES = {"adc_a": (48, 64), "adc_b": (54, 86)}
RESET_SITES = ["SLICEA.FF0", "SLICEA.FF1", "SLICEB.FF0"]

for band, (tile_x, tile_y) in sorted(RESET_TILES.items()):
    names = []
    for name, cell in ctx.cells:
        if cell.type == "TRELLIS_FF" and name.startswith("%s.adc_reset." % band):
            names.append(name)
    # Stand-in designs without the ADC bands pass through untouched
    if not names:
        continue
    if len(names) != len(RESET_SITES):
        raise RuntimeError("floorplan: %s.adc_reset has %d flops, the plan has %d" % (
            band, len(names), len(RESET_SITES)))
    for name, site in zip(sorted(names), RESET_SITES):
        bel = "X%d/Y%d/%s" % (tile_x, tile_y, site)
        ctx.cells[name].setAttr("BEL", bel)
        print("floorplan: %s -> %s" % (name, bel))

# Link slot copy
# The link takes the slot bus from a register copy of its own so that the
# bus crosses the die in a cycle with no logic. Left free, a copy flop of
# the slot index sat at X85/Y47 beside the datapath output on seed 1 of run
# 59, 29 rows from the index lag check that it feeds through a 29-bit
# subtraction and compare (6.19 ns of route in a path of 8.17 ns). The copy
# has the common clk_dp control set, so a box around the link's write side,
# framer and slot FIFO holds all 424 flops without the legalisation stalls
# that boxes around small control sets caused.
LINK_COPY_PREFIX = "link_slot_copy."
LINK_COPY_BOX = (74, 64, 94, 92)

copy_cells = []
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and name.startswith(LINK_COPY_PREFIX):
        copy_cells.append(name)
if copy_cells:
    ctx.createRectangularRegion("link_slot_copy", *LINK_COPY_BOX)
    for name in copy_cells:
        ctx.constrainCellToRegion(name, "link_slot_copy")
    print("floorplan: %d flops of %s kept in X%d/Y%d to X%d/Y%d" % ((len(copy_cells), LINK_COPY_PREFIX[:-1]) +
                                                                     LINK_COPY_BOX))

# Link divider phase detector
# The link toggle must reach both detector samplers well inside the phase
# window that the routed crossing check derives (1.57 ns after its clk_link
# edge on the release clock tree). Left free, the falling-edge sampler was
# once placed 85 rows from its held copy. The two samplers are fixed in
# neighbouring tiles beside the link logic, and the toggle flop and the held
# copies, their only neighbours, follow them.
DETECTOR_SAMPLERS = ["link.divider_control.sample_rise", "link.divider_control.sample_fall"]
DETECTOR_TILE = (110, 76)

detector_cells = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    for prefix in DETECTOR_SAMPLERS:
        if name.startswith(prefix + "_TRELLIS_FF_Q"):
            detector_cells.setdefault(prefix, []).append(name)

# Stand-in designs without the link pass through untouched
if detector_cells:
    for index, prefix in enumerate(DETECTOR_SAMPLERS):
        names = detector_cells.get(prefix, [])
        if len(names) != 1:
            raise RuntimeError("floorplan: %s has %d flops, the plan has 1" % (prefix, len(names)))
        bel = "X%d/Y%d/SLICEA.FF0" % (DETECTOR_TILE[0] + index, DETECTOR_TILE[1])
        ctx.cells[names[0]].setAttr("BEL", bel)
        print("floorplan: %s -> %s" % (names[0], bel))

# HyperRAM read capture beside its pins
io_placement.constrain(ctx)
