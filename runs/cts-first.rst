First clock tree
================

The stages after placement (``flow/post.mk``: register cloning, clock tree,
repair after the tree, global and detailed routing, ECO, fill and GDS,
views, and the per-stage engine report) were brought up on the placed
database of ``build/flow`` (the RTL of commit 4d23da2). They are not yet part
of ``make``, and only the stages up to the repair after the tree have run.

The tree step reported, before the SDC is read again::

    Tree: setup WNS -2.362 ns at slow, hold WNS -2.208 ns at fast, before the SDC is read again

With ``::clock_tree_built`` set and the SDC read again, the repair gave::

    Repair: before, setup WNS -2.335 ns at slow, hold WNS -0.613 ns at fast
    [INFO RSZ-0046] Found 1085 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1109 hold buffers.
    Repair: setup WNS -0.135 ns, TNS -0.9 ns at slow; hold WNS 0.050 ns, TNS 0.000 ns at fast

=====================  ==============  ==============
figure                 after the tree  after repair
=====================  ==============  ==============
setup WNS, slow (ns)   -2.335          -0.135
hold WNS, fast (ns)    -0.613          +0.050
=====================  ==============  ==============

Global routing, detailed routing, the GDS, the views and a whole sign-off
run have not been run yet.
