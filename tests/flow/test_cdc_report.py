import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))

import cdc_report  # noqa: E402

CLOCKS = {"$glbnet$clk_eth": 1, "$glbnet$clk_proc": 2}
BRIDGE = "u_eth.u_reg_bridge."


class Design:
    def __init__(self):
        self.cells = {}
        self.netnames = {name: {"bits": [bit]} for name, bit in CLOCKS.items()}
        self.arcs = {}
        self.bit = 10

    def net(self, name):
        self.bit += 1
        self.netnames[name] = {"bits": [self.bit]}
        self.arcs[name] = {"driver": None, "users": []}
        return name

    def connect(self, cell, port, net, direction, delay=0.8):
        if net not in self.netnames:
            self.net(net)
        self.cells[cell]["connections"][port] = [self.netnames[net]["bits"][0]]
        self.cells[cell]["port_directions"][port] = direction
        if direction == "output":
            self.arcs[net]["driver"] = [cell, port]
        else:
            self.arcs[net]["users"].append([cell, port, delay])

    def ff(self, name, clock, d, q, delay=0.8, reset=None, mode="LSR_OVER_CE"):
        cell = f"{name}_TRELLIS_FF_Q"
        self.cells[cell] = {"type": "TRELLIS_FF", "parameters": {"SRMODE": mode},
                            "connections": {"CLK": [CLOCKS[clock]]}, "port_directions": {"CLK": "input"}}
        self.connect(cell, "DI", d, "input", delay)
        self.connect(cell, "Q", q, "output")
        if reset:
            self.connect(cell, "LSR", reset, "input")

    def lut(self, name, inputs, output):
        self.cells[name] = {"type": "TRELLIS_COMB", "parameters": {"MODE": "LOGIC"}, "connections": {},
                            "port_directions": {}}
        for pin, net in zip("ABCD", inputs):
            self.connect(name, pin, net, "input")
        self.connect(name, "F", output, "output")

    def write(self, folder):
        top = {"attributes": {"top": "1"}, "cells": self.cells, "netnames": self.netnames}
        (folder / "routed.json").write_text(json.dumps({"modules": {"top": top}}))
        (folder / "arcs.json").write_text(json.dumps(self.arcs))


def bridge(addr_delay=0.8, ack=True, extra_load=False):
    """Both directions of the register bridge, as the Ethernet document describes them."""
    design = Design()
    eth, proc = "$glbnet$clk_eth", "$glbnet$clk_proc"
    design.ff("u_eth.u_reg_bridge.req", eth, "req_next", "req")
    design.ff(BRIDGE + "req_meta", proc, "req", "req_meta")
    design.ff(BRIDGE + "req_sync", proc, "req_meta", "req_sync")
    if extra_load:
        design.ff(BRIDGE + "peek", proc, "req_meta", "peek")
    design.ff(BRIDGE + "addr", eth, "addr_next", "addr")
    design.ff(BRIDGE + "proc_addr", proc, "addr", "proc_addr", delay=addr_delay)
    design.ff(BRIDGE + "ack", proc, "req_sync", "ack")
    design.ff(BRIDGE + "rsp", proc, "proc_addr", "rsp")
    design.ff(BRIDGE + "decode", proc, "proc_addr", "decode")
    if ack:
        design.ff(BRIDGE + "ack_meta", eth, "ack", "ack_meta")
        design.ff(BRIDGE + "ack_sync", eth, "ack_meta", "ack_sync")
    design.lut(BRIDGE + "take", ["rsp", "addr"], "take")
    design.ff(BRIDGE + "eth_rsp", eth, "take", "eth_rsp")
    # a synchronous clear from the other clock is a data input
    design.ff(BRIDGE + "pending", eth, "req", "pending", reset="rsp")
    design.ff(BRIDGE + "next", eth, "req", "req_next")
    design.lut(BRIDGE + "addr_mux", ["req_next"], "addr_next")
    return design


def rows(folder):
    return [line for line in (folder / "crossings.md").read_text().splitlines() if line.startswith("| `")]


def row(folder, register):
    return next(line for line in rows(folder) if f"| `{register}` |" in line)


def test_documented_crossings_pass(tmp_path):
    bridge().write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 0
    assert row(tmp_path, BRIDGE + "req_meta").endswith("| two-register synchronizer | two-register synchronizer | - "
                                                       "| pass |")
    assert "| single register | handshake, held data | arrival 1.20 of 8.32 | pass |" in row(tmp_path,
                                                                                          BRIDGE + "proc_addr")
    assert "| 1 | 1.60 | none (logic before the first register) | handshake, held data | arrival 2.18 of 8.00 " \
           "| pass |" in row(tmp_path, BRIDGE + "eth_rsp")
    assert "| data | 1 | 0 | 0.80 | single register | handshake, held data |" in row(tmp_path, BRIDGE + "pending")
    # second stages and same-clock registers are not crossings
    assert not [line for line in rows(tmp_path) if "req_sync" in line or BRIDGE + "rsp`" in line]
    summary = json.loads((tmp_path / "crossings.json").read_text())
    assert summary == {"crossings": 5, "bits": 5, "bounded": 3, "failures": 0}


