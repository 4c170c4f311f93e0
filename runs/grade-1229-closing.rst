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

Sign-off passed (SIGNOFF PASS, 29 passed) with +43.2 ps of setup at SS,
the worst now a transform row sum from a west repeater register
(``u_chain.chain_west[496]`` to ``u_transform.row_real[3][0][16]``), and
+3.9 ps of hold at FF. The repairs gave the inputs 8 ps more and the hold
buffers fell from 956 to 923. ``rst_n`` kept +122.0 ps at SS in sign-off and
+119.1 ps in the strip, and ``scan_in`` +59.0 ps in the strip. Every own check
passed but the hold drift, which now failed on 11 outputs
(``chain_out[160]`` to ``chain_out[233]``), the router reading them up to
3.45 ps above sign-off::

    ports         count   router  sign-off  largest excess at
    inputs          612     6.17     13.71           -0.28 chain_in[36]
    outputs         609    31.55     48.53            3.45 chain_out[160]

These ports keep 56.7 to 72.8 ps of hold at FF in sign-off, against the 6 ps
bar, so no margin is short. The ECO writes its port reading after the
router's own extraction of the final wires, where sign-off extracts them its
way, and the two differ by a few picoseconds from one layout to the next:
run 2 had its largest excess on an input, run 3 on a cluster of outputs. Why
the extractors differ was not traced here. The miss was closed later by
reading sign-off's extraction in the ECO after routing
(``runs/grade-1229-eco-extraction.rst``). Its deliberate case
(``hold-drift-case``) did not run on the grade, because it depends on the
check itself; it ran in the released grade's checks.

Run 3 is release 1.7's layout, which its release run rebuilt from the same
files. The grade's layout of today differs from it only in the threshold of
482 cells (``runs/grade-1229-eco-extraction.rst``).

Figures
-------

============================== =========== =========== ===========
Figure (sign-off, unless said)  run 1       run 2       run 3
============================== =========== =========== ===========
setup at SS, ``func``          +32.8 ps    +15.8 ps    +43.2 ps
hold at FF, both modes         +3.5 ps     +4.4 ps     +3.9 ps
hold at SS, both modes         +20.8 ps    +23.3 ps    +23.0 ps
setup at SS, ``shift``         3.70 ns     3.14 ns     3.15 ns
``rst_n`` setup at SS, strip   -12.88 ps   +129.36 ps  +119.10 ps
power at the workload          30.51 mW    30.58 mW    30.59 mW
standard-cell area             6,243.0 um2 6,251.8 um2 6,250.1 um2
hold buffers (census)          not counted 956         923
SLVT share (placed checks)     3.6 %       3.6 %       4.3 %
IR drop, VDD                   0.86 %      0.86 %      0.86 %
own checks failed              3           1           1
============================== =========== =========== ===========

Not checked in these runs: the gating proof and the mutant proofs, whose
inputs did not change; power for any workload but the bench's; a gate-level
simulation with delays. The router's and sign-off's extractions were not
traced to find why they differ on the inputs.
