Closure, third pass: run r3
===========================

Run r3 takes the RTL of commit 5b338d9 (review row D) through the whole
flow with ``make signoff`` in an empty build folder. Three flow changes go
in ahead of it, each from a cause read in r2 or in a first start of r3:
the scan stitch order, the split of wide clock nets, and the routed ECO's
antenna rounds and threads. Setup is at slow_1p08V_125C with 5% derates and
0.26 ns uncertainty; hold at the corner named.

The command was started several times in the same build folder, each
time to take a fix: it was stopped in the clone stage once the scan links
had been measured, after the tree stage once its clock-pin slew had been
read, three times early in the ECO (the SPEF divider and the macro clock
rule), and after the sign-off runs r3a and r3b. The later ECO runs were
started as ``make do-eco`` and the views and stage report as ``make -j2
views stages``, before ``make signoff`` went on from the saved databases.
A stage runs again only when the content of its inputs changes, so the
final build reused synthesis, the floorplan, the pins, scan insertion and
the power grid of the first start, the placement and clone stages of the
second, and the tree, global and detailed routing of the third.

Scan stitch order
-----------------

``flow/stitch.tcl`` sorted each half of a strip by x alone, so that
consecutive flip-flops could lie a half height (about 450 um) apart. On the
global placement of the first start:

==============================  ==============  ====================
scan links (8,830)              x order         columns (same cells)
==============================  ==============  ====================
total length                    0.95 m          0.18 m
links over 100 um               3,776           50
longest                         559 um          271 um
==============================  ==============  ====================

The total is an eighth of r2's routed wire (7.53 m), and the incremental
placement after the stitch pulls the flip-flops along these nets. Each half
is now cut into an even number of columns of width w = sqrt(3 A / n), for n
flip-flops on area A, and the chain runs up and down them (commit 8c4c27c).
After the incremental and detailed placement of r3 the links total 0.33 m,
435 of them over 100 um. Chain lengths stay 1,074, 7 x 1,075 and 240.

Wide clock nets
---------------

The clock-pin slew that sign-off failed in r2 (152.39 ps on 2 pins at the
typical corner) came from one leaf of the outer ingest's gated clock, an
``sg13g2_buf_16`` whose registers lay 425 um of half perimeter apart. The
tree stage now cuts each clock net that drives registers or clock gates and
spans more than 150 um at its widest gap, and a copy of the buffer drives
the far group from the same input net (commit 05f0836).

The second start split only leaves (nets that drive registers alone): 92
leaves, the widest 1,324 um. It left a branch net of engine 0's gated clock
that drove three leaf buffers and three registers from x = 838 to 2,169 um,
and those registers saw 380 ps at slow and 330 ps at typical. The third
start splits every net that drives a register, with the builder's dummy
loads left out of the span:

=====================================  ==================  ==================
at the tree stage                      leaves only         registers anywhere
=====================================  ==================  ==================
nets split (in series)                 92 (2)              111 (5)
clock pins over 150 ps, slow           14 (worst 380 ps)   11 (270 ps)
clock pins over 150 ps, typical        11 (worst 330 ps)   8 (210 ps)
clock pins over 150 ps, fast           not read            6 (180 ps)
``trig_clk`` latency at slow           3.231 to 4.505 ns   3.253 to 4.684 ns
setup after the tree's repair          -0.546 ns           -0.720 ns
=====================================  ==================  ==================

All pins left over 150 ps at the placement estimate are macro clock pins
(middle buffer, outer macros 0 to 2, inner buffer), as in r2, where
sign-off passed them.

Macro read paths after the tree
-------------------------------

After the tree's repair the worst paths are macro reads: the inner
buffer's ``B_DOUT`` into ``u_seed_gen/inner_hit_c`` (-0.720 ns) and the
correction table into ``u_cfg_regs/op_rdata`` (-0.23 ns). The read takes
6.856 ns from ``B_CLK`` at slow; the macro's clock arrives at 4.499 ns and
the capturing register's at 3.280 ns. A step that delays the clocks of such
capturing registers by up to four ``sg13g2_buf_2`` stages was tried on a
copy of the tree database: on the first group (five registers) the capture
slack moved from -0.720 to -0.637 ns, because the paths that these
registers launch leave little room. The step was dropped, since the repair
at global route closed the same paths without it (below).

Stages
------

