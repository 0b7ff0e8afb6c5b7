==========================================================
Top, fifteenth run: M3 spacing faults at the channel mouth
==========================================================

The top's final GDS had M3 edges closer than the kit's 18 nm in the column at the height of the
centre channel, and the sign-off's DRC deck shows none of them: it drops a spacing marker
wherever the gap touches an edge of 36 nm or less, which is every line end of an 18 nm wire. The
ASAP7 PDK Design Rule Manual, section 3.12 (M1-M3 Design Rules, Table 3.12.1), asks 18 nm between
any two M1 to M3 edges, and more (25 to 31 nm) where either edge is 36 nm or shorter.

Runs i25 and i26 are on the RTL of 0089c1d, with the layout tool at 0.25.0 (``tools/README.rst``),
built with ``PNR_THREADS=8`` (i25) and ``PNR_THREADS=4`` (i26). Router log excerpts are in
``tools/logs/top_i25_i26_route.txt``.

The own check
=============

``signoff/decks/edge_spacing.drc`` measures the 18 nm of M1.S.1, M2.S.1 and M3.S.1 between every
two edges, short ones included (euclidean, between shapes and within one). The sign-off runs it as
an own deck (item ``own/edge_spacing``) over each level's whole GDS, and ``make
check-edge-spacing`` runs it on the bank's and the top's final GDS (``check-edge-spacing-b0`` on
B0's); ``scripts/edge_spacing.py`` judges its report and fails on a missing report or rule. Nine
layouts written by ``tests/cases/edge_spacing/make_cases.py`` show it failing on each kind of gap
(tip to tip on M1, M2 and M3, tip to side, corner to corner, side to side) and passing on wiring
at 18 nm; ``make check-edge-spacing-cases`` runs them in CI. The deck does not measure the larger
spacings that the manual asks at short edges (M1.S.2 to M3.S.5, 25 to 31 nm).

The bank's final GDS passes it, alone and in the bank's whole sign-off (SIGNOFF PASS on 4397309,
``drc`` 4 of 4 items with ``own/edge_spacing``).

Run i25: the flow of 4397309
============================

i25 repeats i24's flow (commit 4397309 adds only the check). Its global route is i24's (+25.7 ps
on routed estimates, hold +10.0 ps, 3 gcell edges short of tracks, 39,103 tracks over 115%), and
the only overflowing gcells stand at x 474 um, y 176 to 178 um, where the column meets the centre
channel. Its detailed route ends at 2,264 violations (calls: 6,239 stopped by the half hour, then
2,482, 2,264, 2,264), and its final check lists 2,235 (1,053 shorts; M7 764, M6 572, V6 273, M3
159, M2 148).

``make check-edge-spacing`` on i25's final GDS (16 minutes on eight threads):

========  ======  ===========  =========================================================
Rule      Places  Smallest     First places (um)
========  ======  ===========  =========================================================
M1.S.1    0
M2.S.1    1       8 nm         (479.367, 181.287)
M3.S.1    15      5 nm         (476.145, 178.644); (476.397, 178.260); (478.377, 178.980);
                               (480.825, 177.252); (484.533, 180.531)
========  ======  ===========  =========================================================

Every M3 gap is between two line ends on one track, 5 to 17 nm apart. All but one
((607.185, 232.216) um) lie in x 476 to 499 um, y 177 to 186 um. The router's own check lists them
among its markers (end-of-line and metal spacing), and x 455 to 525 um, y 165 to 195 um held 580
of its 2,235 markers, 155 of the 159 on M3.

The cause
=========

That box is the channel mouth: the receive write bus (523 wires) leaves the column into the
centre channel at the column's west edge, where the corridor of north-south wires between the
west banks and the keep-out (33 um wide) crosses it. Repair had placed the bus's buffers there
(in bins of 10 by 5 um, 21 to 34% of the area of the column's first 30 um at the channel's height
was cells), among them the load and rebuffer buffers that drive a bit's branch west into the
channel and its branch east towards ``u_bank3`` and ``u_bank4``. Their pins took the M2 and M3
tracks of the crossing.

Run i26: the channel mouth kept free
====================================

Commit 2afa049 puts placement blockages in the column's first 20 um (x 474 to 494 um) at the
channel's height and 2 um either side (y 176 to 192 um), row by row between the taps, endcaps and
firm write repeaters that stand there (80 blockages beside 43 fixed cells), so that repair's
buffers stand beside the mouth.

==============================  ==========  ==========
Figure                          i25         i26
==============================  ==========  ==========
Cells after global route        173,121     173,166
SLVT share                      7.4%        6.8%
Setup on routed estimates       +25.7 ps    -7.1 ps
TNS on routed estimates         0           -0.015 ns
Hold at FF, routed est.         +10.0 ps    +10.1 ps
Loop margin, u_rx_order         not run     +130.5 ps
Loop margin, u_tx_sched         not run     +116.5 ps
Gcell edges short of tracks     3           0
Tracks over 115%                39,103      34,980
Detailed route, calls 1 to 4    6,239 (stopped), 2,482,   4,680 (stopped), 2,046,
                                2,264, 2,264              1,989, 1,983
Final check                     2,235       1,952
Final check, M3                 159         11
Markers in the mouth box        580         60
Edge spacing M3.S.1 places      15          2
Edge spacing M2.S.1 places      1           1
==============================  ==========  ==========

The loop margins are ``make check-loop-margin`` on the stage after the tree and its repair; it
was not run on i25 (i24: +136.6 and +130.4 ps).

i26's own check (``make check-edge-spacing``, and the sign-off's ``own/edge_spacing`` in a run of
the drc check that was stopped before the deck's windows ended) finds M3.S.1 at 2 places,
(505.629, 186.435) and (505.845, 186.593) um, 8 nm the smallest, and M2.S.1 at 1, (506.187,
186.300) um, 8 nm: line ends at the keep-out's south-west corner (x 507, y 188 um), just east of
the blockages, where the router also keeps a knot of shorts on M2 to M7. The places of i25 are
clean. ``make top-picture-edge-spacing`` draws the top's final M3 over x 470 to 512 um, y 172 to
194 um with the places in red (``doc/images/simoom_tl_channel_mouth.png``, now of run i28, whose
one place is on M2): on i26 the corridor's M3 tracks were nearly all taken, and the places sat at
the keep-out's corner (top right). Setup on routed estimates misses by 7.1 ps, since the bus's
buffers stand farther from the straight line.

A wider mouth (33 um, to the keep-out's west edge) was taken to global route: setup -40.1 ps (TNS
-1.07 ns) with 29,476 tracks over 115%. Its detailed route was stopped after its first call
(2,426 violations) for the timing miss, and it was not taken.

Run i27: the keep-out's corner kept free too
============================================

A copy of the flow that also kept the rows from 4 um below the keep-out to the mouth's top free as
far as the keep-out's west edge (x 494 to 507 um, y 184 to 192 um) reached global route with setup
+32.8 ps and 0 gcell edges short, but 44,671 tracks over 115%; its detailed route ended its calls
at 4,075 (stopped), 3,721 and 3,019 violations against i26's 4,680, 2,046 and 1,989, most of them
on M7 (2,352 of the 3,827 that the router listed in its third call), and it was stopped in its
fourth call and not taken.

Sign-off of i26
===============

The sign-off ran on i26's final layout with ``--only lock,routing,lvs,slack,electrical`` (six
jobs; excerpts in ``signoff_excerpts.rst``), after a run with the DRC was stopped once its own deck
had ended (its 648 deck windows would not have ended in the session):

