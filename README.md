# Simoom-TL

Simoom-TL is the transaction-layer front end of one bifurcating x16 PCIe root port. It takes TLPs
from the data link layer on a 512-bit receive stream in four 128-bit lane-group segments (x16,
x8/x8, x8/x4/x4 or four x4), stores them as ECC-protected 512-bit lines in eight hardened bank
partitions, and forwards them in PCIe order to two credit-based 512-bit coherent-mesh ports.
Traffic from the mesh takes the reverse path to the link's transmit stream. The block is written
in SystemVerilog and laid out on ASAP7 at 1.0 GHz: a top level `simoom_tl` holding eight
`stl_bank` partitions with six SRAMs each.

![Routed bank](doc/images/stl_bank_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the plan's review is kept in
[doc/design_review.rst](doc/design_review.rst).

## Status

Not signed off. The bank is routed to GDS and its whole sign-off passes every layout, timing and
equivalence check, but the bench misses the workload rate by one line in 3,000 cycles, which keeps
the mutant, coverage, gate-simulation and power checks of both levels from running. The top is
placed and globally routed, not yet detail-routed. Figures below name the run and commit that made
them; the state described here is that of the commit that changes this file last.

Closed:

- Specification, interface, integration notes and the review table (`doc/`), with the second
  review's cases (rows 24 to 31): per-class flow control, the link-down flush, separate descriptor
  and line credit channels, B0 timing of the reserve tie, and the column-pair read chains.
- RTL of every unit at full size. Receive and inbound descriptor credits are per class out of a
  shared pool that keeps an entry for each class, the link layer grants transmit credits per class,
  the transmit queue selects by the PCIe ordering table, and a fall of `lnk_up` flushes the link.
- The self-checking testbench with its reference model: twelve runs, eleven passing, including
  `test=deadlock` (the review's deadlock cases) and `test=linkdown`.
- Three Murphi models (`make model`); the third shows the old flow control's three deadlocks and
  passes the per-class scheme in A0 and B0 with either peer holding its credits.
- The bank from synthesis to GDS and its LEF and Liberty views (one corner a session), with no DRC
  or antenna violation, routed equivalence with the RTL, and a pin plan that the top can reach.
- The own checks of the requirements: flat timing across the hierarchy, the scan shift simulation,
  the four-state X simulation of the RTL and the targets the command does not measure, each seen to
  fail on its bad inputs in CI (`scripts/checks.mk`, `tests/cases/`).

Open (each stands in `signoff/pending` with its figure):

- `test=workload` gives 999 receive and 1000 transmit lines per 1000 cycles (seeds 1 to 6: 998 to
  1000) with 12 entries, the top of the allowed range ([runs/workload_credits.rst](runs/workload_credits.rst)).
  Mutants and coverage cannot start until it passes, so the RTL freeze is not declared.
- The top: placed WNS -519 ps and 16,992 tracks of global-route overflow in the top logic region on
  the present RTL (run r30); no clock tree, route, GDS or sign-off on it.
- The B0 ECO is not started. B0's completion reserve still deadlocks with a holding mesh when a
  posted write is ahead of the awaited completion without RO (`doc/ordering_models.rst`, finding 3).
- The top is 80,101 cells against its estimate of 20,000.
- `make check-floorplan-top` fails three items on the top's settings form and the M8 and M9 supply
  pins in the keep-out.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV; setup at SS and hold at FF. SRAM figures rest on a
typical-only model and are estimates. The runs are in [runs/runs.rst](runs/runs.rst), the sign-off
report excerpts in [runs/signoff_excerpts.rst](runs/signoff_excerpts.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Link clock, bank | 1.0 GHz, 30 ps setup uncertainty | routed, sign-off: setup +33.6 ps, hold +9.4 ps | bank sign-off, d7091e6 |
| Link clock, bank, new pins | 1.0 GHz | routed, sign-off: setup +39.9 ps, hold +3.8 ps | bank sign-off, ef30f93 |
| Link clock, top | 1.0 GHz | placed WNS -519 ps, TNS -9.0 ns (missed) | top r30, 7962258 |
| Fabric clock | 800 MHz, asynchronous | met in the bank sign-off; in the top runs the worst paths are on the link clock | as above |
| Scan shift | 100 MHz | bank: met in the sign-off; chains shift in simulation (3 chains, 3,636 flops) | d7091e6, ef30f93 |
| I/O budgets | 400, 500, 560 ps | bank ports met in the sign-off; top constraints pass the early checks | d7091e6, `make ci` |
| Latency, last beat in to first beat out | at most 10 cycles | receive 9, transmit 8 | `test=latency`, 7962258 |
| Full rate, x16 both ways | 1000 lines per 1000 cycles | receive 999, transmit 1000 (missed) | `test=workload`, 7962258 |
| Select and dequeue per link | one cycle | one cycle by design; bench and models pass | `test=ordering`, `make model`, 7962258 |
| SLVT share per level | at most 25% | bank 9.3% routed, top 4.0% placed | ef30f93, r30 |
| Partition utilization | 54% | 53.8% placed, 55% routed, 140 x 134 um | ef30f93 |
| Channels between partitions | at most 12 um | 10 um | top floorplan, d656641 |
| Routing layers | bank M1 to M5, top to M7 | bank routed on M2 to M5; top set to M2 to M7, not routed | ef30f93 |
| Static IR drop | 3% per rail, 1.5% per level | bank 0.71% VDD, 0.69% VSS by the flow's estimate at activity 0.2; sign-off not run | ef30f93 |
| Spares | about 2% of cell area per level | bank 2.0%, top 1.7% placed (missing in the west strip) | d7091e6, targets check |
| Cells | 27,000 per bank, 20,000 top (estimates) | bank 19,723 synthesized, top 80,101 | ef30f93, 7962258 |
| Equivalence with the RTL | proved | bank synthesized, placed and routed netlists equivalent | d7091e6 |
| Mutants caught | 26 of 30, 14 of 20 control | not run: the workload run fails | 7962258 |
| Coverage | 90% of lines and branches | not run: the workload run fails; 99.5% lines and 98.8% branches before the per-class change | 5c641d6 |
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

It runs the sign-off command's lock, design, bench and mutant checks on both levels, the bank's
flow through detailed placement with its equivalence checks, the floorplan and scan target check
with its rejected cases, the early constraint checks of both levels, the four-state X check of the
RTL, and the bad cases of the own checks. Other targets:

| target | what it does |
|---|---|
| `make bank` | the bank from synthesis to GDS, with its pictures |
| `make bank-abstract` | the bank's LEF abstract and Liberty views from the routed stage, one corner per session |
| `make bank-equiv` | equivalence of the bank's synthesized, placed and routed netlists with the RTL |
| `make top-place top-route-check` | top synthesis against the bank views, floorplan, grid, placement, scan and a global route |
| `make top-clock-tree` ... `make top-gds` | the top's later stages, not yet run on the present RTL |
| `make check-floorplan-bank check-floorplan-top` | floorplan and scan targets of a placed level |
| `make check-flat-timing check-scan-shift check-xcheck check-targets` | the own checks |
| `make signoff` | both levels to GDS, the sign-off command on each, then the own checks (outside CI) |
| `make model` | the Murphi models of the ordering protocol and the flow control (outside CI) |

Stages are redone when the content of their inputs changes. Build output goes to `build/`, which
may be a link to a cache folder.
