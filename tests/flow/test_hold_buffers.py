#!/usr/bin/env python3
"""Hold classes and repair buffers on a small sample, and refusal of broken inputs."""

import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../flow/hold_buffers.py")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref")
LIBERTY = [os.path.join(KIT, "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"),
           os.path.join(KIT, "sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib")]
CLOCKS = ["clk_sa", "clk_sb", "hclk", "scan_clk"]

# The cal_clk mux with scan_clk folded in, a trunk and two leaves, one of them behind a bank gate;
# hclk behind its scan mux. Hold chains: a scan hop into the gated bank, an hclk register into a
# cal_clk D, an input port, an SRAM address and an output port.
NETLIST = r"""module sample (clk_sa, clk_sb, hclk, scan_clk, scan_mode, haddr, gd_valid);
 input clk_sa;
 input clk_sb;
 input hclk;
 input scan_clk;
 input scan_mode;
 input [1:0] haddr;
 output gd_valid;
 wire gated_a;

 sky130_fd_sc_hd__sdlclkp_4 \u_clock_mux.u_gate_a.u_cell  (.CLK(clk_sa), .GATE(enable_a), .SCE(low), .GCLK(gated_a));
 sky130_fd_sc_hd__sdlclkp_4 \u_clock_mux.u_gate_b.u_cell  (.CLK(clk_sb), .GATE(enable_b), .SCE(low), .GCLK(gated_b));
 sky130_fd_sc_hd__sdlclkp_4 \u_clock_mux.u_gate_scan.u_cell  (.CLK(scan_clk), .GATE(scan_mode), .SCE(low), .GCLK(gated_scan));
 sky130_fd_sc_hd__or3_4 \u_clock_mux.u_clock_or  (.A(gated_a), .B(gated_b), .C(gated_scan), .X(cal_clk));
 sky130_fd_sc_hd__clkbuf_16 cal_clk_trunk_0 (.A(cal_clk), .X(cal_clk_net_trunk_0));
 sky130_fd_sc_hd__clkbuf_16 cal_clk_leaf_0 (.A(cal_clk_net_trunk_0), .X(cal_clk_net_leaf_0));
 sky130_fd_sc_hd__clkbuf_16 cal_clk_leaf_1 (.A(cal_clk_net_trunk_0), .X(cal_clk_net_leaf_1));
 sky130_fd_sc_hd__sdlclkp_2 cal_clk_gate_1 (.CLK(cal_clk_net_leaf_1), .GATE(enable_b), .SCE(scan_mode), .GCLK(bank_clock));
 sky130_fd_sc_hd__mux2_4 \u_hclk_mux.u_cell  (.A0(hclk), .A1(scan_clk), .S(scan_mode), .X(hclk_root));
 sky130_fd_sc_hd__clkbuf_4 clkbuf_0_hclk (.A(hclk_root), .X(hclk_leaf));
 sky130_fd_sc_hd__sdfxtp_1 \u_frame.state[0]$_DFF_P_  (.D(next0), .Q(state0), .SCD(low), .SCE(scan_mode), .CLK(cal_clk_net_leaf_0));
 sky130_fd_sc_hd__sdfxtp_1 \u_frame.state[1]$_DFF_P_  (.D(hold_late), .Q(state1), .SCD(hop_late), .SCE(scan_mode), .CLK(bank_clock));
 sky130_fd_sc_hd__sdfxtp_1 \u_ahb.req_h$_DFF_P_  (.D(address_late), .Q(req_h), .SCD(state1), .SCE(scan_mode), .CLK(hclk_leaf));
 sky130_fd_sc_hd__nand2_1 _001_ (.A(state0), .B(state1), .Y(next0));
 sky130_fd_sc_hd__dlygate4sd3_1 hold1 (.A(state0), .X(hop_mid));
 sky130_fd_sc_hd__clkbuf_1 hold2 (.A(hop_mid), .X(hop_late));
 sky130_fd_sc_hd__buf_2 hold3 (.A(req_h), .X(req_buffered));
 sky130_fd_sc_hd__buf_4 rebuffer1 (.A(req_buffered), .X(hold_late));
 sky130_fd_sc_hd__clkbuf_1 hold4 (.A(net1), .X(address_late));
 sky130_fd_sc_hd__buf_1 input1 (.A(haddr[0]), .X(net1));
 sky130_fd_sc_hd__clkbuf_1 hold5 (.A(state1), .X(sram_address));
 sky130_fd_sc_hd__buf_1 hold6 (.A(state0), .X(net2));
 sky130_fd_sc_hd__buf_2 output1 (.A(net2), .X(gd_valid));
 sky130_fd_sc_hd__inv_2 load_slew1 (.A(state1), .Y(enable_a));
 sky130_fd_sc_hd__conb_1 tie1 (.HI(enable_b), .LO(low));
 sky130_sram_1kbyte_1rw1r_32x256_8 \u_state.gen_macro[0].u_sram.u_macro  (.clk0(cal_clk_net_leaf_1),
    .csb0(low),
    .addr0({sram_address, haddr[1]}));
endmodule
"""

