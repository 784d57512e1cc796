Closure, fourth pass: run r4
============================

Run r3 ended SIGNOFF FAIL with two classes open: setup (-0.028 ns on 3
endpoints, all macro reads) and clock slew at the typical corner (239.38 ps
on 2 pins behind the ECO's port-register clock buffers). This pass finds
the cause of each on r3's databases, tries the fixes from r3's clone
database to global route, and then runs ``make signoff`` once, as r4, in a
fresh clone of the repository with an empty build folder. Setup is at
slow_1p08V_125C with 5% derates and 0.26 ns uncertainty; hold at the corner
named.

Setup: the macro reads
----------------------

Every failing endpoint of r3 was a macro read. A probe on r3's routed
database, with the ECO's extraction of that database at each corner, gave
each macro's worst path (ns; write: paths into the macro's inputs; read:
paths from its clock):

==============================  ==========  ===========  ==========  ==========
macro                           read setup  write setup  write hold  read hold
                                (slow)      (slow)       (fast)      (fast)
==============================  ==========  ===========  ==========  ==========
u_cfg_regs/u_table              +0.023      +3.919       +0.210      +2.358
u_inner_buffer                  -0.028      +2.285       -0.030      +2.586
u_middle_buffer                 +0.281      +1.937       +0.017      +2.241
u_outer_bank/u_macro_0          +1.009      +3.467       +0.042      +1.998
u_outer_bank/u_macro_1          +1.034      +3.469       +0.199      +2.010
u_outer_bank/u_macro_2          +0.432      +2.100       +0.126      +1.929
u_outer_bank/u_macro_3          +0.325      +2.167       +0.068      +2.065
==============================  ==========  ===========  ==========  ==========

The read is the binding path: a 512-word macro takes 6.65 to 6.76 ns from
clock to output at slow, of the 8.7 ns period. Sign-off's worst path shows
the cause: the inner buffer's B_CLK arrives at 3.524 ns, its capture
register ``u_seed_gen/inner_hit_c[2]`` at 2.724 ns. The tree builder
balances the macro trees to the latest registers with chains of delay
buffers: at the tree stage of r3 the macros were at 3.79 to 4.31 ns at
slow against a register mean of 3.580 ns. The macros' inputs had 1.9 ns
or more of setup slack and every read 1.9 ns or more of hold slack, so
the macros can be clocked earlier.

