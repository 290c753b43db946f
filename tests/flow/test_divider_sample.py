import importlib.util
import json
import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import cdc_report  # noqa: E402

DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8"]

# the left divider phase check alone: ADC PLL on its site, CLKOS sampled on the divided CLKOP
CHECK = """\
module divider_sample(input bunch_clk_p, output q);
  wire clkop, clkos, eclk, divided, clk;
  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(6), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0), .CLKOP_ENABLE("ENABLED"),
    .CLKOS_DIV(12), .CLKOS_CPHASE(12), .CLKOS_FPHASE(0), .CLKOS_ENABLE("ENABLED")
  ) \\u_clocks.u_pll_adc (
    .CLKI(bunch_clk_p), .CLKFB(clkop), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clkop), .CLKOS(clkos), .CLKOS2(), .CLKOS3(), .LOCK(), .INTLOCK(), .REFCLK(), .CLKINTFB());
  ECLKSYNCB \\u_clocks.u_eclksync (.ECLKI(clkop), .STOP(1'b0), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) \\u_clocks.u_clkdiv (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(divided));
  DCCA \\u_clocks.u_dcc (.CLKI(divided), .CE(1'b1), .CLKO(clk));
  reg \\u_clocks.u_check_proc.sample_main , \\u_clocks.u_check_proc.last ;
  reg [1:0] \\u_clocks.u_check_proc.count ;
  always @(posedge clk) begin
    \\u_clocks.u_check_proc.sample_main <= clkos;
    \\u_clocks.u_check_proc.last <= \\u_clocks.u_check_proc.sample_main ;
    \\u_clocks.u_check_proc.count <= \\u_clocks.u_check_proc.sample_main ? 2'd0 : \\u_clocks.u_check_proc.count + 2'd1;
  end
  assign q = \\u_clocks.u_check_proc.last ^ \\u_clocks.u_check_proc.count [1];
endmodule
"""

PINS = """\
LOCATE COMP "bunch_clk_p" SITE "AD1";
IOBUF PORT "bunch_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "bunch_clk_p" 40.079 MHz;
LOCATE COMP "q" SITE "P5";
IOBUF PORT "q" IO_TYPE=LVCMOS25;
"""


def floorplan_region():
    spec = importlib.util.spec_from_file_location("floorplan", ROOT / "flow" / "floorplan.py")
    floorplan = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(floorplan)
    return next(region for region in floorplan.REGIONS if region[0] == "proc_check")


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    folder = tmp_path_factory.mktemp("divider")
    (folder / "check.v").write_text(CHECK)
    (folder / "check.lpf").write_text(PINS)
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {folder / 'check.v'}; synth_ecp5 -top divider_sample "
                    f"-json {folder / 'check.json'}"], check=True)
    return folder


def place_and_route(folder, name, region):
    run = folder / name
    run.mkdir()
    cmd = ["nextpnr-ecp5", *DEVICE, "--json", str(folder / "check.json"), "--lpf", str(folder / "check.lpf"),
           "--placer", "static", "--seed", "1", "--write", str(run / "routed.json"),
           "--post-route", str(ROOT / "scripts" / "nextpnr_arcs.py")]
    if region:
        _, prefixes, (x0, y0, x1, y1), _ = floorplan_region()
        (run / "region.py").write_text(
            f"ctx.createRectangularRegion('check', {x0}, {y0}, {x1}, {y1})\n"
            "for name, cell in ctx.cells:\n"
            f"    if name.startswith({prefixes!r}):\n"
            "        ctx.constrainCellToRegion(name, 'check')\n")
        cmd += ["--pre-place", str(run / "region.py")]
    with open(run / "nextpnr.log", "w") as log:
        subprocess.run(cmd, stdout=log, stderr=subprocess.STDOUT, check=True,
                       env={**os.environ, "AWASH_ARCS": str(run / "arcs.json")})
    return run


def sample_row(run):
    return next(line for line in (run / "crossings.md").read_text().splitlines()
                if "| `u_clocks.u_check_proc.sample_main` |" in line)


def test_sample_beside_the_divider_meets_the_window(netlist):
    run = place_and_route(netlist, "region", region=True)
    assert cdc_report.main([str(run)]) == 0
    row = sample_row(run)
    assert "| single register | divider phase sample | route " in row and row.endswith("| pass |")


def test_sample_placed_freely_misses_the_window(netlist):
    run = place_and_route(netlist, "free", region=False)
    assert cdc_report.main([str(run)]) == 1
    assert sample_row(run).endswith("| fail: over the bound |")
    arcs = json.loads((run / "arcs.json").read_text())
    assert max(delay for net in arcs.values() if net["driver"][1] == "CLKOS" for _, _, delay in net["users"]) > 3.4


@pytest.mark.parametrize("floorplan", [True, False])
def test_full_run_of_the_check(netlist, tmp_path, monkeypatch, floorplan):
    # the release target end to end on this design: two seeds, reports, summary and verdict
    import flow

    region = floorplan_region()
    _, prefixes, (x0, y0, x1, y1), _ = region
    regions = tmp_path / "regions.py"
    regions.write_text(f"REGIONS = [{region!r}]\n"
                       "if 'ctx' in globals():\n"
                       f"    ctx.createRectangularRegion('check', {x0}, {y0}, {x1}, {y1})\n"
                       "    for name, cell in ctx.cells:\n"
                       f"        if name.startswith({prefixes!r}):\n"
                       "            ctx.constrainCellToRegion(name, 'check')\n")
    monkeypatch.setattr(flow, "BUILD", tmp_path / "flow")
    monkeypatch.setattr(flow, "LPF", netlist / "check.lpf")
    monkeypatch.setattr(flow, "FLOORPLAN", regions)
    monkeypatch.setattr(flow, "synth", lambda top: netlist / "check.json")
    monkeypatch.setattr(flow, "content_key", lambda paths, extra: str(abs(hash((tuple(p.read_bytes() for p in paths),
                                                                                 tuple(map(str, extra)))))))
    assert flow.full("divider_sample", [1, 2], 2, floorplan, committed=1) is floorplan
    summary = (tmp_path / "flow" / "full" / "summary.md").read_text()
    assert "Committed seed 1: " + ("pass" if floorplan else "fail") in summary
    assert "| 1 | routed | 0 |" in summary and "| 2 | routed | 0 |" in summary
    for seed in (1, 2):
        for name in (f"placement-seed{seed}.png", f"causes-seed{seed}.md", f"crossings-seed{seed}.md"):
            assert (tmp_path / "flow" / "full" / name).exists()
