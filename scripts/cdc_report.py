#!/usr/bin/env python3
"""Clock crossings of a routed image: every register input reached from another clock."""

import argparse
import collections
import json
import pathlib
import re
import sys

sys.setrecursionlimit(20000)

COMBINATIONAL = {"TRELLIS_COMB", "TRELLIS_RAMW", "CCU2C", "LUT4", "PFUMX", "L6MUX21"}
CLOCK_PATH = {"DCCA", "DCSC", "ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS", "TRELLIS_ECLKBUF", "DLLDELD", "DDRDLL"}
DATA_PORTS_FF = {"DI": "data", "M": "data", "CE": "enable", "LSR": "reset"}
PERIOD = {"clk_proc": 1000 / 120.24, "clk_link": 1000 / 120.24, "clk_eth": 8.0, "rgmii_rxc": 8.0}

# worst speed-grade 8 figures of the Trellis timing database (SLOGICB), ns
CLK_TO_Q = 0.395
LUT_DELAY = 0.180

# assumed phase between clk_proc and clk_link for the held slot transfers: each divider
# check keeps its clock within 1.5 ns of its own CLKOS, and the two PLLs are taken as in phase
HELD_PHASE = 3.0

# divider phase sample (clocks document, divider phase check): the CLKOS route must stay
# within 1.5 ns of the clock insertion, which is the clock route that nextpnr models plus
# an assumed 1.5 to 3.5 ns in the edge clock, divider, DCC and primary tree
SAMPLE_SKEW = 1.5
UNMODELED_INSERTION = (1.5, 3.5)

STRUCTURES = {
    "two-register synchronizer": {"two-register synchronizer"},
    "synchronizer after one gate": {"none (logic before the first register)"},
    "two samples that must agree": {"single register"},
    "Gray-coded FIFO pointer": {"two-register synchronizer"},
    "FIFO memory behind Gray-coded pointers": {"single register", "block RAM port on the other clock"},
    "handshake, held data": {"single register", "two-register synchronizer", "none (logic before the first register)"},
    "held slot transfer": {"single register", "two-register synchronizer", "none (logic before the first register)"},
    "reset synchronizer": {"asynchronous reset input"},
    "divider phase sample": {"single register"},
    "gearing reset while the edge clock is stopped": {"I/O cell control on the other clock"},
    "delay line step, no clock in the delay cell": {"I/O cell control on the other clock"},
}

