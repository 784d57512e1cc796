Blackcap-RMS design plan
========================

Blackcap-RMS selects soft-recoil electrons in one sector of a recoil tracker.
It takes the hits of three tracker layers, forms inner-middle seed pairs,
extends each pair to the outer layer, and tests every triplet for a
low-momentum track. One 40-bit decision record leaves the block for every
event. The block is the level ``blackcap_rms``, hardened flat on IHP SG13G2
with seven SRAM macros. The trigger clock ``trig_clk`` runs at 115 MHz
(8.70 ns). The configuration ring runs on ``ring_clk`` at 20 MHz.

The ports, the ring registers and what is seen at them are in
:doc:`interface`. This document gives the function, the arithmetic bit by
bit, the pipelines and their cycle budgets, the floorplan, the clocks, the
resets and scan.

Data flow
---------

Hits enter on three valid/ready channels, one for each layer (``inner``,
``middle``, ``outer``). Inner and middle hits are written to one two-port
512x16 buffer each. Outer hits are written to four two-port 256x32 macros
that are read as one 128-bit row of eight hit slots. While the hits of an
event arrive, the seed generator finds the range of inner hits that pairs
with each middle hit. When all three layers have closed the event, the
generator issues one seed a cycle. Each seed reads the correction table and
one outer row. The broadcast carries the seed to eight triplet engines, and
each engine takes one slot of the row. The reduction combines the flags of
an event and sends the record.

.. code-block:: text

   hit_inner ->  ingest -> inner buffer  ---\
   hit_middle -> ingest -> middle buffer ----> seed generator -> broadcast -> engines 0..7 -> reduction -> dec_record
                    \-> pair search ----/        |      \                     ^
   hit_outer ->  ingest -> outer bank (4 macros) <-------- row read ---> row path
   ring_in -> ring node ==handshake==> configuration registers, correction table

Units
-----

======================  ==============================================================
module                  content
======================  ==============================================================
``bc_hit_ingest``       port register, ready, empty and last handling, hit count,
                        overflow, write into the buffer (one for each layer)
``bc_event_ctrl``       per-layer event queues, tag comparison, event start, retirement,
                        slot release
``bc_pair_search``      ranges of partner inner hits for each middle hit, during arrival
``bc_seed_gen``         pair issue, buffer reads, extrapolation, bend bin, table read,
                        seed issue register, close tokens
``bc_outer_bank``       four outer macros, row occupancy, outer writes, row read port
``bc_row_path``         row capture at the macros, slot-valid mask, transport
``bc_bcast``            seed transport to the engines in two register stages
``bc_engine``           triplet arithmetic and flag (``NUM_ENGINES`` copies)
``bc_reduce``           OR, count, best curvature, decision record
``bc_ring_node``        byte-wide ring node on ``ring_clk``
``bc_cdc_handshake``    four-phase request and acknowledge between the clocks
``bc_cfg_regs``         configuration and status registers, correction table access
``bc_sram_*``,          wrappers of the kit macros, the clock gate and the
``bc_clock_gate``,      synchronizers; no other module instantiates a kit cell
``bc_sync``,
``bc_reset_sync``
======================  ==============================================================

Hit ingest
----------

A hit word has the fields of :doc:`interface`. A word with ``empty`` set
carries no hit. A word with ``last`` or ``empty`` set is a closing word: it
closes the event on its layer. A word with neither bit set is a hit word.

Each layer keeps its own queue of events. The event slot of an event is the
low three bits of its tag. A layer's first word of an event opens the event
in slot ``tag[2:0]`` of that layer. If that slot is still in use by an
older event of the layer, the word waits (``ready`` low) until the slot is
free. Hits of an open event are written in arrival order. The first 64 hit
words of an event on a layer are kept; the 65th and later hit words are
dropped and set the layer's hit overflow bit of the event. A closing word
closes the event even when its own hit is dropped (DR-13). A closing word
with ``empty`` clear and ``last`` set carries a hit, which is handled like any
other hit word before the event closes.

Inner and middle hits are written to address ``{slot[2:0], index[5:0]}`` of
their buffer, where ``index`` is the hit's order in the event (0 to 63).

