===============
Ordering models
===============

Three Murphi models check the ordering and flow control of one fabric port at the smallest size at
which requests collide. ``model/ordering.m`` follows the messages between the links, the port and
the mesh, with the outbound credits and the init handshake. ``model/select_pipeline.m`` follows the
one-cycle select and dequeue loop cycle by cycle, with every table it reads and writes.
``model/flow_control.m`` follows one link in both directions, between the device and the mesh, with
the descriptor entries, the credits of each class and the transmit ordering. They are written from
the specification, sections Ordering, Init handshake, Flow control by class and Transmit path.

``make model`` runs them outside CI. It needs rumur (Debian package ``rumur``, version 2025.02.02
in our runs) and a C compiler. Each run copies a model to ``build/model/``, sets its constants,
generates the verifier, compiles it with ``cc -O2 -mcx16``, runs it on four threads and fails if it
takes more than five minutes or its result is not the expected one. Fields that a state does not
use (free entries, an idle current register, an empty reassembly) are left undefined, and reading
one is an error.

Message model
=============

Each link sends a bounded run of TLPs into its descriptor file, which keeps the entries not yet
dequeued in arrival order. The class, RO and line count of each TLP are chosen freely, and a run
starts with the pool granted. The port dequeues a link's oldest entry that the ordering rules let pass
every older queued entry and that passes the credit test. Its lines go to the mesh, which
reassembles each link's TLPs and treats any line it does not expect as an error: a line during the
init handshake, a start inside an open TLP, a line out of order, or more TLPs than were sent. A
credit returned beyond the pool is an error too. The mesh keeps received lines until it releases
them and returns one credit per line.

To model the PCIe deadlock hazard, the mesh waits for the completion of one read of its own, which
link 0 returns at some point of its run. While it waits it may hold the credits of the non-posted
lines it has received. Posted and completion credits always come back, because a receiver must not
make their acceptance depend on other traffic (PCIe Base Specification, Transaction Ordering).

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Constant
     - Value
     - Meaning
   * - ``LINKS``
     - 2
     - Links on the port
   * - ``ENTRIES``
     - 2
     - Descriptor entries per link
   * - ``TLPS``
     - 3
     - TLPs each link sends in a run, link 0 including the awaited completion
   * - ``MAX_LINES``
     - 2
     - Lines per TLP, 1 or 2
   * - ``POOL``
     - 4
     - Outbound credits of the port, the least that lets a two-line request leave in B0
   * - ``RESERVE``
     - 0 or 2
     - Completion reserve of A0 and B0
   * - ``MESH_HOLDS``
     - true or false
     - The mesh may hold non-posted credits while it waits
   * - ``INITS``
     - 1
     - ``PORT_INIT`` writes in a run

The model checks:

- at every dequeue, that the TLP passes no older queued TLP that the ordering rules forbid it to
  pass, and that the count covers it,
- that every TLP sent is queued, in its current register or delivered, exactly once,
- that the credits at the port, at the mesh and in lines still to be sent always add up to the
  pool, outside the window in which both sides forget them during the init handshake,
- that no state is reached in which nothing can move before every TLP is delivered. Every path of
  the model ends, so a state with no rule left is a deadlock. An invariant catches the same state
  earlier, as soon as no dequeue, line, release, grant or arrival is possible.

Pipeline model
==============

One fabric port serves an x8 link (link 0, slots 0 and 1) and an x4 link (link 1, slot 2). Slot 3
belongs to an x4 link of the other port and is always passed on. In each cycle at most one link has
a descriptor event, the mesh may return one credit, and each link's current line may find its
bank's staging register occupied. Everything else follows the specification.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Table or register
     - Contents
   * - Descriptor entry
     - valid, queued, complete, class, RO, line count, per link
   * - ``dep``
     - Dependency matrix per link, a row written at allocation, a column cleared at dequeue
   * - ``age``
     - Age matrix per link, row older than column
   * - Current register
     - Entry and next line, per link
   * - Credit count
     - Per port, debited at dequeue, raised by a return
   * - Dequeue pointer
     - Rotation over the four slots among links whose current register is empty or whose last
       line is granted in the cycle
   * - Grant pointer
     - Weighted round robin over the four slots

