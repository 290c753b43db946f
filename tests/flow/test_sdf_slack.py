import json
import os
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import sdf_slack  # noqa: E402

DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8"]

CLOCK_A = "$glbnet$clk_a$TRELLIS_IO_IN"
CLOCK_B = "$glbnet$clk_b$TRELLIS_IO_IN"
CLK_TO_Q = (329, 362, 395)


# figures are written to the picosecond
def near(value):
    return pytest.approx(value, abs=0.0005)


class Design:
    def __init__(self):
        self.cells = {}
        self.nets = {}

    def cell(self, name, kind, paths=(), checks=()):
        # a path with one triple has the same rise and fall delay
        paths = [path if len(path) == 4 else (*path, path[2]) for path in paths]
        self.cells[name] = {"kind": kind, "paths": paths, "checks": list(checks)}

    def register(self, name, clock, setup=(0, 0, 0), hold=(213, 222, 232), clock_delay=(0, 0, 0)):
        self.cell(name, "TRELLIS_FF", [("CLK", "Q", CLK_TO_Q)], [("DI", "CLK", setup, hold)])
        self.nets.setdefault(clock, [("$gbuf" + clock[len("$glbnet"):], "CLKO"), []])[1].append(
            (name, "CLK", clock_delay))

    def net(self, name, driver, *loads):
        self.nets[name] = [driver, list(loads)]

    def sdf(self):
        lines = ['(DELAYFILE', '  (SDFVERSION "3.0")', '  (DESIGN "top")', '  (VENDOR "nextpnr")',
                 '  (PROGRAM "nextpnr")', '  (DIVIDER /)', '  (TIMESCALE 1ps)',
                 '  (CELL', '    (CELLTYPE "top")', '    (INSTANCE )', '    (DELAY', '      (ABSOLUTE']
        for (cell, port), loads in self.nets.values():
            for load, load_port, delay in loads:
                lines.append(f"        (INTERCONNECT {escape(cell + '/' + port)} {escape(load + '/' + load_port)} "
                             f"{triple(delay)} {triple(delay)})")
        lines += ['      )', '    )', '  )']
        for name, cell in self.cells.items():
            lines += ['  (CELL', f'    (CELLTYPE "{cell["kind"]}")', f'    (INSTANCE {escape(name)})']
            if cell["paths"]:
                lines += ['    (DELAY', '      (ABSOLUTE']
                lines += [f"        (IOPATH {source} {target} {triple(rise)} {triple(fall)})"
                          for source, target, rise, fall in cell["paths"]]
                lines += ['      )', '    )']
            if cell["checks"]:
                lines.append('    (TIMINGCHECK')
                for data, clock, setup, hold in cell["checks"]:
                    for edge in ("posedge", "negedge"):
                        lines.append(f"      (SETUPHOLD ({edge} {data}) (posedge {clock}) "
                                     f"{triple(setup)} {triple(hold)})")
                lines.append('    )')
            lines.append('    )')
        lines.append(')')
        return "\n".join(lines) + "\n"

    def arcs(self):
        return {name: {"driver": list(driver),
                       "users": [[load, port, delay[2] / 1000.0] for load, port, delay in loads]}
                for name, (driver, loads) in self.nets.items()}


def escape(name):
    return re.sub(r"([$\[\]\\:])", r"\\\1", name)


def triple(delay):
    return "({}:{}:{})".format(*delay)


# steps are (cell, input, route delay, output or None, logic delay), delays in ps
def critical(source, target, launch, steps, setup):
    def pin(cell, port):
        return {"cell": cell, "loc": [10, 10], "port": port}

    path = [{"type": "clk-to-q", "delay": CLK_TO_Q[2] / 1000.0, "from": pin(launch, "Q"), "to": pin(launch, "Q")}]
    previous = (launch, "Q")
    for cell, in_port, route, out_port, logic in steps:
        path.append({"type": "routing", "delay": route / 1000.0, "net": "n", "sources": [],
                     "from": pin(*previous), "to": pin(cell, in_port)})
        previous = (cell, in_port)
        if out_port:
            path.append({"type": "logic", "delay": logic / 1000.0, "from": pin(cell, in_port),
                         "to": pin(cell, out_port)})
            previous = (cell, out_port)
    path.append({"type": "setup", "delay": setup / 1000.0, "from": pin(*previous), "to": pin(*previous)})
    return {"from": f"posedge {source}", "to": f"posedge {target}", "path": path}