Outer hits go to the row ``{slot[2:0], bin[4:0]}`` of the outer bank, where
``bin`` is ``position[11:7]`` (128 half-strips, 64 strips, a bin). A row holds
eight hit slots of 16 bits. Macro ``k`` holds slots ``2k`` (bits 15:0) and
``2k+1`` (bits 31:16). The occupancy of the row (0 to 8) is kept in flip-flops
and gives the slot of the next write. The ninth and later hits of a row are
dropped and set the event's row overflow bit. A dropped row hit still counts
towards the layer's 64 hits.

After ``trig_rst_n`` is released, each ingest discards every word up to and
including the first closing word (DR-5). The discarded words are accepted
(``ready`` high) but have no effect.

Event control
-------------

The head of a layer queue is its oldest open or closed event. Event control
compares the three head tags once every queue has a head, or once the inner
or the middle layer stands in with a shown tag (below).

* If the three tags are equal, the event starts when it is complete, that is
  when all three heads are closed. The seed generator then issues its seeds.
* Otherwise the oldest tag is retired as soon as every head with that tag is
  closed. The newer heads need not be closed, because each layer sends its
  tags in order and a layer whose head is newer can never send the oldest tag.
  Tag ``a`` is older than tag ``b`` when ``(b - a) mod 64`` lies in 1 to 32.
  The oldest tag is the head tag that is older than or equal to each of the
  other head tags; where two tags are exactly 32 apart, each counts as older,
  and the first of inner, middle and outer is taken. If no head tag is older
  than or equal to the others (three tags spread round the circle), the inner
  head's tag is taken. Every head with the oldest tag is removed from its
  queue, its slot is freed, and one record is sent for it: tag, mismatch bit
  set, no flag, count 0, curvature 0, and the overflow bits of the removed
  heads. Then the heads are compared again.

No decision is taken while the generator issues, nor in the cycle after a
retirement, so that the pair search frees the retired range table before the
next event starts. A run of stale heads is therefore retired at one head every
two cycles, while the words of the event behind it still arrive. With three or
seven tags lost on the inner and middle layers ahead of a 128-pair event that
closes last on those layers, the event's record leaves 146 cycles after its
last closing word, as it does without the lost tags (``make lost-latency``,
cases ``lost_run3`` and ``lost_run7``, saturated pacing). A retirement counts
as pending for the ready rule in its own cycle.

A layer that lost the events ahead of it has no head. Its first word with a
newer tag can wait on the pair search for good: for the arriving range table
while that table's closed event waits for the issuing table, or, on the
middle layer, behind an inner first word with another tag that waits for its
slot. Only a decision frees the table or the slot, and none is taken without
that layer's head. So when the inner or middle layer has no head, its first
word waits in one of these two ways and no event issues, the tag of that
word stands in for the layer's head from the next cycle on. A later word of
that layer cannot carry an older tag, so the heads of the other layers that
are older than the shown tag retire and the search moves on. A shown tag
never starts an event and is never retired. In every other state the
decisions are those of release 1.0 (``make unit-equiv``). Cases
``lost_layers`` and the streams of ``make lost-stress`` cover it.

Records leave in the order in which events start or are retired.

An event's slot in each layer is freed when its last seed or close token has
read its outer row (cycle 1 of the engine path), DR-1. A retired head is
freed at once. Freeing an outer slot clears the occupancy of its 32 rows.

Closing words and the ready rule (DR-4)
---------------------------------------

The generator is busy from the cycle an event starts until its last seed or
close token has issued. An event is pending from the cycle it completes
until its last seed or close token has issued, or until it is retired. For
the ready rule an event counts as pending from the second cycle after it
completes (below). A closing word is accepted only when no event is pending
in that sense. To keep this exact without a combinational path from
``hit_L_data`` to ``hit_L_ready``, ``hit_L_ready`` is a register, and the
block runs each channel in one of two rates:

* No event pending: ``ready`` stays high while the layer can accept a word,
  one word a cycle.
* An event pending: ``ready`` rises only in the cycle after a valid word has
  been seen and found to be a hit word, and falls after each transfer. Each
  word takes two cycles, so 64 words take 128 cycles. A closing word is held
  until no event is pending.

