import csv
import os
import pathlib
import re
import subprocess
import sys
import threading
import time

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))

import mutants  # noqa: E402

# a testbench that reads dut.txt: pass, fail, fail and then hang, hang, or hang in a child of its own group
TESTBENCH = """import os, subprocess, sys, time
mode = open("dut.txt").read().split()[0]
open("build/started", "a").write(mode + "\\n")
if mode in ("pass", "inner_timeout", "inner_timeout_and_fail") and sys.argv[1:] == ["halo"]:
    print("ok   cable 0 ps       expected PASS got PASS")
    if mode != "pass":
        print("MISS cable 5000 ps    expected PASS got TIMEOUT")
    if mode == "inner_timeout_and_fail":
        print("MISS cable 100 ps     expected PASS got FAIL")
    failed = {"pass": 0, "inner_timeout": 1, "inner_timeout_and_fail": 2}[mode]
    print("LIST steady edge pattern    expected PASS got FAIL      listed miss: known gap")
    print(f"halo tb: {3 - failed} of 3 as expected, 1 listed misses")
    sys.exit(1 if failed else 0)
if mode == "pass":
    print("PASS")
    sys.exit(0)
if mode == "fail":
    print("FAIL: 3 mismatches")
    sys.exit(1)
if mode == "fail_then_hang":
    print("FAIL: 1 mismatches", flush=True)
    time.sleep(60)
    sys.exit(1)
if mode == "crash":
    raise RuntimeError("testbench cannot run")
if mode == "orphan":
    child = subprocess.Popen(["timeout", "60", "sleep", "60"])
    open("build/child", "w").write(str(child.pid))
    print("FAIL: 1 mismatches", flush=True)
    time.sleep(60)
time.sleep(60)
"""


def table_row(ident, mutated, check="fake"):
    return {"id": ident, "seed": "1", "file": "dut.txt", "line": "1", "original": "pass", "operator": "constant",
            "mutated": mutated, "check": check, "status": "open", "reason": ""}


@pytest.fixture
def repo(tmp_path, monkeypatch):
    root = tmp_path / "repo"
    root.mkdir()
    (root / "dut.txt").write_text("pass\n")
    (root / "tb.py").write_text(TESTBENCH)
    (root / "README.md").write_text("notes\n")
    subprocess.run(["git", "init", "-q"], cwd=root, check=True)
    subprocess.run(["git", "add", "dut.txt", "tb.py", "README.md"], cwd=root, check=True)
    work = tmp_path / "work"
    monkeypatch.setattr(mutants, "ROOT", root)
    monkeypatch.setattr(mutants, "WORK", work)
    checks = dict(mutants.CHECKS)
    checks["fake"] = {"steps": [{"cmd": [sys.executable, "tb.py"], "kind": "trigger"}], "timeout": 20}
    checks["fake2"] = {"steps": [{"cmd": [sys.executable, "tb.py"], "kind": "trigger"}], "timeout": 20, "cores": 2}
    checks["fakehalo"] = {"steps": [{"cmd": [sys.executable, "tb.py", "halo"], "kind": "halo"}], "timeout": 20}
    checks["absent"] = {"steps": [{"cmd": ["no-such-simulator-here"], "kind": "trigger"}], "timeout": 20}
    monkeypatch.setattr(mutants, "CHECKS", checks)
    return root


def run_table(root, rows, *extra):
    table = root.parent / "table.csv"
    mutants.write_table(table, rows)
    code = mutants.main(["--table", str(table), "run", "--per-file", "--only"] + [r["id"] for r in rows] + list(extra))
    results = list(csv.DictReader(open(mutants.WORK / "table-results.csv")))
    return code, {r["id"]: r for r in results}


def test_verdicts(repo, capsys):
    rows = [table_row("M001", "fail"), table_row("M002", "pass"), table_row("M003", "fail"),
            table_row("M004", "fail_then_hang"), table_row("M005", "crash")]
    rows[2]["original"] = "a line that is not there"
    code, results = run_table(repo, rows, "--timeout", "4", "--jobs", "4")
    out = capsys.readouterr().out
    assert code == 1
    assert results["M001"]["result"] == "caught"
    assert results["M002"]["result"] == "missed"
    assert results["M003"]["result"] == "gone"
    # a check that has printed its failure is stopped there, long before its time-out
    assert results["M004"]["result"] == "caught"
    assert "stopped at the first failure" in results["M004"]["detail"]
    assert int(results["M004"]["seconds"]) < 3
    # a testbench that crashes has caught nothing
    assert results["M005"]["result"] == "error"
    assert results["baseline fake"]["result"] == "passed"
    assert out.strip().endswith("2 passed, 2 failed")


