"""Register map as the register chapters of the reference manual give it, with the
default values of the parameter sets taken from awash_defaults_pkg."""

import pathlib
import re
from dataclasses import dataclass

ROOT = pathlib.Path(__file__).resolve().parents[2]
DOCS = ROOT / "doc" / "registers"
DEFAULTS_PKG = ROOT / "rtl" / "pkg" / "awash_defaults_pkg.sv"

BLOCKS = {"board.rst": 0x0000, "eth.rst": 0x0001, "proc.rst": 0x0100, "adc.rst": 0x0101,
          "pedestal.rst": 0x0102, "filter.rst": 0x0103, "calib.rst": 0x0104, "halo.rst": 0x0105,
          "veto.rst": 0x0106, "trigger.rst": 0x0107, "readout.rst": 0x0108, "param.rst": 0x0109}

# readout geometry for five samples, as the readout chapter defines E and C
READOUT_E = 8 + 20 * 5
READOUT_C = 15360


@dataclass
class Register:
    block: int
    offset: int
    name: str
    access: str
    kind: str
    default: int | None
    mask: int
    signed: bool
    source: str

    @property
    def addr(self):
        return self.block << 16 | self.offset


def package_defaults():
    values = {}
    text = DEFAULTS_PKG.read_text()
    for match in re.finditer(r"localparam[^;]*?\b(DEF_\w+)\s*(\[\d+\])?\s*=\s*([^;]+);", text):
        name, body = match.group(1), match.group(3)
        numbers = [int(sign + (digits or plain)) for sign, digits, plain in
                   re.findall(r"(-?)\s*(?:\d+'s?d(\d+)|(\d+))", body)]
        values[name] = numbers if body.strip().startswith("'{") else numbers[0]
    return values


def _tables(text):
    """Rows of every list-table, as lists of cell strings, with the header row first."""
    tables = []
    for block in re.split(r"\n\.\. list-table::", text)[1:]:
        rows = []
        for line in block.split("\n")[1:]:
            if line.strip() and not line.startswith(" "):
                break
            stripped = line.strip()
            if stripped.startswith("* - "):
                rows.append([stripped[4:]])
            elif stripped.startswith("- ") and rows:
                rows[-1].append(stripped[2:])
            elif stripped == "-" and rows:
                rows[-1].append("")
            elif stripped == "* -":
                rows.append([""])
        if rows:
            tables.append(rows)
    return tables


def _plain(cell):
    return cell.replace("``", "").strip()


def _number(text):
    text = text.replace("_", "").replace(",", "").strip()
    return int(text, 0)


def _field_mask(meaning):
    mask = 0
    for high, low in re.findall(r"[Bb]its (\d+) to (\d+):", meaning):
        mask |= ((1 << (int(high) + 1)) - 1) & ~((1 << int(low)) - 1)
    for high, low in re.findall(r"[Bb]its (\d+):(\d+)", meaning):
        mask |= ((1 << (int(high) + 1)) - 1) & ~((1 << int(low)) - 1)
    for single in re.findall(r"[Bb]it (\d+)(?::| ``| [a-z])", meaning):
        mask |= 1 << int(single)
    return mask or 0xFFFFFFFF


def _indices(name_cell, offset_cell):
    """Index variables and their ranges, from 'i = 0 to 19' or the link registers."""
    ranges = {var: range(int(a), int(b) + 1) for var, a, b in re.findall(r"(\w) = (\d+) to (\d+)", name_cell)}
    if re.search(r"4\s*l\b", offset_cell) and "l" not in ranges:
        ranges["l"] = range(6)
    return ranges