The formatter must hold ``valid`` and the word until ``ready``. While an
event is pending every closing word is held, also one that would complete
nothing, because no later word of that layer can complete an event before it.
An event that completes in cycle t makes the rate of every channel two cycles
a word from cycle t+2 on. Event control sees the completion from the port
registers, one cycle after the last closing word transfers, so that no hit
port reaches another unit through logic (the port budget leaves 4.8 ns of
the 8.70 ns period inside the block). In cycle t+1 the layer that completed
the event has ``ready`` low after its closing word, so no second event can
complete in that cycle; another layer may still take one word then, a
closing word too, which cannot complete an event.

The first word of an event needs a check of its tag: its slot must be free,
and the pair search must admit the tag (inner and middle layers). Each
ingest registers the offered word's closing flag and tag in every cycle in
which a word is offered and not taken; the word is stable under
valid/ready, so the registers describe the word still on the port. The
check reads these registers, so after each closing word ``ready`` is low for
at least two cycles, and a first word is accepted at the earliest two
cycles after it is first offered. This costs two cycles an event on each
layer; the saturated interval stays 134.61 cycles an event, since the seed
issue sets it.

At one event every 136 cycles this loses no throughput: the pending event
issues for at most 128 cycles, while the next event's 64 words arrive at two
cycles a word.

Pair search (DR-3)
------------------

A pair is an inner hit ``i`` and a middle hit ``m`` of one event with

``PAIR_LO <= d <= PAIR_HI``, where ``d = pos_m - pos_i``

(signed, 13 bits; the registers are signed 13-bit). Hits arrive in strip
order, so the partners of middle hit ``m`` form one range of inner indices,
``first_m`` (the number of inner hits with ``pos_i < pos_m - PAIR_HI``) up to
``last_m`` (the number of inner hits with ``pos_i <= pos_m - PAIR_LO``),
``last_m`` excluded.

``bc_pair_search`` computes both bounds while the hits arrive. It keeps the
positions of the arriving event's inner and middle hits in flip-flops. When
a middle hit arrives, it compares its bounds with every inner position held
so far. When an inner hit arrives, it compares it with every pending middle
bound. A bound is final once an inner hit at or beyond it has arrived, or
the inner layer has closed the event. Hits are compared one cycle after
the port register, and a middle hit is counted one cycle after its compare,
so every bound is final within three cycles of the event's last word. The
search opens on a first word whose slot is free, even while the ready rule
still holds that word back; the word transfers later with the same tag. The ranges go to one of two range tables; the
other holds the ranges of the event being issued.

The search serves one inner and middle event at a time, identified by tag.
A layer whose first word of an event has an older tag than the search's
open tag bypasses the search (its event will be retired). A layer whose
first word has a newer tag waits until the search has closed its open tag.
The search closes its tag when both layers have closed it, or when one has
closed it and the other shows a newer tag (that layer has lost the event).

Which pairs are kept
--------------------

The kept pairs are the first 128 in the order of middle index, then inner
index, whatever the arrival timing of the layers. More than 128 pairs set the
event's pair overflow bit, and the rest are dropped. The order is fixed by
the ranges, so an event with each layer arriving first gives the same
record.

Seed generation
---------------

For each kept pair the generator reads the inner and middle hits from their
buffers and computes, with ``d = pos_m - pos_i``:

* bend bin: ``b = (d - PAIR_LO) >> BEND_SHIFT``, limited to 31
  (``d - PAIR_LO`` is 0 or more inside the window);
* predicted outer position: ``p = pos_m + d + EXT_OFFSET``, limited to 0 to
  4095 (``EXT_OFFSET`` is signed, 8 bits);
* outer bin: ``p[11:7]``;
* table address: ``{b[4:0], seg_m[3:0]}``.

The table entry gives the factor ``f`` (bits 15:0, Q1.15, signed) and the
sagitta offset ``o`` (bits 31:16, signed). The seed issue register (cycle 0 of
the engine path) holds ``pos_i``, ``pos_m``, ``f``, ``o``, the outer row address
and the event's tag and status. An event with no kept pair issues one close
token, which reads the outer row of bin 0 and flags nothing. The last seed
or the token of an event carries ``last``.

Triplet engines
---------------

Engine ``j`` takes slot ``j`` of the row. It is evaluated only when slot ``j``
holds a hit of this event (slot-valid mask from the occupancy, DR-2). With
``pos_o`` the outer hit's position, all values two's complement:

1. sagitta ``s = pos_i + pos_o - 2 pos_m`` (14 bits signed);
2. ``r = s - o`` (17 bits signed);
3. window: ``w = (|r| <= SAG_WINDOW)``;
4. ``rs`` = ``r`` limited to -32768 to 32767;
5. product ``q = rs * f`` (32 bits signed, 15 fraction bits);
6. rounding to nearest, ties away from zero:
   ``c = (q + 16384) >>> 15`` for ``q >= 0`` and ``c = (q + 16383) >>> 15`` for
   ``q < 0``, limited to -32768 to 32767;
7. geometric scale ``k = (c * 625) >>> 10`` (an arithmetic shift, so truncated
   towards minus infinity), which always fits 16 bits;
8. flag: ``valid and slot valid and w and |k| >= CURV_THRESHOLD``.

The geometric scale 625/1024 = 0.6104 is one constant. It is built as a
canonical-signed-digit sum, ``625 c = (c << 9) + (c << 7) - (c << 4) + c``, by
shift and add, as in section V, "Canonical Signed Digit Multiplier", of
"FPGA Implementation of Low Power and High Speed Radix 2^5 FFT Parallel
Processing Architecture".

Reduction
---------

For each event the reduction forms the OR of all flags, their count, and the
best curvature: the ``k`` of the flagged triplet with the largest ``|k|``. On a
tie the earlier seed wins, then the lower outer slot (at fewer than 8
engines, engine ``j`` holds slot ``N + j`` in the second phase). An event with no flag
reports count 0 and curvature 0. The record is sent when the event's last
seed or close token leaves the engines.

Engine count
------------

``NUM_ENGINES`` in ``bc_pkg`` is 6 to 8. At 8 each seed issues in one cycle.
Below 8 each seed issues over two cycles: engine ``j`` takes slot ``j`` in the
first and slot ``N + j`` in the second (engines ``j >= 8 - N`` idle in the
second). The number is chosen after the first synthesis (DR-10); the cell
counts are in the section Size.

Size
----

``scripts/engine_counts.sh`` synthesizes the block at each engine count
(Yosys and ABC mapped for delay at 8.70 ns on the slow library, before scan
insertion; the macros are not counted). Run at commit 3fdde46:

=======  ======  ==========================
engines  cells   standard-cell area (mm2)
=======  ======  ==========================
6        42,726  0.754
7        44,858  0.784
8        46,938  0.814
=======  ======  ==========================

Each engine costs about 2,100 cells. At 6 and 7 engines an event with 128
pairs issues over 256 cycles, 128 cycles more than at 8 engines, so the
record leaves by T+278 (section Decision latency) for every event within the
limits, and only 8 engines keep the function. ``NUM_ENGINES`` stays
8. The flow's own synthesis (hierarchical, area-mapped ABC, with the
synthesis buffers that the flow removes before placement) gives 65,229
cells at commit 4d23da2, and 69,455 instances are placed (run p3). The
planned size of about 31,000 cells is corrected to about 65,000.
The pair search is the largest unit (about 19,700 cells, 3,667 flip-flops):
it holds the positions of the arriving event and two range tables, the
storage that the search during arrival needs (DR-3).

Engine pipeline
---------------

Every seed takes exactly nine cycles from its issue to its flag.

=====  ==============================================================
cycle  stage (engine register prefix)
=====  ==============================================================
0      seed issue register in the generator; outer row address
1      macros read; broadcast stage A
2      row and slot-valid mask captured at the macros; broadcast stage B
3      engine input register (``s3_``)
4      sagitta minus offset (``s4_``)
5      window check; partial products (``s5_``)
6      product final add (``s6_``)
7      rounding to 16 bits (``s7_``)
8      geometric scale (``s8_``)
9      threshold compare, flag register (``s9_``)
=====  ==============================================================

Decision latency
----------------

T is the rising edge at which the event's last closing word transfers.
Counted from T: completion is seen at T+2; the first seed issues by T+11;
the 128th seed issues 127 cycles later; the flag follows nine cycles after
it; the reduction and the output register take two. The record leaves at the
rising edge that loads the output register, and ``dec_valid`` is high in the
cycle after that edge. The record leaves by T+150 for every event within the
limits (64 hits a layer, 128 pairs) that is not retired, whatever the arrival
pattern. The bench prints the largest latency of each run as
``FIGURE decision_latency``.