# every crossing of the image: destination register, launching domain, structure, bound, for handshake
# data the synchronizer of the request that qualifies it, and the inputs of the destination where a row
# does not take every input
CATALOG = [
    # clock unit
    (r"^u_clocks\.u_check_(proc|link)\.sample_", r"^EHXPLLL CLKOS", "divider phase sample", ("window",), None),
    (r"^u_clocks\.u_supervisor\.u_sync\.meta$", r".", "two-register synchronizer", None, None),
    (r"^u_clocks\.u_sync_holdover\.meta$", r"^clk_eth$", "two-register synchronizer", None, None),
    (r"^(rst_eth|rst_proc|rst_link|u_clocks\.(rst_\w+|u_rst_\w+\.chain))$", r".", "reset synchronizer", None, None),
    (r"^(adc_lane_p|halo_in_p|halo_out_p|trig_out_p)\[\d+\]\$tr_io\$IOL$", r"^clk_eth$",
     "gearing reset while the edge clock is stopped", ("step", 64.0), None, {"LSR"}),
    (r"^halo_in_p\[\d+\]\$tr_io\$IOL$", r"^clk_proc$", "delay line step, no clock in the delay cell", None, None,
     {"LOADN", "MOVE", "DIRECTION"}),
    (r"^u_core\.cleaner_locked_meta$", r"^pin cleaner_lock$", "two-register synchronizer", None, None),
    # register bridge
    (r"^u_eth\.u_reg_bridge\.(req_meta|erst_meta|ack_meta|rst_proc_meta)$", r".", "two-register synchronizer",
     None, None),
    (r"^u_eth\.u_reg_bridge\.prst_meta$", r"^clk_proc$", "synchronizer after one gate", None, None),
    (r"^u_eth\.u_reg_bridge\.(proc_addr|proc_wdata|proc_we|answer_tag)$", r"^clk_eth$", "handshake, held data",
     ("period",), r"^u_eth\.u_reg_bridge\.req_meta$"),
    (r"^u_eth\.u_reg_bridge\.(cross_req|e_state|eth_rsp|pending|tag_match)$", r"^clk_proc$", "handshake, held data",
     ("period",), r"^u_eth\.u_reg_bridge\.ack_meta$"),
    # readout derandomizer
    (r"^u_core\.u_readout\.u_derandomizer\.(echo_meta|eth_reset_meta|sent_sync|truncated_sync)$", r"^clk_eth$",
     "two-register synchronizer", None, None),
    (r"^u_core\.u_readout\.u_derandomizer\.request_meta$", r"^clk_proc$", "synchronizer after one gate", None, None),
    (r"^u_core\.u_readout\.u_derandomizer\.(rd|wr)_gray_meta$", r"^clk_(eth|proc)$", "Gray-coded FIFO pointer",
     ("period",), None),
    # block RAM contents have no route to check, the pointers carry the bound
    (r"^u_core\.u_readout\.u_derandomizer\.g_bank\[\d+\]\.u_ram\.u_block$", r"^clk_proc$",
     "FIFO memory behind Gray-coded pointers", None, None, {"contents"}),
    # Ethernet receive side and pins
    (r"^u_eth\.u_rx_fifo\.(rd|wr)_gray_meta$", r"^(clk_eth|rgmii_rxc)$", "Gray-coded FIFO pointer", ("period",), None),
    (r"^u_eth\.in_entry$", r"^rgmii_rxc$", "FIFO memory behind Gray-coded pointers", ("period",), None),
    (r"^u_eth\.u_link\.(divider_sync|rx_in_reset_meta)$", r"^rgmii_rxc$", "two-register synchronizer", None, None),
    (r"^u_eth\.u_link\.inband_meta$", r"^rgmii_rxc$", "two samples that must agree", None, None),
    (r"^u_eth\.(rst_rx|u_link\.rx_reset_chain)$", r"^clk_eth$", "reset synchronizer", None, None),
    (r"^u_eth\.u_regs\.u_mdio\.mdio_sync$", r"^pin mdio$", "two-register synchronizer", None, None),
    (r"^u_eth\.u_regs\.int_sync$", r"^pin phy_int_n$", "synchronizer after one gate", None, None),
    # halo and trigger links
    (r"^u_core\.u_halo_links\.g_rx\[\d+\]\.u_receiver\.cflag_sync$", r"^clk_link$", "two-register synchronizer",
     None, None),
    (r"^u_core\.u_halo_links\.g_rx\[\d+\]\.u_receiver\.(det_any|det_offset|det_marker|word|moved)$", r"^clk_link$",
     "held slot transfer", ("held",), None),
    (r"^u_core\.u_halo_links\.u_link_io\.(offset_meta\[\d+\]|holdover_sync|proc_reset_sync)$", r".",
     "two-register synchronizer", None, None),
    (r"^u_core\.u_halo_links\.u_link_io\.(halo_d|tx_last\[\d+\])$", r"^clk_proc$", "held slot transfer",
     ("held",), None),
    (r"^u_core\.u_trigger_out\.(proc_reset_sync|holdover_sync)$", r".", "two-register synchronizer", None, None),
    (r"^u_core\.u_trigger_out\.(trig_d|rest\[\d+\])$", r"^clk_proc$", "held slot transfer", ("held",), None),
]
CATALOG = [(re.compile(register), re.compile(source), structure, bound, re.compile(qualifier) if qualifier else None,
            frozenset(row[0]) if row else None)
           for register, source, structure, bound, qualifier, *row in CATALOG]

# a reset net set from another clock may reach a register through logic when its rise is masked by a plain
# register of the destination clock (see ResetCone), or when it matches a row here: reset register,
# destination registers, inputs, reason
RESET_ROWS = []
RESET_ROWS = [(re.compile(source), re.compile(destination), frozenset(inputs), reason)
              for source, destination, inputs, reason in RESET_ROWS]

# a cone with more free inputs is not evaluated, and its finding fails
FREE_INPUTS = 16


class CdcError(Exception):
    pass


def clock_name(net):
    return net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def base_name(cell):
    return re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell)


