#!/usr/bin/env python3
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "scripts"))
import check_floorplan  # noqa: E402

CONFIG = os.path.join(HERE, "..", "..", "flow", "config.mk")
CELL_LEF = os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef")
SRAM_LEF = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros/lef/%s.lef")
SRAM_512 = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_256 = "sky130_sram_1kbyte_1rw1r_32x256_8"
FLOP = "sky130_fd_sc_hd__sdfrtp_1"
SPARE = [("flop", FLOP), ("nand", "sky130_fd_sc_hd__nand2_1"), ("nor", "sky130_fd_sc_hd__nor2_1"),
         ("mux", "sky130_fd_sc_hd__mux2_1"), ("inv", "sky130_fd_sc_hd__inv_1"), ("tie", "sky130_fd_sc_hd__conb_1")]


def build(flip):
    """A placed DEF that meets the floorplan targets, or with one macro flipped about the other axis."""
    settings = check_floorplan.read_settings(CONFIG)
    sizes = check_floorplan.read_lef_sizes([CELL_LEF, SRAM_LEF % SRAM_512, SRAM_LEF % SRAM_256])
    components = []
    nets = {}
    um = 1000

    def place(name, cell, x, y, orient="N", status="PLACED"):
        components.append("- %s %s + %s ( %d %d ) %s ;" % (name, cell, status, round(x * um), round(y * um), orient))

    def connect(net, comp, pin):
        nets.setdefault(net, []).append("( %s %s )" % (comp, pin))

    # Macro rows as the floorplan script places them
    for row, (prefix, top) in enumerate(zip(settings["SNC_MACRO_ROWS"].split(), settings["SNC_ROW_TOPS"].split())):
        x = float(settings["SNC_MACRO_WEST"])
        for part, cell in (("u_spare", SRAM_256), ("u_data_hi", SRAM_512), ("u_data_lo", SRAM_512)):
            width, height = sizes[cell]
            orient = "FS" if flip and row == 1 and part == "u_data_lo" else "FN"
            place(prefix.replace("[", "\\[").replace("]", "\\]") + "%s.u_macro" % part, cell, x, float(top) - height, orient, "FIXED")
            x += width + float(settings["SNC_MACRO_GAP"])

    # Two clusters in the east column, one per lane region, each with its spare group
    clusters = [(2300.0, 200.0), (2300.0, 900.0)]
    for index, (cx, cy) in enumerate(clusters):
        x = cx - 40
        for role, cell in SPARE:
            place("spare_%d_%s" % (index, role), cell, x, cy, "N", "FIXED")
            x += sizes[cell][0] + 1
        for lane_cell in range(4):
            place("u_lane\\[%d\\].u_core.fix_%d" % (index, lane_cell), "sky130_fd_sc_hd__inv_1", cx + 5 * lane_cell, cy - 30)

    # Scan chains of ten flops each, on the domains of the settings, next to a cluster
    domains = settings["SNC_SCAN_DOMAINS"].split()
    clocks = [clock for clock, count in zip(domains[::2], domains[1::2]) for _ in range(int(count))]
    ports = {"clk": "clk", "hclk": "hclk", "sck": "host_sck"}
    for chain, clock in enumerate(clocks):
        cx, cy = clusters[chain % 2]
        flops = ["chain%d_flop%d" % (chain, i) for i in range(10)]
        if chain < 2:
            flops.insert(0, "spare_%d_flop" % chain)
        previous = "scan_in[%d]" % chain
        connect(previous, "PIN", previous)
        for i, flop in enumerate(flops):
            if not flop.startswith("spare"):
                place(flop, FLOP, cx - 60 + 11 * (i % 10), cy + 10 + 3 * (chain % 10))
                connect(flop + "_q", flop, "D")
            connect(ports[clock], flop, "CLK")
            connect(previous, flop, "SCD")
            previous = flop + "_q"
            connect(previous, flop, "Q")
        connect(previous, "PIN", "scan_out[%d]" % chain)
    for index in range(len(clusters)):
        connect("low_%d" % index, "spare_%d_tie" % index, "LO")
        connect("low_%d" % index, "spare_%d_flop" % index, "D")

    pins = []

    def pin(name, layer, x, y):
        direction = "OUTPUT" if name.startswith("scan_out") else "INPUT"
        pins.append("- %s + NET %s + DIRECTION %s + USE SIGNAL + PORT + LAYER %s ( -140 -140 ) ( 140 140 ) + PLACED ( %d %d ) N ;"
                    % (name, name, direction, layer, round(x * um), round(y * um)))

    pin("host_sck", "met3", 0, 850)
    pin("host_cs_n", "met3", 0, 860)
    pin("clk", "met2", 1000, 0)
    pin("rst_n", "met2", 1010, 0)
    pin("hclk", "met2", 1000, 1713)
    pin("test_mode", "met2", 1010, 1713)
    for chain in range(len(clocks)):
        pin("scan_in[%d]" % chain, "met2", 1100 + 10 * chain, 1713)
        pin("scan_out[%d]" % chain, "met2", 1300 + 10 * chain, 1713)
    for name in ("clk", "hclk", "host_sck"):
        connect(name, "PIN", name)

    lane0 = "( 2155980 5440 ) ( 2564040 600000 )"
    lane1 = "( 2155980 600000 ) ( 2564040 1505440 )"
    members = lambda lane: " ".join(c.split()[1] for c in components if c.split()[1].startswith("u_lane\\[%d\\]" % lane))
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN sambre_snc ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 2570000 1713000 ) ;",
             "ROW ROW_0 unithd 2160000 5440 N DO 800 BY 1 STEP 460 0 ;",
             "REGIONS 2 ;", "- lane0 %s + TYPE FENCE ;" % lane0, "- lane1 %s + TYPE FENCE ;" % lane1, "END REGIONS",
             "COMPONENTS %d ;" % len(components)] + components + ["END COMPONENTS",
             "PINS %d ;" % len(pins)] + pins + ["END PINS",
             "SPECIALNETS 1 ;", "- VDD ( * VPWR ) + USE POWER + ROUTED met5 1600 + SHAPE STRIPE ( 0 13600 ) ( 2570000 13600 ) ;",
             "END SPECIALNETS", "NETS %d ;" % len(nets)]
    lines += ["- %s %s ;" % (net.replace("[", "\\[").replace("]", "\\]") if "_q" in net else net, " ".join(ends)) for net, ends in nets.items()]
    lines += ["END NETS", "GROUPS 2 ;", "- lane0 %s + REGION lane0 ;" % members(0), "- lane1 %s + REGION lane1 ;" % members(1),
              "END GROUPS", "END DESIGN"]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    open(os.path.join(folder, "meets.def"), "w").write(build(flip=False))
    open(os.path.join(folder, "flipped.def"), "w").write(build(flip=True))
