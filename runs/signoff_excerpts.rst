==========================
Sign-off report excerpts
==========================

Lines from the sign-off command's reports. The lock check reads N/A on a clone without the locked
limits beside it, and passes in the project's own tree. The bank's last whole run reads SIGNOFF
PASS. The top has no whole run on the second floorplan, whose detailed route does not close; its
two whole runs were on the first floorplan (``top_seventh_run.rst`` and ``top_ninth_run.rst``).

Whole sign-off of the bank on commit 56ca719, rebuilt from an empty build folder (same RTL and flow
as 667c1dd): SIGNOFF PASS, 29 checks passed, setup +41.2 ps, hold +6.7 ps, power 59.369 mW, as in
``runs/signoff.csv``.

Whole sign-off of the bank on commit 4397309, whose configuration adds the own spacing deck to its
DRC (``-j 4``): SIGNOFF PASS, 29 checks passed, with the same figures::

    PASS  drc          4 of 4 items passed, 1440 s
            note: the deck ran on 40 of the die's 196 windows; --seed draws others
            note: 16249 markers lie in 10 rules that stock blocks break too, and are not judged
    SIGNOFF PASS stl_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``own/edge_spacing`` item reads "3 rules ran" and passes: no M1, M2 or M3 gap under 18 nm
over the bank's whole GDS.

Sign-off of the top on run i28 (commit 8d711ce, i26's global route with wires allowed off the
tracks), ``--only lock,routing,lvs,slack,electrical``, six jobs::

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  lvs          6 of 7 items passed, 1225 s
            fail shorts: 721 shorts: _025742_ to _081109_, _020874_ to net113495, _000651_ to _035017_, ...
    OPEN  electrical   7 of 13 items passed, 4659 s
            fail slew/func/SS: 198 pins over; worst rebuffer38/A 0.6281 ns (at most 0.32), ...
            fail slew/func/TT: 119 pins over; ...
            fail slew/func/FF: 87 pins over; ...
            (and the same three in the shift mode)
    OPEN  slack        44 of 45 items passed, 4661 s
            fail setup/func/SS: -0.018052 ns (at least 0), u_fabric_out1.stage1_data_q[91]$_DFF_P_/QN to
            u_fabric_out1.stage2_data_q[91]$_DFF_P_/D; 6 of 66827 endpoints miss, by 0.031 ns in all
    OPEN  routing      3 of 31 items passed, 6421 s
            fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: net18148 and net48616 at 504.747 182.637 um
            fail rules/Short/M7: 754 in .../routing/violations.txt: ...
            (27 rules, 2,126 markers; shorts: 947; opens: 0 of 180663 signal nets open)
    figures: wire_length_um=7.0923e+06 period_ns=1 setup_slack_ns=-0.018052 hold_slack_ns=0.006105

``make check-edge-spacing`` on i28's final GDS::

    PASS edge spacing M1.S.1: no gap under 18 nm
    FAIL edge spacing M2.S.1: 1 places with a gap under 18 nm, smallest 8 nm, first at (504.747, 182.637) um
    PASS edge spacing M3.S.1: no gap under 18 nm

Sign-off of the top on run i26 (commit 2afa049, the channel mouth free of cells). A first run of
``--only lock,drc,lvs,routing,antenna,slack,electrical`` was stopped after 35 minutes, once the
own deck had ended and 14 of the deck's 648 windows had: its ``own/edge_spacing`` report
(the whole GDS, one thread) holds 3 markers, which ``scripts/edge_spacing.py`` reads as::

    PASS edge spacing M1.S.1: no gap under 18 nm
    FAIL edge spacing M2.S.1: 1 places with a gap under 18 nm, smallest 8 nm, first at (506.187, 186.300) um
    FAIL edge spacing M3.S.1: 2 places with a gap under 18 nm, smallest 8 nm, first at (505.629, 186.435); (505.845, 186.593) um

