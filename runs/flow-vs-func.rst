Flow mode against func at placement
===================================

On release 1.0's placed database the flow mode read -1.166 ns of setup at
slow and the func mode -0.034 ns, on the same path,
``u_ingest_outer/port_word[7]`` into ``u_outer_bank/occupancy[438]``. The
placed database of run r10 (commit ee6eb43) was timed in all four
combinations of constraints and wire model:

========  ======================  ==========  ==========
SDC       wire model              WNS (ns)    TNS (ns)
========  ======================  ==========  ==========
flow      the flow's fitted model  -1.166      -828.556
func      the flow's fitted model  -1.166      -828.556
flow      the platform's values    -0.034      -0.151
func      the platform's values    -0.034      -0.151
========  ======================  ==========  ==========

The constraints make no difference; the free ``scan_en``, the ring period,
case analysis and ideal clocks do not change this path. The cause is the
report script: ``flow/placed_timing.tcl``, which writes the func and shift
reports at placement, read the platform's layer values and never applied
the flow's wire model (``flow/wire_model.tcl``), which raises signal wire
capacitance at slow by 1.11 x 1.12 = 1.243. Both reports show the same
cells, ideal clock and 0.260 ns of uncertainty::

    platform values:  2  0.395  1.018  0.898  0.898 ^ u_ingest_outer/port_word[7]$_DFF_P_/Q
                      8  0.233  0.210  1.407  2.306 ^ gain3909/X
                      8.113 data arrival; 8.079 required; -0.034 slack
    fitted model:     2  0.488  1.253  1.019  1.019 ^ u_ingest_outer/port_word[7]$_DFF_P_/Q
                      8  0.278  0.245  1.683  2.702 ^ gain3909/X
                      9.241 data arrival; 8.075 required; -1.166 slack

It is not a constraint error. The report script now applies the wire model
as every other stage does. On the same database it then gives -1.166 ns
(TNS -828.556 ns) in func, equal to the flow mode, and +3.714 ns in shift
(4.393 ns before).
