"""Host scripts of the top-level tests, each returning the check of its answers."""

import json
import pathlib
import random
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import awash_model  # noqa: E402
import host  # noqa: E402
import registers  # noqa: E402
import regproto as rp  # noqa: E402
from host import (ADC, BOARD, CALIB, ETH, FILTER, HALO, ORBIT, PARAM, PEDESTAL, PROC, READOUT, TRIGGER,  # noqa: E402
                  VETO, read, write)

OK, DECODE, RETRY, DOWN = rp.STATUS_OK, rp.STATUS_DECODE, rp.STATUS_RETRY, rp.STATUS_DOWN
MAX_OPS = 100

# eth counters read around each error case
COUNTERS = ["RX_FRAMES", "RX_CRC_ERRORS", "RX_FRAME_ERRORS", "RX_DROPPED", "REG_REQUESTS",
            "REG_BAD_REQUESTS", "ARP_REQUESTS", "LINK_LOSSES"]
COUNTER_ADDR = {name: ETH | offset for name, offset in zip(
    COUNTERS, (0x40, 0x44, 0x48, 0x4C, 0x50, 0x54, 0x58, 0x68))}

# registers whose write changes what the testbench relies on, so the generic
# write test writes their default back instead of a new value
SAME_VALUE = {"BOARD_MAC_HIGH", "BOARD_MAC_LOW", "BOARD_IP", "REG_PORT", "LINK_CONTROL", "MDIO_COMMAND"}
# the commit register has its own tests
NOT_WRITTEN = {"COMMIT"}
# halo delay target after reset
DEFAULT_TARGET = 5
# a target below the accepted arrival would refuse the links that are aligning
RANGES = {"REF_OFFSET": (0, 35), "ACCEPT_LATENCY": (64, 968), "SAMPLE_SLOT": (0, 2), "TARGET": (5, 15)}


@dataclass
class Context:
    run_dir: pathlib.Path
    n_cross: int
    long_run: bool
    startup: int
    # first crossing at which clk_proc registers answer, and the first data crossing
    ready: int = 2800
    data: int = 3 * ORBIT
    # supervisor waits of the build and the PLL model's lock time after a PLL reset
    waits: dict = field(default_factory=lambda: dict(STABLE_US=20, LOCK_TIMEOUT_US=200))
    pll_lock_ns: int = 20_000
    pll_relock_ns: int = 20_000


@dataclass
class Verdict:
    failures: list = field(default_factory=list)
    notes: list = field(default_factory=list)
    params: object = None
    commits: list = field(default_factory=list)
    extra_latency: int = 0
    # reset windows and slots with a reset asserted, for the compare
    resets: list = field(default_factory=list)
    quiet: list = field(default_factory=list)


def chunks(ops, size=MAX_OPS):
    return [ops[i:i + size] for i in range(0, len(ops), size)]


def sign(value, mask):
    top = mask.bit_length() - 1
    value &= mask
    return value - (1 << (top + 1)) if value >> top & 1 else value


def readback(reg, value):
    value &= reg.mask
    if reg.signed:
        value = sign(value, reg.mask)
    return value & 0xFFFFFFFF


def compared_default(reg):
    """Default that a read after reset must return, or None where the register is status."""
    if reg.default is None or reg.access == "WO":
        return None
    if reg.access == "RW" or reg.kind == "constant":
        return readback(reg, reg.default)
    return None


def read_all(script, regs, label, expect_default=True):
    for index, part in enumerate(chunks(regs)):
        expect = [(OK, compared_default(r) if expect_default else None) for r in part]
        script.request([read(r.addr) for r in part], f"{label} {index}", expect=expect)


def counters(script, label):
    script.request([read(COUNTER_ADDR[name]) for name in COUNTERS], f"counters {label}",
                   expect=[(OK, None)] * len(COUNTERS))


def counter_values(outcome, script, label):
    answer = outcome.result(script, f"counters {label}")
    if answer is None:
        return None
    return {name: result.data for name, result in zip(COUNTERS, answer.results)}


# register map, defaults and write and read back

def registers_script(script, ctx):
    regs = registers.load()
    rng = random.Random(7)
    eth_side = [r for r in regs if r.block in (0x0000, 0x0001) and r.access != "WO"]
    proc_side = [r for r in regs if r.block >= 0x0100 and r.access != "WO" and r.kind != "table"
                 and not r.name.startswith("CAPTURE_DATA")]
    tables = [r for r in regs if r.kind == "table"][:4] + [r for r in regs if r.kind == "table"][-4:]
    tables += [r for r in regs if r.name.startswith("CAPTURE_DATA")][:8]

    # address resolution, then the clk_eth blocks while clk_proc is still in reset
    script.at(1200)
    script.arp(host.BOARD_IP)
    script.arp(bytes([192, 168, 1, 99]), wait=False)
    script.delay(5000)
    read_all(script, eth_side, "eth-side defaults")
    script.request([read(PROC | 0x10), read(BOARD | 0x00)], "clk_proc in reset",
                   expect=[(DOWN, None), (OK, 0x41575348)])

    # configuration of every clk_proc block after its reset, written before the lanes and links align
    config = [r for r in regs if r.access == "RW" and r.kind == "config" and r.name not in NOT_WRITTEN]
    script.at(ctx.ready)
    read_all(script, [r for r in config if r.block >= 0x0100], "clk_proc configuration defaults")
    ops, expect = [], []
    for reg in config:
        if reg.name in SAME_VALUE:
            value = reg.default
        elif reg.name in RANGES:
            low, high = RANGES[reg.name]
            value = rng.randint(low, high)
            while value == reg.default:
                value = rng.randint(low, high)
        else:
            value = rng.getrandbits(32)
            while readback(reg, value) == readback(reg, reg.default):
                value = rng.getrandbits(32)
        ops += [write(reg.addr, value), read(reg.addr), write(reg.addr, reg.default), read(reg.addr)]
        expect += [(OK, None), (OK, readback(reg, value)), (OK, None), (OK, readback(reg, reg.default))]
    for index in range(0, len(ops), 96):
        script.request(ops[index:index + 96], f"config write {index // 96}", expect=expect[index:index + 96])

    # every clk_proc block
    read_all(script, proc_side, "clk_proc defaults")
    read_all(script, tables, "tables", expect_default=False)

    # parameter sets: shadow written and read back, then the defaults loaded again; of the
    # filter coefficients only the first and last channel, to keep the run short
    sets = [r for r in regs if r.access == "RW" and r.kind == "set"
            and not (r.block == 0x0103 and not r.name.endswith(tuple(f"[{c}][{k}]" for c in (0, 19) for k in range(5))))]
    ops, expect = [], []
    for reg in sets:
        value = rng.getrandbits(32)
        ops += [write(reg.addr, value), read(reg.addr)]
        expect += [(OK, None), (OK, readback(reg, value))]
    for index in range(0, len(ops), 100):
        script.request(ops[index:index + 100], f"set write {index // 100}", expect=expect[index:index + 100])
    script.request([write(PARAM | 0x14, 1)], "load defaults", expect=[(OK, None)])
    script.delay(5000)
    read_all(script, sets, "set defaults again")

    # writes to read-only registers and reads of unused addresses
    read_only = [BOARD | 0x00, ETH | 0x2C, PROC | 0x00, ADC | 0x08, PEDESTAL | 0x08, HALO | 0x40,
                 VETO | 0x40, TRIGGER | 0x04, READOUT | 0x0C, PARAM | 0x04]
    unused = [BOARD | 0xFFFC, ETH | 0xFFFC, PROC | 0xFFFC, ADC | 0xFFFC, PEDESTAL | 0xFFFC, FILTER | 0xFFFC,
              FILTER | 0x103C, CALIB | 0x50, HALO | 0x0C, VETO | 0xFFFC, TRIGGER | 0xFFFC, READOUT | 0xFFFC,
              PARAM | 0xFFFC, 0x010A_0000, 0x0002_0000, 0x0200_0000, 0xFFFF_0000]
    script.request([write(a, 0x5A5A_5A5A) for a in read_only] + [read(a) for a in unused] +
                   [read(BOARD | 0x2C), read(ADC | 0x00), read(PEDESTAL | 0x04)] +
                   [write(TRIGGER | 0x08, 0)],
                   "decode errors",
                   expect=[(DECODE, None)] * (len(read_only) + len(unused)) +
                   [(DECODE, None), (OK, 0), (OK, 0), (DECODE, None)])

    errors_script(script, ctx)
    mdio_script(script, ctx)
    mac_change_script(script, ctx)

    def check(outcome, ctx):
        verdict = Verdict()
        compared = sum(1 for r in eth_side + proc_side if compared_default(r) is not None)
        verdict.notes.append(f"registers: {len(eth_side) + len(proc_side)} read after reset, {compared} "
                             f"defaults compared, {len(config)} configuration and {len(sets)} set registers "
                             f"written and read back")
        arp = [fields for _, fields in outcome.arp_replies]
        if len(arp) != 1:
            verdict.failures.append(f"ARP: {len(arp)} replies, expected one (for the board address only)")
        elif arp[0]["oper"] != 2 or arp[0]["sha"] != host.BOARD_MAC or arp[0]["spa"] != host.BOARD_IP \
                or arp[0]["tha"] != host.HOST_MAC or arp[0]["tpa"] != host.HOST_IP \
                or arp[0]["dst_mac"] != host.HOST_MAC:
            verdict.failures.append(f"ARP reply fields {arp[0]}")
        errors_check(outcome, script, verdict)
        mdio_check(outcome, script, ctx, verdict)
        return verdict

    return check


