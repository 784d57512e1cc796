Floorplan check on a scan enable from the wrong net
===================================================

``scripts/check_floorplan.tcl`` requires the scan enable pin (SCE) of every
scan flip-flop to trace back to the ``scan_en`` port through buffers and
the hold repair's delay cells only. This run shows the rule failing on a bad
input.

The input is the final database of a rebuild of release 1.0 from its tag
(commit ee6eb43, run r10). On it the rule passes for all 9,226 scan
flip-flops. The deepest enable path holds 12 cells, and one of them, that of
``g_engine[1].u_engine/s7_rounded[15]$_DFF_P__clone_3``, passes through two
``sg13g2_dlygate4sd3_1`` hold cells. A copy of the database was made with the
SCE pin of one flip-flop moved from its scan enable buffer net
(``g_engine[3].u_engine/net7504``) onto the ``scan_mode`` port's net. The
copy was written by these lines, run in ``openroad`` with GOOD_DB and BAD_DB
set::

    read_db $::env(GOOD_DB)
    set block [ord::get_db_block]
    set flop [$block findInst {g_engine\[3\].u_engine/s5_sum\[12\]$_DFF_P_}]
    set enable [$flop findITerm SCE]
    $enable disconnect
    $enable connect [[$block findBTerm scan_mode] getNet]
    write_db $::env(BAD_DB)

The check was pointed at the copy::

    CHECK_DB=build/bad_scan_enable.odb make check-floorplan

It printed::

    check_floorplan: ok   Metal5 straps of VDD and VSS cross every macro
    check_floorplan: FAIL scan enable of g_engine\[3\].u_engine/s5_sum\[12\]$_DFF_P_ does not come from scan_en
    check_floorplan: FAILED with 1 fault(s)

and make stopped with an error (``flow/flow.mk:76: check-floorplan``, exit
status 2). The chain checks still passed, since the flip-flop keeps its place
in its chain. On the unmodified final database the same command ended with::

    check_floorplan: ok   9 chains, lengths 1074 1075 1075 1075 1075 1075 1075 1075 240, 9226 scan flip-flops (387 register copies beside their originals), 7 synchronizer stages outside
    check_floorplan: PASSED

The check script is the one of commit 3274686, which is unchanged from
ee6eb43.
