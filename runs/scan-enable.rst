Scan enable timed in shift
==========================

Up to release 1.4 the ``shift`` constraints held ``scan_en`` at 1 by case
analysis, and ``func`` holds it at 0, so no sign-off mode timed a path from
it. Only the layout flow's own constraints, which leave it free, timed its
hold. Release 1.5 times it in ``shift`` as an input with half the shift
period outside the block, as every other input.

First run
---------

``signoff run --only timing`` on release 1.4's layout with ``scan_en`` free
in ``shift`` and no other change failed three items::

    fail output_setup/shift/SS: -1.207 ns (at least 0), scan_en to scan_out[12]; 16 of 609 endpoints miss, by 13.74 ns in all
    fail output_setup/shift/TT: -0.87875 ns (at least 0), scan_en to scan_out[12]; 16 of 609 endpoints miss, by 10.08 ns in all
    fail output_setup/shift/FF: -0.71355 ns (at least 0), scan_en to scan_out[12]; 16 of 609 endpoints miss, by 8.18 ns in all

Every other item passed, the paths to the scan multiplexers and clock gates
among them.

Cause
-----

``scan_out[i]`` is the last flip-flop of chain i gated by ``scan_en``, which
holds it low in functional mode as *Kumquat-BSEL interface* requires and the
testbench checks in every cycle. The path from ``scan_en`` through the gate to
``scan_out`` enters and leaves the block in one cycle. With 5,000 ps outside
at the input and 5,000 ps outside at the output, it has -27 ps before any
gate delay, and no layout can meet it. The specification's shift budget of
half the period holds for every port, so the budget can't be moved.

Fix
---

The feed-through is timed over two shift cycles (``set_multicycle_path 2
-setup``, ``1 -hold``). The interface leaves ``scan_out`` free from the first
cycle with ``scan_en`` high and needs it low only from the second cycle after
``scan_en`` falls, so no specified value of ``scan_out`` depends on the path
within one cycle. The testbench checks ``scan_out`` low in every judged cycle
after a shift. The exception has a cost that the review found (row SC-1): in
a protocol that captures at the shift clock, the captured value of each
chain's last flip-flop is at ``scan_out`` only in the first shift cycle, and
this path is not timed there. The integration notes tell a top how to time
it through the model's arc or how to leave one clock period.

``make scan-enable-paths`` gives the worst setup and hold from ``scan_en`` in
``shift`` at SS and FF, by the cells it reaches, from sign-off's parasitics.

Figures
-------

From ``make scan-enable-paths`` in the record run of release 1.5, with
sign-off's parasitics, in ps:

=============================== ========= ========= ========= =========
Loads of ``scan_en``            setup SS  hold SS   setup FF  hold FF
=============================== ========= ========= ========= =========
7,469 scan multiplexers         3,818.7   33.6      4,274.9   20.8
17 clock gates' test enables    4,097.3   240.9     4,445.1   140.8
16 ``scan_out`` (two cycles)    8,752.8   199.2     9,260.7   107.7
=============================== ========= ========= ========= =========

The worst hold at FF is at ``u_chain.chain_west[341]``, whose scan
multiplexer the router's repairs already reached, because the layout flow
leaves ``scan_en`` free for hold. Sign-off's ``shift`` mode now reads setup
3.818 ns at SS, from ``scan_en`` to ``u_transform.clip_low[11]``, where
release 1.4 read 4.40 ns on register paths alone, and the worst hold in
``shift`` is that of ``func``, +5.1 ps at FF. The strip reads ``scan_en`` at
20.6 ps of hold at FF in every copy, ``scan_out`` from its registers at
37.1 ps and the feed-through at 111.2 ps.

The layout flow needed no new repair for ``scan_en``: its hold was already
repaired with the other inputs' margins.

Not checked
-----------

* The first shift cycle's ``scan_out``, which carries each chain's last
  flip-flop's captured value, is not timed (row SC-1 of *Kumquat-BSEL design
  review*).
* No gate-level simulation with delays runs a capture at the shift clock.
