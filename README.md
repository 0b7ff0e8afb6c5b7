# Simoom-TL

Simoom-TL is the transaction-layer front end of one bifurcating x16 PCIe root port. It takes TLPs
from the data link layer on a 512-bit receive stream in four 128-bit lane-group segments (x16,
x8/x8, x8/x4/x4 or four x4), stores them as ECC-protected 512-bit lines in eight hardened bank
partitions, and forwards them in PCIe order to two credit-based 512-bit coherent-mesh ports.
Traffic from the mesh takes the reverse path to the link's transmit stream. The block is written
in SystemVerilog and laid out on ASAP7 at 1.0 GHz: a top level `simoom_tl` holding eight
`stl_bank` partitions with six SRAMs each.

![Placed top level](doc/images/simoom_tl_placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the plan's review is kept in
[doc/design_review.rst](doc/design_review.rst).

## Status

Both levels are synthesized and placed at full size; neither is routed or signed off. Figures
below name the commit of the run that made them.

Closed:

- Specification, interface, integration notes and the review table (`doc/`).
- RTL of every unit at full size, hand-written, with the B0 completion reserve present behind
  tie cells at 0.
- The self-checking testbench with its reference model: ten runs, all passing on the RTL, including
  the workload at 1000 lines per 1000 cycles both ways and the latency run at 9 and 8 cycles.
- Two Murphi models of the ordering (`make model`), and their counterexamples as a bench run.
- Constraints for both levels and both modes; the early constraint checks of both levels pass.
- The bank's flow through detailed placement, with scan chains, spares, and equivalence of the
  synthesized and placed netlists with the RTL.
- The floorplan and scan target check, seen to fail on 26 bad inputs.

Open (each stands in `signoff/pending` or below with its figure):

- The top misses 1.0 GHz at placement and its global route overflows; see the results table and
  `runs/`.
- Mutants at the bank: 24 of 30 against 26, because the error injection flips fixed bits and the
  decoder's other positions cannot be reached from the ports (`signoff/pending`).
- The B0 completion reserve of two still deadlocks with a mesh that holds its credits
  (`doc/ordering_models.rst`); the analysis waits for the fabric team.
- The top is about 2.7 times its 20,000-cell estimate, from the plan's 512-bit pipeline registers.
- Not started: clock trees, routing, GDS, the whole sign-off run, coverage, the own checks for flat
  timing, scan shift and four-state simulation, the B0 ECO, and the hand-off views.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV and ideal clocks, before any clock tree, so it is a
placement estimate; SRAM figures rest on a typical-only model and are estimates too. The runs are
recorded in [runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Link clock, bank | 1.0 GHz, 30 ps setup uncertainty | placed WNS +43.0 ps, TNS 0 | bank rerun, 764ca18 |
| Link clock, top | 1.0 GHz | placed WNS -348 ps, TNS -66.1 ns (missed) | top r12, 0e1d320 (RTL 45703c3) |
| Fabric clock | 800 MHz, asynchronous | timed in the same runs; worst paths are on the link clock | as above |
| Scan shift | 100 MHz | constraints pass the early checks; not yet timed | `make ci`, 0e1d320 |
| I/O budgets | 400, 500, 560 ps | constraints pass the early checks at both levels | `make ci`, 0e1d320 |
| Latency, last beat in to first beat out | at most 10 cycles | receive 9, transmit 8 | `test=latency`, d6f288c |
| Full rate, x16 both ways | 1000 lines per 1000 cycles | 1000 and 1000 | `test=workload`, d6f288c |
| Select and dequeue per link | one cycle | one cycle by design; bench and models pass | `test=ordering`, `make model`, b361ed5 |
| SLVT share per level | at most 25% | bank 18.0%, top 8.0% | bank rerun 764ca18, top r12 |
| Partition utilization | 54% | 53.5% placed, 140 x 134 um | bank rerun, 764ca18 |
| Channels between partitions | at most 12 um | 10 um | top floorplan, 0e1d320 |
| Routing layers | bank M1 to M5, top to M7 | set to M2-M5 and M2-M7; not routed yet | flow settings |
| Static IR drop | 3% per rail, 1.5% per level | not run | |
| Spares | about 2% of cell area per level | bank 2.0% (34 clusters), top 2.0% (150 clusters) | 764ca18, r12 |
| Cells | 27,000 per bank, 20,000 top (estimates) | bank 19,732, top about 54,300 with `DESC_ENTRIES` = 9 | 764ca18, d6f288c |
| Equivalence with the RTL | proved | bank synthesized and placed netlists equivalent | `make ci`, 764ca18 |
| Mutants caught | 26 of 30, 14 of 20 control | top 29 and 19; bank 24 and 18 (missed) | 117b2d6 |
| B0 metal-only ECO | 30 spare gates, XOR through M1 empty | not started | |

## Building

Required tools: the sign-off command `signoff` (the project's sign-off), the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD (layout
pictures and the floorplan check), Verilator, and the Debian package `rumur` for `make model`.
The ASAP7 kit and its flow platform are read from `$FLOW_HOME/platforms/asap7`; nothing of the kit
is copied into the repository.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design and bench checks on the top, the bank's flow through
detailed placement with its equivalence checks, the floorplan and scan target check with its
rejected cases, and the early constraint checks of both levels. Other targets:

| target | what it does |
|---|---|
| `make bank` | bank synthesis, floorplan, grid, scan swap, placement, spares, scan stitch, picture |
| `make bank-equiv` | equivalence of the bank's synthesized and placed netlists with the RTL |
| `make bank-abstract` | the bank's LEF abstract and Liberty views, one corner per session |
| `make top-place` | top synthesis against the bank views, floorplan, grid, placement, scan |
| `make top-timing top-global-route` | the placed top's timing at SS and its global route |
| `make check-floorplan-bank check-floorplan-top` | floorplan and scan targets of a placed level |
| `make model` | the Murphi models of the ordering protocol (outside CI) |

Stages are redone when the content of their inputs changes. Build output goes to `build/`, which
may be a link to a cache folder.
