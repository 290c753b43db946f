"""Power-up state of the board: every register of the register map read right after
configuration and compared with its documented default, and the counters that move
during start-up compared with the events on the pins."""

import pathlib

import compare
import host
import host_tests
import registers
from host import ORBIT, PROC, read
from host_tests import DECODE, OK, Verdict, chunks, readback

# clk_eth blocks while the supervisor still runs its start-up sequence
ETH_FIRST = 1200
# the end-of-run reads take about 18 crossings per clk_proc register
FINAL_LEAD = int(0.6 * ORBIT)
# a trigger word is counted up to three slots before it is on the pins
EVENT_SLACK = 3
# crossings from the neighbor's first data word to the entry of the board's receiver into data mode
ENTRY_SLACK = 40
BASELINE_ENTRIES = 4

# read as zero although write-only, from the register tables
READ_AS_ZERO = {(0x0101, "COMMAND"), (0x0102, "COMMAND")}
# registers whose value follows the running board; each has its own rule below or none
FOLLOWS = {(0x0000, "STATUS"), (0x0000, "LAST_RECOVERY"), (0x0001, "LINK_STATUS"), (0x0001, "MDIO_STATUS"),
           (0x0001, "RX_FRAMES"), (0x0001, "REG_REQUESTS"), (0x0001, "TX_FRAMES"),
           (0x0100, "TIMING_STATUS"), (0x0100, "ORBIT"), (0x0100, "BCID"), (0x0100, "BCR_COUNT"),
           (0x0101, "STATUS"), (0x0101, "ALIGN_COUNT"), (0x0101, "CHIP_STATUS"), (0x0101, "LANE_TAP"),
           (0x0102, "STATUS"), (0x0102, "SUM_ORBIT"), (0x0102, "SUM_STATUS"), (0x0102, "ORBIT_SUM"),
           (0x0105, "STATUS"), (0x0105, "INVALID"), (0x0105, "DATA_ENTRIES"),
           (0x0107, "STATUS"), (0x0107, "START_COUNT"), (0x0107, "STOP_COUNT"), (0x0107, "VETO_COUNT"),
           (0x0107, "LATE_COUNT"), (0x0107, "SATURATION_COUNT"), (0x0108, "STATUS")}
TRIGGER_COUNTS = ["START_COUNT", "STOP_COUNT", "VETO_COUNT", "LATE_COUNT", "SATURATION_COUNT"]
# supervisor running, clk_proc out of reset
RUNNING = 6


def base(reg):
    return reg.name.split("[")[0]


def documented(reg):
    """Value that a read right after configuration must return, or None where the register
    follows the board."""
    if (reg.block, base(reg)) in FOLLOWS:
        return None
    if (reg.block, base(reg)) in READ_AS_ZERO:
        return 0
    if reg.block == 0x0108 and reg.name == "GEOMETRY":
        return registers.READOUT_E << 16 | registers.READOUT_C
    if reg.default is None or reg.access == "WO":
        return None
    return readback(reg, reg.default)


def read_list(regs):
    """Registers that can be read, in map order, with the board COMMAND (answered with a decode
    error) and a few baseline entries of the table window."""
    out = []
    for reg in regs:
        if reg.kind == "table":
            continue
        if reg.access == "WO" and (reg.block, base(reg)) not in READ_AS_ZERO and reg.kind != "command":
            continue
        if reg.name.startswith("CAPTURE_DATA"):
            continue
        out.append(reg)
    return out


