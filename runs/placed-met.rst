Placed timing met
=================

Run p3 placed the RTL of commit 4d23da2, in ``build/flow-rtl`` with
``make place NUM_CORES=4``. The pair search and the seed generator were pipelined at the
two causes that run p2 showed (:doc:`placed-first`):

- The mask of ranges still to issue is one register in the pair search,
  cleared as each range is read, so no 64-bit multiplexer stands in front of
  the read any more. The read is a six-level tree of two-way selects in
  place of a lowest-one search and an AND-OR. The next range still loads in
  the cycle of the current range's last pair, so empty ranges cost no
  cycle.
- A middle hit's 128 compare results are registered, and the count and the
  write of the range entries follow in the next cycle, so one cycle no
  longer carries two broadcasts across the search.
- The pair search computes its window keys from the ingest's port
  registers and stages the hits one cycle, so the 3.9 ns input delay no
  longer meets the subtractor.
- A start reaches the generator two cycles after the decision, and the
  ready register is split into a part that holds while an event is pending
  and a part that needs none, since the pending state comes late from the
  closing transfers of all three layers.

The placed report::

    Placed: 69455 instances, standard-cell area 1175905 um2
    Placed: setup WNS 0.040 ns, TNS 0.000 ns at slow_1p08V_125C (limit -0.44 ns)
    Placed: hold WNS -0.195 ns at fast_1p32V_m40C, before the clock tree and hold repair
    Placed: setup target met

The sign-off modes' constraints on the same database give::

    Placed func: setup WNS 0.040 ns, TNS 0.000 ns at slow_1p08V_125C; hold WNS -0.195 ns at fast_1p32V_m40C before the clock tree
    Placed shift: setup WNS 4.517 ns, TNS 0.000 ns at slow_1p08V_125C; hold WNS 0.069 ns at fast_1p32V_m40C before the clock tree

The worst paths run from ``u_ingest_outer/port_word`` to
``u_outer_bank/occupancy`` (+0.04 to +0.11 ns) and from
``u_event_ctrl/slot_busy`` (+0.09 ns). Synthesis gave 65,229 cells
(60,603 with the synthesis buffers removed and the ties split), 8,822
flip-flops. The floorplan script sized the core at 3,572.16 x 892.08 um
(aspect 4.00) and the die at 3,592.64 x 915.86 um.

The bench passes all twelve runs on the same RTL: decision latency 146
cycles at most, saturated event interval 134.61 cycles (1,076.9 engine
cycles an event, limit 1,088). The first seed now issues at T+8, and a
saturated event with 128 pairs takes exactly 136 cycles, so one more cycle
between T and the first seed would break the interval for full events.

===================  ==========  ==========
figure               p2          p3
===================  ==========  ==========
setup WNS (ns)       -1.341      +0.040
setup TNS (ns)       -271.4      0.000
instances            70,697      69,455
cell area (mm2)      1.183       1.176
decision latency     145         146
event interval       133.61      134.61
===================  ==========  ==========

Hold is before the clock tree and its repair and is not judged here.
