#!/usr/bin/env python3
"""The power tables on a small gated sample, and their refusal of broken inputs."""

import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../flow/power_tables.py")

# A clock mux, a trunk and a leaf with one gate clone and one free buffer, as the layout builds them
NETLIST = r"""module sample (clk_sa, scan_clk, din, dout);
 input clk_sa;
 input scan_clk;
 input [1:0] din;
 output dout;
 wire gated_a;

 assign dout = count;

 sky130_fd_sc_hd__sdlclkp_4 \u_clock_mux.u_gate_a.u_cell  (.CLK(clk_sa), .GATE(enable_a), .SCE(scan_en), .GCLK(gated_a));
 sky130_fd_sc_hd__sdlclkp_4 \u_clock_mux.u_gate_scan.u_cell  (.CLK(scan_clk), .GATE(high), .SCE(scan_en), .GCLK(gated_scan));
 sky130_fd_sc_hd__or2_4 \u_clock_mux.u_clock_or  (.A(gated_a), .B(gated_scan), .X(cal_clk));
 sky130_fd_sc_hd__clkbuf_16 cal_clk_trunk_0 (.A(cal_clk), .X(cal_clk_net_trunk_0));
 sky130_fd_sc_hd__buf_8 cal_clk_leaf_00 (.A(cal_clk_net_trunk_0), .X(cal_clk_net_leaf_00));
 sky130_fd_sc_hd__sdlclkp_4 cal_clk_gate_00_0 (.CLK(cal_clk_net_leaf_00), .GATE(sums_enable), .SCE(scan_en), .GCLK(gated_sums));
 sky130_fd_sc_hd__clkbuf_4 cal_clk_free_00 (.A(cal_clk_net_leaf_00), .X(free_clock));
 sky130_fd_sc_hd__sdfxtp_1 \u_corr.sums[0][0]$_DFF_P_  (.D(din[0]), .Q(sum0), .SCD(dout), .SCE(scan_en), .CLK(gated_sums));
 sky130_fd_sc_hd__sedfxtp_1 \u_corr.sums[0][1]$_DFFE_PP_  (.D(din[1]), .DE(sums_enable), .Q(sum1), .SCD(sum0), .SCE(scan_en), .CLK(gated_sums));
 sky130_fd_sc_hd__sdfxtp_1 \u_frame.count[0]$_DFF_P_  (.D(sum1), .Q(count), .SCD(sum1), .SCE(scan_en), .CLK(free_clock));
 sky130_fd_sc_hd__nand2_1 _001_ (.A(sum0), .B(sum1), .Y(enable_a));
 sky130_fd_sc_hd__dlygate4sd3_1 hold1 (.A(din[0]), .X(sums_enable));
 sky130_fd_sc_hd__buf_2 input1 (.A(din[1]), .X(spare));
 sky130_fd_sc_hd__conb_1 tie1 (.HI(high), .LO(scan_en));
 sky130_sram_1kbyte_1rw1r_32x256_8 \u_state.gen_macro[0].u_sram.u_macro  (.clk0(free_clock), .csb0(1'b0),
    .din0({sum0, sum1}));
endmodule
"""

# instance, cell, mW
POWER = [
    ("u_clock_mux.u_gate_a.u_cell", "sdlclkp_4", 0.01),
    ("u_clock_mux.u_gate_scan.u_cell", "sdlclkp_4", 0.02),
    ("u_clock_mux.u_clock_or", "or2_4", 0.04),
    ("cal_clk_trunk_0", "clkbuf_16", 0.5),
    ("cal_clk_leaf_00", "buf_8", 0.25),
    ("cal_clk_gate_00_0", "sdlclkp_4", 0.12),
    ("cal_clk_free_00", "clkbuf_4", 0.0625),
    ("u_corr.sums[0][0]$_DFF_P_", "sdfxtp_1", 1.0),
    ("u_corr.sums[0][1]$_DFFE_PP_", "sedfxtp_1", 2.0),
    ("u_frame.count[0]$_DFF_P_", "sdfxtp_1", 4.0),
    ("_001_", "nand2_1", 0.001),
    ("hold1", "dlygate4sd3_1", 0.002),
    ("input1", "buf_2", 0.004),
    ("tie1", "conb_1", 0.0),
    ("u_state.gen_macro[0].u_sram.u_macro", "sky130_sram_1kbyte_1rw1r_32x256_8", 1.5),
    ("FILLER_0_0", "fill_8", 0.0),
    ("TAP_0", "tapvpwrvgnd_1", 0.0),
]