def plan(ready, final_at):
    """(pass, label, crossing, tries, time-out in us, registers, registers placed by BCID) of each
    group of reads."""
    regs = read_list(registers.load())
    eth_side = [r for r in regs if r.block in (0x0000, 0x0001)]
    board = [r for r in regs if r.block == 0x0000]
    proc_side = [r for r in regs if r.block >= 0x0100]
    counts = [r for r in proc_side if r.access == "RO"] + \
        [r for r in proc_side if (r.block, base(r)) in READ_AS_ZERO]
    config = [r for r in proc_side if r.access == "RW" and r.kind in ("config", "commit")]
    sets = sorted((r for r in proc_side if r.kind == "set"), key=lambda r: r.block == 0x0103)
    table = [r for r in registers.load() if r.kind == "table"]
    baseline = table[:BASELINE_ENTRIES] + table[-BASELINE_ENTRIES:]
    final = [r for r in board + counts if not r.name.startswith(("LANE_TAP", "ORBIT_SUM", "CHIP_STATUS", "SUM_"))]
    final += [r for r in eth_side if r.block == 0x0001 and r.kind == "counter"]

    # clk_eth blocks as soon as the port answers, then every clk_proc block once the supervisor
    # runs, the counters first and the baseline entries before the inputs leave the pedestal, and
    # the counters again once trigger and halo data run
    return [("start-up sequence", "clk_eth blocks", ETH_FIRST, 3, 20, eth_side, ()),
            ("supervisor running", "clk_proc counters", ready, 3, 300, board + counts + baseline, ()),
            ("supervisor running", "clk_proc configuration and sets", None, 1, 300, config + sets, ()),
            ("after data", "after data", final_at, 2, 200, final, TRIGGER_COUNTS)]


def layout(regs, paired):
    """Operations of a group of reads, with the register that each one reads, or None for a BCID read."""
    ops, owners = [], []
    for reg in regs:
        if reg.name in paired:
            ops.append(read(PROC | 0x10))
            owners.append(None)
        ops.append(read(reg.addr))
        owners.append(reg)
    return chunks(list(zip(ops, owners)))


def power_up_script(script, ctx):
    passes = []
    for when, label, at, tries, timeout_us, regs, paired in plan(ctx.ready, ctx.n_cross - FINAL_LEAD):
        if at is not None:
            script.at(at)
        groups = []
        for index, part in enumerate(layout(regs, paired)):
            name = f"{label} {index}"
            expect = [(DECODE if owner is not None and owner.kind == "command" else OK, None) for _, owner in part]
            script.request([op for op, _ in part], name, expect=expect, tries=tries if index == 0 else 1,
                           timeout_us=timeout_us)
            groups.append((name, [owner for _, owner in part]))
        if passes and passes[-1][0] == when:
            passes[-1][1].extend(groups)
        else:
            passes.append((when, groups))

    def check(outcome, ctx):
        verdict = Verdict()
        randomized(ctx.run_dir, verdict)
        pins = Pins(ctx)
        if pins.trigger_first is None:
            verdict.failures.append("no trigger data on the pins, so the counters after data cannot be judged")
        compared = judged = following = 0
        for when, groups in passes:
            read_slots = {}
            for name, owners in groups:
                answer = outcome.result(script, name)
                if answer is None:
                    verdict.failures.append(f"{when}: no answer to '{name}'")
                    continue
                send = sent_slot(ctx.run_dir, script, name)
                results = answer.results
                for index, (reg, result) in enumerate(zip(owners, results)):
                    if reg is None:
                        read_slots[results[index + 1].addr] = bcid_slot(result.data, send, answer.slot)
                        continue
                    if result.status != (DECODE if reg.kind == "command" else OK):
                        continue
                    if reg.kind == "command":
                        compared += 1
                        continue
                    want = documented(reg)
                    where = f"{when}: {reg.name} ({reg.addr:08x})"
                    if want is not None:
                        compared += 1
                        if result.data != want:
                            verdict.failures.append(f"{where} read {result.data:#x}, documented default {want:#x}")
                        continue
                    # the read after the paired BCID read runs one bridge operation later, up to
                    # 128 clk_eth cycles, so only the answer bounds it from above
                    window = (read_slots.get(reg.addr, send), answer.slot)
                    rule = follows(reg, result.data, when, window, pins, ctx)
                    if rule is None:
                        following += 1
                        continue
                    judged += 1
                    if rule:
                        verdict.failures.append(f"{where} read {result.data:#x}, {rule}")
        verdict.notes.append(f"power-up: {compared} reads compared with the documented default, {judged} judged "
                             f"against the pins and the start-up sequence, {following} following the board not "
                             f"judged; trigger data from slot {pins.trigger_first}, halo data from the neighbors "
                             f"at slots {pins.entries}")
        return verdict

    return check


