=======================
Simoom-TL specification
=======================

Design
======

Simoom-TL is the transaction-layer front end of one x16 PCIe root port. The server processor has
eight such ports. The block sits between the x16 data link layer on its south side and two
coherent-mesh stops on its north side. TLPs from the link are stored as 512-bit lines in eight bank
partitions and forwarded to the mesh in PCIe order. Traffic from the mesh takes the reverse path to
the link's transmit stream.

The link side carries 512-bit receive and transmit streams in four 128-bit lane-group segments, so
the port can train as x16, x8/x8, x8/x4/x4 or four x4. Each bank gathers narrow-link beats into
lines and buffers 64 lines per direction with SEC-DED per 256 bits. The top holds the TLP
descriptors of all links in flops, applies the PCIe ordering rules, and maps the links onto two
credit-based 512-bit fabric ports. It also keeps the bank-to-link map and an AHB-Lite register
file. Full rate is one line per cycle each way (512 Gb/s at 1.0 GHz), shared among the links by
width.

RTL freeze
----------

The RTL was frozen at commit 2f42b88. From the freeze on, a change to the RTL cites in its commit
the report, review row or failing test that calls for it. These changes have come since:

- dc1e6df, for the register check of the link reset's assertion, which failed (an access pending
  at the assertion could still end OKAY).
- 0cae0a3, for the top's route of run r41 and review row 32: the read merge chains run by bank
  row stretch, three to a set.
- 107cadc, for the resets run's sweep of the link reset's release, which failed (an access whose
  address phase ended just before the release was served after it). The register file now refuses
  an access before sending it while it sees the link reset.
- c6c7170, for the same run's sweep of fabric resets around the link reset's release, which failed
  (the link domain repeated the last write when the request toggle was cleared after its handshake
  had left the reset). The held access now becomes a read with that clear.
- 3eea3c6, for the review of the second floorplan (transmit write paths to the far banks over
  450 um): the transmit write data and poison registers are kept once per bank row.
- b825de5, for the sign-off's crossings check, which had to list both reset pins under scheme
  other: the scan bypass of the reset synchronizers is built from kept cells.
- 3253194, for the review of the second floorplan (link reset released from the west strip over
  paths of up to 870 um): the link reset reaches each region through two release stages.
- 5c5d86b and 7164a79, for the linkdown run's case of a one-line TLP sent right after a short
  link down, which failed (the TLP was dropped while the flush of the old entries went on after
  ``lnk_up`` rose). The flush now drops only the entries held while the link was down.
- 69f174c, for transfers of a bus master that kept running through a fabric reset, which ended
  OKAY without being carried out. The bus side now follows the bus through its reset and answers
  each such transfer after the release.
- 61b4ebf, for the resets run with that bus master, which failed (a write answered ERROR after it
  had been done, when the reset cut off the last cycle of its OKAY). That answer is now taken
  again after the release.

All twelve bench runs pass on the RTL of 61b4ebf, and cover 99.6% of the lines and 99.2% of the
branches of the top's RTL there (1,937 of 1,944 and 655 of 660, no exclusion). They cover 99.4% and
98.6% of the bank's (163 of 164 and 72 of 73).

Levels and units
----------------

================  ================================================================================
Name              Contents
================  ================================================================================
``simoom_tl``     The top. Eight ``stl_bank`` instances ``u_bank0`` to ``u_bank7`` and the units
                  below.
``stl_bank``      One hardened partition, placed eight times.
``simoom_tl_b0``  The B0 sign-off configuration, with the same limits as ``simoom_tl``.
================  ================================================================================

Top units, all on ``clk_link`` except ``stl_regs``:

- ``stl_rx_ingress`` registers the link receive segments, parses headers, builds descriptors and
  drives the receive write bus with per-bank write commands.
- ``stl_rx_order`` holds the receive descriptor files, the ordering and age matrices, the outbound
  credit counts, the dequeue, the line grant of each fabric port and the receive staging mirrors.
- ``stl_fabric_out`` (one per port) merges the banks' receive read data and drives the outbound
  port.
- ``stl_line_merge`` is one link of a read merge chain and adds one bank's line to it.
- ``stl_fabric_in`` (one per port) takes inbound lines onto the port's transmit write bus, grants
  inbound credits and runs the init handshake.
- ``stl_tx_sched`` keeps the transmit descriptor queues and sends the transmit read commands.
- ``stl_tx_egress`` merges the banks' transmit read data into the skid buffers and the link
  transmit registers.
- ``stl_regs`` is the AHB-Lite register file. Its bus side runs on ``clk_fabric`` and the
  configuration on ``clk_link``.
- ``stl_sync``, ``stl_reset_sync``, ``stl_gray_sync``, ``stl_clock_gate`` and ``stl_eco_tie`` wrap
  the synchronizers, reset synchronizers, Gray-count crossings, clock gates and metal-programmable
  constants. ``stl_reset_release`` carries the link reset to one region through two
  ``stl_reset_stage`` flops, and ``stl_reset_bypass`` is the scan bypass of every reset flop.

Bank units are ``stl_bank_rx`` and ``stl_bank_tx`` (one per direction), ``stl_secded_enc``,
``stl_secded_dec``, and the SRAM wrappers ``stl_sram_64x256`` and ``stl_sram_64x21`` around the
kit macros ``fakeram7_64x256`` and ``fakeram7_64x21``. Per direction two 64x256 hold the halves of a
line and one 64x21 holds the check bits and the poison bit, so a bank has six SRAMs and the block 48.

Parameters
----------

The package ``stl_pkg`` holds these values.

==================  =====  ===================================================================
Name                Value  Meaning
==================  =====  ===================================================================
``NUM_LINKS``       4      Links 0 to 3. A link is numbered by the first segment it owns.
``NUM_BANKS``       8      Bank partitions.
``NUM_PORTS``       2      Fabric ports 0 and 1.
``LINE_BITS``       512    One line.
``SEGMENT_BITS``    128    One lane-group segment.
``BANK_LINES``      64     SRAM rows per bank and direction.
``DESC_ENTRIES``    12     Descriptor entries per link and direction. 6 to 12 is acceptable.
``CREDIT_AHEAD``    4      Unused descriptor credits that the leading class may hold.
``USE_WINDOW``      16     Cycles over which the use of each class is counted.
``MAX_TLP_LINES``   5      Lines of the largest TLP.
``EGRESS_DEPTH``    11     Transmit skid entries per segment.
==================  =====  ===================================================================

``DESC_ENTRIES`` is 12, the top of its range. With one pool for all classes, the descriptor file
first held one line per cycle in the workload run at 9 entries (983, 994, 998 and 1000 receive lines
per 1000 cycles with 6 to 9 entries), because after a five-line TLP store and forward keeps the
output about six lines behind the input. Credits per class keep an entry for each idle class and add
the credit round trip to each entry's life. With them, and a first grant rule that let a class run
ahead by its spending over six cycles, the workload measured 993 receive and 996 transmit lines per
1000 cycles at 9 entries, 998 and 995 at 10, and 999 and 1000 at 12. With the allowance by use
(Flow control by class) it measures 1000 and 1000 at 12 entries on the bench's seed; over seeds 1
to 32, 27 receive and 25 transmit runs reach 1000 and the others 998 or 999. The
setting barely moves the top's cell count, which the 512-bit pipeline registers of the plan put far
above its estimate of 20,000 cells on their own.

Clocks, resets and modes
========================

==================  ============================================================================
Name                Use
==================  ============================================================================
``clk_link``        1.0 GHz. Link side, banks, ordering, fabric ports and the configuration
                    registers.
``clk_fabric``      800 MHz, asynchronous to ``clk_link``. AHB-Lite side of the register file,
                    its status and error counts, and fabric-domain spare flops.
``rst_link_n``      Active low. Asserted asynchronously, released through
                    ``stl_reset_sync`` in the link domain and carried to each region
                    through two release stages.
``rst_fabric_n``    The same for the fabric domain.
``func``            Mission mode.
``shift``           Scan shift. Both clocks run at 100 MHz with ``scan_en`` and ``scan_mode`` high.
==================  ============================================================================

Only the reset synchronizers and the release stages of the link reset use flops with an
asynchronous clear. The other flops have a synchronous reset taken from the reset of their region,
or no reset. Both resets must be asserted together at power-up.

In ``scan_mode`` every synchronous reset is taken straight from its pin. The selection is an
inverter and an AO22 that synthesis keeps (``stl_reset_bypass``), because a multiplexer written in
RTL was built with a consensus term that joined the pin to every flop of the domain with
``scan_mode`` low.

The ready and credit outputs (``lnk_rx_ready``, ``lnk_rx_credit``, the inbound credit valids of both
ports, and ``ahb_hreadyout``) are ANDed with the reset of their region: the south region for the
link layer, the north region for the fabric ports and the synchronized fabric reset for AHB-Lite.
They drop as soon as the reset pin asserts, so no port accepts a transfer while the logic behind it
is in reset. The other outputs come from flops and are 0 while their domain is in reset, except
``scan_out``.

Link reset distribution
-----------------------

The link reset synchronizer is placed in the logic column beside the keep-out, and its release is
carried to each region through two release stages (``stl_reset_stage``). The first stage of a region
is cleared by the synchronizer and the second by the first. A stage flop is released one edge after
the stage before it, so every region leaves reset at the fourth rising edge of ``clk_link`` after
``rst_link_n`` rises. The assertion passes through the clears without waiting for an edge. Two
stages keep every hop of the release within about 330 um, from the column to the far banks
``u_bank0`` and ``u_bank5``.