Clocks
------

``trig_clk`` clocks all datapath logic and the seven macros. ``ring_clk``
clocks only the ring node and its side of the handshake. The two clocks are
asynchronous. Clock gates (``sg13g2_slgcp_1`` behind ``bc_clock_gate``, test
enable from ``scan_en``) sit on the pipeline registers of each engine (enable:
a seed is in the engine) and on the port and write registers of each hit
ingest: ``port_word``, the write address and the write data (enable:
``hit_L_ready`` or a write). The gate opens whenever ``ready`` is high, with
or without ``valid``, so no hit port reaches its enable. The valid, header
and write-enable registers of an ingest run on the free clock.

Register banks that load in few cycles are gated too, each gate on the
condition under which its bank loads in the RTL of release 1.0, so each
unit is equal at its ports to its release version (``make unit-equiv``).
A gate clocks at most seven flip-flops, and most clock six: one
``sg13g2_slgcp_1`` drives about six within the 150 ps clock slew limit at
typical, and the Liberty fanout limit is 8. The banks, with the fraction of
workload cycles in which their load condition holds (``make load-rates``
and ``runs/power-baseline.rst``):

- pair search: each position word on its write (two gates a 12-bit word),
  each issuing range on the copy or on a middle hit counted late after the
  copy (``copy_now | (late_count & counted_entry[i])``), each arriving range
  on its partner compare or the counted entry, the occupancy words on an
  open or a write in their group; 3,520 of its 3,888 flip-flops. The
  remaining flags stay on the free clock: their read load comes from
  ``range_next``, about twelve gates deep, and missed setup as a gate
  enable in trial t2 (``runs/gating-first.rst``);
- outer bank: each row's occupancy on its clear or its write, 1,024
  flip-flops under 256 gates (0.10% of cycles);
- event control: the queue pointers, the entry tags and the start and
  retire fields (0.27% or less);
- seed generator: the armed tag, the event tag and status, and the current
  range (16%); the issue fields load in a third of the cycles and stay on
  the free clock;
- reduction: the decision record (0.27%);
- configuration: the window, offset and threshold registers on their ring
  writes, and the read data; ``cfg_sag_window`` stays on the free clock,
  since the scan capture check watches it hold while ``scan_en`` is high;
- handshake: the trigger side's held operation (0.30%).

A gated register with an asynchronous reset has ``~rst_n`` in its gate's
enable outside the pair search: in the RTL of release 1.0 such a register
takes its reset value at every clock edge while the reset is low, and a
simulation whose reset starts low sees no falling reset edge. The pair
search's reset registers reset to zero, the value that a two-state
simulation starts from, and have no such term. No enable is reached from a
hit port (review row A): every enable comes from registers of the block.

The distribution of ``trig_clk`` is built in the tree stage
(``flow/cts.tcl``) from the data flow of the strip:

- a trunk of ``sg13g2_buf_16`` repeaters, at most ``CTS_TRUNK_STEP`` (450
  um) apart, from the west-edge pin to the middle of the core at the mean
  register height;
- from there a spine halved three times, east and west, to one tap in each
  eighth of the strip (``CTS_REGIONS``), so that every tap sees the same
  number of buffers and the same length of trunk and spine; the trunk and
  spine nets have the default wire width and spacing;
- leaf trees from each tap, built by the tree builder on the tap nets, with
  leaves of at most 8 sinks, the Liberty fanout limit;
- each clock gate at the middle of its registers, as a sink of its
  region's tree: a gate with more than ``CTS_GATE_FANOUT`` (4) registers,
  or with registers more than 60 um apart, is copied at each register
  group, on the same enable and test enable nets, and drives its registers
  directly (trial t3 read up to 188 ps of clock slew at typical on gates
  of seven registers, ``runs/gating-first.rst``, and build r13 up to 159.1
  ps on gates of five, ``runs/closing-release-1.1.rst``);
- a leaf net on which a load sees more than ``CTS_LEAF_SPLIT_SLEW`` (120
  ps) at typical with placement parasitics is split, with a copy of its
  leaf buffer at each far group of loads;
- each macro fed from a tap by a run of its own, whose last buffer stands
  beside its clock pins, with the delay buffers that bring it nearest
  ``CTS_MACRO_ADVANCE`` (0.3 ns) before the register mean at slow.

