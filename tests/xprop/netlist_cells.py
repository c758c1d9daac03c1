#!/usr/bin/env python3
"""Write the kit's cell models for every threshold flavour that a top netlist uses."""

import argparse
import os
import re
import sys

MODEL_FILES = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
FLAVOURS = ("R", "L", "SL")
BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+).*?^\s*end\1\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "asap7", "verilog", "stdcell"))
    args = parser.parse_args()

    modules = {}
    primitives = {}
    for name in MODEL_FILES:
        with open(os.path.join(args.models, name)) as stream:
            text = stream.read()
        for match in BLOCK.finditer(text):
            kind, block_name = match.groups()
            (modules if kind == "module" else primitives).setdefault(block_name, match.group(0).strip())
    if not modules:
        raise SystemExit(f"no cell models in {args.models}")

    # the kit models the regular threshold only, and the others differ in timing alone
    blocks = list(primitives.values())
    for flavour in FLAVOURS:
        for name, text in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                continue
            blocks.append(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text))
    with open(args.output, "w") as stream:
        stream.write("`timescale 1ns/1ps\n\n" + "\n\n".join(blocks) + "\n")
    print(f"{len(modules)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
