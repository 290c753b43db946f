import json
import re
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))

import cdc_report  # noqa: E402

CLOCKS = {"$glbnet$clk_eth": 1, "$glbnet$clk_proc": 2, "$glbnet$clk_link": 3}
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

    def ff(self, name, clock, d, q, delay=0.8, reset=None, mode="LSR_OVER_CE", value="RESET"):
        cell = f"{name}_TRELLIS_FF_Q"
        self.cells[cell] = {"type": "TRELLIS_FF", "parameters": {"SRMODE": mode, "REGSET": value},
                            "connections": {"CLK": [CLOCKS[clock]]}, "port_directions": {"CLK": "input"}}
        self.connect(cell, "DI", d, "input", delay)
        self.connect(cell, "Q", q, "output")
        if reset:
            self.connect(cell, "LSR", reset, "input")

    def io_cell(self, name, clock, inputs):
        self.cells[name] = {"type": "IOLOGIC", "parameters": {}, "connections": {"CLK": [CLOCKS[clock]]},
                            "port_directions": {"CLK": "input"}}
        for port, net in inputs.items():
            self.connect(name, port, net, "input")

    def lut(self, name, inputs, output, function=all):
        """A LUT4 whose truth table is function(values of inputs), written as nextpnr writes INITVAL."""
        table = "".join("1" if function([index >> pin & 1 for pin in range(len(inputs))]) else "0"
                        for index in reversed(range(16)))
        self.cells[name] = {"type": "TRELLIS_COMB", "parameters": {"MODE": "LOGIC", "INITVAL": table},
                            "connections": {}, "port_directions": {}}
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
    assert summary == {"crossings": 5, "bits": 5, "bounded": 3, "failures": 0, "resets": 0, "resets_masked": 0,
                       "resets_accepted": 0}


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
    for name in ("u_core.u_readout.u_derandomizer.g_bank[0].u_ram.u_block", "u_core.u_capture.u_ram"):
        design.cells[name] = {"type": "DP16KD", "parameters": {}, "port_directions": {},
                              "connections": {"CLKA": [CLOCKS["$glbnet$clk_proc"]], "CLKB": [CLOCKS["$glbnet$clk_eth"]]}}
        design.connect(name, "WEA", "ram_we", "input")
    design.write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 1
    assert "| DP16KD contents | 1 | 0 | 0.00 | block RAM port on the other clock | FIFO memory behind Gray-coded " \
           "pointers | - | pass |" in row(tmp_path, "u_core.u_readout.u_derandomizer.g_bank[0].u_ram.u_block")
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


def test_derandomizer_row_takes_only_block_ram_contents(tmp_path):
    design = bridge()
    design.ff("u_core.u_readout.u_derandomizer.we", "$glbnet$clk_proc", "rsp", "ram_we")
    name = "u_core.u_readout.u_derandomizer.g_bank[3].u_ram.u_block"
    design.cells[name] = {"type": "DP16KD", "parameters": {}, "port_directions": {},
                          "connections": {"CLKA": [CLOCKS["$glbnet$clk_proc"]], "CLKB": [CLOCKS["$glbnet$clk_eth"]]}}
    design.connect(name, "WEA", "ram_we", "input")
    design.write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 0

    # a register of the unit that takes a clk_proc count without a synchronizer
    design.ff("u_core.u_readout.u_derandomizer.sent_count", "$glbnet$clk_proc", "sent_next", "sent_count")
    design.ff("u_core.u_readout.u_derandomizer.sent_copy", "$glbnet$clk_eth", "sent_count", "sent_copy")
    # the read address of the block RAM driven from the write side
    design.connect(name, "ADB4", "ram_we", "input")
    design.write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 1
    assert row(tmp_path, "u_core.u_readout.u_derandomizer.sent_copy").endswith("| fail: not a documented crossing |")
    assert "| DP16KD ADB4, contents |" in row(tmp_path, name)
    assert row(tmp_path, name).endswith("| fail: not a documented crossing |")