# instance, cell, mW
POWER = [
    ("u_clock_mux.u_gate_a.u_cell", "sdlclkp_4", 0.01),
    ("u_clock_mux.u_gate_b.u_cell", "sdlclkp_4", 0.01),
    ("u_clock_mux.u_gate_scan.u_cell", "sdlclkp_4", 0.01),
    ("u_clock_mux.u_clock_or", "or3_4", 0.04),
    ("cal_clk_trunk_0", "clkbuf_16", 0.5),
    ("cal_clk_leaf_0", "clkbuf_16", 0.25),
    ("cal_clk_leaf_1", "clkbuf_16", 0.25),
    ("u_hclk_mux.u_cell", "mux2_4", 0.02),
    ("cal_clk_gate_1", "sdlclkp_2", 0.02),
    ("clkbuf_0_hclk", "clkbuf_4", 0.03),
    ("u_frame.state[0]$_DFF_P_", "sdfxtp_1", 1.0),
    ("u_frame.state[1]$_DFF_P_", "sdfxtp_1", 1.0),
    ("u_ahb.req_h$_DFF_P_", "sdfxtp_1", 0.5),
    ("_001_", "nand2_1", 0.001),
    ("hold1", "dlygate4sd3_1", 0.002),
    ("hold2", "clkbuf_1", 0.003),
    ("hold3", "buf_2", 0.004),
    ("rebuffer1", "buf_4", 0.04),
    ("hold4", "clkbuf_1", 0.005),
    ("input1", "buf_1", 0.02),
    ("hold5", "clkbuf_1", 0.006),
    ("hold6", "buf_1", 0.007),
    ("output1", "buf_2", 0.03),
    ("load_slew1", "inv_2", 0.01),
    ("tie1", "conb_1", 0.0),
    ("u_state.gen_macro[0].u_sram.u_macro", "sky130_sram_1kbyte_1rw1r_32x256_8", 1.5),
    ("FILLER_0_0", "fill_8", 0.0),
]


def power_table(rows=POWER):
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for instance, cell, milliwatts in rows:
        cell = cell if cell.startswith("sky130_sram") else "sky130_fd_sc_hd__" + cell
        lines.append(f"{instance}\t{cell}\t0\t0\t0\t{milliwatts * 1e-3!r}")
    return "\n".join(lines) + "\n"