def _default(cell, name, index, defaults):
    text = _plain(cell)
    if not text:
        return None
    base = re.sub(r"\[.*", "", name)
    if text.startswith("see awash_defaults_pkg"):
        text = "DEF_" + base
    match = re.fullmatch(r"(DEF_\w+)(\[(\w)\])?", text)
    if match:
        value = defaults[match.group(1)]
        return value[index] if isinstance(value, list) else value
    if "," in text and not text.replace(",", "").replace(" ", "").isdigit() is False:
        parts = [p.strip() for p in text.split(",")]
        if len(parts) > 1 and all(p.isdigit() for p in parts):
            return int(parts[index])
    match = re.fullmatch(r"min\((\d+) E, C / (\d+)\)", text)
    if match:
        return min(int(match.group(1)) * READOUT_E, READOUT_C // int(match.group(2)))
    try:
        return _number(text)
    except ValueError:
        return None


def load():
    defaults = package_defaults()
    registers = []
    for filename, block in BLOCKS.items():
        text = (DOCS / filename).read_text()
        for table in _tables(text):
            header = [_plain(c).lower() for c in table[0]]
            if "offset" not in header or "name" not in header:
                continue
            column = {name: header.index(name) for name in header}
            kind_column = column.get("set or config", column.get("kind"))
            for row in table[1:]:
                row = row + [""] * (len(header) - len(row))
                offset_cell = _plain(row[column["offset"]])
                name_cell = _plain(row[column["name"]])
                access = _plain(row[column["access"]])
                kind = _plain(row[kind_column]) if kind_column is not None else "commit"
                meaning = row[column["meaning"]] if "meaning" in column else ""
                default_cell = row[column["default"]] if "default" in column else ""
                signed = "sign-extended" in meaning or "sign-extended" in text.split("\n\n")[1]
                names = re.findall(r"(\w+)(?:\[\w\])*", name_cell.split(",")[0])
                base = names[0]
                ranges = _indices(name_cell, offset_cell)
                span = re.fullmatch(r"(0x[0-9A-Fa-f]+) to (0x[0-9A-Fa-f]+)", offset_cell)
                if span and " to " in name_cell:
                    first, last = int(span.group(1), 16), int(span.group(2), 16)
                    numbered = re.findall(r"([A-Z_]+?)(\d+)", name_cell)
                    for n, offset in enumerate(range(first, last + 4, 4)):
                        label = f"{numbered[0][0]}{int(numbered[0][1]) + n}" if numbered else f"{base}[{n}]"
                        registers.append(Register(block, offset, label, access, kind,
                                                  _default(default_cell, base, n, defaults),
                                                  _field_mask(meaning), signed, filename))
                    continue
                if span:
                    first, last = int(span.group(1), 16), int(span.group(2), 16)
                    for n, offset in enumerate(range(first, last + 4, 4)):
                        registers.append(Register(block, offset, f"{base}[{n}]", access, kind, None,
                                                  0xFFFFFFFF, False, filename))
                    continue
                terms = [t.strip() for t in offset_cell.split("+")]
                base_offset = _number(terms[0])
                steps = []
                for term in terms[1:]:
                    match = re.fullmatch(r"(0x[0-9A-Fa-f]+|\d+)\s*(\w)", term)
                    steps.append((_number(match.group(1)), match.group(2)))
                combos = [({}, base_offset)]
                for step, var in steps:
                    combos = [({**values, var: i}, offset + step * i) for values, offset in combos
                              for i in ranges[var]]
                for values, offset in combos:
                    label = base + "".join(f"[{v}]" for v in values.values())
                    index = list(values.values())[-1] if values else 0
                    registers.append(Register(block, offset, label, access, kind,
                                              _default(default_cell, base, index, defaults),
                                              _field_mask(meaning), signed, filename))
    return registers


if __name__ == "__main__":
    for reg in load():
        default = "-" if reg.default is None else f"{reg.default & 0xFFFFFFFF:#x}"
        print(f"{reg.addr:08x} {reg.name:24s} {reg.access:3s} {reg.kind:9s} {default:12s} mask {reg.mask:08x}"
              f"{' signed' if reg.signed else ''}")
