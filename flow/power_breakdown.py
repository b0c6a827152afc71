#!/usr/bin/env python3
"""Power of one level by unit, kind, SRAM and clock gate, from a finished sign-off power run.

    python3 flow/power_breakdown.py --level partition|top --run DIR --out OUTDIR
    python3 flow/power_breakdown.py --level die --west OUT --east OUT --top OUT --out OUTDIR
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

STDCELL_LIB = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
PERIOD_NS = 8.0
FIXED_CLK_SLEW_NS = 0.05
DIFF_LIMIT_PCT = 2.0

# The Liberty's A_CLK energies of the 256 x 64 macro (pJ, rise_power; fall is 0).
E_WRITE_PJ = 63.4365
E_READ_PJ = 49.634

# The memory test (specification, Memory test): 30 operations on each of the
# 256 words, 14 of them reads, all through the BIST port.
TEST_WORDS = 256
TEST_READS_PER_WORD = 14
TEST_WRITES_PER_WORD = 16

SRAM_GROUPS = [
    # (key, label, pin regex); the clocks are the access part
    ("A_CLK", "A_CLK (mission port clock)", r"A_CLK"),
    ("A_BIST_CLK", "A_BIST_CLK (test port clock)", r"A_BIST_CLK"),
    ("A_DIN", "A_DIN", r"A_DIN\[\d+\]"),
    ("A_ADDR", "A_ADDR", r"A_ADDR\[\d+\]"),
    ("A_BM", "A_BM", r"A_BM\[\d+\]"),
    ("A_WEN", "A_WEN", r"A_WEN"),
    ("A_REN", "A_REN", r"A_REN"),
    ("A_MEN", "A_MEN", r"A_MEN"),
    ("BIST_DATA", "A_BIST_DIN, A_BIST_ADDR, A_BIST_BM", r"A_BIST_(DIN|ADDR|BM)\[\d+\]"),
    ("BIST_CTRL", "A_BIST_WEN, A_BIST_REN, A_BIST_MEN, A_BIST_EN", r"A_BIST_(WEN|REN|MEN|EN)"),
    ("A_DLY", "A_DLY", r"A_DLY"),
]
SRAM_PIN_GROUPS = [g for g in SRAM_GROUPS if g[0] not in ("A_CLK", "A_BIST_CLK")]
SRAM_ALL_PINS_RE = "(" + "|".join(g[2] for g in SRAM_PIN_GROUPS) + ")"

PHYSICAL_CELL_RE = re.compile(r"sg13g2_(fill|decap|antenna|tap)")


# --------------------------------------------------------------------------
# Liberty


def _lib_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ").replace("\\\r\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)


class LibGroup:
    __slots__ = ("kind", "args", "attrs", "complex", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def sub(self, kind):
        return [g for g in self.groups if g.kind == kind]


def _unquote(token):
    return token[1:-1] if token.startswith('"') and token.endswith('"') else token


def parse_liberty(path):
    tokens = _lib_tokens(Path(path).read_text(errors="replace"))
    pos = 0
    root = LibGroup("root", [])
    stack = [root]
    n = len(tokens)
    while pos < n:
        tok = tokens[pos]
        if tok == "}":
            stack.pop()
            pos += 1
            continue
        if tok == ";":
            pos += 1
            continue
        name = tok
        nxt = tokens[pos + 1] if pos + 1 < n else ";"
        if nxt == ":":
            # a simple attribute has one value; its ';' may be missing
            j = pos + 2
            value = tokens[j] if j < n and tokens[j] not in (";", "}", "{") else ""
            if value:
                j += 1
            stack[-1].attrs[name] = _unquote(value)
            pos = j + 1 if j < n and tokens[j] == ";" else j
            continue
        if nxt == "(":
            # arguments are split at commas; A_DIN[63:0] comes in three tokens
            j = pos + 2
            args = []
            cur = None
            while j < n and tokens[j] != ")":
                if tokens[j] == ",":
                    if cur is not None:
                        args.append(_unquote(cur))
                    cur = None
                else:
                    cur = tokens[j] if cur is None else cur + tokens[j]
                j += 1
            if cur is not None:
                args.append(_unquote(cur))
            j += 1
            if j < n and tokens[j] == "{":
                group = LibGroup(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                pos = j + 1
            else:
                stack[-1].complex[name] = args
                pos = j
            continue
        pos += 1
    return root


def _numbers(args):
    out = []
    for arg in args:
        for part in str(arg).split(","):
            part = part.strip()
            if part:
                out.append(float(part))
    return out


class Table:
    """A power table: scalar, or 1-D / 2-D in the template's variables."""

    def __init__(self, group, templates):
        self.vars = []
        self.index = []
        self.values = []
        template = templates.get(group.args[0] if group.args else "scalar")
        vals = group.complex.get("values", ["0"])
        rows = [_numbers([v]) for v in vals]
        if template is None or group.args[0] == "scalar":
            self.values = [[rows[0][0] if rows and rows[0] else 0.0]]
            return
        for k in ("1", "2"):
            var = template.attrs.get("variable_" + k)
            if var is None:
                continue
            index = group.complex.get("index_" + k) or template.complex.get("index_" + k)
            self.vars.append(var)
            self.index.append(_numbers(index))
        self.values = rows

    @staticmethod
    def _interp(axis, x):
        if len(axis) == 1:
            return 0, 0, 0.0
        i = 0
        while i < len(axis) - 2 and x > axis[i + 1]:
            i += 1
        x0, x1 = axis[i], axis[i + 1]
        return i, i + 1, (x - x0) / (x1 - x0) if x1 != x0 else 0.0

    def value(self, slew=0.0, cap=0.0):
        if not self.vars:
            return self.values[0][0]
        xs = []
        for var in self.vars:
            xs.append(cap if "capacitance" in var else slew)
        if len(self.vars) == 1:
            row = self.values[0] if len(self.values) == 1 else [r[0] for r in self.values]
            i0, i1, f = self._interp(self.index[0], xs[0])
            return row[i0] + (row[i1] - row[i0]) * f
        i0, i1, f = self._interp(self.index[0], xs[0])
        j0, j1, g = self._interp(self.index[1], xs[1])
        v00, v01 = self.values[i0][j0], self.values[i0][j1]
        v10, v11 = self.values[i1][j0], self.values[i1][j1]
        a = v00 + (v01 - v00) * g
        b = v10 + (v11 - v10) * g
        return a + (b - a) * f


def _expand_pin_names(name):
    m = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if m:
        base, hi, lo = m.group(1), int(m.group(2)), int(m.group(3))
        step = -1 if hi >= lo else 1
        return [f"{base}[{i}]" for i in range(hi, lo + step, step)]
    return [name]


class LibCell:
    def __init__(self, name):
        self.name = name
        self.ff = False
        self.latch = False
        self.icg = False
        self.macro = False
        self.pins = {}      # bit name -> dict(dir, clock, function, ipower)
        self.buses = {}     # bus name -> direction

    def direction(self, pin):
        if pin in self.pins:
            return self.pins[pin]["dir"]
        base = pin.split("[")[0]
        return self.buses.get(base)


def load_cells(paths, macro_paths=()):
    cells = {}
    for path in list(paths) + list(macro_paths):
        root = parse_liberty(path)
        for lib in root.sub("library"):
            templates = {}
            for kind in ("power_lut_template", "lu_table_template"):
                for g in lib.sub(kind):
                    templates[g.args[0]] = g
            for cg in lib.sub("cell"):
                cell = LibCell(cg.args[0])
                cell.macro = path in macro_paths
                cell.ff = bool(cg.sub("ff"))
                cell.latch = bool(cg.sub("latch"))
                cell.icg = "clock_gating_integrated_cell" in cg.attrs
                pin_groups = [(pg, None) for pg in cg.sub("pin")]
                for bg in cg.sub("bus"):
                    bdir = bg.attrs.get("direction")
                    cell.buses[bg.args[0]] = bdir
                    for pg in bg.sub("pin"):
                        pin_groups.append((pg, bg))
                for pg, bg in pin_groups:
                    for pname in _expand_pin_names(pg.args[0]):
                        entry = cell.pins.setdefault(pname, {"dir": None, "clock": False,
                                                             "function": None, "ipower": []})
                        d = pg.attrs.get("direction") or (bg.attrs.get("direction") if bg else None)
                        if d:
                            entry["dir"] = d
                        if pg.attrs.get("clock") == "true":
                            entry["clock"] = True
                        if "function" in pg.attrs:
                            entry["function"] = pg.attrs["function"]
                        for ip in pg.sub("internal_power"):
                            tables = {}
                            for kind in ("rise_power", "fall_power", "power"):
                                for tg in ip.sub(kind):
                                    tables[kind] = Table(tg, templates)
                            entry["ipower"].append({
                                "related": ip.attrs.get("related_pin"),
                                "when": ip.attrs.get("when"),
                                "tables": tables,
                            })
                cells[cell.name] = cell
    return cells


# Boolean 'when' expressions, evaluated for their duty as OpenSTA does: each pin
# with its own duty, the pins taken as independent.