class Netlist:
    def __init__(self, top, arcs):
        self.cells = top["cells"]
        self.arcs = arcs
        self.net_of_bit = {}
        for name, info in top["netnames"].items():
            bits = info.get("bits", [])
            if len(bits) == 1 and isinstance(bits[0], int):
                self.net_of_bit.setdefault(bits[0], name)
        self.delay = {}
        for net, arc in arcs.items():
            for cell, port, value in arc["users"]:
                self.delay[(cell, port)] = value
        self.memo = {}
        self.reset_memo = {}
        self.reset_set = None

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        if not bits or not isinstance(bits[0], int):
            return None
        return self.net_of_bit.get(bits[0])

    def driven(self, cell, port):
        """True when a port is driven by logic rather than a constant."""
        driver = self.driver(self.net(cell, port)) if self.net(cell, port) else None
        return bool(driver) and self.cells.get(driver[0], {}).get("type") not in ("VCC", "GND") \
            and not self.net(cell, port).startswith("$PACKER_")

    def driver(self, net):
        arc = self.arcs.get(net)
        return tuple(arc["driver"]) if arc and arc["driver"] else None

    def clock_of(self, cell, port):
        """Clock domain of a register port, or None for a port that is not clocked."""
        info = self.cells[cell]
        kind = info["type"]
        if kind == "TRELLIS_FF":
            clock = self.net(cell, "CLK")
        elif kind == "DP16KD":
            side = re.sub(r"\d+$", "", port)[-1:]
            clock = self.net(cell, "CLKA" if side == "A" else "CLKB")
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            clock = self.net(cell, "CLK")
        elif kind == "MULT18X18D":
            clock = next((self.net(cell, p) for p in ("CLK0", "CLK1", "CLK2", "CLK3") if self.net(cell, p)), None)
        elif kind == "TRELLIS_COMB" and info.get("parameters", {}).get("MODE") == "DPRAM" and port in ("WD", "WRE") \
                or kind == "TRELLIS_COMB" and port.startswith("WAD"):
            clock = self.net(cell, "WCK")
        else:
            return None
        return clock_name(clock) if clock else None

    def asynchronous(self, cell, port="LSR"):
        """True for a reset input that acts without the clock."""
        info = self.cells[cell]
        if info["type"] == "TRELLIS_FF":
            return port == "LSR" and info.get("parameters", {}).get("SRMODE", "LSR_OVER_CE").strip() == "ASYNC"
        if info["type"] == "DP16KD":
            return port.startswith("RST") and info.get("parameters", {}).get("RESETMODE", "SYNC").strip() == "ASYNC"
        # the reset of the gearing cells acts without the clock
        return info["type"] in ("IOLOGIC", "SIOLOGIC") and port == "LSR"

    def logic_inputs(self, cell, port):
        """Inputs of a cell that reach its output port through logic, none for a register output."""
        info = self.cells[cell]
        kind = info["type"]
        directions = info.get("port_directions", {})
        if kind == "TRELLIS_COMB" and info.get("parameters", {}).get("MODE") == "DPRAM":
            return ("A", "B", "C", "D")
        if self.clock_of(cell, port) and directions.get(port) == "output":
            return ()
        if kind in COMBINATIONAL or kind == "MULT18X18D":
            return tuple(pin for pin, direction in directions.items()
                         if direction == "input" and pin not in ("WCK", "CLK", "CLK0", "CLK1", "CLK2", "CLK3"))
        return ()

    def resets(self, net, registers):
        """Registers among `registers` whose output reaches a net: register -> most logic levels on the way."""
        if registers is not self.reset_set:
            self.reset_memo, self.reset_set = {}, registers
        if net in self.reset_memo:
            return self.reset_memo[net]
        self.reset_memo[net] = {}
        found = {}
        driver = self.driver(net)
        if driver is None or driver[0] not in self.cells or net.startswith("$PACKER_"):
            return found
        cell, port = driver
        if cell in registers and self.clock_of(cell, port):
            found[cell] = 0
        for pin in self.logic_inputs(cell, port):
            upstream = self.net(cell, pin)
            for origin, depth in (self.resets(upstream, registers) if upstream else {}).items():
                found[origin] = max(found.get(origin, 0), depth + 1)
        self.reset_memo[net] = found
        return found

    def sources(self, net):
        """Launching domains of a net: domain -> (route delay to the net's driver, logic depth, launching cell)."""
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = {}
        found = {}
        driver = self.driver(net)
        if driver is None:
            return found
        cell, port = driver
        info = self.cells.get(cell)
        if info is None:
            return found
        kind = info["type"]

        def merge(domain, delay, depth, origin):
            if domain not in found or delay > found[domain][0]:
                found[domain] = (delay, depth, origin)

        if kind in ("VCC", "GND") or net.startswith("$PACKER_"):
            pass
        elif kind == "TRELLIS_IO":
            merge(f"pin {cell.replace('$tr_io', '')}", 0.0, 0, cell)
        elif kind == "EHXPLLL":
            merge(f"{kind} {port} of {cell}", 0.0, 0, cell)
        elif kind in CLOCK_PATH:
            merge(f"clock {clock_name(net)}", 0.0, 0, cell)
        elif kind == "TRELLIS_COMB" and info.get("parameters", {}).get("MODE") == "DPRAM":
            # read data of a LUT RAM carries the write clock of its contents
            write_clock = self.net(cell, "WCK")
            if write_clock:
                merge(clock_name(write_clock), 0.0, 0, f"{cell} contents")
            for pin in self.logic_inputs(cell, port):
                self.follow(cell, pin, merge)
        elif self.clock_of(cell, port) and info.get("port_directions", {}).get(port) == "output":
            merge(self.clock_of(cell, port), 0.0, 0, cell)
        elif kind in COMBINATIONAL or kind == "MULT18X18D":
            for pin in self.logic_inputs(cell, port):
                self.follow(cell, pin, merge)
        else:
            merge(f"{kind} {port}", 0.0, 0, cell)
        self.memo[net] = found
        return found

    def follow(self, cell, pin, merge):
        upstream = self.net(cell, pin)
        if upstream is None:
            return
        arc = self.delay.get((cell, pin), 0.0)
        for domain, (delay, depth, origin) in self.sources(upstream).items():
            merge(domain, delay + arc, depth + 1, origin)

    def clock_route(self, cell, port="CLK"):
        """Modeled route delay from each PLL to a clock pin, through the clock cells."""
        net = self.net(cell, port)
        driver = self.driver(net) if net else None
        if driver is None:
            return {}
        arc = self.delay.get((cell, port), 0.0)
        source, _ = driver
        kind = self.cells.get(source, {}).get("type")
        if kind == "EHXPLLL":
            return {source: arc}
        if kind not in CLOCK_PATH and kind != "TRELLIS_ECLKBUF":
            return {}
        found = {}
        for pin in ("CLKI", "ECLKI", "CLK0", "CLK1"):
            for pll, delay in self.clock_route(source, pin).items():
                found[pll] = max(found.get(pll, 0.0), delay + arc)
        return found

    def loads(self, net):
        arc = self.arcs.get(net)
        return [(cell, port) for cell, port, _ in arc["users"]] if arc else []


