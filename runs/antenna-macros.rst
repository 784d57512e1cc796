Antenna diodes at the macros: builds r15b, r16 and r17
=======================================================

The ``signoff`` command's antenna check runs ``check_antennas``, which sees
a macro only through its LEF. The own check ``make antenna-strict``
(``scripts/antenna_strict.sh``) runs the kit's antenna deck on the GDS in
a copy in which a diffusion, a driver or a diode, counts only from the
metal that joins it, and so sees the metal and the gates inside the SRAMs
(``doc/plan.rst``, Antenna diodes at the macros). Its limit is the deck's
cumulative ratio of 200 (rule Ant.b). The deck marks a gate once for each
layer at which its ratio is over the limit; the figures below count gates,
each at its highest cumulative ratio. A gate of two fingers gives two
markers at each layer.

Build r15b: the layout of commit a8fbbfa
----------------------------------------

r15b ran ``make finish`` of commit a8fbbfa in a fresh clone, at the same
thread counts as build r15 (8, and 14 for detailed routing and the ECO).
The RTL and flow files are those of r15; the two layouts were not
compared file by file.

``scripts/antenna_strict.sh`` on its ``final.gds``: KLayout ran 1,782 s
on 4 threads and the check failed, as it must on this layout: 178 markers
on 40 gates, highest ratio 262.7. The highest six gates, the faults at the
macro pins:

==========================  ================  ===========  =============
gate centre (um)            first layer over  ratio there  highest ratio
==========================  ================  ===========  =============
(1148.74, 732.42), 2 gates  Metal3            262.7        262.7
(1148.74, 727.97), 2 gates  Metal2            230.8        243.1
(347.21, 794.33), 2 gates   Metal3            229.8        232.0
(347.21, 648.71), 2 gates   Metal3            229.8        232.0
==========================  ================  ===========  =============

The first two lie in the inner buffer's macro, beside its pins
``B_ADDR[4]`` (net ``u_inner_buffer/net7651``) and ``B_ADDR[5]`` (net
``net4793``). The last two lie in the outer bank's macros 0 and 1 beside
``B_ADDR[0]``, which share the net ``u_outer_bank/net8961``. These are the
three nets whose faults, 264, 244 and 233 against 200, were measured on
another build of the same commit by the same deck; r15b reads 262.7, 243.1
and 232.0 on them. The other 32 gates read 200.1 to 215.1.

Build r16: commit 5ef9859, views 6f9adfc
----------------------------------------

r16 ran ``make gds`` of commit 5ef9859 in a fresh clone, at the same thread
counts, while r15b ran beside it. Its views were committed at 6f9adfc, and
``make signoff`` ran there.

- Global route: 1,972 macro diodes added after the repair (1,756 macro
  inputs, 216 cell inputs that macro outputs drive), each at 16.8 um from
  its pin on average and 47.8 um at most (under the inner buffer, where
  the rows are full). ``repair_antennas`` then found 422 violations by
  the LEF's rules (r15b: 426) and added 634 diodes in its first round.
  Setup at slow +0.110 ns after the repair and the macro diodes, +0.051
  ns with all diodes; hold at fast +0.049 ns; no overflow.
- Detailed routing: 0 markers after one antenna round.
- ECO: 7 macro diodes moved to the net of their pin, where the repair had
  put a buffer in front of it; 43 drivers over their capacitance limit
  buffered, 16 of them macro outputs, whose new buffers got 16 macro
  diodes. At the end 1,970 pins need a diode and none is without.
- ``make antenna-strict`` on its ``final.gds`` (1,775 s on 8 threads):
  24 markers on 6 gates, all at 201.7 from Metal4 up. The six are input
  gates of one flip-flop, ``u_outer_bank/occupancy[92]``, on one net of
  the standard-cell area, which r15b has at the same place and ratio. No
  gate of a macro, and no gate on a net of a macro pin, is over the limit.
  The check fails on these six gates.

``make signoff`` at 6f9adfc ran the ``signoff`` command on r16: SIGNOFF
FAIL, 27 checks passed (DRC 3 of 3 items in 5,745 s, LVS 12 of 12,
antenna 1 of 1 by ``check_antennas``, routing 6 of 6), and these fail:

- capacitance at slow, modes func and shift:
  ``u_outer_bank/u_macro_2/u_macro/B_DOUT[11]`` 69.3 fF and
  ``u_middle_buffer/u_macro/B_DOUT[9]`` 65.68 fF, against 64 fF. Each net
  carries one register and its macro diode; the ECO's capacitance check,
  on the slow extraction raised by 20%, did not flag them.
- setup, func, slow: -0.061 ns, ``u_pair_search/remaining[32]`` to
  ``remaining[17]``, 1 endpoint. The ECO read +0.103 ns after its repair.
- hold, func, fast: -0.003 ns, ``u_ingest_middle/wr_addr[1]`` to
  ``u_middle_buffer/u_macro/A_ADDR[1]``, 1 endpoint, and the hold goal of
  +0.010 ns with it. The ECO read +0.028 ns with every diode off its net
  and repaired no hold, since it repairs hold only below 0.

Power at the workload 53.03 mW (r15: 53.00 mW). Of the own checks that
follow the command, the chain flush passed (9 chains); the run was stopped
before the others.

Build r17: commits 4ca830b and 81e3c1e
--------------------------------------

