import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import flow  # noqa: E402

DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8"]


def routed_config(folder):
    """The hold design of tests/flow/hold, routed with its configuration written as flow.py names it."""
    netlist = folder / "hold_skew.json"
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {ROOT / 'tests/flow/hold/hold_skew.v'}; "
                    f"synth_ecp5 -top hold_skew -json {netlist}"], check=True)
    # the run fails on its hold violation, and nextpnr still writes the configuration
    with open(folder / "nextpnr.log", "w") as log:
        subprocess.run(["nextpnr-ecp5", *DEVICE, "--json", str(netlist), "--freq", "100", "--seed", "1",
                        "--textcfg", str(folder / "routed.config")], stdout=log, stderr=subprocess.STDOUT)
    config = folder / "routed.config"
    assert config.exists() and config.stat().st_size > 0
    return config


def fake_packer(folder, body):
    script = folder / "fake_ecppack"
    script.write_text(f"#!/bin/sh\n{body}\n")
    os.chmod(script, 0o755)
    return str(script)


def test_routed_design_packs(tmp_path):
    routed_config(tmp_path)
    made = flow.bitstream(tmp_path, "hold_skew")
    assert made["error"] is None
    assert made["size"] == (tmp_path / "hold_skew.bit").stat().st_size > 0
    assert made["command"] == "ecppack --input routed.config --bit hold_skew.bit"


def test_truncated_configuration_fails(tmp_path):
    config = routed_config(tmp_path)
    text = config.read_text()
    # cut inside an arc line, because a cut at a line end leaves a configuration that ecppack accepts
    cut = text.index("arc: ", len(text) // 2) + len("arc: E")
    config.write_text(text[:cut])
    made = flow.bitstream(tmp_path, "hold_skew")
    assert made["size"] is None and made["error"].startswith("ecppack exit code ")
    assert not (tmp_path / "hold_skew.bit").exists()


def test_missing_or_empty_configuration_fails(tmp_path):
    assert flow.bitstream(tmp_path)["error"] == "no routed configuration"
    (tmp_path / "routed.config").write_text("")
    assert flow.bitstream(tmp_path)["error"] == "empty routed configuration"


def test_missing_or_empty_bitstream_fails(tmp_path, monkeypatch):
    (tmp_path / "routed.config").write_text(".device LFE5U-85F\n")
    monkeypatch.setattr(flow, "ECPPACK", fake_packer(tmp_path, "exit 0"))
    assert flow.bitstream(tmp_path)["error"].endswith("wrote no bitstream")
    monkeypatch.setattr(flow, "ECPPACK", fake_packer(tmp_path, ": > awash_top.bit"))
    assert flow.bitstream(tmp_path)["error"].endswith("wrote an empty bitstream")
    monkeypatch.setattr(flow, "ECPPACK", str(tmp_path / "no_such_packer"))
    assert flow.bitstream(tmp_path)["error"].startswith("cannot run ")


def test_stale_bitstream_is_removed(tmp_path, monkeypatch):
    (tmp_path / "routed.config").write_text(".device LFE5U-85F\n")
    (tmp_path / "awash_top.bit").write_bytes(b"\xff" * 64)
    monkeypatch.setattr(flow, "ECPPACK", fake_packer(tmp_path, "exit 1"))
    made = flow.bitstream(tmp_path)
    assert made["error"].endswith("exit code 1, see " + str(tmp_path / "ecppack.log"))
    assert not (tmp_path / "awash_top.bit").exists()