==============  ===========================================================
stage           result
==============  ===========================================================
placement       70,047 instances, 1,190,546 um2; setup -1.166 ns, TNS
                -828.6 ns in the flow mode (func -0.034 ns, TNS -0.15 ns);
                the worst paths run from ``u_ingest_outer/port_word`` into
                ``u_outer_bank/occupancy`` (1,024 endpoints, the port
                register driving 0.488 pF at 1.253 ns of slew)
clone           148 registers, 387 copies, at most 2 buffer levels from a
                copy to its loads; setup -1.166 -> -0.015 ns, TNS -828.6
                -> 0.0 ns; 71,504 instances
clock tree      253 of 1,694 branch buffers moved, at most 863 um; 111
                clock nets split. ``trig_clk`` at slow: 8,989 registers,
                3.253 to 4.684 ns (mean 3.580 ns); ``ring_clk`` 1.866 to
                2.767 ns
repair          before: setup -7.769 ns, hold -0.743 ns at fast. After:
                setup -0.720 ns, TNS -7.8 ns; hold +0.047 ns at fast;
                73,837 -> 74,925 instances
global route    before repair: setup -0.212 ns, TNS -11.2 ns; hold -0.103,
                -0.084 and -0.095 ns at slow, typical and fast; 75
                electrical violators. After repair (222 buffers for slew
                and capacitance, 14 for setup, 60 for hold): setup
                -0.035 ns, TNS -0.1 ns; hold +0.124, +0.094 and +0.050 ns;
                0 electrical. 472 diodes and 142 jumpers in four rounds, 0
                antenna violations; with them setup -0.035 ns, hold +0.096,
                +0.081 and +0.052 ns; 139 electrical violators in the
                flow's count, which takes diodes as fanout loads. No overflow; 8.39 m of
                global-route wire; 75,692 instances; 478 s
detail route    14 threads: 36,711 violations after the first pass, then
                14,916, 13,963, 269, ..., 18, 0; 6,779,799 um of wire
                (Metal2 1.669 m, Metal3 2.506 m, Metal4 1.066 m, Metal5
                1.538 m; r2: 7.53 m), 611,160 vias. One antenna round: 65
                antenna nets before it, 11 after, left for the ECO; 75,790
                instances; 24.5 minutes
ECO             extracted, read with the SPEF's own divider: setup
                -0.028 ns at slow, hold -0.030 ns over the corners (TNS
                -0.049 ns at fast), 4 electrical violators with the
                diodes off their nets. One clock buffer for the middle
                buffer's clock pins (below), 2 buffers for slew and
                capacitance, 1 cell resized for setup, 13 hold buffers:
                16 cells added, 18 nets routed again (11,542 violations
                after the first pass, then 0). Antenna rounds: 39 nets
                (73 diodes), 3 (3), 1 (1), then 0 left. 1,307 s on 14
                threads
final           75,876 standard cells, 1,354,101 um2, 7 macros, 122,020
                fill cells
==============  ===========================================================

SPEF divider
------------

The ECO, the views, the stage report and the cloned-register list read
the extracted SPEF with '|' as the divider, since the flat names hold
'/'. On r3's routed database that left the clock nets whose names hold an
escaped '/' (``clknet_..._u_ingest_outer\/gated_clk`` and the like)
without parasitics:

=========================  ================  ================
typical corner, routed     divider '|'       divider '/'
=========================  ================  ================
unannotated drivers        1,015             537
reader warnings            1,961             22
worst clock-pin slew       170 ps            170 ps
=========================  ================  ================

With '/' the drivers left unannotated are the tree builder's dummy loads
(366), tie cells, unused macro outputs and the outputs of two clock gates
that repair cloned (``clone_1_u_ingest_outer/u_clock_gate/u_cell``), whose
unescaped '/' the reader takes for a hierarchy divider. All four scripts
now read the SPEF as written. The first ECO start, with '|', read hold at
-0.146 ns over the corners (TNS -1.445 ns) where the second reads
-0.030 ns; it was stopped in its routing to take the change.

Macro clock pins
----------------

On the routed database, extracted, the middle buffer's ``A_CLK`` and
``B_CLK`` saw 170 ps at the typical corner (limit 150 ps); the next worst
were the inner buffer and outer macros 0 and 1 at 110 ps. The tree
builder's macro tree ends in chains of delay buffers, and the last one,
``delaybuf_22_trig_clk``, drove the middle buffer from 598 um. The ECO now
gives each macro whose clock pins see more than 135 ps at typical and lie
more than 100 um from their driver a copy of the driver below its clock
pins, fed from the driver's input net (``ECO_MACRO_CLOCK_SLEW``,
``ECO_MACRO_CLOCK_REACH``). In r3 only the middle buffer qualified
(``eco_macro_clkbuf_0``). The copy is placed below the macro; for the lower
macro of an outer stack, whose pins face up, that is the far side, and the
rule would need the side of the pins. No such macro qualified in r3.

