===============================
Bank, routed to GDS and signed
===============================

Working tree after commit 120feb0, with the bank's RTL unchanged and the package of the day.
``make bank bank-abstract`` takes the bank from synthesis to GDS and its views in about five
minutes on six threads, detailed routing taking 1.5 of them. Every run below starts from the
same synthesized netlist of 19,726 cells. Setup is at SS with 5% OCV and hold at FF, as the flow
reads them (both corners in one session) unless the sign-off command is named.

The stages after detailed placement are port buffers, clock tree, repair after the tree,
global route with repair, detailed route, fill and the final database, each a script in
``flow/`` with its own make target. The GDS is streamed by KLayout with the kit's cell layouts,
the SRAMs staying empty cells.

Runs
====

=====  ===============================================  ==========  ================  ==========
Run    Change                                           After tree  Global route      Routed
=====  ===============================================  ==========  ================  ==========
r1     floorplan and settings as committed before       +3.0        -68.9 / -5.8 ns   not run
r2     check SRAMs moved against the die edge           0.0         -22.7 / -0.05 ns  not run
r3     LVT clock buffers, SRAM leads per group          +17.1       +0.7              not run
r4     SRAM pins on M4 tracks, port buffers             +34.1       -15.0 / -0.03 ns  +26.4
r5     M2 rails, repair rounds, tap on the clock port   +28.7       +26.3             +30.9
=====  ===============================================  ==========  ================  ==========

Setup WNS in ps, TNS where it is not 0. r5 is the committed flow.

r1 missed by 69 ps at global route on the receive read path. The syndrome logic had been placed
in the room west of the check SRAM, which sat flush with the data SRAMs' pin edge and closed
that room off, so its wires went round the SRAM (86 to 121 um of route for 38 to 56 um of
distance)::

    u_rx.u_sram_high.u_macro/rd_out[54] -> _31089_/Y (AO32x1)   26.0 fF  331.7 ps slew  157.7 ps
    ...                                  -> u_rx.rd_poison$_SDFF_PP0_/D                  -68.9 ps

With the check SRAMs against the die edge (r2) the room opens onto the logic on two sides, the
share of the die above 100% of what detailed routing can fill fell from 14.6% to 9.0%, and the
path came within 23 ps. The RVT tree was 7 or 8 levels and 280 to 330 ps deep at SS (200 to 230
at TT). LVT buffers (r3) gave 215 to 240 ps at SS and met the period at global route.

The first detailed route of r4 stopped at once: 2,186 SRAM pins had no access point
(no access point). The lowest SRAMs stood at y = 1.08 um, which put their M4 pins half a pitch off the
M4 tracks. The core now starts at 2.16 um, a multiple of both the row height and the M4 pitch,
and the floorplan raises each SRAM to the first row at which its pins are on tracks. Sign-off
also wants a buffer at every switching port, so a stage after detailed placement adds 1,593
input and 1,033 output buffers (RVT, since the default choice was SLVT).

Sign-off of r4 failed in two ways. The branch cells of the SRAM clock shared their names with
their nets, which the netlist reader refuses, so rtl, equiv, power and gatesim did not run. And
the KLayout deck found V1.S.3 (corner spacing of 30 nm between V1 cuts without an M2 end cap)
33 times in 40 of 196 windows, each a signal V1 beside a via stack of the grid::

    V1.S.3 48.15 123.08125 48.153 123.11375
    VIA_VIA12 (48.132,123.066;48.15,123.084)  VIA_via1_2_90_18_1_2_36_36 (48.153,123.111;48.171,123.129)

The grid now has an M2 rail over every M1 rail, as the kit's own grid does, so every grid V1 has
a long end cap. The M2 rails cost routing room: the first global route of r5 missed by 37 ps and
the first repair by 53, because nets rerouted round crowded places came out longer than the
repair assumed. The global-route stage therefore repairs again on the new routes, up to three
rounds, and r5 met with 26 ps after the second.

Clock tree and SRAM branch
==========================

The tree builder sees only the registers and clock gates. Each SRAM group then gets a trunk
buffer beside the driver of the net it taps, and each SRAM a leaf buffer at its clock pin. The
tap is the net, the clock port's included, that brings the group closest to its aim: 80 ps
ahead of the registers' mean at SS for the data SRAMs, whose read paths bind while their writes
keep over 100 ps, and 50 ps for the check SRAMs, whose encoder write paths bind.

=====================  ===========  ===========  =====================
Clock                  SS (ps)      FF (ps)      Lead at SS / FF (ps)
=====================  ===========  ===========  =====================
clk_link registers     239.4        142.4
receive data SRAMs     147 to 156   87 to 96     83 to 92 / 46 to 55
transmit data SRAMs    150 to 158   98 to 105    81 to 89 / 37 to 44
check SRAMs            185 to 186   113 to 114   53 to 55 / 28 to 30
clk_fabric registers   149.6        92.0
=====================  ===========  ===========  =====================