# board address changed and changed back: each write is answered from the address it was sent
# to, and the first request after it to the new address is answered, to the old one dropped

NEW_MAC = bytes.fromhex("02415700006D")
# eight times the time to the answer in the testbench
MAC_TIMEOUT_US = 10


def mac_change_script(script, ctx):
    ident = [read(BOARD | 0x00), read(ETH | 0x00), read(ETH | 0x04)]
    for old, new, low in ((host.BOARD_MAC, NEW_MAC, 0x5700_006D), (NEW_MAC, host.BOARD_MAC, 0x5700_0001)):
        name = new.hex()
        script.request([write(ETH | 0x04, low)], f"BOARD_MAC_LOW written for {name}", dst_mac=old,
                       timeout_us=MAC_TIMEOUT_US, expect=[(OK, None)])
        script.request(ident, f"first request to {name}", dst_mac=new, timeout_us=MAC_TIMEOUT_US,
                       expect=[(OK, 0x41575348), (OK, 0x0241), (OK, low)])
        script.request(ident, f"request to {old.hex()} after the change", dst_mac=old, answered=False,
                       wait=False)
        script.delay(3000)
        script.request(ident, f"second request to {name}", dst_mac=new, timeout_us=MAC_TIMEOUT_US,
                       expect=[(OK, 0x41575348), (OK, 0x0241), (OK, low)])


# frames the port must drop, the largest request, a second request during execution, link loss