def _when_tokens(expr):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[()!'&*|+^]|[01]", expr)


def when_probability(expr, duty_of):
    tokens = _when_tokens(expr)
    pos = [0]

    def peek():
        return tokens[pos[0]] if pos[0] < len(tokens) else None

    def take():
        tok = tokens[pos[0]]
        pos[0] += 1
        return tok

    def parse_or():
        p = parse_xor()
        while peek() in ("|", "+"):
            take()
            q = parse_xor()
            p = 1 - (1 - p) * (1 - q)
        return p

    def parse_xor():
        p = parse_and()
        while peek() == "^":
            take()
            q = parse_and()
            p = p * (1 - q) + q * (1 - p)
        return p

    def parse_and():
        p = parse_unary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            p = p * parse_unary()
        return p

    def parse_unary():
        tok = take()
        if tok == "!":
            p = 1 - parse_unary()
        elif tok == "(":
            p = parse_or()
            if peek() == ")":
                take()
        elif tok == "1":
            p = 1.0
        elif tok == "0":
            p = 0.0
        else:
            p = duty_of(tok)
        while peek() == "'":
            take()
            p = 1 - p
        return p

    return parse_or()


def input_pin_power(cell, pin, inst_act, slews=None):
    """Internal power (W) of an input pin as OpenSTA counts it: for each group
    without a related pin, the mean of rise and fall energy, times the duty of
    its 'when', times the pin's toggles per second. Returns the total and the
    part of each 'when'."""
    entry = cell.pins.get(pin)
    if entry is None:
        return 0.0, []
    density = inst_act.get(pin, (0.0, 0.0))[0]
    total = 0.0
    parts = []
    for ip in entry["ipower"]:
        if ip["related"]:
            continue
        tables = ip["tables"]
        energies = []
        for kind, rf in (("rise_power", 0), ("fall_power", 1)):
            t = tables.get(kind) or tables.get("power")
            if t is None:
                continue
            slew = (slews[rf] if slews else FIXED_CLK_SLEW_NS)
            energies.append(t.value(slew))
        if not energies:
            continue
        energy_pj = sum(energies) / len(energies)
        duty = 1.0
        if ip["when"]:
            duty = when_probability(ip["when"], lambda p: inst_act.get(p, (0.0, 0.0))[1])
        power = energy_pj * 1e-12 * duty * density
        total += power
        parts.append({"when": ip["when"], "energy_pj": energy_pj, "duty": duty, "power_w": power})
    return total, parts


# --------------------------------------------------------------------------
# netlist


_V_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}          # bit name -> direction
        self.widths = {}         # bus name -> list of bits, msb first
        self.insts = {}          # name -> (cell, {pin: net})

    def expand(self, name):
        return self.widths.get(name, [name])


