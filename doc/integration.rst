Blackcap-RMS integration
========================

Blackcap-RMS is a hard block, ``blackcap_rms``, that the trigger ASIC places
between the strip hit formatter to its north and the trigger merger to its
south. Hits enter on the north edge, the decision record leaves on the south
edge, and the clocks, resets, configuration ring and scan ports are on the
west edge. The die is a strip of |die_w| x |die_h| um with the core inset by
|core_margin| um. The block has one supply, VDD and VSS, at 1.20 V nominal.

Every figure in this guide comes from run |run| (RTL |rtl_commit|, flow
|flow_commit|, routed with the ECO). Each is defined once at the end of
this document's source, with the file it was read from, so that a later run
replaces the values in one place. The block is signed off in run
|run|, and every sign-off check passes. The worst setup slack is
|setup_wns| ns at the slow corner, and the worst hold slack is |hold_wns| ns
at the fast corner.

Outline and layers
------------------

The block is placed in its R0 orientation, hit pins up. The abstract LEF
obstructs Metal1 to TopMetal2 over the whole outline, so you cannot route
chip signals or chip power straps across the block. Its own signals use
Metal1 to Metal5. Its power grid has Metal1 rails, vertical TopMetal1
straps, Metal5 straps over the macros and horizontal TopMetal2 straps, which
are the supply pins.

Signal pins
-----------

The pin shapes are |pin_ns_size| um on Metal2 on the north and south edges,
and |pin_w_size| um on Metal3 on the west edge. No signal pin is on the east
edge. The positions below are read from the final database of run |run|;
``flow/pins.tcl`` places them by query, so they move when the macros move.

==================================  =====  ======  =====================  ===================================================
pins                                edge   layer   position (um)          order
==================================  =====  ======  =====================  ===================================================
``hit_inner_*``                     north  Metal2  x |x_hit_inner|        ``valid``, ``data[23:0]``, ``ready``, west to east
``hit_outer_*``                     north  Metal2  x |x_hit_outer|        as ``hit_inner_*``
``hit_middle_*``                    north  Metal2  x |x_hit_middle|       as ``hit_inner_*``
``dec_valid``, ``dec_record``       south  Metal2  x |x_dec|              ``dec_valid``, ``dec_record[39:0]``, west to east
``scan_*``                          west   Metal3  y |y_scan|             ``scan_en``, ``scan_mode``, ``scan_in[8:0]``,
                                                                          ``scan_out[8:0]``, south to north
clocks and resets                   west   Metal3  y |y_clocks|           ``ring_clk``, ``ring_rst_n``, ``trig_clk``,
                                                                          ``trig_rst_n``, south to north
``ring_in_*``, ``ring_out_*``       west   Metal3  y |y_ring|             ``ring_in_valid``, ``ring_in_data[7:0]``,
                                                                          ``ring_out_valid``, ``ring_out_data[7:0]``
==================================  =====  ======  =====================  ===================================================

Supply pins and current
-----------------------

VDD and VSS are each |straps| horizontal TopMetal2 straps, |strap_w| um wide,
that run the full width of the die at a pitch of |strap_pitch| um. The lower
edges of the VDD straps are at y = |vdd_y0| + |strap_pitch| k um and those
of VSS at y = |vss_y0| + |strap_pitch| k um, for k = 0 to |strap_k|. Each
strap is a pin over its whole length, with a further 2 um pin shape at each
end of the die. The macros' VDD! and VDDARRAY! pins are on VDD inside the
block, so the block needs no second supply.

At the typical corner (1.20 V, 25 C) sign-off computes |power_mw| mW for the
bench's workload, run on the final netlist at 8.70 ns, so the block draws
|current_ma| mA on average. Leakage is |power_leak| mW of it.

=====================  ===============
part                   power (mW)
=====================  ===============
clock network          |power_clock|
registers              |power_seq|
combinational logic    |power_comb|
SRAM macros            |power_macro|
total                  |power_mw|
=====================  ===============