def register_inputs(netlist):
    """Every clocked input of a register, block RAM, multiplier, I/O cell or LUT RAM write port."""
    for cell, info in netlist.cells.items():
        kind = info["type"]
        if kind not in ("TRELLIS_FF", "DP16KD", "IOLOGIC", "SIOLOGIC", "MULT18X18D", "TRELLIS_COMB"):
            continue
        for port, direction in info.get("port_directions", {}).items():
            if direction != "input" or port.startswith("CLK") or port == "WCK":
                continue
            if kind == "TRELLIS_FF" and port not in DATA_PORTS_FF:
                continue
            if kind == "TRELLIS_COMB" and not (port in ("WD", "WRE") or port.startswith("WAD")):
                continue
            destination = netlist.clock_of(cell, port)
            net = netlist.net(cell, port)
            if destination is not None and net is not None:
                yield cell, kind, port, destination, net


def crossings(netlist):
    records = collections.defaultdict(lambda: {"bits": 0, "delay": 0.0, "depth": 0, "origins": set(), "cells": []})

    def add(key, delay, depth, origin, cell, port):
        record = records[key]
        record["bits"] += 1
        record["delay"] = max(record["delay"], delay)
        record["depth"] = max(record["depth"], depth)
        record["origins"].add(base_name(origin) if isinstance(origin, str) else str(origin))
        record["cells"].append(cell)
        record.setdefault("ports", set()).add(port)

    for cell, info in netlist.cells.items():
        if info["type"] == "DP16KD":
            # the contents cross when the two ports run on different clocks
            write, read = netlist.clock_of(cell, "DIA0"), netlist.clock_of(cell, "DOB0")
            if not netlist.driven(cell, "WEA") and netlist.driven(cell, "WEB"):
                write, read = read, write
            if write and read and write != read:
                add((write, read, cell, "DP16KD"), 0.0, 0, cell, cell, "contents")
    for cell, kind, port, destination, net in register_inputs(netlist):
        arc = netlist.delay.get((cell, port), 0.0)
        for source, (delay, depth, origin) in netlist.sources(net).items():
            if source == destination:
                continue
            # pins into the I/O registers are interface timing, and the edge clock feeds the gearing
            if kind in ("IOLOGIC", "SIOLOGIC") and (source.startswith("pin ") or source.startswith("clock ")):
                continue
            use = DATA_PORTS_FF.get(port, "data") if kind == "TRELLIS_FF" else kind
            if use == "reset" and not netlist.asynchronous(cell):
                use = "data"
            register = register_name(netlist, cell, use)
            key = (source, destination, register, use)
            add(key, delay + arc, depth, origin, cell, port)
    for (source, destination, register, use), record in records.items():
        record["method"] = method(netlist, record, use, destination)
    check(records, netlist)
    return records


def register_name(netlist, cell, use):
    if netlist.cells[cell]["type"] != "TRELLIS_FF":
        return cell
    # yosys may name a reset_sync stage after a merged net, so its chain input names it
    if use == "reset":
        chain = re.match(r"^(.*\.u_rst_\w+\.chain)\[\d+\]$", netlist.net(cell, "M") or "")
        if chain:
            return chain.group(1)
    return base_name(cell)


def reset_registers(netlist):
    """Registers set asynchronously from another clock, a pin or a PLL, with the domains that set them."""
    found = {}
    resets = [cell for cell, info in netlist.cells.items()
              if info["type"] == "TRELLIS_FF" and netlist.asynchronous(cell) and netlist.driven(cell, "LSR")]
    for cell in resets:
        own = netlist.clock_of(cell, "LSR")
        domains = {domain for domain in netlist.sources(netlist.net(cell, "LSR")) if domain != own}
        if domains:
            found[cell] = domains

    # a reset synchronizer behind such a register is set at the same moment, so it takes over its domains
    changed = True
    while changed:
        changed = False
        for cell in resets:
            driver = netlist.driver(netlist.net(cell, "LSR"))
            if cell in found or driver is None or driver[0] not in found or not synchronizer_stage(netlist, cell):
                continue
            found[cell] = set(found[driver[0]])
            changed = True
    return found


