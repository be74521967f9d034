#!/usr/bin/env python3
"""Small sign-off power case, sound or with one fault"""

import argparse
import json
import pathlib

FAULTS = ["none", "column", "field", "instance", "file", "total", "clock"]

NETLIST = """\
module small (clk, d, q);
 input clk;
 input d;
 output q;

 wire clk_root;
 wire gated;
 wire \\u_a.r ;
 wire n1;
 wire low;

 sg13g2_buf_1 clkbuf_0_clk (.A(clk), .X(clk_root));
 sg13g2_slgcp_1 \\u_b.u_gate.u_cell  (.CLK(clk_root), .GATE(n1), .SCE(low), .GCLK(gated));
 sg13g2_dfrbpq_1 \\u_a.r$_DFF_PN0_  (.CLK(clk_root), .D(d), .RESET_B(n1), .Q(\\u_a.r ));
 sg13g2_nand2_1 _1_ (.A(\\u_a.r ), .B(d), .Y(n1));
 sg13g2_dfrbpq_1 \\u_b.r$_DFF_PN0_  (.CLK(gated), .D(n1), .RESET_B(d), .Q(q));
 sg13g2_tielo _2_ (.L_LO(low));
endmodule
"""

# Instance, cell, sign-off group, internal, switching and leakage in W
ROWS = [
    ("clkbuf_0_clk", "sg13g2_buf_1", "clock", 2.0e-5, 3.0e-5, 1.0e-9),
    ("u_b.u_gate.u_cell", "sg13g2_slgcp_1", "clock", 1.0e-5, 1.5e-5, 1.0e-9),
    ("u_a.r$_DFF_PN0_", "sg13g2_dfrbpq_1", "sequential", 4.0e-5, 0.5e-5, 2.0e-9),
    ("u_b.r$_DFF_PN0_", "sg13g2_dfrbpq_1", "sequential", 3.0e-5, 0.4e-5, 2.0e-9),
    ("_1_", "sg13g2_nand2_1", "combinational", 0.6e-5, 1.2e-5, 1.0e-9),
    ("_2_", "sg13g2_tielo", "combinational", 0.0, 0.0, 1.0e-9),
    ("FILLER_0_0", "sg13g2_fill_2", "combinational", 0.0, 0.0, 0.0),
]

parser = argparse.ArgumentParser(description="Write a small sign-off power case")
parser.add_argument("out", help="folder to write run/ and netlist.v into")
parser.add_argument("--fault", choices=FAULTS, default="none")
arguments = parser.parse_args()
out = pathlib.Path(arguments.out)
power = out / "run" / "power"
power.mkdir(parents=True, exist_ok=True)
netlist = NETLIST
if arguments.fault == "clock":
    netlist = netlist.replace("sg13g2_buf_1 clkbuf_0_clk (.A(clk), .X(clk_root));",
                              "sg13g2_and2_1 clkbuf_0_clk (.A(clk), .B(d), .X(clk_root));")
    ROWS[0] = ("clkbuf_0_clk", "sg13g2_and2_1") + ROWS[0][2:]
(out / "netlist.v").write_text(netlist)

# Report figures in mW
figures = {"power_mw": 0.0, "pad_power_mw": 0.0}
for kind in ("internal", "switching", "leakage"):
    figures[f"{kind}_power_mw"] = 0.0
for group in ("clock", "sequential", "combinational", "macro"):
    figures[f"{group}_power_mw"] = 0.0
for _, _, group, internal, switching, leakage in ROWS:
    total = (internal + switching + leakage) * 1e3
    figures["power_mw"] += total
    figures[f"{group}_power_mw"] += total
    figures["internal_power_mw"] += internal * 1e3
    figures["switching_power_mw"] += switching * 1e3
    figures["leakage_power_mw"] += leakage * 1e3
if arguments.fault == "total":
    figures["power_mw"] *= 1.02
report = {"name": "small", "top": "small", "figures": figures, "checks": {"power": {"notes": []}}}
(out / "run" / "report.json").write_text(json.dumps(report, indent=1) + "\n")

# Instance table
header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
lines = []
for name, cell, _, internal, switching, leakage in ROWS:
    lines.append([name, cell, repr(internal), repr(switching), repr(leakage), repr(internal + switching + leakage)])
if arguments.fault == "column":
    header.pop(4)
    for line in lines:
        line.pop(4)
elif arguments.fault == "field":
    lines[2][3] = "n/a"
elif arguments.fault == "instance":
    lines.append(["u_c.r$_DFF_PN0_", "sg13g2_dfrbpq_1", "0.0", "0.0", "0.0", "0.0"])
table = power / "instances.tsv"
if arguments.fault == "file":
    table.unlink(missing_ok=True)
else:
    table.write_text("\n".join("\t".join(line) for line in [header] + lines) + "\n")
print(f"power_case: wrote {out}/run and {out}/netlist.v with fault {arguments.fault}")
