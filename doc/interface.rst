Blackcap-RMS interface
======================

This document gives every port and ring register of ``blackcap_rms``, what
is seen at them, and the outcome wherever two requests meet on one address or
resource. The function behind them is in :doc:`plan`.

Ports
-----

====================  =====  ====  =========  ===========================================
port                  dir    bits  edge       timing
====================  =====  ====  =========  ===========================================
``trig_clk``          in     1     west       115 MHz (8.70 ns)
``trig_rst_n``        in     1     west       asynchronous, active low
``ring_clk``          in     1     west       20 MHz (50 ns), asynchronous to ``trig_clk``
``ring_rst_n``        in     1     west       asynchronous, active low
``hit_inner_valid``   in     1     north      3.9 ns input delay, ``trig_clk``
``hit_inner_data``    in     24    north      3.9 ns input delay
``hit_inner_ready``   out    1     north      3.9 ns output delay
``hit_middle_*``      (as ``hit_inner_*``)
``hit_outer_*``       (as ``hit_inner_*``)
``dec_valid``         out    1     south      3.5 ns output delay, ``trig_clk``
``dec_record``        out    40    south      3.5 ns output delay
``ring_in_valid``     in     1     west       20 ns input delay, ``ring_clk``
``ring_in_data``      in     8     west       20 ns input delay
``ring_out_valid``    out    1     west       20 ns output delay
``ring_out_data``     out    8     west       20 ns output delay
``scan_en``           in     1     west       scan shift enable
``scan_mode``         in     1     west       static, 1 for the whole scan test
``scan_in``           in     9     west       chains 0-7 on ``trig_clk``, 8 on ``ring_clk``
``scan_out``          out    9     west       as ``scan_in``
====================  =====  ====  =========  ===========================================

In functional use ``scan_en`` and ``scan_mode`` are 0 and ``scan_in`` is
ignored. In the RTL ``scan_out`` is tied low; scan insertion connects it to
the last flip-flop of each chain, so in functional use it carries no
meaning.

While ``scan_mode`` is 1, every SRAM wrapper holds its macro's enables low.
The inner, middle and outer buffers and the correction table are then
neither written nor read, and each macro output keeps the last word it read.
Hit words and ring frames are still taken, but the seeds and engines then
use those held words, so the records are of no use. Both reset ports then
act on their domains at once, without the synchronizers: a pulse of any
length, even one with no clock edge inside it, clears every register that
has a reset. A reset that is released with ``scan_mode`` high ends at the
release. If ``scan_mode`` falls less than two rising edges after that
release, the synchronizer still holds the reset, and the domain is reset
again until two edges have passed.

A reset ends two rising edges of its clock after its port is released,
when the release has passed the reset synchronizer. The first cycle after a
reset ends is the third rising edge after the release. A ring byte can
transfer there after the release of ``ring_rst_n``, and a hit word at the
fourth rising edge after the release of ``trig_rst_n``.

Hit channels
------------

A transfer happens at a rising edge of ``trig_clk`` where ``hit_L_valid``
and ``hit_L_ready`` are both high. The formatter holds ``valid`` and the word
until the transfer. ``ready`` is a register output and never depends on the
word in the same cycle.

=======  =========================================================
bits     field of ``hit_L_data``
=======  =========================================================
11:0     half-strip position, 0 to 4095
15:12    sensor segment
21:16    event tag
22       last: the word closes the event on this layer
23       empty: the word carries no hit and closes the event
=======  =========================================================

The words of one event on one layer are sent in strip order (non-decreasing
position). The event's tag is the tag of its first word; the tags of later
words of the event are ignored. The three channels are independent: the formatter must
offer each layer's words without waiting for another layer's transfers,
because the block may hold one layer's first word until another layer has
closed an older event or shown a newer tag (a lost event). Each layer sends at most 64 hits an event; later ones are
dropped and counted. Tags of successive events increase by one, modulo 64.