The static IR drop of sign-off is |ir_vdd_mv| mV on VDD (|ir_vdd_pct|)
and |ir_vss_mv| mV on VSS (|ir_vss_pct|). It assumes an ideal supply at
every TopMetal2 pin shape, which includes the full length of every strap. The
drop along the straps themselves is therefore not in this figure, and it is
the larger part. One strap has |strap_ohms| ohm from end to end
(|tm2_ohms_sq| ohm per square), and the |straps| straps of one rail in
parallel have |rail_ohms| ohm. With the current spread evenly along the
strip, the drop at the middle is about |ir_both_ends_mv| mV
(|ir_both_ends_pct|) when you feed every strap at both ends, and about
|ir_one_end_mv| mV (|ir_one_end_pct|) when you feed it at one end only.
These two figures are estimates by hand from the sign-off power, not a
sign-off result, and they leave out the Metal1 rails, which carry part of the
current. The chip grid must therefore connect every VDD and VSS strap at both
the west and the east edge, and the chip's IR analysis must include the
straps, because the drops of the two levels add within the 3% limit.

Clocks
------

``trig_clk`` runs at 115 MHz (8.70 ns) and ``ring_clk`` at 20 MHz (50 ns),
asynchronous to each other. In scan shift both run at 25 MHz (40 ns). The
clock pins present |cap_trig_clk| pF (``trig_clk``) and |cap_ring_clk| pF
(``ring_clk``) at the slow corner. The block's constraints
assume ``sg13g2_buf_4`` as the driver of every input, clocks included, and a
fanout of at most 8.

Every port budget counts from the mean arrival of the clock at the block's
registers. Your tree must therefore reach the block's clock pin earlier than
the formatter's and the merger's registers by the block's mean insertion
delay, that is, treat the pin as a sink with that insertion delay. The
insertion delay from sign-off of run |run|, one figure per register midway
between early and late latency, with ``sg13g2_buf_4`` driving the pin:

===============  ============================================  ============================================
corner           ``trig_clk`` min / mean / max, spread (ns)    ``ring_clk`` min / mean / max, spread (ns)
===============  ============================================  ============================================
slow_1p08V_125C  |trig_slow|                                   |ring_slow|
typ_1p20V_25C    |trig_typ|                                    |ring_typ|
fast_1p32V_m40C  |trig_fast|                                    |ring_fast|
===============  ============================================  ============================================

The shift mode has the same figures. The spread inside the block is part of
the block's own timing and of its models. Registers on port paths lie within
|port_skew| ns of the mean at every corner; the sign-off limit is 0.50 ns in
the func mode, and run |run| meets it. The mean moves by
|trig_corner_shift| ns between the slow and the fast corner, so a tree that
you balance at one corner leaves that difference, less the same shift of
your own registers, as skew against the port budgets at the other.

The Liberty models give the insertion delay as clock tree path arcs, from an
ideal edge at the pin, over every clock pin of the tree:

=================  =========================  =========================
model              ``trig_clk`` (ns)          ``ring_clk`` (ns)
=================  =========================  =========================
slow               |lib_trig_slow|            |lib_ring_slow|
fast               |lib_trig_fast|            |lib_ring_fast|
=================  =========================  =========================

Port budgets
------------

The delays are outside the block, in ns, against the mean clock arrival at
the block's registers (``flow/blackcap_rms_common.sdc``). Every minimum is 0:
an input must not change before the edge has reached the block's registers,
and an output changes no earlier than that edge. Every input is driven by
``sg13g2_buf_4`` and every output drives 20 fF.

===================================  ===========  ============  ============
ports                                clock        func max      shift max
===================================  ===========  ============  ============
``hit_L_valid``, ``hit_L_data``      trig_clk     3.90          16.0
``hit_L_ready``                      trig_clk     3.90          16.0
``dec_valid``, ``dec_record``        trig_clk     3.50          16.0
``ring_in_*``, ``ring_out_*``        ring_clk     20.0          16.0
``scan_in[7:0]``, ``scan_out[7:0]``  trig_clk     3.48          16.0
``scan_in[8]``, ``scan_out[8]``      ring_clk     20.0          16.0
===================================  ===========  ============  ============

