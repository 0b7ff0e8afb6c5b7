# Simoom-TL

Simoom-TL is the transaction-layer front end of one bifurcating x16 PCIe root port. It takes TLPs
from the data link layer on a 512-bit receive stream in four 128-bit lane-group segments (x16,
x8/x8, x8/x4/x4 or four x4), stores them as ECC-protected 512-bit lines in eight hardened bank
partitions, and forwards them in PCIe order to two credit-based 512-bit coherent-mesh ports.
Traffic from the mesh takes the reverse path to the link's transmit stream. The block is written
in SystemVerilog and laid out on ASAP7 at 1.0 GHz: a top level `simoom_tl` holding eight
`stl_bank` partitions with six SRAMs each.

![Routed bank](doc/images/stl_bank_routed.png)

![Final top, run i28: the unclosed route over the banks and the column](doc/images/simoom_tl_routed.png)

![Placed top, run i26: the column of top logic at x 474 to 638 um with the keep-out, banks 0 to 2 and 5 to 7 west of it, banks 3 and 4 east of it, the link pins under the column and the fabric pins above it and u_bank4, the channel mouth free of cells at the column's west edge, placement density over the cells](doc/images/simoom_tl_placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the plan's review is kept in
[doc/design_review.rst](doc/design_review.rst).

## Status

The bank is signed off: its whole sign-off reads SIGNOFF PASS on the bank flow of commit 667c1dd,
whose write pins follow the wider centre channel, and again on cbd18cd, 56ca719 and 4397309 with
the same figures (4397309 adds the own spacing deck below to its DRC), and its run stands in
`build/signoff/stl_bank`, where the top's run reads it. The top is not signed off, at either
revision. It is laid out with the second floorplan (a full-height column of top logic that holds
the keep-out) and a centre channel of 11.984 um, and its detailed route does not close on it, so
the flow goes on from the best routed database. Run i28 (commit 8d711ce, RTL of 0089c1d, layout
tool 0.25.0) routes run i26's global route (commit 2afa049, cells kept out of the channel mouth,
where the receive write bus leaves the column; no gcell edge short of tracks, setup on routed
estimates -7.1 ps) with wires allowed off the tracks: its route ends at 1,996 violations and its
final check lists 1,932 (970 shorts; i26: 1,983 and 1,952)
([runs/top_sixteenth_run.rst](runs/top_sixteenth_run.rst)). Spacing under 18 nm on M1 to M3,
which the sign-off's DRC deck leaves out at line ends, is measured by an own deck over the whole
die: the top's final GDS of i28 has none on M1 and M3 and 1 on M2 at the keep-out's south-west
corner (i26: 2 on M3 and 1 on M2 there; i25: 15 and 1 at the channel mouth), and the bank has
none. The sign-off on i28 finds the route's 721 shorts in LVS, and setup at SS misses by 18.1 ps
on 6 endpoints. B0's ECO (script of 734f7a8) on i28's routed database takes 29 spares and rewires
65 nets with no violation on them, and its GDS equals A0's through M1. `make signoff` has not been run from a
clean checkout. Figures below name the run and commit that made them; the state described here is
that of the commit that changes this file last.

