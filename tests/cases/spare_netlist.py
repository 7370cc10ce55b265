#!/usr/bin/env python3
# =============================================================================
# spare_netlist.py : small stitched netlist with two spare groups
# =============================================================================

import argparse
import os

# Group members and tie cells as the layout places them, eight inputs a tie
GROUP = ["sg13g2_inv_1", "sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nand2_1", "sg13g2_nor2_1",
         "sg13g2_nor2_1", "sg13g2_a21oi_1", "sg13g2_mux2_1", "sg13g2_buf_2", "sg13g2_sdfrbpq_1"]
INPUTS = {
    "sg13g2_inv_1": ["A"],
    "sg13g2_nand2_1": ["A", "B"],
    "sg13g2_nor2_1": ["A", "B"],
    "sg13g2_a21oi_1": ["A1", "A2", "B1"],
    "sg13g2_mux2_1": ["A0", "A1", "S"],
    "sg13g2_buf_2": ["A"],
    "sg13g2_sdfrbpq_1": ["CLK", "RESET_B", "SCD", "D", "SCE"],
}
TIE_FANOUT = 8

PORTS = """\
module mackay_emu (clk, rst_n, rx_tvalid, rx_tdata, rx_tuser, tg_pri_strobe, tg_tx_blank,
    rc_tvalid, rc_tdata, rc_tuser, rc_tlast, hclk, ahb_hresetn, ahb_hsel, ahb_haddr,
    ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, ahb_hrdata, ahb_hreadyout,
    ahb_hresp, scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input rx_tvalid;
  input [31:0] rx_tdata;
  input [1:0] rx_tuser;
  input tg_pri_strobe;
  input tg_tx_blank;
  output rc_tvalid;
  output [31:0] rc_tdata;
  output rc_tuser;
  output rc_tlast;
  input hclk;
  input ahb_hresetn;
  input ahb_hsel;
  input [9:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input [31:0] ahb_hwdata;
  input ahb_hready;
  output [31:0] ahb_hrdata;
  output ahb_hreadyout;
  output ahb_hresp;
  input scan_en;
  input scan_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
"""

# Chain members: (instance, clock, reset, data); chains 0 to 5 on clk, 6 and 7
# on hclk. The used spare flop sits second in chain 1.
USED_FLOP = "spare_0_1_9"
USED_GATE = "spare_0_1_2"
CHAINS = [
    [("u_chain0_0", "gclk", "rst_clk_n", "rx_tdata[0]"),
     ("u_chain0_1", "gclk", "rst_clk_n", "rx_tdata[1]"),
     ("u_chain0_2", "gclk", "rst_clk_n", "rx_tdata[2]")],
    [("u_chain1_0", "gclk", "rst_clk_n", "rx_tdata[3]"),
     (USED_FLOP, "gclk", "rst_clk_n", "flag_next"),
     ("u_chain1_1", "gclk", "rst_clk_n", "flag"),
     ("u_chain1_2", "gclk", "rst_clk_n", "rx_tdata[5]")],
    [("u_chain2_0", "gclk", "rst_clk_n", "rx_tdata[6]"),
     ("u_chain2_1", "gclk", "rst_clk_n", "rx_tdata[7]"),
     ("u_chain2_2", "gclk", "rst_clk_n", "rx_tdata[8]")],
    [("u_chain3_0", "gclk", "rst_clk_n", "rx_tdata[9]"),
     ("u_chain3_1", "gclk", "rst_clk_n", "rx_tdata[10]"),
     ("u_chain3_2", "gclk", "rst_clk_n", "rx_tdata[11]")],
    [("u_chain4_0", "gclk", "rst_clk_n", "rx_tdata[12]"),
     ("u_chain4_1", "gclk", "rst_clk_n", "rx_tdata[13]"),
     ("u_chain4_2", "gclk", "rst_clk_n", "rx_tdata[14]")],
    [("u_sync_first", "clk", "rst_n", "one"),
     ("u_sync_second", "clk", "rst_n", "sync_first"),
     ("u_chain5_0", "gclk", "rst_clk_n", "rx_tdata[15]")],
    [("u_chain6_0", "hgclk", "ahb_hresetn", "ahb_hwdata[0]"),
     ("u_chain6_1", "hgclk", "ahb_hresetn", "ahb_hwdata[1]"),
     ("u_chain6_2", "hgclk", "ahb_hresetn", "ahb_hwdata[2]")],
    [("u_chain7_0", "hgclk", "ahb_hresetn", "ahb_hwdata[3]"),
     ("u_chain7_1", "hgclk", "ahb_hresetn", "ahb_hwdata[4]"),
     ("u_chain7_2", "hgclk", "ahb_hresetn", "ahb_hwdata[5]")],
]

# Pins of the used spare cells that the change moved off the tie nets
REWIRED = {
    USED_GATE: {"A": "rx_tvalid", "B": "tg_tx_blank", "Y": "flag_next"},
}
ROLES = {USED_GATE: "flag_next", USED_FLOP: "flag"}


OUTPUTS = {"u_sync_first": "sync_first", "u_sync_second": "sync_second", USED_FLOP: "flag"}