def link_io_cells():
    design = bridge()
    for port in ("loadn", "move", "direction"):
        design.ff(f"u_core.u_halo_links.dly_{port}", "$glbnet$clk_proc", f"{port}_next", f"dly_{port}")
    design.ff("u_clocks.gearing_reset", "$glbnet$clk_eth", "gearing_next", "gearing_reset")
    design.ff("u_core.u_trigger_out.trig_d", "$glbnet$clk_link", "trig_next", "trig_d")
    design.io_cell("halo_in_p[0]$tr_io$IOL", "$glbnet$clk_link",
                   {"LOADN": "dly_loadn", "MOVE": "dly_move", "DIRECTION": "dly_direction", "LSR": "gearing_reset"})
    design.io_cell("trig_out_p[0]$tr_io$IOL", "$glbnet$clk_link", {"TXDATA0": "trig_d", "LSR": "gearing_reset"})
    return design


def test_delay_line_and_gearing_rows_take_only_their_inputs(tmp_path):
    design = link_io_cells()
    design.write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 0
    assert "| `clk_proc` | `clk_link` | `halo_in_p[0]$tr_io$IOL` | IOLOGIC DIRECTION, LOADN, MOVE | 3 | 0 | 0.80 " \
           "| I/O cell control on the other clock | delay line step, no clock in the delay cell | - | pass |" in rows(tmp_path)

    # a clk_proc register straight into the word of an output cell, and into the word alignment of an input
    design.connect("trig_out_p[0]$tr_io$IOL", "TXDATA1", "dly_move", "input")
    design.connect("halo_in_p[0]$tr_io$IOL", "SLIP", "dly_loadn", "input")
    design.write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 1
    failing = [line for line in rows(tmp_path) if line.endswith("| fail: not a documented crossing |")]
    assert len(failing) == 2
    assert "| `clk_proc` | `clk_link` | `trig_out_p[0]$tr_io$IOL` | IOLOGIC TXDATA1 |" in failing[1]
    assert "| `clk_proc` | `clk_link` | `halo_in_p[0]$tr_io$IOL` | IOLOGIC DIRECTION, LOADN, MOVE, SLIP |" \
           in failing[0]

    # a clk_eth register into an input other than the gearing reset
    design = link_io_cells()
    design.connect("halo_in_p[0]$tr_io$IOL", "SLIP", "gearing_reset", "input")
    design.write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 1
    assert "| `clk_eth` | `clk_link` | `halo_in_p[0]$tr_io$IOL` | IOLOGIC LSR, SLIP |" in \
        [line for line in rows(tmp_path) if line.endswith("| fail: not a documented crossing |")][0]


def link_reset(select_through_register):
    """rst_link set from a clk_eth register and released on clk_link, used by clk_link registers."""
    design = bridge()
    link = "$glbnet$clk_link"
    design.ff("u_clocks.u_supervisor.link_reset", "$glbnet$clk_eth", "link_reset_next", "link_reset")
    design.ff("rst_link", link, "chain_in", "rst_link", reset="link_reset", mode="ASYNC", value="SET")
    design.ff("u_core.u_trigger_out.word", link, "word_next", "word")
    select = "rst_link"
    if select_through_register:
        design.ff("u_core.u_trigger_out.rst_link_q", link, "rst_link", "rst_link_q")
        select = "rst_link_q"
    design.lut("u_core.u_trigger_out.link_word", ["word", select], "link_word", lambda v: v[0] and not v[1])
    design.ff("u_core.u_trigger_out.trig_d", link, "link_word", "trig_d")
    # straight into a synchronous reset and into an asynchronous one through logic
    design.ff("u_core.u_trigger_out.count", link, "count_next", "count", reset="rst_link")
    design.lut("u_core.u_trigger_out.hold_reset", ["rst_link", "word"], "hold_reset")
    design.ff("u_core.u_trigger_out.hold", link, "hold_next", "hold", reset="hold_reset", mode="ASYNC")
    return design


def test_reset_through_logic_fails(tmp_path):
    link_reset(select_through_register=False).write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 1
    summary = json.loads((tmp_path / "crossings.json").read_text())
    assert summary["failures"] == 0 and summary["resets"] == 1
    text = (tmp_path / "crossings.md").read_text()
    assert "| `rst_link` | `rst_link` | `clk_eth` | `clk_link` | `u_core.u_trigger_out.trig_d` | data | 1 | 1 " \
           "| fail: follows the reset net |" in text
    assert "`u_core.u_trigger_out.count` | reset" not in text and "`u_core.u_trigger_out.hold` | reset" not in text


