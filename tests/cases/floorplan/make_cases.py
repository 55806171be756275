#!/usr/bin/env python3
import os

HERE = os.path.dirname(os.path.abspath(__file__))
UNITS = 1000
LANE = (62.0, 106.0)
LIN = (16.72, 42.0)
AM = (8.36, 42.0)
WIDTH, HEIGHT = 258.0, 160.11
EDGE, CHANNEL, NORTH_STRIP, LANE_CHANNEL, HALO = 2.0, 2.0, 2.7, 3.0, 2.0


def dbu(value):
    return int(round(value * UNITS))


# TOP FLOORPLAN
# Only the macros, a few pins and the keep-outs are drawn.
def layout(am_turn="N", clock_edge="north"):
    components, blockages = [], []
    lane_y = HEIGHT - NORTH_STRIP - LANE[1]
    sram_y = lane_y - LANE_CHANNEL - LIN[1]

    def sram(name, master, size, x, orient):
        components.append(f"- {name} {master} + FIXED ( {dbu(x)} {dbu(sram_y)} ) {orient} ;")
        x1, y1 = x + size[0], sram_y + size[1]
        blockages.append((x, sram_y - HALO, x1, sram_y))
        blockages.append((x, y1, x1, y1 + HALO))
        if orient == "FN":
            blockages.append((x - HALO, sram_y - HALO, x, y1 + HALO))
        else:
            blockages.append((x1, sram_y - HALO, x1 + HALO, y1 + HALO))

    for lane in range(4):
        x = EDGE + lane * (LANE[0] + CHANNEL)
        components.append(f"- u_lane{lane} pmod_lane + FIXED ( {dbu(x)} {dbu(lane_y)} ) N ;")
        blockages.append((x - CHANNEL, lane_y, x, lane_y + LANE[1]))
        blockages.append((x + LANE[0], lane_y, x + LANE[0] + CHANNEL, lane_y + LANE[1]))
        am_x = x + LANE[0] - AM[0]
        lin_x = am_x - 10.0 - LIN[0]
        sram(f"u_table_port{lane}.u_am.u_macro", "fakeram7_256x32", AM, am_x, am_turn if lane == 1 else "N")
        sram(f"u_table_port{lane}.u_lin.u_macro", "fakeram_256x64", LIN, lin_x, "FN")
        if lane < 2:
            sram(f"u_capture{lane}.u_macro", "fakeram_256x64", LIN, lin_x - 2.0 - LIN[0], "N")

    clock_at = (EDGE + 27.5, HEIGHT) if clock_edge == "north" else (EDGE + 27.5, 0.0)
    pins = [
        ("lane_clk0", "INPUT", "M5", clock_at),
        ("slice0_code[0]", "OUTPUT", "M5", (EDGE + 31.0, HEIGHT)),
        ("dfe_data[0]", "INPUT", "M5", (EDGE + 20.0, 0.0)),
        ("core_clk", "INPUT", "M5", (WIDTH / 2, 0.0)),
        ("apb_psel", "INPUT", "M4", (0.0, sram_y + 2.0)),
    ]

    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN pmod ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(WIDTH)} {dbu(HEIGHT)} ) ;",
             f"COMPONENTS {len(components)} ;"]
    lines += ["    " + line for line in components] + ["END COMPONENTS", f"PINS {len(pins)} ;"]
    for name, direction, layer, (x, y) in pins:
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                  f"      + PORT + LAYER {layer} ( -12 -144 ) ( 12 144 ) + PLACED ( {dbu(x)} {dbu(y)} ) N ;"]
    lines += ["END PINS", f"BLOCKAGES {len(blockages)} ;"]
    lines += [f"    - PLACEMENT RECT ( {dbu(a)} {dbu(b)} ) ( {dbu(c)} {dbu(d)} ) ;" for a, b, c, d in blockages]
    lines += ["END BLOCKAGES", "END DESIGN"]
    return "\n".join(lines) + "\n"


