==========================================================
Top, sixteenth run: the keep-out's corner (i28)
==========================================================

Run i26's final GDS kept M3 and M2 edges closer than the kit's 18 nm at three places, all at the
keep-out's south-west corner (keep-out x 507 to 537 um, y 188 to 218 um): M3.S.1 at (505.629,
186.435) and (505.845, 186.593) um and M2.S.1 at (506.187, 186.300) um, 8 nm the smallest (ASAP7
PDK Design Rule Manual, section 3.12). The router marked each of them as a Metal Spacing violation,
among its 1,983 unclosed violations. This record gives the cause, the trials made against it on
commit dff33c6 (flow of 2afa049, RTL of 0089c1d, layout tool 0.25.0, ``PNR_THREADS=4``), and run
i28 (commit 8d711ce), which the top now has.

The corner
==========

``doc/images/simoom_tl_keepout_corner.png`` (``make top-picture-keepout-corner``) draws i28's M4
(blue, east-west) and M5 (green, north-south) over x 494 to 514 um, y 174 to 194 um, with its one
place in red. M5 is full in the column west of the keep-out, and M4 is full under the keep-out at
the channel's height; the places stand where the two meet. Counted in the final databases (a
script over the wiring, not committed; i26's count in brackets):

.. list-table::
   :header-rows: 1

   * - Nets with a wire across
     - M2 / M3
     - M4 / M5
     - M6 / M7
   * - x = 507 um at y 176 to 188 um (east-west, under the keep-out; about 333, 250 and 187
       tracks on M2, M4 and M6)
     - 242 (247)
     - 226 (223)
     - 161 (155)
   * - y = 188 um at x 474 to 507 um (north-south, west of the keep-out; about 916, 687 and 515
       tracks on M3, M5 and M7)
     - 789 (788)
     - 552 (551)
     - 384 (384)

Both ways are 73 to 90% full of signal wires before the supply straps, so every wire that turns
at the corner, and every via that a cell there needs, crosses full layers. i26's final check held
51 markers in x 500 to 508 um, y 176 to 190 um (shorts on M2 to M7, end-of-line and metal
spacing markers on M2 to M6, cut spacing on V3 and V6).

Trials
======

Wider mouth, to the keep-out (33 um)
------------------------------------

``CHANNEL_MOUTH_WIDTH = 33`` keeps the column's rows free of cells from x 474 to 507 um at the
channel's height (111 blockages beside 90 fixed cells), built with ``PNR_THREADS=4``. Global route:
setup on routed estimates -40.1 ps (``u_rx_order.link_busy[1]`` to ``u_regs.bank_enable_q[4]``),
412 hold buffers, 0 gcell edges short, 38,277 tracks over 115% (i26: -7.1 ps, 92 hold buffers,
34,980). Detailed route: 8,065 violations at the end of the first call (stopped by its bound; it
ran beside a CI run), then 2,073, 2,071 and 1,970. The corner was free of M1 to M3 spacing markers,
but a knot formed at x 572 to 591 um, y 122 to 130 um, at the south edge of the ordering units'
guide, with 8 M3 Metal Spacing and 1 M3 Corner Spacing markers. Not taken: more such places than
i26, and setup 33 ps worse.

Mouth to the keep-out's east edge (63 um)
-----------------------------------------

``CHANNEL_MOUTH_WIDTH = 63`` (x 474 to 537 um, 134 blockages beside 114 fixed cells): global route
-80.0 ps, 39,343 tracks over 115%; detailed route 10,836 (stopped), 2,873, 2,874. The router's
report during its fourth call held 52 M3 Metal Spacing markers, 46 of them in x 497 to 507 um,
y 176 to 188 um, where no cell stands: the knot is in the wiring, not in the cells' pins. Stopped
in its fourth call.

Route repair on i26's routed database
-------------------------------------

An ECO stage on i26's routed database removed the wiring of the nets that the router's markers
name and routed them again, in rounds, each going on from the last, keeping the best round. Every
call of the router also works again on the route's other violations, and ended 28 to 238 above
the route's 1,983:

.. list-table::
   :header-rows: 1

   * - Round
     - Violations
     - Markers on M1 to M3
   * - i26's route
     - 1,983
     - 3 Metal Spacing
   * - nets of all markers on M1 to M3, round 1 (85 nets)
     - 2,159
     - 153 of all kinds (M2 115, M3 38)
   * - same, round 2 (114 nets)
     - 2,207
     - 165 of all kinds (M2 99, M3 66)
   * - nets of Metal and Corner Spacing markers on M1 to M3, routed first, round 1 (6 nets)
     - 2,011
     - 5 Metal or Corner Spacing
   * - same, round 2 (18 nets)
     - 2,221
     - 12 Metal or Corner Spacing
   * - as round 1, with one iteration of the router's search
     - 2,217
     - 5 Metal or Corner Spacing

The places moved (round 1 of the second kind left three in x 504 to 506 um, y 183 to 187 um, and
two elsewhere) but did not go. The stage was not taken, and its script is not in the repository.

Run i28: wires off the tracks
=============================

Commit 8d711ce gives the top's detailed route the router's option that lets wires leave the
tracks where that helps, moves tracks to the pins and gives the upper layers more tracks
(``tools/README.rst`` names it). i28 starts from i26's global route, so placement, repair and
global-route figures are i26's.

==============================  ==========================  ==========================
Figure                          i26                         i28
==============================  ==========================  ==========================
Detailed route, calls 1 to 4    4,680 (stopped), 2,046,     2,641 (stopped), 2,110,
                                1,989, 1,983                1,996, 1,996
Final check                     1,952 (992 shorts; M7 849,  1,932 (970 shorts; M7 856,
                                M6 635, V6 294; M3 11)      M6 623, V6 313; M3 2)
M1 to M3 Metal Spacing markers  3                           1 (M2)
Edge spacing M3.S.1 places      2                           0
Edge spacing M2.S.1 places      1, (506.187, 186.300) um    1, (504.747, 182.637) um,
                                                            8 nm
==============================  ==========================  ==========================

``make check-edge-spacing`` on i28's final GDS (eight threads): bank and top M1.S.1, M3.S.1 pass,
M2.S.1 fails at one place, (504.747, 182.637) um, 8 nm, between net18148 and net48616, two line
ends on one M2 track at the corner. The first call's end depends on how much of the machine it
gets, since its bound is in wall time: the 33 um mouth's first call, which ran beside a CI run,
ended at 8,065.

Where this leaves the spacing faults
====================================

i28 has one M2 place under 18 nm and none on M3; B0 on i28 is in the B0 section of the README
and in ``signoff/pending``. The place is part of the top's unclosed route: the router leaves a
knot wherever full layers of both directions meet, and moving the cells (wider mouths) moved the
knot but did not remove it.
