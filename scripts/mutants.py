#!/usr/bin/env python3
"""Planted faults in copies of the repository, drawn into tests/mutants/table.csv and run from it."""

import argparse
import concurrent.futures
import csv
import hashlib
import io
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
import threading
import tokenize
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants" / "table.csv"
WORK = ROOT / "build" / "mutants"
COLUMNS = ["id", "seed", "file", "line", "original", "operator", "mutated", "check", "status", "reason"]
STATUSES = {"open", "caught", "missed", "equivalent", "removed"}
RUNNABLE = {"open", "caught", "missed"}

# eligible files by area; the rtl area is every file of rtl/ outside the simulation models
# and the generated defaults, so a unit that is added or split is drawn from at once
CONSTRAINT_FILES = ["constraints/pinmap.csv", "constraints/awash_top.lpf", "scripts/flow.py"]
MODEL_FILES = ["model/awash_model/core.py"]
AREA_ORDER = ("constraints", "rtl", "model")
RTL_LEFT_OUT = ("rtl/sim/", "rtl/pkg/awash_defaults_pkg.sv")
CHECK_OF_FILE = {
    "constraints/pinmap.csv": "pinmap",
    "constraints/awash_top.lpf": "pinplan",
    "scripts/flow.py": "flow",
    "model/awash_model/core.py": "model",
}

# the testbench that judges each rtl file, first match wins
CHECK_OF_RTL = [
    ("rtl/clock/", "clock"),
    ("rtl/frontend/", "frontend"),
    ("rtl/trigger/halo_", "halo"),
    ("rtl/trigger/", "trigger"),
    ("rtl/readout/", "readout"),
    ("rtl/eth/", "eth"),
    ("rtl/core/param_commit", "core"),
    ("rtl/core/reg_decode", "core"),
    ("rtl/core/timing_copy", "core"),
    ("rtl/core/", "top"),
    ("rtl/top/", "top"),
    ("rtl/pkg/", "top"),
]
# checks that simulate the SYNTHESIS branch of a file, or the check that does it for them
SYNTHESIS_BRANCH = {"frontend": "frontend", "trigger": "trigger_cells"}
# a draw by count feeds the table that CI runs, so its rtl rows take only the short checks
SHORT_RTL_CHECKS = {"trigger", "trigger_cells"}


def rtl_files(root=None):
    root = root or ROOT
    names = sorted(p.relative_to(root).as_posix() for p in (root / "rtl").rglob("*.sv"))
    return [n for n in names if not n.startswith(RTL_LEFT_OUT)]


def area_files(area, root=None):
    return {"constraints": CONSTRAINT_FILES, "rtl": rtl_files(root), "model": MODEL_FILES}[area]


def rtl_check(name):
    return next((check for prefix, check in CHECK_OF_RTL if name.startswith(prefix)), None)


OPERATORS = [
    "relational", "equality", "arithmetic", "logic", "constant", "bit_index", "invert_condition",
    "pin_swap", "io_type", "frequency", "remove_locate", "termination", "flow_setting",
]

TRIGGER_SOURCES = ["rtl/pkg/awash_pkg.sv", "rtl/pkg/awash_defaults_pkg.sv", "rtl/trigger/trig_param_bank.sv",
                   "rtl/trigger/tc_group.sv", "rtl/trigger/timing_calib.sv", "rtl/trigger/gv_unit.sv",
                   "rtl/trigger/gather_veto.sv", "rtl/trigger/trigger_out.sv", "tests/unit/trigger/tb_trigger.sv"]
PYTEST = ["python3", "-m", "pytest", "-q", "-p", "no:cacheprovider"]


class TableError(Exception):
    pass


class CheckError(Exception):
    pass


# checks: steps run in the copy, and how their output is judged

def pytest_step(path):
    return {"cmd": PYTEST + ["-rfE", path], "kind": "pytest"}


TRIGGER_RUN = ["python3", "tests/unit/trigger/run.py", "--seed", "1", "--target", "5", "--link-phase", "3000"]
# the known misses of the top-level testbench are left out, they cannot judge a fault
TOP_TESTS = ["basic", "halo_dropout", "clock_stop", "cable_sweep_a"]

CHECKS = {
    "model": {"steps": [pytest_step("tests/model")], "timeout": 900},
    "trigger": {"steps": [{"cmd": TRIGGER_RUN, "kind": "trigger"}], "timeout": 900},
    "trigger_cells": {"steps": [{"cmd": TRIGGER_RUN + ["--synthesis-branch"], "kind": "trigger"}], "timeout": 900},
    "clock": {"steps": [{"cmd": ["bash", "tests/clock/run.sh"], "kind": "clock"}], "timeout": 1800},
    "frontend": {"steps": [{"cmd": ["sh", "tests/unit/frontend/run.sh"], "kind": "frontend"}], "timeout": 1800},
    "halo": {"steps": [{"cmd": ["python3", "tests/unit/halo/run.py", "--jobs", "2"], "kind": "halo"}], "timeout": 3600,
             "cores": 2},
    "readout": {"steps": [{"cmd": ["sh", "tests/unit/readout/run.sh", "5"], "kind": "readout"}], "timeout": 1800},
    "core": {"steps": [{"cmd": ["sh", "tests/unit/core/run.sh"], "kind": "core"}], "timeout": 900},
    # run_tb.sh shows only the last lines of each testbench log, so the verdict lines are shown after it
    "eth": {"steps": [{"cmd": ["sh", "-c", "sh tests/unit/eth/run_tb.sh; status=$?; "
                               "grep -H -E '\\bFAIL\\b|^PASS' build/eth/sim/tb_*.log; exit $status"],
                       "kind": "eth"}], "timeout": 1800},
    "top": {"steps": [{"cmd": ["python3", "tests/tb/run.py", "--short", "--with-moved", "--jobs", "2", "--only"]
                       + TOP_TESTS, "kind": "top"}], "timeout": 3600, "cores": 2},
    "pinplan": {"steps": [pytest_step("tests/pinplan")], "timeout": 300},
    # a pin-map edit lands together with its regenerated LPF and pin table, as make lpf writes them
    "pinmap": {"steps": [{"cmd": ["python3", "scripts/pinplan.py"], "kind": "pinplan"},
                         pytest_step("tests/pinplan")], "timeout": 300},
    "flow": {"steps": [{"cmd": ["python3", "scripts/flow.py", "pack-cells"], "kind": "flow"}], "timeout": 5400},
}


# baselines start longest first; rows of the short checks go first, so that their misses are known
# within minutes, then the long checks, longest first
CHECK_ORDER = ["halo", "top", "clock", "frontend", "flow", "readout", "model", "eth", "core", "trigger_cells",
               "trigger", "pinmap", "pinplan"]
ROW_ORDER = ["trigger", "trigger_cells", "core", "eth", "readout", "model", "pinplan", "pinmap", "frontend", "halo",
             "top", "clock", "flow"]

# files that no check reads, so a change there keeps the cached baselines and rows; no check calls
# make, and of doc/ the checks read only the register chapters and the pin table
NOT_INPUTS = re.compile(r"(runs/|tests/mutants/|scripts/mutants\.py$|README\.md$|Makefile$|\.ci/"
                        r"|doc/(?!registers/|pins_table)[^/]+$)")
TOOLS = [["verilator", "--version"], ["iverilog", "-V"], ["yosys", "-V"], ["nextpnr-ecp5", "--version"]]


# source tokens