The block uses the rest of each period. A hit input has 4.80 ns inside the
block, and the decision record is valid at its pins no later than 5.20 ns
after the edge at the block's registers. In the func mode ``scan_en`` and ``scan_mode`` are 0, and in the
shift mode both are 1. The reset ports are asynchronous: their assertion
reaches every register within 8.70 ns, and their release is synchronized
inside the block.

Resets
------

``trig_rst_n`` and ``ring_rst_n`` are active low. Each asserts at once and is
released through a two-flop ``bc_reset_sync`` on its own clock, so the reset
ends at the second rising edge after the release. A ring byte can transfer at
the third rising edge after the release of ``ring_rst_n``, and a hit word at
the fourth after the release of ``trig_rst_n``. The release needs no timing
relation to the clock.

==============  =========  ===================================  ============================================
reset           clock      minimum length                       clears
==============  =========  ===================================  ============================================
``trig_rst_n``  trig_clk   20 cycles (174 ns), and never less   ingest, event control, search, generator,
                           than three ``ring_clk`` cycles,      engines, reduction, configuration registers,
                           clock running                        the trigger side of the ring handshake
``ring_rst_n``  ring_clk   3 cycles (150 ns), clock running     the ring node and its side of the handshake
==============  =========  ===================================  ============================================

Use this sequence at power-up:

1. Start both clocks.
2. Assert both resets and hold them for their minimum lengths.
3. Release them in either order.
4. Write the registers and all 512 entries of the correction table through
   the ring. The table has no reset value and keeps its contents through
   both resets.
5. Let the formatter send one ``empty`` closing word on each layer first.
   After ``trig_rst_n`` each layer discards its words up to and including its
   first closing word.

While a reset is asserted, ``hit_L_ready`` and ``dec_valid`` are low, and
ring frames leave with their done bit clear. ``hit_L_ready`` falls without a
clock edge when ``trig_rst_n`` asserts, so the formatter must offer a word
again if the reset asserted while it was offered. :doc:`interface` (Reset
lengths, Where requests meet) gives the outcome of each reset alone in each
phase of a ring operation.

Scan
----

The block has full scan with nine chains. ``scan_in[k]`` feeds chain k and
``scan_out[k]`` ends it. The order of the flip-flops in each chain is in
``build/flow/reports/scan_chains.txt``, written when the chains are stitched
by location at global placement.

=======  ===========  =================
chain    clock        flip-flops
=======  ===========  =================
0        trig_clk     |chain_0|
1 to 7   trig_clk     |chain_1_7| each
8        ring_clk     |chain_8|
=======  ===========  =================

``scan_mode`` is static and must be 1 for the whole scan test (load, capture
and unload). It passes both reset ports straight through the reset
synchronizers, so the tester controls the resets in capture, and it keeps
every SRAM disabled. ``scan_en`` selects shifting and is the test enable of
the clock gates. Both clocks shift at 25 MHz, and the tester holds both
resets high while it shifts. No chain crosses a clock domain. The copies made
by the clone stage take the same scan data as their originals but are not
links of any chain. In functional use tie ``scan_en``, ``scan_mode`` and
``scan_in`` to 0. The chain flush on the final netlist of run |run| passes (``make
chain-flush``).

Configuration ring
------------------

The ring node is a byte-wide stage of the chip's configuration ring on
``ring_clk``. Connect ``ring_in_valid`` and ``ring_in_data`` to the previous
node and ``ring_out_valid`` and ``ring_out_data`` to the next, both on
``ring_clk``. A frame has seven bytes. The node forwards each frame after it
has carried out its operation, so the ring master must send a frame only
after the previous one has come back. At the rated clocks a register
operation takes 7 ``ring_clk`` cycles, from the edge that takes the last byte
in to the edge at which the first byte out can be taken. Register
0x00 reads 0xBC520001. :doc:`interface` (Configuration ring, Registers)
gives the frame and the registers.

