=========================================
Workload rate with credits per class
=========================================

The per-class flow control of commit 7962258 keeps one descriptor entry for every class and lets
a busy class run a few credits ahead. ``test=workload`` (x16, 256-byte writes mixed with one-line
TLPs of every class, a 3,000-cycle window after the first credits are spent) must deliver 1000
lines per 1000 cycles in each direction. These bench runs, each on a scratch copy of the tree with
one setting changed, decided ``DESC_ENTRIES`` and the grant rules. Seed 1 unless a range is given.

Settings
========

==========  ============================================================  =========  =========
Entries     Rule                                                          Receive    Transmit
==========  ============================================================  =========  =========
9           unused credits up to ``CREDIT_AHEAD`` (4) for a busy class    725        997
9           receive: at most one more than the TLPs taken in six cycles  990        977
9           transmit: classes without unused credits granted first        993        996
10          as the row above                                              998        995
12          as the row above (committed)                                  999        1000
12          as committed, seeds 1 to 6                                    999-1000   998-1000
12          ``CREDIT_AHEAD`` 2                                            999        999
12          ``CREDIT_AHEAD`` 3                                            1000       999
12          receive: ``CREDIT_AHEAD`` for every busy class, no window     979        998
12          as above with ``CREDIT_AHEAD`` 6                              619        1000
12          idle class keeps two credits                                  999        1000
12          receive: extra credits only with two entries to spare        999-1000   999-1000
12          receive: entry release one cycle earlier, seeds 1 to 6        999-1000   998-1000
==========  ============================================================  =========  =========

Cause
=====

A trace of the link agent in the committed design shows the three receive cycles that are lost
in the window. In each the agent holds only posted TLPs, has no posted credit, and the
non-posted and completion classes hold one or two unused credits each::

    DIAG edge 2251 link 0 idle: held P0 N1 C2 queue 0/272 0/272 0/32 0/272 0/272 0/272
    DIAG edge 2812 link 0 idle: held P0 N2 C2 queue 0/36 0/272 0/48 0/272 0/32 0/272
    DIAG edge 3520 link 0 idle: held P0 N2 C2 queue 0/272 0/272 0/272 0/272 0/52 0/28

With one line per cycle in and one out, a bubble at the output is never made up and the queue of
entries only grows, so every entry kept for another class, and the credit round trip added to
each entry's life, ends up as a lost input cycle. Twelve entries, the top of the specification's
range, leave about one line in 3,000. No rule tried above holds 1000 on every seed.

Open
====

The miss stands in ``signoff/pending`` with its figure. Because the bench fails, the mutant and
coverage checks of both levels do not start. Lines that are not tied to fixed rows of an entry
would let the descriptor count rise without more rows, but the requirements bound it at 12.
