==================================================
Top, twelfth run: the centre channel at 11.984 um
==================================================

Runs i16 to i22 look for the cause of the detailed-route violations that run i15 left at the
banks beside the column, try three cures that did not hold, and widen the centre channel to the
limit. All runs use eight layout threads for the detailed route and seven elsewhere, two runs at
a time. The RTL is that of 12ef9ea throughout.

Where i15's violations lie
==========================

i15 was routed once more on commit e925feb (i15b, beside other runs). It ended where it did
before, at 4,265 violations after its four calls (5,499 when the first was stopped, then 4,569 and
4,441). Each violation's nets were traced back through the repair buffers to the cell that drives
them:

===============================================================  ==========
Nets                                                             Incidences
===============================================================  ==========
Receive write bus, register to the banks' pins                   1,874
Read data, bank pins to the merge chains                         about 2,000
First stage of the receive read chains to the second stage       909
===============================================================  ==========

The receive write bus takes most of the 10 um channel's tracks by design (specification, Floor
plan). Where it meets the pins of ``u_bank2``, ``u_bank7``, ``u_bank3`` and ``u_bank4``, its nets
leave the channel on M6 over the banks' edges and come back to the pins through M7, which gives
the M7 shorts, V6 cut spacings and M6 end-of-line keep-outs of i15's report.

Trials not taken on
===================

====  ===============================================  =========  =========  =================
Run   Change (commit)                                  GR setup   Over 115%  Outcome
====  ===============================================  =========  =========  =================
i15   none (12ef9ea)                                   -15.3 ps   60,784     4,068 left
i16   receive bus stations at the column's edges       -50.0 ps   57,400     GR only
i17   i16, other cells kept out of the channel         -58.6 ps   62,212     GR only
i18   stations 20 um inside the channel (9b23b7b)      -43.3 ps   98,914     DR stopped
i19   i18, other cells kept out of the channel         -116.2 ps  58,720     GR only
i20   crossing chains' first stage in the column       -321.3 ps  336,148    GR only
      (8e3ff7d)
====  ===============================================  =========  =========  =================

- The stations (i16 to i19) give each bit of the receive write bus a firm repeater at each gap and
  beside the column, in place of the 4,082 repair buffers that i15 put on the bus, 3,607 of them in
  the channel. The router's own routability check, which runs a first detailed routing without
  timing, left 156,351 violations on i17 and 145,149 on i18 against 133,579 on i15. i18 was routed:
  178,482 violations after the first routing and 20,520 after the fourth iteration, against
  126,843 and 12,183 for i15, with the stations' own nets in 1,479 of 10,260 reported then. The
  route was stopped. However the bus is buffered, the channel has too few tracks for it.
- i20 registers the first stage of the receive chain of banks 0 to 2 and of the transmit chain of
  banks 5 to 7 in the column at the strips' height. Placed setup was +22.3 ps, but on global routes
  setup fell to -1,244.4 ps before repair, because the 1,536 lines met the keep-out's west side and
  the input strip.

Each trial commit is followed by the commit that takes it out again (a45643d, 429e775).

The loops and the repair on global routes
=========================================

Run i21 adds the flow's 900 ps bound on the paths inside ``u_rx_order`` and ``u_tx_sched``
(c32d3b4). After the tree and repair the loops keep +136.1 and +142.4 ps against the 100 ps that
B0's reserve needs (i15: +60.6 and +53.5 ps). Its first repair round on global routes inserted
7,773 buffers and left setup at -249.5 ps from -201.5 ps, which ended the rounds. Since 76f2075 such
a round is tried once more with sizing alone, which gave -129.5 ps, and the later rounds -82.0 ps.

Run i22: the wider channel
==========================

The centre channel grows from 10 to 11.984 um, 31 M6 tracks, the most under the 12 um limit that
keeps the north row on the top's M6 track phase, and the north strip gives up the same, so the
die stays 783 x 406 um (667c1dd). The channel gains 52, 41 and 31 tracks on M2, M4 and M6. The
bank's transmit write pins move to the new phase of the top's M6 pairs (10.392 um inside the north
edge), and the bank's whole sign-off passes with them: setup +41.2 ps, hold +6.7 ps (on 667c1dd).

==============================  ==========  ==========
Figure                          i15         i22
==============================  ==========  ==========
Cells after global route        176,251     171,406
SLVT share                      4.6%        6.9%
Setup after the tree, repair    +8.3 ps     +2.2 ps
Overflow                        0           0
Die above DR capacity           23%         22%
Peak                            171%        158%
Tracks over 115%                60,784      45,681
Setup on routed estimates       -15.3 ps    +12.4 ps
Hold at FF, routed est.         +10.1 ps    +10.0 ps
Loop margin, u_rx_order         +60.6 ps    +142.9 ps
Loop margin, u_tx_sched         +53.5 ps    +146.5 ps
==============================  ==========  ==========

i22's setup figures include the loops' 100 ps: its worst path on routed estimates runs inside
``u_rx_order`` (``rx_rd_en`` to ``dequeue_pointer_q``), +12.4 ps against the 900 ps bound, and every
one of the 20 worst link-clock endpoints is a loop register. Timed again from the saved stage in a
session of its own, the loops read +9.5 ps and the worst path outside them +41.7 ps (to
``u_bank0/rx_wr_beat[1]``).

==========================  ==========  ==========  ==========
Detailed route              i11         i15         i22
==========================  ==========  ==========  ==========
After the first routing     135,155     126,843     109,261
End of call 1 (stopped)     3,566       5,286       2,591
End of call 2               2,436       4,510       2,345
End of call 3               2,368       4,316       2,107
End of call 4               2,306       4,068       2,106
==========================  ==========  ==========  ==========

The route still does not close, so the stage fails and no final database is written. The router
names the wires over ``u_bank4`` first. Of the 2,070 violations of i22's last report, 502 are M7
shorts, 244 V6 cut spacings, 225 M6 shorts and 212 M6 end-of-line keep-outs. Binned by 40 x 20 um,
they gather in the
column west of the keep-out at the channel (309), in the column east of the keep-out at mid-height
(279), at the read pins of ``u_bank4`` (186) and ``u_bank3`` (141) and in the channel between
those two banks (137). Traced back, 503 incidences lie on the receive write bus to ``u_bank3``
and ``u_bank4``, which runs east from its registers under the keep-out, and about 900 on the read
data of those two banks. Along the channel at ``u_bank2`` and ``u_bank7`` (x 334 to 474 um, y 170 to
198 um) 61 remain, against 869 in i15b.

A later trial on i22's flow moved the read merge bands from 1 um to 5 um off the banks' read pins,
to give the pins more room. Its global route had setup +5.1 ps but 67,517 tracks over 115%, so it
was not routed and its two-line change to the merge guides was not kept.

Not run
=======

No final database, GDS or sign-off of the top, since the detailed route did not close. i22's
detailed route was not given more calls. Flat timing and the top's IR drop were not run.