First sign-off of r3 (r3a)
--------------------------

``signoff run signoff/blackcap_rms.toml --record`` on the final layout of
the ECO above (commit fe1865e, empty pending list). It was stopped during
DRC, after every other check had reported, once the two failures below
had been read; the ECO was then extended and run again. As printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 17 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  coverage     3 of 3 items passed, 22 s
    PASS  placement    3 of 3 items passed, 40 s
    PASS  structure    6 of 6 items passed, 53 s
    PASS  antenna      1 of 1 items passed, 87 s
    PASS  grid         7 of 7 items passed, 106 s
    PASS  crossings    8 of 8 items passed, 110 s
    PASS  parasitics   3 of 3 items passed, 133 s
    FAIL  electrical   15 of 19 items passed, 135 s
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst wire10906/X 374.8 fF
              (at most 300), u_outer_bank/u_macro_3/u_macro/B_DOUT[27] 70.73 fF (at most 64)
            (the same in shift, and wire10906/X alone at typical)
    PASS  corners      12 of 12 items passed, 136 s
    PASS  slack        39 of 39 items passed, 137 s
    PASS  macros       15 of 15 items passed, 152 s
    PASS  mutants      2 of 2 items passed, 214 s
    PASS  gatesim      24 of 24 items passed, 239 s
    FAIL  clocks       15 of 16 items passed, 241 s
            fail port_skew/func/slow_1p08V_125C/trig_clk: 0.64247 ns (at most 0.5),
              u_ingest_outer/port_word[10]$_DFF_P_/CLK at 3.533, mean 2.89; 26 of 222 port
              registers over
    PASS  constrained  19 of 19 items passed, 241 s
    PASS  sdc          21 of 21 items passed, 242 s
    PASS  exceptions   3 of 3 items passed, 242 s
    PASS  power        4 of 4 items passed, 345 s
    PASS  equiv        6 of 6 items passed, 428 s
    PASS  routing      6 of 6 items passed, 438 s
    PASS  ir           2 of 2 items passed, 469 s
    PASS  rtl          6 of 6 items passed, 551 s
    PASS  lvs          12 of 12 items passed, 820 s

Worst slack in its timing tables: setup +0.007 ns (func, slow), hold
+0.014 ns (func and shift, fast). The clock slew items passed (no clock pin
over 150 ps at typical), and so did antenna.

Causes:

- ``wire10906`` is an ``sg13g2_buf_1`` that the ECO's ``repair_design``
  inserted on the net from ``u_ring_node/ring_out_data[3]`` to its output
  buffer on the west edge. The nets that repair makes have no extracted
  parasitics (EST-0027, wire load models), so the repeater was sized for
  no wire and drives 1.5 mm once routed. The macro output
  ``B_DOUT[27]`` of outer macro 3 was over its limit in the ECO's own
  report too (0.07 pF against 0.064 pF), and repair left it.
- The port registers of the outer ingest sit under its gated clock,
  whose tree runs from the gate at (873, 469) south to y = 223 and back
  north through five buffer levels to the registers at y = 748, near the
  outer hit pins. Their clocks arrive at 3.36 to 3.54 ns against the mean
  of 2.89 ns. In r2 the largest port skew was 0.447 ns.

Fixes in the ECO (second run of the stage):

- The repair of slew and capacitance runs with 10% margins, and without
  ``sg13g2_buf_1`` and ``sg13g2_buf_2``; after it, with the diodes back on
  their nets, each driver still over its capacitance limit gets an
  ``sg13g2_buf_4`` at its pin (2 in r3: ``B_DOUT[27]`` and
  ``ring_out_data[3]``).
- Each port register (found from each data port through at most four
  cells) clocked more than 0.35 ns after the mean at slow moves to a new
  clock buffer at the centre of a group of at most eight, fed by one
  trunk buffer from the net after the first buffer behind its gate. In
  r3: 53 registers of the outer ingest (port registers and their copies),
  7 group buffers and 1 trunk buffer on
  ``clknet_0_u_ingest_outer/gated_clk``; 16 tree buffers left without a
  load were removed.

