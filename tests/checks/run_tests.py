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

    def cell(self, name, master, x, y, timing=False):
        self.cells.append((name, CELL + master, x, y, timing))

    def port(self, name, direction):
        self.ports.append((name, direction))
        self.connect(name, "PIN", name)

    def connect(self, net, inst, pin):
        self.nets.setdefault(net, []).append((inst, pin))

    def write(self, path):
        unit = 1000
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN sambre_snc ;",
                 "UNITS DISTANCE MICRONS %d ;" % unit,
                 "DIEAREA ( 0 0 ) ( %d %d ) ;" % (self.width * unit, self.height * unit),
                 "COMPONENTS %d ;" % len(self.cells)]
        for name, master, x, y, timing in self.cells:
            source = " + SOURCE TIMING" if timing else ""
            lines.append("    - %s %s%s + PLACED ( %d %d ) N ;" % (name, master, source, x * unit, y * unit))
        lines += ["END COMPONENTS", "PINS %d ;" % len(self.ports)]
        for index, (name, direction) in enumerate(self.ports):
            lines.append("    - %s + NET %s + DIRECTION %s + USE SIGNAL" % (name, name, direction))
            lines.append("      + PORT + LAYER met2 ( -70 -70 ) ( 70 70 ) + PLACED ( 70 %d ) N ;"
                         % (int((index + 1) * self.height * unit / (len(self.ports) + 1))))
        lines += ["END PINS", "NETS %d ;" % len(self.nets)]
        for net, pins in self.nets.items():
            lines.append("    - %s %s + USE SIGNAL ;" % (net, " ".join("( %s %s )" % pin for pin in pins)))
        lines += ["END NETS", "END DESIGN", ""]
        with open(path, "w") as handle:
            handle.write("\n".join(lines))


def spare_layout(bad):
    """Inverters around two spare groups and ten flops on one chain. The bad one reaches too far,
    lacks a mux in group 1, clocks spare flop 0 apart from its neighbours and off the chain, and
    ties the spare flops' resets off."""
    width = 400 if bad else 200
    layout = Layout(width, 100)
    for port in ("clk", "hclk", "rst_n", "scan_en", "scan_in[0]"):
        layout.port(port, "INPUT")
    layout.port("scan_out[0]", "OUTPUT")
    count = 0
    for row in range(30):
        for column in range(int((width - 10) / 4.7) + 1):
            layout.cell("logic_%d" % count, "inv_1", 5 + 4.7 * column, 10 + 2.72 * row)
            count += 1
    layout.cell("clkbuf_0_clk", "clkbuf_8", 100, 80, timing=True)
    layout.connect("clk", "clkbuf_0_clk", "A")
    layout.connect("clknet_0_clk", "clkbuf_0_clk", "X")
    previous = "scan_in[0]"
    flops = ["flop_%d" % index for index in range(10)]
    for index, name in enumerate(flops):
        layout.cell(name, "sdfrtp_1", 30 + 14 * index, 94)
        layout.connect("clknet_0_clk", name, "CLK")
        layout.connect("rst_n", name, "RESET_B")
        layout.connect("scan_en", name, "SCE")
    for group, x in ((0, 50), (1, 150)):
        roles = [("flop", "sdfrtp_1"), ("nand", "nand2_1"), ("nor", "nor2_1"), ("mux", "mux2_1"), ("inv", "inv_1"), ("tie", "conb_1")]
        if bad and group == 1:
            roles = [r for r in roles if r[0] != "mux"]
        for offset, (role, master) in enumerate(roles):
            layout.cell("spare_%d_%s" % (group, role), master, x + 12 * offset, 50)
        flop = "spare_%d_flop" % group
        layout.connect("hclk" if bad and group == 0 else "clknet_0_clk", flop, "CLK")
        layout.connect("scan_en", flop, "SCE")
        layout.connect("spare_%d_high" % group, "spare_%d_tie" % group, "HI")
        layout.connect("spare_%d_high" % group if bad else "rst_n", flop, "RESET_B")
    chain = flops[:5] + ([] if bad else ["spare_0_flop"]) + flops[5:] + ["spare_1_flop"]
    for index, name in enumerate(chain):
        layout.connect(previous, name, "SCD")
        previous = "scan_out[0]" if index == len(chain) - 1 else name + "_q"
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


# CASES
def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT).returncode


def case_spare(work, bad):
    path = os.path.join(work, "spare_%s.def" % ("bad" if bad else "good"))
    spare_layout(bad).write(path)
    return [sys.executable, os.path.join(ROOT, "scripts", "spare_coverage.py"), "--chains", "1", path]


def case_spare_cut(work):
    whole = os.path.join(work, "spare_good.def")
    cut = os.path.join(work, "spare_cut.def")
    spare_layout(False).write(whole)
    text = open(whole).read()
    open(cut, "w").write(text[:text.index("END NETS") - 200])
    return [sys.executable, os.path.join(ROOT, "scripts", "spare_coverage.py"), "--chains", "1", cut]


def case_timing(work, bad, target):
    folder = os.path.join(work, "%s_%s" % (target, "bad" if bad else "good"))
    os.makedirs(folder, exist_ok=True)
    layout = os.path.join(folder, "layout.def")
    timing_layout(bad).write(layout)
    sdc = os.path.join(folder, "host.sdc")
    open(sdc, "w").write(TIMING_SDC)
    return MAKE + [target, "CHECKS_DEF=" + layout, "CHECKS_SDC=" + sdc, "CHECKS_DIR=" + folder, "CHECKS_SCK_MACROS=0"]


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


def main():
    parser = argparse.ArgumentParser(description="Run each project check on inputs that must pass and on inputs that must fail.")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "tests"))
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # name, command, expected exit (0 or "fail"), a line that the output must hold
    cases = [
        ("spare coverage, good", case_spare(work, False), 0, r"spare coverage: 9 of 9 met, 0 not applicable"),
        ("spare coverage, bad", case_spare(work, True), 1, r"farthest cell from a group um .*MISS"),
        ("spare coverage, cut DEF", case_spare_cut(work), 2, r"cannot read the inputs"),
        ("cs clear, good", case_timing(work, False, "cs-clear-ss_100C_1v60"), 0, r"cs clear check: met"),
        ("cs clear, bad", case_timing(work, True, "cs-clear-ss_100C_1v60"), "fail", r"MISS clear after the last edge \(hold\)"),
        ("sck insertion, good", case_timing(work, False, "sck-insertion-ss_100C_1v60"), 0, r"sck insertion: met"),
        ("sck insertion, bad", case_timing(work, True, "sck-insertion-ss_100C_1v60"), "fail", r"MISS \d+ sinks above 3.5 ns"),
        ("sck insertion, no DEF", MAKE + ["sck-insertion-tt_025C_1v80", "CHECKS_DEF=" + os.path.join(work, "none.def"),
                                          "CHECKS_DIR=" + os.path.join(work, "no_def")], "fail", r"^Error: .*ORD-0003"),
        ("scan shift, good", case_scan(work, False), 0, r"scan shift: 16 of 16 chains"),
        ("scan shift, bad", case_scan(work, True), "fail", r"^5 .* MISS$"),
        ("four-state reset, bad", case_xcheck(work), "fail", r"MISS .*arr_cmd_valid"),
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
