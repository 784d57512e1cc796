Power baseline of release 1.0: run r10
======================================

Release 1.0 draws 82.57 mW at the workload at the typical corner, and 92%
of it is the clock: the clock tree itself, and the clock pins of registers
that hold their value on most cycles. This record breaks that power down by
group, by unit and by register bank, and estimates what clock gating of each
free-running bank would save. The saving table at the end sets the order of
the clock gates in the RTL of release 1.1.

Every figure comes from run r10, ``make signoff`` of commit ee6eb43
(release 1.0) in a clean clone with an empty build folder. r10 gave
SIGNOFF PASS with 29 checks, setup +0.221 ns, hold +0.003 ns and 75,655
final cells, and the project's own checks passed 6 of 6. Power is at
typ_1p20V_25C. Latency is at slow_1p08V_125C.

How it was measured
-------------------

``scripts/power_breakdown.tcl`` repeats the sign-off power check's session
and then takes it apart. It reads the sign-off run's copy of the final
database, the typical Liberty with the SRAM arcs read as the check reads
them, the typical SPEF that sign-off extracted, the port loads of the
check's session, and the check's activity. That activity is the bench's
workload run (``+test=workload +pace=paced``, 7,374 cycles of 8.70 ns) on
the final netlist. No clock is defined while the power is computed, so
every pin carries the simulated activity. The script then does the
following:

- It traces ``trig_clk`` and ``ring_clk`` from their ports through buffers,
  inverters and ``sg13g2_slgcp_1`` gates to the register and macro clock
  pins.
- It measures the internal power of each sink's clock pin as the drop in
  the instance's internal power when that pin's activity is set to none.
- It splits each clock net's switching power between its wire and its load
  pins in proportion to their capacitance.
- It assigns each instance to a unit by the first part of its name. A cell
  that the flow inserted without a unit goes with the unit that drives it,
  and a clock cell is shared among the units of the sinks below it.
- It counts each bank's load cycles in a waveform of the same run.

The waveform comes from the RTL of ee6eb43, run by Verilator with the same
plusargs and seed as sign-off's netlist run (the ``workload-vcd`` target). A
bank is a register's RTL name without its bit index, or one word of a
packed array (``u_pair_search/inner_positions[5]`` is bits 60 to 71 of
``inner_positions``). Its load rate is the fraction of cycles in which any
of its bits changes. The waveform agrees with the netlist run: for 1,050 of
the 1,053 ``trig_clk`` banks the rate lies between the busiest bit's
toggles per cycle and the sum over its bits, both taken from sign-off's
activity. The three others are the one-bit ``discard`` flags of the
ingests, which change twice more at reset in the RTL.

``scripts/clock_latency_spread.tcl`` measures each ``trig_clk`` register's
clock latency at slow with sign-off's slow SPEF and the func constraints.
The latency of a pin is midway between its early and late arrival, as the
sign-off timing check takes it. Clock gates and macros are left out.

Both scripts stop when the SPEF names a net or pin that the database does
not have. This happened on the first try: the flow's ``final.odb`` keeps an
escaped ``/`` in the names of 474 cells and 474 nets of the clock trees, so
those nets kept no wire and the latency spread read 0.886 ns. The
sign-off run renames them in its copy of the database, which the scripts
now read by default.

Power by group
--------------

