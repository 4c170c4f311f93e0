Port budgets and the hold trim
==============================

Release 1.3 carries 2,402 hold buffers. Its ECO repaired the input paths from
the least clock latency of the timing model, an SRAM's early clock, so the
inputs ended with +52.1 ps of hold at FF against a need of 6 ps beyond the
uncertainty, and the clock tree and global route repairs left buffers that
the routed wires do not need. The router also read the output ports 10.5 ps
better than sign-off (+33.3 against +22.8 ps in the router's own reading of
sign-off's SPEF).

Cause
-----

* Sign-off counts every port budget from the register nearest the mean clock
  arrival, with that corner alone, and from its early arrival E in both
  directions. The router counted inputs from the SRAMs' early clock and
  outputs from its late arrival less the shared clock path.
* The router's extraction reads the input pins' nets slower than sign-off's,
  by up to 5.7 ps of hold at FF on the first layout compared port by port.
* No step took out a hold buffer once it was in.

Fix
---

* The repair sessions count the port budgets from the register that
  sign-off picks at FF, and the inputs start 6 ps earlier
  (``HOLD_INPUT_EXTRACTION_LOSS``). The timing model states that register's
  E and L as its clock tree paths (*Kumquat-BSEL integration notes*, section
  Reference arrival).
* ``flow/hold_trim.tcl`` runs in the ECO on the extracted routed wires. It
  takes out the hold buffers one at a time, most slack first, and puts each
  back under its own name where a path through its loads falls below 5 ps,
  14 ps from an input or 17 ps to an output, or setup gets worse. The ECO's
  hold repair then mends only the ends that miss (3 ps, inputs 14 ps). The
  margins are the hold drift record's 90th percentile (2.12 ps) and worst
  (4.37 ps) loss from the ECO to sign-off on the first trimmed layout.
* The hold drift report compares the router's hold at every port with
  sign-off's and fails where the router reads a port more than 1 ps above
  sign-off; ``tests/cases/hold_drift/optimistic_port.sed`` reads a port
  999 ps above and must fail, and did in the release run.

Figures
-------

From the release run of release 1.4 on ``03df5ab`` (the same as the record
run on ``c54fb97``). The ECO printed::

    hold trim: 1788 hold buffers to try, setup 40.42 ps, hold 8.60 ps
    hold trim: 952 hold buffers taken out, 835 kept for hold, 1 for setup
    [INFO RSZ-0032] Inserted 6 hold buffers.

=============================== ============= =============
Hold census class               Release 1.3   Release 1.4
=============================== ============= =============
functional D                    2,042         832
  of them in the ingress band   1,545         711
SRAM wd_in, 256x128             193           26
SRAM wd_in, 256x256             44            0
scan input                      48            9
output port and other           75            63
total                           2,402         930
area of hold buffers            179.7 um2     82.1 um2
=============================== ============= =============

================================ ============ ============
Hold at FF                       Release 1.3  Release 1.4
================================ ============ ============
sign-off, worst                  +7.9 ps      +2.0 ps
sign-off, inputs                 +52.2 ps     +18.2 ps
sign-off, outputs                +40.2 ps     +45.8 ps
router at the ECO, inputs        not read     +13.71 ps
router at the ECO, outputs       +33.3 ps     +33.75 ps
router above sign-off, largest   +10.5 ps     -1.23 ps
strip, inputs of copy 0          41.6 ps      21.1 ps
strip, outputs of copy 3         18.1 ps      24.5 ps
strip, seams                     103 ps       72.4 ps
harness, seams                   100.0 ps     67.5 ps
================================ ============ ============

Sign-off's worst hold at FF, +2.0 ps at ``u_buffer.samples[61]`` to
``u_correlation.input_samples[61]``, is lower than release 1.3's +7.9 ps: the
trim leaves that class at its 5 ps margin in the router's reading and
sign-off reads it about 4 ps lower. It is not negative. The release 1.3
figures of the strip and the harness come from its release run and the
sign-off output figure from sign-off's own reading (+40.2 ps), where the
+22.8 ps of release 1.3's README was the router's reading of sign-off's SPEF.

Not checked
-----------

* Why the correlation's input samples lose about 4 ps from the router to
  sign-off, more than other endpoints, was not traced.
* The census of release 1.3's "other" classes is summed here, not split.