def path_delay(path):
    return sum(segment["delay"] for segment in path["path"])


def pipeline(setup=(0, 0, 0), lut=(120, 170, 233)):
    design = Design()
    for clock in ("clk_a", "clk_b"):
        design.cell(f"{clock}$tr_io", "TRELLIS_IO")
        design.cell(f"$gbuf${clock}$TRELLIS_IO_IN", "DCCA", [("CLKI", "CLKO", (0, 0, 0))])
        design.net(f"{clock}$TRELLIS_IO_IN", (f"{clock}$tr_io", "O"),
                   (f"$gbuf${clock}$TRELLIS_IO_IN", "CLKI", (1800, 2000, 2266)))
    design.cell("data_in$tr_io", "TRELLIS_IO")

    # two-lut path on clk_a, the launch clock pin with a routed delay that must not count
    design.register("start_TRELLIS_FF_Q", CLOCK_A, clock_delay=(500, 600, 700))
    design.register("start2_TRELLIS_FF_Q", CLOCK_A)
    design.register("finish_TRELLIS_FF_Q", CLOCK_A, setup=setup)
    design.cell("first_LUT4", "TRELLIS_COMB", [("A", "F", lut)])
    design.cell("second_LUT4", "TRELLIS_COMB", [("A", "F", (110, 150, 187)), ("B", "F", (110, 150, 187))])
    design.net("data_in$TRELLIS_IO_IN", ("data_in$tr_io", "O"), ("start_TRELLIS_FF_Q", "DI", (4000, 4200, 4331)),
               ("start2_TRELLIS_FF_Q", "DI", (4000, 4200, 4400)), ("local_b_TRELLIS_FF_Q", "DI", (4000, 4200, 4500)),
               ("count_TRELLIS_FF_Q", "DI", (4000, 4200, 4600)))
    design.net("start", ("start_TRELLIS_FF_Q", "Q"), ("first_LUT4", "A", (300, 410, 512)),
               ("mix_LUT4", "B", (5000, 5500, 6000)))
    design.net("start2", ("start2_TRELLIS_FF_Q", "Q"), ("second_LUT4", "A", (150, 180, 200)))
    design.net("first", ("first_LUT4", "F"), ("second_LUT4", "B", (200, 250, 301)),
               ("only_cross_TRELLIS_FF_Q", "DI", (300, 350, 400)))
    design.net("second", ("second_LUT4", "F"), ("finish_TRELLIS_FF_Q", "DI", (80, 100, 118)))

    # carry chain on clk_a over two slices
    design.register("count_TRELLIS_FF_Q", CLOCK_A)
    design.register("sum_TRELLIS_FF_Q", CLOCK_A)
    design.cell("add$CCU2_COMB0", "TRELLIS_COMB", [("A", "FCO", (144, 249, 355)), ("A", "F", (153, 166, 180))])
    design.cell("add$CCU2_COMB1", "TRELLIS_COMB", [("FCI", "FCO", (60, 70, 80)), ("FCI", "F", (207, 250, 293))])
    design.cell("add_1$CCU2_COMB0", "TRELLIS_COMB", [("FCI", "FCO", (50, 53, 56))])
    design.cell("add_1$CCU2_COMB1", "TRELLIS_COMB", [("FCI", "F", (207, 250, 293))])
    design.net("count", ("count_TRELLIS_FF_Q", "Q"), ("add$CCU2_COMB0", "A", (300, 350, 400)))
    design.net("carry0", ("add$CCU2_COMB0", "FCO"), ("add$CCU2_COMB1", "FCI", (0, 0, 0)))
    design.net("carry1", ("add$CCU2_COMB1", "FCO"), ("add_1$CCU2_COMB0", "FCI", (0, 0, 0)))
    design.net("carry2", ("add_1$CCU2_COMB0", "FCO"), ("add_1$CCU2_COMB1", "FCI", (0, 0, 0)))
    design.net("sum", ("add_1$CCU2_COMB1", "F"), ("sum_TRELLIS_FF_Q", "DI", (80, 100, 118)))

    # clk_b: one same-clock path into capture_b, and crossings from clk_a into capture_b and only_cross
    design.register("local_b_TRELLIS_FF_Q", CLOCK_B)
    design.register("capture_b_TRELLIS_FF_Q", CLOCK_B)
    design.register("only_cross_TRELLIS_FF_Q", CLOCK_B)
    design.cell("mix_LUT4", "TRELLIS_COMB", [("A", "F", (100, 140, 180)), ("B", "F", (100, 140, 180))])
    design.net("local_b", ("local_b_TRELLIS_FF_Q", "Q"), ("mix_LUT4", "A", (150, 200, 250)))
    design.net("mix", ("mix_LUT4", "F"), ("capture_b_TRELLIS_FF_Q", "DI", (80, 100, 118)))
    return design


