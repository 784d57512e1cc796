Sign-off of run r4
==================

``signoff run signoff/blackcap_rms.toml --record`` (signoff 1.6d), run by
``make signoff`` at commit 3a0d4fc in a fresh clone of the repository with
an empty build folder and an empty ``signoff/pending``, on the final layout
of run r4: the RTL of commit 5b338d9 through the flow of commit 3a0d4fc
(``runs/closure-fourth.rst``). The command ran once, from 03:47 to 06:18
UTC: the flow took 87 minutes and the ``signoff`` command 60, most of it in
the kit's DRC deck (3,489 s). The figures are in ``runs/signoff.csv``, which
this run wrote. The sign-off of run r3 is in ``runs/signoff-r3.rst``.

Verdict and checks, as printed (notes omitted; the figures line wrapped)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  bench        16 of 16 items passed, 16 s
    PASS  placement    3 of 3 items passed, 48 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  coverage     3 of 3 items passed, 103 s
    PASS  antenna      1 of 1 items passed, 104 s
    PASS  crossings    8 of 8 items passed, 121 s
    PASS  grid         7 of 7 items passed, 123 s
    PASS  parasitics   3 of 3 items passed, 154 s
    PASS  electrical   19 of 19 items passed, 156 s
    PASS  corners      12 of 12 items passed, 158 s
    PASS  slack        39 of 39 items passed, 159 s
    PASS  macros       15 of 15 items passed, 173 s
    PASS  mutants      2 of 2 items passed, 217 s
    PASS  gatesim      24 of 24 items passed, 261 s
    PASS  exceptions   3 of 3 items passed, 275 s
    PASS  clocks       16 of 16 items passed, 275 s
    PASS  constrained  19 of 19 items passed, 275 s
    PASS  sdc          21 of 21 items passed, 276 s
    PASS  power        4 of 4 items passed, 376 s
    PASS  equiv        6 of 6 items passed, 474 s
    PASS  routing      6 of 6 items passed, 479 s
    PASS  ir           2 of 2 items passed, 528 s
    PASS  rtl          6 of 6 items passed, 616 s
    PASS  lvs          12 of 12 items passed, 919 s
    PASS  drc          3 of 3 items passed, 3489 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_engines=8 bench_decision_latency=146 bench_cycles=7374
      bench_event_interval=134.61 synth_cells=65416 die_area_um2=3.2904e+06 core_area_um2=3.1867e+06
      cell_area_um2=1.3491e+06 wire_length_um=6.7881e+06 power_mw=82.566 period_ns=8.7
      setup_slack_ns=0.21627 hold_slack_ns=0.001583 timed_endpoints=41333 exceptions=12
      excepted_endpoints=4180 max_delays_ns=8.7 engine_cycles_per_event=1076.9
    SIGNOFF PASS blackcap_rms: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Passed items of note
--------------------

::

    ir       drop 1.01 mV (0.084 %) on VDD, 1.80 mV (0.150 %) on VSS of 1.20 V
             (ideal supplies at the 54 TopMetal2 pin shapes of each rail)
    clocks   port skew 0.479 ns (at most 0.5); clock slew 85.6 ps (at most 150)
    slack    worst setup +0.216 ns, the inner buffer's read B_DOUT to
             u_seed_gen/inner_hit_c[7] (func, slow); worst hold +0.002 ns
             (fast, func and shift)

Read paths of the macros, worst at slow in func mode (``sta.tsv``):

==============================  ==========  ==========
macro                           r3 (ns)     r4 (ns)
==============================  ==========  ==========
u_inner_buffer                  -0.028      +0.216
u_middle_buffer                 +0.303      +0.447
u_cfg_regs/u_table              -0.012      +0.665
u_outer_bank/u_macro_3          n/a         +1.066
u_outer_bank/u_macro_2          n/a         +1.271
u_outer_bank/u_macro_0          n/a         +1.831
u_outer_bank/u_macro_1          n/a         +2.013
==============================  ==========  ==========

The worst path into a macro input is +1.833 ns (``u_seed_gen/issue_row_addr[2]``
into outer macro 2's B_ADDR[2]).

The project's own checks, run by the same ``make signoff`` after the
command (``make signoff-own``): chain flush PASS (9 chains of 1,074, 7 x
1,075 and 240), netlist latency PASS (9 cycles on all 8 engines; dr_cases'
45 records match), four-state check PASS, scan capture PASS, floorplan and
scan check PASS (placed utilization 62.5%, 9,226 scan flip-flops),
cloned-register list written (148 registers, 387 copies).
