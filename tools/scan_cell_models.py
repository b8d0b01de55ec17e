#!/usr/bin/env python3
# ============================================================================
# scan_cell_models.py : simulation models for the cells of a netlist
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}

# The clock gate's Liberty view gives GCLK no function, so read_liberty
# skips it and the model is written here. The latch is open while CLK is low.
ICG_MODEL = """\
module {name} (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg    enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
"""


def cell_types(netlist):
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)$")
    types = {}
    with open(netlist) as file:
        for line in file:
            match = instance.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            name = match.group(1)
            empty = match.group(3).strip().startswith(")")
            types[name] = types.get(name, True) and empty
    return types


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    args = parser.parse_args()

    types = cell_types(args.netlist)
    provided = set()
    for model in args.models:
        with open(model) as file:
            provided.update(re.findall(r"^\s*module\s+(\w+)", file.read(), re.M))

    # Cells from Liberty
    wanted = sorted(name for name in types
                    if re.search(r"_ASAP7_75t_\w+$", name)
                    and not name.startswith("ICG") and not types[name]
                    and name not in provided)
    flavours = sorted({re.search(r"_ASAP7_75t_(\w+)$", name).group(1) for name in wanted})
    liberty_files = []
    for flavour in flavours:
        if flavour not in FLAVOURS:
            sys.exit(f"scan_cell_models: unknown flavour {flavour}")
        for group in GROUPS:
            found = sorted(glob.glob(os.path.join(
                args.liberty_dir, f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_*.lib*")))
            if not found:
                sys.exit(f"scan_cell_models: no {group} {FLAVOURS[flavour]} Liberty file")
            liberty_files.append(found[-1])

    liberty_output = args.output + ".liberty.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in liberty_files)
    script += "select -none\n"
    script += "".join(f"select -add {name}\n" for name in wanted)
    script += f"write_verilog -selected -noattr {liberty_output}\n"
    script_file = args.output + ".ys"
    with open(script_file, "w") as file:
        file.write(script)
    subprocess.run(["yosys", "-q", "-l", args.output + ".yosys.log", "-s", script_file],
                   check=True, stdout=subprocess.DEVNULL)
    with open(liberty_output) as file:
        liberty_text = file.read()
    provided.update(re.findall(r"^module\s+(\w+)", liberty_text, re.M))

    # Clock gates and physical-only cells
    extra = []
    for name in sorted(types):
        if name in provided:
            continue
        if name.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=name))
        elif types[name]:
            extra.append(f"module {name} ();\nendmodule\n")
        else:
            sys.exit(f"scan_cell_models: no model for {name}")
        provided.add(name)

    with open(args.output, "w") as file:
        file.write("// Written by tools/scan_cell_models.py from the ASAP7 Liberty files\n\n")
        file.write(liberty_text)
        file.write("\n")
        file.write("\n".join(extra))
        file.write("\n")
    os.remove(liberty_output)
    print(f"scan_cell_models: {len(types)} cell types, {len(wanted)} from Liberty, "
          f"{len(extra)} written here")


if __name__ == "__main__":
    main()
