#!/usr/bin/env python3
"""Writes a small placed partition that breaks every floorplan rule of hsr_eval.

The outline is square and nearly empty, one pin is on the west edge on M3, a
strap is on M6, one cell lies outside the core, and the single chain holds
three flops while a fourth is left out of it. scripts/check_eval_floorplan.py
must fail on it.
"""

import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hsr_eval ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1296 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1296 1350 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1296 1620 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 1296 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - flop_c SDFHx1_ASAP7_75t_L + PLACED ( 5000 1350 ) FS ;
    - flop_d SDFHx1_ASAP7_75t_L + PLACED ( 7000 1620 ) N ;
    - stray BUFx2_ASAP7_75t_L + PLACED ( 19000 19000 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + PLACED ( 19952 5000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -48 -12 ) ( 48 12 )
        + PLACED ( 48 6000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -60 -9000 ) ( 60 9000 )
        + FIXED ( 5000 10000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -60 -9000 ) ( 60 9000 )
        + FIXED ( 6000 10000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M6 120 + SHAPE STRIPE ( 5000 1000 ) ( 5000 19000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 6000 1000 ) ( 6000 19000 ) ;
END SPECIALNETS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_1 ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - chain_2 ( flop_b QN ) ( flop_c SI ) + USE SIGNAL ;
    - scan_out[0] ( flop_c QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
"""

SETTINGS = """source {{{root}/flow/common/settings.tcl}}
source {{{root}/flow/eval/settings.tcl}}
set scan_chain_limit 2
"""


def main():
    if len(sys.argv) != 2:
        print("usage: eval_floorplan_bad.py FOLDER")
        return 2
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "placed.def"), "w") as stream:
        stream.write(DEF)
    with open(os.path.join(folder, "settings.tcl"), "w") as stream:
        stream.write(SETTINGS.format(root=ROOT))
    print(f"bad case: wrote {folder}/placed.def and settings.tcl")
    return 0


if __name__ == "__main__":
    sys.exit(main())