r17 ran ``make gds`` in a clone at the path of r16's, in a copy of r16's
build folder, so that every stage up to detailed routing, whose files are
the same, was up to date and r16's routed database was its input. The two
ECO passes ran at commit 4ca830b (flow/eco.tcl, flow/post.mk). After them,
check_antennas read one net over the limit, ``u_middle_buffer/net9217``
into ``u_middle_buffer/u_macro/A_ADDR[7]`` at 251 against 200; the stage
``eco_antennas`` of commit 81e3c1e was added for it, and that stage and
every later one ran at 81e3c1e, whose ECO files equal 4ca830b's. The
views were committed at 4c3749b.

- ECO pass 1 (on r16's routed database): before, setup -0.222 ns at slow
  and hold +0.028 ns; after its repair, on its estimate of the new nets,
  setup +0.103 ns and hold +0.051 ns (hold repaired, since it was under the
  0.05 ns margin); 43 drivers buffered for capacitance, 87 cells added, 84
  nets routed again; antenna rounds gave 118, 15 and 5 diodes on nets
  within 30% of the limit, then found none.
- ECO pass 2 (on pass 1's database, extracted): before, setup +0.017 ns
  and hold +0.031 ns; after, setup +0.107 ns and hold +0.053 ns; 10
  drivers buffered for capacitance, ``u_outer_bank/u_macro_2/u_macro/B_DOUT[11]``
  among them (pass 1's wires beside it now extracted), 24 cells added, 23
  nets routed again; antenna rounds gave 84, 21, 12 and 1 diodes, and the
  fourth, the last allowed, left one net over the limit by
  ``check_antennas`` (above).
- eco_antennas: one round, 1 diode; then 0 nets over the limit by
  ``check_antennas``. 1,969 pins need a macro diode and none is without
  (16.8 um from the pin on average, 47.8 um at most).
- Run times, alone on the machine: ECO pass 1 299 s of extraction and
  5,150 s of repair and routing, pass 2 305 s and 6,793 s, eco_antennas
  649 s. Each router round after an antenna repair took 9 to 20 minutes.

``make antenna-strict`` on its ``final.gds`` (2,203 s on 8 threads, beside
the views and the ``signoff`` command): the check fails, 78 markers on 18
gates:

================================  ================  ===========  =============
gate centres (um), gates          first layer over  ratio there  highest ratio
================================  ================  ===========  =============
(1802.95, 711.17 to 712.98), 2    Metal3            240.1        240.1
(1812.63, 732.42 to 734.23), 2    Metal2            219.4        225.1
(526.62 to 535.55, y below), 6    Metal4            201.7        201.7
(2007.58 to 2008.24, y below), 4  Metal4            200.3        200.3
(1371.51, 386.58 to 388.22), 2    Metal4            200.2        200.2
(2133.38, 424.52 to 426.07), 2    Metal4            200.2        200.2
================================  ================  ===========  =============

The six gates at 201.7 lie between y = 507.56 and 509.52 um, the four at
200.3 between y = 292.02 and 293.62 um.
The first four gates lie inside the middle buffer's macro
``u_middle_buffer/u_macro``; the macro's nearest signal pins are
``A_CLK`` and ``A_ADDR[3]``, and the gates were not traced to a net. Its
address pins are where the ECO put hold buffers (5 in pass 1) and where
``eco_antennas`` gave ``A_ADDR[7]`` a diode. The six gates at 201.7 are
r16's, on the reset net ``u_outer_bank/net2094`` of
``u_outer_bank/occupancy[92]``: ``check_antennas`` reads 198.2 there on
Metal4 and the rounds at a 30% margin gave it no diode. The last eight lie
in the standard-cell area, under the pair search's flip-flop
``u_pair_search/inner_staged`` (its clone 5) and two of its gates
(``_23406_``, ``_22717_``), and are new in r17.

``signoff run signoff/blackcap_rms.toml --record`` at 4c3749b, with r16's
rows still in ``signoff/pending``: by the time this was written 26 checks
had passed (LVS 12 of 12 items, routing 6 of 6, antenna 1 of 1 by
``check_antennas``, IR drop, power, equivalence, gate-level bench among
them), and the DRC deck, the goals and the record had not finished.

- electrical, 15 of 19 items: capacitance at slow and typical, modes func
  and shift, fails on one pin, ``u_outer_bank/u_macro_1/u_macro/B_DOUT[1]``,
  71.52 fF at slow and 64.56 fF at typical against 64 fF. The net drives
  the ECO's capacitance buffer and its macro diode. In pass 2's extraction
  its wire was 28.5 fF (nominal); sign-off's extraction adds 24.6 fF of
  coupling to ``u_outer_bank/net8955`` and 17.0 fF to ``row_data[35]``,
  nets that the router rounds after pass 2's capacitance check moved
  beside it.
- slack, 39 of 41 items: the two failures are r16's pending rows for setup
  and hold, under which nothing fails now. Setup is +0.044 ns at slow
  (func) and hold +0.044 ns at fast, which meets the hold goal of +0.010
  ns; r16's -0.061 ns and -0.003 ns are gone, as are its two capacitance
  pins (``u_outer_bank/u_macro_2/u_macro/B_DOUT[11]`` was buffered in
  pass 2).

The nine other own checks passed on r17, run after the ``signoff``
command's timing: chain flush (9 chains), netlist latency (9 cycles on
all 8 engines), four-state, scan capture, floorplan (placed utilization
60.8%), cloned registers (132 registers, 449 copies), views with their
parasitics, latency spread (0.698 ns at slow, limit 1.18 ns) and clock
cells (3,613 on the clock nets before and after the ECO).