Each region has its own ``stl_reset_release`` instance, with the stages ``u_first_stage`` and
``u_second_stage`` and their flops ``release_q``. Every stage has its own bypass, and its flop stays
out of the scan chains like the synchronizer's.

=========================  =======================================================================
Instance                   Resets
=========================  =======================================================================
``u_link_reset_south``     ``u_rx_ingress`` and ``u_tx_egress`` (link registers)
``u_link_reset_centre``    ``u_rx_order`` and ``u_tx_sched``
``u_link_reset_north``     ``u_fabric_in0``, ``u_fabric_in1``, ``u_fabric_out0``, ``u_fabric_out1``
``u_link_reset_west``      link-domain part of ``u_regs``
``u_link_reset_bank<b>``   ``rst_link_n`` of ``u_bank<b>``, b = 0 to 7
=========================  =======================================================================

Reset pulse width
-----------------

Each reset pin must stay low for at least the width below, with its clock running. At power-up
both pins fall together and each stays low for at least its own width.

================  =========================  ===============================================
Pin               Minimum low time           Set by
================  =========================  ===============================================
``rst_link_n``    4 ns (four link cycles)    Reach of the pin's assertion
``rst_fabric_n``  5 ns (four fabric cycles)  Clearing of the register request at power-up
================  =========================  ===============================================

The link reset must last until its assertion has reached every flop and gated output, for which
the constraints allow 2 ns, and until the register file refuses an access sent during it. For the
second we count a late capture in every synchronizer, so a two-flop synchronizer takes two or
three edges of its clock.

- The west region's reset (``u_link_reset_west``), which the link side of the register file takes,
  falls with the pin. The bus side sees it through ``u_status_sync`` at most three fabric cycles
  later, and until then it can still send an access to the link domain, at the latest two fabric
  cycles (2.5 ns) after the pin falls.
- That request reaches the handshake within three link cycles.
- The handshake takes the region's reset through two more flops. The region leaves reset at the
  fourth link edge after the pin rises at the earliest, so the handshake sees the reset until at
  least five link cycles after the pin rises.
- The request is therefore refused when 2.5 ns + 3 link cycles is no later than the pulse width
  plus 5 link cycles, that is for pulses of 0.5 ns or more. After a shorter pulse an access made
  during it can be served after the release.

The reach of the assertion is the larger need. We round its 2 ns up to four link cycles, which
leaves 2 ns for the setup and clock-to-output times of the synchronizer and the release stages.

The fabric reset alone needs only its synchronizer, whose flops clear at once and release on the
second fabric edge after the pin rises. At power-up, though, the bus side must see the link reset
while its own reset lasts, so that it clears the request toggle and gives its data-phase flop a
known state. It sees the link reset at most three fabric cycles after the pins fall, and its own
reset until at least one fabric cycle after its pin rises, which needs 2.5 ns. We round this up to
four fabric cycles.

Link side
=========

Bifurcation
-----------

``LINK_CONFIG.BIFURCATION`` decides which links exist and which segments each owns.

====  ========  ===============  ==========  ===============  ==========
Code  Name      Link 0           Link 1      Link 2           Link 3
====  ========  ===============  ==========  ===============  ==========
0     x16       segments 0 to 3
1     x8/x8     segments 0, 1                segments 2, 3
2     x8/x4/x4  segments 0, 1                segment 2        segment 3
3     four x4   segment 0        segment 1   segment 2        segment 3
====  ========  ===============  ==========  ===============  ==========

A link of width w segments has a beat of 128w bits in data bits ``[128l +: 128w]``, where l is the
link number. The lowest segment holds the lowest bits of the beat. A line holds 4/w beats (x16 one,
x8 two, x4 four).

Each link is mapped to one fabric port by ``LINK_CONFIG.LINK_PORT``, which keeps its order on one
mesh stop. Each bank is given a link and an enable by ``BANK_MAP``. A link's bank set is the enabled
banks mapped to it, and a bank serves only that link in both directions. A link with no enabled bank
takes no traffic and gets no credits. The rates below assume at least two banks per link, because a
bank SRAM makes one access per cycle and a link at one line per cycle needs a write and a read each
cycle.

Receive
-------

The signal-level rules of ``lnk_rx_*`` are in the interface document. In short, the block samples
``valid`` and ``sop`` on the link's first segment, takes ``eop`` from any of its segments, and
drives ``ready`` equally on all of them. A TLP starts in the link's first segment of a beat, and
``sop`` and ``eop`` may fall in one beat.

The beats of a TLP are packed in order into lines, 4/w beats to a line. A TLP always starts a new
line, so its last line may be partial. The segments after the last beat of a partial line are
stored as zero and the rest of the last beat as received. Both are don't-care. The line count of a received TLP comes from its beats alone, and the Length field is
not used on the receive side.

Header fields
-------------

The header is the first 128 bits of the TLP, in the link's first segment of its first beat. DW n is
data bits ``[32n+31:32n]`` of that segment, with PCIe bit numbering inside the DW (bit 31 is the top
bit of byte 0). TLP prefixes are not supported, so the first DW is always taken as the header.

=============  ==========  ================================================================
Field          Bits        Use
=============  ==========  ================================================================
Fmt            DW0[31:29]  Class decode, byte count.
Type           DW0[28:24]  Class decode.
Attr[2] (IDO)  DW0[18]     Ordering.
TD             DW0[15]     Byte count (digest).
Attr[1] (RO)   DW0[13]     Ordering.
Length         DW0[9:0]    Byte count, in DW. 0 means 1024.
ID             DW1[31:16]  Requester ID of a request, completer ID of a completion.
=============  ==========  ================================================================

The class is decoded as follows. Code 3 is not produced.

- Completion (2) if Type is 01010 or 01011.
- Posted (0) if Type is 00000 with Fmt[1] = 1, or Type[4:3] = 10.
- Non-posted (1) otherwise.

The byte count is (Fmt[0] ? 16 : 12) + (Fmt[1] ? 4 x Length : 0) + (TD ? 4 : 0). It is used only on
the transmit side.

Transmit
--------

The signal-level rules of ``lnk_tx_*`` are in the interface document. A TLP goes out as beats. Each
line but the last gives 4/w beats. The last line gives ceil(b / 16w) beats, where b is the byte
count less 64 for each earlier line, clamped to 1 to 64. The line count comes from the fabric's
``in_sop`` and ``in_eop``. Bytes beyond the byte count in the last beat are don't-care. ``nullify``
is 1 together with ``eop`` when any line of the TLP was uncorrectable or carried the poison bit in
the bank.

``lnk_up`` is registered on entry. A link that is down takes no receive beat, gets no receive
credit, sends no transmit beat and has its queues flushed (see `A link that goes down`_).

Line accounting
===============

A TLP of B bytes takes ceil(B/64) lines and, on a link of w segments, ceil(B/16w) beats. The largest
TLP carries the maximum payload of 256 bytes, a 16-byte header and a 4-byte digest, 276 bytes in
all. Four lines hold 256 bytes, so the header and digest push it into a fifth line, and
``MAX_TLP_LINES`` is 5. A TLP longer than five lines is oversize (see `Oversize TLPs`_).

Each descriptor entry e owns five rows, and line j (0 to 4) of its TLP is stored in row 5e + j
(``stl_row`` in the package). The line itself goes to the bank reached by advancing j times from the
TLP's start bank through the link's bank set. Twelve entries use rows 0 to 59 and thirteen would need
65, so 12 is the top of the ``DESC_ENTRIES`` range. Fixed rows need no free list in the banks and no
row numbers in the descriptors.

Each link keeps a rotation pointer per direction on the write side. It advances by one bank at the
first beat of each line, so a line cut off by a link down also moves it. It wraps in bank-number
order over the set (``stl_next_bank``). The descriptor records
the bank of the TLP's first line. When a remap changes the bank set of a link, both of its rotation
pointers restart, and its next line in each direction goes to the lowest bank of the new set. A
remap that leaves the set of a link unchanged leaves its pointers where they were.

Rates
=====

Rates are counted in lines. Each fabric port carries one line per cycle outbound and one inbound.
With back-to-back TLPs of B bytes a link of width w moves ceil(B/64) lines in ceil(B/16w) beats, at
one beat per cycle at most. x16 thus offers one line per beat for all sizes, and narrow links with
short TLPs offer more lines than their width share. A one-beat TLP makes one line per beat.

Both directions meet the same two limits, the link's beats and the port's one line per cycle. On
receive a link writes each beat as it arrives. On transmit a link issues its next line read once the
beats of the previous line have been sent (see `Transmit path`_), so a short last line does not hold
the link for a full line.

We give the rates for these balanced mappings:

- x8/x8 with one link on each port,
- x8/x4/x4 with the x8 link alone on one port,
- four x4 with two links on each port.

The mesh is assumed to return outbound credits and to send inbound lines in time. On transmit the
mesh decides how a port's line per cycle is shared, and the table assumes that it alternates between
the links of a port. The 76-byte TLP is a 3-DW header with 64 bytes of payload, and the 276-byte TLP
is the largest.

.. table:: Rates held per link in each direction, in lines per cycle

   ===========  ========  ============  ===========  ===========
   Bifurcation  Link      One-beat TLP  76 bytes     276 bytes
   ===========  ========  ============  ===========  ===========
   x16          x16       1.0           1.0          1.0
   x8/x8        each x8   1.0 (link)    0.67 (link)  0.56 (link)
   x8/x4/x4     x8        1.0 (link)    0.67 (link)  0.56 (link)
   x8/x4/x4     each x4   0.5 (port)    0.4 (link)   0.28 (link)
   four x4      each x4   0.5 (port)    0.4 (link)   0.28 (link)
   ===========  ========  ============  ===========  ===========

