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
FLOORPLAN = os.path.join(BUILD, "floorplan/sumbawa_cal.def")
SETTINGS = os.path.join(ROOT, "flow/settings.tcl")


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


def register_out_of_reach(text):
    # A drive-1 register reaches less than 120 um even on a net of its own, so the first sedfxtp_1
    # moves to the place of the die farthest from every spare buffer, which must be 150 um or more.
    buffers = [(int(x), int(y)) for x, y in
               re.findall(r"^ *- spare_p\d+_buf_\d+_\d+ \S+ \+ PLACED \( (\d+) (\d+) \)", text, re.M)]
    width, height = (int(v) for v in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())
    spots = [(x, y) for x in range(0, width, 25000) for y in range(0, height, 25000)]
    far = max(spots, key=lambda spot: min(abs(spot[0] - x) + abs(spot[1] - y) for x, y in buffers))
    if not buffers or min(abs(far[0] - x) + abs(far[1] - y) for x, y in buffers) < 150000:
        raise SystemExit("no place of the die 150 um from every spare buffer")
    return re.sub(r"^( *- (?!spare_)\S+ sky130_fd_sc_hd__sedfxtp_1 \+ PLACED \( )\d+ \d+", rf"\g<1>{far[0]} {far[1]}",
                  text, count=1, flags=re.M)


def low_plan_utilization(text):
    # The plan's starting utilization is set 10 points below what the netlist starts at.
    return re.sub(r"^set start_utilization [\d.]+", "set start_utilization 0.32", text, count=1, flags=re.M)


def wrong_drive_load(text):
    # The drive load of sedfxtp_1 is 10 fF above what the Liberty gives.
    return re.sub(r"\bsedfxtp_1 ([\d.]+)", lambda match: "sedfxtp_1 %.1f" % (float(match.group(1)) + 10), text, count=1)


# Each case breaks the placed DEF or the settings, and names the line that must fail.
CASES = [
    ("die of the first full pass", earlier_outline, None, "FAIL die"),
    ("unturned state macro", unturned_state_macro, None, "FAIL state row"),
    ("bus pin on the wrong edge", north_bus_pin, None, "FAIL pins radar-cube input"),
    ("broken scan chain", broken_chain, None, "FAIL scan chains"),
    ("cluster of spare cells left out", missing_cluster, None, "FAIL spares"),
    ("spare flop off its chain", spare_flop_off_chain, None, "on no scan chain"),
    ("spare buffers left out", missing_buffers, None, "FAIL spare buffers"),
    ("register out of its reach", register_out_of_reach, None, "FAIL spare buffers"),
    ("drive load not the Liberty's", None, wrong_drive_load, "FAIL spare drive loads"),
    ("netlist above the plan's starting utilization", None, low_plan_utilization, "FAIL starting utilization"),
]


def run(def_file, settings):
    command = [sys.executable, os.path.join(ROOT, "flow/check_floorplan.py"), def_file, "--settings", settings,
               "--floorplan", FLOORPLAN]
    for lef in LEFS:
        command += ["--lef", lef]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    with open(PLACED) as source:
        placed = source.read()
    with open(SETTINGS) as source:
        settings = source.read()
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for title, mutate_def, mutate_settings, expected in CASES:
            text = mutate_def(placed) if mutate_def else placed
            settings_text = mutate_settings(settings) if mutate_settings else settings
            path = os.path.join(folder, "bad.def")
            with open(path, "w") as bad:
                bad.write(text)
            settings_path = os.path.join(folder, "settings.tcl")
            with open(settings_path, "w") as bad:
                bad.write(settings_text)
            result = run(path, settings_path)
            changed = text != placed or settings_text != settings
            if changed and result.returncode == 1 and expected in result.stdout:
                passed += 1
                print(f"ok: {title} gives '{expected}'")
            else:
                failed += 1
                print(f"not ok: {title} (exit {result.returncode})\n{result.stdout}{result.stderr}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
