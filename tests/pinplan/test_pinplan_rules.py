import copy
import csv
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import pinplan  # noqa: E402

PINMAP = ROOT / "constraints" / "pinmap.csv"
TOP = ROOT / "rtl" / "top" / "awash_top.sv"


@pytest.fixture(scope="module")
def pins():
    return pinplan.load_package(pinplan.DEFAULT_IODB)


@pytest.fixture(scope="module")
def ports():
    return pinplan.top_ports(TOP)


@pytest.fixture()
def rows():
    return pinplan.read_pinmap(PINMAP)


def row_of(rows, port):
    return next(r for r in rows if r["port"] == port)


def rejects(rows, pins, ports, fragment):
    with pytest.raises(pinplan.PinError, match=fragment):
        pinplan.check(rows, pins, ports)


def free_pair(pins, rows, bank, pio="A"):
    used = {r["pin"] for r in rows} | {r["pin_n"] for r in rows}
    partner = pinplan.PARTNER[pio]
    for name, site in sorted(pins.items()):
        if site["bank"] != bank or site["pio"] != pio or name in used:
            continue
        for other, site_n in pins.items():
            if (site_n["row"], site_n["col"], site_n["pio"]) == (site["row"], site["col"], partner) \
                    and other not in used:
                return name, other
    raise AssertionError(f"no free {pio} pair in bank {bank}")


def free_pin(pins, rows, bank):
    used = {r["pin"] for r in rows} | {r["pin_n"] for r in rows}
    return next(name for name, site in sorted(pins.items()) if site["bank"] == bank and name not in used)


# the committed plan

def test_committed_plan_passes(rows, pins, ports):
    pinplan.check(rows, pins, ports)


def test_differential_pairs_of_the_plan(rows):
    pairs = [r for r in rows if r["io_type"] == "LVDS"]
    assert len(pairs) == 39
    assert sum(r["direction"] == "out" for r in pairs) == 9


def test_adc_lanes_on_the_left_edge_clock_banks(rows, pins):
    lanes = [r for r in rows if r["port"].startswith("adc_lane_p[")]
    assert len(lanes) == 23
    assert {pins[r["pin"]]["bank"] for r in lanes} <= {6, 7}
    assert all(r["direction"] == "in" and r["termination"] == "100" for r in lanes)


def test_halo_and_trigger_links_on_the_right_banks(rows, pins):
    links = [r for r in rows if r["port"].startswith(("halo_in_p[", "halo_out_p[", "trig_out_p["))]
    assert len(links) == 15
    assert {pins[r["pin"]]["bank"] for r in links} <= {2, 3}
    outputs = [r for r in links if r["direction"] == "out"]
    assert len(outputs) == 9
    assert all(pins[r["pin"]]["pio"] == "A" and pins[r["pin_n"]]["pio"] == "B" for r in outputs)


def test_clock_inputs_on_dedicated_pins(rows, pins):
    assert pins[row_of(rows, "bunch_clk_p")["pin"]]["function"] in ("LLC_GPLL0T_IN", "ULC_GPLL0T_IN", "ULC_GPLL1T_IN")
    for port in ("osc_125", "rgmii_rxc"):
        assert pins[row_of(rows, port)["pin"]]["function"].startswith("PCLKT")


def test_rgmii_and_phy_pins_on_the_top_banks(rows, pins):
    group = [r for r in rows if r["group"] in ("rgmii", "phy")]
    assert len(group) == 16
    assert {pins[r["pin"]]["bank"] for r in group} <= {0, 1}


def test_every_bank_runs_at_2v5(rows, pins):
    assert {r["io_type"] for r in rows} == {"LVDS", "LVCMOS25"}
    assert {pins[r["pin"]]["bank"] for r in rows} <= {0, 1, 2, 3, 6, 7}


# each rule on a bad input

def test_pin_used_twice(rows, pins, ports):
    row_of(rows, "bcr")["pin"] = row_of(rows, "l1a")["pin"]
    rejects(rows, pins, ports, "already used")


def test_pin_not_in_package(rows, pins, ports):
    row_of(rows, "bcr")["pin"] = "A1"
    rejects(rows, pins, ports, "not a user I/O")


def test_pair_pins_not_complements(rows, pins, ports):
    lane, other = row_of(rows, "adc_lane_p[0]"), row_of(rows, "adc_lane_p[1]")
    lane["pin_n"], other["pin_n"] = other["pin_n"], lane["pin_n"]
    rejects(rows, pins, ports, "not the complement")


