#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
MAKE = ["make", "--no-print-directory", "-C", ROOT, "-f", "scripts/checks.mk", "-f", "tools/checks.mk"]
CELL = "sky130_fd_sc_hd__"


# SMALL LAYOUTS
class Layout:
    """A DEF with placed cells, ports on the west edge and nets by name."""

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.cells = []
        self.ports = []
        self.nets = {}
        self.straps = []

    def cell(self, name, master, x, y, timing=False):
        self.cells.append((name, CELL + master, x, y, timing))

    def macro(self, name, master, x, y):
        self.cells.append((name, master, x, y, False))

    def port(self, name, direction):
        self.ports.append((name, direction))
        self.connect(name, "PIN", name)

    def connect(self, net, inst, pin):
        self.nets.setdefault(net, []).append((inst, pin))

    def strap(self, net, y, west=5.52, east=None, wire=True):
        """A met5 supply strap, 1.6 um wide, that is also a pin of its net (only a pin without
        the wire)."""
        self.straps.append((net, y, west, self.width - 5.52 if east is None else east, wire))

    def write(self, path):
        unit = 1000
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN sambre_snc ;",
                 "UNITS DISTANCE MICRONS %d ;" % unit,
                 "DIEAREA ( 0 0 ) ( %d %d ) ;" % (self.width * unit, self.height * unit),
                 "COMPONENTS %d ;" % len(self.cells)]
        for name, master, x, y, timing in self.cells:
            source = " + SOURCE TIMING" if timing else ""
            lines.append("    - %s %s%s + PLACED ( %d %d ) N ;" % (name, master, source, x * unit, y * unit))
        supplies = sorted({strap[0] for strap in self.straps})
        lines += ["END COMPONENTS", "PINS %d ;" % (len(self.ports) + len(supplies))]
        for net in supplies:
            mine = [strap for strap in self.straps if strap[0] == net]
            x0, y0 = int(mine[0][2] * unit), int(mine[0][1] * unit)
            lines.append("    - %s + NET %s + SPECIAL + DIRECTION INOUT + USE %s" % (net, net, "GROUND" if net == "VSS" else "POWER"))
            lines.append("      + PORT")
            for _, y, west, east, _ in mine:
                lines.append("        + LAYER met5 ( %d %d ) ( %d %d )" % (int(west * unit) - x0, int(y * unit) - 800 - y0,
                                                                           int(east * unit) - x0, int(y * unit) + 800 - y0))
            lines.append("        + FIXED ( %d %d ) N ;" % (x0, y0))
        for index, (name, direction) in enumerate(self.ports):
            lines.append("    - %s + NET %s + DIRECTION %s + USE SIGNAL" % (name, name, direction))
            lines.append("      + PORT + LAYER met2 ( -70 -70 ) ( 70 70 ) + PLACED ( 70 %d ) N ;"
                         % (int((index + 1) * self.height * unit / (len(self.ports) + 1))))
        lines.append("END PINS")
        if supplies:
            lines.append("SPECIALNETS %d ;" % len(supplies))
            for net in supplies:
                lines.append("    - %s ( PIN %s ) + USE %s" % (net, net, "GROUND" if net == "VSS" else "POWER"))
                wires = [strap for strap in self.straps if strap[0] == net and strap[4]]
                for index, (_, y, west, east, _) in enumerate(wires):
                    lines.append("      %s met5 1600 + SHAPE STRIPE ( %d %d ) ( %d * )"
                                 % ("+ ROUTED" if index == 0 else "NEW", int(west * unit), int(y * unit), int(east * unit)))
                lines[-1] += " ;"
            lines.append("END SPECIALNETS")
        lines.append("NETS %d ;" % len(self.nets))
        for net, pins in self.nets.items():
            lines.append("    - %s %s + USE SIGNAL ;" % (net, " ".join("( %s %s )" % pin for pin in pins)))
        lines += ["END NETS", "END DESIGN", ""]
        with open(path, "w") as handle:
            handle.write("\n".join(lines))


