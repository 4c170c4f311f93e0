run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,record
place-first-rtl,detailed placement,-75.5,-23214.9,not timed,not run,not run,5349,36475,place-first-rtl.rst
place-synth-margin,detailed placement,-30.2,-190.1,not timed,not run,not run,5426,36925,place-first-rtl.rst
place-gated-rtl,detailed placement,25.8,0.0,not timed,not run,not run,5312,39340,place-gated-rtl.rst
place-u147-norepair,detailed placement,-93.6,-485.9,not timed,not run,not run,5291,39077,place-resize-repair.rst
place-u147-repair,detailed placement,58.9,0.0,not timed,not run,not run,5291,38956,place-resize-repair.rst
place-u87-norepair,detailed placement,47.5,0.0,not timed,not run,not run,5272,38956,place-resize-repair.rst
place-u87-repair,detailed placement,48.1,0.0,not timed,not run,not run,5272,38951,place-resize-repair.rst
cts-leaf-net,clock tree,16.9,0.0,10.9,not run,not run,6403,41161,cts-trial.rst
cts-macro-buffer,clock tree,16.4,0.0,8.6,not run,not run,6335,40195,cts-trial.rst
scan-shift-cts,clock tree (scan shift),not timed,not timed,not timed,not run,not run,not measured,42931,scan-shift-cts.rst
harness-flat-placed,detailed placement (four-copy harness),612.7,0.0,42.9,not run,not run,not measured,156040,harness-flat-cts.rst
harness-flat-cts,clock tree (four-copy harness),521.4,0.0,53.8,not run,not run,not measured,173960,harness-flat-cts.rst
cts-two-corners,clock tree,2.0,0.0,10.0,not run,not run,6399,39327,signoff-first.rst
grt-first,global route,14.7,0.0,10.0,0,not run,6899,45152,signoff-first.rst
route-first,detailed route (sign-off),27.5,0.0,5.3,0,0,6759,45152,signoff-first.rst
eco-first,ECO (sign-off),27.4,0.0,13.1,0,0,6810,46199,signoff-first.rst
signoff-make,whole sign-off (SIGNOFF PASS),27.4,0.0,13.1,0,0,6810,46199,signoff-first.rst
views-first,hand-off views (model agreement),not timed,not timed,not timed,not run,not run,6810,46199,views-first.rst
signoff-clean,whole sign-off from a fresh clone (SIGNOFF PASS),27.4,0.0,13.1,0,0,6810,46199,signoff-first.rst
models-agreement,hand-off views (model agreement within 1.75 ps),not timed,not timed,not timed,not run,not run,6810,46199,models-agreement.rst
clock-trunk-double,ECO with a 0.064 um clock trunk rule (not adopted),45.2,0.0,13.0,0,not run,6810,47587,clock-trunk.rst
clock-trunk-wide,ECO with a 0.16 um clock trunk rule (not adopted),26.3,0.0,7.8,0,not run,6718,46332,clock-trunk.rst
signoff-clean-3f099cd,make signoff (clean checkout),27.4,0.0,13.1,0,0,6810,46199,signoff-first.rst
release-1.0,whole sign-off with the release bars (SIGNOFF PASS),27.4,0.0,13.1,0,0,6810,46199,release-1.0.rst
scan-placement-order-cts,clock tree (scan chains in placement order),2.0,0.0,10.0,not run,not run,6605,43482,scan-restitch.rst
scan-restitch-cts,clock tree (scan chains re-stitched along the tree),4.4,0.0,10.0,not run,not run,6452,42613,scan-restitch.rst
scan-placement-order-grt,global route (scan chains in placement order),14.7,0.0,10.0,0,not run,6759,45152,scan-restitch.rst
scan-restitch-grt,global route (scan chains re-stitched along the tree),24.3,0.0,10.1,0,not run,6575,43911,scan-restitch.rst
hold-release-1.0-flow,global route (release 1.0 flow),14.7,0.0,10.0,0,not run,6759,45152,hold-causes.rst
hold-sram-clocks,global route (SRAMs clocked ahead),14.1,0.0,10.0,0,not run,6609,43510,hold-causes.rst
hold-delay-cells,global route (and delay cells alone),15.8,0.0,10.0,0,not run,6443,42464,hold-causes.rst
hold-restitch,global route (and chains re-stitched),42.7,0.0,10.2,0,not run,6367,41355,hold-causes.rst
hold-flat-margins,ECO (three changes with 10 ps margins),54.7,0.0,13.5,0,0,6381,41597,hold-causes.rst
hold-step-margins,make signoff (step margins; strip missed hold by 2.33 ps),23.8,0.0,9.0,0,0,6364,41564,hold-causes.rst
hold-sram-bounded,ECO (no SRAM before the earliest register),not kept,not kept,not kept,0,0,6412,41897,hold-causes.rst
hold-inputs-earliest-all,ECO (inputs from the earliest clock at every step),not kept,not kept,not kept,0,0,6433,42668,hold-causes.rst
signoff-hold-causes,make signoff (inputs from the earliest clock at the ECO),33.0,0.0,8.6,0,0,6373,42145,hold-causes.rst
release-1.1,whole sign-off with the release bars (SIGNOFF PASS),33.0,0.0,8.6,0,0,6373,42145,release-1.1.rst
vt-recovery,ECO with leakage recovery on release 1.1 (sign-off timing and power only),25.9,0.0,8.6,0,not run,6373,42145,vt-recovery.rst
gating-first,routed ECO of the first gated RTL (sign-off timing and power only),46.2,0.0,8.6,0,not run,not run,not run,clock-gating.rst
gating-grt,ECO of the gated RTL with reset_recent (router's reading),23.5,0.0,8.4,0,0,6310,40647,clock-gating.rst
gating-signoff,make signoff of the gated RTL with leakage recovery (record check failed),24.3,0.0,7.9,0,0,6310,40647,clock-gating.rst
release-1.2,whole sign-off with the release bars (SIGNOFF PASS),24.3,0.0,7.9,0,0,6310,40647,release-1.2.rst
release-1.3,whole sign-off with the release bars (SIGNOFF PASS),24.3,0.0,7.9,0,0,6310,40647,release-1.3.rst
release-1.4,whole sign-off with the release bars (SIGNOFF PASS),46.5,0.0,2.0,0,0,6214,39213,release-1.4.rst
scan-enable-first,sign-off timing alone on release 1.4's layout with scan_en free in shift (SIGNOFF FAIL: output setup in shift),-1207.0,-13740.0,2.0,0,not run,6214,39213,scan-enable.rst
eco-signoff-extraction,whole sign-off with --record (SIGNOFF PASS),46.5,0.0,5.1,0,0,6214,39219,hold-extraction.rst
record-1.5,whole sign-off with --record (SIGNOFF PASS),45.2,0.0,5.1,0,0,6194,38979,release-1.5.rst
release-1.5,whole sign-off with the release bars (SIGNOFF PASS),45.2,0.0,5.1,0,0,6194,38979,release-1.5.rst
scan-out-eco-first,whole sign-off of the scan output ECO before its record (SIGNOFF FAIL: record only),45.2,0.0,5.1,0,0,6200,38997,scan-out-eco.rst
scan-out-eco-record-spoiled,whole sign-off of release 1.5 and the ECO with --record; the ECO rebuilt during the run (SIGNOFF PASS both; own checks failed: views manifest; floorplan; hold paths; hold drift),45.2,0.0,5.1,0,0,6200,38997,scan-out-eco.rst
scan-out-eco-record,whole sign-off of release 1.5 and the scan output ECO with --record (SIGNOFF PASS both),45.2,0.0,5.1,0,0,6200,38997,scan-out-eco.rst
release-1.6,whole sign-off of release 1.5 and the scan output ECO with the release bars (SIGNOFF PASS both),45.2,0.0,5.1,0,0,6200,38997,release-1.6.rst
grade-1229-trial,detailed placement at 813.8 ps (ideal clocks),17.5,0.0,not timed,not run,not run,not read,38906,grade-1229-trial.rst
grade-1229-run1,whole sign-off of the grade with --record (SIGNOFF PASS; own checks failed: floorplan; hold census; strip),32.8,0.0,3.5,0,0,6243,40402,grade-1229-closing.rst
grade-1229-run2,whole sign-off of the grade with --record (SIGNOFF PASS; own checks failed: hold drift),15.8,0.0,4.4,0,0,6252,40409,grade-1229-closing.rst
grade-1229-run3,whole sign-off of the grade with --record (SIGNOFF PASS; own checks failed: hold drift),43.2,0.0,3.9,0,0,6250,40184,grade-1229-closing.rst
release-1.7,whole sign-off of both grades with the release bars (SIGNOFF PASS all three; own checks failed: grade hold drift),43.2,0.0,3.9,0,0,6250,40184,release-1.7.rst
signoff-4c47abe,make signoff of both grades (SIGNOFF PASS all three; own checks failed: grade hold drift),43.2,0.0,3.9,0,0,6250,40184,grade-1229-eco-extraction.rst
signoff-bc558bc,make signoff of both grades with the grade's ECO on sign-off's extraction (SIGNOFF PASS all three; every own check passed; grade SIGNOFF PASS with the release bars),46.1,0.0,3.9,0,0,6250,40184,grade-1229-eco-extraction.rst