Second sign-off of r3 (r3b)
---------------------------

The same command on the layout of that ECO (commit 86c2d95), stopped
during DRC once the failures below had been read. Slack, clocks (port skew
included), antenna, gatesim, equiv, rtl, power, IR drop and the rest
passed; worst setup +0.016 ns at slow and worst hold +0.028 ns at fast in
its timing tables. It failed four checks::

    FAIL  parasitics   0 of 3 items passed, 131 s
            fail slow_1p08V_125C: 2 of 75148 loaded nets have no or partial parasitics
              (unrouted or open?): eco_port_clknet_3, eco_port_clknet_5
    FAIL  electrical   17 of 19 items passed, 132 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
              u_ring_node/ring_out_data[7]$_DFFE_PN0P_/Q 601.3 fF (at most 600)
    FAIL  routing      5 of 6 items passed, 438 s
            fail opens: 2 of 75157 signal nets open: eco_port_clknet_3 (...), eco_port_clknet_5 (...)
    FAIL  lvs          11 of 12 items passed, 804 s
            fail opens: 2 opens: eco_port_clknet_5 is in 9 pieces, ..., eco_port_clknet_3 is in 9 pieces

Causes and fixes:

- The ECO started incremental global routing after the new clock
  buffers had been connected, so two of their nets had no route guides
  and stayed unrouted. Incremental global routing now starts before the
  first change.
- ``ring_out_data[7]`` drives 2.2 mm to its output buffer on the west edge;
  the ECO's extraction reads 0.53 pF where sign-off reads 601.3 fF. The
  check after the diodes are back now runs on the slow capacitance raised
  by 20% (``ECO_CAP_CHECK_MARGIN``).
- The groups of late port registers were cut by x alone, which can join
  registers far apart in y (``port_word[17]`` sits at (770, 305) um, about
  440 um south of most of the outer ingest's port registers). Each group
  is now the latest register left and its nearest late neighbours.

Third ECO and final sign-off of r3
----------------------------------

The ECO of commit d577d9d on the same routed database: 1 macro clock
buffer; 53 port registers moved to 7 group buffers under 1 trunk buffer,
16 emptied tree buffers removed; 27 drivers buffered at the pin for
capacitance (ten macro outputs among them, and ``ring_out_data[1,3,4,5,7]``);
no net left without a route; antenna nets 40, 3, then 0; 1,043 s. Final:
75,908 standard cells, 1,354,379 um2, 121,999 fill cells.

Its sign-off is recorded in ``runs/signoff-r3.rst``. Two checks fail:

- ``slack``: setup -0.028 ns at slow in the func mode, 3 of 18,928
  endpoints, -0.044 ns in all. The worst is the inner buffer's read,
  ``B_DOUT[2]`` to ``u_seed_gen/inner_hit_c[2]``: 6.758 ns from the clock
  in the macro, then 0.218 ns in ``eco_cap_buffer_10`` (``sg13g2_buf_4``),
  the buffer that the capacitance step put at the macro pin after the
  ECO's setup repair, and 0.188 ns in the repeater. The correction table's
  read into ``u_cfg_regs/op_rdata[20]`` misses by 0.012 ns the same way.
  Nothing times the paths again after that step.
- ``clocks``: 2 of 9,233 clock pins at 239.38 ps at the typical corner
  (``u_ingest_outer/port_word[7]$_DFF_P__clone_1`` the worst). The groups
  of late port registers take the copies that the clone stage placed at
  their loads, which lie across the die: the seven group nets span 57 to
  1,945 um of half perimeter, and the trunk net 1,875 um.

Every other check passes, port skew, capacitance and the routing and LVS
opens of r3b among them.

By class, r2 against r3 at sign-off:

==============  ==============================  ==============================
class           r2                              r3
==============  ==============================  ==============================
slack           +0.022 ns setup, +0.044 ns      -0.028 ns setup (3 endpoints),
                hold                            +0.008 ns hold
electrical      19 of 19                        19 of 19
antenna         2 nets (210.08, 271.84)         passes
clocks          152.39 ps on 2 pins (typ)       239.38 ps on 2 pins (typ);
                                                port skew passes
==============  ==============================  ==============================

Next run, from these causes: time the paths again after the capacitance
buffers (or let the setup repair size them), keep a port register group
within the 150 um leaf span and leave register copies that lie far from
the others on their own buffer, and move this clock work from the ECO into
the tree stage, where the outer ingest's gated tree is built.
