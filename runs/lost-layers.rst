Lost tags that hung the block, and the held-field exception
============================================================

This record covers commits 61979f9 and 259ebb1: two circular waits between
the pair search and event control on lost events, the tests that find them,
and the constraint pattern of the held request fields. The layout of these
commits is build r13 (:doc:`closing-release-1.1`).

First circular wait: the arriving table
----------------------------------------

Input (case ``lost_layers``, first part, saturated pacing): registers at
their reset values, one word a layer and event; the inner layer sends tags
56, 57 and 58, the middle layer only 58, the outer layer 56, 57 and 58. All
three layers offer their first words in the same cycle.

On the RTL of commit 725b67e (and of release 1.0, whose event control and
pair search have the same logic) the bench stops at its first barrier::

    BENCH FAIL barrier 2 (command 44): no progress for 5000 cycles: layer
    inner holds 1 words (word 7a0066 offered 1, ready 0); layer middle holds
    1 words (word 7a0098 offered 1, ready 0);

The wait, read from the RTL: the search opens 56 on the inner word and
closes it when the middle layer shows 58, and copies its ranges to the
issuing table. It opens and closes 57 the same way, but the issuing table
still holds 56, so 57 stays in the arriving table. Event control has closed
heads 56 on the inner and outer layers and no middle head, and takes no
decision without one. The middle word of 58 needs a free arriving table to
open the search, and so does the inner word of 58. No decision frees the
issuing table, so nothing moves.

Second circular wait: the inner slot
------------------------------------

With the first mend alone (commit 61979f9), 2 of 12 random lost-tag
streams (``make lost-stress``, seeds 6 and 10) still hung. Printed state of
seed 10 at cycle 8,500: the search closed at tag 12, the arriving table
free, the issuing table holding 12; the inner layer offers tag 20, admitted
by the search but held by its slot (slot 4, busy with the inner head 12);
the middle layer offers tag 13 and has no head; heads inner 12 and outer 15,
both closed. The middle word's open request was blocked by the inner word's
request for a different tag, which could not open either. Event 12 could not
retire without a middle head.

The mend
--------

Both waits need a layer without a head whose newer first word waits on
something that only a decision can free, while no event issues. The pair
search reports such a word (``inner_waiting``, ``middle_waiting``), and
event control takes its tag in place of the missing head one cycle later
(``shown``, ``shown_tag`` in ``rtl/bc_event_ctrl.sv``; ``doc/plan.rst``,
Event control). The heads of the other layers that are older than the
shown tag retire, which frees the issuing table or the slot. A shown tag
never starts an event. The argument that nothing else changes: when the
condition holds, release 1.0 can never leave that state, since a decision
needs the missing head and the table or slot frees only by a decision or by
an issuing event, which the condition excludes.

Tests
-----

- Case ``lost_layers`` (``tests/cases``, from ``model/make_cases.py``), in
  ``design.json``: the input above, the mirror with two tags lost on the
  inner layer, 21 tags lost on the middle layer across the tag wrap, and
  lost tags on the middle, inner and outer layers in turn. It fails on the
  RTL of 725b67e (above) and passes on 259ebb1, also at random pacing
  (seed 4).
- ``make lost-stress`` (``tests/run_lost_stress.sh``): 12 random streams of
  about 240 events, each layer losing an event with probability 0.3 or 0.5,
  at saturated and random pacing. With ``LOST_STRESS_SOURCE`` set to a
  checkout of 725b67e all 24 runs fail with a hang; on 259ebb1 all 24 pass.
  Outside the check, seeds 1 to 140 (probabilities 0.15, 0.3, 0.4, 0.5
  and 0.7) passed at saturated and random pacing on 259ebb1.
- Paced and skewed pacing tie the layers to a common event schedule: a
  layer may not offer its next event before the others have finished the
  present one. With lost events that withholds the newer tag that the
  block may wait for (``doc/interface.rst``, Hit channels): of the streams
  of seeds 41 to 140, 198 of 200 runs with the middle or the inner layer
  ahead stopped. The stress check runs only saturated and random pacing,
  where each layer offers on its own.
- ``make unit-equiv`` leaves ``lost_layers`` out, since release 1.0 hangs
  on it (its first run with the case stopped with a mismatch on
  ``retire_valid`` at cycle 3,783, where release 1.0 waits). On the other 25
  runs every port of every changed unit equals release 1.0 in every cycle
  (612,097 cycles of ``trig_clk`` a unit), so the mend changes nothing
  where release 1.0 completes.
- ``make lost-latency``: 146 cycles for ``lost_run3`` and ``lost_run7``.
- Bench, coverage and mutants through sign-off (``--only
  lock,design,bench,coverage,mutants``): 5 of 5 pass; lines 99.8%, branches
  98.2%, mutants 90.0% of each draw by the design's own bench; survivor 26
  is a clock-gate enable in the reduction forced on, which changes power
  only.
- Sign-off allows 12 runs in ``design.json``. ``lost_layers`` takes the
  twelfth place, and the overflow case with the middle layer ahead moved to
  the extra runs of ``signoff/blackcap_rms.toml``.

The held-field exception
------------------------

``flow/blackcap_rms_common.sdc`` collected the held request fields with
``get_cells -hierarchical *held_*``. Read on the placed database of commit
725b67e, that pattern gives 200 cells: the handshake's 50 held request
registers, and the pair search's 128 ``inner_held_bits`` and
``middle_held_bits`` flip-flops with their 22 clock gates. All 200 were under
``set_max_delay 8.7 -ignore_clock_latency`` and ``set_false_path -hold``,
so no hold check covered paths from the pair search's held bits. The pattern
is now ``u_handshake/held_*``: 50 cells, ``held_write``, ``held_table``,
``held_addr[15:0]`` and ``held_wdata[31:0]``. The other collections of the
file, read the same way: ``u_handshake/ring_rdata*/D`` gives the 32 data
pins of the held read data (the old ``*ring_rdata*/D`` gave the same 32),
and the synchronizer inputs give 3 pins, the first stages of
``u_request_sync``, ``u_acknowledge_sync`` and ``u_trig_state_sync``. The
other collections name ports.
