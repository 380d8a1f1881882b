#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
EXCLUDED = [("fill", re.compile(r"^FILLER")), ("tap", re.compile(r"^TAPCELL")), ("decap", re.compile(r"^DECAP"))]
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
                "assign", "parameter", "localparam", "logic", "genvar", "defparam"}
IDENTIFIER = r"[A-Za-z_][\w$]*"
INSTANCE = re.compile(r"^(%s)\s*(?:#\s*\(.*\))?\s*(%s)\s*(?:\[[^\]]*\])?\s*\((.*)\)$" % (IDENTIFIER, IDENTIFIER),
                      re.DOTALL)


class ParseError(Exception):
    pass


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


# VERILOG
# Escaped names may hold any character, so each becomes a plain token before the text is split.
def verilog_masters(path, top):
    text = read_text(path)
    escaped = []

    def hide(match):
        escaped.append(match.group(0))
        return " escaped_name_%d " % (len(escaped) - 1)

    text = re.sub(r"\\\S+", hide, text)

    def name_of(token):
        found = re.fullmatch(r"escaped_name_(\d+)", token)
        return escaped[int(found.group(1))][1:] if found else token

    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.MULTILINE)

    modules = {}
    position = 0
    for match in re.finditer(r"\bmodule\s+(\S+)(.*?)\bendmodule\b", text, re.DOTALL):
        between = text[position:match.start()].strip()
        if between:
            raise ParseError("text outside any module: %r" % between[:80])
        position = match.end()
        name = name_of(match.group(1))
        statements = match.group(2).split(";")
        leaves = Counter()
        for number, statement in enumerate(statements[1:], start=2):
            statement = " ".join(statement.split())
            if not statement:
                continue
            first = statement.split()[0]
            if first in DECLARATIONS:
                continue
            found = INSTANCE.match(statement)
            if not found:
                raise ParseError("module %s, statement %d not understood: %r" % (name, number, statement[:120]))
            leaves[name_of(found.group(1))] += 1
        modules[name] = leaves
    rest = text[position:].strip()
    if rest:
        raise ParseError("text outside any module: %r" % rest[:80])
    if not modules:
        raise ParseError("no module")

    # hierarchy from the top module down
    instantiated = {master for leaves in modules.values() for master in leaves}
    if top is None:
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise ParseError("top module is not unique (%s); give --top" % ", ".join(tops))
        top = tops[0]
    if top not in modules:
        raise ParseError("no module %s" % top)

    totals = Counter()
    expanding = []

    def expand(name, count):
        if name in expanding:
            raise ParseError("module %s instantiates itself" % name)
        expanding.append(name)
        for master, number in modules[name].items():
            if master in modules:
                expand(master, count * number)
            else:
                totals[master] += count * number
        expanding.pop()

    expand(top, 1)
    return totals


# DEF
def def_masters(path):
    text = read_text(path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.DOTALL | re.MULTILINE)
    if not section:
        raise ParseError("no COMPONENTS section")
    declared = int(section.group(1))
    totals = Counter()
    for entry in section.group(2).split(";"):
        fields = entry.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            raise ParseError("component entry not understood: %r" % " ".join(fields)[:120])
        totals[fields[2]] += 1
    if sum(totals.values()) != declared:
        raise ParseError("COMPONENTS declares %d, %d read" % (declared, sum(totals.values())))
    return totals


# PLACED DATABASE
# openroad counts the masters of the block and prints one line a master and a total.
ODB_SCRIPT = """
read_db $::env(SLVT_ODB)
set counts [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [[$inst getMaster] getName]
  incr total
}
dict for {name count} $counts {
  puts "MASTER $name $count"
}
puts "TOTAL $total"
"""


def odb_masters(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(ODB_SCRIPT)
        script.flush()
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                env={**os.environ, "SLVT_ODB": str(path)},
                                capture_output=True, text=True)
    if result.returncode != 0:
        raise ParseError("openroad failed: %s" % (result.stderr or result.stdout)[-400:])
    totals = Counter()
    declared = None
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "MASTER":
            totals[fields[1]] += int(fields[2])
        elif len(fields) == 2 and fields[0] == "TOTAL":
            declared = int(fields[1])
    if declared is None or declared != sum(totals.values()):
        raise ParseError("openroad gave no total or a total that does not match its masters")
    return totals


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a netlist (.v), "
                                                 "DEF (.def) or database (.odb), each optionally .gz but the database")
    parser.add_argument("design", type=Path)
    parser.add_argument("--limit", type=float, default=0.35, help="largest SLVT share that passes")
    parser.add_argument("--top", help="top module of a Verilog netlist with several roots")
    options = parser.parse_args()

    path = options.design
    kind = path.name[:-3] if path.name.endswith(".gz") else path.name
    try:
        if not path.is_file():
            raise ParseError("no such file")
        if kind.endswith(".v"):
            masters = verilog_masters(path, options.top)
        elif kind.endswith(".def"):
            masters = def_masters(path)
        elif path.name.endswith(".odb"):
            masters = odb_masters(path)
        else:
            raise ParseError("unknown format, expected .v, .def or .odb")
    except (ParseError, OSError, UnicodeDecodeError) as error:
        print("slvt_share: FAIL %s: %s" % (path, error))
        return 1

    # CLASSES
    vt = Counter()
    excluded = Counter()
    macros = Counter()
    unmapped = []
    for master, count in masters.items():
        kind_name = next((name for name, pattern in EXCLUDED if pattern.search(master)), None)
        if kind_name:
            excluded[kind_name] += count
        elif STANDARD_CELL.search(master):
            vt[VT_NAMES[STANDARD_CELL.search(master).group(1)]] += count
        elif master.startswith("$"):
            unmapped.append(master)
        else:
            macros[master] += count

    cells = sum(vt.values())
    print("slvt_share: %s" % path)
    print("  standard cells %d: %s" % (cells, ", ".join("%s %d" % (name, vt[name]) for name in ("LVT", "RVT", "SLVT", "SRAM"))))
    print("  left out: fill %d, tap %d, decap %d, other masters %s" % (
        excluded["fill"], excluded["tap"], excluded["decap"],
        ", ".join("%s x%d" % item for item in sorted(macros.items())) or "none"))

    if unmapped:
        print("slvt_share: FAIL, masters that are no kit cell: %s" % ", ".join(sorted(unmapped)[:10]))
        return 1
    if cells == 0:
        print("slvt_share: FAIL, no standard cells found")
        return 1
    share = vt["SLVT"] / cells
    verdict = "PASS" if share <= options.limit else "FAIL"
    print("slvt_share: %s %.2f%% SLVT of %d standard cells (limit %.0f%%)" % (verdict, 100 * share, cells,
                                                                              100 * options.limit))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
