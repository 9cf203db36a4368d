#!/usr/bin/env python3
# ============================================================================
# test_placement_scripts.py : DSP ties, capture region, outlier flops, placement figures
# ============================================================================
import contextlib
import io
import json
import os
import re
import sys
import tempfile
import types

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dsp_plan
import io_placement
import placement_figures

FLOW = os.path.dirname(os.path.abspath(__file__))


# ============================================================================
# Stand-in of the nextpnr context
# ============================================================================

# nextpnr's PlaceStrength values
STRENGTH_NONE = 0
STRENGTH_WEAK = 1
STRENGTH_USER = 6


class Port:
    def __init__(self):
        self.net = None


class PortMap(dict):
    """Ports by name. A plain loop gives (name, port) pairs, as nextpnr's port
    map does."""

    def __iter__(self):
        return iter(list(self.items()))


class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.type = kind
        self.ports = PortMap()
        self.attrs = {}
        self.params = {}
        self.bel = None
        self.belStrength = STRENGTH_NONE

    def addInput(self, port):
        self.ports[port] = Port()

    addOutput = addInput

    def setParam(self, key, value):
        self.params[key] = value

    def setAttr(self, key, value):
        self.attrs[key] = value


class User:
    def __init__(self, cell, port):
        self.cell = cell
        self.port = port


class Net:
    def __init__(self, name):
        self.name = name
        self.driver = User(None, None)
        self.users = []


class Location:
    def __init__(self, x, y, z):
        self.x = x
        self.y = y
        self.z = z


class Context:
    def __init__(self, columns=0, rows=0):
        self.cell_map = {}
        self.net_map = {}
        self.regions = {}

        # Logic tiles of four slices, each with two LUTs and two flops
        self.bel_list = ["X%d/Y%d/SLICE%s.%s" % (x, y, slice_name, site)
                         for x in range(columns) for y in range(rows)
                         for slice_name in "ABCD" for site in ("K0", "K1", "FF0", "FF1")]
        self.bound = {}

    @property
    def cells(self):
        return list(self.cell_map.items())

    @property
    def nets(self):
        return list(self.net_map.items())

    def createCell(self, name, kind):
        self.cell_map[name] = Cell(name, kind)
        return self.cell_map[name]

    def createNet(self, name):
        self.net_map[name] = Net(name)

    def connect(self, net_name, cell_name, port, output=False):
        cell, net = self.cell_map[cell_name], self.net_map[net_name]
        cell.ports.setdefault(port, Port()).net = net
        if output:
            net.driver = User(cell, port)
        else:
            net.users.append(User(cell, port))

    def connectPort(self, net_name, cell_name, port):
        self.connect(net_name, cell_name, port, output=self.cell_map[cell_name].type == "LUT4" and port == "Z")

    def disconnectPort(self, cell_name, port):
        net = self.cell_map[cell_name].ports[port].net
        net.users = [user for user in net.users if not (user.cell.name == cell_name and user.port == port)]
        self.cell_map[cell_name].ports[port].net = None

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = ((x0, y0, x1, y1), [])

    def constrainCellToRegion(self, cell_name, region):
        self.regions[region][1].append(cell_name)

    def getBels(self):
        return list(self.bel_list)

    def getBelType(self, bel):
        return "TRELLIS_FF" if bel.split(".")[-1].startswith("FF") else "TRELLIS_COMB"

    def getBelLocation(self, bel):
        x, y, site = bel.split("/")
        slice_name, position = site.split(".")
        z = "ABCD".index(slice_name[-1]) * 4 + ("K0", "K1", "FF0", "FF1").index(position)
        return Location(int(x[1:]), int(y[1:]), z)

    def checkBelAvail(self, bel):
        return bel not in self.bound

    # nextpnr stops on an assertion for either misuse
    def bindBel(self, bel, cell, strength):
        if bel in self.bound:
            raise RuntimeError("bindBel: %s at %s, which holds %s" % (cell.name, bel, self.bound[bel].name))
        self.bound[bel] = cell
        cell.bel = bel
        cell.belStrength = strength

    def unbindBel(self, bel):
        if bel not in self.bound:
            raise RuntimeError("unbindBel: %s holds no cell" % bel)
        cell = self.bound.pop(bel)
        cell.bel = None
        cell.belStrength = STRENGTH_NONE

    def isBelLocationValid(self, bel, explain=False):
        """The two flops of a slice must share their CLK, LSR and CE nets."""
        slice_site = bel.rsplit(".", 1)[0]
        flops = [self.bound.get(slice_site + ".FF%d" % index) for index in range(2)]
        if None in flops:
            return True
        return control_nets(flops[0]) == control_nets(flops[1])


def control_nets(cell):
    nets = []
    for port in ("CLK", "LSR", "CE"):
        net = cell.ports[port].net if port in cell.ports else None
        nets.append(None if net is None else net.name)
    return tuple(nets)


def datapath(constant_type="GND", fir_lanes=5, feeds=True):
    """The multipliers of rfe_top (106 with five FIR lanes), each with two pins
    on each constant."""
    ctx = Context()
    for value, kind in ((0, constant_type), (1, "VCC")):
        ctx.createCell("constant%d" % value, kind)
        ctx.createNet("constant%d_net" % value)
        ctx.connect("constant%d_net" % value, "constant%d" % value, "Y", output=True)
    names = []
    for chain in range(8):
        for part, count in (("front.nco_mixer", 3), ("front.decimator", fir_lanes), ("canceller", 3), ("agc", 1)):
            names += ["datapath.chain[%d].%s.multiplier_%d" % (chain, part, index) for index in range(count)]
    for band in range(2):
        names += ["datapath.band_estimator[%d].estimator.multiplier_%d" % (band, index) for index in range(4)]
        if feeds:
            names += ["datapath.band_estimator[%d].feed.level_multiplier" % band]
    for name in names:
        ctx.createCell(name, "MULT18X18D")
        for port in ("RST0", "SOURCEA"):
            ctx.connect("constant0_net", name, port)
        for port in ("CE0", "SIGNEDA"):
            ctx.connect("constant1_net", name, port)
    return ctx