def spare_layout(fault=None):
    """Inverters around two spare groups and fourteen flops on two chains. Spare flop 0 has eight
    ungated flops around it, of which one has the reset behind a mux and four, standing for reset
    synchronizer stages, the rst_n pin, so it belongs on the clock net with its reset tied high.
    Spare flop 1 has four ungated and four gated flops around it, six of them on the reset behind
    the mux, so it belongs on either clock net and on that reset. The even case puts it on the
    ungated net and breaks no rule, and untied does the same with its reset tied high, which only
    a flop kept on the clk tree and core reset must not have. A fault breaks one: reach (a wider die and no mux in group
    1), clock (spare 0 on the hclk pin), leaf (spare 0 on the clk pin), domain (spare 0 on the
    hclk tree and chain), crossed (spare 0 on the hclk chain), gate (spare 1 behind a gate that
    clocks none of its neighbours), chain (spare 0 off the chains), reset (spare 1 tied high),
    tied (spare 0 on the reset), pin (both on the rst_n pin), data (spare 1 loading a flop's
    output), high (spare 1 data tied high) or loop (spare 1 reset from a ring of buffers, which
    has no source)."""
    width = 400 if fault == "reach" else 200
    layout = Layout(width, 100)
    for port in ("clk", "hclk", "rst_n", "scan_en", "scan_in[0]", "scan_in[1]"):
        layout.port(port, "INPUT")
    layout.port("scan_out[0]", "OUTPUT")
    layout.port("scan_out[1]", "OUTPUT")
    count = 0
    for row in range(30):
        for column in range(int((width - 10) / 4.7) + 1):
            layout.cell("logic_%d" % count, "inv_1", 5 + 4.7 * column, 10 + 2.72 * row)
            count += 1
    layout.cell("clkbuf_0_clk", "clkbuf_8", 100, 80, timing=True)
    layout.connect("clk", "clkbuf_0_clk", "A")
    layout.connect("clknet_0_clk", "clkbuf_0_clk", "X")
    for gate, net, x in (("clock_gate", "gated_clk", 120), ("other_gate", "other_clk", 130)):
        layout.cell(gate, "sdlclkp_1", x, 70)
        layout.connect("clknet_0_clk", gate, "CLK")
        layout.connect(net, gate, "GCLK")
    layout.cell("reset_mux", "mux2_1", 140, 80)
    layout.connect("rst_n", "reset_mux", "A1")
    layout.connect("core_rst_n", "reset_mux", "X")

    flops = ["flop_%d" % index for index in range(13)]
    places = [(30 + 14 * index, 94) for index in range(10)] + [(48, 30), (34, 30), (20, 30)]
    resets = {index: "core_rst_n" for index in (2, 5, 6, 7, 8, 9)}
    resets.update({index: "rst_n" for index in (1, 10, 11, 12)})
    for index, (name, (x, y)) in enumerate(zip(flops, places)):
        layout.cell(name, "sdfrtp_1" if index in resets else "sdfxtp_1", x, y)
        layout.connect("gated_clk" if 5 <= index <= 8 else "clknet_0_clk", name, "CLK")
        if index in resets:
            layout.connect(resets[index], name, "RESET_B")
        layout.connect("scan_en", name, "SCE")
    layout.cell("clkbuf_0_hclk", "clkbuf_8", 60, 80, timing=True)
    layout.connect("hclk", "clkbuf_0_hclk", "A")
    layout.connect("clknet_0_hclk", "clkbuf_0_hclk", "X")
    layout.cell("hclk_flop", "sdfxtp_1", 2, 97)
    layout.connect("clknet_0_hclk", "hclk_flop", "CLK")
    layout.connect("scan_en", "hclk_flop", "SCE")

    for group, x in ((0, 50), (1, 150)):
        roles = [("flop", "sdfrtp_1"), ("nand", "nand2_1"), ("nor", "nor2_1"), ("mux", "mux2_1"), ("inv", "inv_1"), ("tie", "conb_1")]
        if fault == "reach" and group == 1:
            roles = [r for r in roles if r[0] != "mux"]
        for offset, (role, master) in enumerate(roles):
            layout.cell("spare_%d_%s" % (group, role), master, x + 12 * offset, 50)
        flop = "spare_%d_flop" % group
        layout.connect("scan_en", flop, "SCE")
        layout.connect("spare_%d_low" % group, "spare_%d_tie" % group, "LO")
        layout.connect("spare_%d_high" % group, "spare_%d_tie" % group, "HI")
    layout.connect({"clock": "hclk", "domain": "clknet_0_hclk", "leaf": "clk"}.get(fault, "clknet_0_clk"), "spare_0_flop", "CLK")
    layout.connect({"tied": "core_rst_n", "pin": "rst_n"}.get(fault, "spare_0_high"), "spare_0_flop", "RESET_B")
    layout.connect("spare_0_low", "spare_0_flop", "D")
    layout.connect({"gate": "other_clk", "even": "clknet_0_clk", "untied": "clknet_0_clk"}.get(fault, "gated_clk"), "spare_1_flop", "CLK")
    layout.connect({"reset": "spare_1_high", "untied": "spare_1_high", "pin": "rst_n", "loop": "loop_a"}.get(fault, "core_rst_n"),
                   "spare_1_flop", "RESET_B")
    layout.connect({"data": "flop_9_q", "high": "spare_1_high"}.get(fault, "spare_1_low"), "spare_1_flop", "D")
    if fault == "loop":
        layout.cell("loop_0", "buf_1", 170, 80)
        layout.cell("loop_1", "buf_1", 180, 80)
        layout.connect("loop_b", "loop_0", "A")
        layout.connect("loop_a", "loop_0", "X")
        layout.connect("loop_a", "loop_1", "A")
        layout.connect("loop_b", "loop_1", "X")

    spare_0 = [] if fault in ("chain", "domain", "crossed") else ["spare_0_flop"]
    chains = [flops[:5] + spare_0 + flops[5:10] + ["spare_1_flop"] + flops[10:],
              (["spare_0_flop"] if fault in ("domain", "crossed") else []) + ["hclk_flop"]]
    for index, chain in enumerate(chains):
        previous = "scan_in[%d]" % index
        for position, name in enumerate(chain):
            layout.connect(previous, name, "SCD")
            previous = "scan_out[%d]" % index if position == len(chain) - 1 else name + "_q"
            layout.connect(previous, name, "Q")
    return layout


