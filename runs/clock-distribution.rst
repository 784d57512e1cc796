Clock distribution: the designed tree against release 1.0's
============================================================

Runs c0 and c1 take release 1.0's clone database (run r10, commit ee6eb43)
through the tree stage, its repair and global route, at 4 threads; neither
was routed in detail. c0 runs release 1.0's tree stage. c1 runs the
designed distribution of ``flow/cts.tcl``: a trunk of five
``sg13g2_buf_16`` from the ``trig_clk`` pin to the middle of the core at
the mean register height (y = 396 um), a spine halved three times to one
tap in each eighth of the strip (about 447 um wide), so that every tap sees
nine buffers and 3,348 um of trunk and spine; the builder's leaf trees
below the taps (``clock_tree_synthesis -clk_nets`` with the taps held in
place); every clock gate with more than ``CTS_GATE_FANOUT`` registers or
registers over 60 um copied at its register groups; and each macro fed from
a tap by a run of its own with delay buffers toward
``CTS_MACRO_ADVANCE`` = 0.3 ns. c1 used ``CTS_GATE_FANOUT`` = 5 on the
RTL of release 1.0 (686 gate copies, 697 gates). Tree-stage figures are
after the tree repair, with placement estimates. Power is
``report_power -corner typ`` with default activity, which shows the tree's
own power, not what gating saves.

=========================================  ==================  ==================  ===================  ===================
figure                                     c0, tree            c1, tree            c0, global route     c1, global route
=========================================  ==================  ==================  ===================  ===================
register latency at slow, least / mean /   3.253 / 3.580 /     2.409 / 2.801 /     2.502 / 3.011 /      2.182 / 2.564 /
most (ns)                                  4.684               2.921               3.692                2.806
spread at slow (ns)                        1.431               0.512               1.190                0.624
skew within a region (ns)                  0.42 to 1.23        0.29 to 0.36        0.22 to 1.16         0.23 to 0.62
region means (ns)                          3.50 to 3.82        2.64 to 2.88        2.93 to 3.06         2.43 to 2.67
port registers about the mean, slow (ns)   -0.149 to +1.104    -0.256 to +0.105    -0.063 to +0.681     -0.257 to +0.121
port registers about the mean, fast (ns)   -0.103 to +0.663    -0.109 to +0.063    -0.031 to +0.341     -0.110 to +0.063
clock-path derate on the 20 worst setup    0.283 / 0.371       0.239 / 0.263       0.242 / 0.273        0.150 / 0.207
endpoints a group, mean / most (ns)
trig_clk buffers and inverters / gates     2,254 / 13          1,750 / 697         same                 same
trig_clk wire (um)                         n/a                 n/a                 193,270              159,487
clock power at typical (mW)                49.1                47.0                49.9                 47.7
setup WNS at slow (ns)                     -0.271              -0.061              +0.080 with diodes   +0.086 with diodes
hold WNS slow / typ / fast (ns)            0.074 / 0.077 /     0.155 / 0.095 /     0.147 / 0.092 /      0.179 / 0.103 /
                                           0.047               0.050               0.029                0.051
clock slew at typical (ns)                 0.210, 8 pins over  0.190, 1 pin over   0.110                0.140
                                                               (ring_clk)
gate enables, setup slow / hold fast (ns)  0.046 / 0.141       0.082 / 0.550       0.233 / 0.372        0.086 / 0.370
macro advance at slow (ns)                 -0.09 to 0.32       0.32 to 0.42        -0.02 to 0.38        0.31 to 0.46
macro reads, setup / hold at fast (ns)     0.005 / 1.654       0.409 / 1.619       0.259 / 1.638        0.391 / 1.605
macro writes, setup / hold at fast (ns)    0.864 / 0.054       0.687 / 0.051       1.638 / 0.054        1.591 / 0.051
=========================================  ==================  ==================  ===================  ===================

Left open by these runs: the leaf trees below the taps are not padded to
one depth, so the region means differ by 0.235 ns at global route; the
worst setup endpoint of c1 is the clock-gating check of a copy of the outer
ingest's gate, 1.1 mm west of the ingest (+0.086 ns); 154 of the 697 gates
drive one register; the trunk and spine ran mostly on Metal3 (8,698 of
11,686 um), and a trial with the clock layers set to Metal4 and Metal5 was
taken only to global route before repair; the macro advance moves in steps
of one delay buffer (0.185 ns); no reset tree is built. The gated RTL and
detailed routing were not run in c0 or c1.