the same as ``make check-edge-spacing`` on that GDS. The run was started again without the DRC
(``--only lock,routing,lvs,slack,electrical``, six jobs)::

    PASS  lock         2 of 2 items passed
    OPEN  lvs          6 of 7 items passed, 1674 s
            fail shorts: 743 shorts: _000652_ to _034534_, _034521_ to _045782_, _020810_ to _081294_, ...
    OPEN  electrical   7 of 13 items passed, 4851 s
            fail slew/func/SS: 210 pins over; worst rebuffer86472/A 0.9413 ns (at most 0.32), rebuffer38/A 0.633 ns ...
            fail slew/func/TT: 123 pins over; ...
            fail slew/func/FF: 91 pins over; ...
            (and the same three in the shift mode)
    OPEN  slack        44 of 45 items passed, 4854 s
            fail setup/func/SS: -0.096631 ns (at least 0), u_tx_egress.stage1_data_q[1189]$_DFF_P_/QN to
            u_tx_egress.stage2_data_q[165]$_DFF_P_/D; 11 of 66827 endpoints miss, by 0.1602 ns in all

    OPEN  routing      3 of 35 items passed, 6526 s
            fail rules/Lef58EolKeepOut/M3: 6 in .../routing/violations.txt: _036660_ and net17579 at 505.620 186.435 um, ...
            fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: _036677_ and net...
            fail rules/Metal_Spacing/M3: 2 in .../routing/violations.txt: _036660_ and net...
            fail rules/Short/M7: 749 in .../routing/violations.txt: _000652_ and _...
            (32 rules, 2,149 markers; shorts: 964; opens: 0 of 180663 signal nets open)

