Shift models, strip in both modes and the interface hold bar
============================================================

Release 1.4 shipped timing models of ``func`` alone, timed the strip in
``func`` alone, and read the 6 ps of interface hold at FF from the strip's
summary by hand. Release 1.5 adds models of ``shift``, times the harness and
the strip in both modes, and makes the strip and the harness fail below the
bar.

Shift models
------------

``make views`` writes ``kumquat_bsel_shift_SS.lib``, ``_TT`` and ``_FF`` as
it writes the ``func`` models: one corner a session, from the final
database with sign-off's parasitics, constraints without the clock's driving
cell, the port registers' clock latency and no source latency. Each carries
setup and hold arcs of ``scan_in`` and ``scan_en`` to ``clk``, and the clock
and ``scan_en`` arcs of ``scan_out``. The manifest lists each model with its
mode and fails unless both modes have all three corners.

``make model-agreement-shift`` times the four-copy harness flat in
``shift`` (``scripts/harness/harness_shift.sdc``) and then with the shift
models, on 132 scan paths a copy: each ``scan_in`` bit to the first
flip-flop of its chain, the last flip-flop to each ``scan_out`` bit, and
``scan_en`` to its loads. It checks in flat timing that each path starts or
ends at the flip-flop that the scan definition names. The harness counts its
shift budgets from the reference register's early and late arrival taken as
numbers: with the register as a reference pin, the copy that holds it gets a
shared clock path credit that no model can give, and that copy's
``scan_out`` read up to 16.9 ps away from its model at SS.

Largest difference between model and flat timing in the record run of
release 1.5, over every bit and every copy, in ps:

========== ================= =================
Corner     ``func`` seams    ``shift`` scan
                             paths
========== ================= =================
SS         2.21              5.14
TT         2.14              5.22
FF         2.77              4.14
========== ================= =================

The largest ``shift`` difference is the setup of ``scan_in[1]`` in every
copy, where the model's table and the flat wire into the first flip-flop
differ. Both modes pass within 10 ps at every corner.

The deliberate case moves the rising arc of ``scan_out[5]`` in the SS model
15 ps late, and the comparison fails::

    model comparison: FAIL at SS, 8 bits beyond 10.0 ps or unpaired

Strip in both modes
-------------------

``make strip`` times the strip in ``func`` and in ``shift`` from the views
alone, each mode and corner a session. In ``shift`` it adds ``scan_en`` into
each copy, ``scan_out`` from the registers and the path from ``scan_en``
through each copy's gate to ``scan_out``. Before the two-cycle exception that
last path failed setup by 1,250.55 ps at SS, 911.53 at TT and 738.35 at FF,
as in sign-off (``runs/scan-enable.rst``).

Worst hold slack at FF in the record run of release 1.5, in ps, the same in
every copy:

============================== ========= =========
Group                          ``func``  ``shift``
============================== ========= =========
chain inputs of copy 0         13.69     13.69
result inputs of copy 0        14.74     14.74
chain outputs of copy 3        21.93     21.93
result outputs of copy 3       32.77     32.77
chain seams                    62.57     62.57
result seams                   80.85     80.85
``rst_n``                      61.21     61.21
``scan_in``                    15.42     15.42
``scan_en``                    not timed 20.64
``scan_out``, from registers   not timed 37.14
``scan_out``, from ``scan_en`` not timed 111.18
============================== ========= =========

At SS every path keeps more than 38 ps of hold. The worst setup in ``shift``
is 3,813.0 ps at SS, from ``scan_en``. ``func`` has 9,099 paths over the
three corners and ``shift`` 9,495.

Interface hold bar
------------------

The strip's summary and the harness's own check (``scripts/harness/interface_hold.py``)
fail an interface path, meaning a seam or a chain or result port path, with
less than 6 ps of hold slack at FF in ``func``. Other corners, groups and
modes fail on negative slack. The strip's case moves the chain inputs'
minimum delay 17 ps earlier, and the harness's case is a copy of an FF seam
table with one seam at 5.00 ps::

    strip timing: FAIL, func FF input   chain    strip port to 0  528 paths, worst setup 432.70 ps (bit 456), worst hold 2.45 ps (bit 153): hold 2.45 ps, under the 6.0 ps bar
    harness interface hold: FAIL, FF chain  copy 1 to 2, worst hold    5.00 ps (bit 159), under the 6.0 ps bar

Not checked
-----------

* The strip's case is tied to the layout: it assumes the chain inputs keep
  more than 17 ps of hold at FF. On a layout with less, the moved slack goes
  negative and the case fails as proving nothing, so the figure must be set
  again.
* The harness judges the bar only where FF is timed. Its runs on the placed
  design in CI time SS alone and print that the bar was not judged.
