===============================================
Top, fourth placement: a pin plan for the buses
===============================================

RTL of commit 120feb0, the same bank and the same top buses as the third placement, with a new
bank pin plan and the top floorplan that goes with it. From r25 on the top is built on the bank's
own views, written from its detailed placement (estimated parasitics). Runs r20 to r24 used an
abstract of the bank's floorplan with the routed bank's timing views, which is enough to judge
routing. Timing is at SS with 5% OCV and ideal clocks, and the route check is a global route of
the placed top.

Cause
-----

In r19 all 2,632 bank pins stood in a band five rows deep along the channel edge, so nearly every
pin took an M7 track of its own from the channel: 2,632 pins on 1,750 tracks. Without the three
512-bit write buses 55 gcell edges were short, so the band held the reads but not the writes.

Over a bank the top has M6 and M7 only. A row of banks offers about 1,930 M6 tracks clear of the
top's M6 pairs, and the centre channel about 610 horizontal tracks on M2, M4 and M6, so some
4,470 wires can run along the die beside the channel. The read merge chains put 1,536 wires
across every column, and some 300 other nets run beside them. Three write buses run straight along
both rows would add 3,072, for 4,900 in all, 110% of what the rows and the channel hold. Every
arrangement that keeps all three buses over the rows therefore fails, however deep the band.

Fix
---

The bank now puts its pins in three places, all on M5 and clear of its M5 straps:

=================================  =====  ============================================  ===========================
Pins                               Count  Place                                         Top reaches them
=================================  =====  ============================================  ===========================
read data, commands, clocks, scan  1,081  one row on the north edge, read bits of both  on M5 from the channel
                                          directions alternating                        
transmit write data and poison     1,026  one of the top's M6 tracks each, 3 to 84 um   on M6 along the row
                                          from the outer edge, same height in every
                                          bank of a row
receive write bus                    523  one row on the outer edge, over the logic     on M5 from the outer strip
                                          between the SRAM stacks
=================================  =====  ============================================  ===========================

- The transmit buses take 1,026 of the 1,932 M6 tracks of a row, 53%, and 88% of the free tracks
  in their span. The 50 um next to the channel stays free for the chains in both rows.
- The receive bus runs in the south strip for the south row and in the north strip for the north
  row, 523 wires in each against about 1,220 and 3,050 horizontal tracks.
- The per-bank enables and addresses of the transmit buses stay in the north band, because only
  the data and the poison are shared by all eight banks.
- The top's M6 pair in the channel is now centred on it, 0.144 um further south, so a height
  that clears the pairs in the south row also clears them in the mirrored north row.

Each transmit bit is repeated by the floorplan in every gap between two banks of a row at its own
height (7 a bit, 7,182 BUFx6f in LVT), firm and kept from repair, and the gaps are blocked for
other cells over the buses' height. Left to repair, r20 carried 29,000 write repeaters scattered
over the strips and the channel, and the buses left their rows to reach them (47,249 tracks). In
RVT the repeaters took 125 to 150 ps a gap and the far bank missed by 106 ps; in LVT it meets with
150 ps to spare.

The north strip over the north row is held to 10% density during global placement. Left open
it drew about 3,000 cells of the merge chains, which took their wires across the north row and
back. Two changes followed the new views. The scan stitch now looks through logic, not only
buffers, for a hand-over flop that drives the bank it hands over to: in r25 the flop before
bank 3's chain also drove that bank's ``rx_wr_last`` through logic, and the constraint check
stopped the stage. The density limit is removed with the guides before repair, since the
placement check takes the taps under it for misplaced cells.

============  =================================================  ===============  ==========  ===========  ===========
Run           Change                                             Place WNS / TNS  Route WNS   Overflow     Edges short
============  =================================================  ===============  ==========  ===========  ===========
r19           five-row band, flow as in the third placement      -37.0 / -0.09    -576        555,075      309,853
r20           transmit data on M6 tracks, receive bus on the     -142 / -1,034    -538        47,249       43,376
              outer edge, four-row read band
