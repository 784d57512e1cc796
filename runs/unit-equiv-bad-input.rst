Unit equivalence check: bad inputs
==================================

``tests/run_unit_equiv.sh`` (``make unit-equiv``) simulates each unit that
changed since release 1.0 beside its release version
(``tests/fixtures/release-1.0/``) inside the bench, drives the release
version from the live unit's inputs, and compares every output of the two
on each falling clock edge. It was run twice with one enable changed, each
time with ``UNIT_EQUIV_REPLACE="rtl/NAME.sv=PATH"`` naming the changed
copy. Both runs failed, as they must.

1. In ``bc_pair_search`` the issuing ranges' load,
   ``copy_now | (late_count & counted_entry[index])``, was cut to
   ``copy_now`` (design review, row PR-1). Result: FAIL, 23 of 25 runs
   failed. The bench failed the same 23. The runs ``overflow`` and
   ``out_of_order`` at ``skew_middle`` pacing never take the late path.
   From the workload run::

       unit_equiv: MISMATCH bc_pair_search port range_first at clk cycle 2808 (24438.3 ns): release 1.0 gives 'h3f, the unit gives 'h0
       BENCH FAIL record 0: got 43ff4817c0, expected 03ff4817c0 (tag 0)

2. In ``bc_reduce`` the decision record's load, ``if (end_pipe[LAST_DELAY])``,
   was made ``if (1'b1)``, as a record gate that is always open would act.
   Result: FAIL, 25 of 25 runs failed, while the bench passed all 25. From
   the workload run::

       unit_equiv: MISMATCH bc_reduce port dec_record at clk cycle 2705 (23542.2 ns): release 1.0 gives 'h0, the unit gives 'h7c00c0
       bc_reduce clk: 7373 cycles compared on 2 outputs, 866 with an output change, 4648 mismatches

The second case changes ``dec_record`` only in cycles without ``dec_valid``,
which the interface leaves undefined, so the bench cannot see it; the
unit check compares every cycle and does.

Limits of the check: Verilator is two-state, so both copies start from
zeros, and the monitor forces each reset synchronizer's output high until
0.5 ns so that every unit sees a falling reset edge before the bench's
reset. Another power-up state is not checked. The comparison is made once a
cycle. ``scan_en`` stays low in every bench run, so scan shift is not
compared; ``scan_mode`` is.