def capture(pointer_flops=9, pad_row=0, detours=1, lut_fixed_at=None):
    """Read capture cells, the strobe detour LUT and the nine DQ and RWDS pads
    on the top edge."""
    ctx = Context()
    names = ["capture.pins.first_byte_TRELLIS_FF_Q" + ("" if bit == 0 else "_%d" % bit) for bit in range(8)]
    names += ["capture.pins.strobe_memory.0.%d$RAMW_SLICE" % word for word in range(4)]
    names += ["capture.pins.strobe_memory.0.%d$DPRAM_COMB0" % word for word in range(4)]
    names += ["capture.pins.strobe_wr_gray_TRELLIS_FF_Q" + ("" if bit == 0 else "_%d" % bit)
              for bit in range(pointer_flops)]
    names += ["capture.pins.strobe_wr_gray_TRELLIS_FF_Q_DI_LUT4_Z"]
    for name in names:
        ctx.createCell(name, "TRELLIS_FF")
    ctx.createCell("capture.pins.strobe_wr_binary_next_CCU2C_S0$CCU2_COMB1", "TRELLIS_COMB")
    for index in range(detours):
        ctx.createCell("capture.pins.rwds_detour_LUT4_Z" + ("" if index == 0 else "_%d" % index), "TRELLIS_COMB")
    for bit in range(8):
        ctx.createNet("capture.pins.dq_delayed[%d]" % bit)
        ctx.connect("capture.pins.dq_delayed[%d]" % bit, names[bit], "M")
    ctx.createCell("capture.pins.strobe_wr_gray_TRELLIS_FF_Q_1_DI_LUT4_Z", "TRELLIS_COMB")
    ctx.createNet("capture.pins.strobe_wr_gray_next[1]")
    ctx.connect("capture.pins.strobe_wr_gray_next[1]", "capture.pins.strobe_wr_gray_TRELLIS_FF_Q_1_DI_LUT4_Z", "F",
                output=True)
    ctx.connect("capture.pins.strobe_wr_gray_next[1]", "capture.pins.strobe_wr_gray_TRELLIS_FF_Q_1", "DI")
    if lut_fixed_at:
        ctx.cell_map["capture.pins.strobe_wr_gray_TRELLIS_FF_Q_1_DI_LUT4_Z"].setAttr("BEL", lut_fixed_at)
    for index, pad in enumerate(["hr_dq[%d]" % bit for bit in range(8)] + ["hr_rwds"]):
        buffer = ctx.createCell(pad + "$tr_io", "TRELLIS_IO")
        buffer.setAttr("BEL", "X%d/Y%d/PIOA" % (70 + 2 * index, pad_row))
        ctx.createNet(pad)
        ctx.connect(pad, pad + "$tr_io", "B")
    return ctx


def run_ties(ctx):
    with open(os.path.join(FLOW, "dsp_ties.py")) as handle:
        code = compile(handle.read(), "dsp_ties.py", "exec")
    exec(code, {"ctx": ctx, "__name__": "dsp_ties"})


# ============================================================================
# Cases
# ============================================================================

passed = 0
failed = 0
missed = 0


def expect(name, function, error=None):
    """Runs function; it must raise error (a pattern) or, without one, return True."""
    global passed, failed
    try:
        result = function()
        outcome = "no error" if result else "wrong result"
    except RuntimeError as raised:
        outcome = str(raised)
        result = None
    good = bool(re.search(error, outcome)) if error else result is True
    passed += good
    failed += not good
    print("%s %s: %s" % ("PASS" if good else "FAIL", name, outcome if error or not good else "as planned"))


def expect_miss(name, function):
    """A listed miss: a failure is reported as MISS and not counted, and a
    pass fails the run, so the list cannot go stale."""
    global passed, failed, missed
    try:
        result = function()
        outcome = "no error" if result else "wrong result"
    except RuntimeError as raised:
        outcome = str(raised)
        result = None
    if result is True:
        failed += 1
        print("FAIL %s: passes, but it is listed as a known miss" % name)
    else:
        missed += 1
        print("MISS %s (known issue): %s" % (name, outcome))


def ties_good():
    ctx = datapath()
    run_ties(ctx)
    ties = [name for name, cell in ctx.cells if cell.type == "LUT4"]
    blocks = {name: dsp_plan.block_of(bel) for name, bel in dsp_plan.multiplier_plan(ctx)}
    for name in blocks:
        for port in ("RST0", "SOURCEA", "CE0", "SIGNEDA"):
            driver = ctx.cell_map[name].ports[port].net.driver.cell
            row, x = blocks[name]
            value = 1 if port in ("CE0", "SIGNEDA") else 0
            if driver.name != "dsp_tie_X%d_Y%d_%d" % (x, row, value) or \
                    driver.params["INIT"] != str(value) * 16:
                return False
    return len(ties) == 56 and not ctx.net_map["constant0_net"].users


def ties_without_constants():
    run_ties(datapath(constant_type="$const"))


def plan_with_count(count, fir_lanes):
    """Multiplier plan of a stand-in with the chain count taken from the
    environment as nextpnr would see it."""
    saved = os.environ.pop("DSP_CHAIN_MULTIPLIERS", None)
    if count is not None:
        os.environ["DSP_CHAIN_MULTIPLIERS"] = count
    try:
        return dsp_plan.multiplier_plan(datapath(fir_lanes=fir_lanes))
    finally:
        os.environ.pop("DSP_CHAIN_MULTIPLIERS", None)
        if saved is not None:
            os.environ["DSP_CHAIN_MULTIPLIERS"] = saved


def five_lanes_good():
    plan = dict(plan_with_count(None, fir_lanes=5))
    bels = list(plan.values())
    return (len(plan) == 106 and len(set(bels)) == 106
            and plan["datapath.chain[0].agc.multiplier_0"] == "X27/Y10/MULT18_5"
            and plan["datapath.chain[7].front.decimator.multiplier_4"] == "X45/Y58/MULT18_5")