- LVS finds the route's 743 shorts (i24: 816);
- setup at SS misses by 96.6 ps on 11 of 66,827 endpoints (TNS -0.16 ns),
  ``u_tx_egress.stage1_data_q[1189]`` to ``u_tx_egress.stage2_data_q[165]`` first, then
  ``u_fabric_out1``'s stage registers (-18.1 ps) and bit 138 of the receive write bus into
  ``u_bank5`` and ``u_bank0`` (-9.0 ps); hold is met at every corner in both modes;
- slew breaks its 0.32 ns limit at 210 pins at SS, 123 at TT and 91 at FF in both modes,
  ``rebuffer86472/A`` at 0.941 ns first (i24: 269 at SS).

- the routing check (the router's own rules) lists 2,149 markers in 32 rules, M7 shorts 749 first,
  with the two M3 and one M2 spacing places among them (Metal_Spacing and end-of-line rules at
  (505.6, 186.4) um), and 964 shorts; no signal net is open.

So the sign-off's routing check shows the places that its DRC deck leaves out, as router markers.
The other checks were not run on i26.

B0 on i26
=========

B0's ECO (script of 734f7a8) on i26's routed database takes 29 spares and rewires 65 nets; its
route ends by itself at 1,991 violations (A0: 1,983), none on a rewired net, with no antenna
violation and no cell moved. ``make check-edge-spacing-b0`` finds one M2 place under 18 nm at
(507.375, 186.993) um (8 nm, the keep-out's corner) and one M3 place at (337.149, 326.964) um
(14 nm), where the route differs from A0's around the violations that it reworks. ``make b0-xor`` finds
B0's GDS equal to A0's through M1.
