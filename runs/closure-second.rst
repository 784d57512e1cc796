Closure of the sign-off misses of r1: experiments and run r2
=============================================================

Run r1 ended SIGNOFF OPEN with four open checks: slack, electrical, antenna
and clocks. This record holds the experiments that decided the flow of run
r2 and the figures of r2 itself. Setup is at slow_1p08V_125C with 5%
derates and 0.26 ns uncertainty.

Wire model (run corr)
---------------------

``runs/correlation-r1.rst`` compares the flow's global-route estimate of r1
with sign-off's extraction net by net. Capacitance per um was the cause:
the platform gives Metal5 0.086 fF/um against 0.213 fF/um extracted, and
Metal4 is 28% low. ``flow/wire_model.tcl`` scales each layer per corner
(Metal2 to Metal5 by 1.05, 1.16, 1.38 and 2.48 at slow), sets the kit's
0.44 ohm/um and sign-off's cut resistances. On r1's global-route database
the estimate moves from -0.612 ns to -1.454 ns against sign-off's
-1.390 ns. Every stage from the floorplan on reads this model.

Repair at global route (run grt-rep)
------------------------------------

``flow/global_route.tcl`` with ``GRT_REPAIR = 1`` on r1's tree database,
with the platform's wire values (the model above did not exist yet), slow,
typical and fast corners loaded:

==================  ===========  ==========  =========  =========  ==========
step                setup (ns)   hold slow   hold typ   hold fast  electrical
==================  ===========  ==========  =========  =========  ==========
before repair       -0.612       -0.648      -0.253     -0.224     76
after repair        +0.077       +0.033      +0.078     -0.015     2
with 495 diodes     +0.081       -0.002      +0.031     -0.023     198
==================  ===========  ==========  =========  =========  ==========

The repair inserted 145 buffers for slew and capacitance, 18 for setup and
314 for hold. The diodes, each a load on its net, raised the electrical
violators from 2 to 198 (fanout of the pair search's gain buffers over 8,
slew). The stage now runs ``repair_design`` and hold repair again after the
diodes, and checks the antennas last.

Layer adjustments (run grt-adj)
-------------------------------