def timing_layout(bad):
    """host_cs_n through the delay chain to the reset of a per-command flop, which feeds a kept
    flop, and sixteen output flops, all on an SCK tree. The bad one has no delay chain and a tree
    deep enough to pass the insertion limit."""
    layout = Layout(200, 200)
    layout.port("host_sck", "INPUT")
    layout.port("host_cs_n", "INPUT")
    outputs = ["host_dq_out[%d]" % bit for bit in range(8)] + ["host_dq_oe[%d]" % bit for bit in range(8)]
    for port in outputs:
        layout.port(port, "OUTPUT")

    depth = 24 if bad else 2
    net = "host_sck"
    for stage in range(depth):
        name = "clkbuf_%d_host_sck" % stage
        layout.cell(name, "clkbuf_2", 10 + 8 * stage, 100, timing=True)
        layout.connect(net, name, "A")
        net = "clknet_%d_host_sck" % stage
        layout.connect(net, name, "X")
    clock = net

    net = "host_cs_n"
    if not bad:
        for stage in range(4):
            name = "u_host.u_cs_delay.u_delay%d" % stage
            layout.cell(name, "dlygate4sd3_1", 20 + 6 * stage, 60)
            layout.connect(net, name, "A")
            net = "u_host.cs_tap%d" % stage
            layout.connect(net, name, "X")
    layout.cell("u_host.clear_inv", "inv_2", 50, 60)
    layout.connect(net, "u_host.clear_inv", "A")
    layout.connect("u_host.cs_clear_b", "u_host.clear_inv", "Y")
    layout.cell("u_host.tie", "conb_1", 40, 80)
    layout.connect("u_host.one", "u_host.tie", "HI")

    registers = [("u_host.u_decoder.state", "dfrtp_1"), ("u_host.u_fifo.pointer", "dfxtp_1")]
    registers += [("u_host.u_read_path.out%d" % index, "dfrtp_1") for index in range(len(outputs))]
    for index, (name, master) in enumerate(registers):
        layout.cell(name, master, 60 + 10 * (index % 8), 110 + 10 * (index // 8))
        layout.connect(clock, name, "CLK")
        if master == "dfrtp_1":
            layout.connect("u_host.cs_clear_b", name, "RESET_B")
    layout.connect("u_host.one", "u_host.u_decoder.state", "D")
    layout.connect("u_host.state", "u_host.u_decoder.state", "Q")
    layout.connect("u_host.state", "u_host.u_fifo.pointer", "D")
    for index, port in enumerate(outputs):
        name = "u_host.u_read_path.out%d" % index
        layout.connect("u_host.one", name, "D")
        layout.connect(port, name, "Q")
    return layout


TIMING_SDC = """create_clock -name sck -period 20 [get_ports host_sck]
set_clock_uncertainty -setup 0.6 [get_clocks sck]
set_clock_uncertainty -hold 0.05 [get_clocks sck]
set_input_delay -clock sck -max 13 [get_ports host_cs_n]
set_input_delay -clock sck -min 0 [get_ports host_cs_n]
set_output_delay -clock sck -max 13 [get_ports {host_dq_out[*] host_dq_oe[*]}]
set_output_delay -clock sck -min 0 [get_ports {host_dq_out[*] host_dq_oe[*]}]
"""

def fabric_layout(bad):
    """hrst_n into the two reset pins of the fabric reset synchronizer on hclk, whose output feeds
    the remap's clk synchronizer and an hclk data-phase flop, which feeds a clk flop. The good
    data-phase flop takes the reset through its data input; the bad one through its reset pin."""
    layout = Layout(200, 200)
    for port in ("clk", "hclk", "hrst_n"):
        layout.port(port, "INPUT")
    trees = {}
    for clock in ("clk", "hclk"):
        name = "clkbuf_0_%s" % clock
        layout.cell(name, "clkbuf_2", 20, 40 if clock == "clk" else 140, timing=True)
        layout.connect(clock, name, "A")
        trees[clock] = "clknet_0_%s" % clock
        layout.connect(trees[clock], name, "X")
    layout.cell("u_fabric_reset.tie", "conb_1", 40, 160)
    layout.connect("u_fabric_reset.one", "u_fabric_reset.tie", "HI")
    for stage, data in (("first_stage", "u_fabric_reset.one"), ("second_stage", "u_fabric_reset.first_q")):
        name = "u_fabric_reset." + stage
        layout.cell(name, "dfrtp_1", 60 if stage == "first_stage" else 80, 150)
        layout.connect(trees["hclk"], name, "CLK")
        layout.connect("hrst_n", name, "RESET_B")
        layout.connect(data, name, "D")
    layout.connect("u_fabric_reset.first_q", "u_fabric_reset.first_stage", "Q")
    layout.connect("fabric_rst_n", "u_fabric_reset.second_stage", "Q")
    layout.cell("u_remap.u_fabric_reset_sync.stage1", "dfxtp_1", 100, 50)
    layout.connect(trees["clk"], "u_remap.u_fabric_reset_sync.stage1", "CLK")
    layout.connect("fabric_rst_n", "u_remap.u_fabric_reset_sync.stage1", "D")
    layout.connect("u_remap.running", "u_remap.u_fabric_reset_sync.stage1", "Q")
    layout.cell("u_ahb.data_write", "dfrtp_1" if bad else "dfxtp_1", 100, 150)
    layout.connect(trees["hclk"], "u_ahb.data_write", "CLK")
    if bad:
        layout.connect("fabric_rst_n", "u_ahb.data_write", "RESET_B")
        layout.connect("u_fabric_reset.one", "u_ahb.data_write", "D")
    else:
        layout.cell("u_ahb.clear_and", "and2_1", 90, 140)
        layout.connect("fabric_rst_n", "u_ahb.clear_and", "A")
        layout.connect("u_fabric_reset.one", "u_ahb.clear_and", "B")
        layout.connect("u_ahb.data_write_d", "u_ahb.clear_and", "X")
        layout.connect("u_ahb.data_write_d", "u_ahb.data_write", "D")
    layout.connect("u_ahb.table_write", "u_ahb.data_write", "Q")
    layout.cell("u_remap.ready_inv", "inv_2", 110, 100)
    layout.connect("u_ahb.table_write", "u_remap.ready_inv", "A")
    layout.connect("u_remap.req_ready", "u_remap.ready_inv", "Y")
    layout.cell("u_remap.lookup_valid", "dfxtp_1", 120, 50)
    layout.connect(trees["clk"], "u_remap.lookup_valid", "CLK")
    layout.connect("u_remap.req_ready", "u_remap.lookup_valid", "D")
    layout.connect("u_remap.lookup_q", "u_remap.lookup_valid", "Q")
    return layout


def sram_layout(bad):
    """One 1 kbyte SRAM with its address and mask pins each driven by a buf_4 beside the pin. The
    bad one drives them all from one inv_1 at the far end of the die."""
    layout = Layout(1400, 700)
    layout.port("source", "INPUT")
    layout.macro("u_buf0_lo.u_macro", "sky130_sram_1kbyte_1rw1r_32x256_8", 100, 200)
    pins = ["addr0[%d]" % bit for bit in range(8)] + ["addr1[%d]" % bit for bit in range(8)]
    pins += ["wmask0[%d]" % bit for bit in range(4)]
    if bad:
        layout.cell("u_buf0_port.driver", "inv_1", 1300, 650)
        layout.connect("source", "u_buf0_port.driver", "A")
        for pin in pins:
            layout.connect("u_buf0_port.address", "u_buf0_lo.u_macro", pin)
        layout.connect("u_buf0_port.address", "u_buf0_port.driver", "Y")
        return layout
    lef = open(os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "lef",
                            "sky130_sram_1kbyte_1rw1r_32x256_8.lef")).read()
    for index, pin in enumerate(pins):
        found = re.search(r"PIN %s\n.*?RECT\s+([\d.]+) ([\d.]+)" % re.escape(pin), lef, re.S)
        x, y = float(found.group(1)), float(found.group(2))
        x, y = (90, 200 + y) if x < 1 else (100 + x, 190 if y < 1 else 605)
        name = "u_buf0_port.driver%d" % index
        layout.cell(name, "buf_4", int(x), int(y))
        layout.connect("source", name, "A")
        layout.connect("u_buf0_port.address%d" % index, name, "X")
        layout.connect("u_buf0_port.address%d" % index, "u_buf0_lo.u_macro", pin)
    return layout


FABRIC_SDC = """create_clock -name clk -period 10 [get_ports clk]
create_clock -name hclk -period 20 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]
set_input_delay -clock hclk -max 8 [get_ports hrst_n]
set_input_delay -clock hclk -min 0 [get_ports hrst_n]
"""


SCAN_PORTS = [("clk", 1, "INPUT"), ("rst_n", 1, "INPUT"), ("hclk", 1, "INPUT"), ("hrst_n", 1, "INPUT"),
              ("host_sck", 1, "INPUT"), ("host_cs_n", 1, "INPUT"), ("host_dq_in", 8, "INPUT"),
              ("host_dq_out", 8, "OUTPUT"), ("host_dq_oe", 8, "OUTPUT"), ("arr_rd_data", 16, "INPUT"),
              ("arr_rd_valid", 1, "INPUT"), ("arr_rd_ready", 1, "OUTPUT"), ("arr_wr_data", 16, "OUTPUT"),
              ("arr_wr_valid", 1, "OUTPUT"), ("arr_wr_ready", 1, "INPUT"), ("arr_cmd_op", 2, "OUTPUT"),
              ("arr_cmd_row", 17, "OUTPUT"), ("arr_cmd_valid", 1, "OUTPUT"), ("arr_cmd_ready", 1, "INPUT"),
              ("arr_rsp_valid", 1, "INPUT"), ("arr_rsp_fail", 1, "INPUT"), ("ahb_hsel", 1, "INPUT"),
              ("ahb_haddr", 12, "INPUT"), ("ahb_htrans", 2, "INPUT"), ("ahb_hwrite", 1, "INPUT"),
              ("ahb_hsize", 3, "INPUT"), ("ahb_hwdata", 32, "INPUT"), ("ahb_hready", 1, "INPUT"),
              ("ahb_hrdata", 32, "OUTPUT"), ("ahb_hreadyout", 1, "OUTPUT"), ("ahb_hresp", 1, "OUTPUT"),
              ("scan_en", 1, "INPUT"), ("test_mode", 1, "INPUT"), ("scan_in", 16, "INPUT"), ("scan_out", 16, "OUTPUT")]


def scan_layout(bad):
    """Sixteen chains of three flops on the top's ports. The bad one leaves the scan input of the
    middle flop of chain 5 open."""
    layout = Layout(300, 300)
    for name, width, direction in SCAN_PORTS:
        for bit in range(width):
            layout.port(name if width == 1 else "%s[%d]" % (name, bit), direction)
    for chain in range(16):
        clock = "clk" if chain <= 12 else ("hclk" if chain <= 14 else "host_sck")
        previous = "scan_in[%d]" % chain
        for index in range(3):
            name = "chain%d_flop%d" % (chain, index)
            layout.cell(name, "sdfxtp_1", 20 + 12 * index, 10 + 15 * chain)
            layout.connect(clock, name, "CLK")
            layout.connect("scan_en", name, "SCE")
            if not (bad and chain == 5 and index == 1):
                layout.connect(previous, name, "SCD")
            previous = name + "_q"
            layout.connect(previous, name, "Q")
        buffer = "scan_out_buffer_%d" % chain
        layout.cell(buffer, "buf_2", 60, 10 + 15 * chain)
        layout.connect(previous, buffer, "A")
        layout.connect("scan_out[%d]" % chain, buffer, "X")
    return layout


def supply_layout(fault=None):
    """Three met5 straps across a 200 um die, two of VDD and one of VSS between them. The short
    fault stops the VSS strap 40 um from the east edge, and the bare fault leaves the second VDD
    strap as a pin without its wire."""
    layout = Layout(200, 100)
    layout.port("clk", "INPUT")
    layout.strap("VDD", 30)
    layout.strap("VSS", 55, east=160 if fault == "short" else None)
    layout.strap("VDD", 80, wire=fault != "bare")
    return layout


SUPPLY_POINTS = {"VDD": [(6.32, 30), (193.68, 30), (6.32, 80), (193.68, 80)], "VSS": [(6.32, 55), (193.68, 55)]}


def abstract_text(fault=None, opened=False):
    """An abstract of supply_layout(): the clk pin, the three straps as pins and a met5
    obstruction over the whole core, as the layout tool writes it, or with opened straps. The
    faults move the clk pin or leave out the VDD pin."""
    clk = "0.6 49.93 0.74 50.07" if fault == "moved" else "0 49.93 0.14 50.07"
    lines = ["VERSION 5.8 ;", "MACRO sambre_snc", "  CLASS BLOCK ;", "  SIZE 200 BY 100 ;",
             "  PIN clk", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT", "      LAYER met2 ;",
             "        RECT  %s ;" % clk, "    END", "  END clk"]
    for net, use, ys in (("VDD", "POWER", (30, 80)), ("VSS", "GROUND", (55,))):
        if fault == "unpowered" and net == "VDD":
            continue
        lines += ["  PIN %s" % net, "    DIRECTION INOUT ;", "    USE %s ;" % use, "    PORT", "      LAYER met5 ;"]
        lines += ["        RECT  5.52 %g 194.48 %g ;" % (y - 0.8, y + 0.8) for y in ys]
        lines += ["    END", "  END %s" % net]
    lines += ["  OBS"]
    for layer in ("met1", "met2", "met3", "met4", "met5"):
        lines += ["    LAYER %s ;" % layer]
        if layer == "met5" and opened:
            lines += ["     RECT  5.52 30.8 194.48 54.2 ;", "     RECT  5.52 55.8 194.48 79.2 ;"]
        else:
            lines += ["     RECT  5.52 10 194.48 90 ;"]
    lines += ["  END", "END sambre_snc", "END LIBRARY"]
    return "\n".join(lines) + "\n"


# CASES
def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT).returncode