# arrivals in ps, clock to q included, setup excluded
FINISH = 395 + 512 + 233 + 301 + 187 + 118
SUM = 395 + 400 + 355 + 0 + 0 + 0 + 56 + 0 + 293 + 118
CAPTURE_B = 395 + 250 + 180 + 118


def report(setup=0, lut=233, constraint_a=100.0, constraint_b=200.0, skew_a=0.0):
    worst_a = critical(CLOCK_A, CLOCK_A, "start_TRELLIS_FF_Q",
                       [("first_LUT4", "A", 512, "F", lut), ("second_LUT4", "B", 301 + skew_a, "F", 187),
                        ("finish_TRELLIS_FF_Q", "DI", 118, None, 0)], setup)
    worst_b = critical(CLOCK_B, CLOCK_B, "local_b_TRELLIS_FF_Q",
                       [("mix_LUT4", "A", 250, "F", 180), ("capture_b_TRELLIS_FF_Q", "DI", 118, None, 0)], 0)
    crossing = critical(CLOCK_A, CLOCK_B, "start_TRELLIS_FF_Q",
                        [("mix_LUT4", "B", 6000, "F", 180), ("capture_b_TRELLIS_FF_Q", "DI", 118, None, 0)], 0)
    return {"critical_paths": [worst_a, worst_b, crossing],
            "fmax": {CLOCK_A: {"achieved": 1000.0 / path_delay(worst_a), "constraint": constraint_a},
                     CLOCK_B: {"achieved": 1000.0 / path_delay(worst_b), "constraint": constraint_b}},
            "utilization": {}}


def run(folder, design, nextpnr_report, sdf_text=None, arcs=None):
    (folder / "routed.sdf").write_text(design.sdf() if sdf_text is None else sdf_text)
    (folder / "arcs.json").write_text(json.dumps(design.arcs() if arcs is None else arcs))
    (folder / "report.json").write_text(json.dumps(nextpnr_report))
    argv = ["--sdf", str(folder / "routed.sdf"), "--arcs", str(folder / "arcs.json"),
            "--report", str(folder / "report.json"), "--out-md", str(folder / "slack.md"),
            "--out-json", str(folder / "slack.json"), "--margin", "1000"]
    try:
        code = sdf_slack.main(argv)
    except SystemExit as stop:
        code = stop.code if isinstance(stop.code, int) else (0 if stop.code is None else 1)
    if code != 0:
        return code, {}
    records = json.loads((folder / "slack.json").read_text())["records"]
    return code, {(record["end"], record["end_port"]): record for record in records}


def test_two_lut_path(tmp_path):
    code, records = run(tmp_path, pipeline(), report())
    assert code == 0
    record = records[("finish_TRELLIS_FF_Q", "DI")]
    assert record["clock"] == "clk_a"
    assert record["start"] == "start_TRELLIS_FF_Q"
    assert record["delay"] == near(FINISH / 1000.0)
    assert record["slack"] == near(10.0 - FINISH / 1000.0)


