import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))

import route_report  # noqa: E402


def ff(clock_bit, d_bit, q_bit, lsr_bit=None):
    connections = {"CLK": [clock_bit], "DI": [d_bit], "Q": [q_bit]}
    directions = {"CLK": "input", "DI": "input", "Q": "output"}
    if lsr_bit is not None:
        connections["LSR"] = [lsr_bit]
        directions["LSR"] = "input"
    return {"type": "TRELLIS_FF", "parameters": {}, "attributes": {"NEXTPNR_BEL": "X10/Y10/SLICEA.FF0"},
            "port_directions": directions, "connections": connections}


def build_run(folder, loads=201):
    cells = {}
    netnames = {"$glbnet$clk_proc": {"bits": [1], "attributes": {"ECP5_IS_GLOBAL": "1"}}}
    arcs = {}
    bit = 10

    def net(name, driver, users, routing="X1/Y1/A;X1/Y1/B->C;5"):
        nonlocal bit
        bit += 1
        netnames[name] = {"bits": [bit], "attributes": {"ROUTING": routing}}
        arcs[name] = {"driver": list(driver), "users": [list(u) for u in users]}
        return bit

    # a reset with many loads, far apart
    sinks = [(f"u_core.u_filter_bank.r{i}_TRELLIS_FF_Q", "LSR", 5.0 if i % 2 else 1.0) for i in range(loads)]
    rst = net("rst_proc", ("rst_proc_TRELLIS_FF_Q", "Q"), sinks)
    # one table address to block RAMs
    address = net("u_core.u_pedestal_baseline.table_raddr[0]", ("u_core.u_pedestal_baseline.addr_TRELLIS_FF_Q", "Q"),
                  [("u_core.u_pedestal_baseline.g_channel[0].u_table", "ADA5", 8.9),
                   ("u_core.u_pedestal_baseline.g_channel[1].u_table", "ADA5", 3.0)])
    # a slot decode and a word from one unit into the next
    slot = net("u_core.tm[57]", ("u_core.u_proc_timing.first_TRELLIS_FF_Q", "Q"),
               [("u_core.u_gather_veto.s_TRELLIS_FF_Q", "DI", 2.5)])
    word = net("u_core.energy[3]", ("u_core.u_timing_calib.e_TRELLIS_FF_Q", "Q"),
               [("u_core.u_gather_veto.e_TRELLIS_FF_Q", "DI", 4.5)])
    for name in [s[0] for s in sinks] + ["rst_proc_TRELLIS_FF_Q", "u_core.u_pedestal_baseline.addr_TRELLIS_FF_Q",
                                         "u_core.u_proc_timing.first_TRELLIS_FF_Q", "u_core.u_gather_veto.s_TRELLIS_FF_Q",
                                         "u_core.u_timing_calib.e_TRELLIS_FF_Q", "u_core.u_gather_veto.e_TRELLIS_FF_Q"]:
        cells[name] = ff(1, 2, 3, rst)
    for index in (0, 1):
        cells[f"u_core.u_pedestal_baseline.g_channel[{index}].u_table"] = {
            "type": "DP16KD", "parameters": {}, "attributes": {}, "port_directions": {"ADA5": "input"},
            "connections": {"ADA5": [address]}}
    routed = {"modules": {"top": {"attributes": {"top": "1"}, "settings": {}, "cells": cells, "netnames": netnames}}}
    report = {"fmax": {"$glbnet$clk_proc": {"achieved": 68.3, "constraint": 120.25}},
              "critical_paths": [{"from": "posedge $glbnet$clk_proc", "to": "posedge $glbnet$clk_proc", "path": [
                  {"type": "clk-to-q", "delay": 0.5, "from": {"cell": "a"}, "to": {"cell": "a"}},
                  {"type": "routing", "delay": 8.9, "net": "u_core.u_pedestal_baseline.table_raddr[0]",
                   "from": {"cell": "a"}, "to": {"cell": "b"}},
                  {"type": "setup", "delay": 0.1, "from": {"cell": "b"}, "to": {"cell": "b"}}]}]}
    (folder / "routed.json").write_text(json.dumps(routed))
    (folder / "report.json").write_text(json.dumps(report))
    (folder / "arcs.json").write_text(json.dumps(arcs))
    return slot, word


def test_causes_are_grouped(tmp_path):
    build_run(tmp_path)
    assert route_report.main([str(tmp_path)]) == 0
    text = (tmp_path / "causes.md").read_text()
    assert "| `top` | reset | 1 | 100 |" in text
    assert "| `u_core.u_pedestal_baseline` | table address | 1 | 1 |" in text
    assert "| `u_core.u_timing_calib` | inter-unit data | 1 | 1 |" in text
    assert "1 further groups have no arc over 4 ns" in text
    assert "| `rst_proc` | 201 |" in text
    assert "| clk_proc | clk_proc | 9.50 | 8.90 | > 4 | `u_core.u_pedestal_baseline.table_raddr[0]` | 8.90 " \
           "| table address |" in text
    rows = (tmp_path / "causes.csv").read_text().splitlines()
    assert rows[0].startswith("net,unit,block,kind") and len(rows) == 5
    assert "u_core.tm[57],u_core.u_proc_timing,u_core.u_proc_timing,timing broadcast,,1,1,2.500,0,1,1" in rows


def test_fanout_threshold(tmp_path):
    build_run(tmp_path, loads=200)
    assert route_report.main([str(tmp_path)]) == 0
    assert "| `rst_proc` | 200 |" not in (tmp_path / "causes.md").read_text()


def test_missing_inputs_fail(tmp_path):
    assert route_report.main([str(tmp_path)]) == 1
    build_run(tmp_path)
    (tmp_path / "report.json").write_text(json.dumps({"fmax": {}}))
    assert route_report.main([str(tmp_path)]) == 1


def test_unreadable_routed_netlist_fails(tmp_path):
    # without arcs.json the delays are read back by nextpnr, for which this netlist names no device
    build_run(tmp_path)
    (tmp_path / "arcs.json").unlink()
    assert route_report.main([str(tmp_path)]) == 1