def test_reset_through_a_register_passes(tmp_path):
    link_reset(select_through_register=True).write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 0
    assert json.loads((tmp_path / "crossings.json").read_text())["resets"] == 0
    assert "0 found: 0 masked, 0 accepted by a row, 0 failing." in (tmp_path / "crossings.md").read_text()


def test_reset_synchronizer_behind_a_reset_is_followed(tmp_path):
    design = link_reset(select_through_register=True)
    link = "$glbnet$clk_link"
    # a local two-stage synchronizer on rst_link is set whenever rst_link is, at any time
    design.cells["$PACKER_GND"] = {"type": "GND", "parameters": {}, "connections": {}, "port_directions": {}}
    design.connect("$PACKER_GND", "F", "$PACKER_GND_NET", "output")
    design.ff("u_core.g_reset[0].u_reset.chain", link, "$PACKER_GND_NET", "unit_chain", reset="rst_link",
              mode="ASYNC", value="SET")
    design.ff("u_core.g_reset[0].u_reset.rst_out", link, "unit_chain", "rst_unit", reset="rst_link", mode="ASYNC",
              value="SET")
    design.lut("u_core.u_halo_links.idle_select", ["rst_unit", "word"], "idle_select", lambda v: v[1] and not v[0])
    design.ff("u_core.u_halo_links.halo_d", link, "idle_select", "halo_d")
    # an ordinary register cleared by rst_link is not followed
    design.ff("u_core.u_halo_links.enable", link, "enable_next", "enable", reset="rst_link", mode="ASYNC")
    design.lut("u_core.u_halo_links.gate", ["enable", "word"], "gate")
    design.ff("u_core.u_halo_links.gated", link, "gate", "gated")
    design.write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 1
    assert json.loads((tmp_path / "crossings.json").read_text())["resets"] == 1
    assert "| `rst_unit` | `u_core.g_reset[0].u_reset.rst_out` | `clk_eth` | `clk_link` | `u_core.u_halo_links.halo_d` " \
           "| data | 1 | 1 | fail: follows the reset net |" in (tmp_path / "crossings.md").read_text()


PROC = "$glbnet$clk_proc"
COMMIT = "u_core.u_param_commit."
READOUT = "u_core.u_readout."


def unit_reset(unit=9):
    """rst_proc set from a clk_eth supervisor register, and the reset_sync of one unit behind it."""
    design = bridge()
    design.ff("u_clocks.u_supervisor.proc_reset", "$glbnet$clk_eth", "proc_reset_next", "proc_reset")
    design.ff("rst_proc", PROC, "rst_next", "rst_proc", reset="proc_reset", mode="ASYNC", value="SET")
    design.cells["$PACKER_GND"] = {"type": "GND", "parameters": {}, "connections": {}, "port_directions": {}}
    design.connect("$PACKER_GND", "F", "$PACKER_GND_NET", "output")
    design.ff(f"u_core.g_reset[{unit}].u_reset.rst_out", PROC, "$PACKER_GND_NET", f"rst_unit_{unit}", reset="rst_proc",
              mode="ASYNC", value="SET")
    for name in ("req", "we", "x"):
        design.ff(COMMIT + name, PROC, f"commit_{name}_next", f"commit_{name}")
    design.ff(COMMIT + "pending_seq", PROC, "wdata", "pending_seq")
    return design


def commit_enable(function, inputs=("rst_unit_9", "rst_q", "commit_req", "commit_we"), masking_clock=PROC,
                  masking_enable=None):
    design = unit_reset()
    design.ff(COMMIT + "rst_q", masking_clock, "rst_unit_9", "rst_q")
    if masking_enable:
        design.connect(COMMIT + "rst_q_TRELLIS_FF_Q", "CE", masking_enable, "input")
    design.lut(COMMIT + "commit_write", list(inputs), "commit_write", function)
    design.connect(COMMIT + "pending_seq_TRELLIS_FF_Q", "CE", "commit_write", "input")
    return design


def reset_rows(tmp_path):
    text = (tmp_path / "crossings.md").read_text()
    return [line for line in text.split("Reset nets set asynchronously")[1].splitlines() if line.startswith("| `")]