def parse_verilog(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    toks = _V_TOKEN.findall(text)
    nl = Netlist()
    i = 0
    n = len(toks)

    def name_of(tok):
        return tok[1:] if tok.startswith("\\") else tok

    def read_range(j):
        # [hi:lo] -> (hi, lo, next)
        hi = int(toks[j + 1])
        lo = int(toks[j + 3])
        return hi, lo, j + 5

    while i < n:
        tok = toks[i]
        if tok == "module":
            nl.module = name_of(toks[i + 1])
            while toks[i] != ";":
                i += 1
            i += 1
            continue
        if tok in ("input", "output", "inout", "wire"):
            j = i + 1
            rng = None
            if toks[j] == "[":
                hi, lo, j = read_range(j)
                rng = (hi, lo)
            names = []
            while toks[j] != ";":
                if toks[j] != ",":
                    names.append(name_of(toks[j]))
                j += 1
            for nm in names:
                bits = [nm]
                if rng:
                    hi, lo = rng
                    step = -1 if hi >= lo else 1
                    bits = [f"{nm}[{k}]" for k in range(hi, lo + step, step)]
                    nl.widths[nm] = bits
                if tok != "wire":
                    for b in bits:
                        nl.ports[b] = tok
            i = j + 1
            continue
        if tok in ("endmodule", "assign"):
            if tok == "assign":
                while toks[i] != ";":
                    i += 1
            i += 1
            continue
        # instance: CELL NAME ( .PIN(expr), ... );
        if i + 2 < n and toks[i + 2] == "(" and re.match(r"[\\A-Za-z_]", toks[i + 1]):
            cell = tok
            inst = name_of(toks[i + 1])
            j = i + 3
            conns = {}
            while toks[j] != ")":
                if toks[j] == ".":
                    pin = toks[j + 1]
                    j += 3  # skip '.', name, '('
                    bits = []
                    depth = 0
                    expr = []
                    while not (toks[j] == ")" and depth == 0):
                        if toks[j] == "(":
                            depth += 1
                        elif toks[j] == ")":
                            depth -= 1
                        expr.append(toks[j])
                        j += 1
                    j += 1  # ')'
                    bits = _expr_bits(expr, nl)
                    if len(bits) == 1 and not (expr and expr[0] == "{"):
                        conns[pin] = bits[0]
                    else:
                        # a bus pin, msb first
                        width = len(bits)
                        for k, b in enumerate(bits):
                            conns[f"{pin}[{width - 1 - k}]"] = b
                else:
                    j += 1
            nl.insts[inst] = (cell, conns)
            while toks[j] != ";":
                j += 1
            i = j + 1
            continue
        i += 1
    return nl


def _expr_bits(expr, nl):
    """Bits of a connection expression, msb first; None for a constant."""
    out = []
    k = 0
    if expr and expr[0] == "{":
        expr = expr[1:-1]
    while k < len(expr):
        tok = expr[k]
        if tok == ",":
            k += 1
            continue
        if re.match(r"\d+'", tok):
            m = re.match(r"(\d+)'", tok)
            out.extend([None] * int(m.group(1)))
            k += 1
            continue
        name = tok[1:] if tok.startswith("\\") else tok
        if k + 1 < len(expr) and expr[k + 1] == "[":
            if k + 3 < len(expr) and expr[k + 3] == "]":
                out.append(f"{name}[{expr[k + 2]}]")
                k += 4
                continue
            # a part select [hi:lo]
            hi, lo = int(expr[k + 2]), int(expr[k + 4])
            step = -1 if hi >= lo else 1
            out.extend(f"{name}[{b}]" for b in range(hi, lo + step, step))
            k += 6
            continue
        out.extend(nl.expand(name))
        k += 1
    return out


# --------------------------------------------------------------------------
# inputs of a run


def read_activity(path):
    """{instance: {pin: (toggles per second, duty)}}, ports under ''."""
    act = defaultdict(dict)
    pat = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as f:
        for line in f:
            m = pat.match(line)
            if not m:
                continue
            name = m.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$").replace("\\\\", "\\")
            density, duty = float(m.group(2)), float(m.group(3))
            inst, dot, pin = name.rpartition(".")
            if not dot:
                act[""][name] = (density, duty)
            else:
                act[inst][pin] = (density, duty)
    return act


def read_instances(path):
    rows = {}
    with open(path) as f:
        header = f.readline().rstrip("\n").split("\t")
        for line in f:
            parts = line.rstrip("\n").split("\t")
            if len(parts) < 6:
                continue
            rows[parts[0]] = {
                "cell": parts[1],
                "internal": float(parts[2]),
                "switching": float(parts[3]),
                "leakage": float(parts[4]),
                "total": float(parts[5]),
            }
    return rows


def read_power_tcl(path):
    text = Path(path).read_text()
    libs = re.search(r"set ::so::libs \[list (.*)\]", text)
    lib_list = re.findall(r'"([^"]+)"', libs.group(1)) if libs else []
    return text, lib_list


def clock_ports(run):
    ports = []
    for name in ("mode.sdc", "clocks.tcl"):
        p = run / "power" / name
        if p.exists():
            for m in re.finditer(r"create_clock\s[^\n]*\[get_ports\s+\{?([\w\[\]]+)\}?\]", p.read_text()):
                if m.group(1) not in ports:
                    ports.append(m.group(1))
            if ports:
                break
    return ports or ["clk"]


# --------------------------------------------------------------------------
# units


PARTITION_UNITS = [
    ("capture", "capture (u_capture)"),
    ("delay_line", "delay line logic (u_delay_line)"),
    ("bank_0", "delay bank 0 (u_delay_line.u_bank_0)"),
    ("bank_1", "delay bank 1 (u_delay_line.u_bank_1)"),
    ("bank_2", "delay bank 2 (u_delay_line.u_bank_2)"),
    ("bank_3", "delay bank 3 (u_delay_line.u_bank_3)"),
    ("fine", "fine delay (g_fine*)"),
    ("tiles", "switch tiles and buses (g_column*)"),
    ("join", "column join (u_column_join)"),
    ("forward", "forward registers (row_fwd_out, col_fwd_out and their gates)"),
    ("config", "configuration (u_config)"),
    ("mbist", "memory test (u_mbist)"),
    ("clock_tree", "clock tree (buffers)"),
    ("spares", "spare cells"),
    ("physical", "fill, decap, tap and antenna cells"),
    ("none", "no register in either cone"),
]

PARTITION_RULES = [
    (r"u_delay_line\.u_bank_(\d)\.u_macro$", lambda m: f"bank_{m.group(1)}"),
    (r"u_capture\.", "capture"),
    (r"u_delay_line\.", "delay_line"),
    (r"g_fine\[", "fine"),
    (r"g_column\[", "tiles"),
    (r"u_column_join\.", "join"),
    (r"(row_fwd_out|col_fwd_out)\[", "forward"),
    (r"u_(row|column)_forward_gate\.", "forward"),
    (r"u_config\.", "config"),
    (r"u_mbist\.", "mbist"),
    (r"spare_", "spares"),
]

# The unit that a macro stands for when a cone reaches it.
PARTITION_MACRO_CONE = {"bank_0": "delay_line", "bank_1": "delay_line",
                        "bank_2": "delay_line", "bank_3": "delay_line"}

TOP_UNITS = [
    ("ahb", "AHB-Lite slave and test registers (u_ahb_slave, u_mbist_registers)"),
    ("event_map", "event map logic (u_event_map)"),
    ("ebank_0", "event bank 0 (u_event_map.u_bank_0)"),
    ("ebank_1", "event bank 1 (u_event_map.u_bank_1)"),
    ("ebank_2", "event bank 2 (u_event_map.u_bank_2)"),
    ("ebank_3", "event bank 3 (u_event_map.u_bank_3)"),
    ("mbist", "event banks' memory test (u_mbist)"),
    ("sequencer", "sequencer (u_sequencer)"),
    ("crossbar", "crossbar (u_crossbar)"),
    ("output", "output stage (u_output)"),
    ("event_interface", "event interface (u_event_interface)"),
    ("reset", "reset retiming (u_reset_retime)"),
    ("clock_tree", "clock tree (buffers, clk and clk_evt)"),
    ("partitions", "partitions (4 hardened blocks, from the partition's run)"),
    ("spares", "spare cells"),
    ("physical", "fill, decap, tap and antenna cells"),
    ("none", "no register in either cone"),
]

TOP_RULES = [
    (r"u_event_map\.u_bank_(\d)\.u_macro$", lambda m: f"ebank_{m.group(1)}"),
    (r"u_ahb_slave\.", "ahb"),
    (r"u_mbist_registers\.", "ahb"),
    (r"u_event_map\.", "event_map"),
    (r"u_mbist\.", "mbist"),
    (r"u_sequencer\.", "sequencer"),
    (r"u_crossbar\.", "crossbar"),
    (r"u_output\.", "output"),
    (r"u_event_interface\.", "event_interface"),
    (r"u_reset_retime\.", "reset"),
    (r"spare_", "spares"),
]

TOP_MACRO_CONE = {"ebank_0": "event_map", "ebank_1": "event_map",
                  "ebank_2": "event_map", "ebank_3": "event_map"}


def unit_by_name(name, rules):
    for pattern, unit in rules:
        m = re.match(pattern, name)
        if m:
            return unit(m) if callable(unit) else unit
    return None


# --------------------------------------------------------------------------
# analysis


class Design:
    def __init__(self, level, run, cells, nl, act, inst_rows):
        self.level = level
        self.run = run
        self.cells = cells
        self.nl = nl
        self.act = act
        self.rows = inst_rows
        self.rules = PARTITION_RULES if level == "partition" else TOP_RULES
        self.unit_list = PARTITION_UNITS if level == "partition" else TOP_UNITS
        self.macro_cone = PARTITION_MACRO_CONE if level == "partition" else TOP_MACRO_CONE
        self.drivers = defaultdict(list)   # net -> [(inst, pin)]
        self.sinks = defaultdict(list)     # net -> [(inst, pin)]
        self.in_ports = set()
        self.out_ports = set()
        for port, d in nl.ports.items():
            if d == "input":
                self.in_ports.add(port)
            elif d == "output":
                self.out_ports.add(port)
        for inst, (cell, conns) in nl.insts.items():
            lc = cells.get(cell)
            for pin, net in conns.items():
                if net is None:
                    continue
                d = lc.direction(pin) if lc else None
                if d == "output":
                    self.drivers[net].append((inst, pin))
                elif d == "input":
                    self.sinks[net].append((inst, pin))
                elif d == "inout":
                    self.drivers[net].append((inst, pin))
                    self.sinks[net].append((inst, pin))
        self.kind = {}
        for inst, (cell, conns) in nl.insts.items():
            self.kind[inst] = self.kind_of(cell)
        for inst, row in inst_rows.items():
            if inst not in self.kind:
                self.kind[inst] = self.kind_of(row["cell"])

    def kind_of(self, cell):
        lc = self.cells.get(cell)
        if PHYSICAL_CELL_RE.match(cell):
            return "physical"
        if lc is None:
            return "unknown"
        if lc.macro:
            return "partition" if cell == "mbf_partition" else "sram"
        if lc.icg:
            return "icg"
        if lc.ff or lc.latch:
            return "reg"
        if cell.startswith("sg13g2_tie"):
            return "tie"
        return "comb"

    # clock network -------------------------------------------------------

    def trace_clocks(self, roots):
        """Walk each clock from its port through buffers, inverters and gates.
        Returns the clock tree cells, and for each clock sink (register,
        gate, macro or partition pin) the nearest gate above it (or the root)."""
        tree = {}           # inst -> root
        gate_of = {}        # (inst, pin) -> (root, gate or None)
        odd = []            # cells on a clock net that are neither buffer, inverter nor gate
        for root in roots:
            if root not in self.in_ports:
                continue
            stack = [(root, None)]
            seen = set()
            while stack:
                net, gate = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                for inst, pin in self.sinks.get(net, []):
                    kind = self.kind.get(inst)
                    cell = self.nl.insts[inst][0]
                    if kind == "icg":
                        if pin == "CLK":
                            gate_of[(inst, pin)] = (root, gate)
                            for onet in self.outputs(inst):
                                stack.append((onet, inst))
                        continue
                    if kind in ("reg", "sram", "partition"):
                        gate_of[(inst, pin)] = (root, gate)
                        continue
                    if kind == "comb":
                        lc = self.cells[cell]
                        funcs = [p["function"] for p in lc.pins.values() if p["dir"] == "output"]
                        if not all(f and re.fullmatch(r"!?\(?A\)?'?", f.replace(" ", "")) for f in funcs):
                            odd.append(inst)
                        tree[inst] = root
                        for onet in self.outputs(inst):
                            stack.append((onet, gate))
        return tree, gate_of, odd

    def outputs(self, inst):
        cell, conns = self.nl.insts[inst]
        lc = self.cells.get(cell)
        return [net for pin, net in conns.items() if net is not None and lc and lc.direction(pin) == "output"]

    def inputs(self, inst):
        cell, conns = self.nl.insts[inst]
        lc = self.cells.get(cell)
        return [net for pin, net in conns.items() if net is not None and lc and lc.direction(pin) == "input"]

    # cones -----------------------------------------------------------------

    def cone(self, inst, named_unit, direction, limit=20000):
        """Units of the registers (gates and SRAMs) that the cone reaches at its
        first level with any, counted by pins. direction 'out' or 'in'."""
        frontier = self.outputs(inst) if direction == "out" else self.inputs(inst)
        seen_insts = {inst}
        seen_nets = set(frontier)
        visited = 0
        depth = 0
        self.last_ends = set()   # what else the cone met: ports, partitions, tie cells
        if self.kind.get(inst) == "tie" and direction == "in":
            self.last_ends.add("tie")
        while frontier:
            depth += 1
            hits = Counter()
            nxt = []
            for net in frontier:
                if direction == "out" and net in self.out_ports:
                    self.last_ends.add("output port")
                if direction == "in" and net in self.in_ports:
                    self.last_ends.add("input port")
                ends = self.sinks.get(net, []) if direction == "out" else self.drivers.get(net, [])
                for other, pin in ends:
                    kind = self.kind.get(other)
                    if kind == "partition":
                        self.last_ends.add("partition")
                        continue
                    if kind == "tie":
                        self.last_ends.add("tie")
                    if kind in ("reg", "icg", "sram"):
                        unit = named_unit.get(other)
                        if unit in self.macro_cone:
                            unit = self.macro_cone[unit]
                        if unit and unit not in ("spares",):
                            hits[unit] += 1
                        continue
                    if kind in ("comb", "tie") and other not in seen_insts and other not in self.clock_tree:
                        seen_insts.add(other)
                        visited += 1
                        for n2 in (self.outputs(other) if direction == "out" else self.inputs(other)):
                            if n2 not in seen_nets:
                                seen_nets.add(n2)
                                nxt.append(n2)
            if hits:
                return hits, depth
            if visited > limit:
                break
            frontier = nxt
        return Counter(), depth

    @staticmethod
    def classify_none(in_ends, out_ends):
        if "tie" in in_ends:
            src = "tie cells"
        elif "partition" in in_ends and "input port" in in_ends:
            src = "input ports and partitions"
        elif "partition" in in_ends:
            src = "partitions"
        elif "input port" in in_ends:
            src = "input ports"
        else:
            src = "nothing"
        if "partition" in out_ends and "output port" in out_ends:
            dst = "partitions and output ports"
        elif "partition" in out_ends:
            dst = "partitions"
        elif "output port" in out_ends:
            dst = "output ports"
        else:
            dst = "nothing"
        return f"from {src} to {dst}"

    def attribute(self, clock_tree):
        self.clock_tree = clock_tree
        self.none_class = {}
        named = {}
        how = {}
        for inst in self.kind:
            if self.kind[inst] == "partition":
                named[inst] = "partitions"
                how[inst] = "name"
                continue
            if self.kind[inst] == "physical":
                named[inst] = "physical"
                how[inst] = "physical"
                continue
            if inst in clock_tree:
                named[inst] = "clock_tree"
                how[inst] = "clock"
                continue
            unit = unit_by_name(inst, self.rules) if "." in inst or re.match(r"(row_fwd_out|col_fwd_out)\[|spare_", inst) else None
            if unit:
                named[inst] = unit
                how[inst] = "name"
        shares = {}      # inst -> {unit: fraction}
        ties = 0
        depth_hist = Counter()
        for inst, kind in self.kind.items():
            if inst in named:
                shares[inst] = {named[inst]: 1.0}
                continue
            if inst not in self.nl.insts:
                shares[inst] = {"none": 1.0}
                how[inst] = "none"
                continue
            hits, depth = self.cone(inst, named, "out")
            out_ends = self.last_ends
            mode = "output cone"
            if not hits:
                hits, depth = self.cone(inst, named, "in")
                in_ends = self.last_ends
                mode = "input cone"
            if not hits:
                shares[inst] = {"none": 1.0}
                how[inst] = "none"
                self.none_class[inst] = self.classify_none(in_ends, out_ends)
                continue
            depth_hist[(mode, min(depth, 6))] += 1
            best = max(hits.values())
            top = sorted(u for u, c in hits.items() if c == best)
            if len(top) > 1:
                ties += 1
            shares[inst] = {u: 1.0 / len(top) for u in top}
            how[inst] = mode
        self.shares = shares
        self.how = how
        self.ties = ties
        self.depth_hist = depth_hist
        return shares, how


def fmt_mw(w):
    return f"{w * 1e3:.3f}"


def pct(part, whole):
    return 100.0 * part / whole if whole else 0.0


def list_table(headers, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [headers] + rows:
        first = True
        for cell in row:
            text = str(cell).replace("\n", " ")
            lines.append(("   * - " if first else "     - ") + text)
            first = False
    return "\n".join(lines) + "\n"


def heading(text, char="="):
    return f"{text}\n{char * len(text)}\n"


# --------------------------------------------------------------------------
# the OpenROAD experiment


EXPERIMENT_TCL = r"""
# --- power_breakdown.py: experiment on a copy of sign-off's power.tcl ---
namespace eval ::pb {}
set ::pb::out [open {@OUT@} w]
proc ::pb::emit {args} { puts $::pb::out [join $args "\t"]; flush $::pb::out }
set ::pb::want [dict create]
set f [open {@REGS@}]
foreach line [split [read $f] "\n"] { if {$line ne ""} { dict set ::pb::want $line 1 } }
close $f
set ::pb::regs {}
set ::pb::macros {}
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    if {[string match RM_* $cell]} { lappend ::pb::macros $inst }
    if {[dict exists $::pb::want $name]} { lappend ::pb::regs $inst }
}
proc ::pb::name {inst} { return [string map {\\ {}} [get_full_name $inst]] }
proc ::pb::pins {inst pattern} {
    set r {}
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[regexp "^${pattern}\$" [get_property $pin lib_pin_name]]} { lappend r $pin }
    }
    return $r
}
proc ::pb::macro_power {tag} {
    foreach inst $::pb::macros {
        ::pb::emit MACRO $tag [::pb::name $inst] {*}[sta::instance_power $inst [sta::cmd_scene]]
    }
}
# zero the toggle rate of the pins, keep their duty; returns what to restore
# The values come from the annotation itself (get_property rounds the duty to three
# places, which would move every 'when' weight), and all are read before any is set.
proc ::pb::zero {pins {rate 0}} {
    set saved {}
    foreach pin $pins {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists ::so::activity($name)]} {
            set a $::so::activity($name)
        } else {
            set a [lrange [get_property $pin activity] 0 1]
        }
        lappend saved [list $pin [lindex $a 0] [lindex $a 1]]
    }
    foreach s $saved { sta::set_power_pin_activity [lindex $s 0] $rate [lindex $s 2] }
    return $saved
}
proc ::pb::restore {saved} {
    foreach s $saved { sta::set_power_pin_activity [lindex $s 0] [lindex $s 1] [lindex $s 2] }
}
set ::pb::t0 [clock seconds]
::pb::emit START [llength $::pb::regs] [llength $::pb::macros]
::pb::macro_power base
# the registers' clock pins: slews, then their power with the clock pins at rest
set ::pb::clkpins {}
foreach inst $::pb::regs {
    foreach pin [::pb::pins $inst CLK] {
        lappend ::pb::clkpins $pin
        ::pb::emit SLEW [::pb::name $inst] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
    }
}
# A toggle rate of 1e-3 per second instead of 0: OpenSTA weights an output pin's internal
# power by the toggle rates of its related pins, so at 0 the flop's Q would lose its own.
set saved [::pb::zero $::pb::clkpins 1e-3]
foreach inst $::pb::regs {
    ::pb::emit REGZERO [::pb::name $inst] {*}[sta::instance_power $inst [sta::cmd_scene]]
}
::pb::restore $saved
::pb::emit TIME regs [expr {[clock seconds] - $::pb::t0}]
# the SRAMs: one group of pins at rest at a time
foreach {tag pattern} {@GROUPS@} {
    if {$::pb::macros eq {}} break
    set pins {}
    foreach inst $::pb::macros { lappend pins {*}[::pb::pins $inst $pattern] }
    set saved [::pb::zero $pins]
    ::pb::macro_power $tag
    ::pb::restore $saved
    ::pb::emit TIME $tag [expr {[clock seconds] - $::pb::t0}]
}
::pb::macro_power check
close $::pb::out
"""


def run_experiment(run, out, reg_names, power_tcl_text):
    sta_dir = out / "sta"
    sta_dir.mkdir(parents=True, exist_ok=True)
    regs_file = sta_dir / "registers.txt"
    regs_file.write_text("\n".join(sorted(reg_names)) + "\n")
    result = sta_dir / "experiment.tsv"
    text = power_tcl_text
    # keep sign-off's set-up up to its activity, then run the experiment
    marker = "source $::so::annotate"
    head, sep, _ = text.partition(marker)
    if not sep:
        raise SystemExit(f"{run}/power/power.tcl: no '{marker}' line; cannot build the experiment")
    head = head.replace("source ports.sdc", "source {" + str(run / "power" / "ports.sdc") + "}")
    head = re.sub(r'set ::so::here "[^"]*"', 'set ::so::here "' + str(sta_dir) + '"', head)
    groups = []
    for key, label, pattern in SRAM_GROUPS:
        groups += [key, "{" + pattern + "}"]
    groups += ["ALL_PINS", "{" + SRAM_ALL_PINS_RE + "}"]
    body = (EXPERIMENT_TCL.replace("@OUT@", str(result)).replace("@REGS@", str(regs_file))
            .replace("@GROUPS@", " ".join(groups)))
    script = head + sep + "\n" + body + '\n} ::so::error]} { puts "Error: $::so::error"; exit 1 }\nputs "SCRIPT FINISHED"\n'
    tcl = sta_dir / "experiment.tcl"
    tcl.write_text(script)
    log = sta_dir / "experiment.log"
    t0 = time.time()
    with open(log, "w") as f:
        proc = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(tcl)],
                              cwd=str(sta_dir), stdout=f, stderr=subprocess.STDOUT)
    if proc.returncode != 0 or "SCRIPT FINISHED" not in log.read_text():
        raise SystemExit(f"the experiment failed, see {log}")
    print(f"experiment: {time.time() - t0:.0f} s, {result}", file=sys.stderr)
    return result


