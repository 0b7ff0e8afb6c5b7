===========================
Simoom-TL integration notes
===========================

``simoom_tl`` is delivered as a hardened block of 783 x 406 um that contains eight ``stl_bank``
partitions of 140 x 134 um, three west and one east of a full-height column of top logic in each
row. The link layer connects on the south edge under the column (x 474 to 638 um), the two mesh
stops on the north edge above the column and ``u_bank4`` (x 474 to 778 um), and AHB-Lite, clocks,
resets and scan on the west edge. Signals use M2 to M7 and the supply straps reach M9. A 30 x 30
um keep-out at x 507 to 537 um, y 188 to 218 um holds the thermal sensor and process monitor, and
the block puts nothing on M1 to M7 inside it. Its M8 and M9 straps cross it.

Ports are listed in the interface document and the behaviour in the specification.

Clocks and resets
=================

- ``clk_link`` runs at 1.0 GHz and ``clk_fabric`` at 800 MHz. They are asynchronous and need no
  phase relation.
- In scan shift both clocks run at 100 MHz with ``scan_mode`` and ``scan_en`` high.
- Both resets must be asserted together at power-up. Each reset must then be held low, with its
  clock running, for at least its minimum width in the specification (Reset pulse width), which
  is 4 ns for ``rst_link_n`` and 5 ns for ``rst_fabric_n``. All flops except the reset
  synchronizers and release stages reset synchronously. After a shorter link reset a register
  access made during it can be served after the release.
- The link domain leaves reset at the fourth rising edge of ``clk_link`` after ``rst_link_n`` rises,
  and ``lnk_rx_ready`` and the credit outputs rise one edge later at the earliest.
- Each reset may later be asserted alone. A link-domain reset flushes all traffic and returns the
  configuration to x16 on port 0 with all banks enabled, and the init handshake then runs on both
  ports. A fabric-domain reset clears the error counts and leaves the traffic and configuration
  running. The AHB-Lite bus master may keep running through it, and a transfer that meets it is
  answered after the release (specification, Reset of one domain).
- In ``scan_mode`` the reset pins drive the resets directly, past the synchronizers. Hold them high
  during shift.

Port timing
===========

The budgets below are the external share of each cycle, for inputs and for outputs, with a minimum
of 0 ps for hold. Apart from the two inputs named in the interface document, which reach a few gate
levels first, the internal share holds only a wire and a flop.

========================  ================  =======  ==============  ==============  ===========
Interface                 Clock             Period   External share  Internal share  Uncertainty
========================  ================  =======  ==============  ==============  ===========
``lnk_*``                 ``clk_link``      1.0 ns   400 ps          600 ps          30 ps
``fab0_*``, ``fab1_*``    ``clk_link``      1.0 ns   500 ps          500 ps          30 ps
``ahb_*``                 ``clk_fabric``    1.25 ns  560 ps          690 ps          25 ps
========================  ================  =======  ==============  ==============  ===========

Ports are timed with a BUFx2 driver and a 4 fF load. Hold is checked with 8 ps of uncertainty.

Link layer
==========

- A TLP starts in the link's first segment of a beat. On receive ``valid`` and ``sop`` are read on
  that segment only, and ``ready`` must be read there.
- On transmit each segment moves on its own ``valid`` and ``ready``. The link layer must drive the
  same ``ready`` on every segment of a wide link. A wide link whose segments see unequal readys
  loses step, and the parts of its beats no longer line up.
- The maximum payload is 256 bytes, so a TLP takes at most five lines. TLP prefixes are not
  supported. A longer TLP is cut to five lines and poisoned.
- Receive flow control is by credits. The link layer turns the ``lnk_rx_credit`` pulses of each
  class into flow-control updates for the device, presents a TLP only while it holds a credit of the
  TLP's class, and forgets its credits when ``lnk_up`` falls. It may present the TLPs of different
  classes in any order that the PCIe ordering rules allow.
- Transmit flow control is by credits too. The link layer gives one ``lnk_tx_credit`` pulse for each
  TLP of a class that the device can take at the maximum payload, never holds more than 15 unspent
  per link and class, and takes the rest of a TLP once its first beat is out.
- When ``lnk_up`` falls the block flushes the link in both directions. A receive TLP cut off before
  ``eop`` is dropped, and a transmit TLP cut off on the link is not completed, so the link layer
  drops it. ``lnk_up`` must stay low for at least two cycles, and may rise again before the flush
  has ended.