# LANE SCAN CHAINS
# Sixteen core_clk flops in chains 0 to 3 and five lane_clk flops in chain 4,
# the first of them on the falling edge behind an inverter. Only the scan nets
# and the clock nets are drawn.
LANE_DIE = (62.0, 153.09)
CHAINS = [
    ["x[0]", "x[1]", "x[2]", "x[3]"],
    ["x[4]", "x[5]", "x[6]", "x[7]"],
    ["x[8]", "x[9]", "read_stage1", "read_stage2"],
    ["bin_value[0]", "bin_value[1]", "bin_value[2]", "bin_value[3]"],
    ["tag[0]", "code[0]", "write_stage1", "write_stage2", "code[1]"],
]
FLOPS = {
    "read_stage1": ("u_code_buffer.u_read_pointer_sync.stage1[0]_reg", "core_clk"),
    "read_stage2": ("u_code_buffer.u_read_pointer_sync.stage2[0]_reg", "core_clk"),
    "write_stage1": ("u_code_buffer.u_write_pointer_sync.stage1[0]_reg", "lane_clk"),
    "write_stage2": ("u_code_buffer.u_write_pointer_sync.stage2[0]_reg", "lane_clk"),
}
FLOPS.update({f"x[{k}]": (f"u_datapath.x[{k}]_reg", "core_clk") for k in range(10)})
FLOPS.update({f"bin_value[{k}]": (f"u_bins.bin_value[{k}]_reg", "gated_clk") for k in range(4)})
FLOPS.update({f"code[{k}]": (f"u_port_bank.code[{k}]_reg", "lane_clk") for k in range(2)})
FLOPS["tag[0]"] = ("u_alignment.align_tag[0]_reg", "falling_clk")
CHAIN_CLOCKS = {"core_clk": "core_clk", "gated_clk": "core_clk", "lane_clk": "lane_clk", "falling_clk": "lane_clk"}


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# The link from x[5] to x[6] passes a repair buffer. A broken link ties the
# SI of x[6] low instead.
def lane_layout(chains=CHAINS, repair_master="BUFx2_ASAP7_75t_R", broken_link=False):
    components = []
    nets = {"core_clk": ["( PIN core_clk )", "( u_bins.u_gate.u_cell CLK )"], "gated_clk": ["( u_bins.u_gate.u_cell GCLK )"],
            "lane_clk": ["( PIN lane_clk )", "( u_alignment.clock_inverter A )"],
            "falling_clk": ["( u_alignment.clock_inverter Y )"]}
    place = iter((x, y) for y in range(2160, 150000, 2160) for x in range(2000, 60000, 4000))

    def component(name, master):
        x, y = next(place)
        components.append(f"- {escape(name)} {master} + PLACED ( {x} {y} ) N ;")

    component("u_bins.u_gate.u_cell", "ICGx1_ASAP7_75t_L")
    component("u_alignment.clock_inverter", "INVx2_ASAP7_75t_L")
    for chain, flops in enumerate(chains):
        link = f"scan_in_buffered_{chain}"
        component(f"scan_in_buffer_{chain}", "BUFx2_ASAP7_75t_L")
        nets[f"scan_in[{chain}]"] = [f"( PIN scan_in[{chain}] )", f"( scan_in_buffer_{chain} A )"]
        nets[link] = [f"( scan_in_buffer_{chain} Y )"]
        for position, flop in enumerate(flops):
            name, clock = FLOPS[flop]
            component(name, "SDFHx1_ASAP7_75t_L")
            nets[clock].append(f"( {escape(name)} CLK )")
            if flop == "x[6]" and repair_master:
                component("place7", repair_master)
                nets[link].append("( place7 A )")
                link = "net7"
                nets[link] = ["( place7 Y )"]
            if flop == "x[6]" and broken_link:
                component("scan_tie_low_0", "TIELOx1_ASAP7_75t_L")
                nets["scan_tie_low_0"] = ["( scan_tie_low_0 L )", f"( {escape(name)} SI )"]
            else:
                nets[link].append(f"( {escape(name)} SI )")
            link = f"scan_link_{chain}_{position}"
            nets[link] = [f"( {escape(name)} QN )"]
        component(f"scan_out_buffer_{chain}", "BUFx2_ASAP7_75t_L")
        nets[link].append(f"( scan_out_buffer_{chain} A )")
        nets[f"scan_out[{chain}]"] = [f"( scan_out_buffer_{chain} Y )", f"( PIN scan_out[{chain}] )"]

    pins = [("core_clk", "INPUT", 30.0, 0.0), ("lane_clk", "INPUT", 30.0, LANE_DIE[1])]
    for chain in range(len(chains)):
        pins.append((f"scan_in[{chain}]", "INPUT", 10.0 + chain, 0.0))
        pins.append((f"scan_out[{chain}]", "OUTPUT", 40.0 + chain, 0.0))

    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN pmod_lane ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(LANE_DIE[0])} {dbu(LANE_DIE[1])} ) ;",
             f"COMPONENTS {len(components)} ;"]
    lines += ["    " + line for line in components] + ["END COMPONENTS", f"PINS {len(pins)} ;"]
    for name, direction, x, y in pins:
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                  f"      + PORT + LAYER M5 ( -12 -144 ) ( 12 144 ) + PLACED ( {dbu(x)} {dbu(y)} ) N ;"]
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    lines += [f"    - {name} {' '.join(members)} + USE SIGNAL ;" for name, members in nets.items()]
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def chain_list(chains=CHAINS):
    lines = ["chain\tclock\tposition\tinstance"]
    for chain, flops in enumerate(chains):
        for position, flop in enumerate(flops):
            name, clock = FLOPS[flop]
            lines.append(f"{chain}\t{CHAIN_CLOCKS[clock]}\t{position}\t{escape(name)}")
    return "\n".join(lines) + "\n"


