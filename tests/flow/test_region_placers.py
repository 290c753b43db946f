import json
import pathlib
import re
import subprocess

import pytest

DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8"]
REGION = (100, 50, 115, 65)

COUNTERS = """\
module counters(input clk, input [7:0] a, output reg [31:0] q);
  reg [31:0] c [0:15];
  integer i;
  always @(posedge clk) begin
    for (i = 0; i < 16; i = i + 1) c[i] <= c[i] + a + i;
    q <= c[0] ^ c[1] ^ c[2] ^ c[3] ^ c[4] ^ c[5] ^ c[6] ^ c[7] ^ c[8] ^ c[9] ^ c[10] ^ c[11] ^ c[12] ^ c[13]
         ^ c[14] ^ c[15];
  end
endmodule
"""

PRE_PLACE = f"""\
ctx.createRectangularRegion("corner", {REGION[0]}, {REGION[1]}, {REGION[2]}, {REGION[3]})
for name, cell in ctx.cells:
    if cell.type in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
        ctx.constrainCellToRegion(name, "corner")
"""


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    folder = tmp_path_factory.mktemp("regions")
    (folder / "counters.v").write_text(COUNTERS)
    (folder / "region.py").write_text(PRE_PLACE)
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {folder / 'counters.v'}; synth_ecp5 -top counters "
                    f"-json {folder / 'counters.json'}"], check=True)
    return folder


def outside(folder, placer):
    routed = folder / f"{placer}.json"
    subprocess.run(["nextpnr-ecp5", *DEVICE, "--json", str(folder / "counters.json"), "--out-of-context",
                    "--freq", "50", "--seed", "1", "--placer", placer, "--pre-place", str(folder / "region.py"),
                    "--write", str(routed)], check=True, capture_output=True)
    cells = json.loads(routed.read_text())["modules"]["top"]["cells"]
    count = total = 0
    for cell in cells.values():
        if cell["type"] not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            continue
        x, y = map(int, re.match(r"X(\d+)/Y(\d+)/", cell["attributes"]["NEXTPNR_BEL"]).groups())
        total += 1
        count += not (REGION[0] <= x <= REGION[2] and REGION[1] <= y <= REGION[3])
    assert total > 1000
    return count


@pytest.mark.parametrize("placer", ["static", "heap"])
def test_placer_keeps_region(netlist, placer):
    assert outside(netlist, placer) == 0


def test_annealing_placer_leaves_region(netlist):
    # the flow refuses the floorplan with this placer
    assert outside(netlist, "sa") > 0