def test_undocumented_crossing_fails(tmp_path):
    design = bridge()
    design.ff("u_eth.u_other.flag_q", "$glbnet$clk_proc", "addr", "flag_q")
    design.write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 1
    assert row(tmp_path, "u_eth.u_other.flag_q").endswith("| fail: not a documented crossing |")
    assert json.loads((tmp_path / "crossings.json").read_text())["failures"] == 1


def test_wrong_structure_fails(tmp_path):
    bridge(extra_load=True).write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 1
    assert row(tmp_path, BRIDGE + "req_meta").endswith("| fail: found single register |")
    # the handshake data behind the broken request synchronizer fails with it
    assert row(tmp_path, BRIDGE + "proc_addr").endswith("| fail: its request synchronizer is missing |")


def test_route_over_the_bound_fails(tmp_path):
    bridge(addr_delay=8.0).write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 1
    assert row(tmp_path, BRIDGE + "proc_addr").endswith("| arrival 8.39 of 8.32 | fail: over the bound |")


def test_handshake_without_its_synchronizer_fails(tmp_path):
    bridge(ack=False).write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 1
    assert row(tmp_path, BRIDGE + "eth_rsp").endswith("| fail: its request synchronizer is missing |")


def test_asynchronous_reset(tmp_path):
    design = bridge()
    design.ff("rst_proc", "$glbnet$clk_proc", "rst_next", "rst_proc", reset="req", mode="ASYNC")
    design.write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 0
    assert "| reset | 1 | 0 | 0.80 | asynchronous reset input | reset synchronizer | - | pass |" in row(tmp_path,
                                                                                                   "rst_proc")


def test_single_clock_design_fails(tmp_path):
    design = Design()
    design.ff("x", "$glbnet$clk_proc", "b", "a")
    design.ff("y", "$glbnet$clk_proc", "a", "b")
    design.write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 1


def test_missing_arcs_fail(tmp_path):
    bridge().write(tmp_path)
    (tmp_path / "arcs.json").unlink()
    assert cdc_report.main([str(tmp_path)]) == 1
    assert not (tmp_path / "crossings.json").exists()


def test_block_ram_on_two_clocks(tmp_path):
    design = bridge()
    design.ff("u_core.u_readout.u_derandomizer.we", "$glbnet$clk_proc", "rsp", "ram_we")
    for name in ("u_core.u_readout.u_derandomizer.g_bank[0].u_ram", "u_core.u_capture.u_ram"):
        design.cells[name] = {"type": "DP16KD", "parameters": {}, "port_directions": {},
                              "connections": {"CLKA": [CLOCKS["$glbnet$clk_proc"]], "CLKB": [CLOCKS["$glbnet$clk_eth"]]}}
        design.connect(name, "WEA", "ram_we", "input")
    design.write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 1
    assert "| DP16KD contents | 1 | 0 | 0.00 | block RAM port on the other clock | FIFO memory behind Gray-coded " \
           "pointers | - | pass |" in row(tmp_path, "u_core.u_readout.u_derandomizer.g_bank[0].u_ram")
    assert row(tmp_path, "u_core.u_capture.u_ram").endswith("| fail: not a documented crossing |")


def divider_check(route):
    """CLKOS into the sample register, and CLKOP through edge clock, divider and DCC to its clock pin."""
    design = bridge()
    design.cells["u_clocks.u_pll_adc"] = {"type": "EHXPLLL", "parameters": {}, "connections": {},
                                          "port_directions": {}}
    chain = [("u_clocks.u_pll_adc", "CLKOP", "ECLKSYNCB", "ECLKI", "eclk", 0.15, "u_clocks.u_eclksync"),
             ("u_clocks.u_eclksync", "ECLKO", "CLKDIVF", "CLKI", "eclk_buffered", 0.10, "u_clocks.u_clkdiv"),
             ("u_clocks.u_clkdiv", "CDIVX", "DCCA", "CLKI", "clk_proc", 0.15, "$gbuf$clk_proc")]
    for driver, port, kind, sink_port, net, delay, sink in chain:
        design.cells.setdefault(sink, {"type": kind, "parameters": {}, "connections": {}, "port_directions": {}})
        if net not in design.netnames:
            design.net(net)
        design.arcs.setdefault(net, {"driver": None, "users": []})
        design.connect(driver, port, net, "output")
        design.connect(sink, sink_port, net, "input", delay)
    design.arcs["$glbnet$clk_proc"] = {"driver": None, "users": []}
    design.connect("$gbuf$clk_proc", "CLKO", "$glbnet$clk_proc", "output")
    design.ff("u_clocks.u_check_proc.sample_main", "$glbnet$clk_proc", "crossing_adc", "sample", delay=route)
    design.connect("u_clocks.u_pll_adc", "CLKOS", "crossing_adc", "output")
    sample = "u_clocks.u_check_proc.sample_main_TRELLIS_FF_Q"
    design.arcs["$glbnet$clk_proc"]["users"].append([sample, "CLK", 0.0])
    return design


def test_divider_sample_window(tmp_path):
    # 0.40 ns of modeled clock route, 1.5 to 3.5 ns assumed beyond it, skew within 1.5 ns
    divider_check(3.0).write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 0
    assert "| single register | divider phase sample | route 2.40 to 3.40 | pass |" in row(
        tmp_path, "u_clocks.u_check_proc.sample_main")
    divider_check(4.79).write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 1
    assert row(tmp_path, "u_clocks.u_check_proc.sample_main").endswith("| route 2.40 to 3.40 | fail: over the bound |")