# closing lines of tests/unit/eth/run_tb.sh and tests/unit/core/run.sh
ETH_PASS = """PASS
info: 1 clk_proc requests while rst_proc was high, 1 of them at the first edge after the rise
tb_eth_reg_bridge: 2227 checks, 1 cases failed
KNOWN MISS tb_eth_reg_bridge request_in_reset: no clk_proc request while in reset
PASS tb_eth_reg_bridge
build/eth/sim/tb_eth_port.log:PASS
"""
CORE_PASS = """PASS tb_timing_copy
KNOWN MISS tb_reg_decode reset_mid_request: block 8: request of cycle 11894 passed 0 times
PASS tb_reg_decode
PASS tb_param_commit
"""


@pytest.mark.parametrize("kind, code, out, verdict", [
    ("eth", 0, ETH_PASS, "passed"),
    ("eth", 1, "PASS\nfailed, not listed: request_mask: 1 clk_proc requests\nFAIL tb_eth_reg_bridge, see x.log\n",
     "failed"),
    ("eth", 1, "PASS\nlisted, not seen: request_in_reset: no clk_proc request while in reset\n"
     "FAIL tb_eth_reg_bridge, see x.log\n", "failed"),
    ("eth", 1, "PASS\nFAIL tb_eth_reg_bridge: no end of run in x.log\n", "failed"),
    ("eth", 1, "FAIL tb_eth_reg_bridge: build failed, see x.log\n", "error"),
    ("core", 0, CORE_PASS, "passed"),
    ("core", 1, "PASS tb_timing_copy\nfailed, not listed: unit_reset_mid_request: block 7\nFAIL tb_reg_decode\n",
     "failed"),
    ("core", 1, "FAIL tb_reg_decode: build failed, see x.log\n", "error"),
])
def test_unit_runner_lines(kind, code, out, verdict):
    assert mutants.judge_step({"kind": kind}, code, out) == verdict
    # a build failure is never the line that stops a row as caught
    stops = [line for line in out.splitlines() if re.match(mutants.STOP_AT[kind], line)]
    assert bool(stops) == (verdict == "failed")


def test_time_out_is_not_judged(repo, capsys):
    (repo / "dut.txt").write_text("pass\n")
    code, results = run_table(repo, [table_row("M001", "hang")], "--timeout", "2")
    out = capsys.readouterr().out
    assert results["M001"]["result"] == "timeout"
    assert code == 1
    assert out.strip().endswith("0 passed, 1 failed")


def test_inner_time_out_is_not_judged(repo, capsys):
    rows = [table_row("M001", "inner_timeout", check="fakehalo"),
            table_row("M002", "inner_timeout_and_fail", check="fakehalo")]
    code, results = run_table(repo, rows, "--jobs", "2")
    assert results["baseline fakehalo"]["result"] == "passed"
    assert results["M001"]["result"] == "timeout"
    assert results["M002"]["result"] == "caught"
    assert "got FAIL" in results["M002"]["detail"]


def test_check_that_cannot_run(repo, capsys):
    code, results = run_table(repo, [table_row("M001", "fail", check="absent")])
    out = capsys.readouterr().out
    assert results["baseline absent"]["result"] == "error"
    assert results["M001"]["result"] == "error"
    assert "caught" not in {r["result"] for r in results.values()}
    assert code == 1 and out.strip().endswith("0 passed, 2 failed")


def test_baseline_that_fails(repo, capsys):
    (repo / "dut.txt").write_text("fail\n")
    row = table_row("M001", "pass")
    row["original"] = "fail"
    code, results = run_table(repo, [row])
    assert results["baseline fake"]["result"] == "failed"
    assert results["M001"]["result"] == "error"
    assert not (mutants.WORK / "M001").exists()
    assert code == 1


def test_stopped_check_leaves_no_process(repo):
    code, results = run_table(repo, [table_row("M001", "orphan")], "--timeout", "10")
    assert results["M001"]["result"] == "caught"
    child = int((mutants.WORK / "M001" / "build" / "child").read_text())
    time.sleep(0.5)
    assert not os.path.exists(f"/proc/{child}") or "Z" in open(f"/proc/{child}/stat").read().split(")")[1][:3]


def test_cache(repo, capsys):
    rows = [table_row("M001", "fail"), table_row("M002", "pass")]
    run_table(repo, rows)
    started = (mutants.WORK / "baseline-fake" / "build" / "started").read_text()
    assert started == "pass\n"

    # same inputs: nothing runs again
    code, results = run_table(repo, rows)
    assert {r["cached"] for r in results.values()} == {"yes"}
    assert results["M001"]["result"] == "caught" and results["M002"]["result"] == "missed"

    # a file that no check reads keeps the cache
    (repo / "README.md").write_text("other notes\n")
    code, results = run_table(repo, rows)
    assert {r["cached"] for r in results.values()} == {"yes"}

    # an input changes: baseline and rows run again
    (repo / "tb.py").write_text(TESTBENCH + "\n")
    code, results = run_table(repo, rows)
    assert {r["cached"] for r in results.values()} == {""}

    # a different time-out is a different check
    code, results = run_table(repo, rows, "--timeout", "15")
    assert {r["cached"] for r in results.values()} == {""}

    # a time-out is never cached
    rows = [table_row("M003", "hang")]
    run_table(repo, rows, "--timeout", "2")
    code, results = run_table(repo, rows, "--timeout", "2")
    assert results["M003"]["result"] == "timeout" and results["M003"]["cached"] == ""