"Link" marks a rate set by the link's beats, and "port" a rate set by the port's one line per cycle.
At x16 both limits are one line per cycle. Only one-beat TLPs on two x4 links that share a port are
held by the port. Each such link then gets half a line per cycle, which is half of its beats. With
other mappings the outbound line grant gives a port's links shares of one line per cycle in
proportion to width, and unused shares pass on. For example, x8/x8 with both links on one port
receives 0.5 lines per cycle per link for all sizes.

Flow control by class
=====================

Each direction of each link has ``DESC_ENTRIES`` descriptor entries, shared by the three classes
(posted, non-posted and completion). The sender of a TLP must hold a descriptor credit of the TLP's
class, granted by the block. Credits of one class never wait behind another class, so a completion
or a posted write always finds an entry, however many non-posted requests are blocked. This is the
receiver's side of the deadlock rules in the PCIe Base Specification, Transaction Ordering.

For each class c of a link the block keeps

- ``occ``, the entries of class c in use, from the TLP's first beat or line until its entry is
  freed,
- ``out``, the credits of class c granted and not yet used, and
- ``held`` = ``occ`` + ``out``.

A credit of class c may be granted in a cycle when the link can take traffic and

- ``out`` of c is below the allowance of c, and
- ``held`` of c plus 1, plus the sum over the two other classes of max(``held``, 1), is at most
  ``DESC_ENTRIES``.

The allowance comes from ``use``, the TLPs of each class that the sender started on the link in the
last ``USE_WINDOW`` (16) cycles. It is ``CREDIT_AHEAD`` (4) for the leading class, whose ``use`` is
above 0 and not below that of either other class; 2 for another class whose ``use`` is 2 or more;
and 1 for the rest. The allowances are registered, so they follow ``use`` one cycle late. When a
credit of c is spent in the cycle, ``out`` of c may equal the allowance before the grant.

The second rule keeps one entry for every class. The first keeps a class that the sender seldom uses
to one or two unused credits, so such classes do not sit on the shared entries, and lets the class
that the sender streams run ahead far enough to cover the credit round trip. On the receive side at
most one credit is granted per link and cycle, and on the inbound side one per port and cycle. The
priority among the classes that may be granted rotates, and on the inbound side a class that holds
no unused credit goes first. A credit spent
and an entry freed count in the cycle they happen, so a credit can come back three cycles after
the entry behind it is freed. Every granted credit has a free entry behind it, so a
sender that keeps to its credits is never refused.

- Receive. The block grants credits to the link layer on ``lnk_rx_credit`` (bit 3l + c for link l and
  class c). The link layer turns them into flow-control updates for the device, and presents a TLP
  of class c only while it holds a credit of class c. A receive TLP takes its entry on its first
  beat and frees it when its last line is granted on the fabric.
- Transmit, inbound. The block grants descriptor credits to the mesh on the port's descriptor credit
  channel, with link and class, and line credits on the port's line credit channel, with the link.
  The two channels are independent, so one descriptor and one line can be returned in every cycle.
  An inbound TLP takes its entry on its first line and frees it when its last line is read for
  transmission. Line credits carry no class, because every entry owns five rows.
- Transmit, link layer. The link layer grants the block credits on ``lnk_tx_credit`` (bit 3l + c),
  one pulse for each TLP of class c that the device can take at the maximum payload. The block counts
  them per link and class (at most 15 outstanding) and spends one when it selects a TLP for the
  link.

Ordering
========

Descriptor file
---------------

Each link has a receive descriptor file of ``DESC_ENTRIES`` entries. An entry holds valid, queued,
complete (last line written), class, RO, IDO, the 16-bit ID, the line count (1 to 5) and the start
bank. An entry is allocated on the TLP's first beat and completed on its last. It is queued from
allocation until it is dequeued, and valid until its last line is granted. A dependency matrix and
an age matrix are kept per link.

Ordering rules
--------------

When entry i is allocated, ``dep[i][j]`` is set for each older queued entry j that i may not pass.
``dep[i][j]`` clears when j is dequeued. The rules follow the Ordering Rules Summary table of the
PCIe Base Specification, Transaction Ordering. In the table below, "Yes" is a pass the rules
require, "Y" a permitted pass that we take, and "N" an order that we keep.

.. list-table:: Can later TLP i (row) pass earlier TLP j (column)?
   :header-rows: 1
   :widths: 16 36 16 32

   * - i \\ j
     - Posted
     - Non-posted
     - Completion
   * - Posted
     - Y if i has RO, or if i has IDO and the IDs differ. Otherwise N.
     - Yes
     - Y
   * - Non-posted
     - Y if i has IDO and the IDs differ. Otherwise N.
     - N
     - Y
   * - Completion
     - Y if i has RO, or if i has IDO and the IDs differ. Otherwise N.
     - Yes
     - N

The permitted-only cells are resolved as follows.

- Non-posted requests keep their order among themselves.
- Completions keep their order among themselves. This also keeps the completions of one transaction
  in order.
- The exception that lets I/O and configuration write completions pass posted requests is not taken.
- RO does not let a non-posted request pass a posted one, since the rules do not allow it.

For IDO the ID of i is compared with the ID of j. That is the requester IDs of two requests, or the
completer ID of a completion against the requester ID of a posted request.

Outbound credits
----------------

Each fabric port keeps one count of outbound line credits, shared by its links. It is 0 after reset
and after an init handshake, and rises by one for each ``out_credit`` pulse. A dequeue lowers it by
the TLP's line count. With R the completion reserve, an entry is credit-eligible if

- its class is posted or non-posted and count >= lines + R, or
- its class is completion and count >= lines.

R is 0 in A0 and 2 in B0 (see `B0 revision`_).

Select and dequeue
------------------

In each cycle, entry i of link l is eligible if it is queued and complete, has no ``dep[i][j]`` set
against a queued j, and is credit-eligible. The link's candidate is its oldest eligible entry.
Select and dequeue close in one cycle for each link.

Blocking is tested against queued entries and not valid ones. An entry stays valid until its last
line is granted, and a TLP held by it would then miss the cycle in which it could follow, which
costs a bubble per TLP.

A TLP that is allocated and completed in the same cycle is the youngest entry, so it becomes the
candidate only when no other entry is eligible. In that first cycle its blocking test leaves out the
IDO exception, which can hold it for one extra cycle. From the next cycle on the row written at
allocation applies.

Each link has a current register that holds the TLP whose lines are being granted. A link may take
its candidate into the current register (the dequeue) when the register is empty, or when the last
line of the current TLP is granted in that cycle. The dequeued entry stops being queued, and its
rows stay reserved until its last line is granted.

At most one dequeue per port takes place in a cycle. Among the port's links that may dequeue and
have a candidate, the winner is chosen by a rotation over the four slots of the line grant (see
`Line grant`_), so a link gets turns in proportion to its width. The rotation moves to the slot
after the winner. The init handshake holds all dequeues on its port from the drain step until the
inbound credits are granted again in step 4, so no line leaves on credits that the mesh is about to
forget.

Line grant
----------

Each port grants one line read per cycle among its links that hold a current TLP. The grant is a
weighted round robin over four slots, and slot s belongs to the link that owns segment s. x16 thus
has four slots, x8 two and x4 one. The pointer moves to the slot after the one granted. A slot whose
link has no request, or is on the other port, passes to the next slot in order whose link has one.
A link is not granted while the mirror shows the receive staging register of its current line's bank
occupied (see `Staging and the mirror`_).

A grant registers the read command for the line's bank (row 5e + j) and sends the line's metadata
along with it (``sop`` for j = 0, ``eop`` for the last line, class and link). When the last line is
granted the entry is freed. Lines of different links may interleave on a port, but the lines of one
link are in order and its TLPs do not interleave.

Transmit path
=============

Each inbound line is registered at the port and then placed on that port's transmit write bus with a
write command for the bank chosen by the link's transmit rotation. A transmit descriptor is opened on
the TLP's ``in_sop`` line and completed on its ``in_eop`` line. Lines of one link arrive in order,
and lines of different links on a port may interleave. The header of the first line gives the byte
count and so the number of beats of the last line.

The bus's data and poison registers are kept once per bank row, so that each copy can be placed
level with its row. Both copies load at the same edge.

=======================================================  ==========================
Registers of ``u_fabric_in<p>``                          Drive
=======================================================  ==========================
``tx_wr_data_south_q[511:0]``, ``tx_wr_poison_south_q``  ``u_bank0`` to ``u_bank3``
``tx_wr_data_north_q[511:0]``, ``tx_wr_poison_north_q``  ``u_bank4`` to ``u_bank7``
=======================================================  ==========================

Each link has ``DESC_ENTRIES`` transmit descriptor entries, kept in arrival order by an age matrix.
An entry holds the class, the line count, the beats of the last line, the start bank, the poison
flag and complete. Transmit is store-and-forward, and the link's next TLP is selected when the
current one has issued its last read. Entry i may be selected when

- it is complete, and its class holds a link-layer credit,
- no older entry of the link is posted or a completion, and
- if i is non-posted, no older entry is non-posted.