def synchronizer_stage(netlist, cell):
    """A stage of a reset synchronizer: set by its reset, fed by a constant or by the stage before it."""
    if netlist.cells[cell].get("parameters", {}).get("REGSET", "RESET").strip() != "SET":
        return False
    inputs = [netlist.net(cell, port) for port in ("DI", "M") if netlist.net(cell, port)]
    if len(inputs) != 1:
        return False
    driver = netlist.driver(inputs[0])
    if driver is None or inputs[0].startswith("$PACKER_") or netlist.cells[driver[0]]["type"] in ("VCC", "GND"):
        return True
    before = driver[0]
    return (netlist.cells[before]["type"] == "TRELLIS_FF" and netlist.asynchronous(before)
            and netlist.net(before, "LSR") == netlist.net(cell, "LSR") and synchronizer_stage(netlist, before))


def resets_through_logic(netlist):
    """Outputs of asynchronously set reset registers that reach a clocked input of another clock through logic."""
    registers = reset_registers(netlist)
    found = collections.defaultdict(lambda: {"bits": 0, "depth": 0, "ports": set(), "inputs": set()})
    for cell, kind, port, destination, net in register_inputs(netlist):
        if netlist.asynchronous(cell, port):
            continue
        for origin, depth in netlist.resets(net, registers).items():
            if depth == 0 or destination in registers[origin]:
                continue
            use = DATA_PORTS_FF.get(port, "data") if kind == "TRELLIS_FF" else kind
            key = (netlist.net(origin, "Q"), register_name(netlist, origin, "reset"),
                   ", ".join(sorted(registers[origin])), destination, register_name(netlist, cell, use), use)
            record = found[key]
            record["bits"] += 1
            record["depth"] = max(record["depth"], depth)
            record["ports"].add(port)
            record["inputs"].add((origin, net))
    judge_resets(netlist, found)
    return found


def constant(netlist, cell, port):
    """0 or 1 for a port tied to a constant, None for a port driven by logic or left open."""
    bits = netlist.cells[cell]["connections"].get(port, [])
    if bits and bits[0] in ("0", "1"):
        return int(bits[0])
    net = netlist.net(cell, port)
    driver = netlist.driver(net) if net else None
    kind = netlist.cells.get(driver[0], {}).get("type") if driver else None
    if kind in ("VCC", "GND"):
        return int(kind == "VCC")
    return None


def masking_registers(netlist, reset, clock):
    """Plain registers of a clock that take the reset net itself: no logic, enable or reset in front."""

    def control(cell, port, mux, unconnected):
        value = constant(netlist, cell, port)
        if value is None and netlist.net(cell, port) is not None:
            return None
        value = unconnected if value is None else value
        return {"1": 1, "0": 0, "INV": 1 - value}.get(mux, value)

    found = []
    for cell, _ in netlist.loads(reset):
        info = netlist.cells[cell]
        parameters = {name: str(value).strip() for name, value in info.get("parameters", {}).items()}
        if info["type"] != "TRELLIS_FF" or netlist.clock_of(cell, "DI") != clock:
            continue
        inputs = [netlist.net(cell, port) for port in ("DI", "M") if netlist.net(cell, port)]
        if inputs == [reset] and control(cell, "CE", parameters.get("CEMUX", "CE"), 1) == 1 \
                and control(cell, "LSR", parameters.get("LSRMUX", "LSR"), 0) == 0 \
                and parameters.get("CLKMUX", "CLK") == "CLK":
            found.append(cell)
    return found


def lut_init(netlist, cell, port):
    """Truth table of a four-input LUT that drives a net, None for any other cell."""
    info = netlist.cells[cell]
    parameters = info.get("parameters", {})
    if info["type"] == "TRELLIS_COMB" and str(parameters.get("MODE", "LOGIC")).strip() == "LOGIC" and port == "F":
        value = parameters.get("INITVAL")
    elif info["type"] == "LUT4" and port == "Z":
        value = parameters.get("INIT")
    else:
        return None
    if value is None:
        return None
    if isinstance(value, int):
        return value
    value = str(value).strip()
    if re.fullmatch(r"[01]{16,32}", value):
        return int(value, 2)
    return int(value, 0)