def test_maximum_of_the_triple(tmp_path):
    # only the maximum moves the arrival, the minimum and typical do not
    code, records = run(tmp_path, pipeline(lut=(900, 950, 300)), report(lut=300))
    assert code == 0
    assert records[("finish_TRELLIS_FF_Q", "DI")]["slack"] == near(10.0 - (FINISH + 67) / 1000.0)

    code, records = run(tmp_path, pipeline(lut=(10, 20, 233)), report())
    assert code == 0
    assert records[("finish_TRELLIS_FF_Q", "DI")]["slack"] == near(10.0 - FINISH / 1000.0)


def test_maximum_of_rise_and_fall(tmp_path):
    design = pipeline()
    design.cell("first_LUT4", "TRELLIS_COMB", [("A", "F", (120, 170, 233), (200, 250, 333))])
    code, records = run(tmp_path, design, report(lut=333))
    assert code == 0
    assert records[("finish_TRELLIS_FF_Q", "DI")]["slack"] == near(10.0 - (FINISH + 100) / 1000.0)


def test_carry_of_the_second_half_counts_zero(tmp_path):
    code, records = run(tmp_path, pipeline(), report())
    assert code == 0
    record = records[("sum_TRELLIS_FF_Q", "DI")]
    assert record["start"] == "count_TRELLIS_FF_Q"
    assert record["slack"] == near(10.0 - SUM / 1000.0)

    # the first half keeps its carry delay
    design = pipeline()
    design.cell("add_1$CCU2_COMB0", "TRELLIS_COMB", [("FCI", "FCO", (50, 53, 156))])
    code, records = run(tmp_path, design, report())
    assert code == 0
    assert records[("sum_TRELLIS_FF_Q", "DI")]["slack"] == near(10.0 - (SUM + 100) / 1000.0)


def test_second_half_sum_of_the_reloaded_sdf_is_corrected(tmp_path):
    # the reloaded SDF gives the second half FCI to F0 of the slice (179:253:328); the
    # routed run's figure is FCI to F1 less the first half's carry (349 - 56 = 293)
    design = pipeline()
    design.cell("add_1$CCU2_COMB1", "TRELLIS_COMB", [("FCI", "F", (179, 253, 328))])
    code, records = run(tmp_path, design, report())
    assert code == 0
    assert records[("sum_TRELLIS_FF_Q", "DI")]["slack"] == near(10.0 - SUM / 1000.0)


@pytest.mark.parametrize("figure", [(207, 250, 292), (179, 253, 329), (0, 0, 0)])
def test_unknown_second_half_sum_fails(tmp_path, figure):
    design = pipeline()
    design.cell("add_1$CCU2_COMB1", "TRELLIS_COMB", [("FCI", "F", figure)])
    assert run(tmp_path, design, report())[0] != 0


def test_missing_cell_timing_fails(tmp_path):
    design = pipeline()
    (tmp_path / "routed.sdf").write_text(design.sdf())
    (tmp_path / "arcs.json").write_text(json.dumps(design.arcs()))
    (tmp_path / "report.json").write_text(json.dumps(report()))
    argv = ["--sdf", str(tmp_path / "routed.sdf"), "--arcs", str(tmp_path / "arcs.json"),
            "--report", str(tmp_path / "report.json"), "--out-md", str(tmp_path / "slack.md"),
            "--out-json", str(tmp_path / "slack.json")]
    assert sdf_slack.main(argv + ["--cell-timing", str(tmp_path / "none.json")]) != 0
    (tmp_path / "cells.json").write_text(json.dumps({"SLOGICB": []}))
    assert sdf_slack.main(argv + ["--cell-timing", str(tmp_path / "cells.json")]) != 0
    assert sdf_slack.main(argv) == 0