The oldest such entry is selected. Posted requests and completions thus pass a non-posted request
that waits for link-layer credits, completions never pass a posted request, and each class keeps its
order. After a read of a line of k beats the link makes its next read k cycles later at the
earliest. Full lines are thus read every 4/w cycles, and a one-beat last line takes one cycle. A
read is made only when the link's skid buffers have room for the line's beats, and it waits while
the mirror shows the transmit staging register of the line's bank occupied. The bank sends the
line's beats on the link's segments, and the egress merges them into the skid buffers in front of
the link transmit registers.

Each segment has its own skid buffer of ``EGRESS_DEPTH`` entries, and the buffer and the segment's
link transmit register advance on that segment's own ``lnk_tx_ready``. The pin thus reaches only a
few gate levels of its own segment. The scheduler keeps the free space of each link and takes the
releases from the link's first segment.

An entry is reserved when the read command is registered at edge c, and beat k of the line enters
the link transmit register at edge c + 6 + k. The release is registered, so the read decision for
edge c + 8 + k is the first to see the entry free. At full rate x16 reserves one entry per cycle and
needs 8 entries, and x8 reserves two every other cycle and needs 9. x4 reserves four at once and
frees them one per cycle, so it needs 11 for a read every four cycles, and ``EGRESS_DEPTH`` is 11. A
drop of ``lnk_tx_ready`` loses no beat, because reads are made only against free space.

Inbound credits
---------------

Inbound credits are kept per link in two kinds.

- A descriptor credit is one transmit descriptor entry of a class, so one TLP of that class.
- A line credit is one line of transmit storage.

The mesh may send a TLP to link l only while it holds a descriptor credit of the TLP's class and one
line credit per line of the TLP for that link, and it spends them as it sends. Descriptor credits
follow `Flow control by class`_. The block owes the mesh a line credit for each line it reads for
transmission or drops, and returns at most one descriptor credit and one line credit per port and
cycle, each for any link of the port. A link thus holds at most ``DESC_ENTRIES`` descriptor credits
and 5 x ``DESC_ENTRIES`` line credits.

Init handshake
--------------

Each port runs this handshake after the link-domain reset ends, and when software writes 1 to its
bit of ``PORT_INIT``.

1. Drain. The port dequeues no new outbound TLP and waits until no outbound TLP is in progress and
   its read pipeline is empty. It returns no inbound credits.
2. Request. ``init_req`` is 1 until ``init_ack`` is 1. The mesh finishes any inbound TLP it has
   started, drops all inbound credits it holds for the block, forgets the outbound credits it has
   granted, and raises ``init_ack``.
3. On ``init_ack`` the block sets the port's outbound count to 0, drops ``init_req``, and waits for
   ``init_ack`` to fall.
4. Once ``init_ack`` is low and no inbound TLP is in progress on the port, the block takes the free
   lines of each active link with an enabled bank on the port, once, as the line credits it owes,
   and returns them as above. The free lines of a link are 5 x ``DESC_ENTRIES`` less the lines it
   stores. Its descriptor credits start again from nothing held by the mesh and
   follow `Flow control by class`_. Dequeues on the port resume in the cycle after.
   The mesh grants its outbound pool by ``out_credit`` pulses once ``init_ack`` is low.

``PORT_INIT`` reads 1 for the port during steps 1 to 3. An outbound TLP in flight when the handshake
starts is completed by the drain step before the request.

Banks
=====

Command timing
--------------

A command registered in the top at edge c is in the bank input register at c + 1 and at the SRAM at
c + 2. Read data are in the bank output register at c + 3, in the top's first merge stage at c + 4,
in the second at c + 5, and in the port or link output register at c + 6. This holds for all banks,
so lines of one link reach the port in the order they were granted whichever banks they come from.

For a receive write the write bus register is edge c, the bank gather register c + 1 and the SRAM
c + 2. The line is encoded between the gather register and the SRAM. A transmit write has no gather
step, and its line is held in the bank input register instead. The top reads a line no earlier
than the cycle after its write command.

Read merge
----------

A bank's read outputs are zero unless they hold a line. The top merges them in chains, one set for
the receive reads of each fabric port and one for the transmit reads, and each link of a chain
(``stl_line_merge``) ORs one bank's line into it. Each set has three chains, one for each group of
banks (``u_bank0`` to ``u_bank2``, ``u_bank3`` and ``u_bank4``, ``u_bank5`` to ``u_bank7``,
described under Floorplan). Merge stage 1 registers the end of each chain, and merge stage 2 ORs
the three. The order is given by ``stl_rx_chain_bank`` and ``stl_tx_chain_bank`` in the package.

- In a receive chain each bank's line and poison bit are gated by a registered bank gate, set when
  the bank is enabled and its link is mapped to the chain's port. The map is static while a link is
  up.
- The transmit chain needs no gate, because a bank drives only its own link's segments. Its poison
  bit is steered to the bank's link, so the chain carries four poison bits.

Synthesis keeps each ``stl_line_merge`` as a module of its own. Otherwise it rebuilds a chain as a
balanced tree and pulls the buses of all banks to one spot.

Staging and the mirror
----------------------

At each SRAM edge a bank direction may have a read from its input register, a staged write in its
staging register, and a new write from the gather or input register. The read goes first, then the
staged write, then the new write. A write that does not get the SRAM goes to the staging register.
The next occupancy of the staging register is

    (rd & (staged | new)) | (~rd & staged & new)

A read whose row equals the staged row, while the staged write is valid, takes the staged word. The
staged word is the encoded word, so it passes through the decoder like SRAM data.

The top keeps the same occupancy bit per bank and direction, computed from its command registers.
Both commands take two edges to reach the SRAM, so the mirror is aligned with the bank. The top grants
no read to a bank whose next occupancy bit is set, so the staging register cannot overflow and writes
are not held off.

SEC-DED
-------

Each 256-bit half of a line is protected by 9 Hamming check bits and an overall parity bit. The data
bits fill, in order, the positions 1 to 265 of a codeword that are not powers of two. Check bit k
(0 to 8) is the XOR of the data bits whose position has bit k set. The parity bit is the XOR of all
data and check bits.

On a read the syndrome s is the recomputed check bits XOR the stored ones, and p is the XOR of all
bits read, parity included.

=======================  =====================================================================
Syndrome and parity      Result
=======================  =====================================================================
s = 0, p = 0             No error.
s = 0, p = 1             Parity bit in error. Corrected.
1 <= s <= 265, p = 1     Single error at position s, corrected. If s is a power of two only a
                         check bit was wrong.
s > 265, p = 1           Uncorrectable.
s != 0, p = 0            Double error, uncorrectable.
=======================  =====================================================================

A line is corrected if a half is corrected and neither is uncorrectable, and uncorrectable if either
half is. The data of an uncorrectable half are don't-care: the decoder passes them on as read, except that the bit the syndrome points at may be flipped, because the correction is not gated by the parity error to keep the read path short. Per direction the SRAM words are
``sram0`` = data[255:0], ``sram1`` = data[511:256] and ``sram2`` (64x21) = {poison, check_hi[9:0],
check_lo[9:0]}.

``err_rx_corr``, ``err_rx_uncorr``, ``err_tx_corr`` and ``err_tx_uncorr`` pulse for one cycle per
line read, with the output register. A line is delivered with poison (``out_poison`` outbound, and
``nullify`` for its TLP on transmit) if it is uncorrectable or its poison bit is set.

Error injection
---------------

``ECC_INJECT`` selects banks by a mask and a mode per direction. The injection is applied after
encoding, so the stored check bits belong to the true data.

- Single mode flips data bit 0 of each half (line bits 0 and 256), and each such line reads back
  corrected.
- Double mode flips data bits 0 and 1 of the lower half, and each such line reads back
  uncorrectable.

The mode applies to each line written to that direction of a selected bank while it is set. It is
sampled when the line is encoded.

Pipeline and latency
====================

Latency counts from the ``clk_link`` edge that accepts the last beat or line (edge 0) to the edge
that presents the first outbound beat, without contention. Receive takes 9 cycles and transmit 8,
for all link widths and banks, against a limit of 10.

.. table:: Receive, link to fabric

   ====  ==========================================================================================
   Edge  Event
   ====  ==========================================================================================
   0     Last beat accepted into the segment registers.
   1     Header parsed, descriptor complete, line on the receive write bus.
   2     Line in the bank gather register. Ordering select and dequeue into the current register.
   3     SRAM write (encoded in cycle 2). Line grant and read command registered in the top.
   4     Read command in the bank input register.
   5     SRAM read.
   6     Decoded and corrected line in the bank output register.
   7     First merge stage.
   8     Second merge stage.
   9     Fabric port output register, ``out_valid``.
   ====  ==========================================================================================

.. table:: Transmit, fabric to link

   ====  ==========================================================================================
   Edge  Event
   ====  ==========================================================================================
   0     Last line accepted into the port input register.
   1     Line on the port's transmit write bus, descriptor complete.
   2     Line in the bank input register. Read command registered in the top.
   3     SRAM write. Read command in the bank input register.
   4     SRAM read.
   5     First beat in the bank output register.
   6     First merge stage.
   7     Second merge stage.
   8     Skid buffer bypassed, link transmit register, ``lnk_tx_valid``.
   ====  ==========================================================================================

Register file
=============

The register file is an AHB-Lite slave on the fabric clock at the west edge. It accepts only 32-bit
word accesses. Fabric-domain registers answer without wait states. Link-domain registers (0x100 and
up) are reached through a request and acknowledge handshake, and a map or bifurcation write that
touches a link that is up is refused with ERROR. Fields, guards and the outcome of each concurrent
request are in the interface document.