def case_spare(work, fault=None, kept=False):
    """With kept, spare group 1 is the one kept on the clk tree and the core reset."""
    path = os.path.join(work, "spare_%s.def" % (fault or "good"))
    spare_layout(fault).write(path)
    groups = ["--clock-groups", "1", "--clock-point", "150", "50"] if kept else ["--clock-groups", "0"]
    return [sys.executable, os.path.join(ROOT, "scripts", "spare_coverage.py"), "--chains", "2"] + groups + [path]


def case_spare_cut(work):
    whole = os.path.join(work, "spare_good.def")
    cut = os.path.join(work, "spare_cut.def")
    spare_layout().write(whole)
    text = open(whole).read()
    open(cut, "w").write(text[:text.index("END NETS") - 200])
    return [sys.executable, os.path.join(ROOT, "scripts", "spare_coverage.py"), "--chains", "2", "--clock-groups", "0", cut]


def case_timing(work, bad, target):
    folder = os.path.join(work, "%s_%s" % (target, "bad" if bad else "good"))
    os.makedirs(folder, exist_ok=True)
    layout = os.path.join(folder, "layout.def")
    timing_layout(bad).write(layout)
    sdc = os.path.join(folder, "host.sdc")
    open(sdc, "w").write(TIMING_SDC)
    return MAKE + [target, "CHECKS_DEF=" + layout, "CHECKS_SDC=" + sdc, "CHECKS_DIR=" + folder, "CHECKS_SCK_MACROS=0"]


