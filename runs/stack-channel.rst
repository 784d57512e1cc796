Stack channel placement
=======================

Sign-off of run r1 at the slow corner found 71 slew and 97 capacitance
violations on the outer macro pins (worst ``u_outer_bank/u_macro_2/u_macro/B_DOUT[24]``
at 355.8 fF against 64 fF, and ``u_outer_bank/u_macro_1/u_macro/A_MEN`` at
1.789 ns). The soft blockage over each 80 um pin channel kept the drivers
and capture registers out, so they stood at the channel's open end or under
the lower macro. The read data of O2 left the channel to the west and came
back east under O3, and the write data, byte masks and addresses were shared
by all four outer macros from one driver in the centre.

Four placements were compared. Each started from the pdn database of r1
(``4_pdn.odb``) and ran global placement and detailed placement with the
flow settings (4 threads). Global routing followed with the layer
adjustments and 30 congestion iterations of the flow, allowing congestion,
and without clone, clock tree or repair, so clocks are ideal. Run sc0 is the
detail-place database of r1 itself, routed the same way. Capacitance is
measured at global route with the wire capacitance scaled by 1.12, as sign-off
does at slow. Violators come from ``report_check_types -max_slew
-max_capacitance -violators`` with that scaling.

===  =================================================  ========  ==============================  =========================  ==========================  ===================
run  channel                                            overflow  worst outer-macro pin net (fF)  outer-macro pin violators  all macro pins, slew / cap  setup WNS (ns)
===  =================================================  ========  ==============================  =========================  ==========================  ===================
sc0  soft blockage (r1)                                 99        613 (O2 B_DOUT[16])             93                         31 / 79                     -0.964
sc1  partial blockage, 30% density                      not run   371 at placement                170 at placement           145 / 25 at placement       -1.522 at placement
sc2  soft, first stage at pin, buffer per stack         215       182 (O1 A_ADDR[2], 763 um)      0                          3 / 13                      -1.476
sc3  soft, first stage at pin, buffer per 100 um group  237       under 109                       0                          3 / 15                      -1.115
===  =================================================  ========  ==============================  =========================  ==========================  ===================

Setup WNS is at slow with ideal clocks and the 1.12 wire scaling. Without
the scaling it is -0.819 ns in sc2 and -0.497 ns in sc3 (TNS -18.5 and
-7.4 ns). Detailed placement reported -0.353 ns (sc2) and -0.352 ns (sc3)
against -0.189 ns in r1.

Run sc1 placed no cell in either channel: detailed placement treats a
partial blockage as a full one and moved every cell that global placement
had put there (maximum displacement 287 um against 53 um in r1), so even the
repair buffers that r1 had in the channels (115 and 60 cells) were lost. Its
global route was not run.

In sc2 and sc3 the proc ``place_channel_stages`` in
``flow/global_place.tcl`` runs after the first global placement. It moves
the capture register of each read-data pin, and the driver of a pin group
that serves one stack alone, into the channel at the pin; a net that also
reaches the other stack or other logic gets a ``sg13g2_buf_4`` per stack
(sc2) or per group of pins within 100 um (sc3). These cells are fixed while
the chains are stitched and released for legalization. In sc3 every pin of
an outer macro has a cell within 90 um after global placement, against up to
2,836 um in r1; 244 cells are moved, 108 of them buffers. No outer macro pin
violates slew or capacitance at global route. The remaining macro-pin
violators are on the correction table (9), the inner buffer (3) and the middle
buffer (6), which are not stacked.

The overflow of the short flow is not zero in any run, the reference
included. In sc0 the 99 overflows lie in the centre (x from 1,600 to
2,800 um) except 6 over the east stack. In sc3 there are 237: 191 in the
centre, mainly from x = 2,400 to 2,800 um west of the east stack, and 40
over the east stack. Run r1, with clone, clock tree and repair before global
route, had 0. Whether sc3 reaches 0 in the full flow was not run; it must
before the change lands.

The databases and logs are in ``pd-exp/stack/sc0`` to ``sc3`` of the build
folder (``e0`` to ``e3`` on disk).
