Floorplan check on a moved pin
==============================

``scripts/check_floorplan.tcl`` holds a placed database to the floorplan and
scan targets. This run shows it failing on a bad input. A copy of the placed
bring-up database was made with ``hit_inner_valid`` moved from the north edge
to the middle of the south edge, and the check was pointed at it::

    CHECK_DB=/tmp/bad_pin.odb make check-floorplan

It printed::

    check_floorplan: FAIL pin hit_inner_valid is on the south edge, the floorplan wants north
    check_floorplan: FAIL pin hit_inner_valid lies above macro u_middle_buffer/u_macro, not above a gap
    check_floorplan: FAIL hit_inner_* pins are not west of hit_outer_* pins
    check_floorplan: FAILED with 3 fault(s)

and make stopped with an error. On the unmodified database the same command
ended with ``check_floorplan: PASSED``.

The bring-up database came from a temporary top with the real ports, the seven
SRAM wrappers and stand-in logic; its figures are not the design's.