def test_setup_is_added(tmp_path):
    # the setup triple comes first, the hold triple second
    code, records = run(tmp_path, pipeline(setup=(30, 40, 50)), report(setup=50))
    assert code == 0
    record = records[("finish_TRELLIS_FF_Q", "DI")]
    assert record["slack"] == near(10.0 - (FINISH + 50) / 1000.0)
    assert record["delay"] == near((FINISH + 50) / 1000.0)


def test_clocks_kept_apart(tmp_path):
    code, records = run(tmp_path, pipeline(), report())
    assert code == 0
    record = records[("capture_b_TRELLIS_FF_Q", "DI")]
    assert record["clock"] == "clk_b"
    assert record["start"] == "local_b_TRELLIS_FF_Q"
    assert record["slack"] == near(5.0 - CAPTURE_B / 1000.0)

    # a register reached only from the other clock is no endpoint, nor is one fed from a pin
    assert ("only_cross_TRELLIS_FF_Q", "DI") not in records
    assert ("start_TRELLIS_FF_Q", "DI") not in records
    assert sorted(records) == [("capture_b_TRELLIS_FF_Q", "DI"), ("finish_TRELLIS_FF_Q", "DI"),
                               ("sum_TRELLIS_FF_Q", "DI")]
    summary = json.loads((tmp_path / "slack.json").read_text())
    assert summary["endpoints"] == 3
    assert not summary["failing"]


def test_unconstrained_clock_is_left_out(tmp_path):
    nextpnr_report = report()
    del nextpnr_report["fmax"][CLOCK_B]
    nextpnr_report["critical_paths"] = [path for path in nextpnr_report["critical_paths"]
                                        if path["to"] != f"posedge {CLOCK_B}"]
    code, records = run(tmp_path, pipeline(), nextpnr_report)
    assert code == 0
    assert sorted(records) == [("finish_TRELLIS_FF_Q", "DI"), ("sum_TRELLIS_FF_Q", "DI")]


@pytest.mark.parametrize("constraint", [100.0, 125.0, 120.2501220703125])
def test_period_from_the_report(tmp_path, constraint):
    code, records = run(tmp_path, pipeline(), report(constraint_a=constraint))
    assert code == 0
    period = 1000.0 / constraint
    assert records[("finish_TRELLIS_FF_Q", "DI")]["slack"] == near(period - FINISH / 1000.0)
    assert records[("sum_TRELLIS_FF_Q", "DI")]["slack"] == near(period - SUM / 1000.0)
    assert records[("capture_b_TRELLIS_FF_Q", "DI")]["slack"] == near(5.0 - CAPTURE_B / 1000.0)


def test_failing_endpoint_is_counted(tmp_path):
    code, records = run(tmp_path, pipeline(), report(constraint_a=600.0))
    assert code == 0
    assert records[("finish_TRELLIS_FF_Q", "DI")]["slack"] == near(1000.0 / 600.0 - FINISH / 1000.0)
    assert json.loads((tmp_path / "slack.json").read_text())["failing"] == {"clk_a": 1}


BAD_LINES = {
    "fractional delay": ("first_LUT4", "(ABSOLUTE", "        (IOPATH A F (120.5:170:233) (120.5:170:233))"),
    "single value": ("first_LUT4", "(ABSOLUTE",
                     "        (INTERCONNECT start_TRELLIS_FF_Q/Q first_LUT4/A (512) (512))"),
    "edge on a path": ("start_TRELLIS_FF_Q", "(ABSOLUTE",
                       "        (IOPATH (posedge CLK) Q (329:362:395) (329:362:395))"),
    "falling clock": ("finish_TRELLIS_FF_Q", "(TIMINGCHECK",
                      "      (SETUPHOLD (posedge DI) (negedge CLK) (0:0:0) (213:222:232))"),
}

# lines that change the analysis but are skipped without a word
SKIPPED_LINES = {
    "separate setup check": ("finish_TRELLIS_FF_Q", "(TIMINGCHECK",
                             "      (SETUP (posedge DI) (posedge CLK) (50:50:50))"),
    "port delay": ("first_LUT4", "(ABSOLUTE", "        (PORT A (512:512:512) (512:512:512))"),
    "incremental delay": ("first_LUT4", "(DELAY", "      (INCREMENT"),
}