The total equals sign-off's. r10's power check sums to 82.570 mW over the
same instances, and r4 (release 1.0's own sign-off) gave 82.566 mW. The
0.004 mW between r4 and r10 comes from the two builds. r10 ends with 75,655
final cells against r4's 75,664, since detailed routing and the ECO do not
repeat exactly.

=============  ==========  ==========  ============
group          r10 (mW)    r4 (mW)     of r10 total
=============  ==========  ==========  ============
clock          41.718      41.71       50.5%
sequential     33.491      33.49       40.6%
combinational  4.509       4.51        5.5%
macro          2.852       2.85        3.5%
total          82.570      82.566
=============  ==========  ==========  ============

Of the total, 63.81 mW is internal power, 18.74 mW switching and 0.02 mW
leakage. The groups are sign-off's. A clock cell has a clock on its
output, a register is one of the timer's registers, and a macro is a
block. The script takes the traced tree cells as the clock group, which
gives the same 41.718 mW.

The clock network
-----------------

The clock network below counts the clock group and the clock pins of the
registers and macros, which the groups count under sequential and macro.

=========================================  ==========  =====
part                                       power (mW)  share
=========================================  ==========  =====
tree cells, internal and leakage           26.895
tree cells, input pins of tree cells       4.711
**tree buffers and gates**                 **31.606**  41.5%
**clock wire** (237,927 um on 1,971 nets)  **6.513**   8.6%
sink pins, capacitance                     3.599
register clock pins, internal              31.760
macro clock pins, internal                 2.606
**sink pins**                              **37.965**  49.9%
**clock network**                          **76.084**  100%
=========================================  ==========  =====

The clock network is sign-off's clock group (41.718 mW) plus the register
clock pins (31.760 mW) and the macro clock pins (2.606 mW). A register's
clock pin draws 3.44 uW on average. The port nets of ``trig_clk``
(1,054 um) and ``ring_clk`` (1,283 um) have no driving cell, so their wire
draws no power here.

The tree has 2,335 cells. Every buffer that drives a load is an
``sg13g2_buf_16``:

=====================  =====  ===================  ==========
place                  cells  types                power (mW)
=====================  =====  ===================  ==========
above the leaves       604    sg13g2_buf_16        15.087
leaves                 1,352  sg13g2_buf_16        24.274
balancing loads        366    155 sg13g2_buf_16,   2.324
                              37 sg13g2_buf_8,
                              174 inverters
clock gates            13     sg13g2_slgcp_1       0.033
=====================  =====  ===================  ==========

A leaf drives 7.0 sinks on average. The balancing loads are cells that the
tree builder adds, with no load of their own, to even out its nets. Of the
9,233 registers, 2,056 sit behind a clock gate (the eight engines and the
three ingests' port registers) and 7,177 run on the free clock. Of the
free-running registers, 244 are on ``ring_clk``.

Clock figures at slow
---------------------

=================================  ====================  ========================
figure                             r10                   script
=================================  ====================  ========================
clock cells on the final database  2,322 buffers and     clock_net_cells.tcl
                                   inverters, 13 gates
clock wire                         237,927 um            power_breakdown.tcl
register latency, least            2.463 ns              clock_latency_spread.tcl
register latency, mean             3.020 ns              clock_latency_spread.tcl
register latency, most             3.649 ns              clock_latency_spread.tcl
spread (most less least)           1.187 ns              clock_latency_spread.tcl
=================================  ====================  ========================

The latencies are over the 8,989 ``trig_clk`` register clock pins. They
equal those of r10's sign-off timing session at slow (2.4627, 3.0201 and
3.6492 ns) to the picosecond. The earliest registers are in
``g_engine[2].u_engine`` (``s4_factor[15]``, 2.463 ns). The latest are in
``g_engine[1].u_engine`` (``s7_rounded[15]`` and its copies, 3.649 ns).

``scripts/clock_net_cells.tcl`` lists 2,334 clock cells on the
detailed-route database and 2,335 on the final one. The ECO adds 17 (the
port clock buffers ``eco_port_clkbuf_0`` to ``_13`` and the trunk buffers
``eco_port_trunkbuf_0`` to ``_2``) and removes 16 tree buffers that it left
without load (six ``clkbuf_4_*__f_u_ingest_outer/gated_clk`` and ten
``clkbuf_leaf_split_*``). So the comparison fails on release 1.0, as the
target of release 1.1 expects: ``make clock-cells`` stops with "the clock
cells differ (33 lines)". The spread check fails on it too. With the limit
at 1.18 ns, ``make clock-latency`` stops with "the spread 1.187 ns is not
below 1.180 ns".

Power by unit
-------------

All power is in mW. The clock tree column is each unit's share of the clock
cells, by the sinks below them. Registers is the sequential group, and its
clock pins are shown apart. Held registers run on the free clock and keep
their value through an enable (synthesis mapped them as enable flip-flops).

=========================  =========  =====  ====  ============  ==========  =========  ============  =============  ======  =====
unit                       registers  gated  free  held          clock tree  registers  (clock pins)  combinational  macros  total
=========================  =========  =====  ====  ============  ==========  =========  ============  =============  ======  =====
u_pair_search              4124       0      4124  2445          21.68       17.32      16.98         1.38           0.00    40.38
u_outer_bank               1028       0      1028  1024          5.68        5.04       5.03          0.74           1.66    13.13
g_engine[0-7] (8 engines)  1895       1839   56    0             3.01        2.40       1.61          1.54           0.00    6.96
u_bcast                    382        0      382   0             2.04        1.97       1.68          0.07           0.00    4.08
u_seed_gen                 330        0      330   124           1.77        1.53       1.38          0.21           0.00    3.51
u_event_ctrl               288        0      288   244           1.61        1.30       1.29          0.01           0.00    2.93
u_reduce                   256        0      256   55            1.35        1.20       1.18          0.07           0.00    2.62
u_cfg_regs                 198        0      198   108           1.03        0.98       0.97          0.03           0.48    2.52
u_row_path                 136        0      136   0             1.03        0.66       0.63          0.05           0.00    1.74
u_ingest_outer             120        94     26    15            0.78        0.24       0.19          0.13           0.00    1.16
u_ingest_inner             100        74     26    15            0.47        0.20       0.17          0.06           0.00    0.73
u_ingest_middle            75         49     26    15            0.42        0.17       0.15          0.03           0.00    0.62
u_handshake                143        0      143   137           0.44        0.33       0.33          0.00           0.00    0.77
u_inner_buffer             0          0      0     0             0.03        0.00       0.00          0.01           0.35    0.39
u_middle_buffer            0          0      0     0             0.14        0.00       0.00          0.01           0.35    0.50
u_ring_node                154        0      154   139           0.18        0.13       0.13          0.01           0.00    0.32
u_trig_reset_sync          2          0      2     0             0.01        0.01       0.01          0.00           0.00    0.02
u_ring_reset_sync          2          0      2     0             0.03        0.00       0.00          0.00           0.00    0.03
(ports)                    0          0      0     0             0.00        0.00       0.00          0.15           0.00    0.15
total                      9233       2056   7177  4321          41.72       33.49      31.76         4.51           2.85    82.57
=========================  =========  =====  ====  ============  ==========  =========  ============  =============  ======  =====

The pair search alone draws 40.38 mW, 49% of the block, and 39.00 mW of
that is clock tree and registers. Its 4,124 registers are free-running.
The outer bank follows with 13.13 mW. The eight engines draw 6.96 mW
together, because their gates stop the clock between seeds. Engines 0 to 2
draw 1.60 to 1.87 mW each, and engines 3 to 7 draw 0.17 to 0.74 mW.

Load rates
----------

The tables give the free-running registers of the candidate units, with
the load rate of their banks. For an array the rate is the mean over its
banks, weighted by bits, with the least and most in parentheses. The
clock cost is what gating would stop: the clock pins' internal power and
capacitance, and each register's share of its leaf net's wire and of its
leaf buffer's internal power.

Pair search (``u_pair_search``):

========================  =====  =====  ======  ===================  ===============
register                  banks  flops  enable  load rate (%)        clock cost (mW)
========================  =====  =====  ======  ===================  ===============
middle_positions          64     768    768     0.28 (0.27 to 0.29)  5.559
inner_positions           64     768    768     0.28 (0.27 to 0.29)  5.544
issuing_last              64     448    448     0.27 (0.18 to 0.29)  3.275
arriving_first            64     448    0       0.38 (0.12 to 0.54)  3.268
arriving_last             64     448    0       0.56 (0.18 to 0.75)  3.266
issuing_first             64     448    448     0.26 (0.12 to 0.29)  3.264
counted_entry             1      64     0       17.64                0.522
counted_below_lo          1      71     0       12.26                0.515
counted_below_hi          1      73     0       14.48                0.499
remaining                 1      64     0       16.18                0.480
inner_held                1      64     0       17.63                0.447
arriving_nonempty         1      64     0       6.82                 0.446
middle_held               1      64     0       17.63                0.440
inner_key_lo              1      52     0       17.40                0.387
inner_key_hi              1      52     0       17.40                0.384
middle_key_lo             1      52     0       17.20                0.370
middle_key_hi             1      52     0       17.32                0.366
inner_staged_position     1      36     0       17.40                0.264
middle_staged_position    1      32     0       17.30                0.224
inner_count               1      12     0       17.63                0.093
inner_staged              1      9      0       0.56                 0.068
search_tag                1      6      6       0.27                 0.056
opened                    1      7      0       0.56                 0.056
table_tag                 1      6      6       0.27                 0.043
15 others of 1 to 5 bits  15     16     1       0.01 to 0.56         0.124
========================  =====  =====  ======  ===================  ===============

Each position word and issuing range loads about once an event: 21 times
in the run, which holds 20 events, one every 218 cycles on average after
the configuration. The occupancy and remaining flags change in 17% of cycles
as 64-bit vectors, but each gate group of six bits changes in 2% of
cycles.

Outer bank (``u_outer_bank``):

========================  =====  =====  ======  ===================  ===============
register                  banks  flops  enable  load rate (%)        clock cost (mW)
========================  =====  =====  ======  ===================  ===============
occupancy                 256    1024   1024    0.11 (0.01 to 0.22)  8.356
one other of 1 to 5 bits  1      4      0       10.70                0.030
========================  =====  =====  ======  ===================  ===============

Seed generator (``u_seed_gen``):

========================  =====  =====  ======  =============  ===============
register                  banks  flops  enable  load rate (%)  clock cost (mW)
========================  =====  =====  ======  =============  ===============
issue_row_addr            1      39     39      13.68          0.286
middle_hit_c              1      16     0       15.81          0.116
issue_factor              1      16     0       23.15          0.115
issue_offset              1      16     0       23.01          0.115
stage_b                   1      15     0       0.84           0.113
stage_c                   1      15     0       0.84           0.112
stage_e                   1      15     0       0.84           0.111
stage_d                   1      15     0       0.84           0.111
inner_hit_c               1      12     0       29.02          0.088
pos_middle_d              1      12     0       15.81          0.087
issue_pos_inner           1      12     12      29.02          0.085
pos_inner_e               1      12     0       29.02          0.085
issue_pos_middle          1      12     12      15.81          0.084
pos_inner_d               1      12     0       29.02          0.084
pos_middle_e              1      12     0       15.81          0.083
gen_table_addr            1      9      9       23.15          0.070
issue_status              1      8      8       0.01           0.064
pair_count                1      8      8       33.33          0.059
issue_tag                 1      8      8       0.07           0.059
current_inner             1      7      7       29.58          0.053
current_end               1      7      7       9.71           0.051
armed_tag                 1      6      6       0.27           0.044
event_tag                 1      6      0       0.27           0.044
current_middle            1      6      6       15.89          0.042
15 others of 1 to 5 bits  15     34     2       0.01 to 13.82  0.251
========================  =====  =====  ======  =============  ===============

Event control (``u_event_ctrl``):

===============================  =====  =====  ======  ===================  ===============
register                         banks  flops  enable  load rate (%)        clock cost (mW)
===============================  =====  =====  ======  ===================  ===============
g_queue[0-2].entry_tag           24     144    144     0.05 (0.04 to 0.05)  1.094
g_queue[0-2].entry_hit_overflow  3      24     24      0.01 (0.01 to 0.01)  0.197
slot_busy                        1      24     0       0.56                 0.191
g_queue[0-2].entry_closed        3      24     24      0.45 (0.45 to 0.45)  0.166
clear_slots                      1      16     0       0.56                 0.130
g_queue[0-2].read_pointer        3      12     12      0.29 (0.29 to 0.29)  0.091
g_queue[0-2].write_pointer       3      12     12      0.29 (0.29 to 0.29)  0.085
g_queue[0-2].entry_row_overflow  1      8      8       0.01                 0.067
retire_tag                       1      6      6       0.01                 0.063
start_tag                        1      6      6       0.27                 0.044
6 others of 1 to 5 bits          6      12     8       0.01 to 0.56         0.096
===============================  =====  =====  ======  ===================  ===============

Reduction (``u_reduce``):

=======================  =====  =====  ======  ===================  ===============
register                 banks  flops  enable  load rate (%)        clock cost (mW)
=======================  =====  =====  ======  ===================  ===============
status_pipe              8      48     0       0.01 (0.01 to 0.01)  0.392
tag_pipe                 8      48     0       0.27 (0.27 to 0.27)  0.348
dec_record               1      40     40      0.29                 0.294
group_curvature          1      31     0       16.65                0.252
group_magnitude          1      29     0       16.25                0.230
event_curvature          1      16     0       1.64                 0.121
event_magnitude          1      15     15      1.64                 0.117
end_pipe                 1      10     0       5.42                 0.104
event_count              1      11     0       11.27                0.085
group_count              1      6      0       13.37                0.055
2 others of 1 to 5 bits  2      2      0       0.56                 0.015
=======================  =====  =====  ======  ===================  ===============

Configuration registers (``u_cfg_regs``):

=======================  =====  =====  ======  =============  ===============
register                 banks  flops  enable  load rate (%)  clock cost (mW)
=======================  =====  =====  ======  =============  ===============
op_rdata                 1      32     32      0.01           0.254
cfg_curv_threshold       1      23     23      0.04           0.181
pair_overflows           1      16     0       0.01           0.129
mismatches               1      16     0       0.01           0.128
row_overflows            1      16     0       0.01           0.128
events                   1      16     0       0.29           0.123
cfg_sag_window           1      15     15      0.04           0.120
cfg_pair_hi              1      13     13      0.04           0.106
cfg_pair_lo              1      13     13      0.01           0.103
inner_overflows          1      8      0       0.01           0.066
middle_overflows         1      8      0       0.01           0.065
cfg_ext_offset           1      8      8       0.01           0.064
outer_overflows          1      8      0       0.01           0.063
4 others of 1 to 5 bits  4      6      4       0.01 to 0.61   0.050
=======================  =====  =====  ======  =============  ===============

Two units outside the candidate list have banks that load rarely. The
broadcast's copies of the windows and thresholds (``u_bcast``) load in
0.04% of cycles, and the row path's captures (``u_row_path``) in 6.8%:

===================================  =====  =====  ======  ======================  ===============
register                             banks  flops  enable  load rate (%)           clock cost (mW)
===================================  =====  =====  ======  ======================  ===============
group_seed                           1      127    0       33.31                   0.922
g_group[0-1].stage_a_engine_fields   2      114    0       33.03 (33.03 to 33.03)  0.823
g_group[0-1].stage_b_curv_threshold  2      32     0       0.04 (0.04 to 0.04)     0.262
g_group[0-1].stage_a_curv_threshold  2      32     0       0.04 (0.04 to 0.04)     0.257
g_group[0-1].stage_a_sag_window      2      30     0       0.04 (0.04 to 0.04)     0.238
g_group[0-1].stage_b_sag_window      2      30     0       0.04 (0.04 to 0.04)     0.237
stage_a_record_fields                1      13     0       0.81                    0.099
2 others of 1 to 5 bits              2      4      0       0.56                    0.034
===================================  =====  =====  ======  ======================  ===============

==========================  =====  =====  ======  ====================  ===============
register                    banks  flops  enable  load rate (%)         clock cost (mW)
==========================  =====  =====  ======  ====================  ===============
g_macro[0-3].capture_data   4      128    0       6.83 (0.01 to 13.68)  1.132
g_macro[0-3].capture_valid  4      8      0       3.93 (0.01 to 7.81)   0.060
==========================  =====  =====  ======  ====================  ===============

What gating would save
----------------------

For each candidate the script takes the clock cost of its free registers.
It splits each bank into gate groups of up to six neighbouring bits, one
new ``sg13g2_slgcp_1`` each, and counts each group's load cycles. The
saving is the clock cost times one less the group's load rate. From it go
the new gates and their feed buffers:

- A new gate draws 2.8 uW. This is its clock pin's internal power from the
  typical Liberty and its pin capacitance, on the free clock, as the mean
  of the design's 13 gates.
- A feed buffer draws 23.7 uW. This is the mean of the 847 free-running
  leaf buffers that drive six or more registers, wire and loads included.
  One feeds up to eight gates (the Liberty fanout limit).

The target is 66.0 mW, so 16.57 mW must go. The load rate is the groups'
rate, weighted by clock cost. All power is in mW.

=====  ================================  =====  =====  ========  =====  =====  =====  =====  =====  =====  ==============
order  candidate                         banks  flops  load (%)  clock  saved  gates  feeds  added  net    running sum
=====  ================================  =====  =====  ========  =====  =====  =====  =====  =====  =====  ==============
1      pair search: position words       128    1,536  0.27      11.10  11.07  256    32     1.48   9.59   9.59
2      outer bank: occupancy             256    1,024  0.11      8.36   8.35   256    32     1.48   6.87   16.46
3      pair search: arriving ranges      129    960    0.42      6.98   6.95   267    34     1.56   5.39   21.85 (target)
4      pair search: issuing ranges       128    896    0.21      6.54   6.53   256    32     1.48   5.04   26.89
5      event control                     41     244    0.05      1.87   1.87   48     6      0.28   1.59   28.48
6      pair search: occupancy            2      128    1.9       0.89   0.87   22     3      0.13   0.74   29.22
7      configuration registers           8      108    0.12      0.86   0.86   22     3      0.13   0.73   29.95
8      seed generator: held registers    13     124    12.3      0.91   0.80   20     3      0.13   0.67   30.62
9      pair search: remaining            1      64     1.7       0.48   0.47   11     2      0.08   0.39   31.01
10     reduction                         2      55     0.24      0.41   0.41   10     2      0.08   0.33   31.34
=====  ================================  =====  =====  ========  =====  =====  =====  =====  =====  =====  ==============

Four rules select the candidates. The arrays named in the table count
whole: the position words (``inner_positions``, ``middle_positions``), the
issuing ranges (``issuing_first``, ``issuing_last``), the occupancy
(``inner_held``, ``middle_held``), the arriving ranges
(``arriving_first``, ``arriving_last``, ``arriving_nonempty``) and
``remaining``. In the other units only the held registers count. In the
outer bank these are its 1,024 occupancy flip-flops. The 1,794
free-running ``trig_clk`` flip-flops outside the candidates have a clock
cost of 13.84 mW (the pair search's keys and counts, the broadcast and the
row path among them).

The position words and the outer bank's occupancy come to 16.46 mW, just
short of the 16.57 mW needed. The arriving ranges take the sum to 21.85 mW,
5.28 mW (32%) past the target, which would leave about 60.7 mW. With the
issuing ranges as well the sum is 26.89 mW, 10.32 mW past it, about
55.7 mW. The position words and issuing ranges alone give 14.63 mW, or
17.60 mW before the cost of their gates. That is short of the target, as
the earlier estimate from r4's totals (15 to 17 mW) found. So the RTL
should gate, in this order, the position words, the outer bank's
occupancy, the arriving ranges and the issuing ranges. The margin of the
fourth covers the limits of the estimate listed below.

What the estimate leaves out
----------------------------

- Only the leaf level is priced. The 604 buffers above the leaves
  (15.09 mW) and the balancing loads (2.32 mW) stay as they are, although
  a tree with fewer leaf loads would need fewer of them.
- The load rate counts cycles in which a bank's value changes. A gate
  opens on the load condition of the RTL, which can be true with an
  unchanged value, so the true enable rate is at least the counted one.
- A 7-bit range takes two gates here. The two issuing ranges of one index
  load on the same condition (the copy, or a late count), so they can
  share three gates instead of four. That is 64 gates and about 0.37 mW
  less than the table gives.
- The gates' enable logic, and the wire from a feed buffer to its gates,
  are not priced.
- The workload is paced, with an event every 218 cycles. At saturated
  pacing (136 cycles) the load rates rise by about 1.6 times, which
  changes the savings of the first four candidates by less than 1%.
  Sign-off judges power on the paced workload.
- The SRAM power is what the kit's typical Liberty gives (an estimate, as
  sign-off notes), and activity comes from a run without cell delays, so
  glitch power is left out.

Running it
----------

After ``signoff run`` on a build, ``make power-breakdown`` runs the
workload waveform and the breakdown, and writes ``summary.txt``,
``units.tsv``, ``banks.tsv``, ``families.tsv``, ``registers.tsv``,
``clock_cells.tsv`` and ``instances.tsv`` under ``build/flow/reports/power``.
``make clock-latency`` and ``make clock-cells`` run the other two scripts.
The breakdown takes about 2 minutes, and each of the others under 1
minute.
