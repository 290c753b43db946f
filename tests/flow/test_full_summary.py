import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))

import flow  # noqa: E402
from test_pnr_results import ROUTED_ALLOW_FAIL, ROUTED_FAIL  # noqa: E402

MET = """\
Info: Routing complete.
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 201.94 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock       'bunch_clk_p$TRELLIS_IO_IN': 1154.73 MHz (PASS at 40.08 MHz)
Info: Max frequency for clock                '$glbnet$clk_link': 123.52 MHz (PASS at 120.25 MHz)
Info: Max frequency for clock                 '$glbnet$clk_eth': 126.00 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_proc': 130.00 MHz (PASS at 120.25 MHz)
Info: Program finished normally.
"""

# a frequency line that the parser does not know must stop the summary, not vanish from it
GARBLED = MET.replace("MHz (PASS at 120.25 MHz)\nInfo: Program", "MHz [PASS at 120.25 MHz]\nInfo: Program")

CAUSES = {"paths": [{"from": "clk_proc", "to": "clk_proc", "total": 8.1, "routing": 5.2, "net": "u_core.tm[57]",
                     "net_delay": 3.3, "kind": "timing broadcast"}],
          "groups": [{"unit": "u_core.u_filter_bank", "kind": "table address", "long_arcs": 12}]}
UTILIZATION = {"TRELLIS_COMB": {"used": 44751, "available": 83640}, "DP16KD": {"used": 120, "available": 208}}


def fake_runs(tmp_path, monkeypatch, logs, crossing_failures=0, packer="printf bits > awash_top.bit", resets=0):
    folders = {}
    for seed, (text, code) in logs.items():
        folder = tmp_path / f"pnr-awash_top-{seed}"
        folder.mkdir()
        if text is not None:
            (folder / "nextpnr.log").write_text(text)
            report = {"utilization": UTILIZATION}
            try:
                clocks = flow.pnr_results.parse_log(text)["clocks"]
                report["fmax"] = {name: {"achieved": value["achieved"], "constraint": value["constraint"]}
                                  for name, value in clocks.items()}
            except flow.pnr_results.ResultError:
                pass
            (folder / "report.json").write_text(json.dumps(report))
        (folder / "exit_code").write_text(str(code))
        (folder / "runtime").write_text("1920\n")
        (folder / "command").write_text("nextpnr-ecp5 --lpf awash_top.lpf\n")
        if text is not None:
            (folder / "routed.config").write_text(".device LFE5U-85F\n")
        folders[seed] = folder
    script = tmp_path / "fake_ecppack"
    script.write_text(f"#!/bin/sh\n{packer}\n")
    script.chmod(0o755)
    monkeypatch.setattr(flow, "ECPPACK", str(script))

    def report_run(out):
        made = {"result": None, "missing": [], "causes": None, "crossings": None}
        try:
            made["result"] = flow.pnr_results.run_result(out)
        except flow.pnr_results.ResultError as exc:
            made["missing"].append(f"results ({exc})")
            return made
        made["causes"] = CAUSES
        made["crossings"] = {"crossings": 146, "bits": 1190, "bounded": 60, "failures": crossing_failures,
                             "resets": resets}
        return made

    monkeypatch.setattr(flow, "BUILD", tmp_path)
    monkeypatch.setattr(flow, "place_route", lambda *args, **kwargs: (False, folders))
    monkeypatch.setattr(flow, "report_run", report_run)
    return tmp_path / "full" / "summary.md"


def test_every_seed_reported_and_failure_returned(tmp_path, monkeypatch):
    summary = fake_runs(tmp_path, monkeypatch, {1: (ROUTED_FAIL, 1), 2: (ROUTED_ALLOW_FAIL, 0), 3: (None, 1),
                                                4: (MET, 0)})
    assert flow.full("awash_top", [1, 2, 3, 4], 3, floorplan=True, committed=1) is False
    text = summary.read_text()
    assert "| 1 | routed | 1 | - | - | 123.52/120.25 (+0.220) | 68.34/120.25 (-6.317) fail | - | 0 | 32 | fail |" in text
    assert "| 3 | - | - |" in text and "no result: results" in text
    assert "| 4 | routed | 0 | 1154.73/40.08 (+24.084) | 126.00/125.00 (+0.063) | 123.52/120.25 (+0.220) " \
           "| 130.00/120.25 (+0.624) | 201.94/125.00 (+3.048) | 0 | 32 | pass |" in text
    assert "Committed seed 1: fail. Other seeds passing: 1 of 3." in text
    assert "| 4 | 44,751 / 83,640 | - | - | 120 / 208 |" in text
    assert "| 4 | `clk_proc` | 8.10 | 5.20 | `u_core.tm[57]` | 3.30 | timing broadcast |" in text
    assert "| 4 | 146 | 1190 | 60 | 0 | 0 |" in text