def region_good():
    ctx = capture()
    io_placement.constrain(ctx)
    (x0, y0, x1, y1), cells = ctx.regions["read_capture"]
    return (x0, y0, x1, y1) == (66, 2, 90, 8) and len(cells) == 28


def capture_flops_fixed():
    """Each first_byte flop in row Y2 in its DQ pad's column, the pointer
    flops in row Y3, every one in a slice of its own."""
    ctx = capture()
    io_placement.constrain(ctx)
    bels = {name: cell.attrs.get("BEL") for name, cell in ctx.cells if cell.type == "TRELLIS_FF"
            and ("first_byte" in name or "strobe_wr_" in name) and "LUT4" not in name}
    columns = [70 + 2 * bit for bit in range(8)]
    first = all(bels["capture.pins.first_byte_TRELLIS_FF_Q" + ("" if bit == 0 else "_%d" % bit)] ==
                "X%d/Y2/SLICEA.FF0" % columns[bit] for bit in range(8))
    pointers = [bel for name, bel in bels.items() if "strobe_wr_" in name]
    return (first and len(pointers) == 9 and all(bel and "/Y3/" in bel for bel in pointers)
            and len(set(bels.values())) == len(bels))


def input_lut_fixed():
    """The LUT on a fixed pointer flop's DI input in K0 of the flop's slice."""
    ctx = capture()
    io_placement.constrain(ctx)
    flop = ctx.cell_map["capture.pins.strobe_wr_gray_TRELLIS_FF_Q_1"].attrs["BEL"]
    lut = ctx.cell_map["capture.pins.strobe_wr_gray_TRELLIS_FF_Q_1_DI_LUT4_Z"].attrs.get("BEL")
    return flop.endswith(".FF0") and lut == flop[:-len(".FF0")] + ".K0"


def detour_fixed():
    """The strobe detour LUT in row Y2, two columns left of the RWDS pad."""
    ctx = capture()
    io_placement.constrain(ctx)
    return ctx.cell_map["capture.pins.rwds_detour_LUT4_Z"].attrs.get("BEL") == "X84/Y2/SLICEA.K0"


def clear_of_capture(table):
    """Every planned DSP block of a table lies outside the columns of the read
    capture region in the DSP row nearest to it."""
    ctx = capture()
    io_placement.constrain(ctx)
    (left, top, right, bottom), cells = ctx.regions["read_capture"]
    saved = dsp_plan.CHAIN_BLOCKS
    dsp_plan.CHAIN_BLOCKS = table
    try:
        plan = plan_with_count("12", fir_lanes=5)
    finally:
        dsp_plan.CHAIN_BLOCKS = saved
    nearest = min(row for row, blocks in table.values() if row > bottom)
    for name, bel in plan:
        row, x = dsp_plan.block_of(bel)
        # A block spans eight columns, the ALU54B at x+7 included
        if row == nearest and x <= right and x + 7 >= left:
            raise RuntimeError("%s at X%d/Y%d lies below the read capture region X%d to X%d" % (
                name, x, row, left, right))
    return True


release_table = dict(dsp_plan.CHAIN_BLOCKS)
release_table[2] = (10, [69, 78, 87])

expect("ties, 106 multipliers", ties_good)
expect("ties, constants not found", ties_without_constants, r"no multiplier pin on the GND constant")
expect("plan, five FIR lanes, 12 a chain", five_lanes_good)
expect("plan, five FIR lanes against an override of 11", lambda: plan_with_count("11", fir_lanes=5),
       r"chain 0 has 12 multipliers, the plan has 11")
expect("plan, four FIR lanes against the count of 12", lambda: plan_with_count(None, fir_lanes=4),
       r"chain 0 has 11 multipliers, the plan has 12")
expect("plan, four FIR lanes with an override of 11", lambda: len(plan_with_count("11", fir_lanes=4)) == 98)
expect("plan, feeds without their level multipliers",
       lambda: dsp_plan.multiplier_plan(datapath(feeds=False)), r"feed 0 has 0 multipliers, the plan has 1")
expect("plan, count beyond the chain's blocks", lambda: plan_with_count("13", fir_lanes=5),
       r"DSP_CHAIN_MULTIPLIERS is '13', the plan takes 1 to 12")
expect("plan, chain 2 clear of the read capture region", lambda: clear_of_capture(dsp_plan.CHAIN_BLOCKS))
expect("plan, chain 2 in row Y10 below the read capture region", lambda: clear_of_capture(release_table),
       r"chain\[2\]\.front\.nco_mixer\.multiplier_0 at X69/Y10 lies below the read capture region")
expect("capture region, nine pads", region_good)
expect("capture region, extra pointer flop", lambda: io_placement.constrain(capture(pointer_flops=10)),
       r"10 read capture cells match .*strobe_wr_")
expect("capture region, pads off the top edge", lambda: io_placement.constrain(capture(pad_row=5)),
       r"not all on the top edge")
expect("capture flops, fixed beside their pads", capture_flops_fixed)
expect("capture flops, LUT on DI fixed in the flop's slice", input_lut_fixed)
expect("capture flops, LUT on DI fixed elsewhere already",
       lambda: io_placement.constrain(capture(lut_fixed_at="X10/Y10/SLICEA.K0")),
       r"strobe_wr_gray_TRELLIS_FF_Q_1 is fixed at X10/Y10/SLICEA.K0 already")
expect("strobe detour, fixed beside the RWDS pad", detour_fixed)
expect("strobe detour, missing", lambda: io_placement.constrain(capture(detours=0)),
       r"0 strobe detour LUTs found")
expect("strobe detour, two", lambda: io_placement.constrain(capture(detours=2)),
       r"2 strobe detour LUTs found")


def first_byte_unconnected():
    ctx = capture()
    ctx.disconnectPort("capture.pins.first_byte_TRELLIS_FF_Q_3", "M")
    io_placement.constrain(ctx)


