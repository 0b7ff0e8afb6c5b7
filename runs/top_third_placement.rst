===================================================
Top, third placement: column chains and write buses
===================================================

RTL of commit 120feb0 (read merge chains by column pairs, ending at the channel's mouth), with the
flow changes below. Runs r13 to r17 used the placed bank's views, r19 the routed bank's views and a
new synthesis against them (60,764 cells, 19,685 registers). Timing is at SS with 5% OCV and ideal
clocks, and the route check is a global route of the placed top (``make top-route-check``;
``top-global-route`` is now the routing stage after the tree).

=====  ==================================================  ==================  ================  ===========
Run    Change                                              Place WNS / TNS     Route check WNS   Overflow
=====  ==================================================  ==================  ================  ===========
r13    column chains, flow as for r12                      -421 / -144.1 ns    -756 ps           575,400
r14    ordering guide, 11.88 um channel, 366 um die        -444 / -915.8 ns    -706 ps           600,137
r15    wires estimated on M6 and M7, reset pins moved      -146 / -9.8 ns      -605 ps           539,546
r16    r15 with the 50 um north strip again                -153 / -4.5 ns      -630 ps           543,728
r17    r16 with the 10 um channel again                    +5.7 / 0            -593 ps           538,420
r19    r17 on the routed bank's views (flow as left)       -37.0 / -88.5 ps    -576 ps           555,075
=====  ==================================================  ==================  ================  ===========

The column chains did what they were meant to: the cut at x = 250 um fell from about 5,400 wires
in r12 to 3,867 in r19 (receive read chains 1,025, transmit read chain and its way to the link
pins 784, the three write buses 1,536, receive ingress 147). Timing at placement is now within
40 ps, but the global route still overflows by about half a million tracks.

Timing at placement
-------------------

Three causes, each from the paths of r13 and r14:

- The ordering loop was spread over the die. Its descriptor files sat by the link pins and its
  read commands by the banks, so ``current_bank_select_q`` to ``enough_q`` ran 1,161 um between
  registers 249 um apart (-421 ps). The registers of ``u_rx_order`` and ``u_tx_sched`` are now
  guided into a band 150 um wide in the top logic region north of the keep-out, and the guide
  goes before repair like the others.
- Long wires were estimated at the platform's average of the lower layers, 32 ohm/um. A wire that
  leaves its channel crosses a bank, where only M6 and M7 (12 ohm/um) are free, and repair put a
  repeater every 30 to 40 um: the reset pin reached the synchronizer's bypass gate through 20
  buffers in 700 ps. The top now estimates signal wires on M6 and M7 (r15: -444 ps to -146 ps).
- The reset pins sat 80 um below the centre channel, and the reset ran down to the south strip
  and back. The AHB-Lite write pins now come first on the west edge, so the reset and clock pins
  sit at the height of the channel.

A wider channel (11.88 um, the most that the M6 straps allow) and a 16 um taller die, which lifted
the keep-out clear of the channel's mouth, changed the overflow by under 1% (r15 to r17), so both
were taken back and the die stays 775 x 348 um with the keep-out at x 501.7 to 531.7, y 159 to
189 um. The worst ends of r19 are a receive read chain from bank 0 (-37.0 ps, six links over
645 um) and ``lnk_rx_sop`` to ``u_rx_ingress.ready_q`` (-36.6 ps). Before the tree the layout
program already takes each bank's clock pin early from the insertion delay of its view (116.7 ps
at SS here), so the flow adds nothing for it.

Congestion
----------

The route check overflows in a band about 120 um tall along the centre channel over both rows::

    29% of the die above what detailed routing can fill, up to 3141% near
    (529.0, 161.9) um; 1,055,713 tracks over 115%, 309,853 gcell edges short of free tracks
    Total         32454037       10321964           31.80%            50 / 32 / 555075

Near the channel M6 and M7 run at 100 to 120% of their tracks, while M6 more than 60 um from it
is under 20% used. Wires cannot spread further, because every one of them ends at a pin band and
must climb on M7 through the band's neighbourhood. Each band holds 2,632 pins over 112 um, against
1,750 M7 tracks, about 1.5 pins a track, and the two bands of a column share the same tracks. We
routed r19's placement three ways to find the share of each bus:

=========================================  =========================
Global route of r19's placement            gcell edges short
=========================================  =========================
as placed                                  309,853
write buses with their repeaters removed   143,196
without the three write buses              55
=========================================  =========================

The read chains and everything else fit. The three 512-bit write buses (receive, and the transmit
bus of each fabric port) reach all 16 bands from the channel side and do not. Repeaters are half
of it: the write buses hold 17,688 of them, about 12 a bit, most from timing repair. The other
half is pin access itself, which no placement of the top can change. The fix belongs to the
architecture review, for example:

- write pins of each bus spread over more of the bank's edge, or part of them on another edge;
- the receive write pins on the bank's outer edge, so the south row takes them from the south
  strip and the north row from the north strip;
- fewer write bits at each bank, such as one transmit write bus per column pair.

Clock tree
----------

The tree of r19 (routed views, 19,523 sinks on ``clk_link``) balances the banks as planned: each
bank's registers, at its pin's arrival plus its view's insertion delay, lie within 6 ps of the
mean of the top's registers at SS and within 11 ps at FF. The tree is deep, though: 16 to 27
levels, 612 to 815 ps at SS, and ``clk_fabric`` takes 569 to 714 ps for 522 sinks. The slot clock
gates of the transmit egress are reached 203 ps before the last registers. Repair after the tree
(run outside make, without the constraint check, see below) left ``clk_link`` at -295 ps at SS
(the ordering loop, where the tree's OCV and skew take what placement gave) and hold at +1.9 ps at
FF after 13,952 hold buffers, with SLVT at 9.5%. The tree needs its own run: a shallower trunk
and the gated branches.

Findings for the constraints
----------------------------

- Once the tree is built, ``rst_link_n`` and ``rst_fabric_n`` take the reference pin's latency as
  input delay, while ``-ignore_clock_latency`` leaves the output's side out, so
  ``rst_fabric_n`` to ``ahb_hreadyout`` misses its 1,000 ps bound by 648 ps.
- ``ahb_htrans[0]`` and ``ahb_hwdata[15,19,23,27,31]`` drive nothing. With the port budgets on a
  reference pin they become unconstrained endpoints, so the constraint check stops
  ``top-clock-repair`` and will fail sign-off the same way.
- The scan bypass of ``stl_reset_sync`` is built with a consensus term (``OA222`` input ``C1``),
  so in the functional mode the reset pins still reach every synchronous reset under the
  1,000 ps bound. In r13 that was -277 ps. It meets now, but only by the wire estimate.

Not run
-------

Detailed route, fill, the final database, the GDS merge, sign-off and the equivalence check of the
placed top: with this overflow the router would not converge. Clock repair ran outside make, and
``top-clock-repair`` stops at the constraint check above. Static IR drop was not run.
