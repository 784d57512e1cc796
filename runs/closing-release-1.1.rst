Closing release 1.1: builds t4a, t4, r11, t5, r13 and r15
==========================================================

These runs close release 1.1 at release 1.0's outline (die 3,592.64 x
915.86 um). Builds t4a to t5 run the RTL of commit de1c578 (the pair search's
``remaining`` flags on the free clock) at 8 threads for the stages after
placement and 14 for detailed routing. Power is sign-off's ``power_mw`` at
the workload at typ_1p20V_25C; setup is at slow_1p08V_125C with the
constraints' derates and uncertainty; hold is the least over every corner
and mode.

Build t4a: the tree stage of commit 58afd9a
-------------------------------------------

t4a ran ``make gds`` of commit 58afd9a from an empty build folder. Its
tree stage has the fixes traced on trial t3 (``runs/gating-first.rst``):
every gate at the middle of its registers, at most 5 registers a gate, and
a leaf net split where a load sees more than 120 ps at typical.

- The tree stage moved all 965 gates of the netlist to their register
  groups and gave 765 of them 1,477 copies: 2,442 gates, at most 5
  registers and 60 um of register span each (555 gates drive 1 register,
  844 drive 2, 160 drive 3, 168 drive 4 and 715 drive 5). No leaf net
  needed a split. The stage's own estimate at typical read a worst clock
  slew of 0.180 ns, at ``u_handshake/ring_rdata[17]`` on ``ring_clk``.
- Global route: setup -0.516 ns before repair, +0.092 ns after it, -0.105
  ns with the antenna diodes; hold at fast +0.051 ns; no overflow.
- Detailed routing: 0 markers after one antenna round (1,767 s).
- A sign-off run of the groups electrical, slack, power and clocks on
  the final layout (``--only``): electrical 19 of 19, clocks 16 of 16,
  power 54.457 mW, hold +0.037 ns, but setup **-0.079 ns** at
  ``u_pair_search/remaining[52]`` to ``remaining[30]``, 3 endpoints.

The failing path passes ``u_pair_search/_16739_``, an ``sg13g2_nor3_2``
that drives 127 fF at 1.25 ns of slew. The ECO had read +0.040 ns after
resizing two cells and swapping the pins of four, one of them
``_16739_``. A swap moves pins between extracted nets. The parasitics of
those nets then no longer match the netlist (STA-1651 in the ECO log), so
the ECO timed them without wire.

Build t4: the ECO of commit b63509c on t4a's routed database
------------------------------------------------------------

Commit b63509c changes only the ECO (``flow/eco.tcl``): repair swaps no
pins, and every net that the ECO makes gets a wire capacitance of 0.21 fF
per um of its pins' half perimeter, with up to three rounds of setup and
hold repair on that estimate. ``make gds`` in t4a's folder redid the
extraction and the stages after it. The stages before are the same
content at both commits, and a clean build of b63509c (r11 below) wrote
byte-identical databases up to the tree stage.

ECO log: setup -0.113 ns before; the 19 nets made by the electrical repair
carry 15,574 um of estimated wire; round 1 read -0.103 ns with that wire,
round 2 +0.015 ns; 37 drivers over their capacitance limit buffered with
the diodes back on; 56 cells added.

A sign-off run of electrical, slack, power and clocks (``--only``) on the
final layout:

=====================================  ==================  ==================
figure                                 release 1.0 (r10)   t4
=====================================  ==================  ==================
power at the workload, typical         82.570 mW           54.467 mW
- clock                                41.718 mW           33.771 mW
- sequential                           33.491 mW           13.748 mW
- combinational                        4.509 mW            4.091 mW
- macro                                2.852 mW            2.857 mW
setup at slow (func)                   +0.221 ns           +0.038 ns
setup at slow (shift)                  n/a                 +1.242 ns
hold, least over corners and modes     +0.003 ns           +0.041 ns (fast,
                                                           func)
clock slew at typical                  85.6 ps (r4)        139.5 ps
port skew                              0.479 ns (r4)       0.210 ns
electrical                             19 of 19            19 of 19
clocks                                 16 of 16            16 of 16
final standard cells                   75,655              67,935
final standard-cell area               n/a                 1,287,957 um2
=====================================  ==================  ==================

Power falls 34.0% from release 1.0, against the target of 20%. The
sequential group falls most (33.49 to 13.75 mW), since the gated
registers' clock pins no longer toggle on most cycles.

The tree stage's latency at slow with placement parasitics is 2.430 to
3.005 ns (mean 2.798 ns); the regions' means lie between 2.639 and 2.902
ns, and the skew within a region between 0.253 and 0.468 ns.

