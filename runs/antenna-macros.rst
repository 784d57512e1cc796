Antenna diodes at the macros: builds r15b and r16
==================================================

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