def test_committed_seed_and_one_other(tmp_path, monkeypatch):
    fake_runs(tmp_path, monkeypatch, {1: (MET, 0), 2: (ROUTED_FAIL, 1), 3: (ROUTED_FAIL, 1), 4: (MET, 0)})
    assert flow.full("awash_top", [1, 2, 3, 4], 2, floorplan=False, committed=1) is True
    text = (tmp_path / "full" / "summary.md").read_text()
    assert "Committed seed 1: pass. Other seeds passing: 1 of 3. Bitstream of the committed seed: " \
           f"`{tmp_path / 'fake_ecppack'} --input routed.config --bit awash_top.bit` in `pnr-awash_top-1` exited 0 " \
           "and wrote 4 bytes (SHA-256 e5e59d10f196504b), which stay in the build folder. Release condition " \
           "(committed seed and at least one other, every report made, bitstream packed): met." in text


def test_bitstream_failure_fails_the_release(tmp_path, monkeypatch):
    summary = fake_runs(tmp_path, monkeypatch, {1: (MET, 0), 2: (MET, 0)}, packer="exit 3")
    assert flow.full("awash_top", [1, 2], 2, floorplan=False, committed=1) is False
    assert "Other seeds passing: 1 of 1. Bitstream of the committed seed: " in summary.read_text()
    assert "` in `pnr-awash_top-1` failed: " in summary.read_text() and "exit code 3, see " in summary.read_text()
    assert "bitstream packed): not met." in summary.read_text()


def test_committed_seed_without_configuration_fails(tmp_path, monkeypatch):
    summary = fake_runs(tmp_path, monkeypatch, {1: (MET, 0), 2: (MET, 0)})
    (tmp_path / "pnr-awash_top-1" / "routed.config").unlink()
    assert flow.full("awash_top", [1, 2], 2, floorplan=False, committed=1) is False
    assert "failed: no routed configuration. Release condition" in summary.read_text()


def test_committed_seed_alone_is_not_enough(tmp_path, monkeypatch):
    fake_runs(tmp_path, monkeypatch, {1: (MET, 0), 2: (ROUTED_FAIL, 1)})
    assert flow.full("awash_top", [1, 2], 2, floorplan=False, committed=1) is False


def test_unparsed_log_fails_the_run(tmp_path, monkeypatch):
    summary = fake_runs(tmp_path, monkeypatch, {1: (MET, 0), 2: (MET, 0), 3: (GARBLED, 0)})
    assert flow.full("awash_top", [1, 2, 3], 2, floorplan=False, committed=1) is False
    assert "| 3 | - | - |" in summary.read_text() and "unparsed line" in summary.read_text()


def test_failing_crossing_fails_the_seed(tmp_path, monkeypatch):
    summary = fake_runs(tmp_path, monkeypatch, {1: (MET, 0), 2: (MET, 0)}, crossing_failures=1)
    assert flow.full("awash_top", [1, 2], 2, floorplan=False, committed=1) is False
    assert "| 1 | 146 | 1190 | 60 | 1 | 0 |" in summary.read_text()


def test_reset_through_logic_fails_the_seed(tmp_path, monkeypatch):
    summary = fake_runs(tmp_path, monkeypatch, {1: (MET, 0), 2: (MET, 0)}, resets=7)
    assert flow.full("awash_top", [1, 2], 2, floorplan=False, committed=1) is False
    assert "| 1 | 146 | 1190 | 60 | 0 | 7 |" in summary.read_text()
    assert "Committed seed 1: fail. Other seeds passing: 0 of 1." in summary.read_text()


def test_missing_report_fails_the_run(tmp_path, monkeypatch):
    summary = fake_runs(tmp_path, monkeypatch, {1: (MET, 0), 2: (MET, 0)})
    report_run = flow.report_run

    def without_causes(out):
        made = report_run(out)
        if out.name.endswith("-2"):
            made["causes"] = None
            made["missing"].append("cause report")
        return made

    monkeypatch.setattr(flow, "report_run", without_causes)
    assert flow.full("awash_top", [1, 2], 2, floorplan=False, committed=1) is False
    assert "| 2 | routed | 0 |" in summary.read_text() and "fail, not made: cause report |" in summary.read_text()