Global routing on the same database with adjustments of 0.65, 0.50, 0.15
and 0.15 on Metal2 to Metal5 (the placer's values) stopped with GRT-0116:
congestion left after 30 iterations. The routing stage keeps 0.40, 0.30,
0.10 and 0.10.

Stack channels (runs sc0 to sc3)
--------------------------------

``runs/stack-channel.rst``: placing the first stage of each stacked macro
pin in the channel cleared every outer-macro pin violation at global route,
but overflow rose from 99 to 237 in a global route without repair. The
option is off (``STACK_FIRST_STAGES = 0``); the macro-pin nets are left to
the repair at global route with the calibrated model.

Placement with the calibrated model (runs r2a, dpA, dpB)
--------------------------------------------------------

The first try of r2 (r2a) exported the three corners to every stage and
kept the guard that skips ``repair_timing`` when the worst path misses by
more than 6 ns. ``repair_design`` left -6.821 ns, through chains of up to
13 gain buffers (``sg13g2_buf_4``, fanout 8, 160 to 250 fF each) from
``u_seed_gen/issue_row_addr[2]`` into ``u_outer_bank``; the timing repair was
skipped and placement ended at -6.803 ns. r2a was stopped at global route.
From its global placement, with both corners only:

===  ===============================  ================  ===================
run  wire model at placement          after repair      placed, judged with
                                      design (ns)       the calibrated model
===  ===============================  ================  ===================
dpA  calibrated, guard 12 ns          -3.475            -1.130 (TNS -866)
dpB  platform values, guard 12 ns     -2.448            -1.538 (TNS -1,302)
===  ===============================  ================  ===================

The flow keeps the calibrated model from placement on and the guard at
12 ns, and loads the typical corner only after placement.

Clock slew at the typical corner
--------------------------------

In r1 the middle ingest's clock gate ``u_ingest_middle/u_clock_gate/u_cell``
stands at (1547, 764) um, west of the middle buffer, while its 49 registers
lie around that macro. The builder made no clusters behind the gate; its
H-tree branch points fell on the macro and two buffers were legalized
400 um south of their six registers at (2040-2075, 873-896) um, each
driving a net of about 1 mm. The slew there is high at every corner (400,
350 and 310 ps at slow, typical and fast at the placement estimate);
sign-off judges clock slew at the typical corner only. The tree stage now
moves each branch buffer to the centre of its loads, outside macros and
their halos, when it stands more than 50 um away, and reports clock-pin
slew at all three corners. On r1's clone database this cut the typical
pins over 150 ps from 53 (worst 460 ps) to 18 (worst 390 ps) at the
placement estimate.

Register cloning
----------------

The clone stage looked through buffers only, so ``u_pair_search/
inner_key_lo[5]`` showed 51 of its 129 loads (79 lie behind a synthesis
inverter) and kept a chain of six ``sg13g2_buf_4``. It now looks through
inverters, splits the loads at the median of the longer side until each
copy needs one buffer level (at most 64 loads and 700 um), and allows up to
24 copies. On r1's placement with wire capacitance x1.25 the five
pair-search groups moved from -0.166 to +1.969 ns (issuing_first) and
similar. ``remaining[*]`` and ``u_outer_bank/occupancy[*]`` are logic paths,
not register fanout, and are left to repair.

Run r2
------

RTL of commit ebb5787 (first words checked from registered header
fields); flow of commit e3c8ed5 up to the repair after the tree, and of
commit 3102a59 from global routing on. Synthesis to the repair after the
tree ran once; global routing stopped once with EST-0104 after
its repair and ran again with the fixed script. Setup is the flow mode's
(both clocks, scan paths open) unless named func.

==============  ===========================================================
stage           result
==============  ===========================================================
floorplan       die 3,592.64 x 915.86 um fixed; the present synthesis gives
                52.0% starting utilization inside it
placement       70,142 instances, 1,192,959 um2; setup -0.286 ns, TNS
                -13.0 ns (func +0.176 ns), with the calibrated wire model
clone           140 registers, 397 copies, at most 2 buffer levels from a
                copy to its loads; setup -0.035 ns, TNS 0.0
                (``build/flow/reports/cloned_registers.txt``)
clock tree      279 of 1,709 branch buffers moved, at most 715 um.
                ``trig_clk`` at slow: 8,999 registers, 3.144 to 4.040 ns
                (mean 3.435 ns); ``ring_clk`` 1.924 to 3.081 ns. Clock pins
                over 150 ps at the placement estimate: 15 at slow, 12 at
                typical (worst 210 ps, middle buffer clock pins), 2 at fast
repair          setup -0.085 ns, TNS -0.5 ns; hold +0.045 ns at fast;
                74,830 instances
global route    before repair: setup -0.266 ns, TNS -3.4 ns; hold -0.064,
                -0.065 and -0.095 ns at slow, typical and fast; 91
                electrical violators. After repair (275 buffers for slew
                and capacitance, 6 for setup, 85 for hold): setup
                +0.080 ns, hold +0.169, +0.112 and +0.053 ns, 1 electrical
                violator. With 592 diodes (30% ratio margin, 0 antenna
                violations left): setup +0.084 ns, hold +0.171, +0.114 and
                +0.055 ns; 0 slew, 1 capacitance and 144 fanout violators
                (the diodes count as loads); no overflow; 75,787
                instances; 1,474 s
detail route    a first start was stopped at 30% of its first pass (7,586
                violations there, against 8,199 at the same point of r1's
                first pass). Run again from the global-route database on
                12 threads: 44,894 violations after the first pass, 20,623,
                19,040, 645, then 0; 7,531,296 um of wire (Metal2 1.887 m,
                Metal3 2.515 m, Metal4 1.631 m, Metal5 1.498 m). 87
                antenna nets, 121 diodes, rerouted to 0 violations, 6
                antenna nets left; 3,746 s
ECO             extracted: setup -0.019 ns at slow (1 endpoint), hold
                -0.333 ns over the corners (270 endpoints at fast), 2
                capacitance violators with the diodes off their nets.
                3 buffers for capacitance, 1 pin swap for setup, 178 hold
                buffers: 181 cells, 180 nets rerouted (15,018 violations
                after the first pass, then 0). Two antenna rounds: 48 nets
                (68 diodes), 7 nets (12 diodes), 2 nets left. 3,234 s on 8
                threads
final           76,162 standard cells, 1,353,219 um2, 7 macros, 122,219
                fill cells. The flow's own extraction: setup +0.022 ns,
                hold +0.161 ns at slow in the func mode
==============  ===========================================================

Routed ECO
----------

The routed ECO ran twice on the same detail-route database.

The first (``flow/eco.tcl`` of commit e3c8ed5) counted 171 electrical
violators, 169 of them fanout: each was a net of eight logic loads with
antenna diodes added by global routing (``u_pair_search/gain3344``: 8
logic loads and 14 diodes). Sign-off counts logic loads only; in r1 its
worst fanout was 8 of 8 on the same kind of gain buffer. ``repair_design``
split those nets with 221 ``sg13g2_buf_1`` buffers sized for no wire. With
178 hold buffers it added 399 cells and rerouted 349 nets. Once routed the
new buffers drove up to 0.50 pF at slews of 2 to 3 ns: the flow's
extraction read setup -4.557 ns, TNS -3,016.9 ns, and 442 electrical
violators at slow. The run was stopped at the views.

The ECO now takes the 713 antenna diodes off their nets while it repairs
and puts them back on the same nets after it (commit e70efe2), so their
wires stay. The second run found 2 capacitance violators, a macro output
(``u_outer_bank/u_macro_1/u_macro/B_DOUT[9]``, 0.09 pF against 0.06 pF)
and one pair-search gate, and added 181 cells.

The hold misses of the routed database lie on the inputs of outer macros
0 and 1 (``A_BM``, ``A_ADDR``, ``A_DIN``): at slow the launching
register's clock arrives at 2.28 ns and the macro's at 3.16 ns, against a
macro hold time of 0.89 ns. Global routing had them at +0.053 ns (fast)
and better with its estimate of the clock wires.

The global-route stage stopped twice with EST-0104 (inconsistent
parasitics state): once at the estimate after the diodes, which passes
when ``check_antennas`` runs before it, and once in a second repair after
the diodes, which the stage no longer runs.

On r1's global-route database the same wire model read -1.454 ns before
repair; r2 reads -0.266 ns, after the clone stage's copies of the
pair-search keys and the registered first-word check.

Sign-off of r2, by class
------------------------

``signoff run signoff/blackcap_rms.toml --record`` on r2's final layout
(``runs/signoff-r2.rst``). Each class of r1's sign-off against r2:

==============  ==============================  ==============================  =========================================
class           r1 (sign-off)                   r2 (sign-off)                   cause fixed
==============  ==============================  ==============================  =========================================
slack           setup -1.390 ns (1,813          setup +0.022 ns, hold           wire model fitted to extraction; repair
                endpoints), hold -0.239 ns,     +0.044 ns over every corner     at global route on three corners; clone
                recovery -0.218 ns (shift)      and mode; 39 of 39 items        copies for the pair-search keys; the
                                                                                registered first-word check (ebb5787);
                                                                                the routed ECO with diodes off their nets
electrical      71 slew and 97 capacitance      19 of 19 items                  repair at global route with 10% margins;
                pins at slow                                                    the ECO's 3 buffers for capacitance
antenna         10 nets, 206 to 256             2 nets, 210.08 and 271.84       diodes at global route with a 30% margin
                                                                                and 5 iterations, one round in detailed
                                                                                routing, two in the ECO. Open: a scan
                                                                                link from engine 2 to engine 0 and a
                                                                                register copy's scan input
clocks          638.18 ps on 21 pins (typ)      152.39 ps on 2 pins (typ)       branch buffers moved to their loads.
                                                                                Open: one leaf of the outer ingest's
                                                                                gated clock drives two groups of
                                                                                registers 260 um apart
==============  ==============================  ==============================  =========================================

The two open classes are left for the next run, which also takes the RTL
of commit 5b338d9 (review row D). The leaf that breaks the clock slew
limit, ``clknet_4_4_0_u_ingest_outer/gated_clk``, is an sg13g2_buf_16 at
(411.8, 529.2) um driving ``u_ingest_outer/wr_data[3]`` and ``[4]`` near
(290, 722) um and three copies of ``port_word[9]`` near (488, 495) um: the
clone stage placed the copies at their loads, away from the other
registers of the gated clock, and the tree builder gave both groups one
leaf. The worse antenna net is a scan link between engines; the chains are
stitched by location but not kept inside one region (item 5 of the
closure plan).