The x8 link receives one-beat TLPs of one line (posted, posted with RO, non-posted, completion)
that complete in the cycle they are allocated, and two-line posted writes that complete in a later
cycle. The x4 link fills two entries with one-beat posted writes and completions. Credits are 4 and
the reserve is 0 or 2. Besides the port's registers, a state keeps each entry's place in arrival
order, to check the age matrix against, and the credits held by the mesh.

The model checks:

- that the age matrix orders the valid entries as they arrived,
- that every dependency points at an older entry that is still queued,
- that each dequeue takes the oldest eligible entry and passes no older queued TLP that the ordering
  rules forbid it to pass,
- that the count never goes below 0 or above the pool and that the count and the credits held by
  the mesh add up to the pool,
- that a current register holds the one dequeued entry of its link until its last line is granted,
  and that no entry is freed or reused before then,
- that from every state, with no new TLP, no stall and a credit back in each cycle that one is
  owed, every complete TLP leaves within 16 cycles. At these sizes the longest drain is 15 cycles
  in B0 (a limit of 14 fails), since a two-line posted write needs the whole pool and credits come
  back one per cycle.

Flow control model
==================

One link has three descriptor entries in each direction, the least that keeps one entry for every
class. The device on the link sends four requests in a run and the mesh three. Each request is a
posted write or a read, and each side answers every read of the other with a completion. Receive
TLPs have one or two lines and RO (never on a read). Transmit TLPs have only a class, because line
credits are tied to the entries and never bind.

- Receive. The device sends a TLP of class c only while it holds a receive credit of class c. The
  block grants credits by the rule of Flow control by class, and dequeues by the ordering rules and
  the credit test with the reserve R, as in the message model. The mesh takes the lines and returns
  one credit per line. It may keep the credits of non-posted lines while a read of its own is open.
- Transmit. The mesh sends a TLP of class c only while it holds a descriptor credit of class c. The
  block selects by the rule of Transmit path against the link-layer credits. The device takes each
  TLP at once and then grants the next credit of its class, except that it may hold back the
  non-posted credit while a read of its own is open.

Three switches turn one part each back into the earlier scheme: receive entries taken while
``lnk_rx_ready`` shows a free entry, classless inbound descriptor credits, and an in-order transmit
queue.

The block grants every credit that it may as soon as an entry changes. With three entries a class
may be granted only while it holds no entry and no credit, so the order of the grants does not
matter, and a grant given early is the same as a sender that waits before it uses it. A receive
entry is freed at its dequeue and a transmit entry at its selection, since the lines then always
leave.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Constant
     - Value
     - Meaning
   * - ``ENTRIES``
     - 3
     - Descriptor entries of the link in each direction
   * - ``MAX_LINES``
     - 2
     - Lines per receive TLP
   * - ``POOL``
     - 4
     - Outbound credits of the port
   * - ``RESERVE``
     - 0 or 2
     - Completion reserve of A0 and B0
   * - ``CREDIT_AHEAD``
     - 4
     - Unused credits of a busy class
   * - ``DEVICE_REQUESTS``
     - 4
     - Requests the device sends in a run, the least that fills the receive entries behind a read
       that has left
   * - ``MESH_REQUESTS``
     - 3
     - Requests the mesh sends in a run
   * - ``MESH_HOLDS``
     - true or false
     - The mesh keeps non-posted credits while a read of its own is open
   * - ``DEVICE_HOLDS``
     - true or false
     - The device holds back its non-posted credit while a read of its own is open
   * - ``COMPLETION_RO``
     - true or false
     - The device sends its completions with RO
   * - ``RX_CLASSES``, ``TX_CLASSES``, ``TX_PASSING``
     - true or false
     - Receive credits by class, inbound descriptor credits by class, transmit ordering with
       passing. All three are true in the specification.

The model checks:

- at every dequeue and every selection, that the TLP passes no older TLP that the ordering rules
  forbid it to pass, and that the count covers a receive TLP,
- that the outbound credits at the port and at the mesh always add up to the pool,
- that every granted credit has a free entry behind it, so that a TLP sent on a credit always finds
  one,
- that every completion answers an open read,
- that no state is reached in which nothing can move before every request is sent and answered.
  Every path of the model ends, so a state with no rule left is a deadlock.

Decisions
=========

The specification leaves these points open. The models take them as listed, and each one should go
into the specification.

- A new entry's dependency row is taken against the entries still queued after the same cycle's
  dequeue, so the clear at dequeue wins over the set at allocation. The specification reads as if
  the row were taken at the start of the cycle, which deadlocks (finding 1).