``ready`` follows these rules (:doc:`plan`, section Closing words and the
ready rule):

* ``ready`` is low in reset and for three cycles after the release of
  ``trig_rst_n``.
* After each closing word ``ready`` is low for at least two cycles. The first
  word of the next event is accepted at the earliest two cycles after it is
  first offered, once it has been seen, its slot is free, and (inner and
  middle) the pair search admits its tag.
* While no event is pending, hit words transfer at one a cycle.
* While an event is pending, each hit word takes two cycles and closing
  words wait until no event is pending. The rule holds from the second
  cycle after the event's last closing word; in the cycle between, a layer
  other than the one that completed the event may take one more word.

When ``trig_rst_n`` asserts, ``ready`` falls at once, without a clock edge.
A word transfers only at an edge where ``ready`` was high before that edge;
so a word offered when reset asserts between two edges is not transferred,
and the formatter must offer it again after reset (DR-11). After the release,
each layer accepts and discards words up to and including its first closing
word. This also holds after power-on, so a formatter that starts cleanly
sends one closing word (an ``empty`` word) on each layer first. The first
event after a reset may carry any tag.

Hits out of strip order
~~~~~~~~~~~~~~~~~~~~~~~

The block does not check the order of the hits. What it does with hits out
of strip order depends on the layer:

* Outer layer: each hit goes to the next free slot of its row, in arrival
  order, whatever its position. The record is the one for the same hits in
  strip order, except that in a row with more than eight hits the first
  eight to arrive are kept, and among flagged triplets of equal ``|k|`` the
  earlier slot gives the best curvature.
* Middle layer, with the inner layer in strip order: each middle hit pairs
  with exactly the inner hits inside its window. Seeds issue in the middle
  hits' arrival order, and the 128 kept pairs are the first 128 in that
  order. The record is the one that the reference model gives for the words
  in the order sent.
* Inner layer: for each middle hit the pair search counts the inner hits
  below each window bound with a decoder that expects them to be the first
  entries of the inner list, and an inner hit that arrives after the middle
  hit moves a bound to its own index. The middle hit is then paired with a
  range of inner entries by index, which need not be the hits inside its
  window. When no window bound of any middle hit lies between two swapped
  inner hits, the record is the one that the reference model gives for the
  words in the order sent. The seed order, and so the ties and the 128-pair
  cut, follow the order sent.

Otherwise the pairs are wrong. Pairs inside the window can be missed, and
pairs outside it are formed, with the bend bin limited to 0 to 31 and the
outer bin to 0 to 31. A range whose start is not below its end issues 128
pairs that read every entry of the event's inner buffer slot twice, including
entries left there by older events, and the pair overflow bit stays clear.
For example, with ``PAIR_LO`` = 0 and ``PAIR_HI`` = 127, inner hits 1100
then 1000 and one middle hit at 1200 gave 128 pairs and 8 flags in an RTL
simulation, where strip order gives one pair. The record of such an event
still carries the event's tag and leaves on time, but its flag bit, count
and best curvature depend on the arrival timing and on older events, and are
not specified. The reference model, which counts over the whole inner list,
does not describe this case either.

The bench case ``out_of_order`` sends outer and middle hits in reverse and
random order and inner hits swapped where no window bound lies between them,
and checks the records against the reference model at two pacings.

Decision record
---------------

``dec_valid`` is high for one cycle for each record. ``dec_record`` is valid
in that cycle. There is no backpressure. One record leaves for every event
that starts and for every tag that is retired, in that order.

=======  ======================================================================
bits     field of ``dec_record``
=======  ======================================================================
5:0      event tag
6        any flag
17:7     flag count, 0 to 1024
33:18    best curvature ``k``, signed; 0 when no triplet flagged
34       inner hit overflow (more than 64 inner hits)
35       middle hit overflow
36       outer hit overflow
37       row overflow (a ninth hit in an outer row)
38       pair overflow (more than 128 pairs)
39       tag mismatch: the tag was retired, and the record carries no flag
=======  ======================================================================