The macros are clocked ahead of the registers because a read of a 512-word
macro takes 6.65 to 6.76 ns from clock to output at the slow corner, three
quarters of the 8.7 ns period, and a read of a 256-word outer macro 5.15 to
5.57 ns, while every macro input had 1.94 ns or more of setup slack on the
routed database of run r3. Read paths gain what the write paths lose; hold
at the macro inputs gains too, and the reads' hold loses the advance (1.6
ns or more remains at fast, ``runs/clock-distribution.rst``). A gate's
clock pin comes before its registers' clock pins, so its enable has less
time; the clock-gating check is timed and repaired with the other
endpoints. The routed ECO adds no clock cell. The flow's constraints leave
``scan_en`` free, so shift paths from and to the registers near the macros
are repaired for hold with the rest.

Resets
------

``trig_rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released through a two-flop ``bc_reset_sync`` in their own domain.

``trig_rst_n`` alone clears the trigger domain: ingest, event queues, search,
generator, engines, reduction, configuration registers (to their reset
values) and the trigger side of the handshake. The correction table keeps its
contents. While it is asserted, ``hit_L_ready`` and ``dec_valid`` are low,
``hit_L_ready`` for three cycles after its release and ``dec_valid`` for two.
A ring frame that arrives while the ring domain sees the trigger domain in
reset is forwarded with its done bit clear. Minimum length: 20 ``trig_clk``
cycles (174 ns), and never less than three ``ring_clk`` cycles, so that the
ring side's synchronizer sees it.

``ring_rst_n`` alone clears the ring node and the ring side of the handshake.
A request in flight is dropped; the trigger side commits an operation only
while the request is still high, so a write is either done whole or not at
all. After its release the node waits until the acknowledge has been low for
two ring cycles before it takes a frame. Minimum length: 3 ``ring_clk`` cycles
(150 ns).

Both together clear both domains. The registers that drive the correction
table's inputs are cleared synchronously, so an asynchronous reset never
changes them during a write (DR-12).

Scan
----

Full scan: eight chains on ``trig_clk`` (``scan_in[7:0]``, ``scan_out[7:0]``)
and one on ``ring_clk`` (``scan_in[8]``, ``scan_out[8]``), stitched by location.
The ``trig_clk`` flip-flops are cut into eight strips of equal count by x.
Each chain runs east through the north half of its strip and back west
through the south half, up and down columns whose width balances the step
across a column against the step along it, so that each link joins near
neighbours (``flow/stitch.tcl``). No chain crosses a clock domain or ends on a synchronizer's first stage.
``scan_mode`` is held high for the whole scan test (load, capture, unload).
It makes each ``bc_reset_sync`` pass its reset port straight through, so the
tester controls the resets in capture too, and it keeps every macro disabled.
``scan_en`` selects shifting and the clock gates' test enable. In shift mode
both clocks run at 25 MHz.

Floorplan
---------

The block is a strip of 4:1 aspect ratio between the strip hit formatter to
its north and the trigger merger to its south. The core area is the
standard-cell area after scan insertion plus the macro area, over 0.52.
The macros sit along the north edge. The outer macros are stacked in facing
pairs at the two ends (O0 over O1 at the west, O2 over O3 at the east, about
80 um pin channels between them); the inner buffer, the middle buffer and the
correction table sit in the north centre with about 50 um between them.
Engines 0 to 3 sit under the west stack and 4 to 7 under the east stack;
ingest, event control, search, generator, configuration and reduction sit in
the centre. Hit pins are on the north edge, the decision record on the south
edge, and the clocks, resets, ring and scan on the west edge. A soft
placement blockage covers each pin channel, so other logic stays out, and
repair buffers may still go there. ``STACK_FIRST_STAGES = 1`` places the
first stage of each stacked macro pin in the channel at its pin after global
placement: the capture register of a read-data pin, the driver of a pin that
serves one stack alone, or a buffer for each group of pins within 100 um when
the net also serves the other stack or other logic. Every outer macro pin
then has a cell within 90 um (experiment ``sc3``, 244 cells, 108 of them
buffers), but global routing without repair overflowed 237 times against 99
(``runs/stack-channel.rst``). It is off: the macro-pin nets are repaired at
global route instead, with the wire model that tracks extraction.