def insert_after(text, instance, marker, line):
    start = text.index(marker, text.index(f"(INSTANCE {escape(instance)})")) + len(marker)
    return text[:start] + "\n" + line + text[start:]


@pytest.mark.parametrize("name", sorted(BAD_LINES))
def test_unparsed_line_fails(tmp_path, name):
    design = pipeline()
    text = insert_after(design.sdf(), *BAD_LINES[name])
    code, _ = run(tmp_path, design, report(), sdf_text=text)
    assert code != 0


@pytest.mark.parametrize("name", sorted(SKIPPED_LINES))
def test_skipped_line_fails(tmp_path, name):
    design = pipeline()
    text = insert_after(design.sdf(), *SKIPPED_LINES[name])
    code, _ = run(tmp_path, design, report(), sdf_text=text)
    assert code != 0


def test_combinational_loop_fails(tmp_path):
    design = pipeline()
    design.cell("loop_a_LUT4", "TRELLIS_COMB", [("A", "F", (100, 140, 180)), ("B", "F", (100, 140, 180))])
    design.cell("loop_b_LUT4", "TRELLIS_COMB", [("A", "F", (100, 140, 180))])
    design.nets["start"][1].append(("loop_a_LUT4", "A", (100, 100, 100)))
    design.net("loop_a", ("loop_a_LUT4", "F"), ("loop_b_LUT4", "A", (100, 100, 100)))
    design.net("loop_b", ("loop_b_LUT4", "F"), ("loop_a_LUT4", "B", (100, 100, 100)))
    code, _ = run(tmp_path, design, report())
    assert code != 0


def test_disagreement_with_the_report_fails(tmp_path):
    assert run(tmp_path, pipeline(), report(skew_a=0.5))[0] == 0
    assert run(tmp_path, pipeline(), report(skew_a=2.0))[0] != 0
    assert run(tmp_path, pipeline(), report(skew_a=-2.0))[0] != 0

    # a clock that the analysis cannot see is no agreement
    arcs = pipeline().arcs()
    del arcs[CLOCK_B]
    assert run(tmp_path, pipeline(), report(), arcs=arcs)[0] != 0


def test_missing_critical_path_fails(tmp_path):
    nextpnr_report = report()
    nextpnr_report["critical_paths"] = [path for path in nextpnr_report["critical_paths"]
                                        if path["to"] != f"posedge {CLOCK_B}"]
    assert run(tmp_path, pipeline(), nextpnr_report)[0] != 0


PATHS = """\
module slack_paths (
  input  logic clk_a,
  input  logic clk_b,
  input  logic data_in,
  output logic data_out,
  output logic sum_out
);
  logic [7:0] shift, stage, mixed, total, crossed, table_out;
  logic [7:0] table_data [0:511];

  always_ff @(posedge clk_a) begin
    shift <= {shift[6:0], data_in};
    stage <= shift ^ {shift[6:0], shift[7]};
    mixed <= (stage & {stage[5:0], stage[7:6]}) ^ (shift | {shift[3:0], shift[7:4]});
    total <= total + mixed;
    if (stage[0])
      table_data[{(shift + stage) ^ {mixed[3:0], mixed[7:4]}, stage[1]}] <= mixed;
    table_out <= table_data[{stage, shift[0]}];
  end

  always_ff @(posedge clk_b)
    crossed <= mixed ^ crossed ^ table_out;

  assign data_out = ^crossed;
  assign sum_out = ^total;
endmodule
"""