def test_core_budget():
    lock = threading.Lock()
    busy = [0]
    peak = [0]
    order = []

    def work(name, cores, result=("passed",)):
        def body():
            with lock:
                busy[0] += cores
                peak[0] = max(peak[0], busy[0])
                order.append(name)
            time.sleep(0.2)
            with lock:
                busy[0] -= cores
            return result
        return body

    tasks = [("baseline a", 2, (0, 0), work("baseline a", 2), None),
             ("baseline b", 1, (0, 1), work("baseline b", 1, ("failed",)), None)]
    tasks += [(f"a{k}", 2, (1, 0, k), work(f"a{k}", 2), ("baseline a",)) for k in range(4)]
    tasks += [(f"b{k}", 1, (1, 1, k), work(f"b{k}", 1), ("baseline b",)) for k in range(3)]
    tasks += [(f"c{k}", 1, (1, 2, k), work(f"c{k}", 1), None) for k in range(5)]
    ended = dict(mutants.schedule(tasks, 3))
    assert peak[0] <= 3
    assert order.index("baseline a") < min(order.index(f"a{k}") for k in range(4))
    assert all(ended[f"b{k}"] is None for k in range(3))
    assert not any(name in order for name in ("b0", "b1", "b2"))
    assert len(ended) == len(tasks)
    # a task of two cores is not overtaken by the tasks of one core after it
    assert max(order.index(f"a{k}") for k in range(4)) < min(order.index(f"c{k}") for k in range(5))


def test_results_written_as_rows_end(repo):
    table = repo.parent / "table.csv"
    rows = [table_row("M001", "fail"), table_row("M002", "hang")]
    mutants.write_table(table, rows)
    # the run is stopped while M002 still runs; M001 and the baseline are already on file
    proc = subprocess.Popen([sys.executable, "-c", (
        "import sys; sys.path.insert(0, %r); import mutants, pathlib; "
        "mutants.ROOT = pathlib.Path(%r); mutants.WORK = pathlib.Path(%r); "
        "mutants.CHECKS['fake'] = {'steps': [{'cmd': [sys.executable, 'tb.py'], 'kind': 'trigger'}], 'timeout': 60}; "
        "mutants.main(['--table', %r, 'run', '--per-file', '--only', 'M001', 'M002'])")
        % (str(pathlib.Path(mutants.__file__).parent), str(repo), str(mutants.WORK), str(table))],
        start_new_session=True)
    results = mutants.WORK / "table-results.csv"
    deadline = time.monotonic() + 30
    while time.monotonic() < deadline:
        if results.exists() and "M001" in results.read_text():
            break
        time.sleep(0.2)
    proc.terminate()
    proc.wait(timeout=20)
    found = {r["id"]: r["result"] for r in csv.DictReader(open(results))}
    assert found == {"baseline fake": "passed", "M001": "caught"}
    # the stop ends the steps that still run, which sit in sessions of their own
    time.sleep(0.5)
    left = [pid for pid in os.listdir("/proc") if pid.isdigit() and os.path.exists(f"/proc/{pid}/cwd")
            and str(mutants.WORK / "M002") in os.path.realpath(f"/proc/{pid}/cwd")]
    mutants.end_session(proc.pid)
    assert left == []
    assert "| M001 |" in (mutants.WORK / "table-results.md").read_text()


def test_history_rule(repo):
    table = repo / "table.csv"
    rows = [table_row("M001", "fail"), table_row("M002", "fail")]
    rows[1]["status"], rows[1]["reason"] = "equivalent", "same output"
    mutants.write_table(table, rows)
    subprocess.run(["git", "add", "table.csv"], cwd=repo, check=True)
    subprocess.run(["git", "-c", "user.name=ci", "-c", "user.email=ci@localhost", "commit", "-q", "-m", "table"],
                   cwd=repo, check=True)
    assert mutants.history_problems(table)[0] == []

    # a moved check needs the move in its reason; an equivalent row may only go to removed
    rows[0]["check"] = "fake2"
    mutants.write_table(table, rows)
    assert any("changed its check" in p for p in mutants.history_problems(table)[0])
    rows[0]["reason"] = "moved from the fake check to the testbench that sees the fault"
    rows[1]["status"] = "removed"
    mutants.write_table(table, rows)
    assert mutants.history_problems(table)[0] == []
    rows[1]["status"] = "open"
    rows[0]["mutated"] = "pass"
    mutants.write_table(table, rows)
    problems = mutants.history_problems(table)[0]
    assert any("left status equivalent" in p for p in problems)
    assert any("M001 changed between" in p for p in problems)
