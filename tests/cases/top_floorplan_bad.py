#!/usr/bin/env python3
"""Writes a small placed top level that breaks the floorplan rules of hsr_top.

Partition u_eval_5 is placed R0 instead of MY, u_eval_1 stands 12 um from its
depth macros, a depth macro of u_store_2 is mirrored, a tag macro of u_store_3
overlaps a depth macro, tag_data[0] sits on the west edge, a buffer lies in a
macro's keep-out, the settings route signals to M8, and the mesh has no M9
stripe. scripts/check_top_floorplan.py must fail on it.
"""

import os
import sys

UNITS = 1000
PARTITION = (48.0, 96.12)
MACRO = (8.36, 28.0)
SLOT = 105.84
DIE = (170.0, 414.45)

LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO hsr_eval
  CLASS BLOCK ;
  SIZE 48.000 BY 96.120 ;
END hsr_eval
MACRO fakeregfile_64x64
  CLASS BLOCK ;
  SIZE 8.360 BY 28.000 ;
END fakeregfile_64x64
MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.270 ;
END BUFx2_ASAP7_75t_L
END LIBRARY
"""


def units(value):
    return int(round(value * UNITS))


def main():
    if len(sys.argv) != 2:
        print("usage: top_floorplan_bad.py OUTPUT_DIRECTORY")
        return 2
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)

    # Blocks of the four slots, with the planted faults
    components = []
    west_a = 58.0
    east_a = DIE[0] - west_a - MACRO[0]
    for slot in range(4):
        y = 0.288 + (3 - slot) * SLOT
        for index, side in ((slot, "west"), (slot + 4, "east")):
            west = side == "west"
            x = 0.0 if west else DIE[0] - PARTITION[0]
            orient = "N" if west or index == 5 else "FN"
            components.append((f"u_eval_{index}", "hsr_eval", x, y, orient))
            column_a = west_a if west else east_a
            if index == 1:
                column_a += 2.0
            column_b = column_a + MACRO[0] if west else column_a - MACRO[0]
            for level in range(3):
                orient = "N" if west else "FN"
                if index == 2 and level == 0:
                    orient = "FN"
                components.append((f"u_store_{index}.u_depth_{level}.u_macro", "fakeregfile_64x64",
                                   column_a, y + 6.0 + 28.032 * level, orient))
            for level in range(2):
                offset = 34.0 + 28.032 * level
                if index == 3 and level == 0:
                    offset = 20.0
                    column_b_here = column_a
                else:
                    column_b_here = column_b
                components.append((f"u_store_{index}.u_tag_{level}.u_macro", "fakeregfile_64x64",
                                   column_b_here, y + offset, "FN" if west else "N"))
    components.append(("stray_buffer", "BUFx2_ASAP7_75t_L", west_a - 0.5, 150.0, "N"))

    # Pins: records west, tags east, one tag bit on the west edge
    pins = [("rec_data[0]", "M6", 0.0, 207.0), ("clk", "M6", 0.0, 207.2),
            ("tag_data[0]", "M6", 0.0, 207.4), ("tag_data[1]", "M6", DIE[0], 207.0),
            ("aclk", "M7", 85.0, DIE[1]), ("scan_en", "M7", 85.0, 0.0)]

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN hsr_top ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {units(DIE[0])} {units(DIE[1])} ) ;",
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y, orient in components:
        status = "PLACED" if master.startswith("BUF") else "FIXED"
        lines.append(f"    - {name} {master} + {status} ( {units(x)} {units(y)} ) {orient} ;")
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    for name, layer, x, y in pins:
        lines += [f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL",
                  "      + PORT",
                  f"        + LAYER {layer} ( -16 -80 ) ( 16 80 )",
                  f"        + PLACED ( {units(x)} {units(y)} ) N ;"]
    lines += ["END PINS", "SPECIALNETS 2 ;"]
    for net, use, y in (("VDD", "POWER", 10.0), ("VSS", "GROUND", 12.7)):
        lines += [f"    - {net} ( * {net} ) + USE {use}",
                  f"      + ROUTED M8 1600 + SHAPE STRIPE ( 0 {units(y)} ) ( {units(DIE[0])} * ) ;"]
    lines += ["END SPECIALNETS", "END DESIGN"]
    with open(os.path.join(out, "placed.def"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(os.path.join(out, "blocks.lef"), "w") as stream:
        stream.write(LEF)

    # Settings that route signals above M7 and put the mesh on M7 and M8
    with open(os.path.join(out, "settings.tcl"), "w") as stream:
        stream.write(f"""set tech_lef {os.path.join(out, "blocks.lef")}
set cell_lefs {{}}
set max_routing_layer M8
set mesh_layers {{M7 M8}}
set pin_layer_horizontal M6
set pin_layer_vertical M7
set channel_limit 10.0
set block_halo_x 1.0
set block_halo_y 1.08
set macro_cell fakeregfile_64x64
set partition_cell hsr_eval
""")
    print(f"top_floorplan_bad: wrote {out}/placed.def, blocks.lef and settings.tcl")
    return 0


if __name__ == "__main__":
    sys.exit(main())