==============  =================  ======  ==========================================================
Address         Name               Domain  Contents
==============  =================  ======  ==========================================================
0x000           ``ID``             fabric  Constant 0x53544C00.
0x004           ``STATUS``         fabric  Link domain in reset, synchronized ``lnk_up``, and in B0
                                           the sticky ``RX_UNCORR_SEEN``.
0x010 to 0x01C  error counts       fabric  Saturating 32-bit counts of corrected and uncorrectable
                                           lines per direction.
0x100           ``LINK_CONFIG``    link    Bifurcation and the port of each link.
0x104           ``BANK_MAP``       link    Link and enable of each bank.
0x108           ``ECC_INJECT``     link    Error injection.
0x10C           ``PORT_INIT``      link    Starts the init handshake of a port.
0x110           ``LINK_STATUS``    link    ``lnk_up`` and the busy bits of each link.
==============  =================  ======  ==========================================================

Clock-domain crossings
======================

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - Signal
     - To
     - Scheme
   * - ``rst_link_n``, ``rst_fabric_n``
     - own domain
     - ``stl_reset_sync``, asynchronous assertion and two-flop release. The link reset then passes
       two release stages per region.
   * - AHB request to a link-domain register
     - link
     - Two-phase toggle handshake. The request toggle crosses through ``stl_sync``. Address, write
       data and the write flag are held in fabric-domain flops without reset until acknowledged.
       The request toggle and the write flag are cleared only while the bus side is in reset and
       sees the link domain in reset (at power-up, or a fabric reset that meets a link reset), so
       a fabric reset alone leaves a pending request in place. The handshake can see the cleared
       toggle after its own reset has ended and then serves it as a read, which changes nothing.
   * - Read data and error flag
     - fabric
     - Held in link-domain flops and qualified by the acknowledge toggle, which crosses through
       ``stl_sync``.
   * - ``lnk_up``, link domain in reset
     - fabric
     - ``stl_sync`` per bit, for ``STATUS``.
   * - Error events, four kinds
     - fabric
     - Counted in the link domain with a 4-bit pending count and a 6-bit Gray count, crossed by
       ``stl_gray_sync``. The fabric side adds the difference to its saturating count.

Configuration lives only in the link domain. A fabric reset therefore cannot leave two copies of the
map.

The Gray count advances by one per link cycle at most, and the pending count holds the events
beyond that, up to 15. The link-domain counting state is reset only while both domains are in reset,
so a link reset alone leaves events in flight to reach the fabric side. What software sees of the
counts is in the interface document.

Special cases
=============

Oversize TLPs
-------------

A received TLP longer than five lines keeps its first five lines. If the fifth line ends without
``eop``, it is written with the poison bit and the descriptor completes there. The beats that follow,
up to ``eop``, are accepted and dropped. On the mesh the TLP shows ``out_poison`` on its fifth line.

An inbound TLP longer than five lines keeps its first five lines, and the fifth is stored with the
poison bit, so the TLP is nullified on the link. Its fifth line is sent whole, 4/w beats. The rest
are dropped. The mesh is charged per line as it sends, and the line credits of dropped lines are
returned at once.

Stray beats and lines
---------------------

A receive beat without ``sop`` on a link with no TLP in progress is accepted and dropped.

An inbound line without ``in_sop`` on a link with no open TLP is dropped, and its line credit is
returned as for the lines past an oversize TLP's fifth. Such a line is, for example, the tail of a
TLP cut off by a link-domain reset. A stray line without ``in_eop`` starts a dropped tail, which
lasts to the link's next ``in_eop`` or ``in_sop`` line. ``TX_BUSY`` reads 1 meanwhile. An inbound
line for a link that is not active, not mapped to that port, or without an enabled bank is dropped
and returns no credit.

A link that goes down
---------------------

When the registered ``lnk_up`` of a link falls, the link is flushed in both directions, and
``RX_BUSY`` and ``TX_BUSY`` stay 1 until nothing of the link is left.

- Receive. ``ready`` and the receive credits of the link drop. A TLP cut off before ``eop`` is
  dropped and its entry freed. Every entry not yet dequeued is freed, with the dependencies on it.
  The link layer forgets its credits when the link goes down, so the block's ``out`` counts go to 0.
  A TLP already dequeued is complete in the banks and finishes normally on its port.
- Transmit. Every transmit entry that the link holds while its registered ``lnk_up`` is 0 is
  dropped, one per cycle, and its descriptor and line credits are returned to the mesh. A TLP that
  the mesh is still sending to the link is taken and dropped up to its ``in_eop``, and its credits
  are returned. The current TLP makes no more reads. The beats of the link in the read pipeline and
  the skid buffers are dropped, with those still to come of its last read, and ``lnk_tx_valid`` of
  the link stays 0 while it is down. A TLP cut off on the link is not completed, since the link
  layer drops it. The link-layer credits of the link are cleared. While the link is down it gets no
  descriptor credit, and a TLP that the mesh still sends to it is dropped with its line credits
  returned.

The flush may still be running when ``lnk_up`` rises again. A TLP whose first line the block takes
at an edge that samples ``lnk_up`` at 1 again belongs to the link that is up. It is stored and
transmitted like any other, after the entries that are still being dropped. Receive ``ready`` and
receive credits return when the receive flush has ended, and transmit descriptor credits when the
transmit flush has ended, each class its first credit as an idle class. The mesh keeps the inbound
credits it holds across a link down, and the block counts them on, so a class that still holds a
credit gets no first credit after the rise. The bank at which the link's transmit rotation resumes
is not specified after the link has gone down.

Remapping
---------

The bank map, the bifurcation and the link-to-port map may change only while the affected links are
down and flushed. The block refuses a write that touches a link that is up, or whose ``RX_BUSY`` or
``TX_BUSY`` is 1, so no descriptor can point at a bank that has changed hands. Software runs
``PORT_INIT`` on the affected ports after the write, so that the mesh's credits match the new map.

Reset of one domain
-------------------

A reset of one domain leaves the other running.

A link-domain reset flushes all queues and clears the descriptors and credit counts. The ready and
credit outputs drop at once. The configuration registers return to their reset values (x16, all
links on port 0, all banks enabled on link 0). ``STATUS.LINK_RESET`` reads 1 until the reset is
released, and afterwards the init handshake runs on both ports. A TLP that was leaving on the link or
on a fabric port is cut off without ``eop``, and the link layer and the mesh must discard it. Inbound
lines that arrive during the reset are dropped. A link-domain register access ends in ERROR and
changes nothing if its address phase ends after ``rst_link_n`` asserts, or if it is still waiting
for its answer then. The one exception is an access that the link domain served at a ``clk_link``
edge before the assertion. Its answer may already be crossing to the fabric side, so it can end OKAY,
at the latest four fabric cycles after the assertion, and a read answered so returns the value from
before the reset. Nothing that such a write changed outlasts the reset. The fabric-domain counts and
registers keep their values, and the reset adds nothing to the counts.

At the release the bus side refuses a link-domain access, before sending it, in every fabric cycle
in which it still sees the link reset, and it sees the reset until at least three link cycles and
two fabric cycles after the pin rises. An access whose address phase ends before the release is
therefore refused. It is served if the bus side has seen the release one fabric cycle before
its address phase ends, because the decision is taken a fabric cycle after the address phase from
what ``u_status_sync`` captured two cycles earlier. The west region's reset is released at most
five link cycles after the pin rises (two edges and a late capture in the synchronizer, then the
two release stages), so an access is served when its address phase ends five link cycles and one
fabric cycle after the release. Between the two the order is free. The bound in the interface
document adds a margin to these 6.25 ns, and each register stage added to the release lengthens
it by one link cycle.

A fabric-domain reset clears the counts, which restart from 0, and holds ``ahb_hreadyout`` low. The
link domain and its configuration keep running untouched. The bus master need not be reset with
the block. An address phase to the block can still end during the reset when another slave drives
``hready``, and a data phase that the reset meets keeps waiting, since a slave can refuse neither.
The bus side therefore keeps following the bus through its reset and answers each such transfer
after the release:

- A link-domain access that the bus side has sent to the link domain, at the latest at the first
  fabric edge of the reset, is served there. Its data phase ends after the release with that
  answer: OKAY with the value read or the write taken, or ERROR for a refused write. This holds
  also when the reset cuts off the last cycle of the OKAY, because the link domain keeps its
  answer until the next access.
- Every other such transfer is not carried out and ends in ERROR. This covers an address phase
  that ends from the fall of the pin until the synchronizer releases, the data phase of a
  fabric-domain register access, a link-domain access not yet sent, and an ERROR response that
  the reset cuts off. The ERROR starts one wait state after the release, because ``hresp`` must
  stay OKAY in wait states (AMBA AHB-Lite Protocol Specification, Slave response signaling). The
  reset clears the counts and ``RX_UNCORR_SEEN`` (B0) anyway, so a write to them that meets it leaves
  them at 0.
- While the bus side also sees the link reset (``STATUS.LINK_RESET``), as at power-up, every such
  transfer ends in ERROR, and the link reset undoes what a write served before it changed. A data
  phase that ``hready`` holds low then cannot be told from another slave's, so the bus side takes
  it as its own, which also gives it a known state at power-up, and owes it that ERROR. When the
  data phase is another slave's, ``hready`` rises while ``hreadyout`` is 0. At that edge the bus
  side drops the owed ERROR and takes the address phase that ends there as from idle, so an
  access whose address phase ends after the release is served like any other.

