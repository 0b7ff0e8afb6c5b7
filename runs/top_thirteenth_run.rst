==================================================
Top, thirteenth run: the route taken to its layout
==================================================

Run i23 builds the top again on the flow of i22 (RTL of 12ef9ea, centre channel 11.984 um) and
takes its unclosed detailed route on to the final database and GDS. The route has not closed on
three floorplans (r44, i15, i22), so the detailed-route stage now saves its database when its last
call ends by itself, and counts what is left beside it (cbd18cd). It still fails when its last call
is stopped by the time bound, whose wiring may start from no pin. B0's ECO is held to the count of
A0's route: its stage fails if the patch leaves more violations or antenna violations than A0's.

Placement, the tree, repair and the global route repeat i22's figures exactly (setup -198.0 ps
before repair and -9.1 ps after the first round, hold +10.0 ps, 45,681 tracks over 115%). The
bank was rebuilt first, and its whole sign-off on the same commit reads SIGNOFF PASS again (setup
+41.2 ps, hold +6.7 ps).

==========================  ==========  ==========
Detailed route              i22         i23
==========================  ==========  ==========
After the first routing     109,261     109,261
End of call 1 (stopped)     2,591       3,710
End of call 2               2,345       2,309
End of call 3               2,107       2,285
End of call 4               2,106       2,285
==========================  ==========  ==========

The first call of i23 shared the cores with the bank's sign-off and did fewer passes in its half
hour, so the later calls started higher and ended 179 above i22. Calls 2 to 4 ended by themselves
and the router judged the rest too slow to close. The final database's routing check
(``final.drc.rpt``) lists 2,258 violations: 1,013 shorts, 610 and 166 end-of-line rules, 320 cut
spacings, 93 metal spacings and 34 corner spacings. Antenna check: no violation.

The GDS was written. Extraction (``make top-final-report``) refuses the layout, as it is meant to
on shorts::

    [WARNING RCX-0572] Net _028238_ touches metal of another net.
    [ERROR RCX-0577] 1749 faults of the layout; no parasitics are kept.

B0's ECO first stopped at its first register look-up, since repair had cloned the fabric reset
synchronizer's second flop (``u_fabric_reset_sync.stage2_q$_DFF_PN0__74279``). Both copies hold
the same value, and the look-up now takes the original.

Not run
=======

B0's ECO then ran on i23's routed database. Its route ended by itself after 40 minutes with 2,378
violations and no antenna violation, against A0's 2,285, so the stage failed by its rule::

    eco route: 2378 violations and 0 antenna violations after 1 attempts (A0: 2285 and 0), stopped by the limit: 0

The router worked again on all of A0's violations, starting from about 3,290, rather than on the
patch's nets alone.

The top's sign-off was not run on i23, so none of its layout and timing rows is judged on the
second floorplan. B0's fill, GDS, XOR through M1, equivalence and sign-off have not run.