def sent_slot(run_dir, script, label):
    """Crossing in which the last try of a request left the host."""
    import regproto as rp
    request = next(r for r in script.requests if r.label == label)
    payload = rp.encode_request(request.tag, request.ops).hex()
    sent = [int(line.split()[1]) for line in (pathlib.Path(run_dir) / "host_tx.txt").read_text().split("\n")
            if line and not line.startswith("#") and payload in line]
    return sent[-1] if sent else 0


def frames_before(run_dir, slot, log):
    lines = (pathlib.Path(run_dir) / log).read_text().split("\n")
    return sum(1 for line in lines if line and not line.startswith("#") and int(line.split()[1]) <= slot
               and int(line.split()[0]) >= host.POWER_UP_PS)


def bcid_slot(bcid, send, answered):
    """Testbench crossing of a read of BCID, which the board numbers as the testbench does once locked."""
    slots = [s for s in range(send, answered + 1) if s % ORBIT == bcid]
    return slots[0] if slots else None


class Pins:
    """Events on the pins and inputs that the counters count."""

    def __init__(self, ctx):
        links = [compare.read_link(ctx.run_dir / f"trig{k}.txt", compare.TRIG_CONTROL[k], compare.Report(), "")
                 for k in range(3)]
        words = {slot: links[0][slot] | links[1][slot] << 12 | links[2][slot] << 24
                 for slot in links[0] if slot in links[1] and slot in links[2]}
        kinds = {slot: "control" if word in (compare.TRIG_IDLE, compare.TRIG_MARKER) else "data"
                 for slot, word in words.items()}
        data = {slot: word for slot, word in words.items() if kinds[slot] == "data"}
        segments = compare.data_segments(kinds)
        end = max(words, default=0)
        self.trigger_first = segments[0][0] if segments else None
        self.events = {
            "START_COUNT": [first for first, _ in segments],
            "STOP_COUNT": [last + 1 for _, last in segments if last < end],
            "VETO_COUNT": [s for s, w in data.items() if w >> 15 & 0xFFFFF],
            "LATE_COUNT": [s for s, w in data.items() if w >> 35 & 1],
            "SATURATION_COUNT": [s for s, w in data.items() if w & 0x7FFF == 0x7FFF],
            "BCR": [s + EVENT_SLACK for s in range(ctx.n_cross) if s % ORBIT == ORBIT - 2],
        }
        self.entries = []
        for link in range(6):
            lines = (ctx.run_dir / f"halo_tx{link}.txt").read_text().split("\n")
            self.entries.append([int(line.split()[2]) for line in lines if line.startswith("# data")])
        released = [end for _, end in host_tests.reset_intervals(ctx.run_dir, 2) if end is not None]
        self.proc_release = released[0] if released else None

    def count_range(self, name, window):
        """Counts that a read placed in window (first, last) can return."""
        slots = self.events[name]
        first, last = window
        return sum(s <= first - 1 for s in slots), sum(s <= last + 1 + EVENT_SLACK for s in slots)


