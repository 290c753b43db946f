import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import pnr_results  # noqa: E402

DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8"]


def place_and_route(folder):
    netlist = folder / "hold_skew.json"
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {ROOT / 'tests/flow/hold/hold_skew.v'}; "
                    f"synth_ecp5 -top hold_skew -json {netlist}"], check=True)
    with open(folder / "nextpnr.log", "w") as log:
        res = subprocess.run(["nextpnr-ecp5", *DEVICE, "--json", str(netlist), "--freq", "100", "--seed", "1",
                              "--write", str(folder / "routed.json"), "--post-route", str(ROOT / "scripts/nextpnr_arcs.py")],
                             stdout=log, stderr=subprocess.STDOUT, env={**os.environ, "AWASH_ARCS": str(folder / "arcs.json")})
    return res.returncode


def test_related_clock_hold(tmp_path):
    code = place_and_route(tmp_path)
    result = pnr_results.parse_log((tmp_path / "nextpnr.log").read_text())

    # nextpnr checks hold between related clocks and fails the run on a violation
    assert code != 0
    assert result["hold_count"] >= 1
    assert ("chain[8]", "clk") in result["hold_paths"]

    # routed clock arrival: the delayed clock reaches its registers later than the input clock reaches its own,
    # so the physical hold hazard is from clk into chain[8], the direction nextpnr does not flag
    arcs = json.loads((tmp_path / "arcs.json").read_text())
    def arc(net, cell, port):
        return next(d for c, p, d in arcs[net]["users"] if c == cell and p == port)
    early = arc("clk$TRELLIS_IO_IN", "capture_early_TRELLIS_FF_Q", "CLK")
    chain = arc("clk$TRELLIS_IO_IN", "g_delay[0].u_buf", "A")
    chain += sum(users[0][2] for name, net in arcs.items() if name.startswith("chain[") and name != "chain[8]"
                 for users in [net["users"]])
    late = chain + arc("chain[8]", "capture_late_TRELLIS_FF_Q", "CLK")
    assert late > early
    assert ("clk", "chain[8]") not in result["hold_paths"]