Power: Metal1 rails, TopMetal1 vertical and TopMetal2 horizontal straps, and
Metal5 straps over the macros across their Metal4 supply pins. Signals use
Metal1 to Metal5. The static IR drop limit is 3% of the supply.

RTL freeze
----------

The RTL was frozen at commit ``4d23da2``. Two changes have been made
since. The first (commit ``ebb5787``) is for closure: sign-off of run r1 found the worst setup path from the port
``hit_middle_data[22]`` through the middle ingest, event control and the
inner ingest into ``u_event_ctrl/slot_busy[6]`` (-1.390 ns), and other hit
port paths into the pair search and the ready registers. The ingests now
check a first word from registered header fields, and event control sees
closing words from the port registers (section Closing words and the ready
rule); no hit port reaches another unit through logic. The bench passes
with the same records, 134.61 cycles an event and 146 cycles of decision
latency. The second (commit ``5b338d9``) fixes review row D: event
control retires a stale head before the event behind it completes (section
Event control). Both are absorbed inside the fixed outline. The outline is
computed from the synthesis of the frozen RTL, with the
cells after scan replacement, at 52% starting utilization and 4:1
(``flow/outline.tcl``, run ``p3``):

==========================  ====================================
standard cells after scan   1,017,189 um2 (889,237 + 127,951)
macros                      641,750 um2
core, computed              3,572.64 x 895.86 um (3.201 mm2)
core, on the row grid       3,572.16 x 892.08 um (3.187 mm2)
die (10 um margin)          3,592.64 x 915.86 um (3.290 mm2)
==========================  ====================================

The outline does not move for a later RTL change. ``DIE_WIDTH`` and
``DIE_HEIGHT`` in ``flow/config.mk`` hold the die; the core is the die less
the 10 um margin, cut to whole rows and sites, and the floorplan stage
prints the starting utilization that the present synthesis gives inside
it. A change that closure needs is absorbed inside this outline; it needs
its reason from a report, a review or a failing test. The locked limits hold the die area to at most 3,290,400 um2.

Physical flow
-------------

Every stage reads the wire model of ``flow/wire_model.tcl``: layer and via
resistance and capacitance per corner, fitted to the sign-off extraction of
run r1 (``runs/correlation-r1.rst``). The stages after placement time the
slow, typical and fast corners.

``make gds`` runs every stage after synthesis; each stage saves its
database and runs again only when the content of its inputs changes
(``flow/flow.mk``, ``flow/post.mk``).

==============  ===============================================================
stage           what it does
==============  ===============================================================
floorplan       outline fixed at RTL freeze, macros by instance name, tracks on
                the cells' grid (0.48 um x 0.42 um), tie cells split to 8 loads
pins            hit ports on the north edge, record on the south edge, clocks,
                resets, ring and scan on the west edge
scan            flip-flops swapped for scan flip-flops before the power grid
pdn             rails, straps and the Metal5 grid over the macros
global place    soft blockages over the stack channels, placement, chains
                stitched by location (8 on ``trig_clk``, 1 on ``ring_clk``)
detail place    repair of slew, capacitance and setup, legalization
clone           registers whose loads (through buffers and inverters) span more
                than 700 um or number more than 64 are split at the median
                of the longer side until each copy drives one buffer level;
                up to 24 copies, each at the centre of its loads; the list
                is ``reports/cloned_registers.txt``
cts             the ``trig_clk`` distribution of section Clocks: a trunk from
                the west-edge pin and a spine to eight taps, each clock gate
                at the middle of its registers with a copy for each further
                group, leaf trees built by the tree builder from the taps,
                leaf nets over 120 ps at typical split, each macro fed by a
                run of its own that clocks it nearest 0.3 ns before the
                register mean at slow; the ``ring_clk`` tree built by the
                tree builder; clock-pin slew reported at slow, typical and
                fast
repair          SDC read again with the tree built; slew, setup and hold
                repaired at slow, typical and fast
global route    Metal2 to Metal5, no overflow allowed; slew, capacitance
                (10% margins), setup (0.10 ns margin) and hold repaired on
                the global-route parasitics at slow, typical and fast;
                after the repair, a diode beside each macro input and each
                cell input that a macro output drives (section Antenna
                diodes at the macros); diodes at a 30% ratio margin