BANKS = "Correlator sums = u_corr.sums[*\n"


def power_table(rows=POWER, header="instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"):
    lines = [header]
    for instance, cell, milliwatts in rows:
        cell = cell if cell.startswith("sky130_sram") else "sky130_fd_sc_hd__" + cell
        instance = instance.replace("[", "\\[").replace("]", "\\]") if "sums" in instance else instance
        lines.append(f"{instance}\t{cell}\t0\t0\t0\t{milliwatts * 1e-3!r}")
    return "\n".join(lines) + "\n"


def run(folder, table=None, netlist=NETLIST, extra=()):
    paths = {}
    for name, text in (("instances.tsv", table or power_table()), ("sample.v", netlist), ("banks.txt", BANKS)):
        paths[name] = os.path.join(folder, name)
        with open(paths[name], "w") as handle:
            handle.write(text)
    command = [sys.executable, SCRIPT, "--instances", paths["instances.tsv"], "--netlist", paths["sample.v"],
               "--banks", paths["banks.txt"], "--clock", "clk_sa", "--clock", "scan_clk", "--macro-mw", "4",
               *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def expect_lines(output, lines):
    flat = [" ".join(line.split()) for line in output.splitlines()]
    return [line for line in lines if line not in flat]


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        status, output = run(folder)
        missing = expect_lines(output, [
            "Enable flops 1 2.00",
            "Clock gates 3 0.15",
            "Clock buffers and inverters 3 0.81",
            "Other flops 2 5.00",
            "Logic 2 0.04",
            "SRAMs 1 1.50",
            "Buffers 2 0.01",
            "Tie and antenna cells 1 0.00",
            "Fill and tap cells 2 0.00",
            "Sum of instances 17 9.51",
            "SRAM allowance (1 x 4 mW) 4.00",
            "Total 13.51",
            "Correlator sums 2 1 1 3.00 2.00 0.12",
            "Other registers 1 0 2 4.00 0.00 0.03",
            "clk_sa 0 1 0.01",
            "scan_clk 0 1 0.02",
            "cal_clk root 1 0.04",
            "cal_clk 0 1 0.50",
            "cal_clk 1 1 0.25",
            "cal_clk 2 2 0.18",
        ])
        if status != 0 or missing:
            print(output)
            print(f"FAIL good sample: exit {status}, lines missing: {missing}")
            failures += 1
        else:
            print("PASS good sample")

        status, output = run(folder, extra=["--baseline", os.path.join(folder, "instances.tsv"),
                                            "--baseline-netlist", os.path.join(folder, "sample.v"),
                                            "--baseline-label", "r14"])
        missing = expect_lines(output, ["Enable flops 1 2.00 1 2.00", "Correlator sums 2 1 1 3.00 2.00 0.12 3.00 0.12"])
        if status != 0 or missing:
            print(output)
            print(f"FAIL baseline columns: exit {status}, lines missing: {missing}")
            failures += 1
        else:
            print("PASS baseline columns")

        good = power_table()
        bad_inputs = [
            ("unparsed line", good.replace("\t0.001\n", "\t0.001?\n"), NETLIST, "unparsed line"),
            ("power not a number", good.replace("\t0.001\n", "\tnan\n"), NETLIST, "unparsed line"),
            ("missing column", good.replace("total_w", "power_w"), NETLIST, "no column total_w"),
            ("short line", good + "ghost\tsky130_fd_sc_hd__buf_2\n", NETLIST, "unparsed line"),
            ("instance missing from the netlist", power_table(POWER + [("ghost", "buf_2", 0.1)]), NETLIST,
             "ghost (sky130_fd_sc_hd__buf_2) of the power table is not in the netlist"),
            ("unparsed netlist", good, NETLIST.replace("endmodule", "always @(posedge clk_sa) ;\nendmodule"),
             "sample.v:26: unparsed text"),
            ("declaration without its semicolon", good, NETLIST.replace(" wire gated_a;", " wire gated_a\n"), "unparsed declaration"),
        ]
        for name, table, netlist, message in bad_inputs:
            status, output = run(folder, table, netlist)
            if status == 1 and message in output:
                print(f"PASS {name}: {output.strip().splitlines()[-1]}")
            else:
                print(output)
                print(f"FAIL {name}: exit {status}, expected exit 1 with '{message}'")
                failures += 1
    print("power tables self-test:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