SV_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<number>\d[\d_]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+ | '[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+
               | \d[\d_]*(?:\.\d+)?)
  | (?P<name>[A-Za-z_$][\w$]*|`\w+)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<op><<<=|>>>=|===|!==|<<<|>>>|<<=|>>=|<->|->|::|\+:|-:|==|!=|<=|>=|&&|\|\||<<|>>|\*\*|\+\+|--
          |\+=|-=|\*=|/=|\|=|&=|\^=|~&|~\||~\^|\^~|\#\#|'\{|.)
""", re.X)

SV_KEYWORDS = {
    "if", "else", "begin", "end", "case", "casez", "unique", "priority", "default", "endcase", "for", "always_ff",
    "always_comb", "always_latch", "assign", "return", "posedge", "negedge", "or", "and", "not", "localparam",
    "parameter", "logic", "wire", "reg", "bit", "int", "integer", "input", "output", "inout", "typedef",
    "genvar", "generate", "endgenerate", "module", "endmodule", "import", "function", "endfunction", "automatic",
    "signed", "unsigned", "struct", "packed", "enum", "while", "do", "initial", "foreach", "inside",
}
SV_DECLARATION = {"logic", "wire", "reg", "bit", "int", "integer", "input", "output", "inout", "localparam",
                  "parameter", "typedef", "genvar", "var", "signed", "unsigned"}


class Token:
    __slots__ = ("kind", "text", "start", "end", "depth", "bracket")

    def __init__(self, kind, text, start, end):
        self.kind, self.text, self.start, self.end = kind, text, start, end
        self.depth = 0
        self.bracket = 0


def sv_lines(text):
    """Per line, the tokens of code outside comments and strings."""
    result = []
    in_block = False
    for line in text.split("\n"):
        tokens = []
        pos = 0
        while pos < len(line):
            if in_block:
                close = line.find("*/", pos)
                if close < 0:
                    pos = len(line)
                    break
                in_block = False
                pos = close + 2
                continue
            if line.startswith("//", pos):
                break
            if line.startswith("/*", pos):
                in_block = True
                pos += 2
                continue
            match = SV_TOKEN.match(line, pos)
            kind = match.lastgroup
            if kind != "space":
                tokens.append(Token(kind, match.group(), match.start(), match.end()))
            pos = match.end()
        depth = bracket = 0
        for tok in tokens:
            if tok.text in (")",):
                depth -= 1
            if tok.text == "]":
                bracket -= 1
            tok.depth, tok.bracket = depth, bracket
            if tok.text == "(":
                depth += 1
            if tok.text == "[":
                bracket += 1
        result.append(tokens)
    return result


def py_lines(text):
    """Per line, the tokens of Python code; docstrings and comments give none."""
    lines = text.split("\n")
    result = [[] for _ in lines]
    depth = bracket = 0
    for tok in tokenize.generate_tokens(io.StringIO(text).readline):
        if tok.type in (tokenize.COMMENT, tokenize.NL, tokenize.NEWLINE, tokenize.INDENT, tokenize.DEDENT,
                        tokenize.ENDMARKER, tokenize.STRING):
            continue
        (row, col), (end_row, end_col) = tok.start, tok.end
        if row != end_row:
            continue
        kind = {tokenize.NUMBER: "number", tokenize.NAME: "name", tokenize.OP: "op"}.get(tok.type, "other")
        item = Token(kind, tok.string, col, end_col)
        if tok.string in (")", "}"):
            depth -= 1
        if tok.string == "]":
            bracket -= 1
        item.depth, item.bracket = depth, bracket
        if tok.string in ("(", "{"):
            depth += 1
        if tok.string == "[":
            bracket += 1
        result[row - 1].append(item)
    return result


def operand_end(tok, lang):
    """True when tok can end an operand, so a following + or & is binary."""
    if tok is None:
        return False
    if tok.kind == "number":
        return True
    if tok.kind == "name":
        keywords = SV_KEYWORDS if lang == "sv" else {"and", "or", "not", "if", "elif", "else", "return",
                                                     "in", "is", "lambda", "while", "for", "yield"}
        return tok.text not in keywords
    return tok.text in (")", "]", "}")


def sv_number_plus_one(text):
    sized = re.fullmatch(r"(\d[\d_]*)?(\s*'[sS]?)([bBoOdDhH])(\s*)([0-9a-fA-F_]+)", text)
    if sized:
        width, tick, base, gap, digits = sized.groups()
        radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
        value = int(digits.replace("_", ""), radix) + 1
        # a literal that would overflow its width steps down instead, so the copy still builds
        if width and value >= 1 << int(width.replace("_", "")):
            value -= 2
        body = {2: format(value, "b"), 8: format(value, "o"), 10: str(value), 16: format(value, "X")}[radix]
        if radix in (2, 16) and digits.islower():
            body = body.lower()
        return f"{width or ''}{tick}{base}{gap}{body}"
    if re.fullmatch(r"\d[\d_]*", text):
        return str(int(text.replace("_", "")) + 1)
    return None


def py_number_plus_one(text):
    try:
        value = int(text, 0)
    except ValueError:
        return None
    if text.lower().startswith("0x"):
        digits = format(value + 1, "x")
        return text[:2] + (digits.upper() if text[2:].isupper() else digits)
    return str(value + 1)


def matching(tokens, index, open_text, close_text):
    level = 0
    for k in range(index, len(tokens)):
        if tokens[k].text == open_text:
            level += 1
        elif tokens[k].text == close_text:
            level -= 1
            if level == 0:
                return k
    return None


def code_sites(line, tokens, lang):
    """Every (operator, start, end, replacement) that applies to one line of RTL or model code."""
    sites = []
    if not tokens:
        return sites
    first = tokens[0].text
    declaration = lang == "sv" and (first in SV_DECLARATION or first.endswith("_t"))
    if lang == "py" and first in ("import", "from", "def", "class", "@"):
        return sites
    if lang == "sv" and (first.startswith("`") or first in ("module", "import", "endmodule")):
        return sites
    # lint sinks carry no function, so every fault there would be equivalent
    if lang == "sv" and re.match(r"\s*assign\s+unused\w*\s*=", line):
        return sites
    # parameter defaults are set again by the instances
    if lang == "sv" and first == "parameter":
        return sites
    assigned_at = None
    indexed = set()
    # packed dimensions after a type word, also in port lists, function headers and casts
    typed = set()
    if lang == "sv":
        after_type = False
        for k, tok in enumerate(tokens):
            if tok.text == "[" and k and (tokens[k - 1].text in ("logic", "bit", "reg", "wire", "signed", "unsigned")
                                          or tokens[k - 1].text.endswith("_t") or after_type):
                close = matching(tokens, k, "[", "]")
                if close is not None:
                    typed.update(range(k, close + 1))
                    after_type = close + 1 < len(tokens) and tokens[close + 1].text == "["
                    continue
            after_type = after_type and tok.text == "["
    for k, tok in enumerate(tokens):
        prev = tokens[k - 1] if k else None
        nxt = tokens[k + 1] if k + 1 < len(tokens) else None
        in_dimension = (declaration and assigned_at is None and (tok.bracket > 0 or tok.text == "[")) or k in typed
        text = tok.text

        if lang == "sv" and tok.depth == 0 and text in ("=", "<=") and assigned_at is None:
            if text == "=" or tok.bracket == 0:
                assigned_at = k
                if text == "<=":
                    continue
        if lang == "py" and tok.depth == 0 and tok.bracket == 0 and text in ("=", "+=", "-=", "|=", "&="):
            assigned_at = k

        if tok.kind == "op":
            relational = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}
            if text in relational and not in_dimension:
                sites.append(("relational", tok.start, tok.end, relational[text]))
            if text in ("==", "!="):
                sites.append(("equality", tok.start, tok.end, "!=" if text == "==" else "=="))
            if text in ("+", "-") and operand_end(prev, lang) and not in_dimension:
                sites.append(("arithmetic", tok.start, tok.end, "-" if text == "+" else "+"))
            if text in ("&&", "||"):
                sites.append(("logic", tok.start, tok.end, "||" if text == "&&" else "&&"))
            if text in ("&", "|") and operand_end(prev, lang) and not in_dimension:
                sites.append(("logic", tok.start, tok.end, "|" if text == "&" else "&"))
            if text == "[" and not in_dimension and operand_end(prev, lang):
                close = matching(tokens, k, "[", "]")
                inner = tokens[k + 1:close] if close else []
                numbers = [t for t in inner if t.kind == "number"]
                single = len(inner) == 1 and inner[0].kind == "number"
                ranged = (lang == "sv" and len(inner) == 3 and inner[1].text == ":"
                          and inner[0].kind == "number" and inner[2].kind == "number")
                plain = all(re.fullmatch(r"\d+", t.text) for t in numbers)
                if (single or ranged) and plain:
                    values = [int(t.text) for t in numbers]
                    step = -1 if min(values) > 0 else 1
                    body = ":".join(str(v + step) for v in values)
                    sites.append(("bit_index", tok.start, tokens[close].end, f"[{body}]"))
                    indexed.update(range(k + 1, close))
        if lang == "py" and tok.kind == "name" and text in ("and", "or"):
            sites.append(("logic", tok.start, tok.end, "or" if text == "and" else "and"))
        if tok.kind == "number" and not in_dimension and k not in indexed:
            bumped = sv_number_plus_one(text) if lang == "sv" else py_number_plus_one(text)
            cast_or_fill = lang == "sv" and ((nxt is not None and nxt.text.startswith("'"))
                                             or (prev is not None and prev.text == "'"))
            if bumped is not None and not cast_or_fill:
                sites.append(("constant", tok.start, tok.end, bumped))
        if lang == "sv" and text == "if" and nxt is not None and nxt.text == "(":
            close = matching(tokens, k + 1, "(", ")")
            if close is not None:
                inner = line[tokens[k + 1].end:tokens[close].start]
                sites.append(("invert_condition", tokens[k + 1].start, tokens[close].end, f"(!({inner}))"))
        if lang == "py" and text in ("if", "elif", "while") and k == 0:
            colon = next((j for j in range(len(tokens) - 1, k, -1)
                          if tokens[j].text == ":" and tokens[j].depth == 0 and tokens[j].bracket == 0), None)
            if colon is not None and colon == len(tokens) - 1:
                inner = line[nxt.start:tokens[colon].start].rstrip()
                sites.append(("invert_condition", nxt.start, tokens[colon].start, f"not ({inner})"))
    return sites