The interface document gives the fabric edge at which such an ERROR ends.

Scan
====

Scan flops are swapped in after the floorplan and stitched by location after global placement. No
chain mixes clock domains. The reset synchronizers and release stages stay out of scan, and clock
gates take ``scan_mode`` on their test enable.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Chain
     - Domain
     - Path
   * - c = 0 to 7
     - link
     - ``scan_in[c]``, ``u_bank<c>`` chain 0, ``u_bank<c>`` chain 1, a share of the top's link-domain
       flops, ``scan_out[c]``.
   * - 8
     - fabric
     - ``scan_in[8]``, chain 2 of ``u_bank0`` to ``u_bank7`` in order, the top's fabric-domain flops,
       ``scan_out[8]``.

The RTL wires the bank chains in this order and ties the scan outputs low. The flow inserts the top's
flops into those nets.

Spares
======

Spares are about 2% of the cell area at each level, spread evenly on a grid. They are NAND2, NOR2,
INV, AO22, OAI21, XOR2 and BUF gates (x1 or x2) with tied inputs, TIEHI and TIELO cells, and scan
flops in both domains that sit in the chains. The kit has no MUX2 and the flow bars the xp sizes.
Tie cells stay placed, so B0 rewires only V1 and above.

B0 revision
===========

B0 changes metal only. All layers through M1 are identical to A0, no top cell moves, the banks are
untouched, and the two changes use at most 30 spare gates in the top.

- Completion reserve. A0 already holds the class-aware credit test in the one-cycle loop, with R
  taken from ``stl_eco_tie`` cells (one dont-touch TIELO or TIEHI per bit) set to 0. The cells are
  ``u_reserve.u_tie[i].g_low.u_cell`` (i = 0, 1). B0 moves the connection of R[1] to a TIEHI above
  M1, so R = 2. Timing would take the tie as a constant and leave the paths through it untimed, and
  repair would then split the tie net, so that one moved connection no longer sets R. The
  constraints therefore give R[1] a rising case in the flow, which keeps the net whole and times
  both values, and a don't-care in the sign-off modes. Placement and repair time every path between
  the registers of ``u_rx_order`` and of ``u_tx_sched`` 100 ps short of the link period, so that A0
  leaves the reserve's term that margin, and the sign-off modes time them at the full period. The
  reserve stays out of A0 until the fabric team approves its deadlock analysis.
- ``RX_UNCORR_SEEN``. ``STATUS`` bit 8 latches the fabric-side increment of ``RX_UNCORR_COUNT`` and
  is cleared by writing 1. It is set only by that increment, which is zero while either domain is
  in reset and while the fabric side settles after its own reset, so a reset alone never sets it.
  A set wins over a clear in the same cycle. The fabric reset clears it, and a link reset leaves it.
  In A0 the bit reads 0.

  The write data of a ``STATUS`` write arrive in its data phase, when no register of A0 marks the
  access any more. A second spare fabric-domain flop therefore registers the transfer, and the
  access registers (``access_index_q``, ``access_write_q``) and the state, which stays IDLE only
  after a fabric-register access, tell a ``STATUS`` write in the next cycle. The bit takes two spare
  flops and 24 spare gates for its set, clear, reset and read path (one AO22 ahead of
  ``hrdata_q[8]``), and the reserve one spare TIEHI, 27 spares in all.

B0 is proven equivalent to the A0 RTL with the B0 patch, and an XOR against A0 through M1 must be
empty.

Floorplan
=========

Sizes rest on the first synthesis. Figures that use the SRAM macros' abstracts and typical-only
timing are estimates.

Bank
----

The first synthesis gave 2,583 um2 of cells per bank beside 6,348 um2 of SRAMs. Scan flops add about
260 um2, and taps, spares, the clock tree, timing repair and hold buffers add about a fifth more, so
the bank is sized for 3,450 um2 of cells.

=======================================  ==============  =====  ==========
Item                                     Size (um)       Count  Area (um2)
=======================================  ==============  =====  ==========
``fakeram7_64x256``                      33.25 x 46.80   4      6,224
``fakeram7_64x21``                       5.51 x 11.20    2      123
Cells of the first synthesis                                    2,583
Scan flops                                                      260
Taps, spares, clock tree and repair                             607
Total                                                           9,797
=======================================  ==============  =====  ==========

At 54% utilization (cells, taps and SRAMs over the core) this needs a core of about 18,150 um2.
The core is 137.8 x 131.8 um (18,158 um2) inside a die of 140 x 134 um.

The SRAMs have all their pins on one M4 edge. The receive SRAMs are stacked on the west side and
mirrored so that their pins face east, and the transmit SRAMs are stacked on the east side facing
west. Each stack holds the two 64x256 and then the 64x21 from the south edge up, 106.2 um with the
gaps between them. The logic fills the 71 um between the stacks and a strip about 25 um tall across
the full width, between the stacks and the pin band, which joins the pins to both stacks.

A bank has 2,630 signal pins on M5 in three groups, and the top reaches them from M6 and M7.

- The north band, one row along the north edge over the full width, holds the read data of both
  directions bit by bit in turn, with the commands, configuration, clocks, scan and error outputs
  in its middle: 1,081 pins, one to every 2.5 M5 tracks clear of the straps.
- The outer band along the south edge, over the logic between the stacks (x 36 to 104 um), holds
  the receive write bus and its commands, 523 pins.
- The two transmit write buses, 1,026 pins, stand in depth on the top's M6 tracks between 3 and
  84 um from the south edge, a bit at the same height in every bank of a row. The top's M6 supply
  pairs cross the bank 10.392 um inside its north edge and every 10.8 um from there, and a pin's centre
  keeps 0.6 um from a pair's middle, so the top's via onto the pin keeps a track's spacing from
  either strap.

Bank signals and supply use M1 to M5, and signals use M2 and up.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Plan
   * - Outline
     - 783 x 406 um.
   * - Top logic column
     - x 474 to 638 um over the full height. It holds the keep-out and all of the top's logic except
       the register file, the read merge chains and the write repeaters in the gaps.
   * - South row
     - ``u_bank0`` to ``u_bank2`` west of the column at x 30, 182 and 334 um, and ``u_bank3`` east
       of it at x 638 um. All MX, y 44 to 178 um. The north band faces the south strip and the
       outer band the centre channel.
   * - North row
     - ``u_bank5`` to ``u_bank7`` west of the column at x 30, 182 and 334 um, and ``u_bank4`` east
       of it at x 638 um. All R0, y 189.984 to 323.984 um. The north band faces the north strip and the
       outer band the centre channel.
   * - Channels
     - 12 um between neighbouring banks west of the column (the gaps), 11.984 um between the rows
       (the centre channel).
   * - Strips
     - West 30 um (register file, fabric reset synchronizer, AHB-Lite, clock, reset and scan pins).
       South 44 um and north 82.016 um, each with the read merge chains of its row.
   * - Keep-out
     - 30 x 30 um at x 507 to 537 um, y 188 to 218 um, inside the column 33 um from its west edge.
       Placement and routing blockages on M1 to M7.
   * - Routing
     - Signals on M2 to M7. East-west buses on M6 over the banks and on M2, M4 and M6 in the centre
       channel. North-south wires on M7 over the banks and on M3, M5 and M7 in the column. Supply
       straps on M8 and M9 may cross the keep-out.
   * - Pins
     - Link on the south edge under the column, and fabric on the north edge over the column and
       ``u_bank4``, both on M5 and M7 in turn. AHB-Lite, clocks, resets and scan on the west edge
       on M4.
   * - Link reset
     - Synchronizer in the column beside the keep-out. Its release reaches the south edge, the
       north edge, the rows west of the column and each bank through the same number of register
       stages, with no hop longer than about 330 um.

The outline follows from the banks. The column takes the place of a fourth bank column and its two
gaps (140 + 2 x 12 = 164 um), so the width is 30 (west strip) + 3 x 140 + 2 x 12 + 164 + 140 + 5 =
783 um. The height is 44 (south strip) + 134 + 11.984 + 134 + 82.016 (north strip) = 406 um, so the
block is about twice as wide as it is tall (1.93). The gaps are at the 12 um limit. The centre
channel is 10 um plus 31 M6 tracks of 0.064 um, the widest under the limit that keeps the north row
on the top's M6 track phase, because the receive write bus takes most of its tracks (see Power grid
for the M6 pairs). The column holds the top's logic, so we do not count it as a channel between
partitions.

The rows face away from each other. Each bank's north band, with the read data of both directions,
faces the strip on the outer side of its row, where that row's read merge chains run. The outer
bands face each other across the centre channel, so the receive write pins of ``u_bank0`` to
``u_bank2`` stand opposite those of ``u_bank5`` to ``u_bank7``, and those of ``u_bank3`` opposite
those of ``u_bank4``, at the same x. One wire of the receive write bus thus serves a bank in each
row. The transmit write buses run straight along each row on M6 at the banks' in-depth heights, in
the 81 um of each row next to the channel.

The keep-out holds the thermal sensor and process monitor, and its position comes from the package
thermal model. Its centre is a third of the width in from the east edge (783 - 783/3 = 522 um) at
mid-height (203 um). It lies wholly inside the column, so no bank's pins face it. Its south edge is
level with the top of the centre channel (44 + 134 + 10 = 188 = 406/2 - 15), so the receive write
bus crosses the column below it at the channel's height. Beside the keep-out the column is 33 um wide
on the west and 101 um on the east (see Cuts). The north row's write bits that stand less than 30 um
above the channel, about a third of its 1,026, meet the keep-out on their way east to ``u_bank4``
and go round it.