def test_pair_given_negative_first(rows, pins, ports):
    lane = row_of(rows, "halo_in_p[0]")
    lane["pin"], lane["pin_n"] = lane["pin_n"], lane["pin"]
    rejects(rows, pins, ports, "not the complement")


def test_lvds_output_on_a_c_d_pair(rows, pins, ports):
    row = row_of(rows, "trig_out_p[0]")
    row["pin"], row["pin_n"] = free_pair(pins, rows, 3, "C")
    rejects(rows, pins, ports, "LVDS output")


def test_lvds_output_on_a_top_bank(rows, pins, ports):
    row = row_of(rows, "trig_out_p[0]")
    row["pin"], row["pin_n"] = free_pair(pins, rows, 0, "A")
    rejects(rows, pins, ports, "LVDS output")


def test_termination_on_an_output(rows, pins, ports):
    row_of(rows, "halo_out_p[0]")["termination"] = "100"
    rejects(rows, pins, ports, "termination 100 is only for LVDS inputs")


def test_termination_on_a_single_ended_input(rows, pins, ports):
    row_of(rows, "bcr")["termination"] = "100"
    rejects(rows, pins, ports, "termination")


def test_termination_in_a_top_bank(rows, pins, ports):
    row = row_of(rows, "halo_in_p[0]")
    row["pin"], row["pin_n"] = free_pair(pins, rows, 1, "A")
    rejects(rows, pins, ports, "no on-chip differential termination")


def test_3v3_standard_in_a_2v5_bank(rows, pins, ports):
    row_of(rows, "bcr")["io_type"] = "LVCMOS33"
    rejects(rows, pins, ports, "needs 3.3 V")


def test_unknown_standard(rows, pins, ports):
    row_of(rows, "bcr")["io_type"] = "SSTL15"
    rejects(rows, pins, ports, "not known")


def test_pin_in_an_unsupplied_bank(rows, pins, ports):
    row_of(rows, "bcr")["pin"] = free_pin(pins, rows, 8)
    rejects(rows, pins, ports, "has no supply")


def test_lvds_with_one_pin(rows, pins, ports):
    row_of(rows, "halo_in_p[2]")["pin_n"] = ""
    rejects(rows, pins, ports, "needs both pins")


def test_single_ended_with_two_pins(rows, pins, ports):
    row_of(rows, "bcr")["pin_n"] = free_pin(pins, rows, 7)
    rejects(rows, pins, ports, "one pin")


def test_clock_on_an_ordinary_pin(rows, pins, ports):
    row_of(rows, "osc_125")["pin"] = row_of(rows, "phy_int_n")["pin"]
    row_of(rows, "phy_int_n")["pin"] = free_pin(pins, rows, 0)
    rejects(rows, pins, ports, "needs a pclk pin")


def test_bunch_clock_off_the_left_pll_input(rows, pins, ports):
    row = row_of(rows, "bunch_clk_p")
    row["pin"], row["pin_n"] = free_pair(pins, rows, 6, "A")
    rejects(rows, pins, ports, "needs a gpll_left pin")


def test_clock_without_frequency(rows, pins, ports):
    row_of(rows, "osc_125")["frequency_mhz"] = ""
    rejects(rows, pins, ports, "needs frequency")


def test_frequency_on_a_data_pin(rows, pins, ports):
    row_of(rows, "bcr")["frequency_mhz"] = "40"
    rejects(rows, pins, ports, "not a clock")


def test_port_without_pin(rows, pins, ports):
    rows.remove(row_of(rows, "busy"))
    rejects(rows, pins, ports, "with no pin: busy")


def test_pin_for_a_port_the_top_lacks(rows, pins, ports):
    extra = dict(row_of(rows, "bcr"), port="spare", pin=free_pin(pins, rows, 7))
    rows.append(extra)
    rejects(rows, pins, ports, "does not have: spare")


def test_port_listed_twice(rows, pins, ports):
    rows.append(dict(row_of(rows, "bcr"), pin=free_pin(pins, rows, 7)))
    rejects(rows, pins, ports, "listed twice")


def test_direction_differs_from_the_top(rows, pins, ports):
    row_of(rows, "busy")["direction"] = "in"
    rejects(rows, pins, ports, "direction differs")