class ResetCone:
    """The LUTs between a reset net, the registers that take it plainly and a register input.

    Every net of the cone is evaluated in three values over every assignment of the cone's other
    inputs, with the reset net unknown and the masking registers at 0. An input that comes out
    known in every assignment cannot change, nor glitch, while the reset net rises."""

    def __init__(self, netlist, reset, masks):
        self.netlist, self.reset = netlist, reset
        self.masks = {netlist.net(cell, "Q"): cell for cell in masks}
        self.touch = {}

    def touches(self, net):
        """True for a net that the reset net or a masking register reaches through logic."""
        if net is None:
            return False
        if net == self.reset or net in self.masks:
            return True
        if net in self.touch:
            return self.touch[net]
        self.touch[net] = False
        driver = self.netlist.driver(net)
        if driver is None or driver[0] not in self.netlist.cells or net.startswith("$PACKER_"):
            return False
        cell, port = driver
        pins = self.netlist.logic_inputs(cell, port)
        if lut_init(self.netlist, cell, port) is not None:
            pins = ("A", "B", "C", "D")
        result = any(self.touches(self.netlist.net(cell, pin)) for pin in pins)
        self.touch[net] = result
        return result

    def judge(self, net):
        """(masking registers used, None) when the net cannot follow the reset net, else (None, reason)."""
        netlist = self.netlist
        luts, free, order = {}, {}, []

        def collect(node):
            if node in luts or node == self.reset or node in self.masks:
                return None
            cell, port = netlist.driver(node)
            init = lut_init(netlist, cell, port)
            if init is None:
                return f"{netlist.cells[cell]['type']} {port} of `{base_name(cell)}` in the cone"
            pins = [netlist.net(cell, pin) for pin in "ABCD"]
            luts[node] = (init, pins)
            for pin, upstream in zip("ABCD", pins):
                if upstream is None or constant(netlist, cell, pin) is not None:
                    continue
                if self.touches(upstream):
                    reason = collect(upstream)
                    if reason:
                        return reason
                elif upstream not in free:
                    free[upstream] = len(free)
            order.append(node)
            return None

        reason = collect(net)
        if reason:
            return None, reason
        if len(free) > FREE_INPUTS:
            return None, f"{len(free)} free inputs in the cone, more than {FREE_INPUTS}"

        size = 1 << len(free)
        every = (1 << size) - 1
        values = {self.reset: (every, every)}
        values.update({mask: (every, 0) for mask in self.masks})
        for upstream, index in free.items():
            pattern, width = (1 << (1 << index)) - 1 << (1 << index), 1 << (index + 1)
            while width < size:
                pattern |= pattern << width
                width *= 2
            values[upstream] = (every & ~pattern, pattern)
        for node in order:
            init, pins = luts[node]
            cell, _ = netlist.driver(node)
            inputs = []
            for pin, upstream in zip("ABCD", pins):
                tied = constant(netlist, cell, pin)
                if tied is not None:
                    inputs.append((0, every) if tied else (every, 0))
                elif upstream is None:
                    inputs.append((every, every))
                else:
                    inputs.append(values[upstream])
            low = high = 0
            for index in range(16):
                term = every
                for bit, (zero, one) in enumerate(inputs):
                    term &= one if index >> bit & 1 else zero
                if init >> index & 1:
                    high |= term
                else:
                    low |= term
            values[node] = (low, high)
        if net not in values:
            return None, "no logic in the cone"
        low, high = values[net]
        if low & high:
            return None, "follows the reset net" + (" with " + ", ".join(
                f"`{base_name(cell)}`" for cell in sorted(self.masks.values())) + " at 0" if self.masks else "")
        used = sorted(base_name(cell) for mask, cell in self.masks.items()
                      if any(mask in pins for _, pins in luts.values()))
        return used, None


def judge_resets(netlist, found):
    """Masked, accepted by a row of RESET_ROWS, or failing, for every reset net that reaches a register through
    logic."""
    cones = {}
    for (net, register, domains, destination, target, use), record in found.items():
        masks, reasons = set(), set()
        for origin, input_net in sorted(record["inputs"]):
            if netlist.clock_of(origin, "DI") != destination:
                reasons.add(f"released on `{netlist.clock_of(origin, 'DI')}`")
                continue
            key = (net, destination)
            if key not in cones:
                cones[key] = ResetCone(netlist, net, masking_registers(netlist, net, destination))
            used, reason = cones[key].judge(input_net)
            if reason:
                reasons.add(reason)
            else:
                masks.update(used)
        record["masks"] = sorted(masks)
        record["row"] = None
        if not reasons:
            record["verdict"] = "masked by " + (", ".join(f"`{mask}`" for mask in sorted(masks)) or "no register")
            continue
        rows = [index for index, (source, destination_pattern, kinds, _) in enumerate(RESET_ROWS)
                if source.search(register) and destination_pattern.search(target) and use in kinds]
        if rows:
            record["row"] = rows[0] + 1
            record["verdict"] = f"accepted, row {rows[0] + 1}"
        else:
            record["verdict"] = "fail: " + "; ".join(sorted(reasons))


def unused_rows(resets):
    used = {record["row"] for record in resets.values()}
    return [index + 1 for index in range(len(RESET_ROWS)) if index + 1 not in used]


def match(source, register, ports):
    for pattern, launch, structure, bound, qualifier, inputs in CATALOG:
        if pattern.search(register) and launch.search(source) and (inputs is None or ports <= inputs):
            return structure, bound, qualifier
    return None


