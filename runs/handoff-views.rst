Hand-off views: names, parasitics and repeatability
===================================================

This record covers the hand-off views of release 1.0 as a receiver reads
them, and the flow changes that follow. The databases are those of run
r10, a rebuild of release 1.0 from its tag (commit ee6eb43). The changed
stages were run from copies of r10's databases at 4 threads.

Names with '/'
--------------

The two clock gates of release 1.0 whose names hold a '/' were cloned by
the tree builder, not by repair. They first appear in the tree stage's
database, and the builder lists their nets as clock nets of its own::

    [INFO CTS-0010]  Clock net "clonenet_1_g_engine\[2\].u_engine/pipeline_clk" has 20 sinks.
    [INFO CTS-0010]  Clock net "clonenet_1_u_ingest_outer/gated_clk" has 19 sinks.

The builder copies a gate whose registers lie in groups far apart.
``clone_1_u_ingest_outer/u_clock_gate/u_cell`` stands at (3,247, 726) um,
among 19 copies of the outer ingest's write address and data registers
that the clone stage put at their loads. The gate itself stands at
(873, 469) um. ``clone_1_g_engine[2].u_engine/u_clock_gate/u_cell`` clocks
20 of engine 2's own registers (``curvature`` and ``s8_curvature``) near
(2,140 to 2,278, 49 to 143) um. The builder has no option that keeps gates
whole. With every ``sg13g2_slgcp_1`` set dont_touch, a trial from r10's
clone database still cloned both gates and then stopped::

    [ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance u_ingest_outer/u_clock_gate/u_cell

The builder also names its buffers and nets after the clock net, with the
'/' escaped (``clkbuf_0_u_ingest_outer\/gated_clk``). Repair names its
cells inside the scope of the cells that they serve
(``u_outer_bank/gain4605``), as synthesis does. Repair cloned no gate in
any stage of r10: its "Cloned Gates" column reads 0 at placement, in the
clone stage, the tree repair, global route and the ECO.

The tree repair stage now renames the builder's cells and nets whose names
hold a '/', each '/' to '_', before it times anything. That is 964 names
on r10's tree database (952 on its final database). Every setup repair
after placement runs with ``-skip_gate_cloning``. The tree repair, rerun
from r10's tree database with the change, gave r10's figures (setup
-0.271 ns, TNS -0.3 ns at slow; hold +0.047 ns at fast; 74,686 cells). Its
cells, their masters and places, and every net's pins equal r10's once the
names are mapped.

The check
---------

``make check-views`` runs ``scripts/check_view_parasitics.tcl`` twice in
fresh OpenROAD sessions. One reads the views' netlist, as a receiver
would. The other reads the final database, as the views' Liberty models,
the routed ECO and the stage report are timed. Each reads the views' SPEF
of the slow and the fast corner. The check counts the nets that join a
driver to a load or a port and have no parasitics, and fails unless the
count is 0. The 535 drivers without load (the builder's dummy loads,
unused macro outputs and tie outputs) carry no wire and are left out.

On r10's final views, written by release 1.0's flow::

    check_view_parasitics: netlist, slow: 0 nets that carry wire have no parasitics (535 drivers without load left out)
    check_view_parasitics: database, slow: 2 nets that carry wire have no parasitics (535 drivers without load left out)
    check_view_parasitics: database, slow: no parasitics on clonenet_1_g_engine[2].u_engine/pipeline_clk
    check_view_parasitics: database, slow: no parasitics on clonenet_1_u_ingest_outer/gated_clk
    check_view_parasitics: FAILED at 2 corner(s), read from the database

The same views were then written from a copy of r10's final database with
the tree repair's renaming applied:

==========================  ==============  ==============
nets with wire and no       release 1.0     renamed
parasitics (slow / fast)    names
==========================  ==============  ==============
read from the netlist       0 / 0           0 / 0
read from the database      2 / 2           0 / 0
SPEF reader warnings in     37 / 37         0 / 0
the Liberty sessions
==========================  ==============  ==============

A receiver that reads the netlist with the SPEF, in OpenROAD or OpenSTA,
found parasitics on every net of release 1.0 too. The two nets were lost
where the database is read with the SPEF (STA-1650, "net
clone_1_u_ingest_outer/u_clock_gate/u_cell not found"). The LEF, both SDC
files and both Liberty models written from the renamed database equal
those of release 1.0's names byte for byte.

The views
---------

The views stage writes each view in a session of its own, into
``build/flow/views``:

=============================  ====================================================
file                           session
=============================  ====================================================
``blackcap_rms.lef``           abstract, with the netlist ``blackcap_rms.v``
``blackcap_rms_func.sdc``      func mode: its SDC read, then written by write_sdc
``blackcap_rms_shift.sdc``     shift mode: the same
``blackcap_rms_slow.lib``      slow corner alone, with ``blackcap_rms_slow.spef``
``blackcap_rms_fast.lib``      fast corner alone, with ``blackcap_rms_fast.spef``
=============================  ====================================================

Both written SDC files are complete: the port budgets name their
reference registers, ``g_engine[6].u_engine/curvature[0]$_DFF_P_/CLK`` for
trig_clk and ``u_handshake/held_table$_DFFE_PP_/CLK`` for ring_clk, and
source no helper. Read back in a fresh OpenSTA session with the views'
netlist and slow SPEF, the func file gives a setup WNS of +0.221 ns at
slow and the shift file +1.894 ns, with no warning. Release 1.0's views
already wrote each Liberty model in
a session of one corner. Its fast model gives ``dec_valid`` 1.842 ns from
clock to output at 1 fF, against 4.370 ns in the slow one. The five files
are listed under ``[[rebuilt]]`` in the sign-off configuration, and
``signoff validate`` reads it.

Repeatability
-------------

No written view holds a date, a user or a file path. Written twice from
one database, at 1 and at 4 threads, the LEF and both SDC files were
equal. Release 1.0's views stage and the new one wrote equal LEF and func
SDC files from r10's final database.

The SDC sessions read no parasitics, so the reference registers depend on
the netlist alone. The LEF and both SDC files written from r10's routed
database before the ECO equal those from its final database, although the
ECO added 14 port clock buffers and 3 trunk buffers and removed 16 tree
buffers.

The engine stage report and the cloned-register list now begin with a line
that names the script and the database, from the project's root
(``Generated by flow/per_stage.tcl (make stages) from build/flow/final.odb``).
The stage report written from a copy of r10's final database equals r10's
own below that line.

What was not run
----------------

Two full builds of one commit were not compared. The flow was not run
through from the tree stage with the changes: the renaming was shown on
the tree repair stage and applied to copies of the routed and final
databases. The builder still clones clock gates. Only the names are
changed.