def errors_script(script, ctx):
    good = [read(BOARD | 0x00)]
    counters(script, "start")

    def frame_of(payload, **kw):
        return rp.udp_frame(host.BOARD_MAC, host.HOST_MAC, host.HOST_IP, host.BOARD_IP, host.HOST_PORT,
                            kw.get("port", host.REG_PORT), payload)

    # bad fcs, runt, receive error, oversized frame
    script.request(good, "bad fcs", answered=False, wait=False, fcs_ok=False)
    script.delay(3000)
    tag = script.next_tag
    runt = frame_of(rp.encode_request(tag, good))[:40]
    script.send(runt)
    script.requests.append(host.Request(tag, "runt", good, answered=False))
    script.next_tag += 1
    script.delay(3000)
    script.request(good, "receive error", answered=False, wait=False, error_at=30)
    script.delay(3000)
    script.request(good, "oversized", answered=False, wait=False, pad_to=1530)
    script.delay(3000)
    counters(script, "after frame errors")

    # malformed payloads and frames for someone else
    tag = script.next_tag
    malformed = [
        ("bad magic", b"\x41\x58" + rp.encode_request(tag, good)[2:]),
        ("count 0", rp.encode_request(tag + 1, good)[:3] + b"\x00" + rp.encode_request(tag + 1, good)[4:]),
        ("count 121", rp.encode_request(tag + 2, [read(BOARD)] * 120)[:3] + b"\x79" +
         rp.encode_request(tag + 2, [read(BOARD)] * 120)[4:] + rp.encode_request(tag + 2, good)[8:]),
        ("length", rp.encode_request(tag + 3, good) + bytes(4)),
        ("type", rp.encode_request(tag + 4, good)[:2] + b"\x02" + rp.encode_request(tag + 4, good)[3:]),
    ]
    for index, (label, payload) in enumerate(malformed):
        script.request(good, f"malformed {label}", answered=False, wait=False, payload=payload)
        script.requests[-1].tag = tag + index
        script.delay(3000)
    script.next_tag = tag + len(malformed)
    script.request(good, "other port", answered=False, wait=False, dst_port=50009)
    script.delay(3000)
    script.request(good, "other mac", answered=False, wait=False, dst_mac=bytes.fromhex("024157000002"))
    script.delay(3000)
    script.request(good, "other ip", answered=False, wait=False, dst_ip=bytes([192, 168, 1, 11]))
    script.delay(3000)
    counters(script, "after malformed")

    # the largest request, and a second one while it executes
    largest = [read(FILTER | 0x1000 + 0x40 * (i // 15) + 4 * (i % 15)) for i in range(120)]
    script.request(largest, "120 operations", wait=False, expect=[(OK, None)] * 120)
    script.request(good, "second during execution", answered=False, wait=False)
    script.delay(60000)
    counters(script, "after second request")

    # link down in the middle of a request, and a request once it is back
    tag = script.next_tag
    frame = frame_of(rp.encode_request(tag, good))
    script.mark()
    script.send(frame, cut_at=30)
    script.requests.append(host.Request(tag, "cut by link down", good, answered=False))
    script.next_tag += 1
    script.delay(20000)
    script.link(True)
    script.delay(6000)
    script.request([read(ETH | 0x2C), read(BOARD | 0x00)], "after link up",
                   expect=[(OK, None), (OK, 0x41575348)])
    counters(script, "after link loss")


def errors_check(outcome, script, verdict):
    # a frame cut by the link loss may count as a CRC or frame error, the order is not specified
    steps = [("start", "after frame errors", {"RX_CRC_ERRORS": 1, "RX_FRAME_ERRORS": 3}, ()),
             ("after frame errors", "after malformed", {"REG_BAD_REQUESTS": 5, "RX_DROPPED": 3, "RX_FRAMES": 8}, ()),
             ("after malformed", "after second request", {"RX_DROPPED": 1, "REG_REQUESTS": 1, "RX_FRAMES": 2}, ()),
             ("after second request", "after link loss", {"LINK_LOSSES": 1, "REG_REQUESTS": 1, "RX_FRAMES": 1},
              ("RX_CRC_ERRORS", "RX_FRAME_ERRORS"))]
    for before, after, expected, free in steps:
        first, second = counter_values(outcome, script, before), counter_values(outcome, script, after)
        if first is None or second is None:
            verdict.failures.append(f"counters {before} to {after}: no answer")
            continue
        # every counter read itself is one more accepted request
        delta = {name: (second[name] - first[name]) & 0xFFFFFFFF for name in COUNTERS}
        delta["REG_REQUESTS"] -= 1
        delta["RX_FRAMES"] -= 1
        wrong = {name: value for name, value in delta.items() if value != expected.get(name, 0) and name not in free}
        if wrong:
            verdict.failures.append(f"counters from '{before}' to '{after}': {wrong}, expected "
                                    f"{ {k: expected.get(k, 0) for k in wrong} }")
        else:
            verdict.notes.append(f"counters from '{before}' to '{after}': {expected}")
    answer = outcome.result(script, "after link up")
    if answer is not None and not answer.results[0].data & 1:
        verdict.failures.append("LINK_STATUS after the link returned shows link down")


# management interface and phy reset

def mdio_script(script, ctx):
    script.phy_reg(2, 0x0022)
    script.phy_reg(9, 0x0300)
    script.request([read(ETH | 0x2C), read(ETH | 0x28)], "phy reset at start", expect=[(OK, None), (OK, 0)])
    script.request([write(ETH | 0x28, 2), read(ETH | 0x28), read(ETH | 0x2C), write(ETH | 0x28, 0),
                    read(ETH | 0x28)], "phy reset by register",
                   expect=[(OK, None), (OK, 2), (OK, None), (OK, None), (OK, 0)])
    # read of phy register 2, then a write of register 4 sent twice with one sequence number
    script.request([write(ETH | 0x30, 1 << 28 | 1 << 21 | 2 << 16)], "mdio read", expect=[(OK, None)])
    script.request([write(ETH | 0x30, 2 << 28 | 1 << 21 | 4 << 16)], "mdio busy", expect=[(RETRY, None)])
    script.delay(40000)
    script.request([read(ETH | 0x34)], "mdio read result", expect=[(OK, 1 << 16 | 0x0022)])
    command = 2 << 28 | 1 << 26 | 1 << 21 | 4 << 16 | 0x1234
    script.request([write(ETH | 0x30, command)], "mdio write", expect=[(OK, None)])
    script.delay(40000)
    script.request([write(ETH | 0x30, command), read(ETH | 0x34)], "mdio write repeated",
                   expect=[(OK, None), (OK, None)])
    script.delay(40000)
    script.request([write(ETH | 0x30, 3 << 28 | 1 << 21 | 4 << 16), ], "mdio read back", expect=[(OK, None)])
    script.delay(40000)
    script.request([read(ETH | 0x34)], "mdio read back result", expect=[(OK, 3 << 16 | 0x1234)])


def mdio_check(outcome, script, ctx, verdict):
    log = host.events(ctx.run_dir)
    transfers = [text for _, _, text in log if text.startswith("mdio")]
    expected = ["mdio read phy 1 reg 2 data 0022", "mdio write phy 1 reg 4 data 1234", "mdio read phy 1 reg 4 data 1234"]
    if transfers != expected:
        verdict.failures.append(f"MDIO transfers seen by the PHY {transfers}, expected {expected}")
    resets = [(time_ps, text) for time_ps, _, text in log if text.startswith("phy_reset_n")]
    early = [text for time_ps, text in resets if time_ps < host.POWER_UP_PS]
    if early and early != ["phy_reset_n 0"]:
        verdict.notes.append(f"phy_reset_n before the Ethernet clock runs: {early}")
    later = [text for time_ps, text in resets if time_ps >= host.POWER_UP_PS]
    if early[-1:] + later != ["phy_reset_n 0"]:
        verdict.failures.append(f"phy_reset_n changes {resets}, expected low from the start to the end of a run "
                                f"shorter than 16.8 ms")
    answer = outcome.result(script, "phy reset at start")
    if answer is not None and not answer.results[0].data >> 7 & 1:
        verdict.failures.append("LINK_STATUS bit 7 (PHY reset asserted) is clear during the reset after configuration")


# parameter sets

def params_a():
    from awash_model.params import Params
    return Params(pedestal=np.array([194 - i % 5 for i in range(20)]), gain=np.array([4096 + 300 * i for i in range(20)]),
                  cand_threshold=6, veto_threshold=60, iso_ratio=3,
                  halo_threshold=np.array([6, 12, 30, 60, 120, 240])).normalized()


def set_writes(params, fields):
    ops = []
    for name in fields:
        value = getattr(params, name)
        if name == "pedestal":
            ops += [write(PEDESTAL | 0x100 + 4 * i, int(v)) for i, v in enumerate(value)]
        elif name == "gain":
            ops += [write(CALIB | 4 * i, int(v)) for i, v in enumerate(value)]
        elif name == "cand_threshold":
            ops.append(write(CALIB | 0xC0, value))
        elif name == "veto_threshold":
            ops.append(write(VETO | 0x00, value))
        elif name == "iso_ratio":
            ops.append(write(VETO | 0x04, value))
        elif name == "halo_threshold":
            ops += [write(HALO | 0x10 + 4 * i, int(v)) for i, v in enumerate(value)]
        else:
            raise KeyError(name)
    return ops


def readbacks(ops):
    return [read(op.addr) for op in ops], [(OK, op.data) for op in ops]


def orbit_offset_script(script, crossing, label="orbit offset"):
    script.at(crossing)
    script.request([read(PROC | 0x10), read(PROC | 0x0C), read(PROC | 0x10)], label, expect=[(OK, None)] * 3)


def orbit_offset(outcome, script, verdict, label="orbit offset"):
    """Board orbit count less the testbench orbit, from a read of BCID, ORBIT and BCID."""
    answer = outcome.result(script, label)
    if answer is None:
        verdict.failures.append(f"{label}: no answer, so switch orbits cannot be placed")
        return None
    first, orbit, second = (r.data for r in answer.results)
    behind = (answer.slot - first) % ORBIT
    if second < first or behind > 400:
        verdict.failures.append(f"{label}: BCID {first} and {second} read at crossing {answer.slot}, "
                                f"{behind} crossings behind the testbench numbering")
        return None
    crossing = answer.slot - behind
    return orbit - crossing // ORBIT


# A one-operation request sent at crossing k reaches the clk_proc bus in crossing k + 31
# (registers test, proc_writes.txt). The sweep puts its four commits on the bus from
# crossing 3562 to the last slot of crossing 3563, so that they fall on both sides of
# the point at which the commit is taken.
COMMIT_DELAY = 32
SWEEP = 4
SWEEP_STEP_PS = 16000


def param_sets_script(script, ctx):
    from dataclasses import replace
    a = params_a()
    b = replace(a, gain=np.array([6000 - 100 * i for i in range(20)]))
    ops_a = set_writes(a, ["pedestal", "gain", "cand_threshold", "veto_threshold", "iso_ratio", "halo_threshold"])
    ops_b = set_writes(b, ["gain"])
    base = ctx.data
    orbit_offset_script(script, base - int(0.1 * ORBIT))

    # first commit, with writes and commits while it is pending
    script.at(base + int(0.3 * ORBIT))
    script.request(ops_a, "set a", expect=[(OK, None)] * len(ops_a))
    script.request(*readbacks(ops_a)[:1], "set a read back", expect=readbacks(ops_a)[1])
    script.request([write(PARAM, 1), read(PARAM | 0x08), write(PEDESTAL | 0x100, 77), write(PARAM, 1),
                    write(PARAM, 2), read(PARAM), read(PEDESTAL | 0x100)], "commit 1",
                   expect=[(OK, None), (OK, None), (RETRY, None), (OK, None), (RETRY, None), (OK, 1), (OK, None)])
    script.at(base + int(1.15 * ORBIT))
    script.request([read(PARAM | 0x04), read(PARAM | 0x08), read(PARAM | 0x0C), read(PARAM | 0x10)] +
                   readbacks(ops_a)[0], "after commit 1",
                   expect=[(OK, 1), (OK, 2), (OK, None), (OK, 1)] + readbacks(ops_a)[1])

    # partial update across a second commit
    script.at(base + int(1.3 * ORBIT))
    script.request(ops_b + [write(PARAM, 2)], "partial update, commit 2", expect=[(OK, None)] * (len(ops_b) + 1))
    script.at(base + int(2.15 * ORBIT))
    after_b = set_writes(b, ["pedestal", "gain", "cand_threshold", "veto_threshold", "iso_ratio", "halo_threshold"])
    script.request([read(PARAM | 0x04), read(PARAM | 0x08), read(PARAM | 0x0C), read(PARAM | 0x10)] +
                   readbacks(after_b)[0], "after commit 2",
                   expect=[(OK, 2), (OK, 0), (OK, None), (OK, 2)] + readbacks(after_b)[1])

    # commits sent around the end of an orbit, two orbits each so that either outcome settles
    sweep = []
    for j in range(SWEEP):
        orbit = base // ORBIT + 2 + 2 * j
        threshold = 8 if j % 2 == 0 else 6
        script.at(orbit * ORBIT + int(0.3 * ORBIT))
        script.request([write(CALIB | 0xC0, threshold)], f"sweep {j} threshold", expect=[(OK, None)])
        script.at((orbit + 1) * ORBIT - COMMIT_DELAY, int((j - (SWEEP - 1) / 2) * SWEEP_STEP_PS))
        script.request([write(PARAM, 3 + j)], f"sweep {j} commit", expect=[(OK, None)])
        script.at((orbit + 2) * ORBIT + int(0.15 * ORBIT))
        script.request([read(PARAM | 0x04), read(PARAM | 0x0C), read(PARAM | 0x10)], f"sweep {j} result",
                       expect=[(OK, 3 + j), (OK, None), (OK, 3 + j)])
        sweep.append((orbit, threshold))
    last = 3 + SWEEP - 1
    script.at((base // ORBIT + 2 + 2 * SWEEP) * ORBIT + int(0.2 * ORBIT))
    script.request([write(PARAM, last), read(PARAM | 0x04), read(PARAM | 0x10), read(PARAM | 0x08)],
                   "repeated commit", expect=[(OK, None), (OK, last), (OK, last), (OK, 0)])

    def check(outcome, ctx):
        verdict = Verdict()
        offset = orbit_offset(outcome, script, verdict)
        if offset is None:
            return verdict
        switches = []
        for label, earliest in [("after commit 1", base + ORBIT), ("after commit 2", base + 2 * ORBIT)]:
            answer = outcome.result(script, label)
            if answer is None:
                verdict.failures.append(f"{label}: no answer")
                return verdict
            crossing = (answer.results[2].data - offset) * ORBIT
            if crossing != earliest:
                verdict.failures.append(f"{label}: switch at crossing {crossing}, expected {earliest}")
            switches.append(crossing)
        # each sweep commit must switch at exactly the crossing 0 that the rule of the
        # parameter-set section names for the crossing and slot in which it reached the bus
        writes = probe_commits(ctx.run_dir)
        params = [a, b]
        landed = []
        for j, (orbit, threshold) in enumerate(sweep):
            answer = outcome.result(script, f"sweep {j} result")
            if answer is None:
                verdict.failures.append(f"sweep {j}: no answer")
                return verdict
            crossing = (answer.results[1].data - offset) * ORBIT
            on_bus = [w for w in writes if w[1] == 3 + j]
            if not on_bus:
                verdict.failures.append(f"sweep {j}: commit {3 + j} never reached the clk_proc bus")
                return verdict
            _, _, bcid, slot, board_orbit = on_bus[0]
            expected = awash_model.commit_switch_orbit(board_orbit, bcid, slot)
            if answer.results[1].data != expected:
                verdict.failures.append(f"sweep {j}: commit on the bus at crossing {bcid} slot {slot} switched at "
                                        f"crossing 0 of board orbit {answer.results[1].data}, expected {expected}")
            switches.append(crossing)
            params.append(replace(params[-1], cand_threshold=threshold))
            landed.append(crossing // ORBIT - orbit)
        verdict.commits = list(zip(switches, params))
        verdict.notes.append(f"commit switches at crossings {switches}; sweep commits took effect "
                             f"{landed} orbits after the orbit they were sent in")
        verdict.notes.append(f"commit writes on the clk_proc bus (number, bcid, slot): "
                             f"{[(w[1], w[2], w[3]) for w in writes]}")
        for bcid, where in [(ORBIT - 2, "3562"), (ORBIT - 1, "3563")]:
            if not [w for w in writes if w[1] >= 3 and w[2] == bcid]:
                verdict.failures.append(f"no sweep commit reached the register bus in crossing {where}, so that side "
                                        f"of the cut-off was not exercised; the sweep needs moving")
        return verdict

    return check


# a commit of the default set, whose switch and copy must complete

def commit_script(script, ctx):
    script.at(ctx.data + int(0.3 * ORBIT))
    script.request([write(PARAM | 0x14, 1), write(PARAM, 1)], "default commit", expect=[(OK, None)] * 2)
    script.at(ctx.data + int(1.3 * ORBIT))
    script.request([read(PARAM | 0x04), read(PARAM | 0x08), read(PARAM | 0x0C), read(PARAM | 0x10)],
                   "after the default commit", expect=[(OK, 1), (OK, 2), (OK, None), (OK, 1)])

    def check(outcome, ctx):
        verdict = Verdict()
        answer = outcome.result(script, "after the default commit")
        on_bus = [w for w in probe_commits(ctx.run_dir) if w[1] == 1]
        if answer is None or not on_bus:
            verdict.failures.append("default commit: no answer after it, or the commit never reached the clk_proc bus")
            return verdict
        _, _, bcid, slot, board_orbit = on_bus[0]
        expected = awash_model.commit_switch_orbit(board_orbit, bcid, slot)
        if answer.results[2].data != expected:
            verdict.failures.append(f"default commit on the bus at crossing {bcid} slot {slot} of orbit {board_orbit} "
                                    f"switched at crossing 0 of orbit {answer.results[2].data}, expected {expected}")
        verdict.notes.append(f"default commit on the bus at crossing {bcid} slot {slot}, switched at crossing 0 of "
                             f"orbit {answer.results[2].data}, STATUS {answer.results[1].data:#x}")
        return verdict

    return check


def probe_commits(run_dir):
    """(time, number, bcid, slot, orbit) of every write of COMMIT logged on the clk_proc bus."""
    out = []
    path = pathlib.Path(run_dir) / "proc_writes.txt"
    for line in path.read_text().split("\n"):
        if line:
            time_ps, addr, data, bcid, slot, orbit = line.split()
            if int(addr, 16) == PARAM:
                out.append((int(time_ps), int(data, 16), int(bcid), int(slot), int(orbit)))
    return out


# configuration written by the host after power-up: every clk_proc configuration
# register and the parameter sets at their defaults, so that a test does not depend
# on the power-up values, which are checked separately (config_log.txt)

def initialize(script, ctx, overrides=None, sets=(), commit=0x4001):
    overrides = overrides or {}
    regs = [r for r in registers.load() if r.access == "RW" and r.kind == "config" and r.block >= 0x0100
            and r.name not in ("COMMIT", "CAPTURE_ARM") and r.default is not None]
    ops = [write(r.addr, overrides.get(r.addr, r.default)) for r in regs]
    ops += [write(addr, value) for addr, value in overrides.items() if addr not in {r.addr for r in regs}]
    ops += [write(PARAM | 0x14, 1), *sets, write(PARAM, commit)]
    script.at(ctx.ready)
    for index, part in enumerate(chunks(ops)):
        script.request(part, f"initialize {index}", tries=3 if index == 0 else 1, timeout_us=300,
                       expect=[(OK, None)] * len(part))


# halo delay target set by the host

def target_script(script, ctx, target=DEFAULT_TARGET + 1):
    initialize(script, ctx, {HALO | 0x04: target})
    script.request([read(HALO | 0x04)], "halo target", expect=[(OK, target)])

    def check(outcome, ctx):
        verdict = Verdict(extra_latency=target - DEFAULT_TARGET)
        return verdict

    return check


# cleaner lock that never returns: the lock time-out read back

def cleaner_never_script(script, ctx, at):
    initialize(script, ctx)
    script.at(at)
    script.request([read(BOARD | 0x08), read(BOARD | 0x24), read(BOARD | 0x0C), read(PROC | 0x00)],
                   "lock time-out", expect=[(OK, None), (OK, 1), (OK, 1), (DOWN, None)])

    def check(outcome, ctx):
        verdict = Verdict()
        answer = outcome.result(script, "lock time-out")
        if answer is not None:
            status = answer.results[0].data
            verdict.notes.append(f"board STATUS {status:#06x} at crossing {answer.slot}")
            if not status >> 15 & 1 or status & 7 != 3 or status >> 12 & 1:
                verdict.failures.append(f"board STATUS {status:#06x}: expected the lock time-out (bit 15), "
                                        f"state 3 and clk_proc in reset (bit 12 clear)")
        return verdict

    return check


# register port polled through a clock stop

def poll_script(script, ctx, stop, every_ns, until, recovered=True, first=None):
    """Reads of the board block and of clk_proc from before the stop to after the recovery."""
    start, length = stop
    labels = []
    t = start - 400 if first is None else first
    while t < until:
        script.at(t)
        label = f"poll {t}"
        script.request([read(BOARD | 0x08), read(BOARD | 0x0C), read(PROC | 0x00)], label,
                       expect=[(OK, None), (OK, None), (None, None)], timeout_us=1000)
        labels.append((t, label))
        t += max(int(every_ns / 24.95), 200)

    def check(outcome, ctx):
        verdict = Verdict()
        down = ok = 0
        worst = 0
        in_reset = []
        for t, label in labels:
            answer = outcome.result(script, label)
            if answer is None:
                continue
            worst = max(worst, answer.slot - t)
            proc = answer.results[2].status
            status = answer.results[0].data
            running = status >> 12 & 1
            if start + 20 <= t < start + length and (proc != DOWN or running):
                verdict.failures.append(f"{label}: clk_proc read answered {rp.STATUS_NAMES[proc]} with board "
                                        f"STATUS {status:#06x} while the bunch clock is stopped")
            # lanes aligned and trigger running only while clk_proc is out of reset
            if not running:
                in_reset.append(status)
                if status >> 13 & 3:
                    verdict.failures.append(f"{label}: board STATUS {status:#06x} read at crossing {answer.slot} "
                                            f"shows bit 13 or 14 with bit 12 clear")
            down += proc == DOWN
            ok += proc == OK
        verdict.notes.append(f"register port polled {len(labels)} times from crossing {labels[0][0]} to "
                             f"{labels[-1][0]}: clk_proc answered ok {ok}, down {down}; slowest answer "
                             f"{worst} crossings after its send time; board STATUS with clk_proc in reset "
                             f"{sorted(set(f'{v:#06x}' for v in in_reset))}")
        if not in_reset:
            verdict.failures.append(f"no poll from crossing {labels[0][0]} to {labels[-1][0]} read board STATUS with "
                                    f"bit 12 clear, so bits 13 and 14 were not judged in reset")
        last = outcome.result(script, labels[-1][1])
        if recovered and last is not None and last.results[2].status != OK:
            verdict.failures.append(f"last poll: clk_proc still answers {rp.STATUS_NAMES[last.results[2].status]}")
        return verdict

    return check


# recovery from a clock stop with non-default parameters and configuration

RECOVERY_TARGET = DEFAULT_TARGET + 1


# LAST_RECOVERY counts from the start of the stable-clock wait, so it holds at least that wait,
# the PLL reset and the PLL model's lock time; the most is the sum of the recovery budget rows
# with the waits of the run (first lock wait a quarter of the time-out, 200 us for the bridge
# switch and divider checks)
PLL_RESET_US = 2
SWITCH_US = 200
LAST_RECOVERY = BOARD | 0x28


def recovery_range(ctx, first):
    stable = ctx.waits["STABLE_US"]
    lock_us = (ctx.pll_lock_ns if first else ctx.pll_relock_ns) / 1000
    low = (stable + PLL_RESET_US + lock_us) * 125
    high = (stable + 2 * PLL_RESET_US + ctx.waits["LOCK_TIMEOUT_US"] / 4 + lock_us + SWITCH_US) * 125
    return int(low), int(high)


def recovery_time_check(answer, index, ctx, first, what, verdict):
    low, high = recovery_range(ctx, first)
    if answer is None:
        verdict.failures.append(f"LAST_RECOVERY after {what}: no answer")
        return
    value = answer.results[index].data
    text = f"LAST_RECOVERY after {what}: {value} clk_eth cycles ({value * 8 / 1000:.1f} us), from {low} to {high}"
    if not low <= value <= high:
        verdict.failures.append(f"{text} expected")
    else:
        verdict.notes.append(text)


def recovery_params_script(script, ctx, stop, until, poll_until, poll_ns=10000, gap=None):
    a = params_a()
    ops = set_writes(a, ["pedestal", "gain", "cand_threshold", "veto_threshold", "iso_ratio", "halo_threshold"])
    config = [write(HALO | 0x04, RECOVERY_TARGET), write(ADC | 0x04, 3)] + \
        [write(ADC | 0x100 + 4 * i, ((i % 3) - 1) & 0xFF) for i in range(20)]
    initialize(script, ctx, {op.addr: op.data for op in config}, sets=ops, commit=1)
    script.at(ctx.data - 1500)
    script.request([read(PARAM | 0x04)], "set active before data", expect=[(OK, 1)])
    every = config + ops
    script.request([read(LAST_RECOVERY), read(PARAM | 0x04), read(PARAM | 0x0C)] + [read(op.addr) for op in every],
                   "before the stop", expect=[(OK, None), (OK, 1), (OK, None)] + [(OK, op.data) for op in every])
    polls = poll_script(script, ctx, stop, poll_ns, poll_until)
    script.at(until)
    script.request([read(LAST_RECOVERY), read(PARAM | 0x04), read(PARAM | 0x10)] + [read(op.addr) for op in every],
                   "after the recovery", expect=[(OK, None), (OK, 1), (OK, 1)] + [(OK, op.data) for op in every])

    # a bunch-clock gap that unlocks the PLLs, then a restart command, each a whole recovery;
    # the board block is polled through both
    if gap is not None:
        gap_polls = poll_script(script, ctx, gap, 5000, gap[0] + 2400)
        script.at(gap[0] + 2500)
        script.request([read(LAST_RECOVERY), read(BOARD | 0x08)], "after the gap", expect=[(OK, None)] * 2)
        command = gap[0] + 2800
        script.at(command)
        script.request([write(BOARD | 0x2C, 8)], "restart command", expect=[(OK, None)])
        command_polls = poll_script(script, ctx, (command, 0), 5000, command + 2400, first=command)
        script.at(command + 2500)
        script.request([read(LAST_RECOVERY), read(BOARD | 0x08)], "after the restart command",
                       expect=[(OK, None)] * 2)

    def check(outcome, ctx):
        verdict = polls(outcome, ctx)
        verdict.params = a
        verdict.extra_latency = RECOVERY_TARGET - DEFAULT_TARGET
        answer = outcome.result(script, "set active before data")
        if answer is not None and answer.slot > ctx.data:
            verdict.failures.append(f"the commit was confirmed only at crossing {answer.slot}, after data began")
        recovery_time_check(outcome.result(script, "before the stop"), 0, ctx, True, "power-up", verdict)
        recovery_time_check(outcome.result(script, "after the recovery"), 0, ctx, False, "the clock stop", verdict)
        if gap is not None:
            for what, polled in (("gap", gap_polls), ("restart command", command_polls)):
                tail = polled(outcome, ctx)
                verdict.failures += [f"{what}: {text}" for text in tail.failures]
                verdict.notes += [f"{what}: {text}" for text in tail.notes]
            for label, what in (("after the gap", "the PLL unlock gap"),
                                ("after the restart command", "the restart command")):
                answer = outcome.result(script, label)
                recovery_time_check(answer, 0, ctx, False, what, verdict)
                if answer is not None and answer.results[1].data & 7 != 6:
                    verdict.failures.append(f"{label}: board STATUS {answer.results[1].data:#06x}, the recovery "
                                            f"has not ended (state 6 expected)")
            # nothing is compared from the gap on
            verdict.resets = [dict(name="bunch-clock gap and restart command", window=[gap[0] - 2, ctx.n_cross],
                                   restart=False)]
        return verdict

    return check


# planted faults in the recorded frames, to show that the checks catch them

def plant_checks(run_dir, script, check, ctx):
    """Run the host checks again on copies of the run's logs, each with one fault
    planted, and report whether each fault was caught."""
    import shutil
    from dataclasses import replace
    run_dir = pathlib.Path(run_dir)
    lines = (run_dir / "host_rx.txt").read_text().split("\n")
    frames = [(i, line.split()) for i, line in enumerate(lines) if line and not line.startswith("#")]
    outcome = host.Outcome(run_dir, script.cuts)
    answered = {tag: answer for tag, answer in outcome.answers.items()}

    def frame_index(tag):
        for i, parts in frames:
            if len(parts) < 4:
                continue
            body = bytes.fromhex(parts[3])
            if len(body) > 50 and body[44] == rp.TYPE_RESPONSE and int.from_bytes(body[46:50], "big") == tag:
                return i, body
        return None, None

    def run_planted(name, new_lines):
        folder = run_dir / "planted"
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir()
        for path in run_dir.iterdir():
            if path.is_file() and path.name != "host_rx.txt":
                (folder / path.name).symlink_to(path)
        (folder / "host_rx.txt").write_text("\n".join(new_lines))
        planted = host.Outcome(folder, script.cuts)
        planted.check(script)
        verdict = check(planted, replace(ctx, run_dir=folder))
        shutil.rmtree(folder)
        return planted.failures + verdict.failures

    results = []
    # a read value changed, with a good FCS
    known = [(r, i, data is not None and not op.write) for r in script.requests if r.expect and r.tag in answered
             for i, (op, (status, data)) in enumerate(zip(r.ops, r.expect)) if status is not None]
    # a read value where the test knows it, else the status of an operation
    target = next((t for t in known if t[2]), known[0] if known else None)
    if target is None:
        results.append(("changed answer", False, "no answered operation with a known status or value to change"))
    else:
        request, op_index, value = target
        index, body = frame_index(request.tag)
        data = bytearray(body[:-4])
        if value:
            data[42 + 8 + 12 * op_index + 11] ^= 0x01
        else:
            data[42 + 8 + 12 * op_index + 1] ^= 0x01
        planted = lines.copy()
        parts = frames[[i for i, _ in frames].index(index)][1]
        planted[index] = " ".join(parts[:3] + [(bytes(data) + rp.fcs(bytes(data))).hex()])
        failures = run_planted("changed answer", planted)
        hit = [f for f in failures if f"request {request.tag:#x}" in f and f"op {op_index}" in f]
        results.append((f"changed {'read value' if value else 'status'} ({request.label} op {op_index})", bool(hit),
                        hit[0] if hit else "not caught"))
        # the same frame with a broken FCS
        planted = lines.copy()
        planted[index] = " ".join(parts[:3] + [body[:-1].hex() + f"{body[-1] ^ 0x80:02x}"])
        failures = run_planted("bad FCS", planted)
        hit = [f for f in failures if "bad FCS" in f]
        results.append(("answer with a bad FCS", bool(hit), hit[0] if hit else "not caught"))
        # the answer lost
        planted = [line for i, line in enumerate(lines) if i != index]
        failures = run_planted("lost answer", planted)
        hit = [f for f in failures if f"request {request.tag:#x}" in f and "no answer" in f]
        results.append(("lost answer", bool(hit), hit[0] if hit else "not caught"))
    # an answer to a request that must be dropped
    dropped = next((r for r in script.requests if r.answered is False), None)
    if dropped is not None:
        source = next(r for r in script.requests if r.answered and r.tag in answered)
        index, body = frame_index(source.tag)
        data = bytearray(body[:-4])
        data[46:50] = dropped.tag.to_bytes(4, "big")
        ops = len(source.ops)
        data[45] = ops
        parts = frames[[i for i, _ in frames].index(index)][1]
        planted = lines + [" ".join(parts[:3] + [(bytes(data) + rp.fcs(bytes(data))).hex()])]
        failures = run_planted("answered drop", planted)
        hit = [f for f in failures if f"request {dropped.tag:#x}" in f]
        results.append((f"answer to a request that must be dropped ({dropped.label})", bool(hit),
                         hit[0] if hit else "not caught"))
    return results


# reset of each clock domain alone, in mid-traffic

def reset_intervals(run_dir, column):
    """[first, end) slots in which reset_log.txt shows a reset asserted (column 1 rst_eth,
    2 rst_proc, 3 rst_link), the end rounded up to the next slot."""
    intervals, start = [], None
    for line in (pathlib.Path(run_dir) / "reset_log.txt").read_text().split("\n"):
        if not line or line.startswith("#"):
            continue
        parts = line.split()
        time_ps, value = int(parts[0]), parts[column] == "1"
        slot = host.crossing_of(time_ps) + (0 if value else 1)
        if value and start is None:
            start = slot
        elif not value and start is not None:
            intervals.append((start, slot))
            start = None
    if start is not None:
        intervals.append((start, None))
    return intervals


def busy_levels(run_dir):
    levels = []
    for line in (pathlib.Path(run_dir) / "busy.txt").read_text().split("\n"):
        if line and not line.startswith("#"):
            slot, value = line.split()
            levels.append((int(slot), value == "1"))
    return levels


def level_at(levels, slot):
    value = None
    for at, level in levels:
        if at > slot:
            break
        value = level
    return value


def domain_resets_script(script, ctx):
    t0 = ctx.startup + int(0.3 * ORBIT)
    at_rx, at_link, at_proc = t0 + int(0.4 * ORBIT), t0 + int(0.8 * ORBIT), t0 + int(1.7 * ORBIT)
    # values that every reset must leave alone: configuration of both clock sides and a shadow set entry
    kept = [(ETH | 0x20, 50003), (ETH | 0x24, 1), (READOUT | 0x40, 5), (READOUT | 0x04, 1000), (CALIB | 0xC0, 7)]
    kept_reads = [read(addr) for addr, _ in kept]
    kept_expect = [(OK, value) for _, value in kept]

    initialize(script, ctx)
    # after the commit of the initialization, which waits for the board's first crossing 0
    script.at(ctx.ready + 4400)
    script.request([write(addr, value) for addr, value in kept] + kept_reads, "setup", timeout_us=100,
                   expect=[(OK, None)] * len(kept) + kept_expect)

    # clk_eth: the answer to the command can be lost, then frames sent right after it
    script.at(t0)
    script.request([read(ETH | 0x5C)], "frames sent before the clk_eth reset", expect=[(OK, None)])
    script.request([write(BOARD | 0x2C, 4)], "clk_eth reset", answered=None, wait=False, expect=[(OK, None)])
    script.cuts.append((t0, t0 + 200))
    script.release(0)
    script.request([read(BOARD | 0x00), read(ETH | 0x40)], "first cycle after the clk_eth reset", wait=False,
                   expect=[(OK, 0x41575348), (OK, None)])
    burst = []
    for n in range(6):
        burst.append(f"after the clk_eth reset {n}")
        script.request([read(BOARD | 0x00), read(ETH | 0x40), read(PROC | 0x10)], burst[-1], answered=None,
                       wait=False, expect=[(OK, 0x41575348), (OK, None), (None, None)])
    script.delay(30000)
    script.request(kept_reads + [read(BOARD | 0x08)], "kept after the clk_eth reset", tries=3, timeout_us=100,
                   expect=kept_expect + [(OK, None)])
    script.request([read(ETH | 0x5C)], "frames sent after the clk_eth reset", expect=[(OK, None)])

    # clk_rx: the link drops in the middle of a request and returns
    script.at(at_rx)
    tag = script.next_tag
    frame = rp.udp_frame(host.BOARD_MAC, host.HOST_MAC, host.HOST_IP, host.BOARD_IP, host.HOST_PORT, host.REG_PORT,
                         rp.encode_request(tag, [read(BOARD | 0x00)]))
    script.mark()
    script.send(frame, cut_at=40)
    script.requests.append(host.Request(tag, "cut by the clk_rx reset", [read(BOARD | 0x00)], answered=False))
    script.next_tag += 1
    script.delay(20000)
    script.link(True)
    script.release(1)
    script.request([read(BOARD | 0x00)], "first cycle after the clk_rx reset", wait=False, expect=[(OK, 0x41575348)])
    for n in range(3):
        script.request([read(BOARD | 0x00)], f"after the clk_rx reset {n}", answered=None, wait=False,
                       expect=[(OK, 0x41575348)])
    script.delay(20000)
    script.request(kept_reads + [read(ETH | 0x68), read(ETH | 0x2C)], "kept after the clk_rx reset", tries=3,
                   timeout_us=100, expect=kept_expect + [(OK, 1), (OK, None)])

    # clk_link
    script.at(at_link)
    script.request([write(BOARD | 0x2C, 2), read(BOARD | 0x08)], "clk_link reset", expect=[(OK, None), (OK, None)])
    script.request(kept_reads, "kept after the clk_link reset", expect=kept_expect)

    # clk_proc, with the reads of one request running through the reset and its release
    script.at(at_proc)
    probes = []
    for n in range(59):
        probes += [read(PROC | 0x10), read(CALIB | 0xC0)]
    script.request([write(BOARD | 0x2C, 1)] + probes, "clk_proc reset", timeout_us=200,
                   expect=[(OK, None)] + [(None, None)] * len(probes))
    script.request([read(PROC | 0x14), read(PROC | 0x0C), read(BOARD | 0x08)], "clk_proc counters",
                   expect=[(OK, None)] * 3)
    script.at(at_proc + ORBIT)
    script.request(kept_reads, "kept after the clk_proc reset", expect=kept_expect)

    def check(outcome, ctx):
        verdict = Verdict()
        # the port's counters restart at the clk_eth reset
        before = outcome.result(script, "frames sent before the clk_eth reset")
        after = outcome.result(script, "frames sent after the clk_eth reset")
        if before is None or after is None:
            verdict.failures.append("clk_eth reset: TX_FRAMES before or after was not answered")
        else:
            sent = sum(1 for frame, _ in outcome.readout if before.slot <= frame.slot < after.slot) + 12
            text = f"TX_FRAMES {before.results[0].data} before, {after.results[0].data} after"
            if before.results[0].data < 50 or after.results[0].data > sent:
                verdict.failures.append(f"clk_eth reset: {text}, at most {sent} frames sent since, so the "
                                        f"counters did not restart or the readout did not run before it")
            else:
                verdict.notes.append(f"clk_eth reset: {text}")
        answered = [label for label in burst if outcome.result(script, label) is not None]
        verdict.notes.append(f"clk_eth reset: {len(answered)} of the {len(burst)} requests sent right after the "
                             f"command answered, the command itself "
                             f"{'answered' if outcome.result(script, 'clk_eth reset') else 'lost'}")
        if not answered:
            verdict.failures.append("clk_eth reset: none of the requests sent right after it was answered")
        first_cycle_check(ctx, outcome, script, verdict)
        answers = [outcome.result(script, f"after the clk_rx reset {n}") for n in range(3)]
        verdict.notes.append(f"clk_rx reset: {sum(a is not None for a in answers)} of 3 requests sent as the link "
                             f"returned answered")

        # reads through the clk_proc reset: ok, then domain down, then ok with the right values
        answer = outcome.result(script, "clk_proc reset")
        if answer is None:
            verdict.failures.append("clk_proc reset: the command was not answered")
        else:
            statuses = [r.status for r in answer.results[1:]]
            text = "".join({OK: "o", DOWN: "d"}.get(s, "x") for s in statuses)
            verdict.notes.append(f"clk_proc reset: status of the reads through it {text}")
            shape = text.lstrip("o")
            if "x" in text or not shape.startswith("d") or "o" not in shape or "d" in shape.lstrip("d"):
                verdict.failures.append(f"clk_proc reset: reads answered {text}, expected ok, then domain down, "
                                        f"then ok")
            for index, result in enumerate(answer.results[1:]):
                if index % 2 == 1 and result.status == OK and result.data != 7:
                    verdict.failures.append(f"clk_proc reset: shadow CAND_THRESHOLD read {result.data} in read "
                                            f"{index}, written 7")
                    break
        counts = outcome.result(script, "clk_proc counters")
        if counts is not None:
            verdict.notes.append(f"clk_proc reset: BCR_COUNT {counts.results[0].data}, ORBIT "
                                 f"{counts.results[1].data} read {counts.slot - at_proc} crossings after it")
            if counts.results[1].data > 1:
                verdict.failures.append(f"clk_proc reset: ORBIT reads {counts.results[1].data} just after the "
                                        f"reset, so the crossing timing was not reset")

        # each reset seen alone, no transfer while it lasts: trigger and halo pins idle, busy high
        seen = {name: [(a, b) for a, b in reset_intervals(ctx.run_dir, column) if b is not None and a > ctx.startup]
                for name, column in (("clk_eth", 1), ("clk_proc", 2), ("clk_link", 3))}
        verdict.notes.append(f"resets asserted after start-up (slots): {seen}")
        for name, at in (("clk_eth", t0), ("clk_link", at_link), ("clk_proc", at_proc)):
            if len(seen[name]) != 1 or seen[name][0][0] < at:
                verdict.failures.append(f"{name} reset: expected one reset after crossing {at}, seen {seen[name]}")
        # windows of the compare from the commands and the trigger words at the pins, and the
        # reset chapter's figures
        proc, link = (reset_windows_of(ctx, outcome, script, label, verdict)
                      for label in ("clk_proc reset", "clk_link reset"))
        if proc is None or link is None:
            return verdict
        levels = busy_levels(ctx.run_dir)
        low = [s for s in range(*proc[0]) if level_at(levels, s) is False]
        if low:
            verdict.failures.append(f"busy low at slot {low[0]} while rst_proc must be asserted ({proc[0]})")
        verdict.quiet = [dict(name="rst_proc", window=list(proc[0])),
                         dict(name="rst_link", window=list(link[0]), outputs=["trigger"])]
        verdict.resets = [dict(name="clk_proc reset", window=list(proc[1]), restart=True),
                          dict(name="clk_link reset", window=list(link[1]), outputs=["trigger"]),
                          dict(name="clk_link reset", window=list(link[1]), restart="any", outputs=["halo"])]
        return verdict

    return check


# reset figures of the reset chapter: the command stretch of 16 clk_eth cycles, then three
# clk_link or clk_proc edges to the release (8.32 ns each at the slowest, on the holdover PLL);
# a link side sends idle within three clk_link cycles of its reset, finishes the word in flight
# and takes the next word at link slot 0
STRETCH_PS = 16 * 8000
RELEASE_PS = 3 * 8320
BYTE_PS = 8000
CROSSING_PS = 24951


def command_span(ctx, outcome, script, label):
    """Times in ps between which the command write of a request takes effect: from the last
    byte of its frame at the board's pins to the first byte of the answer."""
    request = next(r for r in script.requests if r.label == label)
    payload = rp.encode_request(request.tag, request.ops).hex()
    sent = [line.split() for line in (ctx.run_dir / "host_tx.txt").read_text().split("\n")
            if line and not line.startswith("#") and payload in line]
    answer = outcome.result(script, label)
    if not sent or answer is None:
        return None
    time_ps, _, body = sent[0]
    return int(time_ps) + (8 + len(body) // 2) * BYTE_PS, answer.time_ps


def first_idle(ctx, first):
    """First slot from 'first' on in which the trigger pins carry no data word."""
    import compare
    links = [compare.read_link(ctx.run_dir / f"trig{k}.txt", compare.TRIG_CONTROL[k], compare.Report(), "")
             for k in range(3)]
    for slot in range(first, ctx.n_cross):
        words = [link.get(slot) for link in links]
        if None in words or words[0] | words[1] << 12 | words[2] << 24 in (compare.TRIG_IDLE, compare.TRIG_MARKER):
            return slot
    return None


def reset_windows_of(ctx, outcome, script, label, verdict):
    """Slots in which the reset of a command must hold the pins at control words, and slots in
    which the words may differ from the model. The reset must start between the last byte of
    the command and the first byte of its answer, and shows at the trigger pins as the first
    slot without data."""
    span = command_span(ctx, outcome, script, label)
    if span is None:
        verdict.failures.append(f"{label}: the command was not found on the pins or not answered")
        return None
    earliest, latest = (host.crossing_of(t) for t in span)
    start = first_idle(ctx, earliest)
    if start is None or start > latest + 1:
        verdict.failures.append(f"{label}: trigger data went on from the command at slot {earliest} past its answer "
                                f"at slot {latest}, first slot without data {start}")
        return None
    asserted = (start, start + STRETCH_PS // CROSSING_PS)
    free = (start, start + -(-(STRETCH_PS + RELEASE_PS) // CROSSING_PS) + 1)
    verdict.notes.append(f"{label}: command between slots {earliest} and {latest}, trigger data stops at slot "
                         f"{start}; only control words in {asserted}, words free in {free}")
    return asserted, free


# the host times these frames from the reset probes; the outcome is read at the pins
FIRST_CYCLE = [(0, "rst_eth", "first cycle after the clk_eth reset"),
               (1, "rst_rx", "first cycle after the clk_rx reset")]
# one RXC period and the 2 ns by which the PHY model sets its data ahead of RXC
FIRST_EDGE_PS = 10_000


def first_cycle_check(ctx, outcome, script, verdict):
    notes = [text for _, _, text in host.events(ctx.run_dir)]
    for probe, name, label in FIRST_CYCLE:
        release = [int(t.split()[3]) for t in notes if t.startswith(f"release {probe} at ")]
        index = notes.index(f"release {probe} at {release[0]}") if release else None
        start = next((int(t.split()[2]) for t in notes[index + 1:] if t.startswith("preamble at ")), None) \
            if index is not None else None
        if start is None:
            verdict.failures.append(f"{label}: the host saw no release of {name} or sent no frame after it")
            continue
        delay = start - release[0]
        verdict.notes.append(f"{label}: preamble sampled {delay} ps after {name} fell")
        if not 0 < delay <= FIRST_EDGE_PS:
            verdict.failures.append(f"{label}: preamble {delay} ps after {name} fell, not at the first RXC edge")
        if outcome.result(script, label) is None:
            verdict.failures.append(f"{label}: the request whose preamble starts in the first cycle was not answered")


# monitor counters against the words on the pins, the accepts and the bunch-counter resets

MONITORS = [("START_COUNT", TRIGGER | 0x08), ("STOP_COUNT", TRIGGER | 0x0C), ("VETO_COUNT", TRIGGER | 0x10),
            ("LATE_COUNT", TRIGGER | 0x14), ("SATURATION_COUNT", TRIGGER | 0x18), ("BCR_COUNT", PROC | 0x14),
            ("BCR_MISS_COUNT", PROC | 0x18), ("L1A_COUNT", PROC | 0x1C), ("FRAME_ERRORS[0]", ADC | 0x30),
            ("FRAME_ERRORS[1]", ADC | 0x34), ("FRAME_ERRORS[2]", ADC | 0x38), ("TAG_MISMATCH", VETO | 0x44)]
# a trigger word is counted when it is built, up to three slots before it is on the pins,
# and an input pin is counted up to three slots after it, so events are placed at the latest
# slot and counted in the three before
EVENT_SLACK = 3


def monitors_script(script, ctx, injected=None):
    """Monitor counters read twice; injected maps a counter to the crossings of the faults that
    the testbench drove for it, and every other counter of the list must not grow."""
    injected = injected or {}
    sends = [ctx.data + ORBIT // 2, ctx.n_cross - ORBIT // 2]
    # each counter read follows a read of BCID, which places it within a crossing
    ops = [op for _, addr in MONITORS for op in (read(PROC | 0x10), read(addr))]
    for n, at in enumerate(sends):
        script.at(at)
        script.request(ops, f"monitors {n}", tries=2, timeout_us=200, expect=[(OK, None)] * len(ops))

    def check(outcome, ctx):
        import compare
        verdict = Verdict()
        answers = [outcome.result(script, f"monitors {n}") for n in range(2)]
        if None in answers:
            verdict.failures.append("monitors: a counter read was not answered")
            return verdict
        latency = json.loads((ctx.run_dir / "config.json").read_text())["trig_latency"]
        report = compare.Report()
        links = [compare.read_link(ctx.run_dir / f"trig{k}.txt", compare.TRIG_CONTROL[k], report, "")
                 for k in range(3)]
        words = {slot: links[0][slot] | links[1][slot] << 12 | links[2][slot] << 24
                 for slot in links[0] if slot in links[1] and slot in links[2]}
        data = {slot: word for slot, word in words.items() if word not in (compare.TRIG_IDLE, compare.TRIG_MARKER)}
        accepted = [int(c) + 500 for c in (ctx.run_dir / "accepts.txt").read_text().split()]
        events = {
            "VETO_COUNT": [s for s, w in data.items() if w >> 15 & 0xFFFFF],
            "LATE_COUNT": [s for s, w in data.items() if w >> 35 & 1],
            "SATURATION_COUNT": [s for s, w in data.items() if w & 0x7FFF == 0x7FFF],
            "BCR_COUNT": [s + EVENT_SLACK for s in range(ctx.n_cross) if s % ORBIT == ORBIT - 2],
            "L1A_COUNT": [s + EVENT_SLACK for s in accepted],
        }
        for name, slots in injected.items():
            events[name] = events.get(name, []) + [s + FAULT_SLACK for s in slots]
        def read_slot(answer, send, index):
            bcid = answer.results[2 * index].data
            slots = [s for s in range(send, answer.slot + 1) if s % ORBIT == bcid]
            return slots[0] if slots else None

        shown = []
        for index, (name, _) in enumerate(MONITORS):
            first, last = (read_slot(answer, send, index) for answer, send in zip(answers, sends))
            if first is None or last is None:
                verdict.failures.append(f"monitors: the BCID read before {name} names no crossing between the "
                                        f"request and its answer")
                continue
            change = (answers[1].results[2 * index + 1].data - answers[0].results[2 * index + 1].data) & 0xFFFFFFFF
            # an event at s is counted in slots s - EVENT_SLACK to s, and the counter is read
            # in the crossing of its BCID read or the next one
            if name in events:
                slots = events[name]
                low = sum(first + 2 + EVENT_SLACK <= s <= last - 1 for s in slots)
                high = sum(first <= s <= last + 1 + EVENT_SLACK for s in slots)
            else:
                low = high = 0
            shown.append(f"{name} +{change}")
            if not low <= change <= high:
                verdict.failures.append(f"monitors: {name} grew by {change} between its reads at crossings "
                                        f"{first} and {last}, expected {low} to {high} from the pins and the inputs")
        verdict.notes.append(f"monitors between crossings {sends[0]} and {sends[1]}: {', '.join(shown)} "
                             f"(trigger latency {latency})")
        return verdict

    return check


# faults driven on the pins and the counters that must show them

FAULT_SLACK = 8
FRAME_FAULTS = dict(mask=0b101, step=997, count=7)


def fault_places(n_cross, data):
    # The frame errors start 1,526 crossings after the first monitor read is sent. In the last orbit the
    # host reads the monitors (answered about 420 crossings after the send), the bunch counter, the orbit
    # sums of the orbit before (23 reads, answered about 950 crossings after the send), and the bunch
    # counter again after a bunch-counter reset at a wrong crossing, 2790 of that orbit.
    last = (n_cross // ORBIT - 1) * ORBIT
    return dict(frames_at=data + ORBIT // 2 + 1526, sums_at=last + 2300, wrong_bcr_at=last + 2790,
                after_wrong_bcr=last + 2900)


def fault_plusargs(n_cross, data):
    frames, places = FRAME_FAULTS, fault_places(n_cross, data)
    return [f"+frame_error_mask={frames['mask']}", f"+frame_error_at={places['frames_at']}",
            f"+frame_error_step={frames['step']}", f"+frame_error_count={frames['count']}",
            f"+bcr_extra_at={places['wrong_bcr_at']}"]


def monitor_faults_script(script, ctx):
    """Frame-lane bit errors between the two monitor reads, each counted once in FRAME_ERRORS of its
    ADC chip, and a bunch-counter reset at a wrong crossing after them: BCR_COUNT and BCR_MISS_COUNT
    grow by one and bcid_locked clears."""
    frames, places = FRAME_FAULTS, fault_places(ctx.n_cross, ctx.data)
    sums_at, wrong_bcr_at = places["sums_at"], places["wrong_bcr_at"]
    crossings = [places["frames_at"] + i * frames["step"] for i in range(frames["count"])]
    injected = {f"FRAME_ERRORS[{chip}]": crossings for chip in range(3) if frames["mask"] >> chip & 1}
    monitors = monitors_script(script, ctx, injected)
    sends = [ctx.data + ORBIT // 2, ctx.n_cross - ORBIT // 2]
    if not sends[0] < crossings[0] < crossings[-1] + FAULT_SLACK < sends[1]:
        raise ValueError(f"the frame errors at {crossings[0]} to {crossings[-1]} are not between the monitor "
                         f"reads at {sends[0]} and {sends[1]}")
    if not ctx.n_cross - ORBIT // 2 < wrong_bcr_at < places["after_wrong_bcr"] < ctx.n_cross - 300:
        raise ValueError(f"the wrong bunch-counter reset at {wrong_bcr_at} does not fit a run of {ctx.n_cross}")
    ops = [read(PROC | 0x00), read(PROC | 0x14), read(PROC | 0x18)]
    script.at(ctx.n_cross - ORBIT // 2 + 200)
    script.request(ops, "bunch counter before", tries=2, timeout_us=100, expect=[(OK, None)] * 3)
    sums = [read(PROC | 0x0C), read(PEDESTAL | 0x18), read(PEDESTAL | 0x1C)] + \
        [read(PEDESTAL | 0x200 + 4 * i) for i in range(20)]
    script.at(sums_at)
    script.request(sums, "orbit sums", tries=2, timeout_us=100, expect=[(OK, None)] * len(sums))
    script.at(places["after_wrong_bcr"])
    script.request(ops, "bunch counter after", tries=2, timeout_us=100, expect=[(OK, None)] * 3)

    def check(outcome, ctx):
        verdict = monitors(outcome, ctx)
        answers = [outcome.result(script, f"bunch counter {when}") for when in ("before", "after")]
        if None in answers:
            verdict.failures.append("wrong bunch-counter reset: a read around it was not answered")
            return verdict
        before, after = ([r.data for r in answer.results] for answer in answers)
        if not answers[0].slot < wrong_bcr_at < answers[1].slot - FAULT_SLACK:
            verdict.failures.append(f"wrong bunch-counter reset at crossing {wrong_bcr_at} is not between the "
                                    f"answers at crossings {answers[0].slot} and {answers[1].slot}")
        found = dict(locked_before=before[0] & 1, locked_after=after[0] & 1,
                     bcr_count=(after[1] - before[1]) & 0xFFFFFFFF, bcr_miss=(after[2] - before[2]) & 0xFFFFFFFF)
        wanted = dict(locked_before=1, locked_after=0, bcr_count=1, bcr_miss=1)
        wrong = {k: v for k, v in found.items() if v != wanted[k]}
        if wrong:
            verdict.failures.append(f"wrong bunch-counter reset at crossing {wrong_bcr_at}: {wrong}, expected "
                                    f"{ {k: wanted[k] for k in wrong} }")
        verdict.notes.append(f"wrong bunch-counter reset at crossing {wrong_bcr_at}: {found}")
        orbit_sums_check(outcome.result(script, "orbit sums"), ctx, verdict, sums_at, wrong_bcr_at)
        # the board numbers the crossings anew from it, so words are not compared after it
        verdict.resets = [dict(name="bunch-counter reset at a wrong crossing", window=[wrong_bcr_at - 2, ctx.n_cross],
                               restart=False)]
        return verdict

    return check


def orbit_sums_check(answer, ctx, verdict, sums_at, wrong_bcr_at):
    """ORBIT_SUM of every channel against the raw codes of the stimulus over the last whole orbit."""
    import stimulus
    if answer is None:
        verdict.failures.append("orbit sums: no answer")
        return
    if not sums_at <= answer.slot < wrong_bcr_at:
        verdict.failures.append(f"orbit sums: answered at crossing {answer.slot}, outside {sums_at} to {wrong_bcr_at}")
        return
    board_orbit, sum_orbit, status, *sums = (r.data for r in answer.results)
    adc, _ = stimulus.read_stimulus(ctx.run_dir / "stim.txt")
    adc = np.asarray(adc[:ctx.n_cross], dtype=np.int64)
    # the testbench numbers crossing k as the board does, k mod 3564, so the last whole orbit is known
    orbit = sums_at // ORBIT - 1
    expected = adc[orbit * ORBIT:(orbit + 1) * ORBIT].sum(axis=0) & 0xFFFFFF
    failures = []
    if status & 3 != 3:
        failures.append(f"SUM_STATUS {status:#x}, expected complete and latched (0x3)")
    if sum_orbit != (board_orbit - 1) & 0xFFFFFFFF:
        failures.append(f"SUM_ORBIT {sum_orbit} with ORBIT {board_orbit}, expected the orbit before")
    for channel, (value, want) in enumerate(zip(sums, expected)):
        if value >> 24 != sum_orbit & 0xFF or value & 0xFFFFFF != int(want):
            failures.append(f"ORBIT_SUM[{channel}] {value:#010x}, expected {(sum_orbit & 0xFF) << 24 | int(want):#010x} "
                            f"(crossings {orbit * ORBIT} to {(orbit + 1) * ORBIT - 1})")
    verdict.failures += [f"orbit sums: {f}" for f in failures]
    verdict.notes.append(f"orbit sums of crossings {orbit * ORBIT} to {(orbit + 1) * ORBIT - 1} (board orbit {sum_orbit}): "
                         f"{len(sums) - sum(1 for f in failures if f.startswith('ORBIT_SUM'))} of 20 channels equal "
                         f"to the stimulus, SUM_STATUS {status:#x}")