def check(records, netlist):
    """Structure, bound and verdict of every crossing; an unlisted one or a wrong structure fails."""
    for (source, destination, register, use), record in records.items():
        found = match(source, register, record["ports"])
        record["structure"], record["limit"], record["verdict"] = "-", None, "pass"
        if found is None:
            record["verdict"] = "fail: not a documented crossing"
            continue
        structure, bound, qualifier = found
        record["structure"] = structure
        if record["method"] not in STRUCTURES[structure]:
            record["verdict"] = f"fail: found {record['method']}"
            continue
        if structure == "Gray-coded FIFO pointer" and record["bits"] < 2:
            record["verdict"] = "fail: a single bit is no pointer"
            continue
        if structure == "synchronizer after one gate" and record["depth"] > 1:
            record["verdict"] = f"fail: {record['depth']} logic levels"
            continue
        if qualifier is not None:
            request = [r for (s, d, reg, u), r in records.items() if qualifier.search(reg)
                       and r["method"] == "two-register synchronizer"]
            if not request:
                record["verdict"] = "fail: its request synchronizer is missing"
                continue
        if bound is None:
            continue
        arrival = CLK_TO_Q + record["delay"] + LUT_DELAY * record["depth"]
        if bound[0] == "window":
            modeled = max((netlist.clock_route(cell).get(origin, -1.0) for cell in record["cells"]
                           for origin in record["origins"]), default=-1.0)
            if modeled < 0:
                record["verdict"] = "fail: no clock route from the sampled PLL"
                continue
            low = modeled + UNMODELED_INSERTION[1] - SAMPLE_SKEW
            high = modeled + UNMODELED_INSERTION[0] + SAMPLE_SKEW
            record["limit"] = f"route {low:.2f} to {high:.2f}"
            ok = low <= record["delay"] <= high
        else:
            limit = {"period": PERIOD.get(destination, 0.0),
                     "held": PERIOD.get(destination, 0.0) - HELD_PHASE,
                     "step": bound[-1]}[bound[0]]
            record["limit"] = f"arrival {arrival:.2f} of {limit:.2f}"
            ok = arrival <= limit
        if not ok:
            record["verdict"] = "fail: over the bound"


def method(netlist, record, use, destination):
    if use == "reset":
        return "asynchronous reset input"
    if use in ("IOLOGIC", "SIOLOGIC"):
        return "I/O cell control on the other clock"
    if use == "DP16KD":
        return "block RAM port on the other clock"
    if use == "TRELLIS_COMB":
        return "LUT RAM write on the other clock"
    if use == "enable" or record["depth"] > 0:
        return "none (logic before the first register)" if record["depth"] > 0 else "none (clock enable)"
    for cell in record["cells"]:
        q = netlist.net(cell, "Q")
        loads = netlist.loads(q) if q else []
        second = [(c, p) for c, p in loads if netlist.cells[c]["type"] == "TRELLIS_FF" and p in ("M", "DI")
                  and netlist.clock_of(c, p) == destination]
        if len(loads) != 1 or len(second) != 1:
            return "single register"
    return "two-register synchronizer"


