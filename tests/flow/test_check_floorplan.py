#!/usr/bin/env python3
"""The floorplan check must fail on a placed design that breaks the plan."""

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/sky130hd/lef")
BUILD = os.environ.get("BUILD_DIR", os.path.join(ROOT, "build"))
LEFS = [os.path.join(PLATFORM, "sky130_fd_sc_hd.tlef"), os.path.join(PLATFORM, "sky130_fd_sc_hd_merged.lef"),
        os.path.join(BUILD, "kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
        os.path.join(BUILD, "kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef")]
PLACED = os.path.join(BUILD, "place/sumbawa_cal.def")


def unturned_state_macro(text):
    # The first state macro stands upright, with its address face to the west.
    return re.sub(r"(sky130_sram_1kbyte_1rw1r_32x256_8 \+ FIXED \( \d+ \d+ \) )F?E ;", r"\1N ;", text, count=1)


def north_bus_pin(text):
    # rc_in[0] leaves the west edge for the top edge.
    die_top = re.search(r"DIEAREA \( 0 0 \) \( \d+ (\d+) \)", text).group(1)
    return re.sub(r"(- rc_in\[0\] [^;]*?\+ (PLACED|FIXED) \( )\d+ \d+ \) \w+", rf"\g<1>1200000 {die_top} ) S",
                  text, count=1)


def broken_chain(text):
    # The scan input of chain 0 reaches nothing.
    return re.sub(r"(- scan_in\[0\] \( PIN scan_in\[0\] \)) \( \S+ \S+ \)", r"\1", text, count=1)


def earlier_outline(text):
    # The die of the first full pass, 2,574.62 x 1,305.60 um, which is 1.97:1.
    return re.sub(r"DIEAREA \( 0 0 \) \( \d+ \d+ \)", "DIEAREA ( 0 0 ) ( 2574620 1305600 )", text, count=1)


def missing_cluster(text):
    # The cluster of spare cells east of the pass-through strip is left out.
    return re.sub(r"^ *- spare_05_\S+ [^;]*;\n", "", text, flags=re.M)


def missing_buffers(text):
    # The spare buffers of the first ten points are left out.
    return re.sub(r"^ *- spare_p00\d_\S+ [^;]*;\n", "", text, flags=re.M)


def spare_flop_off_chain(text):
    # The first spare flop leaves its chain, which runs from the net at its scan data straight on
    # to the pins that its output fed, one flop shorter.
    flop = re.search(r"^ *- (spare_\d+_s\w*df\w*) ", text, re.M).group(1)
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    records = text[start:end].split("\n    - ")
    output = next(index for index, record in enumerate(records) if f"( {flop} Q )" in record)
    scan_data = next(index for index, record in enumerate(records) if f"( {flop} SCD )" in record)
    fed = [pin for pin in re.findall(r"\( \S+ \S+ \)", records[output].split(" + ")[0]) if pin != f"( {flop} Q )"]
    for pin in fed:
        records[output] = records[output].replace(" " + pin, "", 1)
    records[scan_data] = records[scan_data].replace(f"( {flop} SCD )", " ".join(fed))
    return text[:start] + "\n    - ".join(records) + text[end:]


CASES = [
    ("die of the first full pass", earlier_outline, "FAIL die"),
    ("unturned state macro", unturned_state_macro, "FAIL state row"),
    ("bus pin on the wrong edge", north_bus_pin, "FAIL pins radar-cube input"),
    ("broken scan chain", broken_chain, "FAIL scan chains"),
    ("cluster of spare cells left out", missing_cluster, "FAIL spares"),
    ("spare flop off its chain", spare_flop_off_chain, "on no scan chain"),
    ("spare buffers left out", missing_buffers, "FAIL spare buffers"),
]


def run(def_file):
    command = [sys.executable, os.path.join(ROOT, "flow/check_floorplan.py"), def_file,
               "--settings", os.path.join(ROOT, "flow/settings.tcl")]
    for lef in LEFS:
        command += ["--lef", lef]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    with open(PLACED) as source:
        placed = source.read()
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for title, mutate, expected in CASES:
            text = mutate(placed)
            path = os.path.join(folder, "bad.def")
            with open(path, "w") as bad:
                bad.write(text)
            result = run(path)
            if text != placed and result.returncode == 1 and expected in result.stdout:
                passed += 1
                print(f"ok: {title} gives '{expected}'")
            else:
                failed += 1
                print(f"not ok: {title} (exit {result.returncode})\n{result.stdout}{result.stderr}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
