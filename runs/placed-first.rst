First placed runs of the full RTL
=================================

Run p1 placed the first full RTL, from the working tree just before commit
bdf0dfd. Its worst setup path at
the slow corner ran inside the pair search, from a window key register to a
range table register::

    Startpoint: u_pair_search/middle_key_lo[5]$_SDFF_PP0_
    Endpoint: u_pair_search/issuing_first[11]$_DFFE_PP_
    ...
    -9.906   slack (VIOLATED)

The path compared one key with all 64 held positions, counted the result,
and fanned it out to 128 range registers in the same cycle, through eleven
levels of fanout buffers. The search was restructured (commit 3fdde46) so
that the count and the fan-out are registered apart.

Run p2 placed commit 3fdde46. The worst paths are now of two kinds::

    Startpoint: u_pair_search/table_loaded$_DFF_PN0_
    Endpoint: u_seed_gen/current_end[6]$_DFFE_PP_
    -1.341   slack (VIOLATED)

    Startpoint: hit_middle_data[1] (input port clocked by trig_clk)
    Endpoint: u_pair_search/middle_key_hi[4]$_SDFF_PP0_
    -1.222   slack (VIOLATED)

The first reads a range table through a 64-way AND-OR selected in the same
cycle as the seed generator decides the next middle hit; the wires of the
table give slews of 1.0 to 1.8 ns on its NAND4 and NOR4 gates. The second
subtracts the window bounds from the port word in the cycle it arrives,
after the 3.9 ns input delay. About 200 endpoints fail, all in the pair
search and the seed generator.

=====================  ========  ========
figure                 p1        p2
=====================  ========  ========
instances              76,515    70,697
cell area (mm2)        1.117     1.183
setup WNS (ns)         -9.906    -1.341
setup TNS (ns)         -27,054   -271.4
hold WNS, fast (ns)    -0.175    -0.186
=====================  ========  ========

Hold is before the clock tree and hold repair, so its figure is not judged
here.
