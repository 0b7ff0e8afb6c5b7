===========================================
Top, eighth run: bank rows turned to strips
===========================================

Run r42 takes the top on the RTL of commit 0cae0a3 (read merge chains by row stretch, with the
register file's reset window fix of dc1e6df) and the flow of 0ad58e0 from synthesis to GDS, with
the bank routed on the pins of 1bd0049, eight layout threads. Run r43 repeats it with 12 um gaps
between the banks and the top's M6 pairs every 21.6 um (d3df82a). Runs f1 to f4 are route checks
(``make top-route-check``: placement and a global route without repair) of the same floorplan on
the way there; none is committed as such.

Cause
=====

Run r41 (``top_seventh_run.rst``) left 861,407 violations after detailed routing. We counted the
nets of its global route guides that cross north-south cuts, by band and layer. Every cut of the
10 um centre channel was full on M2, M4 and M6 (about 650 nets against 620 tracks) from x 100 to
620 um, M6 over the bank rows carried 67% to 92% of its tracks, and the north strip about 20%. In
the top logic region the cut at x 620 um was crossed by about 8,400 nets in 134 um. The three
512-bit read merge chains, their merge cells and both rows' read pin bands all met in the channel,
while the north strip stood nearly empty.

Change
======

The south row is mirrored and the north row unflipped, so each bank's north band, with the read
data of both directions, faces the strip beside its row, and the outer bands with the receive
write pins face each other across the channel. The read merge chains follow their pins into the
strips, three to a set (``u_bank0`` to ``u_bank2``, ``u_bank3`` and ``u_bank4``, ``u_bank5`` to
``u_bank7``). The strips grow to 44 and 84 um (die 775 x 406 um), the bank's write pins avoid the
top's M6 pairs at their new phase, and the top centres its pairs. The change was reviewed by
reading before the runs (``doc/design_review.rst`` rows 33 to 38), and row 39 comes from flat
timing of r41.

Route checks
============

=====  ==================================================  ========  ==============  ===========
Run    Floorplan                                           Overflow  Above capacity  WNS (GR)
=====  ==================================================  ========  ==============  ===========
r41    rows facing the channel (global route stage)        6,706     43%, to 901%    -439.4 ps
f1     turned, two chains a row, strips 50 and 72 um       22        34%, to 176%    -632.5 ps
f3     three chains meeting at the gap of banks 2 and 3    1,819     36%, to 182%    -722.3 ps
f4     three chains, south ones east (committed)           1,194     36%, to 182%    -578.5 ps
=====  ==================================================  ========  ==============  ===========

"Above capacity" is the router's judgement of what detailed routing can fill, as the share of the
die above it and its peak. f1 ran the chains over whole rows (0 to 4 and 5 to 7), about 740 um
and five merges in one cycle in the south row, which the review rejected (row 33). f2, not in the
table, ran f3's floorplan on the old bank pins, which the centred M6 pairs covered. In f3 the
south chains met at the gap between ``u_bank2`` and ``u_bank3`` and climbed together beside the
keep-out. f4 runs the south chains east, so that the receive lines climb at two places, and brings
the north transmit chain down the west strip. Its placement meets setup in the flow's own report
(+18.3 ps, against -86.6 ps for r41's placement).

Clock tree and global route (r42)
=================================

After the tree and repair::

    slow setup worst    -58.9 ps  total    -3119.8 ps  failing   118
    slow hold  worst     12.1 ps
    fast setup worst    179.6 ps
    fast hold  worst      5.1 ps

The global route judged 37% of the die above what detailed routing can fill, up to 179% near
(502.7, 174.4) um, with 610 gcell edges short of tracks, "most such dies close". Setup on routed
estimates was -559.8 ps, led by the receive write bus to ``u_bank4`` and ``u_bank5`` (-559.8,
-522.5 ps), a transmit write bit to ``u_bank0`` (-476.4 ps) and the register file's answer data
(-411.2 ps). Hold at FF missed by 11.8 ps at six ends.

The first repair round on routed estimates packed its buffers against the keep-out: setup went to
-1,037.5 ps and the router judged the die unlikely to close, up to 1,643% near (529.0, 188.1) um.
A round of hold repair alone did the same (-1,994.9 ps, 1,525% at the same place). Commit 0ad58e0
makes each round a trial that is taken back when it leaves setup worse, and has the top repair
only hold on routed estimates, so r42 routes the state before the round, with its hold misses.

Detailed route (r42)
====================

The router's first start left 273,043 violations; its passes took them to 49,418 after four
rounds, falling too slowly (62,023 to 57,730 in 16 passes), and it rested after about 30 minutes::

    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (62023 to 57730 in 16 passes).
    Cure: fewer wires over blocks (most over u_bank7): move or turn them so that buses go round,
    widen the channels, or thin out the supply straps that cross them.

The final stage counted 49,174 with no antenna fault, and the GDS merge wrote 813 MB, 775 x 406 um.
Wire by layer: M2 0.91 m, M3 0.76, M4 1.03, M5 0.60, M6 2.25, M7 1.53, 7.08 m in all. By band
(``make top-violations``), against r41::

    band                          r41 band                 r41       r42
    top logic region              top logic region      184,889     9,527
    south strip                   south strip           136,673       452
    south row read pin band       south row outer edge   19,591       455
    south row                     south row             112,245    12,231
    south row channel edge        south row pin band     46,463     6,257
    centre channel                centre channel        212,621     3,174
    north row channel edge        north row pin band     29,553     1,081
    north row                     north row              55,444     9,361
    north row read pin band       north row outer edge   12,127       954
    north strip                   north strip            51,801     5,926

The rows are turned, so r41's pin bands faced the channel where r42's read pin bands face the
strips. Of r42's violations 46% lie over the rows on M6, M7 and V6, where the transmit write
buses run along each row and every wire that crosses a row meets them, and a fifth in the top
logic region. M6 over the rows carried 1,817 of its 2,093 tracks at x = 320 um in the global
route, of which the M6 pairs took 7%.

12 um gaps and thinner M6 pairs (r43)
=====================================

Run r43 takes the router's cure as far as the limits allow: the gaps between the banks of a row
grow to 12 um, the limit (die 783 x 406 um), and the top's M6 pairs run every 21.6 um, on the same
lattice that the banks' write pins keep clear of, which gives M6 over the rows 3.6% of its tracks
back. The centre channel stays 10 um, since the pairs' phase over both rows depends on it. It ran
on the same RTL, bank and flow as r42, from a scratch copy of commit 0ad58e0 with those settings,
which d3df82a commits unchanged but for comments and the name of one variable.

=================================  ===========  ===========
Figure                             r42          r43
=================================  ===========  ===========
Placed setup, flow's report        +18.3 ps     -6.6 ps
After the tree and repair          -58.9 ps     -42.2 ps
Global route overflow              718          276
Above what detailed routing fills  37%, 179%    34%, 171%
Setup on routed estimates          -559.8 ps    -640.7 ps
Hold at FF on routed estimates     -11.8 ps     -12.2 ps
Detailed route, first start        273,043      193,099
Detailed route, end                49,418       28,336
=================================  ===========  ===========

Its router was stopped by the 40-minute bound while the count still fell (33,155 to 31,997 in 16
passes), with the same cure as r42's. By band (same bands, the top logic region from x 474 um)::

    top logic region          2,508    centre channel              3,506
    south strip               2,174    north row channel edge        964
    south row read pin band     898    north row                   4,584
    south row                 5,739    north row read pin band     1,608
    south row channel edge    4,988    north strip                 1,367

Its worst setup path on routed estimates is a transmit write bit of port 0 to ``u_bank0``
(-640.7 ps): the first repeater of the south row, in the gap between ``u_bank3`` and ``u_bank4``,
drives 105.5 fF and its net takes 547 ps to the next repeater, about twice the wire of its row
stretch. The same happened to other bits in f3 and r42, so such nets are led round crowded places
at the entry gap; the receive write bus and the register file's answer data follow.

Checks on r43
=============

- Scan shift simulation (``make check-scan-shift-top``) on the final top netlist with the routed
  banks: all nine chains pass, 55,267 flops (chains 0 to 6 of 6,803, chain 7 of 6,798, chain 8 of
  848). It passed on r42's netlist too.
- Targets check: the keep-out holds nothing on M1 to M7 (r41 had 22 router wires there), the top's
  spares take 2.01% of its cell area in 228 clusters (66 of 66 tiles, 228 spare flops in each
  domain, all chained), SLVT 2.6% of 156,709 cells, gaps 12 um; the static IR drop is not measured.
- Partial sign-off, six jobs (``signoff_excerpts.rst``): size open (84,747 cells), lock, design,
  structure, equivalence, the RTL check, the gate-level runs (24 of 24), crossings and placement
  pass, LVS finds 2,255 shorts and one open. The sign-off's own extraction wrote SPEFs of 164,500
  nets at SS, TT and FF, and the run was stopped after 73 minutes while the timing sessions ran one
  corner at a time, before its routing, grid, macro, timing, power and IR checks reported. DRC was
  left out.
- Flat timing with that SS SPEF and each bank's own netlist and SPEF::

      FAIL flat timing: func slow setup: WNS -457.0 ps, TNS -478928.8 ps
      PASS flat timing: shift slow setup: WNS 4250.4 ps, TNS 0.0 ps
      FAIL flat timing: func fast hold: WNS -8.3 ps, TNS -12.4 ps
      FAIL flat timing: shift fast hold: WNS -8.2 ps, TNS -12.2 ps

  The worst setup ends are bank 0's transmit input register (the write bits whose first south-row
  repeater net is long) and bank 4's receive segment registers; the hold misses lie between spare
  scan flops of the fabric domain. The reading messages of r41 are gone, since the banks' write
  pins are now reached (review row 39), but each run reports 12,446 drivers without parasitics,
  which the check does not fail on; its shift setup pass stands on them.

Not run: DRC of the top, its IR drop, the sign-off's timing, power and routing checks on r43 (see
above), and equivalence of r42's netlist. The ordering loop's margin was not measured again.

Next
====

The router's cure for both runs is fewer wires over the banks. M6 over the rows still carries the
transmit write buses (1,026 tracks a row) beside everything that crosses a row, and the strips
beside the rows stand at about 70% (south) and 40% (north) of their tracks. The first write
repeater nets of the south row and the receive write bus to the far banks set the timing. Neither
run repaired setup on routed estimates.
