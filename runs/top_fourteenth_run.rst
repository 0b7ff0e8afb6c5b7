======================================================
Top, fourteenth run: the mended register file laid out
======================================================

Run i24 builds the top on the RTL of 0089c1d, whose register file drops an ERROR that the bus side
owed to another slave's data phase after overlapping link and fabric resets, with the flow of
i23 (centre channel 11.984 um) and B0's ECO judged by the violations on the nets that its patch
rewires (56ca719). The bank was rebuilt first from the same commit.

==============================  ==========  ==========
Figure                          i23         i24
==============================  ==========  ==========
Cells after synthesis           88,547      88,352
Cells after global route        171,406     173,121
SLVT share                      6.9%        7.4%
Setup before repair (GR)        -198.0 ps   -215.9 ps
Setup on routed estimates       +12.4 ps    +25.7 ps
Hold at FF, routed est.         +10.0 ps    +10.0 ps
Die above DR capacity           22%         23%
Peak                            158%        158%
Tracks over 115%                45,681      39,103
Loop margin, u_rx_order         +142.9 ps   +136.6 ps
Loop margin, u_tx_sched         +146.5 ps   +130.4 ps
==============================  ==========  ==========

The setup figures on routed estimates include the ordering loops' 100 ps, as in i22 and i23. The
loop margins are ``make check-loop-margin`` on the stage after the tree and its repair.

==========================  ==========  ==========
Detailed route              i23         i24
==========================  ==========  ==========
After the first routing     109,261     90,031
End of call 1 (stopped)     3,710       2,798
End of call 2               2,309       2,338
End of call 3               2,285       2,338
End of call 4               2,285       2,338
==========================  ==========  ==========

Call 1 shared the cores with a CI run of four layout threads and was stopped by its half hour;
calls 2 to 4 ended by themselves, and the router names the wires over ``u_bank4`` first, as in
every run on this floorplan. The final database's routing check (``final.drc.rpt``) lists 2,308
violations: 1,054 shorts, 597 and 188 end-of-line rules, 314 cut spacings, 100 metal spacings, 29
corner spacings, 25 cut shorts and one minimum area; by layer M7 769, M6 638, V6 284, M3 171, M5
166. Antenna check: no violation. The GDS was written.

A trial of thinner M7 straps
============================

The router's reason for stopping also names the supply straps that cross the banks. A copy of the
flow with the M7 pairs every 43.2 um in place of 21.6 (3% of M7's tracks in place of 6%) was taken
to global route on the same RTL: 45,778 tracks over 115% against i24's 39,103, 25% of the die
above what detailed routing can fill against 23%, and setup on routed estimates -25.2 ps against
+25.7 ps. It was not taken on, and not routed in detail.

Sign-off of the top
===================

The sign-off ran on i24's final layout with every check but the DRC deck and the bench group
(``--only``, four jobs; excerpts in ``signoff_excerpts.rst``). Its own extraction reads the
unclosed route, so the second floorplan has routed timing for the first time:

- size, design, structure, equivalence, the RTL match, crossings (12 of 12), placement, grid and
  macros pass;
- LVS finds 816 shorts, the route's own (row top_routed);
- setup at SS misses by 109.9 ps on 5 of 66,827 endpoints (TNS -0.30 ns), all on the receive
  write bus, ``u_rx_ingress.rx_wr_data[80]`` into ``u_bank0`` first; hold is met at every corner
  in both modes, and 44 of the 45 slack items pass;
- slew breaks its 0.32 ns limit at 269 pins at SS (124 at FF), ``_107909_/A`` at 0.663 ns first,
  then bit 80 of the receive write bus into ``u_bank7`` and ``u_bank2`` and the link reset's north
  release stages;
- parasitics and corners pass their items, so their pending rows are removed.

Routing, power, IR, clocks, sdc, constrained, exceptions, levels and goals had not ended when this
record was written: the timing audit at SS had run for over 40 minutes on one core.

B0 on i24
=========

B0's first ECO on i24 (script of 56ca719) took 27 spares and rewired 57 nets; its route ended by
itself at 2,311 violations (A0: 2,338), none on a rewired net, and its GDS equalled A0's through
M1. Its patch took the registered transfer in IDLE only, while the register file since 0089c1d
also takes an address phase in an ERROR owed to another slave's data phase, and the project's own
equivalence target ended inconclusive with points that differ. The patch of 734f7a8 builds the
free bus side from the state and ``hreadyout`` (a NOR2 and two AO22s more): 29 spares, 62 nets
rewired, 2,314 violations in all and none on a rewired net, no antenna violation and no cell moved
(the stage's own comparison; A0's database holds no M1 wire shape, so its M1 comparison has nothing
to compare), and ``make b0-xor`` finds B0's GDS equal to A0's through M1.

The sign-off's netlist checks of B0 (``--only lock,design,size,equiv,rtl,structure``) pass: the
final netlist is equal to the synthesized patched RTL and matches the patched RTL. The project's
own target ``make b0-equiv`` still ends INCONCLUSIVE (the checker pairs too few registers and asks
for the reset to be named). A run of B0's frozen, goals and crossings checks beside the top's
sign-off was stopped when free memory fell below 4 GB, so they are not judged.

Not run
=======

The DRC deck on either revision, the top's gate-level simulation, B0's layout and timing checks,
and the flow's extraction (``make top-final-report``), which refuses a shorted layout.
