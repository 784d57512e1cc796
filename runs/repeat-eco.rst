Repeatability of detailed routing and the routed ECO
====================================================

Two ``make signoff`` runs of the release 1.0 flow from a clean checkout
agreed up to the routed ECO's starting timing (+0.081 ns) and then ended
apart: run r4 with 75,664 final cells, +0.216 ns setup and +0.002 ns hold,
and a later run of commit 3274686 with 75,655 cells, +0.221 ns and
+0.003 ns. Run r10, a full build of commit ee6eb43, ended like the later
run at sign-off (75,655 cells, +0.221 ns setup, +0.003 ns hold). This record
reruns detailed routing and the ECO alone on r10's own input databases and
compares their outputs with r10's.

Method
------

Each trial ran one stage with the flow's own ``make`` command, at the
pinned thread counts (14 for detailed routing and the ECO, 8 for the
extraction), with OpenROAD 26Q2, from a copy of r10's input database:

==========  ==============================  ================================
trial       stage                           input
==========  ==============================  ================================
r10-d1      detailed routing                r10's global route database
r10-e1      ECO extraction and ECO, as      r10's detailed route database
            released (one report line
            added, see below)
r10-e2      ECO extraction and ECO, fixed   r10's detailed route database
r10-e3      the same as r10-e2              r10's detailed route database
==========  ==============================  ================================

The same OpenROAD wrote a DEF of every database. A script compared the
DEFs cell by cell (name, master, place, orientation) and net by net
(connections and every wire and via), and summed the routed wire. The
databases were also compared byte by byte, and the ids of every instance
and net were listed.

Detailed routing repeats
------------------------

r10-d1 wrote a detailed route database that is byte for byte equal to
r10's: 75,525 instances, 74,876 nets, 6,776,253 um of wire, 0 markers after
one antenna round. It ran for 2,058 s (r10's own: 2,141 s).

The ECO's extraction repeats as well. The SPEF of each corner equals r10's
except for its ``*DATE`` line.

The ECO does not repeat
-----------------------

From the same detailed route database and the same parasitics, r10-e1 and
r10 made the same repair. Both removed 16 tree buffers, added 59 cells,
and gave every repair cell the same master and place. Their logs are equal
up to the first line of the ECO's detailed routing::

    r10     [INFO DRT-0157] Number of guides:     709607
    r10-e1  [INFO DRT-0157] Number of guides:     709640

From there the routes differ on 1,320 nets, and the antenna rounds insert
other diodes::

    r10     [INFO GRT-0015] Inserted 65 diodes.   ... Inserted 13 diodes.
    r10-e1  [INFO GRT-0015] Inserted 60 diodes.   ... Inserted 2 diodes.

The 16 removed buffers account for the difference. The ECO takes each tree
buffer that the port-register clock buffers leave without a load off its
net, in the order of ``lsort -unique`` on a list of net handles. A handle
is a string that holds the object's address (for example
``_401b6019b2550000_p_odb__dbNet``), so that list sorts by address, and the
address changes from run to run with address-space randomization. In eight
fixed nets of the placed database, sorted this way in five sessions, one
session gave a different order. OpenDB gives a new object the id of the
object last removed, so the 16 repair cells that follow take the 16 freed
ids in another order. Two of the freed ids, with the cell that took each:

======  ======================================  ===============================
id      r10                                     r10-e1
======  ======================================  ===============================
72987   ``wire10636``                           ``hold10640``
73797   ``u_middle_buffer/load_slew10628``      ``u_pair_search/wire10626``
======  ======================================  ===============================

With the same cells under other ids, the incremental global route lays
other guides, and detailed routing and the antenna repair follow. In
r10-e1 the ECO printed each buffer that it removed. The order was not
that of the names, and the ids that the repair cells took show that r10
removed the buffers in yet another order.

Fix
---

The ECO now takes the emptied nets in the order of their names::

    foreach name [lsort -unique [lmap net $emptied {$net getName}]] {
      set net [$block findNet $name]

With the fix, r10-e2 and r10-e3 wrote databases that are byte for byte
equal, and so are their DEFs, their id lists and their parasitics (except
for the date line). The fix changes the order of removal, so its result is
not r10's.

==============================  ===========  ===========  ===========  ===========
figure                          r10          r10-e1       r10-e2       r10-e3
==============================  ===========  ===========  ===========  ===========
cells added by the repair       59           59           59           59
diodes inserted by the ECO      78           62           56           56
standard cells after the ECO    75,655       75,639       75,633       75,633
nets that differ from r10-e2    1,123        1,280        0            0
routed wire (um)                6,787,636    6,787,424    6,786,977    6,786,977
router's via count              613,503      613,549      613,562      613,562
flow's final setup, slow (ns)   +0.221       n/a          +0.219       n/a
flow's final hold, fast (ns)    +0.003       n/a          +0.003       n/a
ECO stage time (s)              1,732        1,462        1,065        1,985
==============================  ===========  ===========  ===========  ===========

The final figures come from the flow's finish and view stages, which ran
once on r10-e2 (on 4 threads). Its abstract LEF and its SDC equal r10's.
The stage times vary with the load: r10's ECO ran beside r10-d1, r10-e1
beside r10's sign-off, and r10-e3 beside another detailed routing run on
14 threads.

Not checked
-----------

- The finish and view stages were not run twice. Two full builds of one
  commit are still needed to show that they write the same views.
- Sign-off was not run on r10-e2.
- r4's databases were not kept, so r4's order of removal is not known.
  Its 9 extra cells fit 9 more diodes.
- Two runs of the fixed ECO agreed. That does not rule out another
  order that depends on the address and occurs rarely.
- The ECO stage's input hash includes the SPEF, whose ``*DATE`` line
  changes with each extraction. So the ECO stage always runs again after an
  extraction. The result does not depend on it.

In the flow of release 1.1
--------------------------

Commit b075216 removed the ECO's clock steps with the designed clock
distribution, and the removal of emptied tree buffers with them, so the
line above is no longer in ``flow/eco.tcl``. A search of ``flow/*.tcl``
found no other ``lsort`` over object handles: every other sort is over
names or numbers. Two full builds of one commit of release 1.1 are still
to be compared.
