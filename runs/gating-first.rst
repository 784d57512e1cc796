Clock gating: first builds of the gated RTL
===========================================

Two builds of the gated RTL were taken through the flow in trial folders,
each from an empty build folder. Neither is a release build, and sign-off
was run on them only in part (``signoff run signoff/blackcap_rms.toml
--only power,slack,clocks,electrical``).

Trial t2: commit 0c5c240, the gated RTL with release 1.0's tree stage
-----------------------------------------------------------------------

The flow of commit 0c5c240 keeps release 1.0's tree stage (the tree
builder, post-processed) and the routed ECO's clock steps; the clone stage
already copies gates with gated register copies. 949 gates in the RTL, 973
after the clone stage's gate copies.

==================================  ==================  ==================
figure                              release 1.0 (r10)   t2
==================================  ==================  ==================
power at the workload, typical      82.57 mW            55.54 mW
  clock group                       41.72 mW            35.27 mW
  sequential                        33.49 mW            13.17 mW
  combinational                     4.51 mW             4.24 mW
  macros                            2.85 mW             2.85 mW
clock network (tree, wire, sinks)   76.08 mW            48.67 mW
clock buffers and inverters; gates  2,322; 13           5,509; 973
clock wire                          237,927 um          187,785 um
registers behind a gate             2,056 of 9,233      7,037 of 9,272
register latency at slow, least /   2.463 / 3.020 /     2.668 / 3.150 /
mean / most                         3.649 ns            3.626 ns
spread                              1.187 ns            0.959 ns
setup at slow (sign-off)            +0.221 ns           -0.194 ns
hold, every corner and mode         +0.003 ns           +0.030 ns
electrical; clocks                  pass; pass          19 of 19; 16 of 16
final standard cells                75,655              71,273
==================================  ==================  ==================

The power, latency and clock-cell figures come from ``make
power-breakdown``, ``make clock-latency`` and ``make clock-cells`` on the
sign-off run's files; the clock cells of the detailed-route and final
databases are equal in t2. Setup misses on 13 endpoints, all on the
pair search's ``remaining`` flags: the enable of their gates comes from
``range_next``, about twelve gates deep through the seed generator, and the
worst path ends at ``u_pair_search/g_group[10].u_remaining_gate/u_cell/GATE``
(-0.194 ns) through an ``sg13g2_o21ai_1`` that drives 137 fF at 1.32 ns
of slew. The ``remaining`` flags load in 16% of the workload's cycles and
their clock cost was 0.48 mW in the baseline, so they went back to the
free clock in the RTL after this trial.

The tree builder gives each gated net a tree of its own: t2 has 5,509
clock buffers against 2,322 in release 1.0, and 2,662 of them are leaf
buffers below gates of six or seven registers.

Trial t3: the gated RTL with the designed distribution
------------------------------------------------------

Trial t3 ran the flow of commit b075216 (the designed distribution,
``CTS_GATE_FANOUT`` = 7, the ECO without clock steps) on the RTL of commit
0c5c240, which still gates the ``remaining`` flags. The tree stage copied
418 of the 973 gates at their register groups (1,100 copies, 2,073 gates).

==================================  ==================  ==================
figure                              release 1.0 (r10)   t3
==================================  ==================  ==================
power at the workload, typical      82.57 mW            50.25 mW
setup at slow (sign-off)            +0.221 ns           +0.031 ns
hold, every corner and mode         +0.003 ns           +0.021 ns
electrical                          19 of 19            19 of 19
clocks                              16 of 16            14 of 16
global route, setup / hold at fast  +0.080 / +0.029 ns  +0.106 / +0.051 ns
tree stage latency at slow          n/a                 2.439 to 3.312 ns
final standard cells                75,655              67,113
==================================  ==================  ==================

Sign-off's clock slew check fails at typical in both modes: 342 of 9,271
clock pins over 150 ps, the worst 516.62 ps at
``u_pair_search/g_group[10].remaining_bits[62]$_DFF_P_/CLK``. The cause is
not yet traced. Repair cells such as
``u_pair_search/g_entry[36].u_inner_gate_hi/wire7834`` carry a gate's
name, which suggests that repair buffered nets behind the gates as data
nets; this is to be checked on t3's databases. The sign-off goals were not
judged in this run: ``--only`` left out the bench that gives two of their
figures. The power (50.25 mW) is under the goal of 66.0 mW and the hold
(+0.021 ns) over 0.010 ns, but t3 is not signed off.

The clock slew failure, traced
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

t3's final database was read with sign-off's typical parasitics and the
func constraints, and the slew at every clock pin was listed with the cell
that drives its net. 349 pins are over 150 ps (sign-off counts 342 of its
own set). Every one is behind a clock gate's output or a leaf buffer; repair
buffered no gated net (no gated net has a load that is not a register).
The gates were grouped by their register count and by the half perimeter
of the gate and its registers:

==========  ========  ==================  ==========================
registers   gates     slew at typical     gates over 150 ps
==========  ========  ==================  ==========================
1 to 3      1,615     38 to 118 ps        0
4           372       at most 128 ps      1 (the far gate below)
5           14        at most 113 ps      0
6           262       at most 155 ps      5
7           199       at most 188 ps      44
==========  ========  ==================  ==========================

There are three causes:

- A gate with 6 or 7 registers is past the limit once its wire is added:
  ``CTS_GATE_FANOUT`` was 7.
- ``u_pair_search/g_group[10].u_remaining_gate`` stayed where placement had
  put it, 485 um from its four registers (517 ps): the tree stage moved
  only the gates that it copied. This gate is gone from the RTL since
  commit de1c578, but the fault was in the tree stage.
- Three leaf nets of the eighth tap each clocked five gates and, 190 um
  from them, two or three gate copies at the outer ingest's register
  copies (160 to 240 ps at those gates' clock pins).

The tree stage now moves every gate to the middle of its registers, gives a
gate at most 5 registers (``CTS_GATE_FANOUT``, and ``CLONE_GATE_SINKS`` in
the clone stage), and splits a leaf net whose loads span more than
``CTS_LEAF_SPLIT_SPAN`` = 120 um with a copy of its leaf buffer at each far
group (flow/cts.tcl). The tree stage's own report had shown the fault: 254
pins over 150 ps at typical with placement parasitics.
