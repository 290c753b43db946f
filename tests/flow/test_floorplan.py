import importlib.util
import pathlib
import re
import shutil
import types

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]


def load(pinmap=None):
    spec = importlib.util.spec_from_file_location("floorplan", ROOT / "flow" / "floorplan.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    if pinmap is not None:
        module.REGIONS = module.regions(module.pin_spans(pinmap))
    return module


floorplan = load()

# site columns and rows of the LFE5U-85F as nextpnr-ecp5 lists them
RAM_ROWS = (22, 46, 70, 82)
RAM_COLUMNS = (4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55, 58, 60,
               62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107, 109, 111, 114, 116,
               118, 120)
MULT_ROWS = (10, 34, 58)
MULT_COLUMNS = (4, 5, 8, 9, 13, 14, 17, 18, 22, 23, 26, 27, 31, 32, 35, 36, 40, 41, 44, 45, 49, 50, 53, 54, 58, 59,
                62, 63, 69, 70, 73, 74, 78, 79, 82, 83, 87, 88, 91, 92, 96, 97, 100, 101, 105, 106, 109, 110, 114,
                115, 118, 119)


def ports(name):
    """Carry cells of one chain that the packer renamed: only their nets name the unit."""
    def port(kind, net):
        return types.SimpleNamespace(first=kind, second=types.SimpleNamespace(net=types.SimpleNamespace(name=net)))

    chain = {"$nextpnr_CCU2C_7$CCU2_COMB0": [port("FCO", "$nextpnr_CCU2C_7$CCU2_FCI_INT"),
                                             port("F", "u_core.u_halo_links.delay_count[0]")],
             "$nextpnr_CCU2C_7$CCU2_COMB1": [port("FCI", "$nextpnr_CCU2C_7$CCU2_FCI_INT"),
                                             port("FCO", "$nextpnr_CCU2C_7$COUT")],
             "$nextpnr_CCU2C_8$CCU2_COMB0": [port("FCI", "$nextpnr_CCU2C_7$COUT"), port("F", "u_core.other[1]")],
             "$nextpnr_CCU2C_9$CCU2_COMB0": [port("F", "u_core.u_proc_timing.count[2]")]}
    return chain.get(name, [])


class Context:
    """The part of nextpnr's Python API that the floorplan uses, on the site grid of the LFE5U-85F."""

    def __init__(self, cells):
        self.bels = []
        for y in range(2, 94):
            for x in range(2, 125):
                for kind in ("TRELLIS_COMB", "TRELLIS_FF"):
                    self.bels += [(kind, x, y)] * 8
                self.bels.append(("TRELLIS_RAMW", x, y))
        self.bels += [("DP16KD", x, y) for y in RAM_ROWS for x in RAM_COLUMNS]
        self.bels += [("MULT18X18D", x, y) for y in MULT_ROWS for x in MULT_COLUMNS]
        self.cells = [(name, types.SimpleNamespace(type=kind, bel=None, ports=ports(name))) for name, kind in cells]
        self.regions = {}
        self.constrained = {}

    def getBels(self):
        return range(len(self.bels))

    def getBelType(self, bel):
        return self.bels[bel][0]

    def getBelLocation(self, bel):
        return types.SimpleNamespace(x=self.bels[bel][1], y=self.bels[bel][2])

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        self.constrained[cell] = region


def image_cells(pedestal_rams=80, filter_mults=100):
    """Cells per unit after packing, from the synthesis of the image (LUTs plus two per carry cell)."""
    cells = []
    units = {"adc": ("u_core.u_adc_frontend.", 3448, 0, 0), "pedestal": ("u_core.u_pedestal_baseline.", 5635,
             pedestal_rams, 0), "filter": ("u_core.u_filter_bank.", 6336, 1, filter_mults),
             "calibration": ("u_core.u_timing_calib.", 3788, 0, 14), "gather": ("u_core.u_gather_veto.", 3970, 0, 0),
             "halo": ("u_core.u_halo_links.", 4182, 0, 0), "trigger": ("u_core.u_trigger_out.", 988, 0, 0),
             "readout": ("u_core.u_readout.", 3518, 35, 0), "ethernet": ("u_eth.", 3656, 4, 0),
             "proc_check": ("u_clocks.u_check_proc.", 40, 0, 0), "link_check": ("u_clocks.u_check_link.", 60, 0, 0)}
    for prefix, luts, rams, mults in units.values():
        cells += [(f"{prefix}l{i}", "TRELLIS_COMB") for i in range(luts)]
        cells += [(f"{prefix}f{i}", "TRELLIS_FF") for i in range(luts)]
        cells += [(f"{prefix}r{i}", "DP16KD") for i in range(rams)]
        cells += [(f"{prefix}m{i}", "MULT18X18D") for i in range(mults)]
    cells += [(f"$nextpnr_CCU2C_{n}$CCU2_COMB{k}", "TRELLIS_COMB") for n, k in ((7, 0), (7, 1), (8, 0), (9, 0))]
    return cells + [("u_core.u_tm_adc.slot_TRELLIS_FF_Q", "TRELLIS_FF"), ("u_core.u_proc_timing.slot", "TRELLIS_FF"),
                    ("rst_proc_TRELLIS_FF_Q", "TRELLIS_FF")]


def test_landed_image_fits():
    context = Context(image_cells())
    floorplan.apply(context)
    assert set(context.regions) == {region[0] for region in floorplan.REGIONS}
    assert context.constrained["u_core.u_pedestal_baseline.r79"] == "pedestal"
    assert context.constrained["u_eth.l0"] == "ethernet"
    assert context.constrained["u_core.u_tm_adc.slot_TRELLIS_FF_Q"] == "adc"
    assert "u_core.u_proc_timing.slot" not in context.constrained
    assert "rst_proc_TRELLIS_FF_Q" not in context.constrained
    # a renamed carry chain follows the unit its nets belong to, the whole chain together
    for cell in ("$nextpnr_CCU2C_7$CCU2_COMB0", "$nextpnr_CCU2C_7$CCU2_COMB1", "$nextpnr_CCU2C_8$CCU2_COMB0"):
        assert context.constrained[cell] == "halo"
    assert "$nextpnr_CCU2C_9$CCU2_COMB0" not in context.constrained


@pytest.mark.parametrize("cells", [image_cells(pedestal_rams=89), image_cells(filter_mults=103)])
def test_overfull_region_stops(cells):
    context = Context(cells)
    with pytest.raises(SystemExit):
        floorplan.apply(context)
    assert not context.constrained


def test_unit_without_cells_stops():
    context = Context([cell for cell in image_cells() if not cell[0].startswith("u_core.u_trigger_out.")])
    with pytest.raises(SystemExit):
        floorplan.apply(context)


def test_regions_follow_the_pins():
    regions = {region[0]: region for region in floorplan.REGIONS}
    assert regions["adc"][2][0] == floorplan.LEFT and regions["adc"][2][1] <= 38 and regions["adc"][2][3] >= 71
    assert regions["halo"][2][2] == floorplan.RIGHT and regions["halo"][2][1] <= 38 and regions["halo"][2][3] >= 53
    assert regions["trigger"][2][2] == floorplan.RIGHT and regions["trigger"][2][1] <= 56
    assert regions["ethernet"][2][1] == floorplan.TOP and regions["ethernet"][2][0] <= 71 <= regions["ethernet"][2][2]
    assert "banks 6 and 7" in regions["adc"][3] and "bank 1" in regions["ethernet"][3]
    for name, _, _, reason in floorplan.REGIONS:
        assert reason and "\n" not in reason, name


def test_moved_pins_move_the_region(tmp_path):
    # the halo and trigger pins moved to the left, so their regions follow them there
    pinmap = tmp_path / "pinmap.csv"
    lines = (ROOT / "constraints" / "pinmap.csv").read_text().splitlines()
    adc = [line for line in lines if line.startswith("adc_lane_p[")]
    moved = []
    for line in lines:
        if line.endswith(",halo") or line.endswith(",trigger"):
            fields = line.split(",")
            donor = adc.pop().split(",")
            fields[1], fields[2] = donor[1], donor[2]
            line = ",".join(fields)
        moved.append(line)
    pinmap.write_text("\n".join(moved) + "\n")
    regions = {region[0]: region for region in load(pinmap).REGIONS}
    assert regions["halo"][2][0] == floorplan.LEFT and "banks 6 and 7" in regions["halo"][3]
    assert regions["gather"][2][0] == floorplan.LEFT and regions["trigger"][2][0] == floorplan.LEFT


def test_unknown_pin_stops(tmp_path):
    pinmap = tmp_path / "pinmap.csv"
    shutil.copy(ROOT / "constraints" / "pinmap.csv", pinmap)
    pinmap.write_text(pinmap.read_text().replace("adc_lane_p[0],P5,", "adc_lane_p[0],ZZ99,"))
    with pytest.raises(SystemExit):
        load(pinmap)


def test_named_units_exist():
    core = "".join((ROOT / "rtl" / path).read_text() for path in ("core/awash_core.sv", "top/awash_top.sv",
                                                                 "clock/clock_tree.sv"))
    for name, prefixes, (x0, y0, x1, y1), _ in floorplan.REGIONS:
        assert floorplan.LEFT <= x0 < x1 <= floorplan.RIGHT and floorplan.TOP <= y0 < y1 <= floorplan.BOTTOM, name
        for prefix in prefixes:
            instance = prefix.rstrip(".").split(".")[-1]
            assert re.search(rf"\b{re.escape(instance)}\s*\(", core), instance