def follows(reg, value, when, window, pins, ctx):
    """Rule for a register that follows the board: None where it is not judged, '' where the read
    meets the rule, else the failure."""
    name, block = base(reg), reg.block
    first, last = window
    after = when == "after data"
    if block == 0x0000 and name == "STATUS":
        state = value & 7
        if when == "start-up sequence":
            if state >= RUNNING or value >> 12 & 0x7F:
                return "expected the start-up sequence (state below 6) with bits 12 to 18 clear"
        elif state != RUNNING or not value >> 12 & 1 or value >> 15 & 0xF:
            return "expected state 6 (running), bit 12 set and bits 15 to 18 clear"
        return ""
    if block == 0x0000 and name == "LAST_RECOVERY":
        if when == "start-up sequence":
            return "" if value == 0 else "expected 0 before the first recovery has ended"
        return None
    if block == 0x0001 and name == "LINK_STATUS":
        return "" if value & 1 else "expected link up (bit 0)"
    if block == 0x0001 and name == "MDIO_STATUS":
        return "expected no transfer running (bit 31 clear)" if value >> 31 else ""
    if block == 0x0001 and name in ("RX_FRAMES", "REG_REQUESTS"):
        sent = frames_before(ctx.run_dir, last, "host_tx.txt")
        return "" if value <= sent else f"expected at most the {sent} frames that the host had sent"
    if block == 0x0001 and name == "TX_FRAMES":
        got = frames_before(ctx.run_dir, last, "host_rx.txt")
        return "" if value <= got else f"expected at most the {got} frames that the host had received"
    if block == 0x0100 and name == "BCID":
        return "" if value < ORBIT else "expected a crossing number below 3564"
    if block == 0x0100 and name == "ORBIT":
        if pins.proc_release is None:
            return "no release of rst_proc in reset_log.txt"
        most = (last - pins.proc_release) // ORBIT + 2
        return "" if value <= most else f"expected at most {most} orbits since rst_proc was released"
    if block == 0x0100 and name == "BCR_COUNT":
        if pins.proc_release is None:
            return "no release of rst_proc in reset_log.txt"
        slots = [s for s in pins.events["BCR"] if s >= pins.proc_release]
        low, high = sum(s <= first - 1 for s in slots), sum(s <= last + 1 for s in slots)
        return "" if low <= value <= high else f"expected {low} to {high} from the bcr pin after rst_proc"
    if block == 0x0101 and name == "ALIGN_COUNT":
        if value >> 16:
            return "expected no alignment given up (bits 31 to 16)"
        if after:
            return "" if value == 1 else "expected one completed alignment"
        return "" if value <= 1 else "expected at most one completed alignment"
    if block == 0x0101 and name == "STATUS" and after:
        return "" if value & 1 and value >> 1 & 0xF == 13 else "expected aligned (bit 0) in state 13"
    if block == 0x0102 and name == "STATUS":
        return "expected no clear of the baseline tables (bit 0)" if value & 1 else ""
    if block == 0x0105 and name == "STATUS" and after:
        if value & 7 != 6 or value >> 3 & 1 or value >> 30 & 1:
            return "expected data mode (state 6), no refusal (bit 3), line not lost (bit 30)"
        return ""
    if block == 0x0105 and name == "INVALID":
        if pins.proc_release is None:
            return "no release of rst_proc in reset_log.txt"
        most = max(last - pins.proc_release, 0)
        return "" if value <= most else f"expected at most the {most} crossings since rst_proc was released"
    if block == 0x0105 and name == "DATA_ENTRIES":
        link = int(reg.name.split("[")[1].rstrip("]"))
        starts = pins.entries[link]
        low, high = sum(s + ENTRY_SLACK <= first for s in starts), sum(s <= last for s in starts)
        if after and low == 0:
            return "the neighbor's data began too late to judge the entry into data mode"
        return "" if low <= value <= high else f"expected {low} to {high} entries from the neighbor's data"
    if block == 0x0107 and name == "STATUS" and after:
        return "" if value & 0xF == 0xF else "expected running, aligned, locked and tag valid (bits 3 to 0)"
    if block == 0x0107 and name in TRIGGER_COUNTS:
        if first is None or last is None:
            return "the BCID read before it names no crossing between the request and its answer"
        low, high = pins.count_range(name, (first, last))
        return "" if low <= value <= high else f"expected {low} to {high} from the words on the trigger pins"
    return None


def randomized(run_dir, verdict):
    """The logged power-up values of data registers without a reset must be neither all zeros
    nor all ones together, as they are when the simulator does not randomize them. Verilator gives
    every element of an unpacked array the same value, so one array alone can be all ones."""
    try:
        values = power_up_values(run_dir)
    except (OSError, ValueError) as exc:
        verdict.failures.append(f"power_up_values.txt could not be read: {exc!r}")
        return
    digits = set("".join(values.values()))
    if not values or digits <= {"0"} or digits <= {"f"}:
        verdict.failures.append(f"power-up values not random: {values}")
    else:
        verdict.notes.append(f"power-up values of data registers: {values}")