PINS = """\
LOCATE COMP "clk_a" SITE "A18";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_a" 120.24 MHz;
LOCATE COMP "clk_b" SITE "H6";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_b" 40.079 MHz;
LOCATE COMP "data_in" SITE "A19";
IOBUF PORT "data_in" IO_TYPE=LVCMOS25;
LOCATE COMP "data_out" SITE "B19";
IOBUF PORT "data_out" IO_TYPE=LVCMOS25;
LOCATE COMP "sum_out" SITE "C19";
IOBUF PORT "sum_out" IO_TYPE=LVCMOS25;
"""


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    folder = tmp_path_factory.mktemp("routed")
    (folder / "paths.sv").write_text(PATHS)
    (folder / "paths.lpf").write_text(PINS)
    subprocess.run(["yosys", "-q", "-p", f"read_slang {folder / 'paths.sv'} --top slack_paths; "
                    f"synth_ecp5 -top slack_paths -json {folder / 'paths.json'}"], check=True)
    with open(folder / "nextpnr.log", "w") as log:
        subprocess.run(["nextpnr-ecp5", *DEVICE, "--json", str(folder / "paths.json"),
                        "--lpf", str(folder / "paths.lpf"), "--seed", "1",
                        "--sdf", str(folder / "routed.sdf"), "--report", str(folder / "report.json"),
                        "--write", str(folder / "routed.json"),
                        "--post-route", str(ROOT / "scripts" / "nextpnr_arcs.py")],
                       stdout=log, stderr=subprocess.STDOUT, check=True,
                       env={**os.environ, "AWASH_ARCS": str(folder / "arcs.json")})

    # the flow writes its SDF from the routed netlist reloaded
    with open(folder / "reload.log", "w") as log:
        subprocess.run(["nextpnr-ecp5", *DEVICE, "--json", str(folder / "routed.json"),
                        "--lpf", str(folder / "paths.lpf"), "--no-pack", "--no-place", "--no-route",
                        "--sdf", str(folder / "reloaded.sdf")], stdout=log, stderr=subprocess.STDOUT, check=True)
    return folder


def analyse_routed(folder, sdf):
    argv = ["--sdf", str(folder / f"{sdf}.sdf"), "--arcs", str(folder / "arcs.json"),
            "--report", str(folder / "report.json"), "--out-md", str(folder / f"{sdf}.md"),
            "--out-json", str(folder / f"{sdf}.json"), "--margin", "1000"]
    code = sdf_slack.main(argv)
    return code, json.loads((folder / f"{sdf}.json").read_text())["records"] if code == 0 else []


@pytest.mark.parametrize("sdf", ["routed", "reloaded"])
def test_routed_design_agrees_with_nextpnr(routed, sdf):
    code, records = analyse_routed(routed, sdf)
    assert code == 0

    # same-clock endpoints of every depth, block ram pins with their setup among them, and nothing
    # launched by clk_a (the block ram output included) is checked against clk_b
    text = (routed / f"{sdf}.sdf").read_text()
    ram = re.search(r'\(CELLTYPE "DP16KD"\)\s*\(INSTANCE (\S+)\)', text).group(1)
    ends = {record["end"].split("_TRELLIS")[0] for record in records if record["clock"] == "clk_a"}
    assert {"shift", "stage", "mixed", "total", ram} <= ends
    assert {record["start"].split("_TRELLIS")[0] for record in records if record["clock"] == "clk_b"} == {"crossed"}

    # nextpnr's critical endpoint of each clock has the worst slack here too
    nextpnr_report = json.loads((routed / "report.json").read_text())
    for path in nextpnr_report["critical_paths"]:
        if path["from"] != path["to"]:
            continue
        clock = path["from"].split("$")[2]
        end = path["path"][-1]["to"]
        worst = min(record["slack"] for record in records if record["clock"] == clock)
        mine = next(record for record in records if (record["end"], record["end_port"]) == (end["cell"], end["port"]))
        assert mine["slack"] == pytest.approx(worst, abs=0.001)
        period = 1000.0 / nextpnr_report["fmax"][f"$glbnet${clock}$TRELLIS_IO_IN"]["constraint"]
        assert mine["slack"] == pytest.approx(period - path_delay(path), abs=0.001)


def test_reloaded_sdf_gives_the_same_figures(routed):
    # on reload nextpnr gives the second half of a carry slice the first half's figures
    # (56 ps from FCI to FCO, 35 ps more from FCI to F); both are corrected
    assert analyse_routed(routed, "reloaded") == analyse_routed(routed, "routed")