Hand-off views
--------------

``make gds`` runs the flow to the GDS, the ECO included, and writes the
views and the engine stage report. ``make gds-routed`` does the same
without the ECO. Run |run| was made with the ECO. ``make do-views`` writes the views again
from the final database that is there.

=================================  =====================================================
file in ``build/flow``             content
=================================  =====================================================
``final.gds``                      layout with fill, streamed with the kit's cells and
                                   SRAMs
``final.def``                      the same layout as DEF
``views/blackcap_rms.lef``         abstract: pins, supply straps, every layer obstructed
``views/blackcap_rms.v``           netlist without fill cells
``views/blackcap_rms_func.sdc``    func mode constraints as OpenROAD writes them
``views/blackcap_rms_shift.sdc``   shift mode constraints as OpenROAD writes them
``views/blackcap_rms_slow.lib``    timing model at slow_1p08V_125C, func mode
``views/blackcap_rms_fast.lib``    timing model at fast_1p32V_m40C, func mode
``views/blackcap_rms_slow.spef``   extracted parasitics, capacitance x1.12
``views/blackcap_rms_fast.spef``   extracted parasitics, capacitance x0.88
=================================  =====================================================

The models are written with propagated clocks and the extracted parasitics
of their corner, and each corner in a session of its own. No typical model
is written. Each model carries its own corner's delays: in run |run| the
clock-to-output arc of ``dec_valid`` (rise, least input slew and load)
reads |arc_dec_slow| ns in the slow model and |arc_dec_fast| ns in the fast
one. Each mode's constraints are written out by OpenROAD after it reads
the mode's source file (``flow/blackcap_rms_func.sdc``,
``flow/blackcap_rms_shift.sdc``), so the written files name their
reference registers and source no other file. The source files take the
mean clock arrival from ``/opt/signoff/sdc.tcl``, which the sign-off tool
installs. ``make check-views`` reads the views with the slow and fast SPEF
in fresh sessions and fails if a net that carries wire has no parasitics
(``runs/handoff-views.rst``).

.. Generated by scripts/integration_figures.py; do not edit.

.. Figures of the run named by |run|, each with its source. Paths are
   relative to the repository; build/signoff stands for
   build/signoff/blackcap_rms.

.. Run: the run's name and commits as given to the script; runs/index.rst
   and README.rst list them.
.. |run| replace:: r15
.. |rtl_commit| replace:: 259ebb1
.. |flow_commit| replace:: ab9c8cc

.. Sign-off timing: build/signoff/report.json, figures setup_slack_ns and
   hold_slack_ns, as in README.rst.
.. |setup_wns| replace:: +0.060
.. |hold_wns| replace:: +0.041

