Design review
=============

The plan of Blackcap-RMS was reviewed before design work against the
requirements alone. Each finding below is a case that was worked through the
plan and failed. The fixes are part of :doc:`plan` and :doc:`interface`. A
second review covered the later changes to the ready rule, scan and pair
selection (rows A to C). A third review covered the change that checks first words
from registered header fields (commit ebb5787); its one fault, row D, is
older than that change and is fixed in event control. A fourth review covered
the tree stage's early macro clocks and the ECO's bounded port-register
groups (rows E-1 to E-5, against the requirements and the plan alone). A
fifth review read the plan of release 1.1 (clock gating in the RTL, a
designed clock distribution, closure and hand-off) against the requirements
and release 1.0's records (rows PR-1 to PR-5).
Rows CK-1 to CK-8 are the hazards of the clock distribution of release 1.1,
which the tree stage builds: a trunk from the ``trig_clk`` pin to the
middle of the core, a spine halved three times to one tap in each eighth of
the strip, the builder's leaf trees below the taps, every clock gate at its
registers, and the macros fed from the taps ahead of the registers. Each
row names the check that covers it and its figure at global route in run c1
(slow corner unless named), against run c0, which took release 1.0's tree
stage through the same steps. The runs are recorded in ``runs/clock-
distribution.rst``. Rows M-1 to M-4 are the mutants that survived the
bench in the sign-off run of r1, with the test that now fails on each, or
the reason why no port can show it. They change neither the design nor the
mutant draw.