r21           transmit bits repeated in the gaps by plan         -54.4 / -0.73    -566        9,748        9,139
r22           transmit span 3 to 84 um                           -104 / -20.3     -559        14,313       13,874
r23           chain links and stages guided to the channel       -153 / -30.9     -701        239,361      178,238
r24           bands in one row on the edges, reached on M5       -197 / -1.68     -584        668          665
r25           bank's own placed views                            -185 / -14.2     -751        1,224        1,218
r26           read bits interleaved, north strip at 10%,         -239 / -3.84     -676        654          652
              LVT repeaters
r27           centre channel 11.88 um                            -315 / -24.0     -599        715          714
r28           merge stages guided to the channel's mouth         -335 / -60.2     -735        73,266       61,440
r29           receive write register guided to the west end      -320 / -54.2     -535        410          409
============  =================================================  ===============  ==========  ===========  ===========

Times are in ps, TNS in ns. r26 is the flow as left, and it was run twice more from the same
files with the same figures. r23, r27, r28 and r29 were taken back. Gathering the chain links or
the first stages in the channel or at its mouth only moved the crowd there. The wider channel
gained nothing measurable. Moving the receive bus's crossing of the rows to the west end cut
the overflow to 410 but cost 50 ns of TNS on the read chains and the transmit link path.

The placed bank (r26's views) has 22,615 cells at 53.5% of its core, WNS +50.2 ps, TNS 0 and
hold -0.8 ps before the tree, SLVT 18.5%, and its own global route on M2 to M5 ends with no
overflow::

    Total          2113195        547799           25.92%             0 /  0 /  0

Remaining overflow
------------------

r26's route check leaves 652 gcell edges short by 654 tracks, at most 3 on a horizontal and 4
on a vertical edge::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M5             4109915        878382           21.37%             0 /  2 / 309
    M6             6737783       3575308           53.06%             1 /  0 / 55
    M7             6873660       2291542           33.34%             0 /  1 / 88
    Total         32464506       10904425           33.59%             3 /  4 / 654

The rest lies along the channel edges of the second and third columns, one track over at a time.
The channel's M2, M4 and M6 are full, so the chains run over the rows beside it, and every chain
wire that does crosses the bank edge twice on M7. Over bank 1, 1,617 nets cross the south edge,
and M7 carries 2,023 of its 2,051 free tracks 0.5 um inside the edge. The receive bus's branch to
the north row adds 184 crossings in the third column (r29 shows their weight).

What would remove it, beyond this plan:

- Fewer wires along the channel. The two receive chains carry the same bank lines, gated for
  each fabric port. One chain a direction, with the port chosen after its end, takes 512 wires
  off every column. This changes the architecture and needs its review.
- The receive bus's crossing moved out of the busy columns without the timing cost of r29, for
  example by a planned repeater column like the transmit buses'.

Timing at placement
-------------------

The transmit write buses meet. The worst paths of r26 are the read merge chains and the receive
side at the link::

    u_bank5 rx_rd_data[233] -> u_fabric_out1.stage1_data_q[233]   -239 ps   6 links over 700 um
    u_rx_ingress.ready_q[3]                                       -128 ps
    lnk_rx_ready[1]                                               -123 ps
    u_bank7/rx_wr_data[391]                                        -99.7 ps

The chains are 2.1 ns of the 3.8 ns TNS. Their first stages sit at the fabric ports, some 200 um
past the channel's mouth, as in r19, and their links spread over the whole channel now that the
read bits of both directions alternate.

Not run
-------

Clock tree, repair after the tree, hold at FF, detailed route, the bank's route and sign-off, the
equivalence check of the placed top, static IR drop. The top's floorplan check fails on the same
three lines as on r19's placement (the settings' format of the top and the M9 supply pins in the
keep-out), which this change does not touch.
