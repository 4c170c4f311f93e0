Closing the 1,228.8 MHz grade
=============================

The grade is built by the released grade's flow with its own netlist,
constraints and the scan_out registers of the scan stitching
(``make GRADE=1229 grade-layout``), then judged by the whole sign-off with
``--record`` (``make GRADE=1229 signoff-run``) and by every own check of
``make signoff``. The trial at placement (``runs/grade-1229-trial.rst``)
missed nothing, so the first run changed no setting of the flow. Each later
run changes one thing, for a cause that the previous run's checks showed.

Run 1: the released flow at 813.8 ps
------------------------------------

Change: none beyond the grade's files. Synthesis at 813.8 ps, the released
repair margins (12 ps of setup at the clock tree and global route steps, the
released hold margins) and the bounded leakage recovery.

Sign-off passed every check (SIGNOFF PASS, 29 passed) with +32.8 ps of setup
at SS and +3.5 ps of hold at FF. Three own checks failed:

* The floorplan check failed all 16 chains, because setup repair had put an
  inverter pair into the ``scan_en`` tree, which the check did not follow.
  The check now counts inverters (row GR-7 of *Kumquat-BSEL design review*).
* The hold census read its settings from the grade's flow settings, which
  only include the shared ones (row GR-5).
* The strip missed setup on ``rst_n`` at SS by 12.88 ps, where sign-off read
  +63.8 ps on the same port. The reset synchronizer's first stage was placed
  at (42.4, 180.4) um, near its fanout, and the port's net ran 100 um from the
  south pin to its first cell, a delay cell of the hold repair. The abstract
  gives ``rst_n`` 12.8 fF. The strip drives ``rst_n`` of four copies from one
  port with the specification's ``BUFx4``, so that port saw 51.3 fF and a
  191 ps transition::

      749.50  749.50 ^ input external delay
       91.44  840.94 ^ rst_n (in)
              786.80 ^ u_copy0/clk (kumquat_bsel)
       41.26  828.06   library setup time
                       -12.88   slack (VIOLATED)

  The released grade has the same 12.7 fF and kept +98.75 ps there, on a
  period 90.4 ps longer.

Run 2: the reset synchronizer at its pin
----------------------------------------

Cause: the placement of one register, not logic. Change:
``PORT_REGISTERS_AT_PINS = rst_n`` in the grade's flow settings, which
``flow/port_registers.tcl`` reads after global placement to move the register
that ``rst_n`` reaches through buffers to the row at the pin (45.0, 1.1 um),
before the scan stitching and the placement repair. ``rst_n`` then drives a
delay cell beside the pin, and the register sits beside it.

The strip's ``rst_n`` rose to +129.4 ps at SS, and sign-off's to +131.1 ps.
Sign-off passed again, with setup at SS down to +15.8 ps, now on
``scan_in[9]`` into the first flip-flop of chain 9 (the stitching follows the
moved register, so the chains' first cells moved), and the logic paths at
+28.7 ps. Every own check passed but the hold drift, which failed by 0.03 ps:
the router read ``chain_in[36]`` at 31.64 ps of hold and sign-off at 30.61 ps,
1.03 ps above sign-off where at most 1 ps is allowed. With the flow's 6 ps
start on the inputs, that is 7.03 ps between the two extractions on that
port.

Run 3: the inputs' extraction margin
------------------------------------

Cause: the router's extraction reads an input's net up to 7.03 ps slower
than sign-off's on this layout, against the 6 ps that the released settings
allow for. Change: ``HOLD_INPUT_EXTRACTION_LOSS = 8`` in the grade's flow
settings, so that every repair and the ECO's port reading start the inputs
8 ps early.

RESULTS3

Figures
-------

============================== =========== =========== ===========
Figure (sign-off, unless said)  run 1       run 2       run 3
============================== =========== =========== ===========
setup at SS, ``func``          +32.8 ps    +15.8 ps    S3
hold at FF, both modes         +3.5 ps     +4.4 ps     H3
hold at SS, both modes         +20.8 ps    +23.3 ps    HS3
setup at SS, ``shift``         3.70 ns     3.14 ns     SH3
``rst_n`` setup at SS, strip   -12.88 ps   +129.36 ps  RS3
power at the workload          30.51 mW    30.58 mW    P3
standard-cell area             6,243.0 um2 6,251.8 um2 A3
hold buffers (census)          not counted 956         HB3
SLVT share (placed checks)     3.6 %       3.6 %       V3
IR drop, VDD                   0.86 %      0.86 %      IR3
own checks failed              3           1           OC3
============================== =========== =========== ===========

Not checked in these runs: the gating proof and the mutant proofs, whose
inputs did not change; power for any workload but the bench's; a gate-level
simulation with delays. The router's and sign-off's extractions were not
traced to find why they differ on the inputs.