The test column names the bench run (``+test=NAME``), an own check, or the
flow run that you run to check the fix. The status is ``passes`` when that
test exists and passes at commit 825d7a0 (rows DR-7 and DR-8: in run r1 of
the frozen RTL, ``runs/routed-first.rst``; rows DR-14 and E-1 to E-5: in
run r4, ``runs/signoff.rst`` and ``runs/closure-fourth.rst``; row D: with the change to event control that fixes
it, commit 5b338d9; rows PR-1 to PR-5 and CK-1 to CK-8: in build r15 of
release 1.1, signed off, and builds t4 and t5 before it,
``runs/closing-release-1.1.rst``), and ``open`` when it does not
exist yet or has not passed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 12 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test
     - Status
   * - DR-1
     - An event with no pair (an empty inner layer, say) issues no seed. Its
       slot is never freed and no record is sent, so after eight such events
       every ``hit_L_ready`` stays low.
     - serious
     - An event with no kept pair issues one close token, and the last seed or
       token carries ``last`` (plan, Seed generation). The slot is freed when it
       has read its row (plan, Event control). The record is sent when it leaves
       the engines (plan, Reduction).
     - dr_cases
     - passes
   * - DR-2
     - A reused slot still holds outer hits of an event eight tags back in the
       same bin, and the engines evaluate them as hits of the new event.
     - serious
     - The row occupancy is read with the row and gates each engine through the
       slot-valid mask. Freeing a slot clears the occupancy of its 32 rows
       (plan, Hit ingest, Event control, Triplet engines).
     - dr_cases
     - passes
   * - DR-3
     - 56 inner and 48 middle hits without a partner come before 128 pairs.
       Searching for pairs after the event has closed puts the record near
       T+202 and the event interval near 184 cycles.
     - serious
     - The pair search computes the range of partner inner hits for each middle
       hit while the hits arrive, so only the issue is left after the event
       closes (plan, Pair search).
     - saturated, workload
     - passes
   * - DR-4
     - Two 128-pair events 64 cycles apart. The second record leaves about 214
       cycles after its last hit, and a burst of eight events reaches about
       1,000 cycles.
     - serious
     - A closing word is accepted only when no event is pending, and the
       formatter holds it until then (plan, Closing words and the ready rule,
       Decision latency).
     - saturated; every run prints ``decision_latency``
     - passes
   * - DR-5
     - The outer layer loses tag 17, and from then on every event pairs the
       inner and middle hits of one event with the outer hits of the next. A
       ``trig_rst_n`` in mid-event has the same effect.
     - serious
     - Each layer keeps its own event queue. Head tags are compared modulo 64
       and the oldest is retired with a mismatch record. After
       ``trig_rst_n`` each ingest discards words up to its first closing word
       (plan, Hit ingest, Event control; interface, Where requests meet).
     - dr_cases, trig_reset
     - passes
   * - DR-6
     - A ring reset during a table write that waits for the generator lets the
       old acknowledge complete the next request. Held fields that reset change
       under a live request. With ``trig_rst_n`` alone the ring still accepts
       frames. Back-to-back frames overrun the held fields.
     - serious
     - The held fields have no reset. The trigger side copies them when the
       synchronized request rises and commits only while it is high. After its
       reset the ring side waits for the acknowledge to be low two cycles.
       Frames leave with done clear while the trigger domain is seen in reset
       and when they find the node busy (plan, Resets; interface, Configuration
       ring, Where requests meet, Reset lengths).
     - config_table, trig_reset, ring_reset, both_reset
     - passes
   * - DR-7
     - In scan shift the reset synchronizers on the chains assert the domain
       resets, and the macros read and write at random from scanned enables.
     - serious
     - For the whole scan test each ``bc_reset_sync`` passes its reset port
       through and every macro is disabled (plan, Scan), now selected by
       ``scan_mode`` (row B).
     - ``tests/run_scan_capture.sh`` (passes; seen to fail on a bypass that
       follows ``scan_en``); ``make chain-flush`` on the final netlist of run
       r1: all nine chains (1,071, 7 x 1,072 and 240 flip-flops) shift out a
       random start state and take a pattern at their listed length, seed
       54285 (seen to fail on a short chain list and on swapped links,
       ``make chain-flush-bad``)
     - passes
   * - DR-8
     - At 6 engines the strip is about 2,938 um wide, but four outer macros in
       one row with their gaps need 2,991 um.
     - serious
     - The outer macros are stacked in facing pairs at the two ends, and the
       other three macros sit in the north centre (plan, Floorplan). The
       floorplan stops with an error when the macros do not fit.
     - floorplan fit check, seen to fail once on a narrow core
       (``runs/floorplan-fit-check.rst``); at RTL freeze (run r1) the macro
       row needs 2,827.52 um of the core's 3,572.16 um, and the stacks
       363.94 um of its 892.08 um height
     - passes
   * - DR-9
     - With one broadcast stage every engine pairs seed n with the row of seed
       n-1, and a test of latency alone still passes.
     - serious
     - The broadcast has two register stages, in line with the row read and
       capture (plan, Engine pipeline).
     - dr_cases
     - passes
   * - DR-10
     - At 6 engines a seed cannot rotate over the engines in one cycle. Two
       cycles a seed give an interval of about 264 cycles and lose the latency
       at 128 pairs.
     - serious
     - Below 8 engines each seed issues over two cycles, and the count is
       chosen from the first synthesis (plan, Engine count).
     - ``scripts/engine_counts.sh``: 42,726, 44,858 and 46,938 cells; only 8
       engines keep the 150-cycle latency (plan, Size)
     - passes
   * - DR-11
     - ``hit_L_ready`` falls without a clock edge when ``trig_rst_n`` asserts,
       so the formatter may count a word as sent that the block never captured.
     - lesser
     - A word transfers only at an edge where ``ready`` was high before it. A
       word offered across the reset is offered again (interface, Hit
       channels).
     - trig_reset
     - passes
   * - DR-12
     - An asynchronous reset of the registers that drive the correction table,
       during a write, can leave a corrupted entry.
     - lesser
     - The registers that drive the table inputs are cleared synchronously, so
       a write is done whole or not at all (plan, Resets).
     - trig_reset, both_reset
     - passes
   * - DR-13
     - A ``last`` word that arrives as the 65th hit is dropped, and its event
       never closes.
     - lesser
     - A closing word closes the event even when its hit is dropped (plan, Hit
       ingest).
     - dr_cases, overflow
     - passes
   * - DR-14
     - The 512-word read paths keep about 1.35 ns of the planned 1.5 ns at the
       slow corner with a scan flip-flop's setup.
     - lesser
     - None needed, since the margin stays positive. The reading logic sits
       beside the macros in the north centre (plan, Floorplan).
     - sign-off timing at the slow corner. In run r1 the worst read path of
       the inner buffer, ``B_DOUT[0]`` to ``u_seed_gen/inner_hit_c[0]``,
       misses by 0.219 ns, and the middle buffer's keeps +0.648 ns
       (``sta.tsv`` of r1's sign-off, func mode). In run r2 the inner
       buffer's worst, ``B_DOUT[7]`` to ``u_seed_gen/inner_hit_c[7]``, keeps
       +0.045 ns and the middle buffer's +0.589 ns (r2's sign-off, func
       mode, slow). In run r3, the final build, the inner buffer's worst,
       ``B_DOUT[2]`` to ``u_seed_gen/inner_hit_c[2]``, misses by 0.028 ns
       and the middle buffer's keeps +0.303 ns (r3's sign-off, func mode,
       slow); the inner path carries a buffer that the ECO put at the macro
       pin for capacitance after its setup repair
       (``runs/closure-third.rst``). In run r4, the final build, the tree
       stage clocks the macros before the register mean (plan, Clocks): the
       inner buffer's worst read, ``B_DOUT`` to
       ``u_seed_gen/inner_hit_c[7]``, keeps +0.216 ns and the middle
       buffer's +0.447 ns (r4's sign-off, func mode, slow)
     - passes
   * - A
     - Holding back only the closing word cannot give ``ready`` from a register
       and still accept one event every 136 cycles.
     - serious
     - ``hit_L_ready`` is a register, and each channel runs at one word a cycle
       while no event is pending and two cycles a word while one is (plan,
       Closing words and the ready rule).
     - workload, saturated (interval and latency);
       ``scripts/check_ready_path.tcl`` finds no path from a hit port to a
       ready output, and fails on a stub with one
     - passes
   * - B
     - Scan capture can reset the whole trigger domain, because the reset
       bypass followed ``scan_en`` and was off in capture.
     - serious
     - The static ``scan_mode`` port selects the bypass of every
       ``bc_reset_sync`` and disables the macros for the whole scan test
       (plan, Scan; interface, Ports).
     - ``tests/run_scan_capture.sh``: zeros held in both synchronizers with
       ``scan_mode`` high reset neither domain; seen to fail on a bypass that
       follows ``scan_en``
     - passes
   * - C
     - More than 128 pairs in one event. Which 128 were kept depended on the
       order in which the layers' hits arrived.
     - serious
     - The kept pairs are the first 128 in the order of middle index, then
       inner index, whatever the arrival timing (plan, Which pairs are kept).
     - overflow, run once with the inner layer first (``skew_inner``) and once
       with the middle layer first (``skew_middle``) against the same records
     - passes
   * - D
     - Three tags are lost on the inner and middle layers but sent on the
       outer layer, and a 128-pair event follows whose inner and middle words
       close last, at saturated pacing. Event control retires one head every
       two cycles, so the event starts at T+8 instead of T+2. Its record
       leaves at T+152, and at T+160 behind seven lost tags (commit 8580572).
     - serious
     - Retire a stale head before the event completes. A head older than
       the heads of the other layers is retired as soon as it is closed and
       every layer has a head, without waiting for the newer heads to close
       (plan, Event control). In both cases the record now leaves at T+146,
       as for the event alone.
     - ``make lost-latency`` (``lost_run3`` and ``lost_run7``, saturated),
       part of ``make ci``
     - passes
   * - M-1
     - Mutants 15 and 99: the read enable of outer macro 0 forced on, or
       ``scan_mode`` forced low in it. In functional use the extra reads
       only refresh an output that no register takes, so no port differs.
       With ``scan_mode`` high the macro is read although every macro must
       be disabled for the scan test.
     - lesser
     - None needed in the design. An event sent with ``scan_mode`` high
       repeats the hits of the event before it, and must see the macro
       outputs held from that event. Under either mutant engines 0 and 1 read
       the older hits of their own slot's row instead (interface, Ports).
     - ``scan_mode`` (fails under both mutants: 2 flags in place of 4)
     - passes
   * - M-2
     - Mutants 104 and 21: ``s8_live`` without reset in engines 0 and 7.
       With ``scan_mode`` low the reset lasts at least two ``trig_clk`` edges
       after its release, and each edge loads the reset ``s7_live``, so no
       port differs. With ``scan_mode`` high a reset pulse without a clock
       edge leaves the bit set, and the engine flags a triplet after the
       reset.
     - lesser
     - None needed. ``trig_rst_n`` shorter than one period with
       ``scan_mode`` high, while every engine holds a flagged triplet in each
       stage (interface, Ports).
     - ``scan_mode`` (fails under both mutants: one flag more in the first
       record after the reset)
     - passes
   * - M-3
     - Mutant 106: ``valid_e`` without reset in the seed generator. As for
       M-2, the synchronized reset clears it through ``valid_d``. A pulse
       without a clock edge in scan mode, while the last seed or close token
       of an event is in that stage, lets it issue after the reset.
     - lesser
     - None needed. The same pulse in each cycle across a two-pair event.
     - ``scan_mode`` (fails under the mutant: a record arrives after the
       reset)
     - passes
   * - M-4
     - Mutant 14: the clock-gate enable of the inner ingest forced on. The
       gate clocks the port word and the buffer write address and data. Each
       of these is loaded at an edge where the enable is high and read only
       in the next cycle (the port word while ``port_valid`` is set, the
       write address and data at the write that ``wr_en`` marks). Extra
       loads overwrite values that nothing reads, and in shift mode
       ``scan_en`` opens the gate anyway. The mutant changes power and no
       port in any mode.
     - lesser
     - None possible at a port.
     - none; the reason is given here
     - cannot be seen
   * - E-1
     - The tap that clocks the macros early re-feeds a whole clock buffer.
       If that buffer also drove registers, a read-data capture register on
       it would move with its macro and the read would gain nothing, an
       input register would lose setup, and a scan link from it would lose
       about 0.15 ns of hold at fast.
     - serious
     - The builder gives the macro clock pins trees of their own. On r3's
       tree the three tapped buffers drive only macro clock pins and one
       buffer of another macro's chain. The tree stage now taps only a
       buffer that reaches macro clock pins alone, directly or through
       buffers, and leaves any other with a log line (plan, Clocks). The
       flow's constraints leave ``scan_en`` free, so shift paths are
       repaired for hold.
     - tree stage log of run r4 (three buffers fed earlier, each driving
       macro clock pins alone); sign-off hold in both modes in r4 (+0.002
       ns at fast)
     - passes
   * - E-2
     - The plan named the port registers' clock gate only as the buffer
       banks' write-side gate (enable: a word is being written). On that
       gate an empty closing word, a dropped 65th word with ``last``, or a
       word offered while ``ready`` is low would not load the port
       registers, and the event would not close or the first-word check
       would read an old tag.
     - serious
     - The plan was incomplete, not the RTL. The ingest's gate opens
       whenever ``hit_L_ready`` is high or a write is due, and loads
       ``port_word``, the write address and the write data; the offered
       word's closing flag and tag, ``wr_en`` and the valid registers run on
       the free clock (plan, Clocks). The ECO's clock buffers serve gated
       ``trig_clk`` port registers only; others stay on the tree.
     - dr_cases, overflow and trig_reset; sign-off port skew
     - passes
   * - E-3
     - "A register whose data input a port reaches through buffers" also
       takes every scan flip-flop, through ``scan_en`` and ``scan_in``.
     - lesser
     - The review was also given a rule that port registers are never
       cloned; that rule was withdrawn before commit, because without the
       copies 1,158 endpoints missed setup after the tree (-0.820 ns,
       ``runs/closure-fourth.rst``). For the ECO the plan now defines a port
       register by its D input and the data ports, with the clock, reset,
       ``scan_en`` and ``scan_mode`` ports left out, as ``flow/eco.tcl``
       finds them. ``scan_in`` reaches only SCD pins, which the rule does
       not follow, but ``scan_out`` makes a chain's last flip-flop a port
       register: in r4 the ECO moved 53 of the outer ingest's port
       registers and the last flip-flop of chain 2,
       ``g_engine[1].u_engine/s4_factor[7]``, to clock buffers of their own.
     - the ECO log of r4; sign-off port skew 0.479 ns in r4
     - passes
   * - E-4
     - A reset asserted close to a clock edge, during a table write, while
       the registers that drive the table are cleared synchronously.
     - lesser
     - Every register that drives a table input is cleared at an edge
       (``table_pending``, ``trig_op_live``, ``gen_table_rd``) or holds with
       no reset (``op_addr``, ``op_wdata``, ``op_write``), so no table input
       changes between edges, and a write needs ``table_pending`` and
       ``trig_op_live`` both set: a reset that one of them sees an edge later
       stops the write at the first. Not fixed: an assertion inside the
       setup and hold window of one of these flip-flops can leave it
       metastable for a cycle, and the table enable with it (README, Known
       weaknesses).
     - none; the reason is given here
     - open
   * - E-5
     - A macro write enable on the write-side gate could load 1 and never
       0, and the macro would write its last address again every cycle.
     - lesser
     - Not a fault of the RTL: ``wr_en`` runs on the free clock and follows
       ``write_now`` (plan, Clocks).
     - dr_cases
     - passes
   * - PR-1
     - A gate on the issuing ranges enabled by ``copy_now`` alone misses the
       range that loads one cycle after the copy, for a middle hit counted
       late (``late_count & counted_entry[i]``). The range stays stale and
       the last middle hit is paired with the wrong inner hits.
     - serious
     - Each gate's enable is the condition under which its bank loads in
       the RTL of release 1.0, read from that bank's ``always_ff`` code. A
       check shows each changed unit equal at its ports to its 1.0 version,
       cycle by cycle, on the bench's cases and on random traffic at
       saturated pacing.
     - ``make unit-equiv`` (in ``make ci``); the bench, 16 of 16 runs,
       in build r15's sign-off
     - passes
   * - PR-2
     - One ``sg13g2_slgcp_1``, the kit's only gate, driving a 12-bit word
       sees about 190 ps of slew at typical, against the limit of 150 ps.
       The 20% power target also rested on the position words and issuing
       ranges alone, estimated at 15 to 17 mW of the 16.6 mW needed.
     - serious
     - A gate drives about six flip-flops, never more than the fanout limit
       of 8. A saving table for each bank, from the power of release 1.0 at
       the workload, is summed past the target and sets which banks are
       gated.
     - ``runs/power-baseline.rst``; sign-off clock slew in build r15:
       136.7 ps at typical with 4 registers a gate (r13: 159.1 ps with 5;
       t3: 516.62 ps with up to 7); power 52.995 mW in r15
     - passes
   * - PR-3
     - Gated registers copied by the clone stage lie up to 1.9 mm from
       their gate (the outer ingest's port registers). Removing the ECO's
       clock buffers would then push port skew past 0.5 ns.
     - serious
     - The clone stage copies the gate with each copy group, on the same
       enable and test-enable nets, named without '/'. Repair clones no
       gate. The tree stage reports each gate's register span.
     - tree stage report (``reports/cts_gates.txt``); build r15: 23
       gate copies in the clone stage, sign-off port skew 0.166 ns
     - passes
   * - PR-4
     - Views committed and compared by ``[[rebuilt]]`` cannot come from the
       clean release build itself, since that build starts after the
       commit.
     - lesser
     - The order is: the closing build, then the commit of ``views/``, then
       one ``make signoff`` from a clean checkout at that commit. Two builds
       of one commit are first shown to write the same LEF and SDC.
     - views of build r15 committed after its views stage and before its
       sign-off run, whose rebuilt check passed 5 of 5; r15 reused r13's
       databases up to placement, so it is no clean build, and two
       complete builds of one commit are not compared
     - open
   * - PR-5
     - Power, hold margin, latency spread and "no clock cell after
       routing" could not be measured as stated.
     - lesser
     - ``power_mw`` (at most 66.0 mW) and ``hold_slack_ns`` (at least
       0.010 ns) are goals in ``signoff/blackcap_rms.toml``. Own scripts
       measure the latency spread over the ``trig_clk`` register clock pins
       and list the clock-net cells of the routed and final databases.
     - sign-off goals 5 of 5 in build r15 (power 52.995 mW, hold
       +0.041 ns); ``scripts/clock_latency_spread.tcl`` (0.661 ns),
       ``scripts/clock_net_cells.tcl`` (equal)
     - passes
   * - CK-1
     - The spine is balanced, but the leaf trees below the taps are not:
       the eighth at the east end has 37 free registers and 529 gated
       ones, the fourth 1,613 registers, so their trees reach their
       registers at different times.
     - lesser
     - Every tap sees nine buffers from the pin and 3,348 um of trunk and
       spine from the first of them. The
       builder balances each tap's tree on its own; the trees are not
       padded to one depth. The spread over all registers stays well
       under release 1.0's.
     - region means 2.432 to 2.667 ns, skew within a region 0.232 to
       0.624 ns, latency 2.182 to 2.806 ns (spread 0.624 ns); c0: 2.502
       to 3.692 ns (1.190 ns)
     - passes
   * - CK-2
     - A gate stands where a leaf buffer would, so its clock pin comes
       0.09 to 0.41 ns before the register mean and its enable has that
       much less time. Its copies also multiply the enable's loads: the
       outer ingest's enable reaches copies at its register copies
       1.1 mm west of the ingest.
     - serious
     - The clock-gating check at each gate's enable is timed in every
       mode and repaired with the rest. Repair buffers the enable nets
       and clones no gate.
     - worst setup at the enable pins +0.086 ns (``clock_gate_22``, a
       copy of the outer ingest's gate), the design's worst endpoint; hold
       at fast +0.370 ns; c0: +0.233 and +0.372 ns
     - passes
   * - CK-3
     - Clocking a macro early takes setup from its writes and gives it to
       its reads, and takes hold from its reads: the read data reach their
       capture registers earlier by the advance.
     - serious
     - Each macro is fed from a tap by a run of its own, with its last
       buffer beside its clock pins, and gets the number of delay buffers
       (0.185 ns each) that brings it nearest ``CTS_MACRO_ADVANCE`` = 0.3
       ns before the register mean. The stacked outer macros are reached
       from the open end of their pin channel.
     - advance 0.312 to 0.461 ns (c0: -0.018 to 0.383 ns); reads: setup
       +0.391 ns, hold at fast +1.605 ns (c0: +0.259, +1.638 ns); writes:
       setup +1.591 ns, hold at fast +0.051 ns (c0: +1.638, +0.054 ns)
     - passes
   * - CK-4
     - Release 1.0 met port skew only through the routed ECO's 14 port
       clock buffers and 3 trunk buffers: after its tree
       ``u_ingest_outer/port_word[10]`` came 1.104 ns after the mean.
     - serious
     - The balanced distribution and the gates at their registers keep
       every port register near the mean. The ECO's clock steps are
       removed.
     - port registers -0.257 to +0.121 ns about the mean at slow, -0.110 to
       +0.063 ns at fast (c0 before its ECO: -0.063 to +0.681 ns); sign-off
       port skew 0.166 ns in build r15, with no ECO clock step (r4: 0.479
       ns)
     - passes
   * - CK-5
     - The trunk and spine are 13 nets of 440 to 930 um each. The flow
       routes every clock net on Metal2 to Metal5, and global routing put
       8,698 um of the 11,686 um of trunk, spine and tap wire on Metal3,
       101 um on Metal5.
     - lesser
     - The 13 nets had a non-default rule of double width and spacing;
       build t4 left 8 of them open in detailed routing, so the rule is
       gone from the tree stage (``runs/closing-release-1.1.rst``).
       With the clock layer range set to Metal4 and Metal5, which the
       router applies to the clock nets above the leaves only, a trial
       global route of c1 put them on Metal5 (10,123 um) and Metal4 (2,606
       um), left the leaves on Metal2 and Metal3, and ended without
       overflow. The range is not yet in the flow.
     - trial: setup -0.656 ns, hold at fast -0.080 ns before repair,
       against -0.613 and -0.066 ns with the present range; detailed
       routing of the rule not run
     - open
   * - CK-6
     - A 5% derate on the clock path that two registers do not share: a
       path from the middle of the strip to one of its ends shares only
       the trunk and the spine's first buffer.
     - lesser
     - A lower latency and a balanced spine. The reset recovery paths
       cost more in both runs, since the reset tree is data.
     - 20 worst setup endpoints of each path group: clock-path derate
       0.150 ns on average, 0.207 ns at most, on data endpoints (c0:
       0.242 and 0.273 ns); register mean 2.564 ns (c0: 3.011 ns)
     - passes
   * - CK-7
     - The 11 gates of release 1.0 drive 49 to 233 registers each, up to
       3,200 um apart after cloning, while one ``sg13g2_slgcp_1`` drives
       about six registers within 150 ps at typical.
     - serious
     - The tree stage moves each gate to the middle of its registers and
       copies it at its register groups, at most ``CTS_GATE_FANOUT`` = 4
       registers within 60 um of half perimeter, on the same enable and
       test enable, named without '/'. Each gate drives its registers
       directly. Trial t3 ran with 7 registers a gate and left uncopied
       gates where placement had put them: 342 clock pins over 150 ps at
       typical (``runs/gating-first.rst``). Build r13, with 5 registers a
       gate, read up to 159.1 ps behind three gates.
     - c1: clock slew at typical 0.140 ns at most (c0: 0.110 ns), 697
       gates; build r15 on the gated RTL: 2,418 gates, sign-off clock slew
       136.7 ps at typical, sign-off equivalence 6 of 6
     - passes
   * - CK-8
     - In run r4 the routed ECO added 17 clock buffers, and it can add
       macro clock copies and capacitance buffers on clock nets.
     - serious
     - The ECO's macro clock and port-register clock steps are removed,
       and its capacitance buffers skip clock nets. On this tree neither
       step could act: each macro's last clock buffer stands beside its
       pins, and every gated port register is on its gate.
     - clock-net cells of the detailed-route and final databases
       (``scripts/clock_net_cells.tcl``): equal in build r15
     - passes
