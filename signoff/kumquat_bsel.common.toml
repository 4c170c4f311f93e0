# Shared sign-off settings
# Each configuration names its own design file, whose period is its grade's.

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Supply feeds where the chip's M8 crosses the M7 straps
# The M8 pitch is assumed until chip integration confirms it: one VDD and VSS
# pair every 15 um, VDD at y = 7.5 + 15k um and VSS at y = 15 + 15k um (k = 0 to 23).
[power]
mode = "func"

# No macro_mw is added, because each macro's Liberty power at the workload
# (3.11 mW, almost all of it clock power) already exceeds the 3.0 mW of a
# 256x256 macro and the 1.5 mW of a 256x128 macro. scripts/macro_power.py
# fails when a macro counts less.

sources.VDD = [
    ["M7", 6.168, 7.5], ["M7", 16.968, 7.5], ["M7", 27.768, 7.5], ["M7", 38.568, 7.5], ["M7", 49.368, 7.5], ["M7", 60.168, 7.5], ["M7", 70.968, 7.5], ["M7", 81.768, 7.5], ["M7", 92.568, 7.5], ["M7", 103.368, 7.5],
    ["M7", 6.168, 22.5], ["M7", 16.968, 22.5], ["M7", 27.768, 22.5], ["M7", 38.568, 22.5], ["M7", 49.368, 22.5], ["M7", 60.168, 22.5], ["M7", 70.968, 22.5], ["M7", 81.768, 22.5], ["M7", 92.568, 22.5], ["M7", 103.368, 22.5],
    ["M7", 6.168, 37.5], ["M7", 16.968, 37.5], ["M7", 27.768, 37.5], ["M7", 38.568, 37.5], ["M7", 49.368, 37.5], ["M7", 60.168, 37.5], ["M7", 70.968, 37.5], ["M7", 81.768, 37.5], ["M7", 92.568, 37.5], ["M7", 103.368, 37.5],
    ["M7", 6.168, 52.5], ["M7", 16.968, 52.5], ["M7", 27.768, 52.5], ["M7", 38.568, 52.5], ["M7", 49.368, 52.5], ["M7", 60.168, 52.5], ["M7", 70.968, 52.5], ["M7", 81.768, 52.5], ["M7", 92.568, 52.5], ["M7", 103.368, 52.5],
    ["M7", 6.168, 67.5], ["M7", 16.968, 67.5], ["M7", 27.768, 67.5], ["M7", 38.568, 67.5], ["M7", 49.368, 67.5], ["M7", 60.168, 67.5], ["M7", 70.968, 67.5], ["M7", 81.768, 67.5], ["M7", 92.568, 67.5], ["M7", 103.368, 67.5],
    ["M7", 6.168, 82.5], ["M7", 16.968, 82.5], ["M7", 27.768, 82.5], ["M7", 38.568, 82.5], ["M7", 49.368, 82.5], ["M7", 60.168, 82.5], ["M7", 70.968, 82.5], ["M7", 81.768, 82.5], ["M7", 92.568, 82.5], ["M7", 103.368, 82.5],
    ["M7", 6.168, 97.5], ["M7", 16.968, 97.5], ["M7", 27.768, 97.5], ["M7", 38.568, 97.5], ["M7", 49.368, 97.5], ["M7", 60.168, 97.5], ["M7", 70.968, 97.5], ["M7", 81.768, 97.5], ["M7", 92.568, 97.5], ["M7", 103.368, 97.5],
    ["M7", 6.168, 112.5], ["M7", 16.968, 112.5], ["M7", 27.768, 112.5], ["M7", 38.568, 112.5], ["M7", 49.368, 112.5], ["M7", 60.168, 112.5], ["M7", 70.968, 112.5], ["M7", 81.768, 112.5], ["M7", 92.568, 112.5], ["M7", 103.368, 112.5],
    ["M7", 6.168, 127.5], ["M7", 16.968, 127.5], ["M7", 27.768, 127.5], ["M7", 38.568, 127.5], ["M7", 49.368, 127.5], ["M7", 60.168, 127.5], ["M7", 70.968, 127.5], ["M7", 81.768, 127.5], ["M7", 92.568, 127.5], ["M7", 103.368, 127.5],
    ["M7", 6.168, 142.5], ["M7", 16.968, 142.5], ["M7", 27.768, 142.5], ["M7", 38.568, 142.5], ["M7", 49.368, 142.5], ["M7", 60.168, 142.5], ["M7", 70.968, 142.5], ["M7", 81.768, 142.5], ["M7", 92.568, 142.5], ["M7", 103.368, 142.5],
    ["M7", 6.168, 157.5], ["M7", 16.968, 157.5], ["M7", 27.768, 157.5], ["M7", 38.568, 157.5], ["M7", 49.368, 157.5], ["M7", 60.168, 157.5], ["M7", 70.968, 157.5], ["M7", 81.768, 157.5], ["M7", 92.568, 157.5], ["M7", 103.368, 157.5],
    ["M7", 6.168, 172.5], ["M7", 16.968, 172.5], ["M7", 27.768, 172.5], ["M7", 38.568, 172.5], ["M7", 49.368, 172.5], ["M7", 60.168, 172.5], ["M7", 70.968, 172.5], ["M7", 81.768, 172.5], ["M7", 92.568, 172.5], ["M7", 103.368, 172.5],
    ["M7", 6.168, 187.5], ["M7", 16.968, 187.5], ["M7", 27.768, 187.5], ["M7", 38.568, 187.5], ["M7", 49.368, 187.5], ["M7", 60.168, 187.5], ["M7", 70.968, 187.5], ["M7", 81.768, 187.5], ["M7", 92.568, 187.5], ["M7", 103.368, 187.5],
    ["M7", 6.168, 202.5], ["M7", 16.968, 202.5], ["M7", 27.768, 202.5], ["M7", 38.568, 202.5], ["M7", 49.368, 202.5], ["M7", 60.168, 202.5], ["M7", 70.968, 202.5], ["M7", 81.768, 202.5], ["M7", 92.568, 202.5], ["M7", 103.368, 202.5],
    ["M7", 6.168, 217.5], ["M7", 16.968, 217.5], ["M7", 27.768, 217.5], ["M7", 38.568, 217.5], ["M7", 49.368, 217.5], ["M7", 60.168, 217.5], ["M7", 70.968, 217.5], ["M7", 81.768, 217.5], ["M7", 92.568, 217.5], ["M7", 103.368, 217.5],
    ["M7", 6.168, 232.5], ["M7", 16.968, 232.5], ["M7", 27.768, 232.5], ["M7", 38.568, 232.5], ["M7", 49.368, 232.5], ["M7", 60.168, 232.5], ["M7", 70.968, 232.5], ["M7", 81.768, 232.5], ["M7", 92.568, 232.5], ["M7", 103.368, 232.5],
    ["M7", 6.168, 247.5], ["M7", 16.968, 247.5], ["M7", 27.768, 247.5], ["M7", 38.568, 247.5], ["M7", 49.368, 247.5], ["M7", 60.168, 247.5], ["M7", 70.968, 247.5], ["M7", 81.768, 247.5], ["M7", 92.568, 247.5], ["M7", 103.368, 247.5],
    ["M7", 6.168, 262.5], ["M7", 16.968, 262.5], ["M7", 27.768, 262.5], ["M7", 38.568, 262.5], ["M7", 49.368, 262.5], ["M7", 60.168, 262.5], ["M7", 70.968, 262.5], ["M7", 81.768, 262.5], ["M7", 92.568, 262.5], ["M7", 103.368, 262.5],
    ["M7", 6.168, 277.5], ["M7", 16.968, 277.5], ["M7", 27.768, 277.5], ["M7", 38.568, 277.5], ["M7", 49.368, 277.5], ["M7", 60.168, 277.5], ["M7", 70.968, 277.5], ["M7", 81.768, 277.5], ["M7", 92.568, 277.5], ["M7", 103.368, 277.5],
    ["M7", 6.168, 292.5], ["M7", 16.968, 292.5], ["M7", 27.768, 292.5], ["M7", 38.568, 292.5], ["M7", 49.368, 292.5], ["M7", 60.168, 292.5], ["M7", 70.968, 292.5], ["M7", 81.768, 292.5], ["M7", 92.568, 292.5], ["M7", 103.368, 292.5],
    ["M7", 6.168, 307.5], ["M7", 16.968, 307.5], ["M7", 27.768, 307.5], ["M7", 38.568, 307.5], ["M7", 49.368, 307.5], ["M7", 60.168, 307.5], ["M7", 70.968, 307.5], ["M7", 81.768, 307.5], ["M7", 92.568, 307.5], ["M7", 103.368, 307.5],
    ["M7", 6.168, 322.5], ["M7", 16.968, 322.5], ["M7", 27.768, 322.5], ["M7", 38.568, 322.5], ["M7", 49.368, 322.5], ["M7", 60.168, 322.5], ["M7", 70.968, 322.5], ["M7", 81.768, 322.5], ["M7", 92.568, 322.5], ["M7", 103.368, 322.5],
    ["M7", 6.168, 337.5], ["M7", 16.968, 337.5], ["M7", 27.768, 337.5], ["M7", 38.568, 337.5], ["M7", 49.368, 337.5], ["M7", 60.168, 337.5], ["M7", 70.968, 337.5], ["M7", 81.768, 337.5], ["M7", 92.568, 337.5], ["M7", 103.368, 337.5],
    ["M7", 6.168, 352.5], ["M7", 16.968, 352.5], ["M7", 27.768, 352.5], ["M7", 38.568, 352.5], ["M7", 49.368, 352.5], ["M7", 60.168, 352.5], ["M7", 70.968, 352.5], ["M7", 81.768, 352.5], ["M7", 92.568, 352.5], ["M7", 103.368, 352.5],
]
sources.VSS = [
    ["M7", 5.080, 15.0], ["M7", 15.880, 15.0], ["M7", 26.680, 15.0], ["M7", 37.480, 15.0], ["M7", 48.280, 15.0], ["M7", 59.080, 15.0], ["M7", 69.880, 15.0], ["M7", 80.680, 15.0], ["M7", 91.480, 15.0], ["M7", 102.280, 15.0],
    ["M7", 5.080, 30.0], ["M7", 15.880, 30.0], ["M7", 26.680, 30.0], ["M7", 37.480, 30.0], ["M7", 48.280, 30.0], ["M7", 59.080, 30.0], ["M7", 69.880, 30.0], ["M7", 80.680, 30.0], ["M7", 91.480, 30.0], ["M7", 102.280, 30.0],
    ["M7", 5.080, 45.0], ["M7", 15.880, 45.0], ["M7", 26.680, 45.0], ["M7", 37.480, 45.0], ["M7", 48.280, 45.0], ["M7", 59.080, 45.0], ["M7", 69.880, 45.0], ["M7", 80.680, 45.0], ["M7", 91.480, 45.0], ["M7", 102.280, 45.0],
    ["M7", 5.080, 60.0], ["M7", 15.880, 60.0], ["M7", 26.680, 60.0], ["M7", 37.480, 60.0], ["M7", 48.280, 60.0], ["M7", 59.080, 60.0], ["M7", 69.880, 60.0], ["M7", 80.680, 60.0], ["M7", 91.480, 60.0], ["M7", 102.280, 60.0],
    ["M7", 5.080, 75.0], ["M7", 15.880, 75.0], ["M7", 26.680, 75.0], ["M7", 37.480, 75.0], ["M7", 48.280, 75.0], ["M7", 59.080, 75.0], ["M7", 69.880, 75.0], ["M7", 80.680, 75.0], ["M7", 91.480, 75.0], ["M7", 102.280, 75.0],
    ["M7", 5.080, 90.0], ["M7", 15.880, 90.0], ["M7", 26.680, 90.0], ["M7", 37.480, 90.0], ["M7", 48.280, 90.0], ["M7", 59.080, 90.0], ["M7", 69.880, 90.0], ["M7", 80.680, 90.0], ["M7", 91.480, 90.0], ["M7", 102.280, 90.0],
    ["M7", 5.080, 105.0], ["M7", 15.880, 105.0], ["M7", 26.680, 105.0], ["M7", 37.480, 105.0], ["M7", 48.280, 105.0], ["M7", 59.080, 105.0], ["M7", 69.880, 105.0], ["M7", 80.680, 105.0], ["M7", 91.480, 105.0], ["M7", 102.280, 105.0],
    ["M7", 5.080, 120.0], ["M7", 15.880, 120.0], ["M7", 26.680, 120.0], ["M7", 37.480, 120.0], ["M7", 48.280, 120.0], ["M7", 59.080, 120.0], ["M7", 69.880, 120.0], ["M7", 80.680, 120.0], ["M7", 91.480, 120.0], ["M7", 102.280, 120.0],
    ["M7", 5.080, 135.0], ["M7", 15.880, 135.0], ["M7", 26.680, 135.0], ["M7", 37.480, 135.0], ["M7", 48.280, 135.0], ["M7", 59.080, 135.0], ["M7", 69.880, 135.0], ["M7", 80.680, 135.0], ["M7", 91.480, 135.0], ["M7", 102.280, 135.0],
    ["M7", 5.080, 150.0], ["M7", 15.880, 150.0], ["M7", 26.680, 150.0], ["M7", 37.480, 150.0], ["M7", 48.280, 150.0], ["M7", 59.080, 150.0], ["M7", 69.880, 150.0], ["M7", 80.680, 150.0], ["M7", 91.480, 150.0], ["M7", 102.280, 150.0],
    ["M7", 5.080, 165.0], ["M7", 15.880, 165.0], ["M7", 26.680, 165.0], ["M7", 37.480, 165.0], ["M7", 48.280, 165.0], ["M7", 59.080, 165.0], ["M7", 69.880, 165.0], ["M7", 80.680, 165.0], ["M7", 91.480, 165.0], ["M7", 102.280, 165.0],
    ["M7", 5.080, 180.0], ["M7", 15.880, 180.0], ["M7", 26.680, 180.0], ["M7", 37.480, 180.0], ["M7", 48.280, 180.0], ["M7", 59.080, 180.0], ["M7", 69.880, 180.0], ["M7", 80.680, 180.0], ["M7", 91.480, 180.0], ["M7", 102.280, 180.0],
    ["M7", 5.080, 195.0], ["M7", 15.880, 195.0], ["M7", 26.680, 195.0], ["M7", 37.480, 195.0], ["M7", 48.280, 195.0], ["M7", 59.080, 195.0], ["M7", 69.880, 195.0], ["M7", 80.680, 195.0], ["M7", 91.480, 195.0], ["M7", 102.280, 195.0],
    ["M7", 5.080, 210.0], ["M7", 15.880, 210.0], ["M7", 26.680, 210.0], ["M7", 37.480, 210.0], ["M7", 48.280, 210.0], ["M7", 59.080, 210.0], ["M7", 69.880, 210.0], ["M7", 80.680, 210.0], ["M7", 91.480, 210.0], ["M7", 102.280, 210.0],
    ["M7", 5.080, 225.0], ["M7", 15.880, 225.0], ["M7", 26.680, 225.0], ["M7", 37.480, 225.0], ["M7", 48.280, 225.0], ["M7", 59.080, 225.0], ["M7", 69.880, 225.0], ["M7", 80.680, 225.0], ["M7", 91.480, 225.0], ["M7", 102.280, 225.0],
    ["M7", 5.080, 240.0], ["M7", 15.880, 240.0], ["M7", 26.680, 240.0], ["M7", 37.480, 240.0], ["M7", 48.280, 240.0], ["M7", 59.080, 240.0], ["M7", 69.880, 240.0], ["M7", 80.680, 240.0], ["M7", 91.480, 240.0], ["M7", 102.280, 240.0],
    ["M7", 5.080, 255.0], ["M7", 15.880, 255.0], ["M7", 26.680, 255.0], ["M7", 37.480, 255.0], ["M7", 48.280, 255.0], ["M7", 59.080, 255.0], ["M7", 69.880, 255.0], ["M7", 80.680, 255.0], ["M7", 91.480, 255.0], ["M7", 102.280, 255.0],
    ["M7", 5.080, 270.0], ["M7", 15.880, 270.0], ["M7", 26.680, 270.0], ["M7", 37.480, 270.0], ["M7", 48.280, 270.0], ["M7", 59.080, 270.0], ["M7", 69.880, 270.0], ["M7", 80.680, 270.0], ["M7", 91.480, 270.0], ["M7", 102.280, 270.0],
    ["M7", 5.080, 285.0], ["M7", 15.880, 285.0], ["M7", 26.680, 285.0], ["M7", 37.480, 285.0], ["M7", 48.280, 285.0], ["M7", 59.080, 285.0], ["M7", 69.880, 285.0], ["M7", 80.680, 285.0], ["M7", 91.480, 285.0], ["M7", 102.280, 285.0],
    ["M7", 5.080, 300.0], ["M7", 15.880, 300.0], ["M7", 26.680, 300.0], ["M7", 37.480, 300.0], ["M7", 48.280, 300.0], ["M7", 59.080, 300.0], ["M7", 69.880, 300.0], ["M7", 80.680, 300.0], ["M7", 91.480, 300.0], ["M7", 102.280, 300.0],
    ["M7", 5.080, 315.0], ["M7", 15.880, 315.0], ["M7", 26.680, 315.0], ["M7", 37.480, 315.0], ["M7", 48.280, 315.0], ["M7", 59.080, 315.0], ["M7", 69.880, 315.0], ["M7", 80.680, 315.0], ["M7", 91.480, 315.0], ["M7", 102.280, 315.0],
    ["M7", 5.080, 330.0], ["M7", 15.880, 330.0], ["M7", 26.680, 330.0], ["M7", 37.480, 330.0], ["M7", 48.280, 330.0], ["M7", 59.080, 330.0], ["M7", 69.880, 330.0], ["M7", 80.680, 330.0], ["M7", 91.480, 330.0], ["M7", 102.280, 330.0],
    ["M7", 5.080, 345.0], ["M7", 15.880, 345.0], ["M7", 26.680, 345.0], ["M7", 37.480, 345.0], ["M7", 48.280, 345.0], ["M7", 59.080, 345.0], ["M7", 69.880, 345.0], ["M7", 80.680, 345.0], ["M7", 91.480, 345.0], ["M7", 102.280, 345.0],
    ["M7", 5.080, 360.0], ["M7", 15.880, 360.0], ["M7", 26.680, 360.0], ["M7", 37.480, 360.0], ["M7", 48.280, 360.0], ["M7", 59.080, 360.0], ["M7", 69.880, 360.0], ["M7", 80.680, 360.0], ["M7", 91.480, 360.0], ["M7", 102.280, 360.0],
]

# The block's share of the 3 % static drop, because the chip's drop adds to it
[[goal]]
figure = "ir_drop_pct"
max = 1.0
