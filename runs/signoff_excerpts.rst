==========================
Sign-off report excerpts
==========================

Lines from the sign-off command's reports in the CI steps, on a clean clone. The lock check reads
N/A on a clone without the locked limits beside it, and passes in the project's own tree. No
whole sign-off run has been made yet.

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