Sign-off of the top on run i24 (commit 56ca719, RTL of 0089c1d), every check but DRC and the bench
group (``--only``, four jobs; the bench, coverage and mutants run in CI)::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    12 of 12 items passed
    OPEN  lvs          6 of 7 items passed
            fail shorts: 816 shorts: net36266 to net73099 to net9705, net54796 to net86776, ...
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 269 pins over; worst _107909_/A 0.663 ns (at most 0.32), ...
    FAIL  parasitics   3 of 4 items passed
            fail pending/*: nothing fails under the pending row simoom_tl:parasitics: remove the row
    OPEN  slack        44 of 45 items passed
            fail setup/func/SS: -0.10992 ns (at least 0), u_rx_ingress.rx_wr_data[80]$_DFF_P_/QN to
            u_bank0/rx_wr_data[80]; 5 of 66827 endpoints miss, by 0.3035 ns in all
    FAIL  corners      11 of 12 items passed
            fail pending/*: nothing fails under the pending row simoom_tl:corners: remove the row

The sign-off's own extraction reads the unclosed route, unlike the flow's, so the top has routed
timing for the first time on the second floorplan: hold is met at every corner in both modes, and
setup misses on 5 endpoints of the receive write bus, whose wires are among the route's
violations. The rows for parasitics and corners are removed, since their checks pass. The run's
other checks (routing, power, IR, clocks, sdc, constrained, exceptions, levels, goals) had not
ended when these lines were written; the sign-off's timing audit had run for over 40 minutes on
one core.

Sign-off of B0 on its ECO of i24's routed top (commit 734f7a8), the netlist checks (``--only``,
two jobs)::

    PASS  lock         1 of 1 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    SIGNOFF PARTIAL simoom_tl-b0 (not signed off): 6 passed

B0's final netlist, with 29 spares rewired, is equal to the synthesized patched RTL and matches the
patched RTL. A run of frozen, goals and crossings beside the top's was stopped when free memory fell
below 4 GB, so B0's frozen layout, goals and crossings on the ECO are not judged.

Whole sign-off of the bank with the write pins at the phase of the 11.984 um channel (bank flow
of commit 667c1dd; about 20 minutes on six cores beside the
top's layout, with ``--record``, which wrote the figures to ``runs/signoff.csv``: setup +41.2 ps,
hold +6.7 ps)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  grid         7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  crossings    2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       11 of 11 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stl_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Checks of the top that need no final layout, on the netlist of run i22's global route (commit
667c1dd, ``--only lock,design,size,structure,crossings,rtl,equiv -D layout=5_1_global_route``, six
cores). This is no sign-off: the run reads SIGNOFF PARTIAL::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    12 of 12 items passed
    PASS  rtl          6 of 6 items passed
    figures: synth_cells=88539
    SIGNOFF PARTIAL simoom_tl (not signed off): 7 passed; not run: bench, coverage, ...

B0's crossings check on the synthesized netlist of the patched RTL (commit 12ef9ea, ``make
b0-synth-def``, then ``--only crossings -D layout=1_synth``)::

    PASS  crossings    14 of 14 items passed
            note: listed with a reason, and not verified: other/rst_link_n
    SIGNOFF PARTIAL simoom_tl-b0 (not signed off): 1 passed; not run: lock, design, ...

Whole sign-off of the top, run r44 (layout of 9d3189e, RTL of 0cae0a3; 138 minutes on twelve
cores, alone on the machine, with ``--record``, which wrote 12 figures to ``runs/signoff.csv``)::

    PASS  lock         2 of 2 items passed
    OPEN  size         1 of 2 items passed
            fail cells: 84747 cells (at most 60000), buffers and ties aside; 40000 planned
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  power        0 of 1 items passed
            error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/TT.spef line
            7373519, syntax error
    OPEN  ir           0 of 1 items passed
    PASS  crossings    13 of 13 items passed
    OPEN  lvs          5 of 7 items passed
            fail shorts: 1743 shorts: _029882_ to _029910_ to _029911_ to _029927_, ... and 1738 more
            fail opens: 163 of 173372 nets open: net2710 (_131278_/A3 on M1 at 464.049 186.957 um
            does not reach _097978_/A), ...
    FAIL  grid         7 of 8 items passed
            fail pending/*: nothing fails under the pending row simoom_tl:grid: remove the row
    OPEN  parasitics   0 of 1 items passed
            error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/SS.spef line
            7373519, syntax error
    OPEN  slack        0 of 1 items passed
    OPEN  clocks       0 of 1 items passed
    OPEN  electrical   0 of 1 items passed
    OPEN  sdc          0 of 1 items passed
    OPEN  constrained  0 of 1 items passed
    OPEN  corners      5 of 6 items passed
    OPEN  exceptions   0 of 1 items passed
    FAIL  macros       7 of 8 items passed
            fail pending/*: nothing fails under the pending row simoom_tl:macros: remove the row
    OPEN  drc          3 of 11 items passed
            fail rule/V6.S.1-2-3: 525 of 'Min. spacing between V6 : 45nm' at (631.79, 180.24) ...
            fail rule/M6.S.2: 338 of 'Min. horizontal spacing between M6 : 40nm' at (630.03,
            185.42) ...
            note: the deck ran on 648 of the die's 3239 windows; --seed draws others
    OPEN  routing      2 of 43 items passed
            fail opens: 167 of 173370 signal nets open: net2710 ...
            fail shorts: 5621 shorts: net118914 to net23819 on M2 at 185.967 334.179 um, ...
    FAIL  levels       0 of 1 items passed
            fail stl_bank: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        4 of 4 items passed
    SIGNOFF FAIL simoom_tl (not signed off): 12 passed; failed: macros, grid, levels; open: size,
      routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
      constrained, exceptions; not applicable: frozen, antenna, rebuilt, faults, record
    figures: router_violations=16105 drc_violations=1586 placed_cells=165818 utilisation_pct=55.3
      wire_length_um=7.6897e+06 mutants_percent=96.7 lines_percent=99.63 branches_percent=98.92

The grid and macro checks pass their items; the rows left from r43 are removed. The timing,
power and IR checks ran no analysis, because the timer stops at the first of 18 nets that the
extraction writes without connections (``top_ninth_run.rst``).

A whole sign-off of the top on r43, started with eight jobs while r44 was being routed, was
killed by the machine's memory after 109 minutes, with size open, LVS at 2,255 shorts and 1 open,
and lock, design, structure, bench, coverage, equivalence, placement, the RTL check, the gate-level
runs, the mutants and crossings passing.

Whole sign-off of the routed bank with the write pins of 1bd0049 (RTL of 0cae0a3, which leaves the
bank's logic as it was; 52 minutes on three cores, with ``--record``, which wrote the figures below
to ``runs/signoff.csv``). A run before it on the same layout read FAIL on the record check alone,
because setup had moved from +39.9 to +18.9 ps with the pins::

    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 40 of the die's 196 windows; --seed draws others
    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN stl_bank (not signed off): 26 passed; open: mutants; not applicable: frozen,
      antenna, rebuilt, levels, goals, faults, record
    coverage           lines 99.39 %, branches 98.63 %
    power_mw=59.381 setup_slack_ns=0.018872 hold_slack_ns=0.007687 ir_drop_pct=0.818

Whole sign-off of the routed bank on the RTL of 2f42b88, flow of f6027bc (its layout, views and
GDS are byte for byte those of the earlier run at a9c247d; 51 minutes on three cores)::

    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 40 of the die's 196 windows; --seed draws others
    OPEN  mutants      1 of 2 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF OPEN stl_bank (not signed off): 27 passed; open: mutants; not applicable: frozen,
      antenna, rebuilt, levels, goals, faults
    coverage           lines 99.39 %, branches 98.63 %
    power_mw=59.333 setup_slack_ns=0.039936 hold_slack_ns=0.00384 ir_drop_pct=0.818
    mutants            all 80 % (at least 85), 24 of 30 caught; control 90 %

The earlier run at a9c247d gave the same figures but read FAIL, since pending rows for coverage,
power, IR and the mutants' run item still stood after those checks had come to pass; the
command fails a pending row under which nothing fails, and the rows were removed.

Partial sign-off of the top, run r43 (layout of d3df82a, the rows turned; every check but DRC,
the record and the function checks that CI runs, which passed on the same RTL: bench, coverage
99.63% and 98.92%, mutants 29 of 30). Six jobs; stopped after 73 minutes while the timing
checks' sessions ran, after the sign-off's own extraction had written its SPEFs (164,500 nets)::

    PASS  lock         2 of 2 items passed
    OPEN  size         1 of 2 items passed
            fail cells: 84747 cells (at most 60000), buffers and ties aside; 40000 planned
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
            note: compared only with scan_en = 0, scan_mode = 0, u_bank*/scan_in[0] = 0,
            u_bank0/scan_in[2] = 0
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  crossings    13 of 13 items passed
    PASS  placement    4 of 4 items passed
    OPEN  lvs          5 of 7 items passed
            fail shorts: 2255 shorts: net53099 to net70444, ... and 2250 more
            fail opens: 1 of 164502 nets open: _009873_ (_117611_/B3 on M1 at 478.143 14.427 um
            does not reach _117611_/B2)