- After a link-domain reset a TLP that was leaving on the link may end without ``eop`` and must be
  discarded.
- At a link-domain reset the link layer drops the receive credits it holds and forgets the transmit
  credits it has given. ``lnk_up`` may stay high.

Mesh stops
==========

- Outbound credits are lines, in one pool per port. The interface document gives its least and
  greatest size. To hold one line per cycle the pool should cover the credit round trip, about 14
  lines plus the mesh's return delay in cycles, and two more in B0.
- Inbound, the mesh sends a TLP to a link only while it holds a descriptor credit of the TLP's class
  and one line credit per line for that link. Descriptor credits come with their class on one
  channel and line credits on another. A link's descriptor credits and entries in use never exceed
  ``DESC_ENTRIES``, and each class always holds a credit or an entry, so a mesh that waits for a
  completion still gets a credit to send it. Line credits are at most five times ``DESC_ENTRIES``.
- A mesh that queues inbound TLPs in one order for all classes can wait on the class at its head.
  To keep one line per cycle, it should pick among its queued TLPs by class as the ordering rules
  allow.
- Lines of one link must be in order in both directions.
- During the init handshake the mesh completes any inbound TLP it has started, drops its inbound
  credits and forgets its granted outbound credits before raising ``init_ack``. It grants outbound
  credits again after dropping ``init_ack``.
- After a link-domain reset an outbound TLP may end without ``out_eop`` and must be discarded.
- The mesh must return every outbound credit without waiting for a completion from the same port.
  A mesh that holds credits for non-posted requests until an awaited completion arrives can
  deadlock the port in A0, and also in B0 (see below).

Software
========

After power-up the block comes out of reset as one x16 link on port 0 with all eight banks, and runs
the init handshake on both ports by itself.

To change the bifurcation, the bank map or the link-to-port map, software must:

1. Bring the affected links down at the link layer.
2. Poll ``LINK_STATUS`` until ``RX_BUSY`` and ``TX_BUSY`` of those links read 0. The block flushes
   a link that goes down, so the bits clear by themselves.
3. Write ``LINK_CONFIG`` and ``BANK_MAP``. An ERROR response means a touched link was still up or
   still busy, and nothing was changed.
4. Write ``PORT_INIT`` for each port that lost or gained a link, and poll it until it reads 0.
5. Bring the links up.

Give each link at least two banks. With one bank a link cannot hold the rates of the
specification, because a bank makes one SRAM access per cycle in each direction.

Scan
====

============  ======  ============================================================================
Chain         Domain  Contents
============  ======  ============================================================================
0 to 7        link    Chain c runs from ``scan_in[c]`` through the two link-domain chains of bank c
                      and a share of the top's link-domain flops to ``scan_out[c]``.
8             fabric  ``scan_in[8]`` through the fabric-domain chain of banks 0 to 7 and the top's
                      fabric-domain flops to ``scan_out[8]``.
============  ======  ============================================================================

No chain mixes clock domains, and the spare flops sit in them. The reset synchronizers and the
release stages of the link reset are not scanned. The chains are stitched by location, and the spare map gives the chain of each spare flop.

Spares
======

Each level has about 2% of its cell area in spares, spread evenly on a grid. They are NAND2, NOR2,
INV, AO22, OAI21, XOR2 and BUF (x1 or x2) with tied inputs, TIEHI and TIELO cells, and scan flops in
both domains. The spare map lists the spares of the top and of one bank with its instance name,
cell, location and clock domain, and for a flop its chain.

B0
==

B0 is a metal-only respin of A0. All layers through M1 are identical, no top cell moves, the banks
are untouched, and the changes use at most 30 spare gates in the top.

- The completion reserve becomes 2 lines per fabric port. Posted and non-posted TLPs then need two
  credits more than their size. The reserve waits for the fabric team's approval of its deadlock
  analysis.
- ``STATUS`` bit 8 becomes ``RX_UNCORR_SEEN``, a sticky bit that latches the fabric-side increment
  of ``RX_UNCORR_COUNT`` and is cleared by writing 1. It is set only by that increment, so no reset
  alone sets it. The fabric reset clears it and a link reset leaves it. In A0 it reads 0.

Reserve deadlock analysis
-------------------------