def power_up_values(run_dir):
    out = {}
    for line in (pathlib.Path(run_dir) / "power_up_values.txt").read_text().split("\n"):
        if line.strip():
            name, value = line.split()
            out[name] = value.lower()
    return out


def seeds_differ(run_dirs):
    """Each seed of the power-up test must start the design from other values."""
    seen = {}
    for run_dir in run_dirs:
        try:
            seen[pathlib.Path(run_dir).name] = tuple(sorted(power_up_values(run_dir).items()))
        except (OSError, ValueError) as exc:
            return False, f"{run_dir}: power_up_values.txt could not be read: {exc!r}"
    same = [(a, b) for a in seen for b in seen if a < b and seen[a] == seen[b]]
    if len(seen) < 2:
        return False, f"only {len(seen)} run, so the seeds cannot be compared"
    if same:
        return False, f"runs with the same power-up values: {same}"
    return True, f"{len(seen)} runs, each with its own power-up values"


def plants():
    """(name, request label, operation, xor mask, text of the failure that must name it) for
    reads changed in a copy of the frame log."""
    wanted = [("LANE_CONFIG[17] reads 0x3cf", "clk_proc configuration and sets", "LANE_CONFIG[17]", 0x3CF),
              ("GAIN[4] one higher", "clk_proc configuration and sets", "GAIN[4]", 0x1),
              ("SHAPE_RATIO[11] one higher", "clk_proc configuration and sets", "SHAPE_RATIO[11]", 0x1),
              ("SENT not zero", "clk_proc counters", "SENT", 0x1),
              ("TAG_MISMATCH one", "clk_proc counters", "TAG_MISMATCH", 0x1),
              ("CAPTURE_STATUS armed", "after data", "CAPTURE_STATUS", 0x100),
              ("START_COUNT three", "after data", "START_COUNT", 0x2),
              ("VETO_COUNT 64 higher", "after data", "VETO_COUNT", 0x40),
              ("DATA_ENTRIES[2] two", "after data", "DATA_ENTRIES[2]", 0x3),
              ("CLEANER_UNLOCK_COUNT one", "clk_eth blocks", "CLEANER_UNLOCK_COUNT", 0x1)]
    groups = {label: (when, regs, paired) for when, label, _, _, _, regs, paired in plan(0, 0)}
    out = []
    for name, label, register, mask in wanted:
        when, regs, paired = groups[label]
        for index, part in enumerate(layout(regs, paired)):
            found = [i for i, (_, owner) in enumerate(part) if owner is not None and owner.name == register]
            if found:
                owner = part[found[0]][1]
                out.append((name, f"{label} {index}", found[0], mask, f"{when}: {register} ({owner.addr:08x})"))
                break
        else:
            raise KeyError(f"{register} is not read in '{label}'")
    return out


def plant_reads(run_dir, script, check, ctx, planted):
    """As fault_tests.plant_reads, for the reads on which the untouched run does not fail already;
    a plant on a read that fails already cannot be judged and fails."""
    import fault_tests
    outcome = host.Outcome(run_dir, script.cuts)
    outcome.check(script)
    before = outcome.failures + check(outcome, ctx).failures
    results = []
    for plant in planted:
        name, text = plant[0], plant[-1]
        failing = [line for line in before if text in line]
        if failing:
            results.append((name, False, f"not judged, the untouched run fails on this read: {failing[0]}"))
        else:
            results += fault_tests.plant_reads(run_dir, script, check, ctx, [plant])
    return results


def model_plants():
    """Active sets other than the defaults, which the compare of the words must catch."""
    from dataclasses import replace

    from awash_model.params import Params

    def changed(field, index, value):
        params = Params().normalized()
        values = getattr(params, field).copy()
        values[index] = value
        return replace(params, **{field: values})

    gain = changed("gain", 4, 4096 + 410)
    ratio = changed("shape_ratio", 11, 0)
    return [("the model with GAIN[4] 10 % higher in the active set",
             lambda run_dir, clean, adc, codes, valid: (adc, codes, valid, gain)),
            ("the model with SHAPE_RATIO[11] zero in the active set",
             lambda run_dir, clean, adc, codes, valid: (adc, codes, valid, ratio))]