Not reached when the run was stopped: grid, macros, routing, power, IR, slack, clocks,
electrical, SDC, constrained, exceptions, corners, levels and goals; DRC was left out.

Whole sign-off of the top, run r41 (layout of f6027bc, stopped after 110 minutes with the DRC
deck at 72 of 593 windows; record ``top_seventh_run.rst``)::

    PASS  lock         2 of 2 items passed
    FAIL  size         1 of 2 items passed
            fail cells: 82064 cells (at most 60000), buffers and ties aside; 40000 planned
    FAIL  structure    5 of 6 items passed
    PASS  design       14 of 14 items passed
    FAIL  equiv        5 of 6 items passed
            fail macros: 9 of 12776 macro inputs differ from the synthesised netlist
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    FAIL  rtl          4 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 8299 crossings with no [[crossing]] entry
    FAIL  lvs          5 of 7 items passed
            fail shorts: 2407 shorts
            fail opens: 99 of 200135 nets open
    PASS  placement    4 of 4 items passed
    ERROR power        0 of 1 items passed
            error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/TT.spef line 17163404, syntax error
    PASS  grid         7 of 7 items passed
    ERROR slack        0 of 1 items passed   (parasitics, clocks, electrical, sdc, constrained,
                                              exceptions, corners and ir alike)
    PASS  macros       7 of 7 items passed