The engine stage report (``make stages``) of t4 gives s1 3.268 ns of
slack (0.285 ns in release 1.0's rebuild of 3274686). Its worst path now
starts at a register copy, ``u_seed_gen/issue_row_addr[6]$_DFFE_PP__clone_2``,
and no longer at a chain of eight buffers. The tightest stage is s2, the
outer macro's read into ``u_row_path`` (0.984 ns).

Run r11: a clean build of commit b63509c
----------------------------------------

r11 was ``make signoff`` of commit b63509c in a fresh clone with an empty
build folder, started while t4's ECO ran, to serve as the release build and
as the second build of one commit. Its synthesized netlist and its
databases through the clone and tree stages (``5_3_clone.odb``,
``6_1_cts.odb``) are byte-identical to t4's, and so are the tree stage's
report lines. It was stopped in its ECO when t4's sign-off found the open
trunk and spine nets below, since it would have repeated them. The LEF and
SDC of two complete builds of one commit are therefore not yet compared.

t4's full sign-off run
----------------------

A full ``signoff run`` on t4's build folder (``--out`` of its own, outside
the project's parent folder, so the lock check had nothing to compare) ended
SIGNOFF FAIL: 24 checks passed, among them bench, coverage, mutants,
gate-level bench, equivalence, crossings, IR drop, antenna, slack, clocks,
electrical, power and the goals (5 of 5: power 54.467 mW and hold
+0.041 ns among them). Five failed:

- routing: 8 of 66,981 signal nets open, and 14 Metal3 minimum-area
  markers, all on the trunk and spine nets (for example ``clock_trunk_2/A``
  on Metal1 does not reach ``clock_trunk_1/X``);
- DRC: 14 markers of rule M3.d (Metal3 minimum area 0.144 um2) at the
  same places, for example (1354.08, 433.02) um; the deck took 4,398 s;
- LVS: the same 8 nets in two or three pieces each;
- parasitics: the same 8 nets with no or partial parasitics at every
  corner;
- record: 7 of 20 figures differ from ``runs/signoff.csv``, which is
  release 1.0's record (power 54.467 mW against 82.566 mW, setup, cell
  area, synthesized cells, timed and excepted endpoints, wire length). A
  new record is written only by the release build's ``make signoff``.

These are the 8 nets that carried the tree stage's rule of double width
and spacing. Detailed routing had reported 0 markers. Commit 3a2f760 takes
the rule off; the trunk and spine are routed at the default width. The
build that follows from it is t5.

Build t5: commit 3a2f760
------------------------

``make gds`` in t4's folder redid the tree stage and every stage after it.
The ECO read -0.105 ns before repair and +0.020 ns after its second round
with the new nets' wire estimated; it added 70 cells. Final: 67,939
standard cells, 1,288,010 um2. A sign-off run of seven groups on the final
layout (``--only routing,lvs,parasitics,slack,clocks,electrical,power``)
passed all seven:

=====================================  ==================  ==================
figure                                 release 1.0 (r10)   t5
=====================================  ==================  ==================
power at the workload, typical         82.570 mW           54.620 mW
- clock                                41.718 mW           33.912 mW
- sequential                           33.491 mW           13.726 mW
- combinational                        4.509 mW            4.125 mW
- macro                                2.852 mW            2.857 mW
setup at slow (func / shift)           +0.221 ns           +0.089 / +1.197 ns
hold, least over corners and modes     +0.003 ns           +0.012 ns
clock slew at typical                  85.6 ps (r4)        143.3 ps
port skew                              0.479 ns (r4)       0.241 ns
routing, LVS, parasitics               pass                6/6, 12/12, 3/3
=====================================  ==================  ==================

Power is 33.9% below release 1.0. Own checks on t5:

- ``make clock-latency`` with the sign-off run's slow SPEF: 9,094
  ``trig_clk`` register clock pins, latency 2.187 / 2.579 / 2.850 ns
  (least, mean, most), spread 0.663 ns against release 1.0's 1.187 ns.
- ``make clock-cells``: the detailed-route and final databases have the
  same clock cells.
- ``make check-views``, in sessions of its own: 0 nets that carry wire
  have no parasitics, at slow and at fast, read from the views' netlist
  and from the final database.

Not run on t5: DRC, the bench groups, equivalence, crossings, IR drop and
the goals. t5's LEF and SDC equal t4's byte for byte; its Liberty views
differ, as its clock tree does. The views under ``views/`` are t5's.

Build r13: commit 259ebb1
-------------------------