def case_fabric(work, bad):
    folder = os.path.join(work, "fabric_reset_%s" % ("bad" if bad else "good"))
    os.makedirs(folder, exist_ok=True)
    layout = os.path.join(folder, "layout.def")
    fabric_layout(bad).write(layout)
    sdc = os.path.join(folder, "fabric.sdc")
    open(sdc, "w").write(FABRIC_SDC)
    return MAKE + ["fabric-reset-ff_n40C_1v95", "CHECKS_DEF=" + layout, "CHECKS_SDC=" + sdc, "CHECKS_DIR=" + folder]


def case_sram(work, bad):
    folder = os.path.join(work, "sram_pin_slew_%s" % ("bad" if bad else "good"))
    os.makedirs(folder, exist_ok=True)
    layout = os.path.join(folder, "layout.def")
    sram_layout(bad).write(layout)
    sdc = os.path.join(folder, "sram.sdc")
    open(sdc, "w").write("set_max_transition 1.5 [current_design]\n")
    return MAKE + ["sram-pin-slew", "CHECKS_DEF=" + layout, "CHECKS_SDC=" + sdc, "CHECKS_DIR=" + folder, "CHECKS_SRAM_MACROS=1"]


def case_scan(work, bad):
    folder = os.path.join(work, "scan_%s" % ("bad" if bad else "good"))
    os.makedirs(folder, exist_ok=True)
    layout = os.path.join(folder, "layout.def")
    scan_layout(bad).write(layout)
    return MAKE + ["scan-shift", "SCAN_DEF=" + layout, "CHECKS_DIR=" + folder]