def read_experiment(path):
    data = {"macro": defaultdict(dict), "slew": {}, "regzero": {}, "time": {}}
    if not path or not Path(path).exists():
        return None
    for line in Path(path).read_text().splitlines():
        f = line.split("\t")
        if f[0] == "MACRO":
            data["macro"][f[1]][f[2]] = [float(x) for x in f[3:7]]
        elif f[0] == "SLEW":
            data["slew"][f[1]] = (float(f[2]), float(f[3]))
        elif f[0] == "REGZERO":
            data["regzero"][f[1]] = [float(x) for x in f[2:6]]
        elif f[0] == "TIME":
            data["time"][f[1]] = float(f[2])
    return data


# --------------------------------------------------------------------------
# the breakdown of one level


def group_name(inst):
    base = inst.split("$")[0]
    base = re.sub(r"\[\d+\]", "[*]", base)
    base = re.sub(r"(\[\*\])+", "[*]", base)
    return base


def breakdown(args):
    run = Path(args.run).resolve()
    out = Path(args.out).resolve()
    if str(out).startswith(str(run) + os.sep) or out == run:
        raise SystemExit("the output must not be inside the run folder")
    out.mkdir(parents=True, exist_ok=True)
    if not (run / "report.json").exists():
        raise SystemExit(f"{run}/report.json: not there (yet); the power check has not finished")
    report = json.loads((run / "report.json").read_text())
    figures = report.get("figures", {})
    power_mw = figures["power_mw"]
    power_check = report.get("checks", {}).get("power", {})
    workload = ""
    for item in power_check.get("items", []):
        if item.get("name") == "total":
            workload = item["text"].split(" on the run ")[-1].split(",")[0]
    notes = power_check.get("notes", [])

    power_tcl_text, libs = read_power_tcl(run / "power" / "power.tcl")
    std_libs = [l for l in libs if "sg13g2_stdcell" in l] or [STDCELL_LIB]
    macro_libs = [l for l in libs if l not in std_libs]
    cells = load_cells(std_libs, macro_libs)
    nl = parse_verilog(run / "layout" / "final.v")
    act = read_activity(run / "activity" / "activity.tcl")
    rows = read_instances(run / "power" / "instances.tsv")
    d = Design(args.level, run, cells, nl, act, rows)

    roots = clock_ports(run)
    tree, gate_of, odd = d.trace_clocks(roots)
    shares, how = d.attribute(tree)

    regs = [i for i, k in d.kind.items() if k == "reg"]
    exp = None
    if args.reuse_sta:
        exp = read_experiment(out / "sta" / "experiment.tsv")
    elif not args.no_sta:
        exp = read_experiment(run_experiment(run, out, regs, power_tcl_text))

    level_sum = sum(r["total"] for r in rows.values())
    n_part = sum(1 for k in d.kind.values() if k == "partition")
    partition_figure_w = 0.0
    if n_part:
        partition_figure_w = (power_mw * 1e-3 - level_sum) / n_part
    own_w = level_sum
    total_w = power_mw * 1e-3

    # ---------------- by unit
    unit_power = defaultdict(lambda: defaultdict(float))
    unit_cells = Counter()
    how_power = defaultdict(float)
    how_cells = Counter()
    for inst, row in rows.items():
        sh = shares.get(inst, {"none": 1.0})
        for u, frac in sh.items():
            for key in ("internal", "switching", "leakage", "total"):
                unit_power[u][key] += frac * row[key]
            unit_cells[u] += frac
        h = how.get(inst, "none")
        how_power[h] += row["total"]
        how_cells[h] += 1
    if n_part:
        unit_power["partitions"]["total"] += n_part * partition_figure_w
    unit_rows = []
    unit_json = []
    for key, label in d.unit_list:
        p = unit_power.get(key)
        if not p and key not in ("none",):
            continue
        p = p or defaultdict(float)
        row = [label, f"{unit_cells[key]:.0f}", fmt_mw(p["total"]), f"{pct(p['total'], total_w):.2f}"]
        if n_part:
            row.append("-" if key == "partitions" else f"{pct(p['total'], own_w):.2f}")
        unit_rows.append(row)
        unit_json.append({"unit": key, "label": label, "cells": round(unit_cells[key], 2),
                          "internal_mw": p["internal"] * 1e3, "switching_mw": p["switching"] * 1e3,
                          "leakage_mw": p["leakage"] * 1e3, "total_mw": p["total"] * 1e3,
                          "pct_of_level": pct(p["total"], total_w),
                          "pct_of_own": None if (not n_part or key == "partitions") else pct(p["total"], own_w)})
    unit_sum = sum(p["total"] for p in unit_power.values())
    diff_pct = pct(unit_sum - total_w, total_w)
    total_row = ["total", f"{sum(unit_cells.values()):.0f}", fmt_mw(unit_sum), f"{pct(unit_sum, total_w):.2f}"]
    if n_part:
        total_row.append(f"{pct(own_w, own_w):.2f}")
    unit_rows.append(total_row)
    sign_row = ["report.json power_mw", "", f"{power_mw:.3f}", "100.00"] + (["-"] if n_part else [])
    unit_rows.append(sign_row)

    # ---------------- registers' clock pins
    reg_clk = {}
    reg_clk_measured = {}
    for inst in regs:
        cell = cells[d.nl.insts[inst][0]] if inst in d.nl.insts else cells.get(rows[inst]["cell"])
        inst_act = act.get(inst, {})
        slews = exp["slew"].get(inst) if exp else None
        p, parts = input_pin_power(cell, "CLK", inst_act, slews)
        reg_clk[inst] = p
        if exp and inst in exp["regzero"] and inst in rows:
            reg_clk_measured[inst] = rows[inst]["internal"] - exp["regzero"][inst][0]
    clk_pin_est = sum(reg_clk.values())
    clk_pin_meas = sum(reg_clk_measured.values()) if reg_clk_measured else None
    slew_values = [s for i, s in (exp["slew"].items() if exp else [])
                   if i in reg_clk and act.get(i, {}).get("CLK", (0, 0))[0] > 0]

    # ---------------- by kind
    kinds = defaultdict(float)
    kind_cells = Counter()
    for inst, row in rows.items():
        k = d.kind.get(inst, "unknown")
        dyn = row["internal"] + row["switching"]
        kinds["leakage"] += row["leakage"]
        if k == "sram":
            kinds["sram"] += dyn
            kind_cells["sram"] += 1
        elif inst in tree:
            kinds["clock_buffers"] += dyn
            kind_cells["clock_buffers"] += 1
        elif k == "icg":
            kinds["clock_gates"] += dyn
            kind_cells["clock_gates"] += 1
        elif k == "reg":
            kinds["reg_clock"] += reg_clk.get(inst, 0.0)
            kinds["reg_data"] += dyn - reg_clk.get(inst, 0.0)
            kind_cells["reg"] += 1
        elif k == "partition":
            pass
        else:
            kinds["comb"] += dyn
            kind_cells["comb"] += 1
    clock_net = kinds["clock_buffers"] + kinds["clock_gates"] + kinds["reg_clock"]
    kind_list = [
        ("clock", "clock network", clock_net,
         f"{kind_cells['clock_buffers']} buffers {fmt_mw(kinds['clock_buffers'])}, "
         f"{kind_cells['clock_gates']} gates {fmt_mw(kinds['clock_gates'])}, "
         f"{kind_cells['reg']} registers' clock pins {fmt_mw(kinds['reg_clock'])}"),
        ("reg_data", "registers' data", kinds["reg_data"], "the registers' power less their clock pins"),
        ("comb", "combinational logic (repair buffers included)", kinds["comb"],
         f"{kind_cells['comb']} cells, ties and spares included"),
        ("sram", "SRAM", kinds["sram"], f"{kind_cells['sram']} macros"),
        ("leakage", "leakage", kinds["leakage"], "all cells and macros"),
    ]
    if n_part:
        kind_list.append(("partitions", "partitions (hardened, from their run)", n_part * partition_figure_w,
                          f"{n_part} x {partition_figure_w * 1e3:.3f} mW"))
    kind_rows = []
    kind_json = []
    ksum = 0.0
    for key, label, w, note in kind_list:
        ksum += w
        row = [label, fmt_mw(w), f"{pct(w, total_w):.2f}"]
        if n_part:
            row.append("-" if key == "partitions" else f"{pct(w, own_w):.2f}")
        row.append(note)
        kind_rows.append(row)
        kind_json.append({"kind": key, "label": label, "mw": w * 1e3, "pct_of_level": pct(w, total_w),
                          "pct_of_own": None if (not n_part or key == "partitions") else pct(w, own_w),
                          "note": note})
    kdiff_pct = pct(ksum - total_w, total_w)
    kind_rows.append(["total", fmt_mw(ksum), f"{pct(ksum, total_w):.2f}"] + (["100.00"] if n_part else []) + [""])
    kind_rows.append(["report.json power_mw", f"{power_mw:.3f}", "100.00"] + (["-"] if n_part else []) + [""])

    # the same instances in OpenSTA's groups, against report.json
    groups = defaultdict(float)
    for inst, row in rows.items():
        k = d.kind.get(inst, "unknown")
        if k == "sram":
            groups["macro"] += row["total"]
        elif inst in tree or k == "icg":
            groups["clock"] += row["total"]
        elif k == "reg":
            groups["sequential"] += row["total"]
        elif k == "partition":
            groups["macro"] += 0.0
        else:
            groups["combinational"] += row["total"]
    groups["macro"] += n_part * partition_figure_w
    group_check = []
    for key in ("clock", "sequential", "combinational", "macro"):
        fig = figures.get(f"{key}_power_mw")
        group_check.append([key, fmt_mw(groups[key]), "-" if fig is None else f"{fig:.3f}"])

    # ---------------- SRAMs
    sram = sram_section(d, rows, act, cells, exp, figures, workload)

    # ---------------- clock gating
    gating = gating_section(d, tree, gate_of, act, rows, reg_clk, shares, roots)

    # ---------------- write
    meta = {
        "level": args.level,
        "run": str(run),
        "instance": args.instance,
        "workload": workload,
        "notes": notes,
        "power_mw": power_mw,
        "instances_tsv_sum_mw": level_sum * 1e3,
        "partitions": n_part,
        "partition_figure_mw": partition_figure_w * 1e3 if n_part else None,
        "own_power_mw": own_w * 1e3,
        "workload_ns": figures.get("workload_ns"),
        "clock_roots": roots,
    }
    none_classes = defaultdict(lambda: [0, 0.0])
    for inst, cls in d.none_class.items():
        none_classes[cls][0] += 1
        none_classes[cls][1] += rows.get(inst, {}).get("total", 0.0)
    attribution = {
        "by": {h: {"cells": how_cells[h], "mw": how_power[h] * 1e3} for h in how_cells},
        "none_classes": {k: {"cells": v[0], "mw": v[1] * 1e3} for k, v in
                         sorted(none_classes.items(), key=lambda kv: -kv[1][1])},
        "ties_split": d.ties,
        "odd_clock_cells": odd,
        "unattributed_mw": how_power.get("none", 0.0) * 1e3,
        "unattributed_cells": how_cells.get("none", 0),
    }
    regclk = {
        "method": ("Liberty internal power of the CLK pin (mean of rise and fall tables at the pin's "
                   "slew from the same timer, each 'when' weighted by its duty under independence), "
                   "times the CLK pin's toggle rate from activity.tcl") if exp else
                  (f"Liberty internal power of the CLK pin at a fixed slew of {FIXED_CLK_SLEW_NS} ns, "
                   "times the CLK pin's toggle rate from activity.tcl"),
        "estimate_mw": clk_pin_est * 1e3,
        "measured_mw": None if clk_pin_meas is None else clk_pin_meas * 1e3,
        "slew_ns_min": min(min(s) for s in slew_values) if slew_values else None,
        "slew_ns_max": max(max(s) for s in slew_values) if slew_values else None,
    }
    data = {"meta": meta, "units": unit_json, "unit_total_mw": unit_sum * 1e3, "unit_diff_pct": diff_pct,
            "kinds": kind_json, "kind_total_mw": ksum * 1e3, "kind_diff_pct": kdiff_pct,
            "opensta_groups": {k: groups[k] * 1e3 for k in groups},
            "attribution": attribution, "register_clock_pins": regclk,
            "sram": sram["json"], "gating": gating["json"]}
    (out / "breakdown.json").write_text(json.dumps(data, indent=1) + "\n")

    rst = []
    title = f"Power breakdown: {args.level} {args.instance or ''}".rstrip()
    rst.append(heading(title, "="))
    rst.append(f"Run folder ``{run}``, workload ``{workload}``, window {figures.get('workload_ns', 0):.0f} ns. "
               f"Sign-off's total (report.json power_mw) is {power_mw:.3f} mW"
               + (f"; the sum of instances.tsv is {level_sum * 1e3:.3f} mW and each of the {n_part} "
                  f"partitions counts with {partition_figure_w * 1e3:.3f} mW of its own run, so the "
                  f"level's own power is {own_w * 1e3:.3f} mW." if n_part else
                  f"; the sum of instances.tsv is {level_sum * 1e3:.3f} mW.") + "\n")
    for note in notes:
        rst.append(f"- {note}\n")
    rst.append("\n")
    rst.append(heading("By unit", "-"))
    headers = ["unit", "cells", "mW", "% of level"] + (["% of own"] if n_part else [])
    rst.append(list_table(headers, unit_rows))
    rst.append("\n")
    rst.append(diff_text(unit_sum, total_w, diff_pct) + "\n\n")
    by = attribution["by"]

    def by_text(h):
        e = by.get(h, {"cells": 0, "mw": 0.0})
        return f"{e['cells']} cells, {e['mw']:.3f} mW"
    rst.append(
        "Instances with a hierarchical name (registers, clock gates, SRAMs and the cells named after "
        f"them) go to their unit by name ({by_text('name')}). Clock tree cells are found by walking each "
        f"clock ({', '.join(roots)}) from its port through buffers, inverters and gates ({by_text('clock')}). "
        "Every other cell goes to the unit of the registers, gates or SRAMs that its output cone in "
        "final.v reaches first (breadth first, counted by pins; a tie splits the cell evenly; an SRAM "
        "counts for its unit's logic) "
        f"({by_text('output cone')}), or, when it reaches none, to that of its input cone "
        f"({by_text('input cone')}). {d.ties} cells were split between tied units. "
        f"Cells whose cones reach no register either way cannot be attributed: {by_text('none')} "
        f"({pct(how_power.get('none', 0.0), total_w):.3f}% of the level). "
        + (f"Fill, decap and antenna cells: {by_text('physical')}." if how_cells.get('physical') else "")
        + "\n\n")
    if attribution["none_classes"]:
        rst.append("The cells that reach no register, by what their input and output cones reach:\n\n")
        rst.append(list_table(["cones", "cells", "mW"],
                              [[k, str(v["cells"]), f"{v['mw']:.3f}"] for k, v in attribution["none_classes"].items()]))
        rst.append("\n")
    rst.append(heading("By kind", "-"))
    headers = ["kind", "mW", "% of level"] + (["% of own"] if n_part else []) + ["made of"]
    rst.append(list_table(headers, kind_rows))
    rst.append("\n")
    rst.append(diff_text(ksum, total_w, kdiff_pct) + "\n\n")
    rst.append(
        "Leakage is a kind of its own, so the other kinds hold internal and switching power only. "
        "The clock network is the clock tree's buffers, the clock gates and the registers' clock pins; "
        "the switching power of a clock net belongs to its driver, so the wires and the clock pins' "
        "capacitance are in the buffers' and gates' figures. "
        f"Registers' clock pins: {regclk['method']}"
        + (f" (slews {regclk['slew_ns_min'] * 1e3:.0f} to {regclk['slew_ns_max'] * 1e3:.0f} ps)" if regclk['slew_ns_min'] is not None else "")
        + f": {regclk['estimate_mw']:.3f} mW."
        + (f" Check: the experiment sets the toggle rate of every register's CLK pin to 1e-3 per second "
           "(duty kept; at zero OpenSTA would also drop the Q pin's internal power, which it weights by the "
           "toggle rates of the pins it is related to) and recomputes the registers. Their internal power "
           f"falls by {regclk['measured_mw']:.3f} mW, which is what sign-off counted for the clock pins."
           if regclk['measured_mw'] is not None else "")
        + "\n\n")
    rst.append("The same instances in OpenSTA's groups, against report.json:\n\n")
    rst.append(list_table(["group", "mW here", "report.json"], group_check))
    rst.append("\n")
    rst.append(sram["rst"])
    rst.append(gating["rst"])
    (out / "breakdown.rst").write_text("".join(rst))
    print(f"{out / 'breakdown.rst'}: {power_mw:.3f} mW, units {unit_sum * 1e3:.3f} mW ({diff_pct:+.3f}%)", file=sys.stderr)


