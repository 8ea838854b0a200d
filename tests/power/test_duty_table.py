#!/usr/bin/env python3
"""The duty table on a small log and Liberty, and its refusal of a failed or empty run."""

import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "duty_table.py")

LOG = """[    0.000 ns] run workload, seed 1
BENCH PASS
DUTY clock_gate tb.dut.u_corr.u_sums_gate.u_duty cycles 200 enabled 50 writes 0
DUTY sram_64x32 tb.dut.u_state.gen_macro[0].u_sram.u_duty cycles 100 enabled 20 writes 5
"""

# Port 0 takes 10 pJ a read, 12 a write and 2 when deselected, so selecting it on access saves
# 1 - (15 x 10 + 5 x 12 + 80 x 2) / (95 x 10 + 5 x 12) = 63.4% of the clock-pin energy.
POWER_GROUP = """            internal_power () {{
                when : "{when}" ;
                rise_power(scalar) {{ values("{half}"); }}
                fall_power(scalar) {{ values("{half}"); }}
            }}
"""
LIBERTY = """library (sample) {
    time_unit : "1ns" ;
    voltage_unit : "1V" ;
    current_unit : "1mA" ;
    /* one cell */
    cell (sample_sram_32x64) {
        area : 1.0 ;
        pin(clk0) {
            direction : input ;
""" + "".join(POWER_GROUP.format(when=when, half=half) for when, half in (
    ("!csb0 & web0", 5), ("!csb0 & !web0", 6), ("csb0 & web0", 1), ("csb0 & !web0", 1))) + """        }
    }
}
"""

BANKS = "Correlator sums = u_corr.sums[* u_corr.u_sums_gate\n"


def run(folder, log=LOG, liberty=LIBERTY):
    paths = {}
    for name, text in (("sim.log", log), ("sample.lib", liberty), ("banks.txt", BANKS)):
        paths[name] = os.path.join(folder, name)
        with open(paths[name], "w") as handle:
            handle.write(text)
    command = [sys.executable, SCRIPT, paths["sim.log"], "--banks", paths["banks.txt"], "--scope", "tb.dut",
               "--pass-line", "BENCH PASS", "--liberty", f"sram_64x32={paths['sample.lib']}"]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        status, output = run(folder)
        flat = [" ".join(line.split()) for line in output.splitlines()]
        wanted = ["u_corr.u_sums_gate clock_gate Correlator sums 200 50 25.0%",
                  "u_state.gen_macro[0].u_sram sram_64x32 - 100 20 20.0% 5",
                  "sample_sram_32x64 10.00 12.00 2.00"]
        missing = [line for line in wanted if line not in flat]
        if status != 0 or missing or not any("saves 63.4%" in line for line in flat):
            print(output)
            print(f"FAIL good sample: exit {status}, lines missing: {missing}")
            failures += 1
        else:
            print("PASS good sample")

        bad_inputs = [
            ("no duty lines", "\n".join(line for line in LOG.splitlines() if not line.startswith("DUTY")), LIBERTY,
             "no duty lines"),
            ("failed simulation", LOG.replace("BENCH PASS", "ERROR watchdog"), LIBERTY, "did not pass"),
            ("unparsed duty line", LOG.replace("enabled 50", "enabled fifty"), LIBERTY, "unparsed duty line"),
            ("Liberty without a deselected state", LOG, LIBERTY.replace('"csb0 & !web0"', '"!csb0 & !web0"'),
             "does not cover every state"),
            ("unparsed Liberty", LOG, LIBERTY.replace("area : 1.0 ;", "area = 1.0"), "unparsed Liberty"),
        ]
        for name, log, liberty, message in bad_inputs:
            status, output = run(folder, log, liberty)
            if status == 1 and message in output:
                print(f"PASS {name}: {output.strip().splitlines()[-1]}")
            else:
                print(output)
                print(f"FAIL {name}: exit {status}, expected exit 1 with '{message}'")
                failures += 1
    print("duty table self-test:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
