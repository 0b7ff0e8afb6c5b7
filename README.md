# Simoom-TL

Simoom-TL is the transaction-layer front end of one bifurcating x16 PCIe root port. It takes TLPs
from the data link layer on a 512-bit receive stream in four 128-bit lane-group segments (x16,
x8/x8, x8/x4/x4 or four x4), stores them as ECC-protected 512-bit lines in eight hardened bank
partitions, and forwards them in PCIe order to two credit-based 512-bit coherent-mesh ports.
Traffic from the mesh takes the reverse path to the link's transmit stream. The block is written
in SystemVerilog and laid out on ASAP7 at 1.0 GHz: a top level `simoom_tl` holding eight
`stl_bank` partitions with six SRAMs each.

![Routed bank](doc/images/stl_bank_routed.png)

![Placed top, run r34: five banks in the south row, three in the north row, the keep-out and the top logic region north-east, placement density over the cells](doc/images/simoom_tl_placed.png)

![Top after detailed routing, run r41: signal wires on M2 to M7 (M7 pink, M6 blue) over the banks and strips; the router left 861,407 violations](doc/images/simoom_tl_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the plan's review is kept in
[doc/design_review.rst](doc/design_review.rst).

## Status

Not signed off. The bank is routed to GDS and its whole sign-off reads SIGNOFF OPEN, with only the
mutant check missing. The top reaches GDS with its detailed route left open (861,407 router
violations, run r41); its one whole sign-off run was stopped after 110 minutes, with the DRC deck
at 72 of its 593 windows, and fails (see Open below). Figures
below name the run and commit that made them; the state described here is that of the commit that
changes this file last.

RTL freeze: declared at commit 2f42b88, the last change to `rtl/`, with line and branch coverage of
99.6% and 98.9% over all twelve runs at the top and 99.4% and 98.6% at the bank. From here on an RTL
change cites the report, review or failing test that calls for it.

Closed:

- Specification, interface, integration notes and the review table (`doc/`), with the second
  review's cases (rows 24 to 31): per-class flow control, the link-down flush, separate descriptor
  and line credit channels, B0 timing of the reserve tie, and the column-pair read chains.
- RTL of every unit at full size. Receive and inbound descriptor credits are per class out of a
  shared pool that keeps an entry for each class, with unused credits allowed by each class's use
  over the last 16 cycles; the link layer grants transmit credits per class, the transmit queue
  selects by the PCIe ordering table, and a fall of `lnk_up` flushes the link.
- The self-checking testbench with its reference model: twelve runs, all passing, with the
  workload at 1000 receive and 1000 transmit lines per 1000 cycles on the bench's seed
  ([runs/workload_credits.rst](runs/workload_credits.rst)).
- Three Murphi models (`make model`); the third shows the old flow control's three deadlocks and
  passes the per-class scheme in A0 and B0 with either peer holding its credits.
- The bank from synthesis to GDS and its LEF and Liberty views (one corner a session). Its whole
  sign-off on the RTL of 2f42b88 (flow of f6027bc) reads SIGNOFF OPEN: 27 checks pass, among them
  setup (+39.9 ps at SS) and hold (+3.8 ps at FF), DRC, LVS, equivalence, the bench and the
  gate-level runs on its synthesized and routed netlists (24 of 24), coverage, power (59.3 mW at
  TT on the workload) and static IR drop (0.82% VDD, 0.81% VSS); only the mutant check misses, on
  its pending row (see below).
- The top from synthesis through the clock tree, global and detailed routing to its final
  database and GDS (run r41), with its detailed route left open; its first whole sign-off run,
  and the configuration entries (scan pins, unread inputs, crossings) that its structure,
  equivalence, RTL and crossing checks asked for.
- The own checks of the requirements: flat timing across the hierarchy, the scan shift simulation,
  the four-state X simulation of the RTL and the targets the command does not measure, each seen to
  fail on its bad inputs in CI (`scripts/checks.mk`, `tests/cases/`). The scan shift simulation
  passes through all nine chains of the top (53,673 flops, the banks' chains included) on the
  final top netlist of run r41 with the routed banks, and the floorplan and scan check passes all
  21 items on the placed top.

Open (each miss stands in `signoff/pending` with its figure; the weaknesses that pass their checks
are listed here too):

- The top does not route. Global route leaves 6,706 tracks of overflow and detailed routing
  861,407 violations after two starts (run r41, [runs/top_seventh_run.rst](runs/top_seventh_run.rst)):
  a third in the centre channel and the pin bands beside it, a fifth in the top logic region, a
  sixth in the south strip and an eighth over the south row (`make top-violations`). Three
  512-bit read merge chains, their repeaters and the banks' read buses meet the 12 um channel
  limit and the M7 top layer there. One read chain less (r40), channels at their 12 um limit
  (r36) and receive chains by bank row (x1, x2) do not cure it, so the banks' pin plan and bus
  structure wait for a review (row 32). The GDS is written with the violations. The flow's extraction
  refuses such a layout (92,484 faults); the sign-off's extraction of it gives parasitics that
  its own timer rejects, but flat timing reads them: func setup at SS misses by 430.3 ps (TNS
  -537.6 ns), hold at FF keeps +1.6 ps in both modes, and every flat run also fails on two
  reading messages (nets without parasitics or without resistors).
- The top's whole sign-off on r41 ([runs/signoff_excerpts.rst](runs/signoff_excerpts.rst)):
  lock, design, bench, coverage, gate-level runs (24 of 24), placement, grid and macros pass;
  size fails (82,064 cells against the bar of 60,000) and LVS finds the router's 2,407 shorts and
  99 opens; the timing, power and IR checks stop because the sign-off's extraction of the open
  nets gives a SPEF that its timer rejects; DRC, routing, mutants and levels were not reached.
  Structure, equivalence, the RTL check and crossings failed on configuration gaps, which
  commit 44341ec closes: a partial run of those four checks on the same layout passes them.
  Each miss stands in `signoff/pending` with its figure.
- Weakness, found by reading the register file and not tested: for the first two link edges
  after `rst_link_n` asserts, the register handshake can still serve an access and answer OKAY,
  where the specification asks for ERROR during a link-domain reset.
- The bank's mutant check catches 24 of 30 (80%, against 85%): all six survivors sit in the SEC-DED
  decoders, in terms that the error injection register cannot reach from the ports.
- Weakness: one of the top's 30 mutants survives (29 caught, 97%, against 85%), a bank SEC-DED
  decoder bit that no legal injection reaches.
- Weakness: the workload reaches 1000 lines per 1000 cycles both ways on the bench's seed, but 5
  of seeds 1 to 32 lose one or two receive lines and 7 lose one or two transmit lines in 3,000
  cycles (listed in the workload record).
- The ordering loop placed in the top keeps -0.9 to +8.9 ps at SS, not its 100 ps margin, and the
  router's unfinished wires of r41 cross the keep-out on M6 and M7 (22 objects).
- The B0 ECO is not started. B0's completion reserve still deadlocks with a holding mesh when a
  posted write is ahead of the awaited completion without RO (`doc/ordering_models.rst`, finding 3).
- The top is 82,227 cells against its estimate of 20,000.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV; setup at SS and hold at FF. SRAM figures rest on a
typical-only model and are estimates. The runs are in [runs/runs.rst](runs/runs.rst), the sign-off
report excerpts in [runs/signoff_excerpts.rst](runs/signoff_excerpts.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Link clock, bank | 1.0 GHz, 30 ps setup uncertainty | routed, sign-off: setup +39.9 ps, hold +3.8 ps | bank sign-off on the RTL of 2f42b88 |
| Link clock, top | 1.0 GHz | placed WNS -107.7 ps (TNS -2.79 ns), after the tree and repair -56.3 ps (TNS -2.47 ns), on global-route estimates after one repair round -520.9 ps (missed; the routed top is not extracted) | top r34 and r41, 900454a |
| Fabric clock | 800 MHz, asynchronous | met in the bank sign-off; in the top runs the worst paths are on the link clock | as above |
| Scan shift | 100 MHz | bank: met in the sign-off; chains shift in simulation: bank 3 chains, top 9 chains (53,673 flops, banks included) on the final top netlist | bank 2f42b88; top r41, f6027bc |
| I/O budgets | 400, 500, 560 ps | bank ports met in the sign-off; top constraints pass the early checks | d7091e6, `make ci` |
| Latency, last beat in to first beat out | at most 10 cycles | receive 9, transmit 8 | bench in sign-off, a9c247d |
| Full rate, x16 both ways | 1000 lines per 1000 cycles | receive 1000, transmit 1000 on the bench's seed; seeds 1 to 32: 27 and 25 reach 1000, the rest 998 or 999 | bench in sign-off, a9c247d; seed runs, 2f42b88 |
| Select and dequeue per link | one cycle | one cycle by design; bench and models pass; placed in the top with -0.9 to +8.9 ps, not the 100 ps margin | `test=ordering`, `make model`; top r34, 5ce9ea1 |
| SLVT share per level | at most 25% | bank 13.3% routed, top 3.5% after the tree and repair, 7.0% after global-route repair | 2f42b88, r41 |
| Partition utilization | 54% | 53.8% placed, 55% routed, 140 x 134 um | ef30f93 |
| Channels between partitions | at most 12 um | 10 um; die 775 x 376 um | top floorplan, 5ce9ea1 |
| Routing layers | bank M1 to M5, top to M7 | bank routed on M2 to M5; top on M2 to M7 with 861,407 violations left (does not close) | bank sign-off; top r41, f6027bc |
| Static IR drop | 3% per rail, 1.5% per level | bank 0.82% VDD, 0.81% VSS in the sign-off (workload activity); top not measured (the sign-off's parasitics of r41 do not read) | bank sign-off on the RTL of 2f42b88 |
| Spares | about 2% of cell area per level | bank 1.86%, 7 of 7 tiles; top 1.57% of the area after global-route repair, 52 of 52 tiles | targets check on the bank of 2f42b88 and the top of r41 |
| Cells | 27,000 per bank, 20,000 top (estimates) | bank 19,723 synthesized, top 82,227 synthesized | 2f42b88 |
| Equivalence with the RTL | proved | bank routed netlist equivalent in the sign-off; top final netlist equivalent in a partial run of the equivalence check on r41 (scan held at 0) | bank sign-off on the RTL of 2f42b88; top r41, 44341ec |
| Mutants caught | 85% | top: 29 of 30 (97%), control 20 of 20, the survivor unreachable from the ports; bank: 24 of 30 (80%, missed), control 18 of 20 | CI on a clean clone, 6d4629b |
| Coverage | 90% of lines and branches | top: 99.6% lines (1,889 of 1,896), 98.9% branches (640 of 647), no exclusion; bank: 99.4% lines (163 of 164), 98.6% branches (72 of 73), no exclusion | top coverage run, a9c247d; the same in CI at 6d4629b |
| B0 metal-only ECO | 30 spare gates, XOR through M1 empty | not started | |

## Building

Required tools: the sign-off command `signoff` (the project's sign-off), the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD (layout
pictures and the floorplan check), KLayout's Python module (the GDS merge, through `$PYTHON_EXE`),
Verilator, and the Debian package `rumur` for `make model`.
The ASAP7 kit and its flow platform are read from `$FLOW_HOME/platforms/asap7`; nothing of the kit
is copied into the repository.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on both levels side
by side, the bank's flow through detailed placement with its equivalence checks, the floorplan and scan target check
with its rejected cases, the early constraint checks of both levels, the four-state X check of the
RTL, and the bad cases of the own checks. On a clean clone with 15 cores it passed all 9 steps in
18 minutes at commit 6d4629b. Other targets:

| target | what it does |
|---|---|
| `make bank` | the bank from synthesis to GDS, with its pictures |
| `make bank-abstract` | the bank's LEF abstract and Liberty views from the routed stage, one corner per session |
| `make bank-equiv` | equivalence of the bank's synthesized, placed and routed netlists with the RTL |
| `make top-place top-route-check` | top synthesis against the bank views, floorplan, grid, placement, scan and a global route |
| `make top-clock-tree` ... `make top-gds` | the top's later stages, to GDS with the detailed route left open if it does not close (r41); `make top-final-report` extracts and reports, and fails on such a layout |
| `make top-violations` | the top's detailed-route violations counted by band of the die and by layer |
| `make top-picture-routed` | the picture of the final top in `doc/images/` |
| `make check-floorplan-bank check-floorplan-top` | floorplan and scan targets of a placed level |
| `make check-flat-timing check-scan-shift check-xcheck check-targets` | the own checks |
| `make signoff` | both levels to GDS, the sign-off command on each, then the own checks (outside CI) |
| `make model` | the Murphi models of the ordering protocol and the flow control (outside CI) |

Stages are redone when the content of their inputs changes. Build output goes to `build/`, which
may be a link to a cache folder.
