==========================================
Top, ninth run: gaps kept to the repeaters
==========================================

Run r44 takes the top on the RTL of commit 0cae0a3 and the bank of 1bd0049 from the floorplan
to GDS with the flow of commit 9d3189e, six layout threads. Runs r44a and r44b are its first two
tries, stopped at global route.

Cause
=====

Half of r43's 28,336 detailed-route violations lay in two columns: 5,300 in x 312 to 350 um of
the south row and 4,800 of the north row, around the gap between the second and third bank
columns, and 4,900 in x 606 to 672 um of the south row, around the gap between ``u_bank3`` and
``u_bank4``. We listed the nets that r43's global route took across y = 110 um in the first gap.
The gap's M3 carried 331 nets on 333 tracks and its M5 254 on 250, beside 1,026 write repeaters
that need ways from M1 up to M6 across those tracks. The nets were the receive read buses: the
first merge stage of the south chain stood in the south strip below the gap and in the gap's
own cell rows under the write buses, the second merge stage in the centre channel above it,
and the north chain's first stage in the north strip, so 2,048 wires climbed through the gap in
both rows. The gap blockages of the floorplan covered only the height of the write buses, and
east of the repeaters only.

Change
======

- Every cell row of a gap is blocked on its own, from its last repeater (or its west tap) to its
  east tap, so the gaps hold only the write repeaters.
- Global routing counts half of each gap's capacity on M2 to M5.
- The receive merge registers are guided, in four slices of 128 bits, to 8 um bands along the
  read pin bands of banks 0 to 2 (first stage of the south chain) and 16 um bands along those of
  banks 5 to 7 (first stage of the north chain and the second stage), so that the south chain
  climbs over the banks on M7, spread over 444 um.
- The first gap of the south row gets a second repeater for ``u_bank4``, east of it; in r43 one
  repeater drove both sides, 105.5 fF, and its net took 547 ps.
- The detailed route's bound is an hour.

r44a had the gap blockage as one rectangle a gap, which left the space between the repeaters and
the blockage free, and no guides: 791 cells stood in the first gap of the south row after the
tree, and the climb stayed. r44b blocked each row but had no guides: the second merge stage sat in
the channel above the gap, and the climb stayed. r44c, with both, is the run that was routed.

Global route
============

=================================  ===========  ===========  ===========  ===========
Figure                             r43          r44a         r44b         r44c
=================================  ===========  ===========  ===========  ===========
Placed setup, flow's report        -6.6 ps      -5.2 ps      +7.9 ps      -0.2 ps
After the tree and repair          -42.2 ps     -26.9 ps     -56.6 ps     -78.1 ps
Above what detailed routing fills  34%, 171%    34%, 176%    37%, 168%    33%, 158%
Tracks over 115%                   110,385      159,491      150,302      68,014
Setup on routed estimates          -640.7 ps    -435.0 ps    -626.3 ps    -563.2 ps
TNS on routed estimates            -299.4 ns    -494.9 ns    -710.3 ns    -457.5 ns
Hold at FF on routed estimates     -12.2 ps     -3.4 ps      -5.3 ps      +1.1 ps
=================================  ===========  ===========  ===========  ===========

The router's overflow count is not comparable with r43's 276 tracks, since the halved capacity of
the gaps is counted against it (r44c: 9,070 tracks on M3 and 6,502 on M5, nearly all in the gaps,
and 146 on the other layers). In the cut counts of r44c the first gap of the south row carries
152 nets on M3 and 120 on M5 at y = 110 um, and M7 over x 300 to 350 um 383 nets, against 606 in
r43; M7 over banks 0 to 2 takes 165 to 372 nets per 50 um, where it took 91 to 211.

In r44a and r44b the hold round on routed estimates ran repair_design as well, which inserted
86,916 buffers for 9,183 long wires and packed them against the keep-out (596% and 1,434% of
what detailed routing can fill near (507.3, 188.1) and (533.5, 188.1) um); both rounds were taken
back. In r44c hold met at FF and no round ran.

The worst setup path is still a transmit write bit of port 0 to ``u_bank0`` (review row 40). Its
register sits at (470, 376) um, by the north row's east end, and its bit enters the south row at
the gap between ``u_bank3`` and ``u_bank4``; a BUFx2 drives the 84.3 fF of the climb to the first
repeater and takes 418 ps::

    731.7  clock network delay (propagated)
    802.3 v u_fabric_in0.tx_wr_data[260]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
   1274.9 ^ rebuffer37384/Y (BUFx2_ASAP7_75t_L)        84.3 fF, slew 556.4
   1692.9 ^ write_repeater_1425/Y (BUFx6f_ASAP7_75t_L)
   2024.7 ^ write_repeater_1428/Y (BUFx6f_ASAP7_75t_L)
   2035.6 ^ u_bank0/tx_wr0_data[260] (stl_bank)        required 1473.4, slack -562.2

The link outputs ``lnk_rx_credit`` and ``lnk_rx_ready`` (to -194.8 ps) and the register file's
answer data (to -103.5 ps) follow.

Detailed route
==============

The router's first start left 182,489 violations (r43: 193,099), and its passes took them to
74,698, 26,455, 23,725 and 20,444 after four rounds. The hour's bound stopped it in its fifth
round, still falling::

    [INFO DRT-9984] Why: it was stopped (19648 to 17731 in 16 passes). Cure: more time, while
    the count falls; else fewer wires over blocks (most over u_bank4): ...