def diff_text(total, reference, diff_pct):
    if abs(diff_pct) <= DIFF_LIMIT_PCT:
        return (f"The rows add up to {total * 1e3:.3f} mW, {diff_pct:+.3f}% from report.json's "
                f"{reference * 1e3:.3f} mW (within {DIFF_LIMIT_PCT:.0f}%).")
    return (f"**The rows add up to {total * 1e3:.3f} mW, {diff_pct:+.2f}% from report.json's "
            f"{reference * 1e3:.3f} mW.** Cause: instances.tsv does not hold the whole figure "
            "(a hardened block counted from another run, or instances left out of the table).")


def sram_section(d, rows, act, cells, exp, figures, workload):
    macros = sorted(i for i, k in d.kind.items() if k == "sram")
    out_json = {"macros": []}
    if not macros:
        return {"rst": "", "json": out_json}
    window_ns = figures.get("workload_ns") or 0.0
    cycles = window_ns / PERIOD_NS if window_ns else 0.0
    test = "mbist" in (workload or "")
    rst = [heading("SRAMs", "-")]
    liberty_rows = []
    exp_rows = []
    exact_rows = []
    for inst in macros:
        cell = cells[rows[inst]["cell"]]
        ia = act.get(inst, {})
        row = rows[inst]
        parts = {}
        conds = {}
        for key, label, pattern in SRAM_GROUPS:
            total = 0.0
            for pin in cell.pins:
                if re.fullmatch(pattern, pin) and cell.pins[pin]["dir"] == "input":
                    p, pp = input_pin_power(cell, pin, ia)
                    total += p
                    if key in ("A_CLK", "A_BIST_CLK"):
                        for c in pp:
                            conds[(key, c["when"])] = c
            parts[key] = total
        access = parts["A_CLK"] + parts["A_BIST_CLK"]
        disabled = sum(c["power_w"] for (k, w), c in conds.items()
                       if re.match(r"\s*!\s*A_(BIST_)?MEN", w or ""))
        pins = sum(parts[k] for k, _, _ in SRAM_PIN_GROUPS)
        rest = row["total"] - access - pins
        mrow = {"instance": inst, "signoff": {k: row[k] * 1e3 for k in ("internal", "switching", "leakage", "total")},
                "liberty_mw": {k: v * 1e3 for k, v in parts.items()},
                "clock_conditions": [{"pin": k, "when": w, "energy_pj": c["energy_pj"], "duty_independent": c["duty"],
                                      "mw": c["power_w"] * 1e3} for (k, w), c in conds.items()],
                "access_mw": access * 1e3, "disabled_edges_mw": disabled * 1e3, "pins_mw": pins * 1e3}
        liberty_rows.append([inst, fmt_mw(row["total"]), fmt_mw(access - disabled), fmt_mw(disabled),
                             *[fmt_mw(parts[k]) for k, _, _ in SRAM_PIN_GROUPS if k != "A_DLY"],
                             fmt_mw(row["switching"]), fmt_mw(row["leakage"]),
                             fmt_mw(rest - row["switching"] - row["leakage"])])
        # experiment
        if exp:
            base = exp["macro"].get("base", {}).get(inst)
            meas = {}
            for key, label, pattern in SRAM_GROUPS + [("ALL_PINS", "all pins", "")]:
                z = exp["macro"].get(key, {}).get(inst)
                if base and z:
                    meas[key] = base[3] - z[3]
            mrow["experiment_base_mw"] = base[3] * 1e3 if base else None
            mrow["experiment_drop_mw"] = {k: v * 1e3 for k, v in meas.items()}
            exp_rows.append([inst, fmt_mw(row["total"]), fmt_mw(base[3]) if base else "-",
                             fmt_mw(meas.get("A_CLK", 0) + meas.get("A_BIST_CLK", 0)),
                             fmt_mw(meas.get("A_DIN", 0)), fmt_mw(meas.get("A_ADDR", 0)), fmt_mw(meas.get("A_BM", 0)),
                             fmt_mw(meas.get("A_WEN", 0) + meas.get("A_REN", 0) + meas.get("A_MEN", 0)),
                             fmt_mw(meas.get("BIST_DATA", 0) + meas.get("BIST_CTRL", 0)),
                             fmt_mw(meas.get("ALL_PINS", 0)),
                             f"{pct(meas.get('ALL_PINS', 0), row['total']):.1f}"])
        # exact access energy from the schedule
        ex = exact_access(inst, ia, cycles, test, d.level)
        if ex:
            mrow["exact"] = ex
            exact_rows.append([inst, ex["schedule"], fmt_mw(ex["access_w"]), fmt_mw(ex["disabled_w"]),
                               fmt_mw(access - disabled), fmt_mw(disabled),
                               fmt_mw((access - disabled) - ex["access_w"]),
                               fmt_mw(pins), fmt_mw(row["total"] - row["leakage"] - row["switching"]
                                                    - ex["access_w"] - ex["disabled_w"])])
        out_json["macros"].append(mrow)
    pin_heads = [label for k, label, _ in SRAM_PIN_GROUPS if k != "A_DLY"]
    rst.append("Sign-off's figure of each macro, split by the Liberty. The clock pins' part is OpenSTA's sum over "
               "the pin's 'when' groups of the mean of rise and fall energy, times the duty of the 'when' with "
               "A_MEN, A_WEN and A_REN taken as independent, times the clock's toggle rate; 'disabled' is the "
               "part under !A_MEN (and !A_BIST_MEN). Every other input pin counts its own internal power "
               "(scalar energies, weighted by A_MEN) at its toggle rate. mW:\n\n")
    rst.append(list_table(["macro", "sign-off", "clock access", "clock disabled"] + pin_heads
                          + ["switching (A_DOUT nets)", "leakage", "left over"], liberty_rows))
    rst.append("\n")
    if exp_rows:
        rst.append("The experiment: a copy of power.tcl, with the same libraries, parasitics and activity, sets "
                   "the toggle rate of one group of macro pins to zero (duty kept, so every 'when' keeps its "
                   "weight), recomputes the macros and restores the pins. The drop of each macro's total (mW):\n\n")
        rst.append(list_table(["macro", "sign-off", "copy", "clock pins", "A_DIN", "A_ADDR", "A_BM",
                               "A_WEN, A_REN, A_MEN", "BIST data and control", "all but the clocks",
                               "% of sign-off"], exp_rows))
        rst.append("\n")
        worst = 0.0
        for inst in macros:
            for tag in ("base", "check"):
                v = exp["macro"].get(tag, {}).get(inst)
                if v:
                    worst = max(worst, abs(v[3] - rows[inst]["total"]))
        out_json["experiment_worst_difference_mw"] = worst * 1e3
        rst.append(f"Before the first group and after the last is restored, the copy gives every macro sign-off's "
                   f"figure (largest difference {worst * 1e3:.2e} mW).\n\n")
        allpins = sum(m.get("experiment_drop_mw", {}).get("ALL_PINS", 0) for m in out_json["macros"])
        total = sum(rows[m]["total"] for m in macros) * 1e3
        out_json["pin_power_counted_mw"] = allpins
        liberty_pins = sum(m["pins_mw"] for m in out_json["macros"])
        out_json["pin_power_liberty_mw"] = liberty_pins
        if liberty_pins < 1e-3:
            rst.append(f"The macros' pins hardly toggle in this run (the Liberty gives them {liberty_pins:.4f} mW, "
                       f"the experiment {allpins:.4f} mW), so it cannot show whether sign-off counts them.\n\n")
        elif allpins > 0.5 * liberty_pins:
            rst.append(f"Sign-off's figure does count the pins' power: with all pins but the clocks at rest the "
                       f"macros fall by {allpins:.3f} mW of {total:.3f} mW ({pct(allpins, total):.1f}%), as the "
                       f"Liberty's pin energies give ({liberty_pins:.3f} mW).\n\n")
        else:
            rst.append(f"With all pins but the clocks at rest the macros fall by only {allpins:.4f} mW, where the "
                       f"Liberty's pin energies give {liberty_pins:.3f} mW: sign-off's figure does not count the "
                       "pins' power.\n\n")
    if exact_rows:
        rst.append("The access energy counted exactly from the schedule, against the same under OpenSTA's "
                   f"independent 'when' weights (Liberty A_CLK energies {E_WRITE_PJ} pJ a write and {E_READ_PJ} pJ "
                   "a read). mW:\n\n")
        rst.append(list_table(["macro", "schedule", "exact access", "exact disabled edges",
                               "sign-off access", "sign-off disabled edges", "sign-off access less exact",
                               "sign-off pin power", "sign-off less exact (dynamic)"], exact_rows))
        rst.append("\n")
        first = out_json["macros"][0]
        states = first["exact"]["states"]
        wrows = []
        for c in first["clock_conditions"]:
            key = c["pin"] + ": " + when_state(c["when"])
            exact = states.get(key, 0.0)
            if c["energy_pj"] == 0 and exact == 0:
                continue
            rate = 1e3 / PERIOD_NS * 1e6 * 2  # clock toggles per second
            wrows.append([c["pin"], c["when"], f"{2 * c['energy_pj']:.4f}", f"{c['duty_independent']:.4f}",
                          f"{exact:.4f}", f"{c['mw']:.4f}", f"{c['energy_pj'] * 1e-12 * exact * rate * 1e3:.4f}"])
        first["clock_state_weights"] = wrows
        rst.append(f"How the independent weights err, on {first['instance']}: each 'when' of the clock pins, its "
                   "energy per rising edge, the weight OpenSTA gives it from the pins' duties, the fraction of the "
                   "window's clock edges in which the pins are really in that state (from the schedule), and the "
                   "power under each weight (mW):\n\n")
        rst.append(list_table(["pin", "when", "pJ per edge", "weight (independent)", "fraction (schedule)",
                               "mW (independent)", "mW (schedule)"], wrows))
        rst.append("\n")
    out_json["test_workload"] = test
    return {"rst": "".join(rst), "json": out_json}