- An entry freed in a cycle is not allocated again before the next cycle, because the free entries
  that the ingress sees are registered.
- The dequeue rotation has a slot pointer of its own beside the grant pointer. From its slot on it
  takes the first slot whose link may dequeue and has a candidate, then moves to the slot after
  that one. It stays put in a cycle without a dequeue. A link whose last line is granted in the
  cycle competes like a link with an empty current register and has no priority.
- The grant pointer moves to the slot after the one granted and stays put when nothing is granted.
- The mesh sends no ``out_credit`` pulse while ``init_ack`` is high, and the port counts pulses in
  every other cycle. After the handshake the mesh grants only the lines it can take. Lines it still
  holds return their credits when it releases them. Granting the whole pool again would overrun a
  mesh that still holds lines.
- The hazard is modelled as a mesh that holds non-posted credits only (see Message model).
- In the flow control model only one of the two peers holds non-posted credits in a run (finding
  9), and in the runs with a holding mesh the device's completions carry RO (finding 3).

What the models leave out
=========================

- IDO and the requester ID. IDO only changes the value that a dependency bit is given, as RO does.
- Banks, rows, ECC, poison and oversize TLPs. The staging register is an input that may stall a link
  in any cycle.
- The init handshake in the pipeline model. The message model runs it once per run.
- Descriptor events on both links in the same cycle. The links share only the count, the dequeue
  and the grant, and those collide anyway while TLPs wait.
- More than two links and the second port, and line data. The transmit direction is only in the
  flow control model.
- In the flow control model, the sharing of the descriptor entries. Three entries give each class
  exactly one, so a busy class never takes a second entry and ``CREDIT_AHEAD`` never binds. The
  allowance by use of the specification (1, 2 or ``CREDIT_AHEAD`` unused credits by each class's
  recent use) therefore behaves in the model as any allowance of at least one does. Also the
  one grant per cycle and its rotating priority, line credits, the init handshake, a link that goes
  down, and cycle timing.
- TLPs of more than two lines, except in finding 5, where the message model was run with three.

Runs
====

Runs of ``make model`` on this machine. A run that must show a deadlock stops at the first one. With
four threads, the states explored before it vary from run to run.

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 14 18 18

   * - Run
     - R
     - Mesh holds
     - Result
     - States
     - Seconds
   * - ``ordering_a0``
     - 0
     - no
     - pass
     - 15,739,675
     - 90
   * - ``ordering_b0``
     - 2
     - no
     - pass
     - 12,501,729
     - 71
   * - ``ordering_a0_hold``
     - 0
     - yes
     - deadlock
     - 320,523
     - 1
   * - ``ordering_b0_hold``
     - 2
     - yes
     - deadlock
     - 226,757
     - 1
   * - ``select_pipeline_a0``
     - 0
     -
     - pass
     - 552,730
     - 180
   * - ``select_pipeline_b0``
     - 2
     -
     - pass
     - 537,506
     - 167

Both revisions keep the order, lose and repeat nothing, conserve credits through the init handshake
and are free of deadlock as long as the mesh releases every line without waiting for a completion
from the port. With a mesh that holds non-posted credits, both deadlock, and the B0 reserve covers
only the case of a completion of at most two lines with nothing ahead of it on its link.

The flow control runs below were made with ``MODEL_THREADS=2``.

.. list-table::
   :header-rows: 1
   :widths: 26 6 12 22 12 12 10

   * - Run
     - R
     - Holds
     - Scheme
     - Result
     - States
     - Seconds
   * - ``flow_a0``
     - 0
     - neither
     - specification
     - pass
     - 3,932,344
     - 57
   * - ``flow_b0``
     - 2
     - neither
     - specification
     - pass
     - 2,782,152
     - 37
   * - ``flow_a0_device_holds``
     - 0
     - device
     - specification
     - pass
     - 3,932,344
     - 51
   * - ``flow_b0_device_holds``
     - 2
     - device
     - specification
     - pass
     - 2,782,152
     - 34
   * - ``flow_b0_mesh_holds``
     - 2
     - mesh
     - specification
     - pass
     - 1,671,608
     - 20
   * - ``flow_a0_mesh_holds``
     - 0
     - mesh
     - specification
     - deadlock
     - 511,761
     - 5
   * - ``flow_b0_posted_ahead``
     - 2
     - mesh
     - specification, completions without RO
     - deadlock
     - 630,262
     - 6
   * - ``flow_old``
     - 2
     - mesh
     - earlier
     - deadlock
     - 663,242
     - 3
   * - ``flow_old_rx``
     - 2
     - mesh
     - receive by ready
     - deadlock
     - 3,600,192
     - 30
   * - ``flow_old_tx_order``
     - 2
     - device
     - in-order transmit
     - deadlock
     - 1,488,893
     - 16
   * - ``flow_old_tx_credits``
     - 2
     - device
     - classless inbound credits
     - deadlock
     - 1,444,285
     - 12