def test_reset_masked_by_a_register(tmp_path):
    # (rst && rst_q) into an enable: while rst_q holds 0 the write enable is req && we
    commit_enable(lambda v: v[2] and v[3] and not (v[0] and v[1])).write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 0
    assert reset_rows(tmp_path) == [
        "| `rst_unit_9` | `u_core.g_reset[9].u_reset.rst_out` | `clk_eth` | `clk_proc` | `u_core.u_param_commit."
        "pending_seq` | enable | 1 | 1 | masked by `u_core.u_param_commit.rst_q` |"]
    summary = json.loads((tmp_path / "crossings.json").read_text())
    assert (summary["resets"], summary["resets_masked"], summary["resets_accepted"]) == (0, 1, 0)


def test_reset_or_into_an_enable_fails(tmp_path):
    # (rst || x) into an enable follows rst whatever rst_q holds
    commit_enable(lambda v: v[0] or v[2], inputs=("rst_unit_9", "rst_q", "commit_x")).write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 1
    assert reset_rows(tmp_path)[0].endswith("| enable | 1 | 1 | fail: follows the reset net with "
                                            "`u_core.u_param_commit.rst_q` at 0 |")
    assert json.loads((tmp_path / "crossings.json").read_text())["resets"] == 1


def test_masking_needs_a_plain_register_of_the_destination_clock(tmp_path):
    masked = lambda v: v[2] and v[3] and not (v[0] and v[1])  # noqa: E731
    # a register with an enable can still hold 1 when rst rises, and so can one of another clock
    for design in (commit_enable(masked, masking_enable="commit_x"),
                   commit_enable(masked, masking_clock="$glbnet$clk_eth")):
        design.write(tmp_path)
        assert cdc_report.main([str(tmp_path)]) == 1
        assert reset_rows(tmp_path)[0].endswith("| enable | 1 | 1 | fail: follows the reset net |")


def test_reconvergent_cancellation_is_not_masking(tmp_path):
    # (rst && x) || (!rst && x) is x, but the two paths can glitch while rst rises
    design = unit_reset()
    design.lut(COMMIT + "high", ["rst_unit_9", "commit_x"], "high", lambda v: v[0] and v[1])
    design.lut(COMMIT + "low", ["rst_unit_9", "commit_x"], "low", lambda v: not v[0] and v[1])
    design.lut(COMMIT + "either", ["high", "low"], "either", any)
    design.connect(COMMIT + "pending_seq_TRELLIS_FF_Q", "CE", "either", "input")
    design.write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 1
    assert reset_rows(tmp_path)[0].endswith("| enable | 1 | 2 | fail: follows the reset net |")


def wide_cone(free):
    """(rst && rst_q) masked in a chain of LUTs with a given number of other inputs."""
    design = unit_reset()
    design.ff(COMMIT + "rst_q", PROC, "rst_unit_9", "rst_q")
    names = [f"in{k}" for k in range(free)]
    for name in names:
        design.ff(COMMIT + name, PROC, f"commit_{name}_next", f"commit_{name}")
    design.lut(COMMIT + "stage0", ["rst_unit_9", "rst_q"] + names[:2], "stage0",
               lambda v: not (v[0] and v[1]) and all(v[2:]))
    previous, rest, stage = "stage0", names[2:], 1
    while rest:
        design.lut(COMMIT + f"stage{stage}", [previous] + rest[:3], f"stage{stage}", all)
        previous, rest, stage = f"stage{stage}", rest[3:], stage + 1
    design.connect(COMMIT + "pending_seq_TRELLIS_FF_Q", "CE", previous, "input")
    return design


def test_cone_limit_and_cells_that_cannot_be_evaluated(tmp_path):
    wide_cone(16).write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 0
    wide_cone(17).write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 1
    assert reset_rows(tmp_path)[0].endswith("| fail: 17 free inputs in the cone, more than 16 |")

    # a carry chain between rst and the enable, masked or not, is not evaluated
    design = commit_enable(lambda v: v[2] and v[3] and not (v[0] and v[1]))
    carry = COMMIT + "count_CCU2C"
    design.cells[carry] = {"type": "TRELLIS_COMB", "parameters": {"MODE": "CCU2", "INITVAL": "0" * 16},
                           "connections": {}, "port_directions": {}}
    design.connect(carry, "A", "commit_write", "input")
    design.connect(carry, "F", "count_sum", "output")
    design.ff(COMMIT + "drain_count", PROC, "count_sum", "drain_count")
    design.write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 1
    assert reset_rows(tmp_path)[0].endswith("| data | 1 | 2 | fail: TRELLIS_COMB F of "
                                            "`u_core.u_param_commit.count_CCU2C` in the cone |")


