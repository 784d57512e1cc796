Floorplan fit check on a narrow core
====================================

The floorplan script computes the width of the macro row with its gaps and
stops when the row does not fit the core. This run shows the check failing.
It was made on the flow's bring-up netlist, before the top-level RTL existed,
with the starting utilization raised from 52% to 60% to narrow the core::

    make floorplan CORE_UTILIZATION=60 FLOW_BUILD=build/flow-fitcheck

The script printed::

    Outline: core 2776.80 x 695.52 um (1.931 mm2) at 60% utilization, aspect 3.99
    Fit: macro row 2827.52 um (end stacks, centre row, 4 gaps of 50.0 um, halo 10.0 um) in core width 2776.32 um
    ERROR: macro row 2827.52 um does not fit the core width 2776.32 um
    == floorplan: FAILED after 4 s

At the specified 52% the same netlist gave a core of 2,982 x 745 um, and the
row fitted with 155 um to spare.

========================  ==========  ==========
Run                       52%         60%
========================  ==========  ==========
Core width (um)           2,982.24    2,776.32
Macro row (um)            2,827.52    2,827.52
Result                    fits        stops
========================  ==========  ==========

The outline is fixed from the synthesized area of the real RTL at RTL freeze;
these figures come from the bring-up netlist and are not the design's.
