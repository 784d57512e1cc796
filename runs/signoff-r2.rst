Sign-off of run r2
==================

``signoff run signoff/blackcap_rms.toml --record`` (signoff 1.6d), run from a
checkout of commit e70efe2 on the final layout of run r2: the RTL of commit
ebb5787 through the flow of commits e3c8ed5 (to the repair after the tree),
81006d3 (global route) and e70efe2 (the routed ECO)
(``runs/closure-second.rst``). It took 114 minutes, most of it in the kit's
DRC deck (6,799 s), while other jobs shared the machine. The figures are
in ``runs/signoff.csv``.

Verdict and checks, as printed (the open items' reasons and notes omitted)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  bench        16 of 16 items passed, 31 s
    PASS  coverage     3 of 3 items passed, 34 s
    PASS  placement    3 of 3 items passed, 71 s
    PASS  structure    6 of 6 items passed, 92 s
    OPEN  antenna      0 of 1 items passed, 213 s
    PASS  crossings    8 of 8 items passed, 228 s
    PASS  grid         7 of 7 items passed, 239 s
    PASS  macros       15 of 15 items passed, 320 s
    PASS  mutants      2 of 2 items passed, 390 s
    PASS  parasitics   3 of 3 items passed, 400 s
    FAIL  electrical   19 of 20 items passed, 401 s
    FAIL  slack        39 of 40 items passed, 413 s
    PASS  corners      12 of 12 items passed, 415 s
    PASS  gatesim      24 of 24 items passed, 497 s
    PASS  exceptions   3 of 3 items passed, 662 s
    PASS  constrained  19 of 19 items passed, 663 s
    OPEN  clocks       14 of 16 items passed, 663 s
    PASS  sdc          21 of 21 items passed, 664 s
    PASS  power        4 of 4 items passed, 864 s
    PASS  equiv        6 of 6 items passed, 1020 s
    PASS  routing      6 of 6 items passed, 1043 s
    PASS  ir           2 of 2 items passed, 1187 s
    PASS  rtl          6 of 6 items passed, 1291 s
    PASS  lvs          12 of 12 items passed, 1908 s
    PASS  drc          3 of 3 items passed, 6799 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_engines=8 bench_decision_latency=146 bench_cycles=7374 bench_event_interval=134.61 synth_cells=65629 die_area_um2=3.2904e+06 core_area_um2=3.1867e+06 cell_area_um2=1.3532e+06 wire_length_um=7.5395e+06 power_mw=81.384 period_ns=8.7 setup_slack_ns=0.022343 hold_slack_ns=0.044187 timed_endpoints=41367 exceptions=12 excepted_endpoints=4176 max_delays_ns=8.7 engine_cycles_per_event=1076.9
    SIGNOFF FAIL blackcap_rms (not signed off): 25 passed; failed: slack, electrical; open: antenna, clocks; not applicable: frozen, rebuilt, levels, faults, record

The items of slack and electrical all passed. The two checks report FAIL
only because ``signoff/pending`` still held r1's rows for them ("nothing
fails under the pending row: remove the row"). Both rows are removed.

Timing checks with the present pending list
-------------------------------------------

``signoff run signoff/blackcap_rms.toml --only
antenna,parasitics,slack,electrical,clocks --out
/var/cache/blackcap/signoff-pending-r2``, same build, with the pending list
as committed::

    OPEN  antenna      0 of 1 items passed, 186 s
    PASS  electrical   19 of 19 items passed, 301 s
    PASS  parasitics   3 of 3 items passed, 303 s
    PASS  slack        39 of 39 items passed, 304 s
    OPEN  clocks       14 of 16 items passed, 537 s
    figures: period_ns=8.7 setup_slack_ns=0.022343 hold_slack_ns=0.044187
    SIGNOFF PARTIAL blackcap_rms (not signed off): 3 passed; open: antenna, clocks

Open items
----------

``antenna``::

    nets: 2 nets break an antenna rule:
      g_engine[2].u_engine/s3_pos_outer[1] on Metal4 at
        g_engine[0].u_engine/s3_pos_outer[5]$_DFF_P_/SCD (ratio 271.84, at most 200.00),
      clone_feed_net_197 on Metal3 at
        u_pair_search/middle_key_hi[5]$_SDFF_PP0__clone_1/SCD (ratio 210.08, at most 200.00)

``clocks``, 2 of 16 items::

    slew/func/typ_1p20V_25C: 152.39 ps (at most 150), u_ingest_outer/wr_data[3]$_DFF_P_/CLK;
      2 of 9243 pins over
    slew/shift/typ_1p20V_25C: the same

Passed items of note
--------------------

::

    ir     drop/VDD 0.887 mV (0.074 %), drop/VSS 0.935 mV (0.078 %) of 1.20 V
           (ideal supplies at the 54 TopMetal2 pin shapes of each rail)
    slack  the inner buffer's worst read path, B_DOUT[7] to
           u_seed_gen/inner_hit_c[7], +0.045 ns; the middle buffer's +0.589 ns
           (func, slow_1p08V_125C, sta.tsv)

The project's own checks on the same build (``make chain-flush
netlist-latency xcheck scan-capture check-final do-cloned-registers``,
from the same checkout): chain flush PASS (9 chains), netlist latency PASS
(9 cycles on all 8 engines, dr_cases' 45 records match), four-state check
PASS, scan capture PASS, cloned-register list written (140 registers, 397
copies). The floorplan and scan check failed at first on six register
copies whose scan enable passes a hold delay cell; with the check following
delay cells (commit after e70efe2) it passes: 9 chains of 1,074, 7 x 1,075
and 240 flip-flops, 9,236 scan flip-flops.