Inside the column the logic follows the data from south to north.

- At the south edge, the link port registers, the ingress and the transmit egress with its skid
  buffers.
- Level with the centre channel, the receive write bus register, which drives the bus west and east
  along the channel.
- On the west side, a copy of the transmit write bus registers and of the read command registers
  for each row, level with that row's write band. The south copy stands below the channel and the
  north copy above it, beside the keep-out.
- Around the keep-out, the ordering, descriptors and credits and the transmit scheduler.
- At the north edge, the merge stages, the fabric port logic and the fabric port registers.

The farthest loads of the link reset, the reset pins of ``u_bank0`` and ``u_bank5`` and the fabric
port registers over ``u_bank4``, lie about 450 to 550 um (Manhattan) from the keep-out, so its
release needs at least two hops.

Top logic column
----------------

The column covers 164 x 406 = 66,584 um2, or 65,684 um2 without the keep-out. The top's synthesis
behind run r44 gave 84,879 cells and 12,886 um2 beside the eight banks. We split them by unit.
Registers go by their names, and every other cell goes to the unit of the nearest registers that its
output reaches.

=======================================  ==============================  ======  ==========
Unit                                     Place                           Cells   Area (um2)
=======================================  ==============================  ======  ==========
``stl_tx_egress``                        column, south edge              14,644  3,153
``stl_rx_ingress``                       column, south edge to channel   6,454   1,022
``stl_rx_order``                         column, around the keep-out     15,885  2,163
``stl_tx_sched``                         column, around the keep-out     12,014  1,613
``stl_fabric_in`` (two)                  column, north edge, row copies  11,188  1,745
``stl_fabric_out`` (two)                 column, north edge              8,434   1,764
Port and bank drivers, link reset, ties  column                          3,196   143
Column total                                                             71,815  11,603
``stl_regs``, fabric reset               west strip                      2,236   325
``stl_line_merge``                       strips                          10,828  958
Top                                                                      84,879  12,886
=======================================  ==============================  ======  ==========

The synthesized cells fill 18% of the column. In r44 the top's cells grew from 12,886 um2 in
synthesis to 24,143 um2 after global route (scan flops, taps, spares, the clock tree, timing repair
and the write repeaters), 1.87 times. At that ratio the column would hold about 21,700 um2, 33%. The
ratio overstates the column's share, because it includes the write repeaters in the gaps and the
buffers on the long buses over the rows. The top logic region of r44 held 9,392 um2 of cells in its
67,360 um2 (14%).

The link side (egress and ingress with the link registers, 4,175 um2 in synthesis) now stands in the
164 um of the column's south end, where r44 spread it along 748 um of the south strip. At the same
ratio it needs about 7,800 um2, which is the column's south 80 um at 60% local density. The split
write and command registers of the south row have the 98 um from there to the channel.

Pins
----

We count the ports of ``simoom_tl`` by group. On the south and north edges the pins alternate
between M5 and M7, and the pitch below is between neighbouring pins on one layer. M5 has a track
every 48 nm and M7 every 64 nm. The west pins are on M4, with a track every 48 nm.

=====  ================  =========================================  =====  ======  ==============
Edge   Span (um)         Groups                                     Pins   Pitch   Tracks per pin
=====  ================  =========================================  =====  ======  ==============
South  474 to 638 (164)  receive 540, transmit 544, ``lnk_up`` 4    1,088  301 nm  6.3 M5, 4.7 M7
North  474 to 778 (304)  ``fab0_`` 1,048, ``fab1_`` 1,048           2,096  290 nm  6.0 M5, 4.5 M7
West   36 to 344 (308)   ``ahb_`` 86, clocks and resets 4, scan 20  110    2.8 um  58 M4
=====  ================  =========================================  =====  ======  ==============

A fabric port has 521 outbound pins, 517 inbound, 8 for the inbound credits and 2 for the init
handshake. The 3,294 pins are the port bits of the synthesis. Both crowded edges keep at least 4.5
tracks per pin on each layer. The link pins are 4.6 times as dense as in the first floorplan (see
First floorplan), where they lay on M5 over 748 um of the south edge. The 1,088 link port
registers, about 500 um2 after the scan swap, fit in an 8 um band under the column at under half
density.

Read merge chains
-----------------

Each receive port and the transmit reads have three chains: ``u_bank0`` to ``u_bank2`` in the south
strip, ``u_bank5`` to ``u_bank7`` in the north strip, and ``u_bank3`` with ``u_bank4`` east of the
column. A chain is combinational from the banks' output registers to its merge stage 1 register, so
it is kept to three banks and about 440 um. Every chain ends at the column, where the merge stages
join them.

- The receive chains of the west rows run east along their strips to the column. After its stage 1
  register the south one climbs the column to merge stage 2 by the fabric ports, about 450 um.
- The receive chain of the east banks starts at ``u_bank3``, climbs over the two banks on M7 and
  ends at the north band of ``u_bank4``, under the fabric pins.
- The transmit chains of the west rows also run east to the column. After its stage 1 register the
  north one comes down the column to the link registers.
- The transmit chain of the east banks runs the other way, from ``u_bank4`` down over the two banks
  to the north band of ``u_bank3``, beside the link pins.

In the layout the stage 1 registers of the west receive chains stand in four slices of bits,
each in a band 14 um deep along its strip over a quarter of the west banks, and the second stage
stands in the column north-east of the keep-out. Bands of 8 um held a third of the detailed
route's violations (runs i10 and i11).

The north transmit chain and the transmit chain of the east banks thus run the other way from the
first floorplan. ``stl_tx_chain_bank`` in the package gives the order, so it puts ``u_bank4`` and
``u_bank3`` at positions 3 and 4 and ``u_bank5`` to ``u_bank7`` at positions 5 to 7, and the chains'
heads and tails stay at the same positions.

Cuts
----

Tracks per um are 25.9 on M2 (seven tracks in each 270 nm cell row), 27.8 on M3, 20.8 on M4 and
M5, and 15.6 on M6 and M7. The top's supply pairs take about 2.5% of M3, 3.6% of M5 and M6 and 6% of
M7.

West of the column every north-south cut, for example at x = 320 um or at the column's west edge,
crosses each bus once on its own layer and band.

=================================  ===============================  =====  ======================
Band                               Wires                            Count  Tracks (M2, M4, M6)
=================================  ===============================  =====  ======================
South strip, 44 um                 read chains of the south row     1,542  1,141, 917, 688
South row, M6 over the banks       transmit write buses             1,026  2,093
Centre channel, 11.984 um          receive write bus                523    311, 249, 187
North row, M6 over the banks       transmit write buses             1,026  2,093
North strip, 82.016 um             read chains of the north row     1,542  2,127, 1,709, 1,282
=================================  ===============================  =====  ======================

Each strip also carries its row's commands, 41 a bank. The link registers' own wires no longer
run along the south strip.

The receive write bus, 523 wires (512 data, enable, six row bits, two beat bits, last and poison),
runs along the whole centre channel on M2, M4 and M6, west from the column to ``u_bank0`` and
``u_bank5`` and east to ``u_bank3`` and ``u_bank4``. The channel's 623 tracks lose about 13 on M6 to
the supply pair centred on it, so the bus takes 523 of about 610 (86%) before repeaters. If the
first global route shows the cut over, part of the bus moves onto M6 over the rows' outer bands.

Between y 188 and 218 um the column's north-south wires pass the keep-out on M3, M5 and M7.

=======================================================  =========  =====
Wires                                                    Direction  Count
=======================================================  =========  =====
Receive reads of ``u_bank0`` to ``u_bank2``, both ports  north      1,026
Transmit reads of ``u_bank5`` to ``u_bank7``             south      516
Transmit write buses of the south row, both ports        south      1,026
Total                                                               2,568
=======================================================  =========  =====

They come with the south row's commands, 30 a bank, and the feeds of the north copy's lower bits.

==========  ======  ========================  =================  ==================
Side        Width   Tracks (M3, M5, M7)       Clear of straps    M5 and M7, clear
==========  ======  ========================  =================  ==================
West        33 um   917, 688, 516             2,042              1,148
East        101 um  2,806, 2,104, 1,578       6,246              3,511
Both        134 um  3,722, 2,792, 2,094       8,288              4,659
==========  ======  ========================  =================  ==================

The 2,568 wires take 31% of the clear tracks on the three layers, or 55% of M5 and M7 alone, which
leaves M3 to the column's own logic. Most of them must pass east of the keep-out, because the two
west chains that end at the column's west edge bring 1,542 wires, 76% of the west side's tracks and
more than its M5 and M7 hold.

The chain of ``u_bank3`` and ``u_bank4`` carries 1,542 more north-south wires east of the column.
Over the two banks on M7 they take 75% of the 2,056 clear tracks over a bank's 140 um. If the router
takes them into the column instead, the cut beside the keep-out carries 4,110 wires, 50% of its
clear tracks and 88% of its M5 and M7. The first global route of this floorplan reports which way
they go.

Power grid
----------