A retired tag's record has bits 33:6 zero, the hit and row overflow bits
of the removed heads, and the pair overflow bit clear. Every record that
leaves is counted by the RC registers, retired ones included.

Configuration ring
------------------

The ring carries frames of seven bytes. A byte transfers at a rising edge of
``ring_clk`` where ``ring_in_valid`` is high; bytes of one frame may have
gaps between them. Bytes leave on ``ring_out_data`` at edges where
``ring_out_valid`` is high; the node sends the seven bytes of a frame in seven
consecutive cycles.

=====  ==============================================================
byte   content
=====  ==============================================================
0      command: bit 7 done, bit 6 write (1) or read (0), bit 5 table (1)
       or register (0), bits 4:0 zero
1      address bits 15:8 (bit 8 only is used, for the table)
2      address bits 7:0
3      data bits 31:24
4      data bits 23:16
5      data bits 15:8
6      data bits 7:0
=====  ==============================================================

The node takes a frame whose done bit is clear, carries out its operation
across the clocks, and forwards the frame with the done bit set. A read
forwards the read data in bytes 3 to 6. A write forwards its data unchanged.
The node forwards a frame whose done bit is set unchanged. A frame whose done
bit is set also occupies the node, from its first byte until its last byte
has left.

A frame is forwarded with its done bit clear and nothing done when:

* the ring side sees the trigger domain in reset;
* it arrives while the node is busy with another frame (from that frame's
  first byte until its last byte has left). It is held in a pass buffer of
  one frame and leaves after the busy frame. A byte that arrives while both
  the node and the pass buffer are busy is dropped.

A frame whose first byte finds both the node and the pass buffer busy is
dropped whole, all seven bytes, so the framing of later frames is kept. A
frame with the done bit set passes the pass buffer unchanged.

The ring master is expected to send a frame only after the previous one has
come back. At the rated clocks a register operation takes 7 ``ring_clk``
cycles, from the edge that takes the last byte in to the edge at which the
first byte out can be taken.

Ring bytes are ignored while ``ring_rst_n`` is asserted and for two
``ring_clk`` cycles after its release, the time its reset synchronizer takes.
``ring_out_valid`` is low while ``ring_rst_n`` is asserted, so a frame that is
leaving is cut off after the bytes already sent.
The first frame may start at the third rising edge after the release.

Registers
---------

Registers are 32 bits wide. Fields sit in the low bits; other bits read 0,
so a signed field reads back zero-extended (``PAIR_LO`` = -1 reads 0x1FFF).
A register frame uses address byte 1 = 0; an address with byte 1 not zero
names no register.
An address with no register ignores a write and reads 0. All registers live
in the trigger domain and are reset by ``trig_rst_n``.

=======  ==================  ====  ============  =============================================
addr     name                kind  reset         content
=======  ==================  ====  ============  =============================================
0x00     ``ID``              RO    0xBC520001    block identity
0x01     ``PAIR_LO``         RW    0             signed 13 bits: least ``pos_m - pos_i``
0x02     ``PAIR_HI``         RW    255           signed 13 bits: largest ``pos_m - pos_i``
0x03     ``EXT_OFFSET``      RW    0             signed 8 bits: added to the predicted position
0x04     ``BEND_SHIFT``      RW    3             3 bits: right shift of ``d - PAIR_LO``
0x05     ``SAG_WINDOW``      RW    1024          15 bits: largest ``|r|``
0x06     ``CURV_THRESHOLD``  RW    2048          16 bits: least ``|k|`` that flags
0x10     ``EVENTS``          RC    0             16 bits: records sent, wrapping
0x11     ``HIT_OVERFLOWS``   RC    0             bits 7:0 inner, 15:8 middle, 23:16 outer:
                                                 events with hit overflow, each saturating
