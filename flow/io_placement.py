# ============================================================================
# io_placement.py : HyperRAM read capture cells beside their pins
# ============================================================================
import re

# Capture cells clocked by the delayed RWDS
# DQ must reach these before the strobe, which comes through the DELAYF and
# the global network, so they are kept in the rows below the DQ and RWDS pads
# whatever the placer does with the capture engine. The static placer's
# legaliser retries a carry chain or LUT RAM in its region until it finds a
# tile free of other chains, and with rows Y2 to Y4 and two columns either
# side three of four seeds were still retrying after eight minutes, so the
# region is larger.
CAPTURE_CELLS = re.compile(r"^capture\.pins\.(first_byte_|strobe_memory\.\d+\.\d+\$|strobe_wr_)")
CAPTURE_PADS  = re.compile(r"^hr_(dq\[\d\]|rwds)$")
CAPTURE_ROWS  = (2, 8)
CAPTURE_SIDE  = 4

# Cells of each kind that the capture must have, 16 words of 16 bits
# (bit 4 of the binary pointer is folded into the Gray pointer by Yosys)
CAPTURE_KINDS = {r"^capture\.pins\.first_byte_TRELLIS_FF_Q(_\d+)?$": 8,
                 r"^capture\.pins\.strobe_memory\.\d+\.\d+\$RAMW_SLICE$": 4,
                 r"^capture\.pins\.strobe_wr_(binary|gray)_TRELLIS_FF_Q(_\d+)?$": 9}


def pad_sites(ctx, pattern):
    """Tile of every I/O buffer whose pad net matches, from its LPF site."""
    sites = {}
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_IO" or cell.ports["B"].net is None:
            continue
        pad = cell.ports["B"].net.name
        if pattern.search(pad):
            # The buffer carries its site as a BEL attribute (X<x>/Y<y>/PIO<z>) until placement
            site = str(cell.attrs["BEL"]).split("/")
            sites[pad] = (int(site[0][1:]), int(site[1][1:]))
    return sites


def constrain(ctx):
    # nextpnr's cell map iterates only in a plain for loop
    cells = []
    for name, cell in ctx.cells:
        if CAPTURE_CELLS.search(name):
            cells.append(name)

    # Stand-in designs without the HyperRAM pins pass through untouched
    if not cells:
        return
    for kind, count in CAPTURE_KINDS.items():
        found = [name for name in cells if re.search(kind, name)]
        if len(found) != count:
            raise RuntimeError("io_placement: %d read capture cells match %s, %d expected" % (len(found), kind, count))

    sites = pad_sites(ctx, CAPTURE_PADS)
    if len(sites) != 9:
        raise RuntimeError("io_placement: HyperRAM DQ and RWDS pads found: %s" % ", ".join(sorted(sites)))
    columns = [x for x, y in sites.values()]
    rows = [y for x, y in sites.values()]
    if min(rows) != 0 or max(rows) != 0:
        raise RuntimeError("io_placement: HyperRAM DQ and RWDS pads are not all on the top edge")

    # Row 1 below the top pads holds no logic
    left, right = min(columns) - CAPTURE_SIDE, max(columns) + CAPTURE_SIDE
    top, bottom = CAPTURE_ROWS
    ctx.createRectangularRegion("read_capture", left, top, right, bottom)
    for name in cells:
        ctx.constrainCellToRegion(name, "read_capture")
    print("io_placement: %d read capture cells kept in X%d to X%d, Y%d to Y%d" % (len(cells), left, right,
                                                                                  top, bottom))