First attempt: the builder's ``-delay_buffer_derate`` at 0.4 and at 0.6
(from r3's clone database, commit 4fddb41 with the option added). Both
gave r3's macro latencies to the picosecond; the option does not act on
these chains.

Second attempt, kept (commit 1dd3e2f): after the tree, each buffer that
drives only macro clock pins, directly or through buffers, is fed from a
net further up its chain, within 200 um, so that its macros are clocked
``CTS_MACRO_ADVANCE`` = 0.3 ns before the register mean at slow. Run r4b
takes r3's clone database through the tree, its repair and global route
with it:

==============================  ===========  ===========
macro clock (slow, tree stage)  r3 (ns)      r4b (ns)
==============================  ===========  ===========
u_cfg_regs/u_table              4.004        3.257
u_inner_buffer                  4.285        3.445
u_middle_buffer                 3.793        3.672
u_outer_bank/u_macro_0          4.314        3.475
u_outer_bank/u_macro_1          4.311        3.472
u_outer_bank/u_macro_2          4.028        3.281
u_outer_bank/u_macro_3          4.189        3.442
register mean                   3.580        3.580
==============================  ===========  ===========

Three buffers were fed earlier and ten delay buffers removed. The middle
buffer moves least: the net above its tap brought it to 2.59 ns, further
from the target than 3.67 ns. The outer macro 3's own buffer had no net
within reach, but it hangs below the table's buffer and moves with it.

===============================  ====================  ====================
figure (slow unless named)       r3                    r4b
===============================  ====================  ====================
after the tree's repair          -0.720 ns, -7.8 ns    -0.271 ns, -0.3 ns
hold buffers, tree repair        1,077                 831
global route, before repair      -0.212 ns, -11.2 ns   -0.174 ns, -4.7 ns
global route, after repair       -0.035 ns, -0.1 ns    +0.111 ns, 0.0 ns
  hold at fast after repair      +0.050 ns             +0.052 ns
  with diodes                    -0.035 ns             +0.080 ns
overflow                         0                     0
===============================  ====================  ====================

A third idea was tried and dropped: leaving port registers uncloned, so
that they stay at their pins (run r4a, from r3's placed database). After
the tree's repair 1,158 endpoints missed setup (-0.820 ns, TNS -473.3 ns,
worst at the outer ingest's cloned clock gate), then -1.254 ns after 951
hold buffers, against 34 endpoints at -0.716 ns in r3. The outer ingest's
``port_word`` feeds the outer bank's logic 1,400 um west of the pins, and
only the copies reach it in time.

Clock slew: the ECO's port-register groups
------------------------------------------

In r3's ECO, 53 late port registers of the outer ingest were put into
groups of eight by nearest neighbours, and the last groups took what was
left: ``eco_port_clknet_5`` joined six registers at (1,500, 890) um with
two clones at (164, 320) um, 1,945 um of half perimeter, and its far
pins saw 239.38 ps at typical. A group now takes a neighbour only while
its half perimeter stays within ``CTS_LEAF_SPAN`` (150 um). On r3's routed
database (run r4c, the ECO stage alone) the same 53 registers form 13
groups of 2 to 7, and a single trunk buffer would then have driven 13
group buffers, over the fanout limit of 8. The groups of a feed net are
now taken in the order of x, eight at a time, each eight with a trunk
buffer of its own: 8 and 5 in r4c.

Run r4
------

``make signoff`` at commit 3a0d4fc, in a fresh clone of the repository
with an empty build folder, started once at 03:47 UTC and ended at 06:18
UTC with exit status 0: SIGNOFF PASS, and the project's own checks pass
(``runs/signoff.rst``). Every stage ran from the empty folder; nothing was
stopped or started again.

==============================  ==================  ====================
stage                           time                result
==============================  ==================  ====================
synthesis to detailed place     6.8 min             65,416 cells
clone                           2.2 min             148 registers, 387
                                                    copies; -1.166 to
                                                    -0.015 ns
tree                            1.6 min             3 macro clock buffers
                                                    fed earlier, 10
                                                    removed
tree repair                     2.6 min             -0.271 ns, TNS -0.3 ns;
                                                    hold +0.047 ns, 831
                                                    hold buffers
global route                    8.0 min             +0.111 ns after repair,
                                                    hold +0.052 ns; no
                                                    overflow
detailed route                  25.1 min            0 markers
ECO extraction                  3.7 min             +0.081 ns, hold -0.000
                                                    ns before the ECO
ECO                             22.8 min            59 cells added, 67 nets
                                                    routed again; 14 port
                                                    clock buffers, 3 trunk
                                                    buffers, 30 capacitance
                                                    buffers; no antenna
finish, views, stage report     14.5 min            flow's final timing
                                                    +0.216 ns, hold +0.050
                                                    ns (slow), +0.002 ns
                                                    (fast)
``signoff``                     60 min              SIGNOFF PASS, 29 checks
own checks                      3 min               6 of 6
==============================  ==================  ====================

The ECO's trunk buffers: 8 and 5 group buffers on the outer ingest's gated
clock, and 1 on engine 1's, for the last flip-flop of scan chain 2, which
drives ``scan_out[2]``. No macro clock buffer was needed: the macros'
clock pins saw 0.09 to 0.10 ns at typical.

Sign-off against r3:

==============================  ======================  ======================
figure                          r3                      r4
==============================  ======================  ======================
setup (func, slow)              -0.028 ns, 3 endpoints  +0.216 ns
hold (fast)                     +0.008 ns               +0.002 ns
clock slew (typical)            239.38 ps on 2 pins     85.6 ps
port skew                       0.496 ns                0.479 ns
inner buffer's read             -0.028 ns               +0.216 ns
middle buffer's read            +0.303 ns               +0.447 ns
table's read                    -0.012 ns               +0.665 ns
final cells, area               75,908, 1.354 mm2       75,664, 1.349 mm2
routed wire                     6.79 m                  6.79 m
power at the workload           82.81 mW                82.57 mW
==============================  ======================  ======================

The inner buffer's read gains 0.24 ns at sign-off, less than the 0.84 ns
by which its clock moved at the tree stage: the capture registers' own
latency and the wire differ from the estimate, and the ECO again buffered
three of its read-data pins for capacitance (``B_DOUT[3:5]``). The hold
margin at fast is thin (+0.002 ns at sign-off, +0.002 ns in the flow's own
final timing).