Its report holds 25,840 entries, of which 11,337 are dead ends of the pass that was stopped. The
final stage's check of the saved database counts 14,343 violations (r43: 28,081): 5,993 shorts,
3,598 end-of-line keep-outs, 1,977 cut spacings, 1,380 end-of-line spacings, 899 metal spacings,
350 cut shorts, 145 corner spacings and one minimum area. The GDS merge wrote 817 MB, 783 x 406
um. By band, from the final check::

    band                      r43      r44        band                        r43      r44
    top logic region        2,492      331        centre channel            3,478    1,731
    south strip             2,107    1,829        north row channel edge      956       67
    south row read pin band   891      941        north row                 4,565        0
    south row               5,669    4,635        north row read pin band   1,603      618
    south row channel edge  4,975    3,895        north strip               1,345      296

The north row is clean, and the gap between the second and third bank columns holds a few
hundred. What is left lies in the south row from x 612 to 684 um (about 7,700), over and beside
the gap between ``u_bank3`` and ``u_bank4``: that gap holds 2,052 write repeaters (the entry of
the south row's buses, two a bit), the buses come down to it from the top logic region, and the
south chain of banks 3 and 4 climbs over the same banks. The centre channel keeps 1,731, most of
them near the keep-out's south-west corner and at x 624 um. Wire: M2 1.00 m, M3 0.78, M4 1.18,
M5 0.65, M6 2.45, M7 1.63, 7.69 m in all.

A second call of the router from the saved wiring goes on from it: tried for a few minutes from
r44's detailed route, its first count was 9,666 and its passes continued from 18,892, not from a
new start. It was stopped so that the sign-off could have the machine's memory, and no such stage
is in the flow yet.

Checks on r44
=============

- Scan shift simulation (``make check-scan-shift-top``) on the final top netlist with the routed
  banks: all nine chains pass, 55,307 flops (chains 0 to 6 of 6,805, chain 7 of 6,804, chain 8 of
  868).
- The ordering loops after the tree and repair (``make check-loop-margin``): u_rx_order -50.9 ps,
  u_tx_sched -30.7 ps, against the 100 ps margin (r43: -36.3 and +47.5 ps).

Sign-off
========

A whole sign-off of the top was first started on r43 (eight jobs) while r44 was being routed. The
machine's memory ran out when the router and the sign-off's DRC windows ran together, and the
sign-off was killed after 109 minutes, with lock, design, structure, bench, coverage, equivalence,
placement, the RTL check, the gate-level runs, the mutants and crossings passing, size open and
LVS at 2,255 shorts. The whole sign-off of r44 then ran alone, twelve jobs, with ``--record``
(``signoff_excerpts.rst``):

    SIGNOFF FAIL simoom_tl (not signed off): 12 passed; failed: macros, grid, levels; open: size,
      routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
      constrained, exceptions

=======================  ==========================================================================
Check                    r44
=======================  ==========================================================================
passing                  lock, design, structure, bench, coverage, equivalence, placement, RTL,
                         mutants (29 of 30), gate-level runs (24 of 24), crossings, goals
size                     84,747 cells, at most 60,000
lvs                      1,743 shorts, 163 opens (r43: 2,255 and 1)
routing                  16,105 markers of the router's check in 40 rules, 5,621 shorts, 167 nets
                         open
drc                      648 of 3,239 windows: 1,586 markers in 8 rules, most where the gap between
                         ``u_bank3`` and ``u_bank4`` meets the centre channel
timing, power, IR        no analysis: the timer stops at line 7,373,519 of the sign-off's SPEF
grid, macros             items pass; failed on their stale pending rows, since removed
levels                   no run of the bank under ``build/signoff`` judged its GDS
=======================  ==========================================================================

The sign-off's extraction warns that the wiring of 21 nets starts from no pin, and writes 18 of
them with an empty connection section, at which its timer stops (line 7,373,519 of the SPEF, net
``_028421_``). Each of the five we looked up carries 30 to 98 of the dead ends that the router's
report lists for the pass in which it was stopped; r43's extraction warned of no such net. The timing, power and IR checks therefore ran no analysis. The grid
and macro checks passed their items and failed only on their pending rows, left from r43, which
are removed. The project's flat timing reads the same SPEF: func setup at SS -511.9 ps (TNS -603.7
ns; bank 0's transmit input register, then bank 1's), the fabric clock -203.4 ps (the register
file's held write data), hold at FF +0.7 ps in both modes and shift setup +4,106.6 ps. It fails on
setup and on one reading message: under r44's top each bank's parasitics leave 10 loads of 6 nets
without a resistor to their driver. The targets check passes on r44 but for the IR drop, which the
sign-off did not measure.

Not run
=======

The router's further passes (tried for a few minutes only), repair on routed estimates, and any
ECO on the routed database. Equivalence of the final netlist outside the sign-off, which proved it.

Next
====

- Let the router go on from r44's wiring in a stage of its own until its count stops falling, and
  never stop it in the middle of a pass ahead of a sign-off.
- The south row's entry gap holds 2,052 repeaters beside the buses' climb: move the entry of one
  port's bus to another gap, or give the buses a register stage at the entry (review row 40),
  which also takes the transmit write path out of its one-cycle reach.
- Run the top's sign-off alone on the machine: it holds up to 40 GB.