.. Outline and pins: build/flow/final.odb, die box and the boxes of each
   port's pins (getBTerms, getBPins, getBoxes), grouped by bus. The core
   margin is CORE_MARGIN as build/flow/logs/floorplan.log prints it ("core
   margin"); each side of the database's core box lies between it and one
   row height further in.
.. |die_w| replace:: 3,592.64
.. |die_h| replace:: 915.86
.. |core_margin| replace:: 10
.. |pin_ns_size| replace:: 0.20 x 0.72
.. |pin_w_size| replace:: 0.72 x 0.20
.. |x_hit_inner| replace:: 909.50 to 933.70
.. |x_hit_outer| replace:: 1,547.90 to 1,572.10
.. |x_hit_middle| replace:: 2,036.54 to 2,060.74
.. |x_dec| replace:: 1,815.74 to 1,854.34
.. |y_scan| replace:: 226.28 to 242.44
.. |y_clocks| replace:: 285.08 to 287.80
.. |y_ring| replace:: 438.80 to 453.28

.. Supply straps: build/flow/final.odb, pin boxes of VDD and VSS (54 shapes
   each: 18 straps and their two end shapes).
.. |straps| replace:: 18
.. |strap_w| replace:: 2.20
.. |strap_pitch| replace:: 50.40
.. |vdd_y0| replace:: 27.04
.. |vss_y0| replace:: 22.84
.. |strap_k| replace:: 17

.. Power: build/signoff/report.json, figures power_mw, clock_power_mw,
   sequential_power_mw, combinational_power_mw, macro_power_mw and
   leakage_power_mw; the current is power_mw / 1.20 V.
.. |power_mw| replace:: 53.00
.. |current_ma| replace:: 44.2
.. |power_clock| replace:: 32.28
.. |power_seq| replace:: 13.64
.. |power_comb| replace:: 4.22
.. |power_macro| replace:: 2.86
.. |power_leak| replace:: 0.02

.. IR drop: build/signoff/ir/VDD.log and VSS.log, "Worstcase IR drop", in %
   of 1.20 V.
.. |ir_vdd_mv| replace:: 0.98
.. |ir_vdd_pct| replace:: 0.081%
.. |ir_vss_mv| replace:: 1.76
.. |ir_vss_pct| replace:: 0.147%

.. Drop along the straps, by hand: TopMetal2 sheet resistance from
   build/signoff/ir/VDD.tcl (::so::ohms); R = sheet x die width / strap
   width; rail = R / straps; both ends I x rail / 8, one end I x rail / 2,
   with I = current_ma, in % of 1.20 V. Each step takes the rounded figure
   above it, so that the arithmetic can be repeated from the figures shown.
.. |tm2_ohms_sq| replace:: 0.0145
.. |strap_ohms| replace:: 23.7
.. |rail_ohms| replace:: 1.32
.. |ir_both_ends_mv| replace:: 7.3
.. |ir_both_ends_pct| replace:: 0.61%
.. |ir_one_end_mv| replace:: 29
.. |ir_one_end_pct| replace:: 2.4%

.. Clock pin capacitance: build/flow/views/blackcap_rms_slow.lib, pin
   capacitance of trig_clk and ring_clk.
.. |cap_trig_clk| replace:: 0.100
.. |cap_ring_clk| replace:: 0.204

.. Insertion delay: build/signoff/timing/func/CORNER/sta.tsv, rows "sink"
   (one latency for each register); the mean is report.json figure
   clock_arrival_CLOCK_func_CORNER_ns, checked against the mean of the
   rows. Port registers: figure port_skew_ns. The corner shift is the slow
   mean less the fast mean of trig_clk.
.. |trig_slow| replace:: 2.199 / 2.559 / 2.861, 0.661
.. |trig_typ| replace:: 1.408 / 1.634 / 1.864, 0.456
.. |trig_fast| replace:: 0.964 / 1.111 / 1.290, 0.326
.. |ring_slow| replace:: 1.724 / 1.789 / 2.439, 0.714
.. |ring_typ| replace:: 1.101 / 1.154 / 1.599, 0.498
.. |ring_fast| replace:: 0.757 / 0.801 / 1.125, 0.368
.. |port_skew| replace:: 0.166
.. |trig_corner_shift| replace:: 1.45

.. Model arcs: build/flow/views/blackcap_rms_CORNER.lib,
   min_clock_tree_path (least of rise and fall) to max_clock_tree_path
   (largest of rise and fall).
.. |lib_trig_slow| replace:: 1.852 to 2.659
.. |lib_trig_fast| replace:: 0.832 to 1.237
.. |lib_ring_slow| replace:: 1.412 to 2.157
.. |lib_ring_fast| replace:: 0.675 to 1.063

.. Clock-to-output arc: build/flow/views/blackcap_rms_CORNER.lib, pin
   dec_valid, first value of its first cell_rise table.
.. |arc_dec_slow| replace:: 3.668
.. |arc_dec_fast| replace:: 1.533

.. Scan chains: build/flow/reports/scan_chains.txt, "chain" lines, each
   checked against the flip-flops listed under it: chain_0 is chain 0,
   chain_1_7 each of chains 1 to 7 (least to most where they differ),
   chain_8 chain 8.
.. |chain_0| replace:: 1,076
.. |chain_1_7| replace:: 1,076 to 1,077
.. |chain_8| replace:: 240