With the credits of each class and the transmit ordering of the specification, a link is free of
deadlock in both revisions while neither peer holds credits, and while the device holds back its
non-posted credit. With a holding mesh, B0 passes when the device's completions carry RO, and A0
deadlocks as in finding 2. Without RO, B0 deadlocks as in finding 3, so that finding stays open in
revision 2. The earlier scheme deadlocks, and so does each of its three parts alone (findings 6 to
8).

Findings
========

Each sequence below is the model's trace without the steps that do not matter. P is posted, NP
non-posted, Cpl completion, and the number is the line count.

1. **Dependency on an entry dequeued in the same cycle** (pipeline, both revisions). The
   specification sets ``dep[i][j]`` at allocation for each older queued entry j and clears it when
   j is dequeued, so a bit set in the cycle of the dequeue stays. It is masked while the entry is
   not queued and returns when the entry is reused. The model now takes the rule listed under
   Decisions.

   1. Cycle 1. One-beat P1 (A) is allocated in entry 1 on the x8 link. The count is 4.
   2. Cycle 2. A is dequeued. P2 (B) is allocated in entry 2 in the same cycle and gets
      ``dep[2][1]`` because A was queued at the start of the cycle. Nothing clears it later.
   3. Cycle 3. A's line is granted and entry 1 is freed. B completes but needs 4 credits and the
      count is 3.
   4. Cycle 4. One-beat P1 (C) is allocated in entry 1 and gets ``dep[1][2]`` on B. B now waits on
      its younger C and C on B. Neither leaves, whatever credits come back.

2. **A0 deadlocks under a holding mesh** (message model, R = 0). This is the hazard that the B0
   reserve was added for.

   1. Link 1 sends NP1 and NP2, and link 0 the awaited completion Cpl2. The mesh starts to wait.
   2. NP1 and NP2 leave. The count falls to 1 and the mesh holds all three lines.
   3. Cpl2 needs 2 credits and never gets them.

3. **A posted write ahead of the completion** (message model, R = 2).

   1. Link 0 sends P2 and then the awaited completion Cpl1 without RO. Link 1 sends NP1 and NP2.
   2. NP1 leaves and the mesh holds its line. The count is 3.
   3. P2 needs 2 + R = 4 and waits. Cpl1 may not pass P2, and NP2 needs 4 as well. The reserve keeps
      credits for the completion, but not for the posted write it must follow.

4. **Non-posted requests fill the descriptor file** (message model, R = 2, and with any reserve).

   1. Link 0 sends NP2 and NP1, which fill its two entries. Link 1 sends NP1 and NP2.
   2. Link 1's NP1 leaves and the mesh holds its line. The count is 3.
   3. Link 0's NP2 needs 4 credits and its NP1 may not pass NP2. The file is full, so
      ``lnk_rx_ready`` stays low and the awaited completion behind them is never received.

5. **A completion longer than the reserve** (message model, R = 2, three-line TLPs and a pool of 5).

   1. Link 1 sends NP3, and link 0 the awaited completion Cpl3.
   2. NP3 leaves. The count falls to 2 and the mesh holds it.
   3. Cpl3 needs 3 credits and never gets them. A completion of 128 bytes already takes three lines.

With the constants changed by hand, we also ran the message model with the reserve applied to
non-posted requests only, so that posted writes and completions need only their own lines. With R
at the largest TLP, findings 2, 3 and 5 no longer occur and a run in which the descriptor file
cannot fill passes. Finding 4 remains. It needs either a mesh that never holds credits, or
admission per class on the receive side so that waiting requests cannot block a link's stream.

The flow control model found these in the earlier scheme, each with the other two parts as
specified.

