#!/usr/bin/env python3
"""Run-time copies of the SRAM views for synthesis and layout."""

import os
import re
import sys

SRAMS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")


def liberty_copy(text):
    # The 0.04 ns slew limit on address and mask pins is met by no cell of the library and stops
    # design repair at the slow corner. The constraints set a max transition on those pins instead.
    return re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)


def lef_copy(text):
    # The SRAM LEF has no antenna figures, so the router would not protect nets into the macro.
    # Every input pin gets the gate area that the antenna repair needs to see.
    return re.sub(r"(^\s*DIRECTION INPUT ;\s*\n)", r"\1      ANTENNAGATEAREA 0.06 ;\n", text, flags=re.M)


def main(out_dir):
    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros")
    os.makedirs(out_dir, exist_ok=True)
    for sram in SRAMS:
        with open(f"{kit}/lib/{sram}_TT_1p8V_25C.lib") as source:
            text = liberty_copy(source.read())
        with open(f"{out_dir}/{sram}_TT_1p8V_25C.lib", "w") as copy:
            copy.write(text)
        with open(f"{kit}/lef/{sram}.lef") as source:
            text = lef_copy(source.read())
        with open(f"{out_dir}/{sram}.lef", "w") as copy:
            copy.write(text)


if __name__ == "__main__":
    main(sys.argv[1])