def markdown(records, resets, source):
    failures = sum(1 for r in records.values() if r["verdict"] != "pass")
    out = [f"Generated by `scripts/cdc_report.py` from `{source}`. One row per destination register (all bits of "
           "a bus together) and launching clock. The method is what the routed netlist shows at the first "
           "register, the structure is the documented one that it must match. Delay is the longest routed path "
           "from the launching register or pin to the first register, route only. Arrival adds the clock-to-output "
           f"time ({CLK_TO_Q} ns) and {LUT_DELAY} ns per logic level. {len(records)} crossings, {failures} failing.",
           ""]
    pairs = collections.Counter()
    for (src, dst, _, _), record in records.items():
        pairs[(src, dst, record["structure"], record["verdict"])] += record["bits"]
    out.append("| From | To | Structure | Result | Bits |")
    out.append("|---|---|---|---|---|")
    for (src, dst, structure, verdict), bits in sorted(pairs.items()):
        out.append(f"| `{src}` | `{dst}` | {structure} | {verdict} | {bits} |")
    out.append("")
    out.append("| From | To | Destination | Input | Bits | Logic levels | Routed delay (ns) | Method | Structure "
               "| Bound (ns) | Result |")
    out.append("|---|---|---|---|---|---|---|---|---|---|---|")
    for (src, dst, register, use), record in sorted(records.items()):
        if use in ("IOLOGIC", "SIOLOGIC", "DP16KD", "TRELLIS_COMB"):
            use = f"{use} {', '.join(sorted(record['ports']))}"
        out.append(f"| `{src}` | `{dst}` | `{register}` | {use} | {record['bits']} | {record['depth']} "
                   f"| {record['delay']:.2f} | {record['method']} | {record['structure']} | {record['limit'] or '-'} "
                   f"| {record['verdict']} |")
    out.append("")
    masked = sum(1 for r in resets.values() if r["verdict"].startswith("masked"))
    accepted = sum(1 for r in resets.values() if r["row"])
    unused = unused_rows(resets)
    out += ["Reset nets set asynchronously from one clock, a pin or a PLL (the output of a register whose "
            "asynchronous reset comes from there, or of a reset synchronizer behind it) that reach a clocked input "
            "of another clock through logic. Such a net rises at any time in the destination's cycle. A finding "
            "passes when the input is masked (the cone of LUTs between the net, the plain registers of the "
            "destination clock that take it and the input stays known, in three-valued evaluation over every "
            f"assignment of its other inputs, while those registers hold 0) or when it matches a row of the "
            f"script's table. {len(resets)} found: {masked} masked, {accepted} accepted by a row, "
            f"{len(resets) - masked - accepted} failing.", ""]
    if resets:
        out.append("| Reset net | Register | Set from | To | Destination | Input | Bits | Logic levels | Result |")
        out.append("|---|---|---|---|---|---|---|---|---|")
        for (net, register, domains, destination, target, use), record in sorted(resets.items()):
            out.append(f"| `{net}` | `{register}` | `{domains}` | `{destination}` | `{target}` | {use} "
                       f"| {record['bits']} | {record['depth']} | {record['verdict']} |")
        out.append("")
    out += [f"Rows of the table: {len(RESET_ROWS)}, {len(unused)} matching no finding (each failing).", ""]
    if RESET_ROWS:
        out.append("| Row | Reset register | Destination | Inputs | Findings | Reason |")
        out.append("|---|---|---|---|---|---|")
        for index, (source, destination, kinds, reason) in enumerate(RESET_ROWS, 1):
            count = sum(1 for r in resets.values() if r["row"] == index)
            out.append(f"| {index} | `{source.pattern}` | `{destination.pattern}` | {', '.join(sorted(kinds))} "
                       f"| {count or 'fail: matches nothing'} | {reason} |")
        out.append("")
    return "\n".join(out)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="place-and-route folder with routed.json and arcs.json")
    parser.add_argument("--out", help="markdown file, default crossings.md in the run folder")
    parser.add_argument("--source", help="run name written into the markdown")
    args = parser.parse_args(argv)
    run = pathlib.Path(args.run)
    summary = run / "crossings.json"
    summary.unlink(missing_ok=True)
    try:
        for name in ("routed.json", "arcs.json"):
            if not (run / name).exists():
                raise CdcError(f"{run / name} is missing")
        routed = json.loads((run / "routed.json").read_text())
        top = next(m for m in routed["modules"].values() if m.get("attributes", {}).get("top"))
        arcs = json.loads((run / "arcs.json").read_text())
        netlist = Netlist(top, arcs)
        records = crossings(netlist)
        resets = resets_through_logic(netlist)
    except (CdcError, StopIteration, KeyError, json.JSONDecodeError) as exc:
        print(f"cdc_report: {exc}", file=sys.stderr)
        return 1
    if not records:
        print("cdc_report: no clock crossing found, which an image with several clocks cannot have", file=sys.stderr)
        return 1
    text = markdown(records, resets, args.source or run.name)
    pathlib.Path(args.out or run / "crossings.md").write_text(text)
    failing = [(key, r) for key, r in sorted(records.items()) if r["verdict"] != "pass"]
    reset_failing = [(key, r) for key, r in sorted(resets.items()) if r["verdict"].startswith("fail")]
    unused = unused_rows(resets)
    summary.write_text(json.dumps({
        "crossings": len(records),
        "bits": sum(r["bits"] for r in records.values()),
        "bounded": sum(1 for r in records.values() if r["limit"]),
        "failures": len(failing),
        "resets": len(reset_failing) + len(unused),
        "resets_masked": sum(1 for r in resets.values() if r["verdict"].startswith("masked")),
        "resets_accepted": sum(1 for r in resets.values() if r["row"]),
    }))
    for (src, dst, register, _), record in failing:
        print(f"cdc_report: {src} to {dst} at {register}: {record['verdict']}", file=sys.stderr)
    for (net, register, domains, destination, target, use), record in reset_failing:
        print(f"cdc_report: {net} of {register}, set from {domains}, reaches {destination} at {target} ({use}, "
              f"{record['bits']} bits) through {record['depth']} logic levels: {record['verdict']}", file=sys.stderr)
    for index in unused:
        print(f"cdc_report: reset row {index} matches no finding", file=sys.stderr)
    print(f"cdc_report: {len(records)} crossings, {len(failing)} failing, {len(resets)} resets through logic, "
          f"{len(reset_failing)} failing, {len(unused)} rows unused")
    return 1 if failing or reset_failing or unused else 0


if __name__ == "__main__":
    sys.exit(main())