RTL freeze: declared at commit 2f42b88. Twelve RTL changes have come since, each citing its
reason: dc1e6df (the register check of the link reset's assertion failed), 0cae0a3 (the top's
route of r41 and review row 32), 107cadc and c6c7170 (the resets run's sweeps around the link
reset's release failed, see [runs/register_reset_sweeps.rst](runs/register_reset_sweeps.rst)),
3eea3c6 and 3253194 (the review of the second floorplan), b825de5 (the sign-off's crossings
check), 5c5d86b and 7164a79 (the linkdown run's TLP sent right after a short link down was
dropped), 69f174c and 61b4ebf (the resets run's bus master that keeps running through a fabric
reset was answered OKAY for transfers that were not carried out), and 0089c1d (the resets run's ID
read behind another slave's data phase across overlapping link and fabric resets was refused or
given a one-cycle ERROR).

Closed:

- Specification, interface, integration notes and the review table (`doc/`), with the review of
  the second floorplan (rows 42 to 46) and its derived sizes, pin pitches and cut counts.
- RTL of every unit at full size. Receive and inbound descriptor credits are per class out of a
  shared pool that keeps an entry for each class; the link layer grants transmit credits per
  class, the transmit queue selects by the PCIe ordering table, and a fall of `lnk_up` flushes the
  link, dropping only what the link held while `lnk_up` was low. The bus side of the register
  file follows the bus through a fabric reset and answers each transfer that the reset met with
  its real outcome (ERROR where it was not carried out). The link reset's release reaches every
  region through two registered stages. The reset synchronizers' scan bypass is a kept cell, so
  the sign-off's crossings check passes the top (12 of 12 on the netlist of i22's global route,
  `-D layout=5_1_global_route`, commit 667c1dd, with size, structure, equivalence and the RTL
  check) with no listed crossing in the functional mode; the one entry left covers scan shift,
  where the reset pins drive the resets directly. B0's configuration carries the same entries, and
  its crossings check passes 14 of 14 on the patched RTL's synthesized netlist (`make
  b0-synth-def`, `-D layout=1_synth`, commit 12ef9ea).
- The self-checking testbench with its reference model: twelve runs, all passing on the RTL of
  0089c1d (each run started alone in the simulator), with the workload at 1000 receive and 1000 transmit lines per 1000 cycles on the bench's
  seed ([runs/workload_credits.rst](runs/workload_credits.rst)). A failing run ends with a nonzero
  status. The registers run sweeps the link reset's assertion around a link-domain access (480
  accesses); the resets run sweeps link-domain accesses across the link reset's release and through
  pulses of the minimum width that the specification states (Reset pulse width, 4 ns on `rst_link_n`
  and 5 ns on `rst_fabric_n`), and fabric resets around the release (364 cases); both failed on
  earlier RTL and pass since c6c7170. The resets run also keeps a bus master running through fabric
  resets that fall from ten fabric cycles before to nine after its address phase (ID and
  `ECC_INJECT` reads and writes), which failed on the RTL of 806d808 (33 ID reads, 59 `ECC_INJECT`
  reads and 29 writes broke the AHB-Lite rules) and passes since 61b4ebf. It then holds another
  slave's data phase across overlapping link and fabric resets and ends it one to six fabric edges
  after `rst_fabric_n` rises, with an ID read waiting behind it (72 cases), which failed on the RTL
  of 39c40a4 (the reads ending at the third edge were refused, the first ending at the fourth got a
  one-cycle ERROR) and passes since 0089c1d. The linkdown run sends a
  one-line TLP one to six cycles after a short link down, also behind held beats and a withheld
  link-layer credit (162 cases), which failed on the RTL of 806d808 (36 lost) and passes since
  7164a79. The ecc run also stores errors through the SRAM models at every position of the SEC-DED
  code in every bank, and `make check-bench-cases` plants faults in a copy of the tree and in the
  bench that it must catch. The top's mutant check on 12ef9ea catches 30 of 30 and 20 of 20 in
  control logic, after the credits run gained entries freed from a full receive pool
  ([runs/top_mutants.rst](runs/top_mutants.rst)).
- Three Murphi models (`make model`); the third shows the old flow control's three deadlocks and
  passes the per-class scheme in A0 and B0 with either peer holding its credits.
- The bank from synthesis to GDS and its LEF and Liberty views (one corner a session). Its whole
  sign-off on the bank flow of 667c1dd reads SIGNOFF PASS: setup +41.2 ps at SS, hold +6.7 ps at
  FF, DRC, LVS, equivalence, the bench and the gate-level runs (24 of 24), coverage (99.4% of
  lines, 98.6% of branches), mutants (30 of 30, control 19 of 20), power (59.4 mW at TT on the
  workload) and static IR drop (0.82% VDD, 0.81% VSS) ([runs/signoff_excerpts.rst](runs/signoff_excerpts.rst),
  [runs/bank_mutants.rst](runs/bank_mutants.rst)).
- The top's second floorplan from synthesis through the clock tree and global route (runs i1 to
  i22, [runs/top_tenth_run.rst](runs/top_tenth_run.rst),
  [runs/top_eleventh_run.rst](runs/top_eleventh_run.rst),
  [runs/top_twelfth_run.rst](runs/top_twelfth_run.rst)): the transmit write registers split by row
  and guided with their inverters to where each row's buses start, the read merge stages guided by
  chain in 14 um bands, the ordering units clear of the east write repeaters, setup and hold repair
  on routed estimates, retried with sizing alone where new buffers lengthen the routes, and the
  centre channel at 11.984 um, the widest that the 12 um limit and the M6 track phase allow. Firm
  stations for the receive write bus, a centre channel kept clear of other cells and the crossing
  read chains' first stage in the column were tried and taken out again (i16 to i20).
- The ordering loops keep their 100 ps margin: placement and repair time them 100 ps short of the
  period, and after the tree and repair of i22 u_rx_order keeps +142.9 ps and u_tx_sched +146.5 ps
  (`make check-loop-margin`; i15: +60.6 and +53.5 ps).
- The floorplan check passes the top's placement of i22 (21 of 21, `make check-floorplan-top`),
  since it takes the logic column for what it is rather than a channel; before, it failed the
  second floorplan on the column alone.
- An own DRC deck for spacing at every edge (`signoff/decks/edge_spacing.drc`): the 18 nm of
  M1.S.1, M2.S.1 and M3.S.1 (ASAP7 PDK Design Rule Manual, section 3.12) between any two edges,
  short ones included, which the sign-off's deck leaves out where a gap touches an edge of 36 nm
  or less. The sign-off runs it over each level's whole GDS as `own/edge_spacing`, and `make
  check-edge-spacing` (`check-edge-spacing-b0` for B0) runs it on the final GDS; nine written
  layouts show it failing on each kind of short-edge gap and passing on clean wiring (`make
  check-edge-spacing-cases`, in CI). It does not measure the larger spacings that the manual asks
  at short edges (25 to 31 nm, M1.S.2 to M3.S.5).
- The own checks of the requirements: flat timing across the hierarchy, the scan shift
  simulation, the four-state X simulation of the RTL, the targets the command does not measure
  (now with the spares in use, at most 0 in A0 and 30 in B0) and the ordering loops' margin, each
  seen to fail on a bad input (`scripts/checks.mk`, `tests/cases/`).
- B0's patches (`eco/`), its ECO stage, spare map, XOR through M1, equivalence target, sign-off
  configuration and `make handoff`. The patched RTL passes all 12 bench runs with
  `+revision=b0` (`make b0-bench`, RTL of 0089c1d), both B0 cases fail on A0's RTL, and six planted faults each
  fail their case. On i24's routed top (ECO of 734f7a8) the patch took 29 spares and rewired 62
  nets with no violation on them, moved no cell, and B0's GDS equalled A0's through M1
  (`make b0-xor`). On i26's routed top the same ECO takes 29 spares and rewires 65 nets with no
  violation on them and moves no cell, and B0's GDS equals A0's through M1; on i28's routed top
  likewise (29 spares, 65 nets, no cell moved, XOR through M1 empty).

Open (each miss stands in `signoff/pending` with its figure; the weaknesses that pass their checks
are listed here too):

- The top's detailed route does not close on the second floorplan: run i28 (commit 8d711ce,
  i26's global route, channel 11.984 um, the channel mouth kept free of cells, wires allowed off
  the tracks) falls from 2,641 violations at the end of its first half hour to 1,996 after four
  calls, and its final check lists 1,932 (970 shorts, 426 end-of-line keep-outs, 307 cut
  spacings; M7 856, M6 623, V6 313); by each marker's centre, 639 lie in the strips north and
  south of the rows, 327 in the centre channel, 243 over `u_bank4`, 228 over `u_bank3`, 139 over
  `u_bank2`, 121 over `u_bank7` and 99 in the column. The router names the wires over `u_bank4`
  first. i26 ended at 1,983, i25 (without the free mouth) at 2,264, i24 at 2,338, i22 at 2,106,
  i15 (10 um channel) at 4,068 and the first floorplan's last route (r44) at 14,343. Wider free
  mouths (33 um, to the keep-out; 63 um, to its east edge) missed setup by 40.1 and 80.0 ps at
  global route and moved the knot of violations instead of removing it; one that also freed the
  keep-out's south-west corner (i27) routed worse; rounds of rerouting the marked nets on i26's
  routed database ended 28 to 238 violations above it with more spacing places; none was
  taken ([runs/top_sixteenth_run.rst](runs/top_sixteenth_run.rst)).
- M2 spacing under 18 nm at a line end (missed): the own deck finds M2.S.1 at 1 place,
  (504.747, 182.637) um, 8 nm, in i28's final GDS, two line ends on one M2 track at the keep-out's
  south-west corner, where the column's north-south wires west of the keep-out and the east-west
  wires under it meet with both ways 73 to 90% full, among the router's unclosed violations; no
  M1 or M3 place is left (i26: 2 on M3 and 1 on M2 at the corner; i25: 15 and 1 at the channel
  mouth). The sign-off's DRC deck does not show such gaps (tried again with the sign-off at 1.6d:
  the flow's deck still gives no marker on the written layouts); a `tool:` row in
  `signoff/pending` says so, and the own deck stands in.
- Weakness: the own deck measures only the 18 nm minimum of M1 to M3. The manual's larger
  spacings at short edges (25 nm tip to side, 27 and 31 nm tip to tip, M1.S.2 to M3.S.5) are
  measured by no check of the project, and the platform's technology LEF, which the router
  follows, asks 18 nm between a line end and a side.
- The top's sign-off on i28 (`--only lock,routing,lvs,slack,electrical`, six jobs; the bench
  group runs in CI): LVS finds the route's 721 shorts; on the sign-off's own extraction of the
  unclosed route, setup at SS misses by 18.1 ps on 6 of 66,827 endpoints
  (`u_fabric_out1.stage1_data_q[91]` to `stage2_data_q[91]` first; i26: 96.6 ps on 11), hold is
  met at every corner in both modes (worst +6.1 ps at FF), and slew breaks its limit at
  198 pins at SS (i26: 210). The routing check lists the router's 2,126 markers in 27 rules (M7
  shorts 754 first; the M2 spacing place among them as Metal_Spacing) and 947 shorts, with no
  open net (i26: 2,149 and 964). The sign-off's DRC was not run on i28: on i26 it was
  stopped once its own deck had ended, since the deck's 648 windows would not end in the session,
  and `make check-edge-spacing` gives the own deck's figures above. Size, design, structure,
  equivalence, the RTL match, crossings, placement, grid and macros passed on i24 (commit
  56ca719) and were not run again on i26 or i28; power, IR, clocks, sdc, constrained, exceptions,
  levels, goals and gate-level simulation have not been run on the second floorplan. The other
  pending rows give r44's figures from the first floorplan's whole sign-off.
- B0's sign-off ran its netlist checks only, on the ECO of i24 (lock, design, size, structure,
  equivalence, RTL match: all pass on the ECO of 734f7a8); on the ECOs of i26 and i28 none of its
  checks were run, and its frozen layout, goals, crossings on the ECO, layout and timing checks were not
  run on either.
- The workload loses lines on some seeds: 5 of seeds 1 to 32 lose one or two receive lines and 7
  lose one or two transmit lines in 3,000 cycles. A trace shows real bubbles, not the measuring
  window: credits granted ahead to a class that the sender has stopped using cannot be taken back,
  and with 12 descriptor entries they starve the streaming class. Eighteen grant rules were tried
  (best: 30 of 32 seeds each way, worst 999); closing it needs a shorter entry life or grant loop
  ([runs/workload_credits.rst](runs/workload_credits.rst)).
- Weakness: the same `held_more` term for the posted class has no test; the credits run cannot
  reach it, since the rotation gives a posted entry freed from a full pool to its own class first
  ([runs/top_mutants.rst](runs/top_mutants.rst)). The sign-off did not draw it.
- Weakness: one control mutant of the bank survives (19 of 20 caught, against 70%). It changes the
  receive gather only for width code 3, which the top never drives (`cfg_width` is 0, 1 or 2).
- One draw of each level's mutants, the test enable of a receive gather clock gate held at 0, was
  set aside and redrawn by the sign-off's rule for clock gate test pins. It changes nothing while
  `scan_mode` is low, and every bench run holds `scan_mode` low, as the configuration's
  `[[inserted]]` table says, because scan is added by the flow. The scan shift simulation covers
  that pin instead: its case `gate_test_low.v`, a gate whose test enable is tied low, fails it.
- A fabric reset that meets an ERROR response cuts it off and gives it again after the release,
  as the interface's requests that meet state.
- Weakness: the full-pool cases of the credits run grant the port two outbound lines above B0's
  completion reserve, below the 5 (A0) and 7 (B0) that the mesh must grant, on purpose, so that
  the long TLPs wait; the port is initialised again with 8 lines after each case.
- B0's layout is no more closed than A0's: its ECO route on i28, which works again on A0's
  violations around the patch, leaves 2,029 (A0: 1,996), none on the 65 nets that the patch
  rewires, and the own spacing deck finds in B0's GDS M2.S.1 at 2 places, (504.747, 182.637) um
  (A0's) and (505.322, 182.331) um, 8 nm, and M3.S.1 at 3, (348.201, 188.436), (499.653,
  331.812) and (506.925, 187.950) um, 2 nm the smallest (missed; B0 on i26: one of each). The
  project's own equivalence target for B0 (`make b0-equiv`) ends INCONCLUSIVE on i24: the checker
  pairs too few registers and asks for the reset to be named. B0's completion reserve still
  deadlocks with a holding mesh when a posted write is ahead of the awaited completion without RO;
  the analysis is given to the fabric team in the integration notes.
- The top synthesizes to 88,352 cells (RTL of 0089c1d) against the requirements' estimate of 20,000 (limit
  170,000).

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV; setup at SS and hold at FF. SRAM figures rest on a
typical-only model and are estimates. The runs are in [runs/runs.rst](runs/runs.rst), the sign-off
report excerpts in [runs/signoff_excerpts.rst](runs/signoff_excerpts.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Link clock, bank | 1.0 GHz, 30 ps setup uncertainty | routed, sign-off: setup +41.2 ps, hold +6.7 ps | bank sign-off on 667c1dd |
| Link clock, top | 1.0 GHz | routed, sign-off's extraction of the unclosed route: setup -18.1 ps at SS on 6 of 66,827 endpoints (fabric port 1 stage registers first), hold met at every corner; global-route estimates after repair -7.1 ps with the ordering loops timed 100 ps short (missed) | top sign-off on i28, 8d711ce; global route of i26, 2afa049 |
| Fabric clock | 800 MHz, asynchronous | met in the bank sign-off; top: +80.5 ps on global-route estimates (i22); the routed top's sign-off gives one worst setup figure over all clocks (link clock row) | bank sign-off; top i22 |
| Scan shift | 100 MHz | bank: met in the sign-off; top: not judged on the second floorplan (r44: +4,106.6 ps in flat timing, chains shift in simulation) | bank sign-off; r44 |
| I/O budgets | 400, 500, 560 ps | bank ports met in the sign-off; top constraints pass the early checks | bank sign-off, `make ci` |
| Latency, last beat in to first beat out | at most 10 cycles | receive 9, transmit 8 | bench on 12ef9ea |
| Full rate, x16 both ways | 1000 lines per 1000 cycles | receive 1000, transmit 1000 on the bench's seed; seeds 1 to 32: 27 and 25 reach 1000, the rest 998 or 999 (missed) | bench on 12ef9ea; seed runs on 18a4c26 |
| Select and dequeue per link | one cycle | one cycle by design; bench and models pass; after the top's tree and repair u_rx_order +130.5 ps and u_tx_sched +116.5 ps, against the 100 ps margin | `test=ordering`, `make model`; `make check-loop-margin` on i26 |
| SLVT share per level | at most 25% | bank 16.3% routed; top 6.8% of cells after global route (i26) | targets check on the bank's final layout of 667c1dd; top i26 |
| Partition utilization | 54% | 55.5% routed, 140 x 134 um | targets check on the bank's final layout of 667c1dd |
| Channels between partitions | at most 12 um | 12 um between the banks of a row, 11.984 um between the rows; die 783 x 406 um | floorplan check on top i22, 667c1dd |
| Routing layers | bank M1 to M5, top to M7 | bank routed on M2 to M5; top routed on M2 to M7 with 1,932 violations left, 721 shorts in LVS (missed) | bank sign-off; top i28 |
| Metal spacing at every edge | 18 nm on M1 to M3 (design rule manual, section 3.12) | bank: none under 18 nm; top i28: none on M1 and M3, 1 place on M2, 8 nm (missed; i26: 2 and 1; i25: 15 and 1); B0 on i28: 3 on M3, 2 on M2 (missed) | the sign-off's own deck on 4397309 (bank); `make check-edge-spacing` on 8d711ce (top i28, B0 on it) |
| Static IR drop | 3% per rail, 1.5% per level | bank 0.82% VDD, 0.81% VSS in the sign-off (workload activity); top not measured (the IR check had not ended in i24's sign-off) | bank sign-off on 667c1dd |
| Spares | about 2% of cell area per level | bank 1.83%, 7 of 7 tiles; top not judged on the second floorplan (r44: 2.07%, 64 of 64 tiles) | targets check on the bank's final layout of 667c1dd; r44 |
| Cells | 27,000 per bank, 20,000 top (estimates); limits 40,000 and 170,000 | bank 19,726, top 88,352 synthesized | bank sign-off; top synthesis on 0089c1d |
| Equivalence with the RTL | proved | bank routed netlist equivalent in the sign-off; top: i24's final netlist equal to the synthesized one and matching the RTL (sign-off equiv and rtl, not run again on i26); B0's final netlist on i24 likewise against the patched RTL | bank sign-off; top sign-off on i24; B0 on 734f7a8 |
| Mutants caught | 85% | bank: 30 of 30 (100%), control 19 of 20 in the sign-off; top: 30 of 30 (100%), control 20 of 20; each level with one draw set aside (a clock gate's test enable) | bank sign-off; top mutant check on 12ef9ea |
| Coverage | 90% of lines and branches | bank: 99.4% lines, 98.6% branches in the sign-off; top: 99.6% lines, 99.2% branches | bank sign-off; top coverage check on 12ef9ea |
| B0 metal-only ECO | 30 spare gates, XOR through M1 empty | on i28: 29 spares, 65 nets rewired, its route leaves 2,029 violations, A0's 1,996, no cell moved, XOR through M1 empty; on i26: 29 spares, 65 nets, 1,991 violations (A0 1,983); on i24: 29 spares (28 gates and a tie), 62 nets rewired, no cell moved, XOR through M1 empty | B0 ECO of 734f7a8 on i28 (8d711ce), i26 and i24 |

## Building

Required tools: the sign-off command `signoff` (the project's sign-off), the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD (layout
pictures and the floorplan check), KLayout's Python module (the GDS merge, through `$PYTHON_EXE`),
Verilator, and the Debian package `rumur` for `make model`.
The ASAP7 kit and its flow platform are read from `$FLOW_HOME/platforms/asap7`; nothing of the kit
is copied into the repository.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on both levels
side by side, the bank's flow through detailed placement with its equivalence checks, the
floorplan and scan target check with its rejected cases, the early constraint checks of both
levels, the four-state X check of the RTL, and the bad cases of the own checks, the planted bench
faults among them. On a clean clone with an empty HOME it passed all 9 steps at commit 68b3e65
(in 19 minutes, with `CI_BENCH_CORES=4 PNR_THREADS=4 SYNTH_THREADS=2`), the written layouts of the
edge spacing check among them; the commits after it change only this file, the run records and
the pending list. Other targets:

| target | what it does |
|---|---|
| `make bank` | the bank from synthesis to GDS, with its pictures |
| `make bank-abstract` | the bank's LEF abstract and Liberty views from the routed stage, one corner per session |
| `make bank-equiv` | equivalence of the bank's synthesized, placed and routed netlists with the RTL |
| `make top-place top-route-check` | top synthesis against the bank views, floorplan, grid, placement, scan and a global route |
| `make top-clock-tree` ... `make top-gds` | the top's later stages, to GDS with the detailed route's violations kept when its last call ends by itself (i23); `make top-final-report` extracts and reports, and fails on such a layout |
| `make top-mended` | a copy of the final top without the wiring of nets that start from no pin, which `signoff run signoff/simoom_tl.toml -D layout=final_mended` times when the router was stopped in the middle of a pass |
| `make top-violations` | the top's detailed-route violations counted by band of the die and by layer |
| `make top-picture-routed` | the picture of the final top in `doc/images/` |
| `make check-floorplan-bank check-floorplan-top` | floorplan and scan targets of a placed level |
| `make check-flat-timing check-scan-shift check-xcheck check-targets check-edge-spacing` | the own checks |
| `make top-picture-edge-spacing` | the top's M3 at the channel mouth with the places that `check-edge-spacing` found, in `doc/images/` |
| `make top-picture-keepout-corner` | the top's M4 and M5 at the keep-out's south-west corner with those places, in `doc/images/` |
| `make check-bench-cases` | faults planted in a copy of the RTL, the testbench or the SRAM models, each of which its bench run (ecc, credits or resets) must catch |
| `make signoff` | both levels to GDS, the sign-off command on each, then the own checks (outside CI) |
| `make model` | the Murphi models of the ordering protocol and the flow control (outside CI) |
| `make b0` | B0 from A0's routed database (`B0_FROM`): the patched bench, the ECO, fill, extraction, GDS, XOR through M1, equivalence and the spare map |
| `make b0-synth-def` | B0's synthesized netlist as a DEF, for the sign-off's netlist checks of the patched RTL with `-D layout=1_synth` before A0 is routed |
| `make handoff` | both revisions' GDS, LEF, Liberty at three corners, netlist, SPEF, mode constraints and spare map, and the bank's views, under `build/handoff` |

Stages are redone when the content of their inputs changes. Build output goes to `build/`, which
may be a link to a cache folder.