def test_bad_direction_word(rows, pins, ports):
    row_of(rows, "busy")["direction"] = "output"
    rejects(rows, pins, ports, "not one of")


# reading the top and the pin map

def test_top_ports_expand_vectors(tmp_path):
    top = tmp_path / "top.sv"
    top.write_text("module awash_top (\n  input logic [2:0] lane,  // lanes\n  output busy,\n  inout wire io\n);\n"
                   "endmodule\n")
    assert pinplan.top_ports(top) == {"lane[0]": "input", "lane[1]": "input", "lane[2]": "input",
                                      "busy": "output", "io": "inout"}


def test_top_port_without_direction(tmp_path):
    top = tmp_path / "top.sv"
    top.write_text("module awash_top (logic a);\nendmodule\n")
    with pytest.raises(pinplan.PinError):
        pinplan.top_ports(top)


def test_pin_map_header_is_checked(tmp_path):
    bad = tmp_path / "pinmap.csv"
    bad.write_text("port,pin\nbcr,H6\n")
    with pytest.raises(pinplan.PinError, match="header"):
        pinplan.read_pinmap(bad)


# generated files

def test_committed_lpf_and_table_are_current(tmp_path, rows, pins):
    pinplan.write_lpf(rows, tmp_path / "top.lpf")
    pinplan.write_table(rows, pins, tmp_path / "pins.rst")
    assert (tmp_path / "top.lpf").read_text() == (ROOT / "constraints" / "awash_top.lpf").read_text()
    assert (tmp_path / "pins.rst").read_text() == (ROOT / "doc" / "pins_table.rst").read_text()


def test_lpf_places_every_port(tmp_path, rows):
    path = tmp_path / "top.lpf"
    pinplan.write_lpf(rows, path)
    text = path.read_text()
    assert text.splitlines()[0].startswith("# generated by scripts/pinplan.py")
    for row in rows:
        assert f'LOCATE COMP "{row["port"]}" SITE "{row["pin"]}";' in text
        options = f"IO_TYPE={row['io_type']}" + (f" DIFFRESISTOR={row['termination']}" if row["termination"] else "")
        assert f'IOBUF PORT "{row["port"]}" {options};' in text
    assert 'FREQUENCY PORT "bunch_clk_p" 40.079 MHz;' in text
    assert 'FREQUENCY PORT "osc_125" 125 MHz;' in text


def test_error_writes_nothing(tmp_path, rows):
    bad = tmp_path / "pinmap.csv"
    with open(bad, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=pinplan.COLUMNS)
        writer.writeheader()
        broken = copy.deepcopy(rows)
        row_of(broken, "bcr")["pin"] = row_of(broken, "l1a")["pin"]
        writer.writerows({k: r[k] for k in pinplan.COLUMNS} for r in broken)
    lpf, table = tmp_path / "out.lpf", tmp_path / "out.rst"
    lpf.write_text("keep\n")
    code = pinplan.main(["--pinmap", str(bad), "--lpf", str(lpf), "--table", str(table)])
    assert code == 1
    assert lpf.read_text() == "keep\n" and not table.exists()


def test_missing_database_is_an_error(tmp_path):
    code = pinplan.main(["--iodb", str(tmp_path / "none.json"), "--check-only"])
    assert code == 1


def test_rejects_lvds_clock_input_without_termination(rows, pins, ports):
    row_of(rows, "bunch_clk_p")["termination"] = ""
    rejects(rows, pins, ports, "without the on-chip 100 ohm termination")


def test_rejects_lvds_data_input_without_termination(rows, pins, ports):
    row_of(rows, "adc_lane_p[7]")["termination"] = ""
    rejects(rows, pins, ports, "without the on-chip 100 ohm termination")


def test_rejects_halved_phy_clock(rows, pins, ports):
    row_of(rows, "rgmii_rxc")["frequency_mhz"] = "62.5"
    rejects(rows, pins, ports, "differs from the specified 125.0 MHz")


def test_rejects_wrong_bunch_clock(rows, pins, ports):
    row_of(rows, "bunch_clk_p")["frequency_mhz"] = "40.0"
    rejects(rows, pins, ports, "differs from the specified 40.079 MHz")


def test_rejects_clock_port_without_specified_frequency(rows, pins, ports):
    row = row_of(rows, "adc_lane_p[0]")
    row["clock"], row["frequency_mhz"] = "gpll_left", "40.079"
    rejects(rows, pins, ports, "needs a gpll_left pin|no specified frequency")
