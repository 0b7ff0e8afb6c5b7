=======================================================
Top, eleventh run: the transmit flush and the bus side
=======================================================

Run i15 lays out the top again with two RTL fixes and nothing else changed: the transmit flush
now drops only the entries that a link held while ``lnk_up`` was low (5c5d86b, 7164a79), and the
register file's bus side follows the bus through a fabric reset and answers each transfer that
the reset met (69f174c, 61b4ebf). The flow and floorplan are i11's. The run is on commit 12ef9ea,
eight layout threads.

Placement and global route
==========================

==============================  ==========  ==========
Figure                          i11         i15
==============================  ==========  ==========
Cells after synthesis           87,965      88,609
Placed setup, flow report       +61.8 ps    +15.2 ps
After the tree and repair       +5.5 ps     +8.3 ps
Overflow                        0           0
Die above DR capacity           22%         23%
Peak                            154%        171%
Tracks over 115%                56,635      60,784
Setup on routed estimates       -26.6 ps    -15.3 ps
TNS on routed estimates         -0.6 ns     -0.08 ns
Hold at FF, routed est.         +10.0 ps    +10.1 ps
==============================  ==========  ==========

The peak lies over ``u_bank2`` at (351.1, 171.0) um, near the centre channel, where i11's was at
(351.1, 174.4) um. The worst path on routed estimates runs from the register file's bank map
(``u_regs.bank_link_q``) to the write bank register of the inbound path of port 1
(``u_fabric_in1.write_bank_q``), -15.3 ps. The repair's second round was taken back, as in i11.

Placed timing by class (``make top-timing``)::

    transmit_write    8208 pins  worst setup slack 479.6
    read_command       240 pins  worst setup slack 220.4
    receive_write     4184 pins  worst setup slack 124.6
    read_data         8192 pins  worst setup slack 132.5

The ordering loops after the tree and repair (``make check-loop-margin``): ``u_rx_order`` +60.6 ps
(i11: +43.2 ps) and ``u_tx_sched`` +53.5 ps (i11: +142.6 ps), both short of the 100 ps margin. The
transmit loop's worst path runs from ``class_q`` to ``pc_head_q`` through 19 cells, four of them
RVT cells of 60 to 76 ps, which the repair leaves since the path meets the period. The flush
fix adds no cell to that path: its new registers feed the flush, not the select.

Detailed route
==============

Run i15's detailed route ran its four calls of half an hour on eight threads twice, and closed in
neither. The first time it shared the machine with the top's bench, coverage and mutant checks
and the netlist checks below, and its first call made four rounds in its half hour; the second
time it ran alone, and its first call made six. The first call is stopped by its time bound, in
the middle of a pass, and the later calls end by themselves. The stage therefore failed both times, and its wiring is kept only as an
unfinished database. At the end of the second run the router estimated that some eight more hours
would be wanted at the last call's pace.

==========================  ==========  ==========  ==========
Figure                      i11         i15, first  i15, alone
==========================  ==========  ==========  ==========
After the first routing     135,155     126,843     126,843
End of call 1 (stopped)     3,566       6,319       5,286
End of call 2               2,436       4,787       4,510
End of call 3               2,368       4,310       4,316
End of call 4               2,306       4,307       4,068
Shorts                      1,062       1,560       1,464
End-of-line keep-outs       591         1,536       1,424
Cut spacings                340         446         438
==========================  ==========  ==========  ==========

The last report of the second run counts 1,057 violations on M7, 1,130 on M6 and 402 on V6, and
396 end-of-line keep-outs on M2 beside the supply rails. Binned by 40 um, the upper-layer ones lie
at the pin edges of the banks beside the column: ``u_bank2`` and ``u_bank7`` at the centre channel
(x 320 to 400 um, 569), ``u_bank3`` and ``u_bank4`` at the channel (x 680 um, 182), ``u_bank2`` and
``u_bank3`` at the south strip (x 320 to 400 and 640 um, 264 and 146) and ``u_bank4`` and
``u_bank7`` at the north strip (x 360 to 480 and 640 um, 306 and 192). There the buses of the banks
further west, which have only M6 and M7 over the banks, meet the banks' own pins. i15's global
route is fuller there than i11's (peak 171% against 154% over ``u_bank2`` at the channel), and its
route ends with 1,762 more violations.

A trial of the router on i11's global route
===========================================

Before i15, i11's global route (rebuilt on commit 806d808) was routed with the router's option
that lets wires leave the tracks, in three calls of up to half an hour, and then with the router's
command that mends what a route leaves. The first call was stopped at its bound, the second and
third ended by themselves, at 2,248 violations, and the mending left 2,170 (i11 in the flow: 2,306
after four calls). The rest lie where they lay in i11: at the pin edges of the banks next to the
column, ``u_bank2`` and ``u_bank7`` at the centre channel (x 360 to 400 um) and at both strips,
``u_bank3`` and ``u_bank4`` at the channel (x 680 to 720 um) and at the strips, with M7 shorts
first (648), then end-of-line keep-outs on M6 (294), V6 cut spacing (271) and M6 shorts (233). The
router's own reason for stopping names the wires over the banks, most over ``u_bank2`` and
``u_bank4``, and the supply straps across them. The option gains 6% of the violations and does
not close the route, so the flow does not take it on.

Not run
=======

No final database, GDS or sign-off of the top, since the detailed route did not close. The cut
counts of the tenth run's record were not measured again.
