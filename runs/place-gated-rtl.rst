Placement of the RTL with gated correlation banks
=================================================

This run places the RTL in which the three once-a-beam register banks of the
correlation array have clock gates and the search rotations are registered. It
was the reference for the floorplan check and for the early sign-off run, and it
repeats bit for bit (two runs from an empty build folder gave the same DEF).

Results
-------

============================== ======================================
Figure                         Value
============================== ======================================
Die                            106.056 x 371.196 um, aspect 3.500
Core                           103.896 x 368.820 um
Starting utilization           54.0 % (5,312 um² of cells, 15,385 um²
                               of macros)
Synthesized cells              36,258, of which 7,419 flip-flops
SLVT after synthesis           5,406 cells, 14.9 %
Placed cells (taps apart)      39,340, plus 4,806 taps and end caps
SLVT after placement           8,696 cells, 22.1 %
Clock gates                    7, all LVT
Setup at SS, ideal clocks      WNS +25.8 ps, TNS 0
Scan chains                    16, of 463 to 464 flops
============================== ======================================

Worst paths
-----------

The worst endpoints are the last bits of the row sums in the panel transform
and the averaging in the correlation array::

    Endpoint                                                     Required  Actual   Slack
    u_transform.row_real[1][1][16]$_DFF_P_/D                       847.82  822.02   25.80
    u_correlation.u_average.adjusted[22]$_DFF_P_/D                 848.24  813.51   34.73
    u_transform.row_real[1][3][16]$_DFF_P_/D                       847.95  809.39   38.55

The transform path starts at a west repeater register (``chain_west[165]``),
whose net also runs to the east repeater register across the block. Its first
full adder sees a 92 ps slew and takes 183 ps, and twelve more adder stages
follow. The averaging path starts at ``beam_exponent``, which drives about 70
shifter inputs through three levels of buffers (183 ps before the first logic
gate).

Checks
------

``make ci-flow`` passed: no constraint that matches nothing, no unconstrained
endpoint in the flow's, functional or shift constraints, macros legal and apart,
every supply pin on its net, and the floorplan check clean. Each check failed on
its deliberate faults (``make check-placed-cases`` and
``make check-floorplan-cases``)::

    Case tests/cases/floorplan/chain_cut.def.sed
      FAIL chain 3 from scan_in[3] ends at no scan output after 463 flops
    Case tests/cases/floorplan/west_buffer_unmirrored.def.sed
      FAIL u_buffer.g_panel[0].u_memory.u_macro: orientation N, not FN
    Case tests/cases/placed/unmatched_port.sdc
      FAIL constraint matches nothing: get_ports chain_output*

An early sign-off run on the placed DEF, with a trial configuration that named
both modes, passed its lock, placement (taps), exceptions, constrained and sdc
checks.

Not checked
-----------

Hold, the clock tree, routing, DRC and IR drop are later stages and were not
run. The SRAMs have a typical view only, so every figure that rests on their
timing is an estimate.