0x12     ``ROW_OVERFLOWS``   RC    0             16 bits: events with row overflow, saturating
0x13     ``PAIR_OVERFLOWS``  RC    0             16 bits: events with pair overflow, saturating
0x14     ``MISMATCHES``      RC    0             16 bits: retired tags, saturating
=======  ==================  ====  ============  =============================================

RW registers can be read back. An RC register is read-only, and a write of
any value clears it. A counter is updated when its record leaves the block.

A new register value is used by the first seed or word that the trigger
domain handles after the write commits. Change ``PAIR_LO``, ``PAIR_HI``,
``EXT_OFFSET``, ``BEND_SHIFT``, ``SAG_WINDOW`` and ``CURV_THRESHOLD`` only
while no event is in the block; an event in flight during such a write may
use either value for each of its pairs and triplets. The engines read the
window and the threshold from the broadcast's last stage, not with each
seed, which saves about 1,000 flip-flops.

Correction table
----------------

A table frame addresses entry ``{bend bin[4:0], segment[3:0]}`` (0 to 511)
with address bits 8:0. Bits 15:0 of the entry are the factor (Q1.15, signed)
and bits 31:16 the sagitta offset (signed). The table has no reset value and
keeps its contents through both resets.

Where requests meet
-------------------

======================================  ====================================================
case                                    outcome
======================================  ====================================================
Ring access and generator read of the   The generator is served first. The ring access waits
correction table in one cycle           for a cycle in which the generator does not read.
                                        The generator leaves at least one cycle free between
                                        events, so the wait ends within one event.
Ring write of entry X while an event    Seeds whose table read comes before the write's
uses X                                  cycle get the old entry, later ones the new entry.
Write and read of one inner, middle     Cannot meet: a slot is written only while its event
or outer buffer row                     is open on that layer and read only after the event
                                        has started; the slot is freed after its last read.
Two outer hits to one row in            Written to slots n and n+1; the occupancy counts
successive cycles                       each write.
Occupancy clear and a write to the      Cannot meet: the ingest waits for the slot to be
same outer slot                         freed before it opens an event in it.
Write to an RC register in the cycle    The counter becomes 1.
its count rises
Register write and register read        Cannot meet: the node carries out one operation at
                                        a time.
Closing words of several layers in      They complete at most one event. No event is pending
one cycle                               before that cycle, so all are accepted.
``trig_rst_n`` in each phase of a       The trigger side restarts with its acknowledge low.
ring operation                          If the request is still high it is seen as new and
                                        the operation is carried out once more (a write
                                        writes the same value, a read returns current data).
                                        The ring side sees the reset from the second or third
                                        ``ring_clk`` edge after ``trig_rst_n`` asserts,
                                        through its two-flop synchronizer. The frame leaves
                                        with done clear if it starts to leave after that
                                        edge.
``ring_rst_n`` in each phase of a ring  The request falls. The trigger side commits only
operation                               while the request is high, so the operation is done
                                        whole or not at all. The frame is lost. The acknowledge
                                        falls within two ``trig_clk`` cycles; the node waits
                                        for it to be low two ring cycles.
``trig_rst_n`` in mid-event             The ingest discards each layer's words up to its
                                        first closing word after the release. Events whose
                                        tags are then out of step on the layers are retired
                                        by the tag comparison (DR-5).
======================================  ====================================================

Reset lengths
-------------

==============  ===========================================  ============================================
reset           minimum length                               why
==============  ===========================================  ============================================
``trig_rst_n``  20 ``trig_clk`` cycles (174 ns), and never   the ring side's two-flop synchronizer must
                less than three ``ring_clk`` cycles           see it
``ring_rst_n``  3 ``ring_clk`` cycles (150 ns)               the node's and the handshake's synchronizers
==============  ===========================================  ============================================

No port accepts a transfer while the logic behind it is in reset:
``hit_L_ready`` is low, and ring frames leave with done clear.