detail route    Metal2 to Metal5 on 14 threads; one round of diodes
eco             two passes, the second on the first's database, so that
                it reads the first's new wires extracted; each pass:
                extraction, then, on the extracted parasitics with the
                diodes off their nets: slew and capacitance repair with 10%
                margins and no repeater weaker than sg13g2_buf_4; setup
                (0.10 ns margin) and hold repair (0.05 ns margin, run
                whenever hold is under it) without pin swaps, with
                new nets timed at 0.21 fF per um of half perimeter, for up
                to 3 rounds; a
                buffer at each driver over its capacitance limit, clock
                drivers excepted, with the diodes on and the slow
                capacitance raised by 20%; no clock cell added; only new and
                resized cells move, and only their nets are routed again, on
                14 threads; rounds of diodes while ``repair_antennas``
                finds a net within 30% of the limit, up to four; each
                macro diode back on the net of the pin that it protects,
                and a diode for a cell put at a macro output
eco antennas    rounds of diodes while ``check_antennas`` finds a net over
                the limit, up to four
finish          fill cells (no decap), the final database, DEF and GDS
views           abstract LEF, netlist, SDC, and SPEF and Liberty for the slow
                and the fast corner, each corner in a session of its own
stages          the worst path into each engine stage, at the slow corner
==============  ===============================================================

The tree stage places the trunk, the spine, the clock gates and the macro
runs itself. The tree builder builds only the leaf trees below the taps and
the ``ring_clk`` tree, with the root buffer, leaf size and buffer distance
that the stage sets.

``make gds-routed`` runs the finish, the views and the stage report from
the detailed-route database, with the ECO left out.

Antenna diodes at the macros
----------------------------

``check_antennas`` sees a macro only through its LEF. The SRAM LEFs give
each input a gate area and part of the macro's own wire, and a macro's
output driver joins its pin only through the macro's metal. On the GDS,
with the metal and gates inside the macros, a net into a macro input can
break the technology LEF's cumulative ratio of 200 where the routed wire on
the macro side reaches its driver only through a higher metal; the layout
of commit a8fbbfa had three such nets (``runs/antenna-macros.rst``).

The global-route stage therefore puts one ``sg13g2_antennanp`` beside each
signal input of each macro, clock, BIST and tied pins included, and beside
each cell input that a macro output drives, after the repair that puts
buffers in front of macro pins and before any wire is routed in detail
(``flow/macro_diodes.tcl``). Each diode is placed outside the macro halo
on the pin's side, or at its cell, legalized, and joined to the net on
Metal1, so that it counts from the lowest metal up. It keeps the pin that
it protects in the database property ``macro_diode_pin``. The routed ECO
takes it off its net for the repair with the other diodes, puts it back
on the net of that pin, and adds a diode for a cell that it puts at a macro
output. Both stages fail when a pin has no diode on its net, and write the
list with each diode's distance from its pin
(``reports/grt_macro_diodes.txt``, and ``reports/eco_macro_diodes.txt``
for the ECO's last pass, in the build folder).

The own check ``make antenna-strict`` (``scripts/antenna_strict.sh``) runs
the kit's antenna deck on the GDS in a copy, written at run time, in which
a diffusion counts only from the metal that joins it. It fails on any
marker, and it runs beside the ``signoff`` command in ``make signoff``.

``check_antennas`` also counts a driver's diffusion at every layer, where
the strict deck counts it only from the metal that joins it. A standard-cell
net whose driver joins it on a higher metal than a long run on a lower one
can therefore pass the first and break the second: the reset net
``u_outer_bank/net2094`` of build r16 read 198.2 on Metal4 by
``check_antennas`` and 201.7 by the strict deck. The ECO's antenna rounds
run while ``repair_antennas -ratio_margin 30`` gives a diode to some net,
not only while ``check_antennas`` finds one over the limit, up to four
rounds a pass. In build r17 this did not reach that net: the rounds gave
256 diodes in the two passes, none to ``u_outer_bank/net2094``, and the
strict deck still reads 201.7 there (``runs/antenna-macros.rst``). The stage
``eco_antennas`` then runs further rounds while ``check_antennas`` finds a
net over the limit, up to four, since a router round can leave one (build
r17's second pass ended with one net at 251, into a macro's address pin).
