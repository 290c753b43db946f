import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))

import pnr_results  # noqa: E402

# final section of the full-size run of commit 7f5fd5e (seed 1, allow-fail), shortened
ROUTED_ALLOW_FAIL = """\
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 199.40 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_proc': 77.85 MHz (FAIL at 120.25 MHz)
Info: Running router2...
Info: Routing complete.
Info: Router1 time 14.88s
Info: Checksum: 0xbefd030c

Info: Critical path report for clock '$glbnet$clk_proc' (posedge -> posedge):
Info:       type curr  total name
Info:   clk-to-q  0.52  0.52 Source u_core.u_proc_timing.slot_q_TRELLIS_FF_Q_1.Q
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 201.94 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock       'bunch_clk_p$TRELLIS_IO_IN': 1154.73 MHz (PASS at 40.08 MHz)
Info: Max frequency for clock                '$glbnet$clk_link': 123.52 MHz (PASS at 120.25 MHz)
Warning: Max frequency for clock                 '$glbnet$clk_eth': 121.49 MHz (FAIL at 125.00 MHz)
Warning: Max frequency for clock                '$glbnet$clk_proc': 68.34 MHz (FAIL at 120.25 MHz)

Info: Clock '$glbnet$clk_eth90' has no interior paths

2 warnings, 0 errors

Info: Program finished normally.
"""

# the related-clock test design of tests/flow/hold, routed without allow-fail
HOLD_VIOLATION = """\
Info: Routing complete.
Info: Checksum: 0x11223344

Info: 1 Hold/min time violations (showing 10 worst paths):

ERROR: Hold/min time violation for path 'posedge chain[8]' -> 'posedge clk$TRELLIS_IO_IN':
Info:       type curr  total name
Info: clk-to-clk -1.44 -1.44 Net  (2,26) -> (2,25)
Info:       hold -0.23 -4.50 Source capture_early_TRELLIS_FF_Q.M
Info: Max frequency for clock 'clk$TRELLIS_IO_IN': 520.02 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock          'chain[8]': 611.62 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for posedge chain[8]          -> posedge clk$TRELLIS_IO_IN: -694.44 MHz (FAIL at 100.00 MHz)
Info: Max frequency for posedge clk$TRELLIS_IO_IN -> posedge chain[8]         : 207.04 MHz (PASS at 100.00 MHz)

0 warnings, 2 errors
"""

# a run that failed timing without allow-fail: the frequency lines are errors
ROUTED_FAIL = """\
Info: Routing complete.
ERROR: Max frequency for clock                '$glbnet$clk_proc': 68.34 MHz (FAIL at 120.25 MHz)
Info: Max frequency for clock                '$glbnet$clk_link': 123.52 MHz (PASS at 120.25 MHz)
0 warnings, 1 error
"""


def test_final_section_after_routing():
    result = pnr_results.parse_log(ROUTED_ALLOW_FAIL)
    assert result["stage"] == "routed"
    assert result["clocks"]["clk_proc"] == {"achieved": 68.34, "constraint": 120.25, "pass": False}
    assert result["clocks"]["clk_link"]["pass"]
    assert set(result["clocks"]) == {"rgmii_rxc", "bunch_clk_p", "clk_link", "clk_eth", "clk_proc"}
    assert result["hold_count"] == 0 and result["finished"] and not result["errors"]


def test_hold_violation_counted_by_capture_clock():
    result = pnr_results.parse_log(HOLD_VIOLATION)
    assert result["hold_count"] == 1
    assert result["hold_paths"] == [("chain[8]", "clk")]
    assert pnr_results.hold_by_clock(result) == ({"clk": 1}, 0)
    assert result["errors"][0] == "Hold/min time violation for path 'posedge chain[8]' -> 'posedge clk$TRELLIS_IO_IN':"
    assert result["pairs"][("chain[8]", "clk")] == {"achieved": -694.44, "constraint": 100.0, "pass": False}
    assert result["pairs"][("clk", "chain[8]")]["pass"]


def test_failed_timing_without_allow_fail():
    result = pnr_results.parse_log(ROUTED_FAIL)
    assert not result["clocks"]["clk_proc"]["pass"]
    assert result["errors"] and not result["finished"]


def test_placement_estimate_when_routing_never_ended():
    text = ROUTED_ALLOW_FAIL.split("Info: Running router2...")[0]
    result = pnr_results.parse_log(text)
    assert result["stage"] == "placed"
    assert result["clocks"]["clk_proc"]["achieved"] == 77.85


@pytest.mark.parametrize("broken", [
    "",
    "Info: Routing complete.\nInfo: Program finished normally.\n",
    HOLD_VIOLATION.replace("Info: 1 Hold/min time violations (showing 10 worst paths):\n", ""),
    ROUTED_FAIL.replace("MHz (FAIL", "MHz, FAIL"),
    HOLD_VIOLATION.replace("-694.44 MHz", "-694.44MHz"),
])
def test_broken_logs_are_refused(broken):
    with pytest.raises(pnr_results.ResultError):
        pnr_results.parse_log(broken)


def test_missing_folder_contents(tmp_path):
    with pytest.raises(pnr_results.ResultError):
        pnr_results.run_result(tmp_path)


def test_log_and_report_must_agree(tmp_path):
    (tmp_path / "nextpnr.log").write_text(ROUTED_ALLOW_FAIL)
    (tmp_path / "exit_code").write_text("0")
    (tmp_path / "report.json").write_text('{"fmax": {"$glbnet$clk_proc": {"achieved": 70.0, "constraint": 120.25}}}')
    with pytest.raises(pnr_results.ResultError):
        pnr_results.run_result(tmp_path)
    (tmp_path / "report.json").write_text('{"fmax": {"$glbnet$clk_proc": {"achieved": 68.338, "constraint": 120.25}}}')
    assert pnr_results.run_result(tmp_path)["exit_code"] == 0