def exact_access(inst, ia, cycles, test, level):
    """Access energy of a delay bank from its schedule; None where there is no fixed schedule."""
    if level != "partition" or not cycles:
        return None
    f = 1e3 / PERIOD_NS * 1e6  # cycles per second
    men = ia.get("A_MEN", (0, 0))[1]
    wen = ia.get("A_WEN", (0, 0))[1]
    # mission port: in each period 2 writes and 2 reads (A_MEN high four cycles, A_WEN in the
    # two writes) and 4 idle cycles with A_REN high (!A_MEN & !A_WEN & A_REN, 0.3104 pJ).
    # While the test owns the bank, A_MEN is low and A_WEN and A_REN follow the schedule.
    e_idle_ren = 0.3104
    e_idle_wen = 0.5268
    if not test:
        per_period = 2 * E_WRITE_PJ + 2 * E_READ_PJ
        idle = 4 * e_idle_ren
        return {"schedule": "2 writes and 2 reads per 8 cycles",
                "writes_per_period": 2, "reads_per_period": 2,
                "access_w": per_period * 1e-12 * f / 8, "disabled_w": idle * 1e-12 * f / 8,
                # the fraction of clock edges in each state of the mission port's enables
                "states": {"A_CLK: MEN WEN !REN": 2 / 8, "A_CLK: MEN !WEN REN": 2 / 8,
                           "A_CLK: !MEN !WEN REN": 4 / 8,
                           "A_BIST_CLK: !MEN !WEN !REN": 1.0}}
    n = cycles
    mission_en = men * n            # cycles with A_MEN high, half writes and half reads
    wen_cycles = wen * n            # cycles with A_WEN high (the schedule's writes)
    mission_w = mission_en / 2
    mission_r = mission_en / 2
    bist_w = TEST_WORDS * TEST_WRITES_PER_WORD
    bist_r = TEST_WORDS * TEST_READS_PER_WORD
    energy = (mission_w + bist_w) * E_WRITE_PJ + (mission_r + bist_r) * E_READ_PJ
    disabled = (wen_cycles - mission_w) * e_idle_wen + (n - mission_en - (wen_cycles - mission_w)) * e_idle_ren
    window_s = n * PERIOD_NS * 1e-9
    idle_wen = wen_cycles - mission_w
    idle_ren = n - mission_en - idle_wen
    return {"schedule": f"test: {bist_w} writes and {bist_r} reads on the BIST port, "
                        f"{mission_en:.0f} mission accesses",
            "bist_writes": bist_w, "bist_reads": bist_r, "mission_accesses": mission_en,
            "access_w": energy * 1e-12 / window_s, "disabled_w": disabled * 1e-12 / window_s,
            "states": {"A_CLK: MEN WEN !REN": mission_w / n, "A_CLK: MEN !WEN REN": mission_r / n,
                       "A_CLK: !MEN WEN !REN": idle_wen / n, "A_CLK: !MEN !WEN REN": idle_ren / n,
                       "A_BIST_CLK: MEN WEN !REN": bist_w / n, "A_BIST_CLK: MEN !WEN REN": bist_r / n,
                       "A_BIST_CLK: !MEN !WEN !REN": (n - bist_w - bist_r) / n}}