# constraint lines

IO_TYPE_CHANGE = {"LVDS": "LVDS25E", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25", "LVCMOS18": "LVCMOS25"}
FLOW_SETTINGS = [
    (r'"--85k"', '"--45k"'),
    (r'"CABGA756"', '"CABGA381"'),
    (r'("--speed", )"8"', r'\1"6"'),
    (r'("--placer", )"static"', r'\1"heap"'),
    (r'("--router", )"router2"', r'\1"router1"'),
    (r'\["-nowidelut"\]', "[]"),
    (r'"--detailed-timing-report", ', ""),
    (r'\["--lpf", str\(LPF\)\]', "[]"),
    (r'\["--timing-allow-fail"\]', "[]"),
    (r'("--threads", )"1"', r'\1"4"'),
    (r"or 160\.0", "or 120.24"),
]


def halve(value):
    return f"{float(value) / 2:g}"


def pinmap_sites(line, header):
    if not line.strip() or line == header:
        return []
    row = next(csv.reader([line]))
    if len(row) != len(header.split(",")):
        return []
    fields = dict(zip(header.split(","), row))

    def rewrite(**changes):
        values = [changes.get(name, fields[name]) for name in header.split(",")]
        out = io.StringIO()
        csv.writer(out, lineterminator="").writerow(values)
        return out.getvalue()

    sites = [("remove_locate", 0, len(line), None)]
    if fields["pin_n"]:
        sites.append(("pin_swap", 0, len(line), rewrite(pin=fields["pin_n"], pin_n=fields["pin"])))
    if fields["io_type"] in IO_TYPE_CHANGE:
        sites.append(("io_type", 0, len(line), rewrite(io_type=IO_TYPE_CHANGE[fields["io_type"]])))
    if fields["frequency_mhz"]:
        sites.append(("frequency", 0, len(line), rewrite(frequency_mhz=halve(fields["frequency_mhz"]))))
    if fields["termination"]:
        sites.append(("termination", 0, len(line), rewrite(termination="")))
    return sites


def lpf_sites(line, complements):
    sites = []
    text = line.strip()
    if not text or text.startswith("#"):
        return sites
    locate = re.match(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', text)
    if locate:
        sites.append(("remove_locate", 0, len(line), None))
        other = complements.get(locate.group(1))
        if other:
            span = re.search(r'SITE "([^"]+)"', line).span(1)
            sites.append(("pin_swap", span[0], span[1], other))
    io_type = re.search(r"IO_TYPE=(\w+)", line)
    if io_type and io_type.group(1) in IO_TYPE_CHANGE:
        sites.append(("io_type", io_type.start(1), io_type.end(1), IO_TYPE_CHANGE[io_type.group(1)]))
    resistor = re.search(r" DIFFRESISTOR=\d+", line)
    if resistor:
        sites.append(("termination", resistor.start(), resistor.end(), ""))
    frequency = re.match(r'\s*FREQUENCY (?:PORT|NET) "[^"]+" ([\d.]+) MHz;', line)
    if frequency:
        sites.append(("frequency", frequency.start(1), frequency.end(1), halve(frequency.group(1))))
    return sites


def flow_sites(line):
    sites = []
    stripped = line.lstrip()
    if stripped.startswith("#") or stripped.startswith('"""'):
        return sites
    for pattern, replacement in FLOW_SETTINGS:
        for match in re.finditer(pattern, line):
            sites.append(("flow_setting", match.start(), match.end(), match.expand(replacement)))
    return sites


def pin_complements(root):
    path = root / "constraints" / "pinmap.csv"
    table = {}
    if path.exists():
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                if row.get("pin_n"):
                    table[row["port"]] = row["pin_n"]
    return table


def line_sites(root, name):
    """Per line of one eligible file, every site where an operator applies."""
    path = root / name
    text = path.read_text()
    lines = text.split("\n")
    if name.endswith(".sv"):
        tokens = sv_lines(text)
        return [code_sites(line, tokens[i], "sv") for i, line in enumerate(lines)]
    if name == "scripts/flow.py":
        return [flow_sites(line) for line in lines]
    if name.endswith(".py"):
        tokens = py_lines(text)
        return [code_sites(line, tokens[i], "py") for i, line in enumerate(lines)]
    if name.endswith(".csv"):
        return [pinmap_sites(line, lines[0]) for line in lines]
    if name.endswith(".lpf"):
        complements = pin_complements(root)
        return [lpf_sites(line, complements) for line in lines]
    raise TableError(f"no operators for {name}")


def sv_branches(text):
    """Per line, whether it is compiled with SYNTHESIS defined, without it, with both or never.

    No testbench defines any other macro, so code under another one counts as never compiled.
    """
    result = []
    stack = []
    for line in text.split("\n"):
        directive = re.match(r"\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)", line)
        if directive:
            word, macro = directive.groups()
            if word in ("ifdef", "ifndef"):
                stack.append([macro, word == "ifdef"])
            elif word == "else" and stack:
                stack[-1][1] = not stack[-1][1]
            elif word == "elsif" and stack:
                stack[-1] = [macro, True]
            elif word == "endif" and stack:
                stack.pop()
            result.append("never")
            continue
        states = {"synthesis", "plain"}
        for macro, defined in stack:
            if macro == "SYNTHESIS":
                states &= {"synthesis"} if defined else {"plain"}
            elif defined:
                states = set()
        result.append("both" if len(states) == 2 else states.pop() if states else "never")
    return result


def line_checks(root, name):
    """Per line of one eligible file, the check that judges a fault there, or None."""
    text = (root / name).read_text()
    if name in CHECK_OF_FILE:
        return [CHECK_OF_FILE[name]] * len(text.split("\n"))
    check = rtl_check(name)
    if check is None:
        raise TableError(f"no check judges {name}, add it to CHECK_OF_RTL")
    out = []
    for branch in sv_branches(text):
        if branch == "synthesis":
            out.append(SYNTHESIS_BRANCH.get(check))
        elif branch == "never":
            out.append(None)
        else:
            out.append(check)
    return out


def apply_site(line, site):
    """The mutated text of a line; None removes the line."""
    _, start, end, replacement = site
    if replacement is None:
        return None
    return line[:start] + replacement + line[end:]


# table

def read_table(path):
    if not path.exists():
        raise TableError(f"{path} not found")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise TableError(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
        rows = list(reader)
    seen = set()
    for number, row in enumerate(rows, start=2):
        where = f"{path.name} line {number}"
        if None in row or any(row[c] is None for c in COLUMNS):
            raise TableError(f"{where}: wrong number of fields")
        if row["id"] in seen or not re.fullmatch(r"[A-Z]\d{3}", row["id"]):
            raise TableError(f"{where}: bad or repeated id {row['id']!r}")
        seen.add(row["id"])
        if row["status"] not in STATUSES:
            raise TableError(f"{where}: unknown status {row['status']!r}")
        if row["status"] in ("equivalent", "removed") and not row["reason"].strip():
            raise TableError(f"{where}: status {row['status']} needs a reason")
        if row["operator"] not in OPERATORS:
            raise TableError(f"{where}: unknown operator {row['operator']!r}")
        if row["check"] not in CHECKS:
            raise TableError(f"{where}: unknown check {row['check']!r}")
        if not row["line"].isdigit() or int(row["line"]) < 1:
            raise TableError(f"{where}: bad line number {row['line']!r}")
    return rows


def write_table(path, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    tmp = path.with_suffix(".tmp")
    with open(tmp, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    os.replace(tmp, path)


def next_id(rows, prefix):
    used = [int(r["id"][1:]) for r in rows if r["id"][0] == prefix]
    return f"{prefix}{max(used, default=0) + 1:03d}"


def eligible_lines(area, root=None):
    """Every (file, line, sites, check) of one area where an operator applies and a check judges it."""
    root = root or ROOT
    pool = []
    for name in area_files(area, root):
        if not (root / name).exists():
            raise TableError(f"eligible file {name} not found")
        checks = line_checks(root, name)
        for number, sites in enumerate(line_sites(root, name), start=1):
            if sites and checks[number - 1]:
                pool.append((name, number, sites, checks[number - 1]))
    return pool


def eligible(args):
    """Per rtl file, the checks that judge it and the number of eligible lines."""
    pool = eligible_lines("rtl")
    print("file,check,eligible_lines")
    for name in rtl_files():
        lines = [entry for entry in pool if entry[0] == name]
        checks = " ".join(sorted({entry[3] for entry in lines})) or "-"
        print(f"{name},{checks},{len(lines)}")
    return 0


def draw(args):
    path = Path(args.table)
    rows = read_table(path) if path.exists() else []
    if args.per_file == (args.count is not None):
        raise TableError("give either --count or --per-file")
    rng = random.Random(args.seed)
    taken = {(r["file"], r["line"], r["operator"], r["mutated"]) for r in rows}
    candidates = {area: eligible_lines(area) for area in AREA_ORDER}

    # one row for every rtl file that holds no row still to be run
    if args.per_file:
        held = {r["file"] for r in rows if r["status"] in RUNNABLE}
        plan = [("rtl", name) for name in sorted({entry[0] for entry in candidates["rtl"]} - held)]
    else:
        candidates["rtl"] = [entry for entry in candidates["rtl"] if entry[3] in SHORT_RTL_CHECKS]
        plan = [(AREA_ORDER[(len(rows) + k) % len(AREA_ORDER)] if args.area == "any" else args.area, None)
                for k in range(args.count)]

    added = []
    for area, only in plan:
        pool = [entry for entry in candidates[area] if only is None or entry[0] == only]
        if not pool:
            raise TableError(f"no eligible line in area {area}")
        for _ in range(1000):
            name, number, sites, check = rng.choice(pool)
            operator = rng.choice(sorted({s[0] for s in sites}))
            site = rng.choice([s for s in sites if s[0] == operator])
            original = (ROOT / name).read_text().split("\n")[number - 1]
            mutated = apply_site(original, site)
            key = (name, str(number), operator, "" if mutated is None else mutated)
            if key not in taken:
                break
        else:
            raise TableError(f"no new fault found in area {area}")
        taken.add(key)
        row = {"id": next_id(rows + added, args.prefix), "seed": str(args.seed), "file": name,
               "line": str(number), "original": original, "operator": operator,
               "mutated": "" if mutated is None else mutated, "check": check,
               "status": "open", "reason": ""}
        added.append(row)
        print(f"{row['id']} {name}:{number} {operator} ({row['check']})")
    write_table(path, rows + added)
    print(f"{len(added)} rows added to {path}")
    return 0


def history_problems(path):
    """Earlier committed versions of the table must survive in every later one."""
    try:
        rel = path.resolve().relative_to(ROOT)
    except ValueError:
        return [], "scratch table, not under version control"
    try:
        res = subprocess.run(["git", "log", "--format=%H", "--", str(rel)], cwd=ROOT, capture_output=True, text=True)
    except OSError as error:
        return [f"cannot run git: {error}"], None
    if res.returncode != 0:
        return [f"git log of {rel} failed: {res.stderr.strip()}"], None
    commits = res.stdout.split()[::-1]
    if not commits:
        return [f"{rel} is not committed, commit the table before a run"], None
    versions = []
    for commit in commits:
        show = subprocess.run(["git", "show", f"{commit}:{rel}"], cwd=ROOT, capture_output=True, text=True)
        if show.returncode == 0:
            versions.append((commit[:10], list(csv.DictReader(io.StringIO(show.stdout)))))
    versions.append(("working tree", read_table(path)))
    # the check may move to the testbench that sees the fault, with the move in the reason
    fixed = ("id", "seed", "file", "line", "original", "operator", "mutated")
    problems = []
    # a row is run only after it is committed
    committed = {r["id"] for r in versions[-2][1]} if len(versions) > 1 else set()
    for row in versions[-1][1]:
        if row["id"] not in committed:
            problems.append(f"row {row['id']} is not committed, commit the table before a run")
    for (older_name, older), (newer_name, newer) in zip(versions, versions[1:]):
        later = {r["id"]: r for r in newer}
        for row in older:
            other = later.get(row["id"])
            if other is None:
                problems.append(f"row {row['id']} of {older_name} is missing in {newer_name}")
            elif any(row.get(c) != other.get(c) for c in fixed):
                problems.append(f"row {row['id']} changed between {older_name} and {newer_name}")
            elif row.get("check") != other.get("check") and \
                    f"moved from the {row.get('check')} check" not in other.get("reason", ""):
                problems.append(f"row {row['id']} changed its check between {older_name} and {newer_name} "
                                f"without 'moved from the {row.get('check')} check' in its reason")
            elif row.get("status") == "removed" and other["status"] != "removed":
                problems.append(f"row {row['id']} left status removed in {newer_name}")
            elif row.get("status") == "equivalent" and other["status"] not in ("equivalent", "removed"):
                problems.append(f"row {row['id']} left status equivalent in {newer_name}")
    return problems, f"append-only rule checked over {len(versions) - 1} committed versions"


# copies

def tracked_files(untracked):
    listing = ["git", "ls-files", "-z", "--cached"] + (["--others", "--exclude-standard"] if untracked else [])
    res = subprocess.run(listing, cwd=ROOT, capture_output=True)
    if res.returncode != 0:
        raise TableError(f"git ls-files failed: {res.stderr.decode(errors='replace').strip()}")
    return sorted({name for name in res.stdout.decode().split("\0") if name})


def make_copy(target, files, origin=None):
    origin = origin or ROOT
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for name in files:
        source = origin / name
        # build/ is a link into the shared cache, so each copy gets its own
        if name == "build" or name.startswith("build/") or not os.path.lexists(source):
            continue
        dest = target / name
        dest.parent.mkdir(parents=True, exist_ok=True)
        if source.is_symlink():
            os.symlink(os.readlink(source), dest)
        else:
            shutil.copy2(source, dest)
    (target / "build").mkdir(exist_ok=True)


def plant(copy, row):
    """Apply one row to its copy; returns None or the reason the line is gone."""
    path = copy / row["file"]
    if not path.exists():
        return f"{row['file']} no longer exists"
    text = path.read_text()
    lines = text.split("\n")
    number = int(row["line"])
    if number > len(lines) or lines[number - 1] != row["original"]:
        found = [i + 1 for i, line in enumerate(lines) if line == row["original"]]
        now = lines[number - 1] if number <= len(lines) else "(past the end of the file)"
        moved = f", original text now at line {', '.join(map(str, found))}" if found else ""
        return f"line {number} reads {now.strip()!r}{moved}"
    if row["operator"] == "remove_locate" and row["mutated"] == "":
        del lines[number - 1]
    else:
        lines[number - 1] = row["mutated"]
    path.write_text("\n".join(lines))
    return None


def builds(copy, row):
    """None when the mutated copy builds, else the error."""
    name = row["file"]
    lint = ["verilator", "--lint-only", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style"]
    if name.endswith(".sv") and row["check"] == "trigger":
        commands = [lint + ["--top-module", "tb_trigger"] + TRIGGER_SOURCES]
    elif name.endswith(".sv") and row["check"] == "trigger_cells":
        commands = [lint + ["+define+SYNTHESIS", "--top-module", "tb_trigger", "tests/unit/trigger/MULT18X18D.v"]
                    + TRIGGER_SOURCES]
    elif name.endswith(".sv"):
        # the whole image, on both branches of the cell instances
        sources = ["rtl/pkg/awash_pkg.sv", "rtl/pkg/awash_defaults_pkg.sv"]
        sources += [n for n in rtl_files(copy) if not n.startswith("rtl/pkg/")]
        sources += ["rtl/sim/bram_check.sv"]
        sources += sorted(p.relative_to(copy).as_posix() for p in (copy / "rtl" / "sim" / "ecp5").glob("*.v"))
        top = lint + ["--timescale", "1ns/1ps", "--top-module", "awash_top"]
        commands = [top + sources, top + ["+define+SYNTHESIS"] + sources]
    elif name.startswith("model/"):
        commands = [["python3", "-c", "import sys; sys.path.insert(0, 'model'); import awash_model"]]
    elif name.endswith(".py"):
        commands = [["python3", "-m", "py_compile", name]]
    else:
        return None
    log = []
    for cmd in commands:
        try:
            code, text, how = run_step(cmd, copy, 300)
        except OSError as error:
            raise CheckError(f"build step could not run: {error}") from error
        if how != "exit":
            raise CheckError(f"build step timed out: {' '.join(cmd[:3])}")
        log.append(f"$ {' '.join(cmd)}\n{text}\n[exit {code}]\n")
        (copy / "build.log").write_text("".join(log))
        if code != 0:
            out = text.strip().splitlines()
            first = next((l for l in out if l.startswith("%Error")), out[-1] if out else "failed")
            return first[:200]
    return None


def check_env(copy):
    env = dict(os.environ)
    env.update({"AWASH_MODEL_DIR": str(copy / "model"), "PYTHONDONTWRITEBYTECODE": "1",
                "OMP_NUM_THREADS": "1", "OPENBLAS_NUM_THREADS": "1"})
    return env


# passing line, failing line and build failure of each testbench
VERDICTS = {
    "clock": (r"^\d+ passed, 0 failed$", r"^FAIL tb_\w+ (verilator|icarus)", None),
    "frontend": (r"^\w+: PASS \(", r"^\w+: FAIL \(", r"^\w+: build failed"),
    "readout": (r"^PASS \S+: ", r"^FAIL (?!build )", r"^FAIL build "),
    "halo": (r"^halo tb: (\d+) of \1 as expected, \d+ listed misses$", r"^MISS ", r"^halo tb: build failed"),
    "eth": (r"^PASS$", r"\bFAIL\b(?! \S+: build failed)", r"^FAIL \S+: build failed"),
    "core": (r"^PASS tb_param_commit$", r"^FAIL (?!\S+: build failed)", r"^FAIL \S+: build failed"),
    "top": (r"^[1-9]\d* passed, 0 failed$", r"^FAIL (?!build:)", r"^FAIL build:"),
}
# a failure that is only a time-out of the testbench's own judges nothing, like a time-out of the row
INNER_TIMEOUT = {
    "halo": r"^MISS .* got TIMEOUT",
    "top": r"^FAIL .*: simulation timed out after",
}
# a row's check is stopped at the first of these lines, which already decides caught
STOP_AT = {kind: failing for kind, (_, failing, _) in VERDICTS.items()}
STOP_AT["trigger"] = r"^FAIL: "
STOP_AT["halo"] = r"^MISS (?!.* got TIMEOUT)"
STOP_AT["top"] = r"^FAIL (?!build:)(?!.*: simulation timed out after)"


def judge_step(step, code, out):
    """passed, failed, or error for one step of a check."""
    kind = step["kind"]
    if kind == "pytest":
        failed = re.search(r"\b\d+ failed\b", out)
        if code == 0 and re.search(r"\b\d+ passed\b", out) and not failed:
            return "passed"
        if code == 1 and failed:
            return "failed"
        return "error"
    if kind == "trigger":
        if code == 0 and re.search(r"^PASS$", out, re.M):
            return "passed"
        if code == 1 and re.search(r"^FAIL: ", out, re.M) and "Traceback" not in out:
            return "failed"
        return "error"
    if kind == "pinplan":
        if code == 0 and "pinplan:" in out:
            return "passed"
        if code == 1 and "pinplan: error:" in out:
            return "failed"
        return "error"
    if kind == "flow":
        if code == 0:
            return "passed"
        return "failed" if re.search(r"^(flow: .* failed|seed \d+: failed)", out, re.M) else "error"
    if "Traceback" in out:
        return "error"
    # unit and top-level testbenches: a testbench that does not build cannot judge a fault
    if kind not in VERDICTS:
        return "error"
    passing, failing, broken = VERDICTS[kind]
    if broken and re.search(broken, out, re.M):
        return "error"
    if code == 0 and re.search(passing, out, re.M) and not re.search(failing, out, re.M):
        return "passed"
    failures = re.findall(f"(?:{failing}).*$", out, re.M)
    inner = INNER_TIMEOUT.get(kind)
    if code != 0 and failures and inner and all(re.match(inner, line) for line in failures):
        return "timeout"
    if code != 0 and failures:
        return "failed"
    return "error"


def end_session(sid):
    """Kills every process of one session; bash's timeout moves its child into a group of its own."""
    for _ in range(3):
        found = False
        for entry in Path("/proc").iterdir():
            if not entry.name.isdigit():
                continue
            try:
                fields = (entry / "stat").read_text().rsplit(")", 1)[1].split()
            except OSError:
                continue
            if int(fields[3]) == sid:
                found = True
                try:
                    os.kill(int(entry.name), signal.SIGKILL)
                except OSError:
                    pass
        if not found:
            return
        time.sleep(0.2)


# sessions of the running steps, ended when the run itself is stopped
ACTIVE = set()
ACTIVE_LOCK = threading.Lock()
STOPPING = threading.Event()


def stop_on_signal(signum, frame):
    STOPPING.set()
    with ACTIVE_LOCK:
        for sid in list(ACTIVE):
            end_session(sid)
    print(f"mutants: stopped by signal {signum}, the results of the rows that ended are kept", flush=True)
    os._exit(128 + signum)


def run_step(cmd, copy, timeout, stop_at=None):
    """Exit code, output and how the step ended: exit, stopped (at a line matching stop_at) or timeout."""
    with ACTIVE_LOCK:
        if STOPPING.is_set():
            raise OSError("the run is being stopped")
        proc = subprocess.Popen(cmd, cwd=copy, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                errors="replace", env=check_env(copy), start_new_session=True)
        ACTIVE.add(proc.pid)
    lines = []
    hit = threading.Event()

    def read():
        for line in proc.stdout:
            lines.append(line)
            if stop_at and re.match(stop_at, line):
                hit.set()

    reader = threading.Thread(target=read, daemon=True)
    reader.start()
    deadline = time.monotonic() + timeout
    how = "exit"
    while True:
        try:
            proc.wait(timeout=0.5)
            break
        except subprocess.TimeoutExpired:
            if hit.is_set():
                how = "stopped"
            elif time.monotonic() > deadline:
                how = "timeout"
            else:
                continue
            end_session(proc.pid)
            proc.wait()
            break
    if how == "exit":
        end_session(proc.pid)
    with ACTIVE_LOCK:
        ACTIVE.discard(proc.pid)
    reader.join(timeout=10)
    return (proc.returncode if how == "exit" else None), "".join(lines), how


def run_check(copy, name, log, deselect=(), first_failure=True, timeout=None):
    """Runs a check in a copy: returns (verdict, detail, failing tests, kind of the last step run).

    The verdict is passed, failed, error or timeout. With first_failure the check stops at the first
    failing line of a testbench, which decides the row already.
    """
    check = CHECKS[name]
    limit = timeout or check["timeout"]
    deadline = time.monotonic() + limit
    failing = []
    with open(log, "w") as handle:
        for step in check["steps"]:
            cmd = list(step["cmd"])
            if step["kind"] == "pytest":
                cmd += (["-x"] if first_failure else []) + [f"--deselect={test}" for test in deselect]
            handle.write(f"$ {' '.join(cmd)}\n")
            handle.flush()
            stop_at = STOP_AT.get(step["kind"]) if first_failure else None
            try:
                code, out, how = run_step(cmd, copy, max(1.0, deadline - time.monotonic()), stop_at)
            except OSError as error:
                return "error", f"cannot run {cmd[0]}: {error}", failing, step["kind"]
            handle.write(out + (f"\n[exit {code}]\n" if how == "exit" else f"\n[{how}]\n"))
            if how != "exit":
                # a testbench that has already reported a failure has caught the fault; a stopped
                # check is judged on its output up to the stop line, because the stop can cut a
                # later build short and make it look broken
                judged = out
                if how == "stopped" and stop_at:
                    kept = []
                    for line in out.splitlines(keepends=True):
                        kept.append(line)
                        if re.match(stop_at, line):
                            break
                    judged = "".join(kept)
                if judge_step(step, 1, judged) == "failed":
                    lines = [l for l in out.splitlines() if re.search(STOP_AT.get(step["kind"], r"^(FAIL|MISS)\b"), l)]
                    why = "stopped at the first failure" if how == "stopped" else f"time-out after {limit:.0f} s"
                    return "failed", f"{why}: {lines[0][:150] if lines else ''}", failing, step["kind"]
                return "timeout", f"time-out after {limit:.0f} s in {' '.join(cmd[:4])}", failing, step["kind"]
            verdict = judge_step(step, code, out)
            failing += re.findall(r"^(?:FAILED|ERROR) (\S+::\S+)", out, re.M)
            if verdict != "passed":
                lines = out.strip().splitlines()
                deciding = STOP_AT.get(step["kind"], "$^")
                named = [l for l in lines if l.startswith(("FAILED ", "FAIL: ", "pinplan: error"))
                         or re.match(deciding, l) or step["kind"] == "eth" and re.search(r"\bFAIL\b", l)]
                last = named[0] if named else next((l for l in reversed(lines) if l.strip()), "")
                return verdict, last[:200], failing, step["kind"]
    return "passed", "", failing, None


# inputs of a check, for the caches

_TOOL_VERSIONS = None


def tool_versions():
    global _TOOL_VERSIONS
    if _TOOL_VERSIONS is None:
        found = [sys.version]
        for cmd in TOOLS:
            try:
                res = subprocess.run(cmd, capture_output=True, text=True, timeout=60)
                found.append((res.stdout + res.stderr).strip().splitlines()[0] if res.stdout + res.stderr else "")
            except (OSError, subprocess.TimeoutExpired):
                found.append(f"{cmd[0]} missing")
        _TOOL_VERSIONS = found
    return _TOOL_VERSIONS


def tree_hash(root, files):
    """Hash of every file that a check can read: names, link targets and contents."""
    digest = hashlib.sha256()
    for name in sorted(files):
        if NOT_INPUTS.match(name) or name == "build" or name.startswith("build/"):
            continue
        path = root / name
        digest.update(name.encode() + b"\0")
        if path.is_symlink():
            digest.update(b"link\0" + os.readlink(path).encode())
        elif path.exists():
            digest.update(hashlib.sha256(path.read_bytes()).digest())
        else:
            digest.update(b"missing")
    return digest.hexdigest()


def check_key(tree, name, timeout=None):
    """Cache key of one check on one tree: the tree, the check's commands and time-out, the tools."""
    body = json.dumps([tree, name, CHECKS[name], timeout, tool_versions()], sort_keys=True, default=str)
    return hashlib.sha256(body.encode()).hexdigest()


def row_key(key, row):
    fields = [row[c] for c in ("file", "line", "original", "operator", "mutated", "check")]
    return hashlib.sha256(json.dumps([key] + fields).encode()).hexdigest()


def cache_read(path):
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError):
        return None


def cache_write(path, entry):
    path.parent.mkdir(parents=True, exist_ok=True)
    tmp = path.with_suffix(".tmp")
    tmp.write_text(json.dumps(entry, indent=1))
    os.replace(tmp, path)


# jobs

def baseline(files, name, origin, timeout=None):
    """Runs a check on a copy without a fault; a check that fails there cannot judge one.

    Single tests that fail without a fault are left out of the fault runs and listed.
    """
    copy = WORK / f"baseline-{name}"
    start = time.monotonic()
    make_copy(copy, files, origin)
    verdict, detail, failing, kind = run_check(copy, name, copy / "check.log", first_failure=False,
                                               timeout=timeout)
    log = (copy / "check.log").read_text()
    if verdict == "failed" and kind == "pytest" and failing and re.search(r"\b\d+ passed\b", log):
        return "passed", detail, sorted(set(failing)), time.monotonic() - start
    return verdict, detail, [], time.monotonic() - start


def run_row(row, files, deselect, origin, timeout=None):
    start = time.monotonic()
    copy = WORK / row["id"]
    try:
        make_copy(copy, files, origin)
    except OSError as error:
        return "error", f"copy failed: {error}", time.monotonic() - start
    gone = plant(copy, row)
    if gone:
        return "gone", gone, time.monotonic() - start
    try:
        broken = builds(copy, row)
    except CheckError as error:
        return "error", str(error), time.monotonic() - start
    if broken:
        return "no-build", broken, time.monotonic() - start
    verdict, detail, _, _ = run_check(copy, row["check"], copy / "check.log", deselect, timeout=timeout)
    result = {"failed": "caught", "passed": "missed", "timeout": "timeout"}.get(verdict, "error")
    return result, detail, time.monotonic() - start


class Results:
    """Every baseline and row as it ends, written at once to a CSV and a markdown table under build/."""

    FIELDS = ["id", "file", "line", "operator", "check", "result", "seconds", "cached", "finished", "detail"]

    def __init__(self, stem):
        self.csv = WORK / f"{stem}-results.csv"
        self.md = WORK / f"{stem}-results.md"
        self.entries = []
        self.write()

    def add(self, **entry):
        entry["finished"] = time.strftime("%H:%M:%S")
        self.entries.append({field: entry.get(field, "") for field in self.FIELDS})
        self.write()

    def write(self):
        WORK.mkdir(parents=True, exist_ok=True)
        tmp = self.csv.with_suffix(".tmp")
        with open(tmp, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=self.FIELDS, lineterminator="\n")
            writer.writeheader()
            writer.writerows(self.entries)
        os.replace(tmp, self.csv)
        lines = ["| " + " | ".join(self.FIELDS) + " |", "|" + "---|" * len(self.FIELDS)]
        for entry in self.entries:
            cells = [str(entry[field]).replace("|", "\\|") for field in self.FIELDS]
            lines.append("| " + " | ".join(cells) + " |")
        tmp = self.md.with_suffix(".tmp")
        tmp.write_text("\n".join(lines) + "\n")
        os.replace(tmp, self.md)


def schedule(tasks, cores):
    """Runs (name, cores, priority, function, after) tasks within a budget of cores; yields (name, result).

    Tasks start in order of priority; one that does not fit holds back the tasks after it.

    A task starts once the task named in after has ended and its function returned True for it
    (the gate); a task whose gate fails is yielded with the result None. Lower priority starts first.
    """
    waiting = list(tasks)
    gates = {}
    free = cores
    running = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(waiting))) as pool:
        while waiting or running:
            for task in sorted(waiting, key=lambda t: t[2]):
                name, need, _, function, after = task
                if after is not None and after[0] not in gates:
                    continue
                if after is not None and not gates[after[0]]:
                    waiting.remove(task)
                    gates[name] = False
                    yield name, None
                    continue
                need = min(need, cores)
                # strictly in order, so a row of two cores is not kept waiting by rows of one
                if need > free:
                    break
                free -= need
                waiting.remove(task)
                running[pool.submit(function)] = (name, need, task)
            if not running:
                continue
            done, _ = concurrent.futures.wait(running, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                name, need, task = running.pop(future)
                free += need
                result = future.result()
                gates[name] = bool(result) and result[0] == "passed"
                yield name, result


def run(args):
    handlers = {number: signal.signal(number, stop_on_signal) for number in (signal.SIGINT, signal.SIGTERM)}
    try:
        return run_table(args)
    finally:
        for number, handler in handlers.items():
            signal.signal(number, handler)


def run_table(args):
    began = time.monotonic()
    path = Path(args.table)
    failures = []
    try:
        rows = read_table(path)
        problems, note = history_problems(path)
    except TableError as error:
        print(f"mutants: {error}")
        print("0 passed, 1 failed")
        return 1
    for problem in problems:
        print(f"table rule: {problem}")
        failures.append(problem)
    if note:
        print(f"note: {note}")

    selected = [r for r in rows if not args.only or r["id"] in args.only]
    if args.only and len(selected) != len(set(args.only)):
        missing = sorted(set(args.only) - {r["id"] for r in rows})
        print(f"mutants: no row {', '.join(missing)}")
        print("0 passed, 1 failed")
        return 1
    for row in selected:
        if row["status"] not in RUNNABLE:
            print(f"{row['id']}  {row['status']:<8}  not run: {row['reason']}")
    todo = [r for r in selected if r["status"] in RUNNABLE]

    try:
        files = tracked_files(args.untracked)
    except (TableError, OSError) as error:
        print(f"mutants: {error}")
        print("0 passed, 1 failed")
        return 1
    WORK.mkdir(parents=True, exist_ok=True)

    # other work goes on in the tree, so every copy of this run is made from one snapshot
    snapshot = WORK / "snapshot"
    make_copy(snapshot, files)
    files = [name for name in files if os.path.lexists(snapshot / name)]
    tree = tree_hash(snapshot, files)
    cache = WORK / "cache"
    report = Results(path.stem)
    print(f"note: inputs {tree[:12]}, results written to {os.path.relpath(report.csv, ROOT)} as rows end", flush=True)

    needed = sorted({r["check"] for r in todo})
    keys = {name: check_key(tree, name, args.timeout) for name in needed}
    order = {name: k for k, name in enumerate(CHECK_ORDER)}
    row_order = {name: k for k, name in enumerate(ROW_ORDER)}
    deselected = {}
    usable = set()
    tasks = []

    def take_baseline(name, verdict, detail, failing, spent, cached):
        report.add(id=f"baseline {name}", check=name, result=verdict, seconds=f"{spent:.0f}",
                   cached="yes" if cached else "", detail=detail)
        if verdict != "passed":
            print(f"baseline {name:<8} {verdict}: {detail} ({spent:.0f} s)", flush=True)
            failures.append(f"check {name} cannot judge a fault")
            return
        usable.add(name)
        deselected[name] = failing
        state = f"runs, {len(failing)} tests fail without a fault" if failing else "passes without a fault"
        print(f"baseline {name:<8} {state} ({spent:.0f} s{', cached' if cached else ''})", flush=True)
        for test in failing:
            print(f"baseline {name:<8} left out, fails without a fault: {test}")
        if failing:
            failures.append(f"check {name} has {len(failing)} tests that fail without a fault")

    for name in needed:
        entry = None if args.fresh else cache_read(cache / f"baseline-{name}-{keys[name][:20]}.json")
        if entry and entry.get("verdict") == "passed":
            take_baseline(name, "passed", "", entry["failing"], entry["seconds"], True)
            continue
        tasks.append((f"baseline {name}", CHECKS[name].get("cores", 1), (0, order.get(name, 99)),
                      lambda n=name: baseline(files, n, snapshot, args.timeout), None))

    results = []

    def take_row(row, result, detail, spent, cached):
        results.append((row, result, detail, spent))
        report.add(id=row["id"], file=row["file"], line=row["line"], operator=row["operator"], check=row["check"],
                   result=result, seconds=f"{spent:.0f}", cached="yes" if cached else "", detail=detail)
        where = f"{row['file']}:{row['line']}"
        print(f"{row['id']}  {result:<8}  {row['check']:<8} {where:<32} {row['operator']:<16} "
              f"({spent:.0f} s{', cached' if cached else ''}) {detail}", flush=True)

    rows_by_task = {}
    for row in todo:
        key = row_key(keys[row["check"]], row)
        entry = None if args.fresh else cache_read(cache / f"row-{row['id']}-{key[:20]}.json")
        # a cached row stands only on a baseline that passed on the same inputs
        if entry:
            rows_by_task[f"cached {row['id']}"] = (row, key, entry)
            continue
        rows_by_task[row["id"]] = (row, key, None)
        tasks.append((row["id"], CHECKS[row["check"]].get("cores", 1), (1, row_order.get(row["check"], 99), row["id"]),
                      lambda r=row: run_row(r, files, deselected.get(r["check"], []), snapshot, args.timeout),
                      (f"baseline {row['check']}",) if row["check"] not in usable else None))

    def settle_cached(check):
        for name, (row, key, entry) in list(rows_by_task.items()):
            if entry and row["check"] == check:
                take_row(row, entry["result"], entry["detail"], entry["seconds"], True)
                del rows_by_task[name]

    for name in sorted(usable):
        settle_cached(name)

    for name, result in schedule(tasks, args.jobs):
        if name.startswith("baseline "):
            check = name.split(" ", 1)[1]
            verdict, detail, failing, spent = result
            take_baseline(check, verdict, detail, failing, spent, False)
            if verdict == "passed":
                cache_write(cache / f"baseline-{check}-{keys[check][:20]}.json",
                            {"check": check, "verdict": verdict, "failing": failing, "seconds": round(spent),
                             "key": keys[check]})
                settle_cached(check)
            continue
        row, key, _ = rows_by_task.pop(name)
        if result is None:
            take_row(row, "error", f"not run, check {row['check']} fails without a fault", 0.0, False)
            continue
        outcome, detail, spent = result
        take_row(row, outcome, detail, spent, False)
        if outcome in ("caught", "missed", "gone", "no-build"):
            cache_write(cache / f"row-{row['id']}-{key[:20]}.json",
                        {"id": row["id"], "result": outcome, "detail": detail, "seconds": round(spent), "key": key})
    for name, (row, key, entry) in rows_by_task.items():
        take_row(row, "error", f"not run, check {row['check']} fails without a fault", 0.0, False)

    results.sort(key=lambda item: item[0]["id"])
    count = {}
    for _, result, _, _ in results:
        count[result] = count.get(result, 0) + 1
    judged = [(row, result) for row, result, _, _ in results if result in ("caught", "missed")]
    constraint_rows = [row for row, _ in judged if row["file"] in CONSTRAINT_FILES]
    for row, result, detail, _ in results:
        if result in ("missed", "error", "timeout"):
            failures.append(f"{row['id']} {result}")
    if args.per_file and not args.only:
        # every rtl file with an eligible line needs a row run to a verdict
        judged_files = {row["file"] for row, _ in judged}
        for name in sorted({entry[0] for entry in eligible_lines("rtl", snapshot)} - judged_files):
            failures.append(f"no row of {name} run to a verdict, draw one with draw --per-file")
    elif not args.per_file:
        if len(judged) < 3:
            failures.append(f"only {len(judged)} rows run to a verdict, at least 3 are needed")
        if not constraint_rows:
            failures.append("no constraint or flow-setting row run to a verdict")

    if args.record and path.exists():
        by_id = {row["id"]: result for row, result, _, _ in results if result in ("caught", "missed")}
        for row in rows:
            if row["id"] in by_id:
                row["status"] = by_id[row["id"]]
        write_table(path, rows)
        print(f"status of {len(by_id)} rows written to {path}")

    summary = ", ".join(f"{v} {k}" for k, v in sorted(count.items()))
    print(f"rows: {summary or 'none'}; wall time {time.monotonic() - began:.0f} s")
    rule_failures = [f for f in failures if not re.fullmatch(r"[A-Z]\d{3} (missed|error|timeout)", f)]
    for failure in failures:
        print(f"FAIL: {failure}")
    passed = count.get("caught", 0)
    failed = count.get("missed", 0) + count.get("error", 0) + count.get("timeout", 0) + len(rule_failures)
    print(f"{passed} passed, {failed} failed")
    return 1 if failures else 0


def mark(args):
    path = Path(args.table)
    rows = read_table(path)
    row = next((r for r in rows if r["id"] == args.id), None)
    if row is None:
        raise TableError(f"no row {args.id}")
    if not args.reason.strip():
        raise TableError("a reason is required")
    if args.status == "removed":
        copy = WORK / f"mark-{row['id']}"
        make_copy(copy, tracked_files(args.untracked))
        try:
            why = plant(copy, row) or builds(copy, row)
        except CheckError as error:
            raise TableError(str(error)) from error
        if not why:
            raise TableError(f"{row['id']} still applies and builds, so it stays in the table")
    row["status"], row["reason"] = args.status, args.reason.strip()
    write_table(path, rows)
    print(f"{row['id']} marked {args.status}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--table", default=str(TABLE))
    sub = parser.add_subparsers(dest="command", required=True)
    p_draw = sub.add_parser("draw")
    p_draw.add_argument("--count", type=int)
    p_draw.add_argument("--per-file", action="store_true",
                        help="one rtl row for every eligible rtl file without a row still to be run")
    p_draw.add_argument("--seed", type=int, required=True)
    p_draw.add_argument("--area", choices=("any",) + AREA_ORDER, default="any")
    p_draw.add_argument("--prefix", default="M")
    p_run = sub.add_parser("run")
    p_run.add_argument("--only", nargs="+")
    p_run.add_argument("--jobs", type=int, default=2, help="cores for checks side by side (halo and top take 2)")
    p_run.add_argument("--timeout", type=float, help="time-out of every check in seconds, instead of its own")
    p_run.add_argument("--fresh", action="store_true", help="ignore the cached baselines and rows")
    p_run.add_argument("--record", action="store_true", help="write caught or missed into the status column")
    p_run.add_argument("--untracked", action="store_true", help="copy untracked files that git does not ignore")
    p_run.add_argument("--per-file", action="store_true",
                       help="a table drawn per rtl file: every eligible rtl file needs a row run to a verdict")
    sub.add_parser("eligible")
    p_mark = sub.add_parser("mark")
    p_mark.add_argument("id")
    p_mark.add_argument("status", choices=("equivalent", "removed"))
    p_mark.add_argument("reason")
    p_mark.add_argument("--untracked", action="store_true")
    args = parser.parse_args(argv)
    try:
        return {"draw": draw, "run": run, "mark": mark, "eligible": eligible}[args.command](args)
    except TableError as error:
        print(f"mutants: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
