First routed run
================

Run r1 takes the frozen RTL (commit 4d23da2) through every stage to the GDS
and the hand-off views, and through a whole sign-off run. The stages up to
detailed routing are those of commit 9be7761 with the thread and antenna
settings of commit b499cd8; the finish, views and stage report are those of
commit a26a7f6, run as ``make gds-routed``, which leaves the routed ECO out.

How it was run
--------------

- ``make gds`` ran synthesis (up to date from p3), floorplan, pins, scan,
  power grid, global and detailed placement, cloning, the clock tree, its
  repair and global routing.
- The detail-route database is the output of ``flow/detail_route.tcl`` with
  the stage's settings (6 threads, one antenna round), run in a session
  started by hand on a global-route database of the same inputs, whose log
  equals the run's line for line. It was copied in with the stamp that
  ``flow/run_stage.sh`` computes for those inputs. A run from an empty
  build folder computes it in the stage itself.
- ``make gds`` then ran the ECO (below), which was stopped.
- ``make gds-routed`` filled the routed database, streamed the GDS, drew
  ``doc/images/routed.png`` and wrote the views and the stage report.
- ``make signoff-full`` ran every sign-off check and wrote
  ``runs/signoff.csv``.

Stage by stage
--------------

Setup is at slow_1p08V_125C, hold at fast_1p32V_m40C.

==============  ===========================================================
stage           result
==============  ===========================================================
placement       69,507 instances, 1,175,911 um2; setup -0.189 ns, TNS
                -26.7 ns (limit -0.44 ns); the channel blockages cost
                0.229 ns against p3
clone           129 registers, 197 copies; setup +0.048 ns, TNS 0
                (``build/flow/reports/cloned_registers.txt``)
clock tree      ``trig_clk``: 8,775 registers, latency 3.061 to 3.709 ns at
                slow (mean 3.309 ns); macro clock pins 3.329 to 3.708 ns.
                ``ring_clk``: 244 registers, 1.467 to 2.184 ns
repair          setup -0.119 ns, TNS -0.1 ns; hold -0.008 ns; 73,760
                instances
global route    no overflow; 9,637,610 um; setup -0.612 ns, TNS -10.4 ns;
                hold -0.224 ns; 476 diodes in four rounds
detail route    0 markers; 7,937,595 um of wire, 649,328 vias; 120 antenna
                violations, 10 after one round of diodes; 74,412 instances
extraction      setup -1.375 ns, TNS -553.6 ns (1,813 endpoints at
                sign-off); hold -0.291 ns, TNS -43.3 ns; 430 slew,
                capacitance and fanout violations
final           74,405 standard cells, 1,311,027 um2, 125,311 fill cells
==============  ===========================================================

Why setup fell after routing
----------------------------

The worst paths at sign-off run through fanout trees that detailed
placement built by gain on the flow's wire model. In the pair search one
key bit reaches its loads through six ``sg13g2_buf_4`` in series, each
driving 250 to 380 fF of extracted wire and 0.6 to 0.78 ns slow. The wire
model of placement and global routing gave these nets far less load. The
worst path overall is still ``hit_middle_data[22]`` into the event
controller's ``slot_busy`` (-1.390 ns at sign-off).

The routed ECO that was stopped
-------------------------------

``flow/eco.tcl`` read the extracted parasitics of both corners and repaired
in this order::

    repair_design: 31 slew, 254 fanout, 106 capacitance violations; 311 buffers in 386 nets
    repair_timing -setup: 1,059 endpoints; 119 cells upsized, 41 pin swaps;
      WNS -0.230 ns, TNS -3.1 ns, 7 endpoints left (RSZ-0062)
    repair_timing -hold: 591 endpoints; 423 hold buffers; WNS +0.050 ns
    ECO: 734 cells added, 868 nets to route again

Its detailed route then reported 26,577 violations at 30% of the first
pass, 18 minutes in: the new cells sit on the wires of their neighbours,
and the router tears up most of the design. That reroute did not fit the
run, so the ECO was stopped and left out. Placing the ECO's cells where no
wire runs, or routing the ECO at global route before detailed routing, is
the next step.

Sign-off
--------

See ``runs/signoff-r1.rst`` for the excerpts of the whole run.