def test_planted_reset_of_each_kind_fails(tmp_path):
    for port, use in (("DI", "data"), ("CE", "enable"), ("LSR", "reset")):
        design = unit_reset()
        design.ff(COMMIT + "rst_q", PROC, "rst_unit_9", "rst_q")
        design.lut(COMMIT + "planted", ["rst_unit_9", "rst_q", "commit_x"], "planted", lambda v: v[2] and not v[0])
        cell = COMMIT + "state_TRELLIS_FF_Q"
        design.ff(COMMIT + "state", PROC, "state_next", "state")
        if port == "DI":
            design.cells[cell]["connections"].pop("DI")
            design.arcs["state_next"]["users"].clear()
        design.connect(cell, port, "planted", "input")
        design.write(tmp_path)
        assert cdc_report.main([str(tmp_path)]) == 1
        assert reset_rows(tmp_path) == [
            "| `rst_unit_9` | `u_core.g_reset[9].u_reset.rst_out` | `clk_eth` | `clk_proc` | `u_core.u_param_commit."
            f"state` | {use} | 1 | 1 | fail: follows the reset net with `u_core.u_param_commit.rst_q` at 0 |"]


def readout_busy(monkeypatch, rows):
    monkeypatch.setattr(cdc_report, "RESET_ROWS", [
        (re.compile(source), re.compile(destination), frozenset(inputs), reason)
        for source, destination, inputs, reason in rows])
    design = unit_reset(unit=8)
    design.ff(READOUT + "busy_q", PROC, "busy_next", "busy_q")
    design.lut(READOUT + "busy_set", ["rst_unit_8", "busy_q"], "busy_set", any)
    design.ff(READOUT + "busy_hold", PROC, "busy_set", "busy_hold")
    return design


BUSY_ROW = (r"^u_core\.g_reset\[8\]\.u_reset\.rst_out$", r"^u_core\.u_readout\.busy_hold$", {"data"},
            "set by rst, read only behind rst")


def test_reset_row_accepts_only_its_registers(tmp_path, monkeypatch):
    design = readout_busy(monkeypatch, [BUSY_ROW])
    design.write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 0
    assert reset_rows(tmp_path)[0].endswith("| `u_core.u_readout.busy_hold` | data | 1 | 1 | accepted, row 1 |")
    assert json.loads((tmp_path / "crossings.json").read_text())["resets_accepted"] == 1

    # a register with a similar name, the same register on its enable, and a row that matches nothing
    planted = [("busy_hold_copy", "DI", "data"), ("busy_hold", "CE", "enable")]
    for name, port, use in planted:
        design = readout_busy(monkeypatch, [BUSY_ROW])
        if name != "busy_hold":
            design.ff(READOUT + name, PROC, "busy_set", name)
        else:
            design.connect(READOUT + "busy_hold_TRELLIS_FF_Q", "CE", "busy_set", "input")
        design.write(tmp_path)
        assert cdc_report.main([str(tmp_path)]) == 1
        assert [line for line in reset_rows(tmp_path) if "fail" in line] == [
            f"| `rst_unit_8` | `u_core.g_reset[8].u_reset.rst_out` | `clk_eth` | `clk_proc` | `{READOUT}{name}` "
            f"| {use} "
            "| 1 | 1 | fail: follows the reset net |"]
    design = readout_busy(monkeypatch, [BUSY_ROW, (r"^u_core\.g_reset\[8\]\.u_reset\.rst_out$",
                                                   r"^u_core\.u_readout\.capture_restart$", {"data"}, "unused")])
    design.write(tmp_path)
    assert cdc_report.main([str(tmp_path)]) == 1
    assert "| 2 | `^u_core\\.g_reset\\[8\\]\\.u_reset\\.rst_out$` | `^u_core\\.u_readout\\.capture_restart$` | data " \
           "| fail: matches nothing | unused |" in (tmp_path / "crossings.md").read_text()
    assert json.loads((tmp_path / "crossings.json").read_text())["resets"] == 1


def test_reset_rows_are_exact():
    for source, destination, inputs, reason in cdc_report.RESET_ROWS:
        for pattern in (source.pattern, destination.pattern):
            assert pattern.startswith("^") and pattern.endswith("$") and ".*" not in pattern and ".+" not in pattern
        assert inputs <= {"data", "enable", "reset"} and reason
