Flow fixes at the first placements
==================================

These runs took the first complete RTL through ``make place``: synthesis,
floorplan, pins, scan replacement, power grid, global placement with scan
stitching, and repair with detailed placement. Timing is the flow mode's
(``flow/blackcap_rms_flow.sdc``) at slow_1p08V_125C with 5% derates and
0.26 ns of setup uncertainty, with ideal clocks and placement parasitics.
The RTL was still changing, so each run synthesized it again. Runs 2 and 6
are p1 and p2 of the run table.

Run 2: repair skipped
---------------------

The first full run reached the placed report with::

    Placed: setup WNS -9.942 ns after repair_design
    Placed: repair_timing skipped, WNS -9.942 ns is beyond 2.00 ns
    Placed: 76515 instances, standard-cell area 1117407 um2

The worst paths ran through fanout trees that ``repair_design`` had built
from strings of ``sg13g2_buf_1`` with slews of 1 to 1.3 ns. Synthesis also
left one tie cell per module, and ``repair_tie_fanout`` gave each of the
8,200 tied pins (mostly ``RESET_B`` of flops without a reset) its own tie.

Fix: the floorplan splits each tie net into groups of eight loads (1,007
ties), ``repair_design`` buffers by gain, and the flow mode gives
``scan_en`` and ``scan_mode`` no outside delay, since they only open the
shift and bypass paths for repair.

Run 3: gain buffering
---------------------

::

    Placed: setup WNS -4.501 ns after repair_design
    Placed: repair_timing skipped, WNS -4.501 ns is beyond 2.00 ns

A trial with the repair window raised to 6 ns showed that ``repair_timing``
reached -1.57 ns in about five minutes, so ``REPAIR_TIMING_MAX_MISS`` was
set to 6 ns.

Run 4: repair on
----------------

``repair_timing`` ended at -0.979 ns, but the legalized database read
-1.855 ns. The worst path, from ``hit_middle_valid`` into the middle ingest
unit, held a string of 40 ``rebuffer`` cells of ``sg13g2_buf_1``, each with
one load. The stage now removes every ``rebuffer`` cell that drives or is
driven by another one before the last legalization. ``scan_mode`` was also
left free in the flow mode, so that its tree to the reset muxes and the SRAM
wrappers is buffered (the report had shown slews of 5 ns on it).

Run 6: chains removed
---------------------

::

    Placed: setup WNS -5.402 ns after repair_design
    Placed: 58 rebuffer cells in chains
    Placed: setup WNS -1.341 ns, TNS -271.392 ns at slow_1p08V_125C (limit -0.44 ns)

The same inputs gave the same result in the next run.

Run 8: revised RTL
------------------

The next RTL revision shortened the pair search. With the same scripts::

    Placed: setup WNS -2.325 ns after repair_design (repair_timing start)
    Placed: 69656 instances, standard-cell area 1178761 um2
    Placed: setup WNS -0.266 ns, TNS -71.419 ns at slow_1p08V_125C (limit -0.44 ns)
    Placed: setup target met

========  ==========  ===========  =========  ==========  ============
Run       WNS (ns)    TNS (ns)     Instances  Cell area   detail_place
========  ==========  ===========  =========  ==========  ============
2         -9.906      -27,054.6    76,515     1.117 mm2   261 s
3         -4.469      -3,597.6     69,709     1.161 mm2   385 s
4         -1.855      -279.3       70,480     1.175 mm2   1,414 s
6         -1.341      -271.4       70,697     1.183 mm2   1,021 s
8         -0.266      -71.4        69,656     1.179 mm2   415 s
9         +0.040      0.0          69,455     1.176 mm2   about 390 s
========  ==========  ===========  =========  ==========  ============

Run 9 followed a further RTL revision. Its worst path runs from
``u_ingest_outer/port_word[7]`` to ``u_outer_bank/occupancy[859]`` with
0.040 ns of slack; the func mode reads the same, and the shift mode has
4.5 ns of setup slack.

What remains
------------

The failing paths of run 8, before the last revision, by unit (start -> end, worst slack, failing
endpoints)::

    u_ingest_outer -> u_outer_bank         -0.266   573
    hit_middle_valid -> u_ingest_middle    -0.169     2
    hit_middle_valid -> u_event_ctrl       -0.138     9
    hit_middle_data[17] -> u_pair_search   -0.008     1

The engines, the broadcast, the row path and the reduction meet 8.70 ns at
this stage. Hold (-0.19 ns at the fast corner) is left for the clock-tree
stage. The placed instance count of run 9, 69,455, is above the
specification's ceiling of 62,000 cells. In run 8 the pair search had
29,007 of the cells and 3,888 of the 8,822 flops, the outer bank 9,261
cells and 1,028 flops (its occupancy table), and the eight engines 20,371
cells.
