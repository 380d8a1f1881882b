#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

VT_SUFFIXES = ("R", "L", "SL")
MODEL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
PHYSICAL = ("TAPCELL_WITH_FILLER", "DECAPx2b")


def main():
    parser = argparse.ArgumentParser(description="One simulation library of the kit's cell models for every Vt")
    parser.add_argument("model_dir", type=Path, help="the platform's verilog/stdcell folder")
    parser.add_argument("output", type=Path)
    parser.add_argument("--clock-to-q", default="0.05", help="flip-flop output delay in ns")
    options = parser.parse_args()

    primitives = {}
    modules = {}
    for file_name in MODEL_FILES:
        path = options.model_dir / file_name
        if not path.is_file():
            print("scan_models: FAIL, missing %s" % path)
            return 1
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.DOTALL | re.MULTILINE):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.DOTALL | re.MULTILINE):
            modules.setdefault(match.group(1), match.group(0))

    # CLOCK TO OUTPUT
    # The models have no delay, so a flop behind a clock gate could see its scan input change in the
    # same time step as its clock. A small delay on every flip-flop output removes that race.
    delayed = 0
    for stem, body in modules.items():
        if "altos_dff" not in body:
            continue
        body, count = re.subn(r"^(\s*)buf \((QN?), ", r"\1buf #(%s) (\2, " % options.clock_to_q, body,
                              flags=re.MULTILINE)
        if count != 1:
            print("scan_models: FAIL, %s has %d flip-flop outputs" % (stem, count))
            return 1
        modules[stem] = body
        delayed += 1

    for stem in PHYSICAL:
        modules.setdefault(stem, "module %s_ASAP7_75t_R;\nendmodule" % stem)

    lines = ["`timescale 1ns/10ps"]
    lines += primitives.values()
    for suffix in VT_SUFFIXES:
        for stem, body in modules.items():
            lines.append(body.replace("%s_ASAP7_75t_R" % stem, "%s_ASAP7_75t_%s" % (stem, suffix)))
    options.output.write_text("\n\n".join(lines) + "\n")
    print("scan_models: %d cells in %d Vt flavours, %d flip-flops delayed by %s ns, %d primitives" % (
        len(modules), len(VT_SUFFIXES), delayed, options.clock_to_q, len(primitives)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