def changed(chains, chain, position, flop):
    chains = [list(flops) for flops in chains]
    chains[chain][position] = flop
    return chains


def write(name, text):
    with open(os.path.join(HERE, name), "w") as handle:
        handle.write("# Generated by tests/cases/floorplan/make_cases.py\n")
        handle.write(text)


write("top_planned.def", layout())
write("top_turned_am.def", layout(am_turn="W"))
write("top_clock_south.def", layout(clock_edge="south"))
write("top_utilization.txt", "utilization 0.525\n")
write("macros.lef", "".join(
    f"MACRO {name}\n  CLASS BLOCK ;\n  SIZE {w} BY {h} ;\nEND {name}\n\n"
    for name, (w, h) in (("pmod_lane", LANE), ("fakeram_256x64", LIN), ("fakeram7_256x32", AM))))

write("lane_chained.def", lane_layout())
write("lane_chains.tsv", chain_list())
write("lane_utilization.txt", "utilization 0.581\n")
write("lane_broken_link.def", lane_layout(broken_link=True))
write("lane_inverted_link.def", lane_layout(repair_master="INVx1_ASAP7_75t_L"))
sync_end = changed(changed(CHAINS, 2, 2, "read_stage2"), 2, 3, "read_stage1")
write("lane_sync_end.def", lane_layout(sync_end))
write("lane_sync_end_chains.tsv", chain_list(sync_end))
mixed = changed(changed(CHAINS, 0, 3, "code[1]"), 4, 3, "x[3]")
write("lane_mixed_clocks.def", lane_layout(mixed))
write("lane_mixed_clocks_chains.tsv", chain_list(mixed))
falling_late = changed(changed(CHAINS, 4, 0, "code[0]"), 4, 1, "tag[0]")
write("lane_falling_edge.def", lane_layout(falling_late))
write("lane_falling_edge_chains.tsv", chain_list(falling_late))
write("lane_chains_garbled.tsv", chain_list().replace("1\tcore_clk\t2\t", "1 core_clk 2 "))
write("lane_chains_unknown.tsv", chain_list().replace("x\\[9\\]_reg", "x\\[90\\]_reg"))
