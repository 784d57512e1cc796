Sign-off of run r3
==================

``signoff run signoff/blackcap_rms.toml --record`` (signoff 1.6d), run by
``make signoff`` from the checkout of commit d577d9d, with an empty
``signoff/pending``, on the final layout of run r3: the RTL of commit
5b338d9 through the flow of commit d577d9d (``runs/closure-third.rst``). It
took about 52 minutes, most of it in the kit's DRC deck (2,800 s). The
figures are in ``runs/signoff.csv``. The two failing checks are now listed
in ``signoff/pending``.

Verdict and checks, as printed (notes omitted; the figures line wrapped)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 14 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  coverage     3 of 3 items passed, 20 s
    PASS  placement    3 of 3 items passed, 48 s
    PASS  structure    6 of 6 items passed, 57 s
    PASS  antenna      1 of 1 items passed, 99 s
    PASS  crossings    8 of 8 items passed, 114 s
    PASS  grid         7 of 7 items passed, 117 s
    PASS  macros       15 of 15 items passed, 147 s
    PASS  parasitics   3 of 3 items passed, 178 s
    PASS  electrical   19 of 19 items passed, 181 s
    PASS  corners      12 of 12 items passed, 183 s
    FAIL  slack        38 of 39 items passed, 184 s
            fail setup/func/slow_1p08V_125C: -0.028009 ns (at least 0), 
      u_inner_buffer/u_macro/B_DOUT[2] to u_seed_gen/inner_hit_c[2]$_DFF_P_/D; 3 of 18928 endpoints miss, 
      by 0.04369 ns in all
    PASS  mutants      2 of 2 items passed, 196 s
    PASS  gatesim      24 of 24 items passed, 231 s
    PASS  exceptions   3 of 3 items passed, 293 s
    PASS  constrained  19 of 19 items passed, 293 s
    FAIL  clocks       14 of 16 items passed, 293 s
            fail slew/func/typ_1p20V_25C: 239.38 ps (at most 150), 
      u_ingest_outer/port_word[7]$_DFF_P__clone_1/CLK; 2 of 9233 pins over
            fail slew/shift/typ_1p20V_25C: 239.38 ps (at most 150), 
      u_ingest_outer/port_word[7]$_DFF_P__clone_1/CLK; 2 of 9233 pins over
    PASS  sdc          21 of 21 items passed, 294 s
    PASS  power        4 of 4 items passed, 346 s
    PASS  equiv        6 of 6 items passed, 430 s
    PASS  routing      6 of 6 items passed, 433 s
    PASS  ir           2 of 2 items passed, 468 s
    PASS  rtl          6 of 6 items passed, 521 s
    PASS  lvs          12 of 12 items passed, 748 s
    PASS  drc          3 of 3 items passed, 2800 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_engines=8 bench_decision_latency=146 bench_cycles=7374 
      bench_event_interval=134.61 synth_cells=65416 die_area_um2=3.2904e+06 core_area_um2=3.1867e+06 
      cell_area_um2=1.3544e+06 wire_length_um=6.7903e+06 power_mw=82.807 period_ns=8.7 
      setup_slack_ns=-0.028009 hold_slack_ns=0.007946 timed_endpoints=41328 exceptions=12 
      excepted_endpoints=4170 max_delays_ns=8.7 engine_cycles_per_event=1076.9
    SIGNOFF FAIL blackcap_rms (not signed off): 27 passed; failed: slack, clocks; not applicable: 
      frozen, rebuilt, levels, faults, record

Passed items of note
--------------------

::

    ir       drop 1.00 mV (0.083 %) on VDD, 1.81 mV (0.151 %) on VSS of 1.20 V
             (ideal supplies at the 54 TopMetal2 pin shapes of each rail)
    clocks   port skew 0.496 ns (at most 0.5)
    slack    the middle buffer's worst read, B_DOUT[7] to
             u_seed_gen/middle_hit_c[7], +0.303 ns (func, slow, sta.tsv)

The project's own checks on the same build (``make signoff-own``, started
while the sign-off command ran): chain flush PASS (9 chains of 1,074, 7 x
1,075 and 240), netlist latency PASS (9 cycles on all 8 engines; dr_cases'
45 records match), four-state check PASS, scan capture PASS, floorplan and
scan check PASS (placed utilization 62.6%, 9,226 scan flip-flops),
cloned-register list written (148 registers, 387 copies).