def output_net(instance):
    return OUTPUTS.get(instance, f"{instance}_q")


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def flop_lines(chain, position, members):
    name, clock, reset, data = members[position]
    scan = f"scan_in[{chain}]" if position == 0 else output_net(members[position - 1][0])
    out = f"scan_out[{chain}]" if position == len(members) - 1 else output_net(name)
    return [f"  sg13g2_sdfrbpq_1 {name} (.Q({out}), .CLK({clock}), .D({data}), .RESET_B({reset}),",
            f"    .SCD({scan}), .SCE(scan_en));"]


def group_lines(line, column, used):
    prefix = f"spare_{line}_{column}"
    lines = [f"  sg13g2_tielo {prefix}_tie{tie} (.L_LO({prefix}_low{tie}));" for tie in range(3)]
    inputs = 0
    for index, cell in enumerate(GROUP):
        name = f"{prefix}_{index}"
        pins = []
        for pin in INPUTS[cell]:
            pins.append(f".{pin}({prefix}_low{inputs // TIE_FANOUT})")
            inputs += 1
        if name in used:
            continue
        lines.append(f"  {cell} {name} ({', '.join(pins)});")
    return lines


def used_lines():
    lines = [f"  sg13g2_nand2_1 {USED_GATE} (" +
             ", ".join(f".{pin}({net})" for pin, net in REWIRED[USED_GATE].items()) + ");"]
    for chain, members in enumerate(CHAINS):
        for position, member in enumerate(members):
            if member[0] == USED_FLOP:
                lines += flop_lines(chain, position, members)
    return lines


def netlist():
    text = ["// " + "=" * 77,
            "// spare_stitched.v : small stitched netlist with used and unused spares",
            "// " + "=" * 77,
            "",
            "// Written by tests/cases/spare_netlist.py: change the generator, not this file.",
            "// Group spare_0_0 is unused. Group spare_0_1 gives a NAND2 and its scan flop",
            "// to a change, the flop on the gated clock and second in chain 1.",
            "",
            PORTS]
    nets = ["zero", "one", "rst_clk_n", "gclk", "hgclk", "flag_next"]
    for members in CHAINS:
        nets += [output_net(member[0]) for member in members[:-1]]
    nets += [f"spare_0_{column}_low{tie}" for column in range(2) for tie in range(3)]
    text += [f"  wire {net};" for net in nets]
    text += ["",
             "  // Constants and unused outputs",
             "  sg13g2_tielo u_tie_lo (.L_LO(zero));",
             "  sg13g2_tiehi u_tie_hi (.L_HI(one));",
             "  assign rc_tvalid = zero;",
             "  assign rc_tdata = {32{zero}};",
             "  assign rc_tuser = zero;",
             "  assign rc_tlast = zero;",
             "  assign ahb_hrdata = {32{zero}};",
             "  assign ahb_hreadyout = one;",
             "  assign ahb_hresp = zero;",
             "",
             "  // Clock gates",
             "  sg13g2_slgcp_1 u_gate (.GCLK(gclk), .GATE(rx_tvalid), .CLK(clk), .SCE(scan_en));",
             "  sg13g2_slgcp_1 u_fabric_gate (.GCLK(hgclk), .GATE(ahb_hsel), .CLK(hclk), .SCE(scan_en));",
             "",
             "  // Reset synchronizer bypassed in test mode",
             "  sg13g2_mux2_1 u_reset_bypass (.X(rst_clk_n), .A0(sync_second), .A1(rst_n), .S(scan_mode));"]
    for chain, members in enumerate(CHAINS):
        text += ["", f"  // Chain {chain}"]
        for position, member in enumerate(members):
            if member[0] != USED_FLOP:
                text += flop_lines(chain, position, members)
    text += ["", "  // Spare group spare_0_0, unused"] + group_lines(0, 0, set())
    text += ["", "  // Spare group spare_0_1, a NAND2 and the flop used"] + group_lines(0, 1, set(ROLES))
    text += used_lines()
    text += ["", "endmodule", ""]
    return "\n".join(text)


# -----------------------------------------------------------------------------
# Chain order and list of used spares
# -----------------------------------------------------------------------------

def order():
    text = ["# " + "=" * 77,
            "# spare_stitched_order.txt : chain order of spare_stitched.v",
            "# " + "=" * 77,
            "",
            "# Written by tests/cases/spare_netlist.py.",
            "# chain position instance (chains 0 to 5 on clk, 6 and 7 on hclk)"]
    for chain, members in enumerate(CHAINS):
        text += [f"{chain:<5} {position:>3} {member[0]}" for position, member in enumerate(members)]
    return "\n".join(text) + "\n"


def spares_used():
    text = ["# " + "=" * 77,
            "# spare_used.txt : spare cells used in spare_stitched.v",
            "# " + "=" * 77,
            "",
            "# Written by tests/cases/spare_netlist.py.",
            "# instance cell role"]
    text += [f"{name} {GROUP[int(name.split('_')[-1])]} {role}" for name, role in ROLES.items()]
    return "\n".join(text) + "\n"


parser = argparse.ArgumentParser()
parser.add_argument("folder", nargs="?", default=os.path.dirname(os.path.abspath(__file__)))
arguments = parser.parse_args()

os.makedirs(arguments.folder, exist_ok=True)
for name, text in [("spare_stitched.v", netlist()), ("spare_stitched_order.txt", order()),
                   ("spare_used.txt", spares_used())]:
    with open(os.path.join(arguments.folder, name), "w") as file:
        file.write(text)
print(f"spare_netlist: spare_stitched.v, its chain order and its spare list written to {arguments.folder}")
