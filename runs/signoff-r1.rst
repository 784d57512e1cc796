Sign-off of run r1
==================

``make signoff-full`` (``signoff run signoff/blackcap_rms.toml --record``,
signoff 1.6d) on the final layout of run r1: the frozen RTL of commit
4d23da2 through the stages of commit a26a7f6, with the routed ECO left out
(``runs/routed-first.rst``). It took 84 minutes, most of it in the kit's
DRC deck (5,022 s). The figures are in ``runs/signoff.csv``; the open items
are listed in ``signoff/pending``.

Verdict and checks, as printed (the open items' reasons omitted)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  bench        16 of 16 items passed, 29 s
    PASS  placement    3 of 3 items passed, 76 s
    PASS  structure    6 of 6 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 124 s
    PASS  grid         7 of 7 items passed, 208 s
    PASS  crossings    8 of 8 items passed, 214 s
    OPEN  antenna      0 of 1 items passed, 221 s
    PASS  macros       15 of 15 items passed, 275 s
    PASS  parasitics   3 of 3 items passed, 295 s
    OPEN  electrical   7 of 19 items passed, 297 s
    OPEN  slack        31 of 39 items passed, 302 s
    PASS  corners      12 of 12 items passed, 303 s
    PASS  mutants      2 of 2 items passed, 355 s
    PASS  gatesim      24 of 24 items passed, 368 s
    PASS  exceptions   3 of 3 items passed, 492 s
    OPEN  clocks       14 of 16 items passed, 493 s
    PASS  constrained  19 of 19 items passed, 493 s
    PASS  sdc          21 of 21 items passed, 495 s
    PASS  power        4 of 4 items passed, 694 s
    PASS  equiv        6 of 6 items passed, 698 s
    PASS  routing      6 of 6 items passed, 870 s
    PASS  ir           2 of 2 items passed, 943 s
    PASS  rtl          6 of 6 items passed, 1045 s
    PASS  lvs          12 of 12 items passed, 1449 s
    PASS  drc          3 of 3 items passed, 5022 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN blackcap_rms (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Figures::

    bench_engines=8 bench_decision_latency=146 bench_cycles=7354
    bench_event_interval=134.61 engine_cycles_per_event=1076.9
    synth_cells=65222 die_area_um2=3.2904e+06 core_area_um2=3.1867e+06
    cell_area_um2=1.311e+06 wire_length_um=7.9376e+06 power_mw=76.545
    period_ns=8.7 setup_slack_ns=-1.3897 hold_slack_ns=-0.23859
    timed_endpoints=40368 exceptions=12 excepted_endpoints=4074
    max_delays_ns=8.7

Open items
----------

``slack``, 8 of 39 items::

    setup/func/slow_1p08V_125C: -1.3897 ns, hit_middle_data[22] to u_event_ctrl/slot_busy[6]$_DFF_PN0_/D;
      1813 of 18498 endpoints miss, by 753.8 ns in all
    hold/func/slow_1p08V_125C: -0.23859 ns, u_ingest_outer/wr_data[1]$_DFF_P__clone_1/Q to
      u_outer_bank/u_macro_1/u_macro/A_DIN[1]; 64 of 18493 endpoints miss
    hold/func/typ_1p20V_25C: -0.088893 ns; 25 endpoints
    hold/func/fast_1p32V_m40C: -0.084445 ns, u_ingest_outer/wr_addr[10]$_DFF_P_/Q to
      u_outer_bank/u_macro_1/u_macro/A_ADDR[7]; 60 endpoints
    recovery/shift/slow_1p08V_125C: -0.21811 ns, trig_rst_n to u_seed_gen/issue_valid$_DFF_PN0__clone_1/RESET_B;
      8 of 1849 endpoints
    hold/shift/slow, typ, fast: -0.18277, -0.076822, -0.053895 ns,
      g_engine[3].u_engine/s5_sum[12]$_DFF_P_/Q to u_event_ctrl/g_queue[2].entry_hit_overflow[4]$_DFFE_PP_/SCD

Setup passes at the typical corner (+0.817 ns) and the fast corner
(+2.040 ns) on the same path.

``electrical``, 12 of 19 items; the same pins in both modes::

    slew/slow_1p08V_125C: 71 pins over; worst u_outer_bank/u_macro_1/u_macro/A_MEN 1.789 ns (at most 0.5952)
    capacitance/slow_1p08V_125C: 97 pins over; worst u_outer_bank/u_macro_2/u_macro/B_DOUT[24] 355.8 fF (at most 64)
    slew/typ_1p20V_25C: 8 pins over; capacitance/typ_1p20V_25C: 85 pins over
    slew/fast_1p32V_m40C: 5 pins over; capacitance/fast_1p32V_m40C: 69 pins over

``antenna``::

    nets: 10 nets break an antenna rule: engine_hit[1] on Metal2 at hold9696/A (ratio 237.04, at most 200.00),
      issue_seed[29] on Metal3 at u_bcast/g_group[1].stage_a_engine_fields[17]$_DFF_P_/D (ratio 206.07),
      u_pair_search/net3393 on Metal3 at u_pair_search/_35477_/A1 (ratio 255.62) and 7 more

``clocks``, 2 of 16 items::

    slew/func/typ_1p20V_25C: 638.18 ps (at most 150), u_ingest_middle/port_word[15]$_DFF_P_/CLK; 21 of 9019 pins over
    slew/shift/typ_1p20V_25C: the same

Passed items of note
--------------------

::

    drc    deck: ran 862 KLayout rules; 0 shapes of the database missing from the GDS
    lvs    top/blackcap_rms: compared 199723 instances, 74206 nets and 163 ports; 0 opens, 0 shorts
    ir     drop/VDD: 0.09225 % (at most 3), 1.11 mV; drop/VSS: 0.086333 %, 1.04 mV
           (ideal supplies at the 54 TopMetal2 pin shapes of each rail)
    power  total: 76.55 mW on the run test=workload,pace=paced, mode func, corner typ_1p20V_25C;
           100 % of 253039 pins annotated
    clocks port_skew/func/slow_1p08V_125C/trig_clk: 0.41314 ns (at most 0.5)