def when_state(expr):
    """'A_MEN  & !A_WEN & A_REN' -> 'MEN !WEN REN' (the BIST port's names alike)."""
    terms = [t.strip() for t in (expr or "").split("&")]
    out = []
    for t in terms:
        neg = t.startswith("!")
        name = t.lstrip("!").strip().replace("A_BIST_", "").replace("A_", "")
        out.append(("!" if neg else "") + name)
    return " ".join(out)


def gating_section(d, tree, gate_of, act, rows, reg_clk, shares, roots):
    short = {k: label.split(" (")[0] for k, label in d.unit_list}
    gates = sorted(i for i, k in d.kind.items() if k == "icg")
    behind = defaultdict(list)        # gate or root -> registers
    for (inst, pin), (root, gate) in gate_of.items():
        kind = d.kind.get(inst)
        if kind == "reg" and pin == "CLK":
            behind[gate or f"<{root}>"].append(inst)
    root_rate = {r: act.get("", {}).get(r, (0, 0))[0] for r in roots}
    gate_root = {}
    for (inst, pin), (root, gate) in gate_of.items():
        if d.kind.get(inst) == "icg":
            gate_root[inst] = root
    rows_out = []
    js = []
    every = []
    for g in [f"<{r}>" for r in roots] + gates:
        regs = behind.get(g, [])
        if g.startswith("<"):
            root = g[1:-1]
            frac = 1.0 if root_rate.get(root) else 0.0
            name = f"free-running {root}"
            unit = ", ".join(f"{short.get(u, u)} {c}" for u, c in Counter(
                max(shares.get(r, {"none": 1}), key=shares.get(r, {"none": 1}).get) for r in regs).most_common())
            gate_power = 0.0
        else:
            ga = act.get(g, {})
            clk_rate = ga.get("CLK", (0, 0))[0]
            frac = ga.get("GCLK", (0, 0))[0] / clk_rate if clk_rate else 0.0
            name = g
            units = Counter(max(shares.get(r, {"none": 1}), key=shares.get(r, {"none": 1}).get) for r in regs)
            unit = ", ".join(f"{short.get(u, u)} {c}" for u, c in units.most_common()) or "-"
            gate_power = rows.get(g, {}).get("total", 0.0)
        clkpins = sum(reg_clk.get(r, 0.0) for r in regs)
        rows_out.append([name, str(len(regs)), unit, f"{frac:.4f}", fmt_mw(clkpins), fmt_mw(gate_power)])
        js.append({"gate": name, "registers": len(regs), "units": unit, "pass_fraction": frac,
                   "register_clock_pins_mw": clkpins * 1e3, "gate_mw": gate_power * 1e3,
                   "groups": dict(Counter(group_name(r) for r in regs))})
    # the groups that take the clock in every cycle
    for g, regs in behind.items():
        if g.startswith("<"):
            frac = 1.0
        else:
            ga = act.get(g, {})
            frac = ga.get("GCLK", (0, 0))[0] / ga.get("CLK", (1, 1))[0] if ga.get("CLK", (0, 0))[0] else 0.0
        if frac < 0.999:
            continue
        group_clock_rate = root_rate.get(g[1:-1] if g.startswith("<") else gate_root.get(g), 0.0)
        grp = defaultdict(list)
        for r in regs:
            grp[group_name(r)].append(r)
        for name, members in grp.items():
            enable = sum(1 for r in members if "$_DFFE_" in r or "$_SDFFE" in r)
            rates = [act.get(r, {}).get("CLK", (0, 0))[0] for r in members]
            qrates = [act.get(r, {}).get("Q", (0, 0))[0] for r in members]
            every.append({"group": name, "count": len(members), "clock": g,
                          "unit": short.get(max(shares.get(members[0], {"none": 1}),
                                                key=shares.get(members[0], {"none": 1}).get)),
                          "with_enable": enable,
                          "clock_pins_mw": sum(reg_clk.get(r, 0.0) for r in members) * 1e3,
                          "q_toggles_per_cycle": (sum(qrates) / len(qrates)) / (group_clock_rate / 2)
                          if qrates and group_clock_rate else 0.0})
    every.sort(key=lambda e: (-e["count"], e["group"]))
    rst = [heading("Clock gating", "-")]
    rst.append("Each clock gate (sg13g2_slgcp_1) and each free-running clock, the registers whose clock pin it "
               "reaches through the clock tree's buffers (up to the next gate), their unit, the fraction of the "
               "window's cycles in which it passes the clock (GCLK toggle rate over CLK toggle rate in "
               "activity.tcl), and the power of the registers' clock pins and of the gate itself (mW):\n\n")
    rst.append(list_table(["clock gate", "registers", "units", "passes", "registers' clock pins", "gate"], rows_out))
    rst.append("\n")
    if every:
        n_every = sum(e["count"] for e in every)
        n_load = sum(e["count"] - e["with_enable"] for e in every)
        rst.append(f"Register groups clocked in every cycle ({n_every} registers; {n_load} of them have no "
                   "enable and load in every cycle, the others hold through a feedback multiplexer). 'Q "
                   "toggles' is the mean toggles of a register's output per clock cycle:\n\n")
        rst.append(list_table(["group", "registers", "unit", "clock", "with enable", "clock pins (mW)", "Q toggles"],
                              [[e["group"], str(e["count"]), e["unit"], e["clock"], str(e["with_enable"]),
                                f"{e['clock_pins_mw']:.3f}", f"{e['q_toggles_per_cycle']:.3f}"] for e in every]))
        rst.append("\n")
    return {"rst": "".join(rst), "json": {"gates": js, "every_cycle": every}}