Partial run of four checks on the same layout with the entries of commit 44341ec::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    13 of 13 items passed
    PASS  rtl          6 of 6 items passed

Coverage, top (commit a9c247d)::

    PASS  bench        16 of 16 items passed
    coverage lines     99.631 % (at least 90), 1889 of 1896 covered
    coverage branches  98.918 % (at least 90), 640 of 647 covered

Mutants, top (commit a9c247d; survivors 22 and 23 then got the tests of 480b4c8)::

    all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
    control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    survivor 13: rtl/stl_secded_dec.sv:66 (bank 5, transmit, upper half)
    survivor 22: rtl/stl_tx_sched.sv:713 (freed_lines)
    survivor 23: rtl/stl_tx_sched.sv:333 (b_poison)

Bench, coverage and mutants of both levels in CI on a clean clone (commit 480b4c8, 714 s)::

    simoom_tl  PASS  bench      16 of 16 items passed
               PASS  coverage   3 of 3 items passed
               PASS  mutants    2 of 2 items passed   (all: 29 of 30 caught; control: 20 of 20)
    stl_bank   PASS  bench      16 of 16 items passed
               PASS  coverage   3 of 3 items passed
               OPEN  mutants    1 of 2 items passed   (all: 80 %, 24 of 30 caught)

Early checks on the top after its clock tree and repair (run r34, DEF of ``4_2_clock_repair``,
constraints of c89a28a)::

    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    figures: timed_endpoints=1.2624e+05 exceptions=12 excepted_endpoints=29342 multicycles=3

Earlier runs
============

Bench and mutants, top (commit 117b2d6 for the mutants, d2849e1 for the rest)::

    PASS  design       14 of 14 items passed
    PASS  bench        13 of 13 items passed
    figures: bench_rx_lines_per_kcycle=1000 bench_tx_lines_per_kcycle=1000
             bench_rx_latency_cycles=9 bench_tx_latency_cycles=8
    mutants  all: 29 of 30 caught; control: 19 of 20 caught

Mutants, bank (the bench where the bank stands, commit 117b2d6)::

    OPEN  mutants      1 of 2 items passed
        fail all: 80 % (at least 85), 24 of 30 caught
        control: 18 of 20 caught

Early checks on the placed bank's DEF (commit d2849e1)::

    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    figures: timed_endpoints=18716 exceptions=2 excepted_endpoints=0

Early checks on the top's synthesized netlist (commit d2849e1)::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    figures: timed_endpoints=68191 exceptions=9 excepted_endpoints=17002 max_delays_ns=33

Whole sign-off of the routed bank (working tree after 120feb0, record ``bank_routed.rst``)::

    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 40 of the die's 196 windows; --seed draws others
    FAIL  bench        13 of 14 items passed
            fail run/test=workload: BENCH FAIL receive rate 992 and transmit rate 981 lines per 1000 cycles
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    figures: setup_slack_ns=0.033585 hold_slack_ns=0.009436 core_area_um2=18009 cell_area_um2=3649.9
    SIGNOFF FAIL stl_bank (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir

Whole sign-off of the routed bank on its new pin plan (commit ef30f93, record ``bank_routed.rst``)::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: 15347 markers lie in 10 rules that stock blocks break too, and are not judged
    OPEN  bench        15 of 16 items passed
    OPEN  gatesim      22 of 24 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  power        0 of 1 items passed
    OPEN  ir           0 of 1 items passed
    figures: synth_cells=19726 cell_area_um2=3582.3 wire_length_um=3.1715e+05
             setup_slack_ns=0.039936 hold_slack_ns=0.00384
    SIGNOFF OPEN stl_bank (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, power, ir

Bench and mutants of the top in CI on the per-class RTL (commit fddc12f, clean clone)::

    PASS  lock, design
    OPEN  bench        15 of 16 items passed
            fail run/test=workload: BENCH FAIL receive rate 999 and transmit rate 1000 lines per 1000 cycles
    OPEN  mutants      0 of 1 items passed
            error run: with no mutant on, run test=workload of simoom_tl_tb does not pass