This analysis goes to the fabric team for its decision. The flow control model (see the ordering
models note) follows the per-class flow control of the design as built. We ran it with a mesh that
holds its non-posted credits while a read of its own is open, and it shows three shapes:

- A0 deadlocks (run ``flow_a0_mesh_holds``). Non-posted requests take the port's pool, the mesh
  holds their lines, and the awaited completion never gets its credits. This is the hazard that
  the reserve is for.
- B0 passes when the device's completions carry RO (run ``flow_b0_mesh_holds``). The completion
  leaves on the reserve.
- B0 deadlocks when a posted write without RO is ahead of the awaited completion on its link (run
  ``flow_b0_posted_ahead``). The write needs two credits more than its size and waits, and the
  completion may not pass it.

The flow control model takes TLPs of at most two lines. The ordering message model adds that a
completion longer than the reserve deadlocks in B0 as well (a 128-byte CplD takes three lines), and
that no ordering in the block breaks the cycle when the device and the mesh both hold their
non-posted credits.

The fabric team decides whether the mesh may hold non-posted credits while it waits for a
completion from the port. If it never does, both revisions are free of deadlock in the models. If
it may, B0 covers only completions of up to two lines with RO or with no posted write ahead of
them. Taking the reserve off posted writes closes the third shape in the model, and a reserve of
the largest TLP for non-posted requests alone also closes the longer completion. Both are RTL
changes, outside a metal-only B0.

Hand-off
========

``make handoff`` collects the views under ``build/handoff``, in a folder for each revision and
one for the bank, with their SHA-256 sums.

=================  ============================================================================
View               Contents
=================  ============================================================================
GDS                ``simoom_tl`` for A0 and for B0 with the banks merged, and ``stl_bank``.
LEF                The abstract of ``simoom_tl`` for each revision, and the partition abstract of
                   ``stl_bank``.
Liberty            Timing views of both levels at the slow (SS, 0.63 V, 100 C), typical and fast
                   corners, the top's for each revision.
Netlist            ``simoom_tl`` of A0 and of B0, with scan stitched.
SPEF               Parasitics of ``simoom_tl`` for each revision, one extraction for every corner.
SDC                The constraints of each revision by mode, ``func`` and ``shift``, written from
                   its final layout.
Spare map          The spares of both levels with their cell, place, domain and chain, and in
                   B0 the use of each spare that the ECO took.
=================  ============================================================================

The SRAM macros have only a typical timing view, derated by 10% at sign-off, so timing through them
is an estimate.

Power
=====

Take 8 mW per 64x256 SRAM and 1.5 mW per 64x21 SRAM. A bank holds four and two, 35 mW, and the block
280 mW for its 48 SRAMs. The logic's power is measured on the routed block with the activity of the
full-rate workload. The block's static IR drop is held to 3% per rail, 1.5% in the banks and 1.5%
in the top, measured from its M9 straps, so the chip's drop comes on top of it.

The bank's sign-off measured 59.4 mW at TT on the workload's activity and a static drop of 0.82%
on VDD and 0.81% on VSS. The top's power and drop have not been measured on the second floorplan.

What was run
============

- The bank is routed and signed off: its whole sign-off passes every check that applies, on
  commit 1ed4cf8.
- The top is placed and routed with the second floorplan, but its detailed route does not close.
  Run i28 keeps cells out of the channel mouth at the column's west edge, lets the router lay
  wires off the tracks, ends with 1,996 violations and reaches a final database and GDS. The
  flow's extraction refuses the shorted nets, so its Liberty and SPEF cannot yet be written. The
  sign-off's LVS finds the route's 721 shorts, and on its own extraction setup misses 1.0 GHz by
  18.1 ps at SS. M1 to M3 spacing under 18 nm, which the sign-off's DRC deck does not show at line
  ends, is measured by an own deck: i28's GDS has one such place on M2 at the keep-out's
  south-west corner and none on M1 or M3.
- B0's RTL and bench patches pass the bench. Its ECO on A0's routed top of run i28 takes 29
  spares and rewires 65 nets, and its GDS equals A0's through M1; on i24 its final netlist passed
  the sign-off's equivalence and RTL match. B0's layout and timing checks have not run, and its
  GDS keeps two M2 and three M3 spacings under 18 nm among its route's violations.
- `make handoff` builds the views listed above once A0's top is routed; today it stops at the
  top's extraction.