# --------------------------------------------------------------------------
# the die


def die(args):
    west = json.loads((Path(args.west) / "breakdown.json").read_text())
    east = json.loads((Path(args.east) / "breakdown.json").read_text())
    top = json.loads((Path(args.top) / "breakdown.json").read_text())
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    tm = top["meta"]
    own = tm["power_mw"] - tm["partitions"] * tm["partition_figure_mw"]
    w = west["meta"]["power_mw"]
    e = east["meta"]["power_mw"]
    total = 2 * w + 2 * e + own
    rows = [["NW and SW (2 x west run)", f"{2 * w:.3f}", f"{pct(2 * w, total):.2f}"],
            ["NE and SE (2 x east run)", f"{2 * e:.3f}", f"{pct(2 * e, total):.2f}"],
            ["top's own", f"{own:.3f}", f"{pct(own, total):.2f}"],
            ["die", f"{total:.3f}", "100.00"],
            ["top's power_mw (4 x its partition figure)", f"{tm['power_mw']:.3f}", "-"]]
    data = {"west_mw": w, "east_mw": e, "top_own_mw": own, "die_mw": total,
            "top_power_mw": tm["power_mw"], "top_partition_figure_mw": tm["partition_figure_mw"],
            "runs": {"west": west["meta"]["run"], "east": east["meta"]["run"], "top": tm["run"]}}
    (out / "die.json").write_text(json.dumps(data, indent=1) + "\n")
    text = heading("Die", "-") + (
        f"Die figure = 2 x NW + 2 x NE + the top's own power, where the top's own power is its power_mw "
        f"({tm['power_mw']:.3f} mW) less {tm['partitions']} x {tm['partition_figure_mw']:.3f} mW, the "
        f"partition figure it counted.\n\n") + list_table(["part", "mW", "%"], rows)
    (out / "die.rst").write_text(text)
    print(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, choices=["partition", "top", "die"])
    parser.add_argument("--run", help="the run folder (read only)")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--instance", default="", help="the partition's instance in the bench, for the title")
    parser.add_argument("--no-sta", action="store_true", help="skip the OpenROAD experiment")
    parser.add_argument("--reuse-sta", action="store_true", help="read OUT/sta/experiment.tsv from an earlier run")
    parser.add_argument("--west", help="die: output folder of the west partition's breakdown")
    parser.add_argument("--east", help="die: output folder of the east partition's breakdown")
    parser.add_argument("--top", help="die: output folder of the top's breakdown")
    args = parser.parse_args()
    if args.level == "die":
        if not (args.west and args.east and args.top):
            parser.error("--level die needs --west, --east and --top")
        die(args)
        return
    if not args.run:
        parser.error("--run is required")
    breakdown(args)


if __name__ == "__main__":
    main()