The bank grid has M1 rails, M3 and M5 straps, and M5 supply pins. M5 straps run over the SRAMs'
M4 supply pins. The top drops M6 to M9 straps onto the banks' M5 pins and feeds from M9. Its M6
pairs run every 21.6 um, one centred on the centre channel, so that over both rows they cross each
bank 10.392 um inside its north edge and every 21.6 um from there, on the 10.8 um lattice that the
bank's write pins keep clear of. Both rows' north edges lie 139.992 um from the channel's middle, so
a change of the channel's width moves the bank's write pins too. ``u_bank4`` has the height and orientation of the north row,
so the pairs cross it as they cross ``u_bank5`` to ``u_bank7``.

In the column the top's logic takes its supply from M1 rails, M3 and M5 pairs every 10.8 um, M7
pairs every 21.6 um, and the M8 and M9 pairs, 1.6 um wide every 21.6 um, that carry the current in
from the M9 pins. The keep-out cuts everything below M8. The cell rows beside it are split at its
edges and fed from the M3 and M5 straps on either side, which reach two M7 pairs in the column's
west 33 um and five in its east 101 um. The M8 and M9 pairs cross over the keep-out. The supply thus
uses M8 and M9 while the top's signals stay on M2 to M7, since the layer limit applies to routing
and the keep-out bars M1 to M7 only.

The static IR limit of 3% per rail is split 1.5% to the bank and 1.5% to the top, because their
drops add. At the typical 0.7 V supply each level may drop 10.5 mV. The SRAMs are taken at 8 mW per
64x256 and 1.5 mW per 64x21, 35 mW per bank, or 50 mA at 0.7 V before the logic. The logic's power
comes from the workload run. Nearly all of the top's logic power now falls in the column, about a
fifth of the die, and its drop is to be measured on the first routed database of this floorplan.

First floorplan
---------------

The first floorplan put the top logic in a region in the north-east (x 474 to 783 um, y 188 to
406 um) above a south row of five banks (``u_bank0`` to ``u_bank4``), with three banks in the north
row, the link pins over 748 um of the south edge and the fabric pins over the region. Its last run,
r44, went to GDS and a whole sign-off. Setup on the global route's estimates was -563.2 ps (TNS
-457.5 ns), on a transmit write bit of port 0 that ran some 860 um in one cycle from its register at
(470, 376) um into the south row at the gap between ``u_bank3`` and ``u_bank4`` and west through four
repeaters to ``u_bank0``. The final check counted 14,343 detailed-route violations, about 7,700 of
them in the south row from x 612 to 684 um, where every bus of the south row entered through that
one gap (2,052 write repeaters) and the chain of banks 3 and 4 climbed over the same banks. The
sign-off failed, and its timing, power and IR checks ran no analysis. Earlier, in run r41, both rows
had faced their read bands onto the centre channel, which left 861,407 violations, and turning the
rows moved the chains into the strips. The second floorplan keeps the turned rows and feeds both of
them from the column at their own height.

Clocking and timing
===================

- Bank boundaries are registered on both sides. The bank's clock insertion delay is budgeted at
  150 ps at TT, and the top's tree delays the registers that talk to the banks by the same amount.
  The flat timing script checks the boundary paths.
- The top keeps 60% of the period on every bank input and output, because its wires run up to
  about 500 um to the far banks. The bank keeps 40% for its port registers.
- The SRAMs have 50 ps of setup and hold and only a typical view, so sign-off derates them by 10%.
  Their clock pins get a separate branch, about 60 ps ahead of the surrounding registers. That covers
  hold on the 1,114 SRAM inputs per bank without delay cells.
- The read path gets the 60 ps back. With the derated 240 ps access the data are valid 180 ps after
  the register clock, which leaves about 790 ps for decode, correction and the output register. The
  write path loses it, and arrives at the SRAM by 1,000 - 60 - 55 - 30 = 855 ps. Both figures are
  estimates.
- Vt mix is RVT first, then LVT, and SLVT only where a path needs it, at most 25% of cells at each
  level.
- Clock gates (``stl_clock_gate``) gate the wide registers that load rarely, which are the bank
  staging registers and the egress skid entries.

Verification
============

The self-checking top-level testbench is written from this specification and a reference model by
someone other than the RTL's author. Its runs are below. The workload also gives the activity for the
power analysis. In every run the reference model checks each credit grant against the allowance of
Flow control by class, and a port checker holds ``lnk_rx_ready``, ``lnk_rx_credit`` and the inbound
credit valids low in the cycles after the first four link edges that follow the release of
``rst_link_n``.

The error injection register flips only data bits 0 and 1. The rest of the code is reached
through the SRAM models, which flip the bits that the testbench sets in its package
``stl_sram_fault`` as each word is written, in every bank. A model finds its direction and word
slice by instance name (``u_rx`` or ``u_tx``, then ``u_sram_low``, ``u_sram_high`` or
``u_sram_check``), which the synthesized and routed netlists keep, so the gate-level runs see the
same errors. The reference model predicts each line by the table in SEC-DED.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Purpose
   * - ``test=workload``
     - x16 at full rate both ways, 256-byte writes mixed with one-line TLPs. Prints
       ``FIGURE rx_lines_per_kcycle`` and ``FIGURE tx_lines_per_kcycle`` over the steady window,
       and each must reach 1,000.
   * - ``test=latency``
     - Each bank alone behind an x16 link on either port, both ways, where every bank must give the
       same latency, then every width and every bank position. Prints ``FIGURE rx_latency_cycles``
       and ``FIGURE tx_latency_cycles``, the worst seen, against 9 and 8.
   * - ``test=bifurcation``
     - x8/x8, x8/x4/x4 and four x4 with random traffic and sizes, each link's rate against the
       rates table, and map rewrites while links are down.
   * - ``test=ordering``
     - Random classes, RO and IDO, and credit starvation, against the reference model.
   * - ``test=credits``
     - Both fabric ports bursting at once, exhaustion of both credit kinds, and the init handshake
       after a reset and after a remap. Then a single non-posted entry, and a single completion
       entry, freed from a full receive pool while the port holds only two outbound credits above
       the completion reserve, after which the stored TLPs and the link layer's credits must not
       exceed ``DESC_ENTRIES``.
   * - ``test=ecc``
     - Injected single and double errors both ways, back-to-back uncorrectable lines, poison and
       nullify, and a write that follows an oversize transmit TLP on each link of x8/x4/x4 and four
       x4, which must leave without nullify. Then errors stored in the SRAMs of every bank both
       ways: a single error at each of the 266 positions of both halves, single and double errors
       in one half or both, odd errors whose syndrome is 266 or 511, and a flipped poison bit.
   * - ``test=resets``
     - Each domain reset alone in mid-traffic, and an access in the first cycle after each reset
       ends: at the register file in the first fabric cycle after ``rst_link_n`` rises and after
       the link domain's release, and on the link receive port at the edge after the link layer
       takes its first credit. Link-domain accesses swept across the link reset's release at each
       quarter of the link cycle and through link reset pulses of the minimum width, and fabric
       resets that start around the link reset's release. Then fabric resets of 5 to 7.6 ns under
       a bus master that keeps running, on a bus whose interconnect takes ``ahb_hreadyout`` only
       in the block's own data phase. Reads of ``ID`` and reads and writes of ``ECC_INJECT`` whose
       address phase ends before, during or after the reset, or whose data phase the reset meets,
       must end in a two-cycle ERROR, or in OKAY with the read data true or the write carried
       out.
   * - ``test=registers``
     - Every register, write-to-clear, error responses and accesses while the link domain is in
       reset.
   * - ``test=backpressure``
     - ``lnk_tx_ready`` and ``lnk_rx_valid`` toggled at random on every segment.
   * - ``test=models``
     - The ordering models' counterexamples: a dependency clear racing an allocation, and a mesh
       that holds non-posted credits until a completion arrives (A0 waits for the mesh to give up,
       then delivers in order). The B0 shapes run with the B0 revision.
   * - ``test=deadlock``
     - The review's deadlock cases: a completion behind a read that the link layer holds, reads
       that fill the inbound entries ahead of a completion, and a completion behind reads on the
       receive side with the reserve at 2.
   * - ``test=linkdown``
     - A link that goes down with transmit TLPs queued (its current TLP part read) and a receive
       TLP cut off inside a line, a remap refused while the link is busy and accepted after,
       retraining with no old TLP on either link, and link 3 of four x4 going down with writes
       held behind a closed outbound credit pool and its current transmit TLP part read. Then short
       falls of each link of x8/x4/x4 (``lnk_up`` low at two to four edges) in the middle of an
       inbound five-line TLP, with nothing else stored, with beats held in the egress by
       ``lnk_tx_ready``, or with reads waiting for a link-layer credit. A one-line TLP whose first
       line arrives one to six cycles after the edge that samples ``lnk_up`` high must reach the
       link within 300 cycles.

A run passes when its last line is ``BENCH PASS``. The first failed check prints ``BENCH FAIL`` with
its reason and ends the run through ``$fatal``, so the simulator exits with status 1.
``make check-bench-cases`` runs the cases of ``tests/cases/bench`` (an unknown test and a watchdog
of 300 cycles) and fails unless each ends that way, while the latency run passes with status 0.

Murphi models check the ordering before the RTL at the smallest size at which requests collide.
A new entry's dependency row counts only the entries still queued after the same cycle's dequeue,
and an entry freed in a cycle is allocated again at the earliest in the next cycle; the models found
that the other reading of the first rule deadlocks.
One covers the ordering messages and credits for A0 and B0 and checks order and deadlock. The other
follows the one-cycle select and dequeue pipeline cycle by cycle with its tables. A third checks
the per-class flow control of both directions for deadlock with either peer holding its
non-posted credits.
