#!/usr/bin/env python3
# Writes a small top floorplan laid out as planned, and two copies that each
# break one rule: an AM table turned by 90 degrees and a lane clock pin on
# the south edge. Only the macros, a few pins and the keep-outs are drawn.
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


def write(name, text):
    with open(os.path.join(HERE, name), "w") as handle:
        handle.write(text)


write("top_planned.def", layout())
write("top_turned_am.def", layout(am_turn="W"))
write("top_clock_south.def", layout(clock_edge="south"))
write("top_utilization.txt", "utilization 0.525\n")
write("macros.lef", "".join(
    f"MACRO {name}\n  CLASS BLOCK ;\n  SIZE {w} BY {h} ;\nEND {name}\n\n"
    for name, (w, h) in (("pmod_lane", LANE), ("fakeram_256x64", LIN), ("fakeram7_256x32", AM))))