def case_xcheck(work):
    # The copy of the RTL loses the reset of arr_cmd_valid, which then stays unknown.
    folder = os.path.join(work, "xcheck_bad")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "rtl"))
    files = []
    for name in sorted(os.listdir(os.path.join(ROOT, "rtl"))):
        text = open(os.path.join(ROOT, "rtl", name)).read()
        if name == "array_if.sv":
            changed = re.sub(r"(if \(!rst_n\) begin\n)\s*arr_cmd_valid <= 1'b0;\n", r"\1", text, count=1)
            if changed == text:
                raise SystemExit("xcheck case: the reset of arr_cmd_valid was not found in array_if.sv")
            text = changed
        open(os.path.join(folder, "rtl", name), "w").write(text)
    for path in json.load(open(os.path.join(ROOT, "design.json")))["files"]:
        files.append(os.path.join(folder, path))
    return MAKE + ["xcheck", "XCHECK_FILES=" + " ".join(files), "XCHECK_SEEDS=", "CHECKS_DIR=" + folder]


def case_slew(work, bad):
    sdc = os.path.join(ROOT, "constraints", "sambre_snc.sdc")
    if bad:
        sdc_copy = os.path.join(work, "clock_path_slew.sdc")
        open(sdc_copy, "w").write(open(sdc).read() + "set_max_transition 0.5 -clock_path [all_clocks]\n")
        sdc = sdc_copy
    return MAKE + ["clock-path-slew", "CHECKS_SDC=" + sdc]