r13 ran ``make signoff`` in a fresh clone of commit 259ebb1 (the mend of
the lost-tag hang and the narrowed held-field exception,
``runs/lost-layers.rst``), with an empty build folder. Placed: 61,596
instances, setup -1.385 ns before cloning and the tree. Tree stage: 2,438
gates, at most 5 registers and 60 um of register span each. Global route:
setup +0.072 ns, hold +0.051 ns at fast, no overflow. Detailed route: 0
markers. The ECO read -0.011 ns before its repair and +0.005 ns after its
second round with the new nets' wire estimated, then buffered 48 drivers
over their capacitance limit; 71 cells added. Final: 67,996 standard
cells, 1,285,365 um2.

The sign-off run was stopped after 21 groups had ended. It failed three:

- ``rebuilt``: the committed views were t5's; the LEF was equal, the SDC
  and Liberty views differ (the exception's cells and the new registers).
- ``slack``: setup -0.0766 ns at slow in func, 8 of 21,505 endpoints, from
  ``u_pair_search/remaining[20]`` to ``remaining[10]`` through the seed
  generator's ``current_inner`` logic. The views session's extraction read
  the same -0.077 ns. The ECO had read +0.005 ns on the same layout.
- ``clocks``: clock slew at typical 159.11 ps against 150 ps on 15
  register clock pins behind three pair-search gates of five registers
  (``g_entry[49].arriving_first_bound``, 159.1 ps; ``g_entry[59]
  .issuing_last_bound``, 153.2 ps; ``g_entry[2].issuing_first_bound``,
  151.5 ps). The worst gate, ``clock_gate_230`` (``sg13g2_slgcp_1``),
  drives 37.6 fF.

Hold passed in every corner and mode, +0.046 ns at fast. 17 groups
passed: lock, design, size, placement, bench, structure, antenna, grid,
crossings, parasitics, electrical, corners, macros, coverage, constrained,
exceptions and sdc; frozen had nothing to judge. DRC, LVS, equivalence, gate-level bench,
power and IR drop did not run.

Commit 50b9fcd makes the ECO repair setup to a margin of 0.10 ns, and
commit ab9c8cc gives a gate at most 4 registers. Build r15 reuses r13's
databases up to placement and redoes the tree stage and every stage after
it.

Build r15: commit ab9c8cc, signed off
-------------------------------------

r15 is r13's clone, moved to commit ab9c8cc, with ``make signoff`` run
again: the stages up to placement were up to date (their inputs equal
r13's), and the tree stage and every stage after it ran again. Once the
views were written, and before the sign-off run started, they were
committed (9097bb5) and the clone moved to that commit, so that the
sign-off run compared them with the build.

- Tree stage: 2,418 gates, at most 4 registers and 60 um of register span
  each.
- Repair after the tree: setup -0.127 ns, hold +0.051 ns. Global route:
  setup +0.062 ns, hold +0.048 ns at fast, no overflow. Detailed route: 0
  markers (1,280 s).
- ECO: -0.246 ns before its repair, +0.118 ns after its first round with
  the new nets' wire estimated (target +0.10 ns); 46 drivers buffered over
  their capacitance limit; 59 cells added, 77 nets routed again (1,723 s).
- Final: 67,929 standard cells, 1,283,276 um2; the views session read
  setup +0.060 ns at slow.

``make signoff`` ended::

    SIGNOFF PASS blackcap_rms: 30 passed; not applicable: frozen, levels, faults, record
    signoff-own: 9 passed, 0 failed

=====================================  ==================  ==================
figure                                 release 1.0 (r10)   r15
=====================================  ==================  ==================
power at the workload, typical         82.570 mW           52.995 mW
- clock                                41.718 mW           32.276 mW
- sequential                           33.491 mW           13.638 mW
- combinational                        4.509 mW            4.225 mW
- macro                                2.852 mW            2.856 mW
setup at slow, func                    +0.221 ns           +0.060 ns
hold, least over corners and modes     +0.003 ns           +0.041 ns
clock slew at typical                  85.6 ps (r4)        136.7 ps
port skew                              0.479 ns (r4)       0.166 ns
latency at slow, least / mean / most   2.463 / 3.020 /     2.199 / 2.559 /
                                       3.649 ns            2.861 ns
DRC deck                               3,489 s (r4)        3,186 s
=====================================  ==================  ==================

Power is 35.8% below release 1.0. The worst setup path runs from the outer
ingest's port register ``port_word[16]`` into the enable of
``clock_gate_612``; the pair search's remaining flags, r13's worst, pass.
The worst hold is the inner ingest's write address into the inner buffer
(+0.041 ns at fast). The stage report (``reports/engine_stages.txt``)
gives s1 0.331 ns of slack.