expect("capture flops, a first_byte flop without its DQ input", first_byte_unconnected,
       r"first_byte_TRELLIS_FF_Q_3 takes no single DQ input")



# ============================================================================
# Outlier flops on a grid of logic tiles
# ============================================================================

def flop_site(x, y, slot=0):
    return "X%d/Y%d/SLICE%s.FF%d" % (x, y, "ABCD"[slot // 2], slot % 2)


def lut_site(x, y, slot=0):
    return "X%d/Y%d/SLICE%s.K%d" % (x, y, "ABCD"[slot // 2], slot % 2)


def add_cell(ctx, name, kind, bel, strength=STRENGTH_WEAK, **pins):
    """A placed cell whose Q or F output drives its net and whose other pins
    are loads."""
    cell = ctx.createCell(name, kind)
    for port, net in pins.items():
        if net not in ctx.net_map:
            ctx.createNet(net)
        ctx.connect(net, name, port, output=port in ("Q", "F"))
    ctx.bindBel(bel, cell, strength)
    return cell


def add_flop(ctx, name, bel, strength=STRENGTH_WEAK, CLK="clk", **pins):
    return add_cell(ctx, name, "TRELLIS_FF", bel, strength, CLK=CLK, **pins)


def add_lut(ctx, name, bel, **pins):
    return add_cell(ctx, name, "TRELLIS_COMB", bel, **pins)


def register_design(name="bank.state_TRELLIS_FF_Q", set_size=4, strength=STRENGTH_WEAK, data_port="M"):
    """One flop of a register at X2/Y2, far from its logic around X31/Y20, and
    the other flops of its control set among that logic."""
    ctx = Context(48, 32)
    add_lut(ctx, "bank.next_LUT4_Z", lut_site(30, 20), F="bank.next")
    add_lut(ctx, "bank.enable_LUT4_Z", lut_site(31, 21), F="bank.enable")
    add_lut(ctx, "bank.reset_LUT4_Z", lut_site(30, 21), F="bank.reset")
    add_lut(ctx, "bank.use_LUT4_Z", lut_site(31, 20), A="bank.state")
    pins = {data_port: "bank.next", "Q": "bank.state", "CE": "bank.enable", "LSR": "bank.reset"}
    add_flop(ctx, name, flop_site(2, 2), strength, **pins)
    tiles = [(31, 20), (32, 21), (30, 19), (33, 20), (31, 22)]
    for index in range(set_size - 1):
        x, y = tiles[index // 8]
        add_flop(ctx, "bank.count_TRELLIS_FF_Q_%d" % index, flop_site(x, y, index % 8),
                 M="bank.next", CE="bank.enable", LSR="bank.reset")
    return ctx


def synchronizer_design():
    """A two-flop synchronizer whose second flop sits between its ends."""
    ctx = Context(48, 32)
    add_lut(ctx, "link.request_LUT4_Z", lut_site(4, 5), F="link.request")
    add_flop(ctx, "link.request_meta_TRELLIS_FF_Q", flop_site(5, 5), M="link.request", Q="link.request_meta")
    add_flop(ctx, "link.request_sync_TRELLIS_FF_Q", flop_site(25, 15), M="link.request_meta",
             Q="link.request_sync")
    add_lut(ctx, "link.start_LUT4_Z", lut_site(45, 25), A="link.request_sync")
    return ctx


def edge_design(distance):
    """A flop whose only load lies distance tiles to its left."""
    ctx = Context(48, 32)
    add_flop(ctx, "edge.flag_TRELLIS_FF_Q", flop_site(20 + distance, 10), Q="edge.flag")
    add_lut(ctx, "edge.use_LUT4_Z", lut_site(20, 10), A="edge.flag")
    return ctx


def enable_design(pins):
    """A flop at X2/Y2 whose only scored net is an enable of pins pins, its
    driver and other loads around X30/Y20."""
    ctx = Context(48, 32)
    add_lut(ctx, "hold.enable_LUT4_Z", lut_site(29, 20), F="hold.enable")
    for index in range(pins - 2):
        add_lut(ctx, "hold.use_LUT4_Z_%d" % index, lut_site(30 + index // 16, 20 + index // 8 % 2, index % 8),
                A="hold.enable")
    add_flop(ctx, "hold.flag_TRELLIS_FF_Q", flop_site(2, 2), CE="hold.enable")
    return ctx


def crowd_design(outliers=1, free_slices=0):
    """Outliers of control sets of their own far right of their logic at
    X20/Y15, every slice within 12 tiles of it holding a flop of another
    control set in FF0, except for free_slices slices of X20/Y15."""
    ctx = Context(48, 32)
    empty = ["X20/Y15/SLICE%s" % slice_name for slice_name in "DC"[:free_slices]]
    for x in range(8, 33):
        for y in range(3, 28):
            for slot in range(0, 8, 2):
                bel = flop_site(x, y, slot)
                if bel.rsplit(".", 1)[0] not in empty:
                    add_flop(ctx, "filler_X%d_Y%d_%d" % (x, y, slot), bel, LSR="filler.reset")
    for index in range(outliers):
        prefix = "crowd.flag_%d" % index
        add_lut(ctx, prefix + ".next_LUT4_Z", lut_site(20, 14, index), F=prefix + ".next")
        add_lut(ctx, prefix + ".use_LUT4_Z", lut_site(20, 16, index), A=prefix + ".state")
        add_lut(ctx, prefix + ".enable_LUT4_Z", lut_site(21, 15, index), F=prefix + ".enable")
        add_flop(ctx, prefix + "_TRELLIS_FF_Q", flop_site(44, 2 + 6 * index), M=prefix + ".next",
                 Q=prefix + ".state", CE=prefix + ".enable")
    return ctx


def chain_design():
    """Two flops in a chain: the first far right of its driver at X2/Y10, the
    second beside that driver and short of its load at X20/Y10."""
    ctx = Context(48, 32)
    add_lut(ctx, "chain.source_LUT4_Z", lut_site(2, 10), F="chain.source")
    add_flop(ctx, "chain.first_TRELLIS_FF_Q", flop_site(46, 10), M="chain.source", Q="chain.first")
    add_flop(ctx, "chain.second_TRELLIS_FF_Q", flop_site(4, 10), M="chain.first", Q="chain.second")
    add_lut(ctx, "chain.use_LUT4_Z", lut_site(20, 10), A="chain.second")
    return ctx


def wide_input_design():
    """A flop inside the box of its M net, which spans X4 to X44 in row Y4,
    and far below its output loads and its enable in row Y28."""
    ctx = Context(48, 32)
    add_lut(ctx, "wide.next_LUT4_Z", lut_site(4, 4), F="wide.next")
    add_lut(ctx, "wide.compare_LUT4_Z", lut_site(44, 4), A="wide.next")
    add_flop(ctx, "wide.state_TRELLIS_FF_Q", flop_site(24, 4), M="wide.next", Q="wide.state", CE="wide.enable")
    add_lut(ctx, "wide.use_LUT4_Z", lut_site(24, 28), A="wide.state")
    add_lut(ctx, "wide.check_LUT4_Z", lut_site(26, 28), A="wide.state")
    add_lut(ctx, "wide.enable_LUT4_Z", lut_site(25, 28), F="wide.enable")
    add_lut(ctx, "wide.other_next_LUT4_Z", lut_site(25, 28, 1), F="wide.other_next")
    add_flop(ctx, "wide.other_TRELLIS_FF_Q", flop_site(25, 28), M="wide.other_next", CE="wide.enable")
    return ctx


def outlier_script(replace=(), **limits):
    """outlier_flops.py loaded afresh, with text replaced and limits set for a
    planted fault."""
    with open(os.path.join(FLOW, "outlier_flops.py")) as handle:
        text = handle.read()
    for old, new in replace:
        if text.count(old) != 1:
            raise RuntimeError("plant does not apply, %r found %d times" % (old, text.count(old)))
        text = text.replace(old, new)
    module = types.ModuleType("outlier_flops")
    exec(compile(text, "outlier_flops.py", "exec"), module.__dict__)
    for key, value in limits.items():
        if not hasattr(module, key):
            raise RuntimeError("plant does not apply, outlier_flops.py has no %s" % key)
        setattr(module, key, value)
    return module


def pin_points(ctx, net, positions):
    cells = [net.driver.cell] + [user.cell for user in net.users]
    points = []
    for cell in cells:
        if cell is not None and positions.get(cell.name):
            location = ctx.getBelLocation(positions[cell.name])
            points.append((location.x, location.y))
    return points


def box_of(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return min(xs), min(ys), max(xs), max(ys)


def net_sum(ctx, cell, positions):
    """Half-perimeters of the nets on the flop's M, Q, CE and LSR pins."""
    total = 0
    for port in ("M", "Q", "CE", "LSR"):
        if port in cell.ports and cell.ports[port].net is not None:
            x0, y0, x1, y1 = box_of(pin_points(ctx, cell.ports[port].net, positions))
            total += x1 - x0 + y1 - y0
    return total


def boxes_holding(ctx, cell, positions):
    """Nets of the flop whose box of other pins holds the flop."""
    location = ctx.getBelLocation(positions[cell.name])
    others = dict(positions)
    others[cell.name] = None
    nets = set()
    for port, info in cell.ports:
        points = [] if info.net is None else pin_points(ctx, info.net, others)
        if points:
            x0, y0, x1, y1 = box_of(points)
            if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                nets.add(info.net.name)
    return nets


def check_bindings(ctx):
    for bel, cell in ctx.bound.items():
        if cell.bel != bel:
            raise RuntimeError("%s is bound at %s and names %s" % (cell.name, bel, cell.bel))
    for name, cell in ctx.cells:
        if cell.bel and ctx.bound.get(cell.bel) is not cell:
            raise RuntimeError("%s names %s, which does not hold it" % (name, cell.bel))
    for bel, cell in ctx.bound.items():
        if bel.endswith(".FF0") and not ctx.isBelLocationValid(bel):
            raise RuntimeError("%s holds flops of two control sets" % bel.rsplit(".", 1)[0])


def run_outliers(ctx, script=None):
    """Runs the script and checks the bindings, the printed lines and each
    move's gain against the placement at its moment."""
    script = script or outlier_script()
    before = {name: cell.bel for name, cell in ctx.cells}
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        moves = script.move_outliers(ctx, STRENGTH_WEAK)
    text = output.getvalue()
    check_bindings(ctx)

    # Each move against the placement of its moment
    positions = dict(before)
    for name, old, new, gain in moves:
        cell = ctx.cell_map[name]
        if old != positions[name] or new == old or cell.bel != new:
            raise RuntimeError("%s is reported moved from %s to %s and lies at %s" % (name, old, new, cell.bel))
        line = "outlier_flops: %s moved from %s to %s, %d tiles shorter" % (name, old, new, gain)
        if line not in text.splitlines():
            raise RuntimeError("no line '%s'" % line)
        held = boxes_holding(ctx, cell, positions)
        was = net_sum(ctx, cell, positions)
        positions[name] = new
        change = was - net_sum(ctx, cell, positions)
        if change != gain or change <= script.MIN_GAIN:
            raise RuntimeError("%s moved from %s to %s, reported %d tiles shorter, its nets changed by %+d tiles" % (
                name, old, new, gain, -change))
        left = held - boxes_holding(ctx, cell, positions)
        if left:
            raise RuntimeError("%s moved from %s to %s out of the box of %s" % (
                name, old, new, ", ".join(sorted(left))))
    for name, cell in ctx.cells:
        if cell.bel != positions[name]:
            raise RuntimeError("%s lies at %s without a move from %s" % (name, cell.bel, positions[name]))
    if not re.search(r"outlier_flops: %d of \d+ outlying flops moved\n" % len(moves), text):
        raise RuntimeError("no summary of %d moves in:\n%s" % (len(moves), text))
    return moves, text


def moved_among_nets(script=None):
    """The far flop moved to X31/Y20, inside the box of every net it joins."""
    ctx = register_design()
    moves, text = run_outliers(ctx, script)
    if len(moves) != 1 or moves[0][0] != "bank.state_TRELLIS_FF_Q":
        raise RuntimeError("bank.state_TRELLIS_FF_Q not moved, moves %s" % moves)
    name, old, new, gain = moves[0]
    location = ctx.getBelLocation(new)
    cell = ctx.cell_map[name]
    positions = {other: placed.bel for other, placed in ctx.cells}
    if (location.x, location.y) != (31, 20) or len(boxes_holding(ctx, cell, positions)) != 5:
        raise RuntimeError("%s moved to %s, not inside every box at X31/Y20" % (name, new))
    return gain == 186 and cell.belStrength == STRENGTH_WEAK


def stays(ctx, name, script=None):
    """The named flop keeps its site and no flop is moved."""
    old = ctx.cell_map[name].bel
    moves, text = run_outliers(ctx, script)
    if moves or ctx.cell_map[name].bel != old:
        raise RuntimeError("%s moved from %s to %s" % (name, old, ctx.cell_map[name].bel))
    return True


def moved(ctx, name):
    moves, text = run_outliers(ctx)
    if [move[0] for move in moves] != [name]:
        raise RuntimeError("moves %s, %s expected alone" % (moves, name))
    return True


def entry_point():
    """The script run as nextpnr runs it, with ctx and STRENGTH_WEAK defined."""
    ctx = register_design()
    with open(os.path.join(FLOW, "outlier_flops.py")) as handle:
        code = compile(handle.read(), "outlier_flops.py", "exec")
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        exec(code, {"ctx": ctx, "STRENGTH_WEAK": STRENGTH_WEAK, "__name__": "outlier_flops"})
    check_bindings(ctx)
    location = ctx.getBelLocation(ctx.cell_map["bank.state_TRELLIS_FF_Q"].bel)
    return ((location.x, location.y) == (31, 20)
            and "outlier_flops: 1 of 1 outlying flops moved" in output.getvalue())


def kept_without_legal_site(script=None):
    """The outlier bound again at its old site, with the kept line."""
    ctx = crowd_design()
    name = "crowd.flag_0_TRELLIS_FF_Q"
    old = ctx.cell_map[name].bel
    moves, text = run_outliers(ctx, script)
    line = "outlier_flops: %s kept at %s, no legal site saves more than 12 tiles" % (name, old)
    cell = ctx.cell_map[name]
    if moves or cell.bel != old or ctx.bound.get(old) is not cell or cell.belStrength != STRENGTH_WEAK:
        raise RuntimeError("%s not kept at %s: moves %s, bound at %s" % (name, old, moves, cell.bel))
    if line not in text.splitlines() or "outlier_flops: 0 of 1 outlying flops moved" not in text:
        raise RuntimeError("no kept line in:\n%s" % text)
    return True


def crowd_shared():
    """Two outliers of five find a slice of their own, three are kept."""
    ctx = crowd_design(outliers=5, free_slices=2)
    moves, text = run_outliers(ctx)
    slices = sorted(move[2].rsplit(".", 1)[0] for move in moves)
    kept = len(re.findall(r" kept at ", text))
    if slices != ["X20/Y15/SLICEC", "X20/Y15/SLICED"] or kept != 3:
        raise RuntimeError("moves %s, %d kept" % (moves, kept))
    return "outlier_flops: 2 of 5 outlying flops moved" in text


expect("outlier flops, far flop of a set of 4 moved into its nets' boxes", moved_among_nets)
expect("outlier flops, run as nextpnr's pre-route script", entry_point)
expect("outlier flops, synchronizer flop between its ends stays",
       lambda: stays(synchronizer_design(), "link.request_sync_TRELLIS_FF_Q"))
expect("outlier flops, flop fed through DI stays",
       lambda: stays(register_design(data_port="DI"), "bank.state_TRELLIS_FF_Q"))
expect("outlier flops, flop fixed by the floorplan stays",
       lambda: stays(register_design(strength=STRENGTH_USER), "bank.state_TRELLIS_FF_Q"))
expect("outlier flops, link slot copy flop stays",
       lambda: stays(register_design(name="link_slot_copy.slot_index_TRELLIS_FF_Q"),
                     "link_slot_copy.slot_index_TRELLIS_FF_Q"))
expect("outlier flops, read capture flop stays",
       lambda: io_placement.CAPTURE_CELLS.search("capture.pins.first_byte_TRELLIS_FF_Q_3") is not None
       and stays(register_design(name="capture.pins.first_byte_TRELLIS_FF_Q_3"),
                 "capture.pins.first_byte_TRELLIS_FF_Q_3"))
expect("outlier flops, far flop of a set of 32 moved",
       lambda: moved(register_design(set_size=32), "bank.state_TRELLIS_FF_Q"))
expect("outlier flops, far flop of a set of 33 stays",
       lambda: stays(register_design(set_size=33), "bank.state_TRELLIS_FF_Q"))
expect("outlier flops, 12 tiles to save stays", lambda: stays(edge_design(12), "edge.flag_TRELLIS_FF_Q"))
expect("outlier flops, 13 tiles to save moved", lambda: moved(edge_design(13), "edge.flag_TRELLIS_FF_Q"))
expect("outlier flops, enable net of 64 pins scored", lambda: moved(enable_design(64), "hold.flag_TRELLIS_FF_Q"))
expect("outlier flops, enable net of 65 pins left out", lambda: stays(enable_design(65), "hold.flag_TRELLIS_FF_Q"))
expect("outlier flops, every slice near its nets on another control set", kept_without_legal_site)
expect("outlier flops, five outliers for two free slices", crowd_shared)

expect("outlier flops, two chained flops, each move judged when made",
       lambda: run_outliers(chain_design()) is not None)

# Known miss
# The script moves a flop by the sum of its nets' half-perimeters, so a flop
# inside the box of its M net leaves it when its other nets gain more
# (README, Known issues, item 62). The case is reported and not counted.
expect_miss("outlier flops, flop inside the box of its M net kept inside it",
            lambda: run_outliers(wide_input_design()) is not None)


def miss_that_passes():
    """A listed miss that passes must fail the run."""
    global passed, failed, missed
    saved = (passed, failed, missed)
    with contextlib.redirect_stdout(io.StringIO()):
        expect_miss("stand-in", lambda: True)
    counted = failed - saved[1]
    passed, failed, missed = saved
    return counted == 1


expect("known miss list, a listed case that passes fails the run", miss_that_passes)

# Planted faults
# Each runs a copy of the script with one rule broken or one limit changed,
# and the case that covers the rule must report the failure.
expect("outlier flops, planted MIN_GAIN of 10,000", lambda: moved_among_nets(outlier_script(MIN_GAIN=10000)),
       r"bank\.state_TRELLIS_FF_Q not moved, moves \[\]")
expect("outlier flops, planted DI rule removed",
       lambda: stays(register_design(data_port="DI"), "bank.state_TRELLIS_FF_Q",
                     outlier_script([('if str(port) == "DI" and info.net is not None:', "if False:")])),
       r"bank\.state_TRELLIS_FF_Q moved from X2/Y2/SLICEA\.FF0 to X3\d/Y\d+/")
expect("outlier flops, planted region cells emptied",
       lambda: stays(register_design(name="link_slot_copy.slot_index_TRELLIS_FF_Q"),
                     "link_slot_copy.slot_index_TRELLIS_FF_Q", outlier_script(REGION_CELLS=[])),
       r"link_slot_copy\.slot_index_TRELLIS_FF_Q moved from X2/Y2/SLICEA\.FF0")
expect("outlier flops, planted slice check removed",
       lambda: kept_without_legal_site(outlier_script([("if ctx.isBelLocationValid(bel, False):", "if True:")])),
       r"X\d+/Y\d+/SLICE[A-D] holds flops of two control sets")


# ============================================================================
# Placement figures on a made-up routed netlist
# ============================================================================

class Netlist:
    """Routed netlist in the form nextpnr writes, built cell by cell."""

    def __init__(self):
        self.cells = {}
        self.nets = {}

    def bit(self, net):
        return self.nets.setdefault(net, len(self.nets) + 2)

    def cell(self, name, kind, site, **pins):
        connections, directions = {}, {}
        for port, net in pins.items():
            output = port.startswith("out_")
            port = port[4:] if output else port
            connections[port] = [self.bit(net)]
            directions[port] = "output" if output else "input"
        attributes = {"NEXTPNR_BEL": site} if site else {}
        self.cells[name] = {"type": kind, "attributes": attributes, "connections": connections,
                            "port_directions": directions}

    def flop(self, name, x, y, slot=0, **pins):
        self.cell(name, "TRELLIS_FF", "X%d/Y%d/SLICE%s.FF%d" % (x, y, "ABCD"[slot // 2], slot % 2), **pins)

    def write(self, path):
        netnames = {net: {"bits": [bit]} for net, bit in self.nets.items()}
        with open(path, "w") as handle:
            json.dump({"modules": {"top": {"cells": self.cells, "netnames": netnames}}}, handle)


def figures_design(leaves=7, pads=9, unplaced=False, memory=True):
    netlist = Netlist()

    # Pads over X70 to X86 on the top edge, so the box is X66 to X90
    names = ["hr_dq[%d]" % bit for bit in range(8)] + ["hr_rwds"]
    for index, pad in enumerate(names[:pads]):
        netlist.cell(pad + "$tr_io", "TRELLIS_IO", "X%d/Y0/PIOA" % (70 + 2 * index), B=pad)

    # Register tree, root at X20/Y20, every leaf 4 tiles right of it with two LSR loads
    netlist.flop("reg_reset.release_sync.rst_out_TRELLIS_FF_Q", 20, 20, out_Q="rst_reg_root")
    units = ["regs", "spi", "capture", "link", "datapath", "adc_a", "adc_b"]
    for index, unit in enumerate(units[:leaves]):
        leaf = "reg_reset_%s.rst_out_TRELLIS_FF_Q" % unit
        netlist.flop(leaf, 24, 20 + index, LSR="rst_reg_root", out_Q="rst_reg_" + unit)
        netlist.flop("%s.state_TRELLIS_FF_Q" % unit, 24, 22 + index, LSR="rst_reg_" + unit)
        netlist.flop("%s.state_TRELLIS_FF_Q_1" % unit, 30, 20 + index, LSR="rst_reg_" + unit)

    # Datapath tree, six branches beside the root, 44 leaves with one LSR load each
    netlist.flop("dp_reset.release_sync.rst_out_TRELLIS_FF_Q", 40, 40, out_Q="rst_dp_root")
    for branch in range(6):
        netlist.flop("dp_reset_branch[%d].copy.q_TRELLIS_FF_Q" % branch, 41, 40 + branch,
                     DI="rst_dp_root", out_Q="rst_dp_branch[%d]" % branch)
    leaf_names = ["dp_reset_%s" % unit for unit in ("adc_a", "adc_b", "top", "link", "capture")]
    leaf_names += ["datapath.reset_%s" % unit for unit in ("common", "config", "agc_stage", "output_stage",
                                                            "estimator", "feed_a", "feed_b")]
    leaf_names += ["datapath.chain[%d].reset_%s" % (chain, part) for chain in range(8)
                   for part in ("chain", "front", "canceller", "agc")]
    for index, leaf in enumerate(leaf_names):
        branch = "rst_dp_branch[%d]" % (index // 8)
        netlist.flop(leaf + ".q_TRELLIS_FF_Q", 42 + index % 8, 40 + index // 8, DI=branch, out_Q=leaf + "_q")
        netlist.flop(leaf + "_load_TRELLIS_FF_Q", 42 + index % 8, 50 + index // 8, LSR=leaf + "_q")

    # Memory tree, root at X60/Y10, six leaves, the first with three LSR loads
    netlist.flop("mem_reset.release_sync.rst_out_TRELLIS_FF_Q", 60, 10, out_Q="rst_mem_root")
    groups = ["status", "control", "write", "read", "cal", "pins"]
    for index, group in enumerate(groups[:6 if memory else 5]):
        prefix = "" if group == "status" else "capture."
        netlist.flop("%smem_reset_%s.rst_out_TRELLIS_FF_Q" % (prefix, group), 60, 11 + index,
                     LSR="rst_mem_root", out_Q="rst_mem_" + group)
        for load in range(3 if index == 0 else 1):
            netlist.flop("capture.controller.%s_TRELLIS_FF_Q_%d" % (group, load), 60 + 10 * load, 11 + index,
                         LSR="rst_mem_" + group)

    # One flop 60 tiles from its only load, one 3 tiles away
    netlist.flop("link.phase_ok_TRELLIS_FF_Q", 5, 5, out_Q="phase_ok")
    netlist.cell("link.enable_LUT4_Z", "TRELLIS_COMB", "X40/Y30/SLICEA.K0", A="phase_ok")
    netlist.flop("link.count_TRELLIS_FF_Q", 100, 60, out_Q="count")
    netlist.cell("link.count_LUT4_Z", "TRELLIS_COMB", "X101/Y62/SLICEA.K0", A="count")

    # Capture region: a first_byte flop and a chain 1 LUT in one slice, a common LUT in another
    netlist.flop("capture.pins.first_byte_TRELLIS_FF_Q", 70, 2, M="dq_delayed[0]")
    netlist.cell("datapath.chain[1].front.sum_LUT4_Z", "TRELLIS_COMB", "X70/Y2/SLICEA.K1", A="sum")
    netlist.cell("datapath.common_LUT4_Z", "TRELLIS_COMB", "X90/Y8/SLICED.K0", A="sum")
    netlist.cell("datapath.outside_LUT4_Z", "TRELLIS_COMB", "X91/Y8/SLICEA.K0", A="sum")
    if unplaced:
        netlist.cell("datapath.lost_LUT4_Z", "TRELLIS_COMB", None, A="sum")
    return netlist


def tilegrid(path):
    """Logic tiles over rows 2 to 8 and columns 60 to 95, one DSP tile in the box."""
    grid = {"R%dC%d:PLC2" % (row, column): {"type": "PLC2"} for row in range(2, 9) for column in range(60, 96)}
    grid["R5C80:TAP_DRIVE"] = {"type": "TAP_DRIVE"}
    del grid["R5C80:PLC2"]
    with open(path, "w") as handle:
        json.dump(grid, handle)


def figures_text(netlist=None, path=None):
    with tempfile.TemporaryDirectory(prefix="placement_figures_") as folder:
        grid = os.path.join(folder, "tilegrid.json")
        tilegrid(grid)
        if netlist is not None:
            path = os.path.join(folder, "routed.json")
            netlist.write(path)
        saved = sys.argv
        sys.argv = ["placement_figures.py", path, "--tilegrid", grid]
        output = io.StringIO()
        try:
            with contextlib.redirect_stdout(output):
                placement_figures.main()
        except SystemExit as stop:
            raise RuntimeError(str(stop.code))
        finally:
            sys.argv = saved
    return output.getvalue()


def figures_good():
    text = figures_text(figures_design())
    wanted = [r"flops more than 20 tiles  1\n",
              r"flops more than 40 tiles  1\n",
              r"  +60  X5/Y5 +link\.phase_ok_TRELLIS_FF_Q  \(nearest link\.enable_LUT4_Z at X40/Y30\)",
              # Leaf regs: loads at (24, 22) and (30, 20), median (27, 21), mean (2 + 6) / 2
              r"register leaf +X24/Y20 +2 +2 +4\.0 +6 +4\.0  reg_reset_regs\.rst_out_TRELLIS_FF_Q",
              r"register root +X20/Y20 +7 +7 +7\.0 +10 +7\.0  reg_reset\.release_sync",
              r"datapath branch: 6 registers, median distance 2\.5 to 4\.5, largest 8, mean 4\.3",
              # Status leaf loads 0, 10 and 20 tiles away, median X70/Y11
              r"memory +leaf +X60/Y11 +3 +3 +10\.0 +20 +10\.0  mem_reset_status\.rst_out_TRELLIS_FF_Q",
              r"memory +root +X60/Y10 +6 +6 ",
              r"datapath leaf: 44 registers, median distance 10\.0 to 10\.0, largest 10, mean 10\.0",
              r"== Read capture region X66 to X90, Y2 to Y8",
              r"SLICE sites used  2 of 696 \(0\.3 %\)",
              r"cells +3, of which 1 region members",
              r"  +1  datapath\.chain\[1\]\n"]
    for pattern in wanted:
        if not re.search(pattern, text):
            raise RuntimeError("placement_figures output lacks /%s/:\n%s" % (pattern, text))
    return True


expect("placement figures, made-up routed netlist", figures_good)
expect("placement figures, missing file", lambda: figures_text(path="/nonexistent/routed.json"),
       r"placement_figures: cannot read /nonexistent/routed\.json")
expect("placement figures, a cell without placement", lambda: figures_text(figures_design(unplaced=True)),
       r"1 cells without placement .* datapath\.lost_LUT4_Z")
expect("placement figures, a register leaf missing", lambda: figures_text(figures_design(leaves=6)),
       r"6 register reset leaf registers found, 7 expected")
expect("placement figures, a memory reset leaf missing", lambda: figures_text(figures_design(memory=False)),
       r"5 memory reset leaf registers found, 6 expected")
expect("placement figures, RWDS pad missing", lambda: figures_text(figures_design(pads=8)),
       r"HyperRAM DQ and RWDS pads found: hr_dq\[0\]")

print("%d passed, %d failed, %d known misses" % (passed, failed, missed))
sys.exit(1 if failed else 0)