def case_supply(work, fault=None):
    folder = os.path.join(work, "supply_%s" % (fault or "good"))
    os.makedirs(folder, exist_ok=True)
    layout = os.path.join(folder, "layout.def")
    if fault == "unreadable":
        Layout(200, 100).write(layout)
    else:
        supply_layout(fault).write(layout)
    points = {net: list(places) for net, places in SUPPLY_POINTS.items()}
    if fault == "moved":
        points["VDD"][2] = (6.32, 82.72)
    config = os.path.join(folder, "config.toml")
    with open(config, "w") as handle:
        handle.write("[power]\n")
        for net, places in points.items():
            handle.write("sources.%s = [%s]\n" % (net, ", ".join('["met5", %g, %g]' % place for place in places)))
    return MAKE + ["supply-points", "CHECKS_DEF=" + layout, "CHECKS_CONFIG=" + config, "CHECKS_DIR=" + folder]


def case_abstract(work, fault=None):
    """The good case opens the straps of the raw abstract, as make views does, and checks the
    result. The faults are checked as written: raw (covered), opened with a moved pin or without
    VDD, and one with no MACRO block."""
    folder = os.path.join(work, "abstract_%s" % (fault or "good"))
    os.makedirs(folder, exist_ok=True)
    layout = os.path.join(folder, "layout.def")
    supply_layout().write(layout)
    lef = os.path.join(folder, "abstract.lef")
    text = abstract_text(fault, opened=fault not in (None, "covered"))
    if fault == "unreadable":
        text = text.replace("MACRO sambre_snc", "MACRO_BROKEN sambre_snc")
    script = [sys.executable, os.path.join(ROOT, "scripts", "abstract_lef.py")]
    check = " ".join(script + ["check", lef, layout])
    if fault is None:
        raw = os.path.join(folder, "raw.lef")
        open(raw, "w").write(text)
        return ["sh", "-c", " ".join(script + ["open-straps", raw, lef]) + " && " + check]
    open(lef, "w").write(text)
    return ["sh", "-c", check]