def run(folder, table=None, netlist=NETLIST, extra=(), liberty=None):
    paths = {}
    for name, text in (("instances.tsv", table if table is not None else power_table()), ("sample.v", netlist)):
        paths[name] = os.path.join(folder, name)
        with open(paths[name], "w") as handle:
            handle.write(text)
    command = [sys.executable, SCRIPT, "--netlist", paths["sample.v"], "--instances", paths["instances.tsv"]]
    for path in liberty or LIBERTY:
        command += ["--liberty", path]
    for clock in CLOCKS:
        command += ["--clock", clock]
    result = subprocess.run(command + list(extra), capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def expect_lines(output, lines):
    flat = [" ".join(line.split()) for line in output.splitlines()]
    return [line for line in lines if line not in flat]


def check(name, status, output, missing):
    if status != 0 or missing:
        print(output)
        print(f"FAIL {name}: exit {status}, lines missing: {missing}")
        return 1
    print(f"PASS {name}")
    return 0


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:

        # Good sample
        status, output = run(folder)
        failures += check("good sample", status, output, expect_lines(output, [
            "scan shift in one tree SCD cal_clk cal_clk register one side 4 / 5 / 3 1 2 13.8 0.005",
            "scan_clk through different trees D cal_clk hclk register one side 2 / 5 / 0 1 1 5.0 0.004",
            "input port budget D hclk port haddr 1 1 3.8 0.005",
            "SRAM input SRAM addr0 cal_clk cal_clk register one side 5 / 4 / 4 1 1 3.8 0.006",
            "output port budget output port gd_valid port cal_clk register 1 1 3.8 0.007",
            "All hold cells 5 6 30.0 0.027",
            "hold 6 30.0 0.027",
            "rebuffer 1 7.5 0.040",
            "load_slew 1 3.8 0.010",
            "input 1 3.8 0.020",
            "output 1 5.0 0.030",
            "All repair buffers 10 50.0 0.127",
        ]))

        # Columns of an earlier run beside
        earlier = os.path.join(folder, "earlier.v")
        with open(earlier, "w") as handle:
            handle.write(NETLIST.replace("hop_mid), .X(hop_late)", "hop_mid), .X(hop_late2)")
                         .replace(".SCD(hop_late)", ".SCD(hop_late2)"))
        status, output = run(folder, extra=["--baseline-netlist", earlier, "--baseline-label", "r14"])
        failures += check("baseline columns", status, output, expect_lines(output, [
            "scan shift in one tree SCD cal_clk cal_clk register one side 4 / 5 / 3 1 2 13.8 0.005 1 2 13.8",
            "All repair buffers 10 50.0 0.127 10 50.0",
        ]))

        # Broken inputs
        good = power_table()
        cut_liberty = os.path.join(folder, "cut.lib")
        with open(LIBERTY[1]) as handle:
            text = handle.read()
        with open(cut_liberty, "w") as handle:
            handle.write(text.replace("area : 190712.55;", "area : 190712.55", 1))
        bad_inputs = [
            ("unparsed netlist line", {"netlist": NETLIST.replace("endmodule", "always @(posedge hclk) ;\nendmodule")},
             "unparsed text"),
            ("statement without a pin list",
             {"netlist": NETLIST.replace(" wire gated_a;", " wire gated_a;\n buffer hold9;")}, "expected '('"),
            ("missing power row", {"table": power_table([row for row in POWER if row[0] != "hold5"])},
             "instance hold5 of the netlist is not in the power table"),
            ("unparsed power line", {"table": good.replace("\t6e-06\n", "\t6e-06 W\n")}, "unparsed line"),
            ("cell in no Liberty", {"netlist": NETLIST.replace("clkbuf_1 hold5", "clkbuf_0 hold5"),
                                    "table": good.replace("clkbuf_1\t0\t0\t0\t6e-06", "clkbuf_0\t0\t0\t0\t6e-06")},
             "cell sky130_fd_sc_hd__clkbuf_0 of hold5 is in no Liberty"),
            ("unparsed Liberty", {"liberty": [LIBERTY[0], cut_liberty]}, "unparsed Liberty"),
            ("hold chain that feeds nothing", {"netlist": NETLIST.replace(".X(sram_address)", ".X(sram_open)")},
             "hold chain from hold5 feeds no pin"),
        ]
        for name, inputs, message in bad_inputs:
            status, output = run(folder, inputs.get("table"), inputs.get("netlist", NETLIST),
                                 liberty=inputs.get("liberty"))
            if status == 1 and message in output:
                print(f"PASS {name}: {output.strip().splitlines()[-1]}")
            else:
                print(output)
                print(f"FAIL {name}: exit {status}, expected exit 1 with '{message}'")
                failures += 1
    print("hold buffers self-test:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