The mean insertion of clk_link is 170 ps at TT, 20 ps over the 150 ps that the top allows for.
The lead shrinks at FF with the tree, so 107 of the 1,120 SRAM inputs still have a hold buffer.

Results
=======

============================  ================================================
Figure                        r5
============================  ================================================
Outline                       die 140 x 134 um, core 137.8 x 130.7 um
Setup WNS / TNS at SS         +30.9 ps / 0 (sign-off +33.6 ps)
Hold at FF                    +10.5 ps (sign-off +9.4 ps)
Global route overflow         0; 8.7% of the die above 100% of routing room
Router and checker DRC        0; KLayout deck clean in 40 of 196 windows
Cells (no fill, taps, SRAM)   26,381: RVT 55.2%, LVT 34.9%, SLVT 9.8%
Port and hold buffers         2,626 and 1,873
Utilization                   56% (cells, taps and SRAMs over the core)
Wire                          370,179 um, M2 15%, M3 29%, M4 23%, M5 31%
Static drop, flow estimate    0.71% VDD, 0.69% VSS at SS, activity 0.2
Equivalence                   routed netlist equal to the RTL
============================  ================================================

Sign-off of r5 (``signoff run signoff/stl_bank.toml``, 37 minutes) passed lock, size,
structure, design, lvs, crossings, placement, equiv, rtl, parasitics, electrical, slack,
corners, grid, routing, macros, exceptions, clocks, constrained, sdc and drc::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: 16817 markers lie in 10 rules that stock blocks break too, and are not judged
    figures: setup_slack_ns=0.033585 hold_slack_ns=0.009436 wire_length_um=3.7018e+05

It failed bench, coverage, mutants, gatesim, power and ir. All six rest on the top-level
testbench, through which the bank is tested, and its workload test misses the full rate
(receive 992, transmit 981) in the top's descriptor and credit logic. With no workload there is
no activity, so power and the drop against 1.5% are unmeasured; the flow's own estimate is
above. Gate simulation with seed 3 also fails at the first link edge on lnk_rx_ready, with the
synthesized and the routed bank netlist alike. The rows are in ``signoff/pending``.

Not done: the SRAM figures rest on the fakeram typical-only Liberty and are estimates; the
deck ran on a fifth of the die; the leads at FF are half of those at SS; the views for the top
are written from r5 and must be taken up there again.

Rebuild on the new pin plan
===========================

Commit ef30f93 moves the write buses out of the channel band so that the top can route (see the
top's fourth placement). The north band keeps the read data, commands and controls in one row on
the edge, the receive write bus sits on the south edge, and each transmit write bit has an M6
track of its own. The rest of the flow is that of r5, and ``make bank bank-abstract`` took two
minutes on eight threads from synthesis to the views.

============================  ================================================
Figure                        ef30f93
============================  ================================================
Setup WNS at SS               +35.6 ps flow, +39.9 ps sign-off
Hold at FF                    +4.7 ps flow, +3.8 ps sign-off
Global route overflow         1 track, cleared by detailed routing
Router and checker DRC        0; KLayout deck clean in 40 of 196 windows
Cells (no fill, taps, SRAM)   19,726 synthesized; RVT 59.8%, LVT 30.9%, SLVT 9.3% routed
Utilization                   53.8% placed, 55% routed
Wire                          317,150 um
Static drop, flow estimate    0.71% VDD, 0.69% VSS at SS, activity 0.2, 29.9 mW
Equivalence                   routed netlist equal to the RTL (sign-off equiv and rtl)
Scan shift simulation         3 chains, 1,801, 1,801 and 34 flops, pass
============================  ================================================

The whole sign-off (``signoff run signoff/stl_bank.toml -j 4 --record``, 32 minutes) passed 21
checks and left six open, all on the workload run of the top-level testbench, which misses by
one line in 3,000 cycles (``runs/workload_credits.rst``)::

    OPEN  bench        15 of 16 items passed
    OPEN  gatesim      22 of 24 items passed
            fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL receive rate 999
    OPEN  coverage, mutants, power, ir: not run while test=workload fails
    SIGNOFF OPEN stl_bank (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, power, ir

The gate simulation failure of seed 3 at the first link edge is gone: the testbench now lets the
reset pins fall just after time 0, so that the synchronizers' clears see an edge from a random
start. Hold at FF keeps 3.8 ps, less than the 4 to 6 ps that flat timing can take from it; the
flat timing check has not run on routed databases yet.
