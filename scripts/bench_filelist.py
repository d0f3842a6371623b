#!/usr/bin/env python3
# ===========================================================================
# bench_filelist.py  Simulator file list of the testbench from design.json
# ===========================================================================

import argparse
import json
import sys
import tomllib

# The clock gate wrapper instantiates a kit cell, so the kit's functional
# models come first. The simulator expands PDK_ROOT when it reads the list.
KIT_MODELS = [
    "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v",
    "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v",
]
# The testbench checks the SRAM selects during core reset only here, since
# the sign-off runs take a flattened design and bar names inside it.
DEFINES = ["+define+FUNCTIONAL", "+define+UNIT_DELAY=", "+define+SRAM_SELECT_CHECK"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", default="signoff/stromac.toml")
    parser.add_argument("--output", default="tb/stromac_tb.f")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)

    macro_models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    bench = design["bench"]
    includes = ["+incdir+" + folder for folder in design["inc"] + bench["inc"]]
    files = KIT_MODELS + macro_models + design["files"] + bench["files"]

    lines = [
        "// " + "=" * 75,
        "// stromac_tb.f  Testbench file list, generated from design.json",
        "// " + "=" * 75,
        "",
        "// Written by scripts/bench_filelist.py; edit design.json instead.",
        "",
    ]
    lines += DEFINES + includes + files
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