6. **Waiting requests fill the receive entries** (``flow_old_rx``, R = 2, holding mesh).

   1. The device sends NP1 and two P2 with RO. NP1 leaves, and the mesh holds its line while its
      own read is open. The count is 3.
   2. Each P2 needs 2 + R = 4 and waits. A third P2 takes the last entry.
   3. The mesh's read reaches the device, but ``lnk_rx_ready`` stays low with every entry taken, so
      the completion is never received. Per-class credits keep an entry for it, and with RO it
      passes the waiting writes. ``flow_old`` shows the same with NP1 among the waiting requests.

7. **A read at the head of the transmit queue** (``flow_old_tx_order``, the device holds).

   1. The device sends two reads, and both reach the mesh. The device now grants no non-posted
      credit.
   2. The mesh sends a read, a posted write and the completion of one device read, in this order.
   3. The read waits for a non-posted credit, and the write and the completion wait behind it. With
      the specified ordering both pass the read.

8. **Reads take every transmit entry** (``flow_old_tx_credits``, the device holds).

   1. A device read is open, so the device grants no non-posted credit.
   2. The mesh sends three reads on classless descriptor credits, and they take the three entries.
   3. The mesh owes the device a completion, but no descriptor credit comes back. With credits per
      class, reads hold one entry at most.

9. **Both peers hold** (revision 2, B0, not a run). A device read waits on the receive side for
   credits that the mesh keeps while its own read is open. The mesh's read waits on the transmit
   side for a non-posted credit that the device gives only when its read is answered. In the
   shortest trace the device read waits behind a P2 that needs the reserve. With the reserve taken
   off posted writes the device read itself needs 2 + R and waits all the same. No ordering in the
   block breaks this cycle, so the runs let one peer hold at a time. Whether the device and the
   mesh may both make the acceptance of a read wait on their own reads is for the fabric team and
   the link layer to confirm.

We also ran ``flow_b0_posted_ahead`` by hand with the reserve taken off posted writes. It passes
(3,223,912 states), so that change would close finding 3 in revision 2 as well. Finding 4 is closed
by the receive credits of each class.

Tests
=====

The counterexamples are replayed by one run of the top-level testbench, ``test=models``. Links 0
and 2 are on port 0 in x8/x8, except in test 1. The mesh grants a pool of 7 lines, except where
stated. "Holds" means that the testbench's mesh returns no credit for non-posted lines until it
receives the completion it waits for, or until 2,000 cycles after it began to wait. It knows the
completion by the serial number that the testbench writes into the third DW of every header. Once
the mesh releases the credits, every TLP must leave in order and nothing may be lost.

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - Test
     - Sequence
     - Expected
   * - 1
     - x16 link 0 on port 0, pool 5 (A0) or 7 (B0), no credit returned until C is accepted. A
       one-line MWr (A), then in the next cycle a five-line MWr (B), then a one-line MWr (C) right
       after B. With the lowest free entry allocated, C takes A's entry. The run repeats it with
       B starting 1 and 2 cycles later as well.
     - A leaves on the credits at hand within the latency bound. B and C follow in order once the
       credits are returned.
   * - 2
     - The mesh holds and waits for a completion with tag X. Link 2 sends seven one-line MRd. Link 0
       then sends CplD with tag X, 76 bytes (two lines), no RO.
     - A0: the seven reads take the pool and the CplD leaves only after the timeout (hazard). B0:
       five reads leave, the CplD leaves at once.
   * - 3
     - As test 2 in B0, but link 0 sends a one-line MWr without RO before a one-line CplD with
       tag X.
     - With the specification as it stands, neither leaves before the timeout (finding 3).
   * - 4
     - As test 2 in B0, but link 0 sends ``DESC_ENTRIES`` one-line MRd before the CplD with tag X.
     - ``lnk_rx_ready`` of link 0 stays low and the CplD is not accepted before the timeout
       (finding 4).
   * - 5
     - As test 2 in B0, but the CplD with tag X carries 128 bytes (three lines).
     - The CplD does not leave before the timeout (finding 5).

Tests 3 to 5 show the open findings. They need the reserve and run only with ``+revision=b0``,
and their expected results change with the decision on the mesh and the reserve. On the A0 RTL
tests 1 and 2 pass. Tests 3 to 5 have not been run yet. With the receive credits of each class, the
completion of test 4 gets an entry of its own, so its expected result changes. Findings 6 to 9 are
not replayed by the testbench yet.