def main():
    parser = argparse.ArgumentParser(description="Run each project check on inputs that must pass and on inputs that must fail.")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "tests"))
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # name, command, expected exit (0 or "fail"), a line that the output must hold
    cases = [
        ("spare coverage, good", case_spare(work), 0, r"spare coverage: 11 of 11 met, 0 not applicable"),
        ("spare coverage, even", case_spare(work, "even"), 0, r"spare coverage: 11 of 11 met, 0 not applicable"),
        ("spare coverage, reach", case_spare(work, "reach"), 1, r"farthest cell from a group um .*MISS"),
        ("spare coverage, clock", case_spare(work, "clock"), 1, r"chains within one clock domain +1 of 2 .*MISS"),
        ("spare coverage, leaf", case_spare(work, "leaf"), 1, r"on a leaf of the tree +1 of 2 .*MISS"),
        ("spare coverage, domain", case_spare(work, "domain"), 1, r"on a chain of that clock +1 of 2 .*MISS"),
        ("spare coverage, crossed", case_spare(work, "crossed"), 1, r"on a chain of that clock +1 of 2 .*MISS"),
        ("spare coverage, gate", case_spare(work, "gate"), 1, r"neighbours' clock net +1 of 2 .*MISS"),
        ("spare coverage, chain", case_spare(work, "chain"), 1, r"on a chain of that clock +1 of 2 .*MISS"),
        ("spare coverage, reset", case_spare(work, "reset"), 1, r"neighbours' reset +1 of 2 .*MISS"),
        ("spare coverage, tied", case_spare(work, "tied"), 1, r"neighbours' reset +1 of 2 .*MISS"),
        ("spare coverage, pin", case_spare(work, "pin"), 1, r"neighbours' reset +0 of 2 .*MISS"),
        ("spare coverage, data", case_spare(work, "data"), 1, r"data tied low +1 of 2 .*MISS"),
        ("spare coverage, high", case_spare(work, "high"), 1, r"data tied low +1 of 2 .*MISS"),
        ("spare coverage, kept", case_spare(work, "even", kept=True), 0, r"spare coverage: 12 of 12 met, 0 not applicable"),
        ("spare coverage, kept gated", case_spare(work, kept=True), 1, r"kept on the clk tree and core reset +0 of 1 .*MISS"),
        ("spare coverage, kept tied", case_spare(work, "untied", kept=True), 1, r"spare_1_flop kept for the clk tree: clock port clk, .* reset none"),
        ("spare coverage, cut DEF", case_spare_cut(work), 2, r"cannot read the inputs"),
        ("spare coverage, buffer loop", case_spare(work, "loop"), 2, r"cannot read the inputs: no source found for spare_1_flop/RESET_B"),
        ("cs clear, good", case_timing(work, False, "cs-clear-ss_100C_1v60"), 0, r"cs clear check: met"),
        ("cs clear, bad", case_timing(work, True, "cs-clear-ss_100C_1v60"), "fail", r"MISS clear after the last edge \(hold\)"),
        ("fabric reset, good", case_fabric(work, False), 0, r"fabric reset check: met"),
        ("fabric reset, bad", case_fabric(work, True), "fail", r"MISS clk registers through the reset arcs \(setup\): 1 endpoints"),
        ("sram pin slew, good", case_sram(work, False), 0, r"sram pin slew: met"),
        ("sram pin slew, bad", case_sram(work, True), "fail", r"MISS 20 address and mask pins over 0.5 ns"),
        ("sck insertion, good", case_timing(work, False, "sck-insertion-ss_100C_1v60"), 0, r"sck insertion: met"),
        ("sck insertion, bad", case_timing(work, True, "sck-insertion-ss_100C_1v60"), "fail", r"MISS \d+ sinks above 3.5 ns"),
        ("sck insertion, no DEF", MAKE + ["sck-insertion-tt_025C_1v80", "CHECKS_DEF=" + os.path.join(work, "none.def"),
                                          "CHECKS_DIR=" + os.path.join(work, "no_def")], "fail", r"^Error: .*ORD-0003"),
        ("scan shift, good", case_scan(work, False), 0, r"scan shift: 16 of 16 chains"),
        ("scan shift, bad", case_scan(work, True), "fail", r"^5 .* MISS$"),
        ("four-state reset, bad", case_xcheck(work), "fail", r"MISS .*arr_cmd_valid"),
        ("supply points, good", case_supply(work), 0, r"supply points: met"),
        ("supply points, moved", case_supply(work, "moved"), "fail", r"^MISS VDD: met5 6.32, 82.72 in the configuration"),
        ("supply points, short", case_supply(work, "short"), "fail", r"^MISS VSS strap through 55, east end stops 40 um from the die edge"),
        ("supply points, bare pin", case_supply(work, "bare"), "fail", r"^MISS VDD strap through 80, west end has no met5 wire"),
        ("supply points, no straps", case_supply(work, "unreadable"), "fail", r"cannot read the inputs: no supply pin"),
        ("abstract, good", case_abstract(work), 0, r"^abstract check: met"),
        ("abstract, covered straps", case_abstract(work, "covered"), 1, r"^supply straps under a met5 obstruction +3 +MISS"),
        ("abstract, moved pin", case_abstract(work, "moved"), 1, r"^signal pins with the layout's direction and shapes +1 differ \(clk\) +MISS"),
        ("abstract, no VDD pin", case_abstract(work, "unpowered"), 1, r"^VDD pin, USE POWER, met5 straps +0 of 2 +MISS"),
        ("abstract, unreadable", case_abstract(work, "unreadable"), 2, r"abstract: cannot read the inputs: no MACRO block"),
        ("clock-path slew, project", case_slew(work, False), 0, r"clock-path slew: skipped"),
        ("clock-path slew, bad", case_slew(work, True), "fail", r"limits clock-path slew"),
    ]

    failures = 0
    print("%-28s %-9s %-5s %s" % ("case", "expected", "exit", "verdict"))
    for name, command, expected, pattern in cases:
        log = os.path.join(work, re.sub(r"\W+", "_", name).strip("_") + ".log")
        status = run(command, log)
        exit_ok = status != 0 if expected == "fail" else status == expected
        good = exit_ok and re.search(pattern, open(log).read(), re.M) is not None
        failures += not good
        print("%-28s %-9s %-5d %s" % (name, expected, status, "ok" if good else "WRONG (see %s)" % log))
    print("checks on their test inputs: %d of %d as expected" % (len(cases) - failures, len(cases)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
