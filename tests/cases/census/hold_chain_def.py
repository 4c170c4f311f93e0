#!/usr/bin/env python3
"""Hold buffer chain layout for the census bar case"""

import argparse

parser = argparse.ArgumentParser(description="Write a DEF with one register fed back through a chain of hold buffers")
parser.add_argument("--buffers", type=int, required=True)
parser.add_argument("--out", required=True)
options = parser.parse_args()

# Place the register and the chain in one row of the buffer band
width = 216
lines = ["VERSION 5.8 ;", "DESIGN hold_chain ;", "UNITS DISTANCE MICRONS 1000 ;",
         "ROW ROW_0 asap7sc7p5t 1080 1080 N DO 20000 BY 1 STEP 54 0 ;"]
lines.append(f"COMPONENTS {options.buffers + 1} ;")
lines.append("    - reg SDFHx1_ASAP7_75t_L + PLACED ( 1080 150000 ) N ;")
for index in range(1, options.buffers + 1):
    lines.append(f"    - hold{index} HB1xp67_ASAP7_75t_L + PLACED ( {1080 + index * width} 150000 ) N ;")
lines.append("END COMPONENTS")

# Chain QN through every buffer back to D
lines.append(f"NETS {options.buffers + 1} ;")
lines.append("    - net0 ( reg QN ) ( hold1 A ) ;")
for index in range(1, options.buffers):
    lines.append(f"    - net{index} ( hold{index} Y ) ( hold{index + 1} A ) ;")
lines.append(f"    - net{options.buffers} ( hold{options.buffers} Y ) ( reg D ) ;")
lines.append("END NETS")
lines.append("END DESIGN")

with open(options.out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"hold chain: {options.buffers} hold buffers written to {options.out}")
