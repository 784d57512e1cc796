First global routes
===================

Two global routes of the repaired clock-tree database (the RTL of commit
4d23da2, the stages of commit 3104a95) decided how the channels between the
stacked outer macros are used. Both ran with the layer adjustments Metal2
0.40, Metal3 0.30, Metal4 0.10 and Metal5 0.10 and 30 congestion
iterations, on 8 threads.

Run g1: logic in the channels
-----------------------------

The placer had filled the 80 um channels between O0 and O1 and between O2
and O3 with logic. Global routing ended with overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          420345        274569           65.32%             1 /  2 / 1551
    Metal3          557997        371606           66.60%             2 /  1 / 174
    Metal4          608295        251479           41.34%             1 /  4 / 1530
    Metal5          752040        255104           33.92%             4 /  1 / 465
    Total          2338677       1152758           49.29%             8 /  8 / 3720
    Global route: setup WNS -1.321 ns at slow, hold WNS -0.464 ns at fast

The congestion report places the overflow in 200 x 100 um bins:
3,551 of the 3,720 lie over the two stacks (x below 800 um and above 3,000 um, y
from 500 to 900 um), on gcells of zero capacity. The macros block Metal2 and
Metal4, so the nets of the cells in a channel, and those of the macro pins
that face it, can leave only along Metal3 and Metal5 to the east or west;
the router took the rest across the macros.

Run g2: a soft blockage over each channel
-----------------------------------------

A soft placement blockage over each channel keeps the placer out and lets
repair buffers in. With the same settings::

    Total          2338677       1084575           46.38%             0 /  0 /  0
    Total wirelength: 9637610 um
    Global route: setup WNS -0.612 ns, TNS -10.4 ns at slow; hold WNS -0.224 ns at fast

Antenna repair at global route took four rounds and 476 diodes (440, 42, 3
and 1 violations). Detailed routing of this database ended its first pass
with 0 markers after 70 minutes on 8 threads; check_antennas then found 120
violations, and one round of diodes left 10.

The 32 setup misses at global route are the event controller's
``slot_busy`` (worst -0.612 ns), both ingests' ``to_search`` and the pair
search's tag and close flags. The worst path starts at ``hit_middle_data[22]``
(input delay 3.9 ns after the propagated clock), whose input buffer drives
0.42 pF, through the middle ingest's word decode into event control.
The hold misses (TNS -51.85 ns at fast) are the byte masks and address of
outer macro O0, the middle ingest's port register, and scan inputs of the
event queue: the routed clock of the west stack arrives later than the
placement estimate had it.

The blockage is part of global placement from commit 9be7761
(``flow/global_place.tcl``, ``block_stack_channels``). The remaining setup
and hold misses are left to the ECO stage on the extracted parasitics.
