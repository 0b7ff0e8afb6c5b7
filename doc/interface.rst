====================
Simoom-TL interfaces
====================

``simoom_tl`` has the link side on its south edge, two fabric ports on its north edge, and the
AHB-Lite register interface with clocks, resets and scan on its west edge. All ports except clocks,
resets and scan are registered at the block edge. An input goes straight into a flop and an output
comes straight from a flop, or from a flop ANDed with the synchronized reset for the ready and
credit outputs (``lnk_rx_ready``, ``lnk_rx_credit``, ``fabP_in_desc_credit_valid``,
``fabP_in_line_credit_valid``) and ``ahb_hreadyout``. These fall within 2,000 ps (two link cycles)
of the assertion of their domain's reset pin, without waiting for a clock edge.

Three kinds of input reach logic before their flops:

- ``lnk_tx_ready`` passes a few gate levels of its segment's skid buffer, which a plain valid/ready
  handshake needs to load the next beat at the edge that takes the current one.
- The receive ``valid``, ``sop`` and ``eop`` pins also feed the ``lnk_rx_ready`` register through a
  few gates, so that ready stays 1 through a TLP and can still fall right after an ``eop`` that
  leaves no free entry.
- The AHB-Lite address-phase inputs are decoded before their registers, which the zero-wait
  responses need. ``hrdata``, ``hreadyout`` and ``hresp`` still come from flops.

In the tables below P is the port number (0 or 1). The reset column gives the value of an output
while its domain is in reset. Segment s of a 512-bit bus is bits ``[128s+127:128s]``.

Top-level ports
===============

Clocks, resets and test
-----------------------

==================  ===  =====  ======  =====  ===============================================================
Name                Dir  Width  Clock   Reset  Meaning
==================  ===  =====  ======  =====  ===============================================================
``clk_link``        in   1                     Link clock, 1.0 GHz.
``clk_fabric``      in   1                     Fabric clock, 800 MHz, asynchronous to ``clk_link``.
``rst_link_n``      in   1      async          Link-domain reset, active low.
``rst_fabric_n``    in   1      async          Fabric-domain reset, active low.
``scan_mode``       in   1      static         Test mode. The reset synchronizers pass the reset pins and
                                               the clock gates are enabled.
``scan_en``         in   1      static         Scan shift enable.
``scan_in``         in   9      both           Chains 0 to 7 on ``clk_link``, chain 8 on ``clk_fabric``.
``scan_out``        out  9      both    none   Chain outputs, tied low in RTL.
==================  ===  =====  ======  =====  ===============================================================

Link receive, transmit and state
--------------------------------

All on ``clk_link``.

=====================  ===  =====  =====  ============================================================
Name                   Dir  Width  Reset  Meaning
=====================  ===  =====  =====  ============================================================
``lnk_rx_valid``       in   4             Beat valid, read on the link's first segment.
``lnk_rx_ready``       out  4      0      Beat accepted, driven equally on all segments of a link.
``lnk_rx_data``        in   512           Receive data, four segments.
``lnk_rx_sop``         in   4             First beat of a TLP, read on the link's first segment.
``lnk_rx_eop``         in   4             Last beat of a TLP, on the segment that holds its last byte.
``lnk_tx_valid``       out  4      0      Beat valid on this segment.
``lnk_tx_ready``       in   4             Beat taken on this segment.
``lnk_tx_data``        out  512    0      Transmit data, four segments.
``lnk_tx_sop``         out  4      0      First beat of a TLP.
``lnk_tx_eop``         out  4      0      Last beat of a TLP.
``lnk_tx_nullify``     out  4      0      With ``eop``, the TLP met an uncorrectable or poisoned line.
``lnk_rx_credit``      out  12     0      Pulse: one receive credit of class c for link l (bit 3l + c).
``lnk_tx_credit``      in   12            Pulse: the link layer can take one more TLP of class c on
                                          link l (bit 3l + c).
``lnk_up``             in   4             Link l is trained and up.
=====================  ===  =====  =====  ============================================================

Fabric port P
-------------

All on ``clk_link``, with the prefix ``fabP_``.

========================  ===  =====  =====  ============================================================
Name                      Dir  Width  Reset  Meaning
========================  ===  =====  =====  ============================================================
``out_valid``             out  1      0      An outbound line.
``out_data``              out  512    0      The line.
``out_sop``               out  1      0      First line of a TLP.
``out_eop``               out  1      0      Last line of a TLP.
``out_class``             out  2      0      0 posted, 1 non-posted, 2 completion.
``out_link``              out  2      0      Link of the line.
``out_poison``            out  1      0      The line was uncorrectable or carries the poison bit.
``out_credit``            in   1             One-cycle pulse returning one outbound line credit.
``in_valid``              in   1             An inbound line.
``in_data``               in   512           The line.
``in_sop``                in   1             First line of a TLP.
``in_eop``                in   1             Last line of a TLP.
``in_link``               in   2             Link the line is for.
``in_desc_credit_valid``  out  1      0      One inbound descriptor credit returned this cycle.
``in_desc_credit_link``   out  2      0      Its link.
``in_desc_credit_class``  out  2      0      Its class: 0 posted, 1 non-posted, 2 completion.
``in_line_credit_valid``  out  1      0      One inbound line credit returned this cycle.
``in_line_credit_link``   out  2      0      Its link.
``init_req``              out  1      0      Init handshake request.
``init_ack``              in   1             Init handshake acknowledge.
========================  ===  =====  =====  ============================================================

Register interface
------------------

All on ``clk_fabric``.

=====================  ===  =====  =====  ============================================================
Name                   Dir  Width  Reset  Meaning
=====================  ===  =====  =====  ============================================================
``ahb_hsel``           in   1             Slave select.
``ahb_haddr``          in   12            Byte address.
``ahb_htrans``         in   2             Transfer type.
``ahb_hwrite``         in   1             Write.
``ahb_hsize``          in   3             Transfer size. Only 2 (32 bits) is accepted.
``ahb_hwdata``         in   32            Write data, in the data phase.
``ahb_hready``         in   1             The bus's ready.
``ahb_hreadyout``      out  1      0      The block's ready.
``ahb_hresp``          out  1      0      1 for ERROR.
``ahb_hrdata``         out  32     0      Read data.
=====================  ===  =====  =====  ============================================================

Transfer rules
==============

Link receive
------------

- A beat is transferred on a ``clk_link`` edge where ``lnk_rx_valid`` and ``lnk_rx_ready`` of the
  link's first segment are both 1. ``valid`` and ``sop`` of the link's other segments are ignored.
- ``sop`` marks the first beat of a TLP, which starts in the link's first segment. ``eop`` marks the
  last beat and may be set on any segment of the link. The block ORs the link's ``eop`` bits.
  Segments above the one that holds the last byte are ignored. ``sop`` and ``eop`` may be in one beat.
- The link layer presents a TLP of class c on link l only while it holds a receive credit of class
  c for that link. Each ``lnk_rx_credit`` pulse gives one, and the first beat of the TLP spends it.
  The link layer drops its credits when ``lnk_up`` of the link falls. The block grants at most
  ``DESC_ENTRIES`` credits and entries in use per link together, and always keeps a credit or an
  entry for each class (see the specification, Flow control by class).
- ``ready`` is registered. It is 1 when the link is active in the bifurcation, the registered
  ``lnk_up`` of the link is 1, the link is not being flushed, the link has an enabled bank, the link
  domain is out of reset, and either a TLP is in progress on the link or a receive descriptor entry
  is free for a TLP that starts at that edge. Segments of no active link have ``ready`` 0. A link
  layer that keeps to its credits therefore never waits on ``ready`` at the start of a TLP.
- ``lnk_rx_credit`` is registered and forced to 0 by the link-domain reset, like ``ready``.
- Within a TLP ``ready`` stays 1 unless ``lnk_up`` falls or the link domain is reset. It falls at the
  edge after the one that samples ``lnk_up`` low.
- A beat accepted is either stored or, for an oversize TLP or a beat without a TLP in progress,
  dropped as described in the specification.

Link transmit
-------------

- Each segment's part of a beat moves on an edge where that segment's ``lnk_tx_valid`` and
  ``lnk_tx_ready`` are both 1. The link layer must drive one ``ready`` on all segments of a wide
  link (see the integration notes), and the segments of the link then carry equal ``valid``,
  ``sop``, ``eop`` and ``nullify``. Segments of no active link carry 0.
- A beat is held until it is taken. The link layer may drop ``ready`` in any cycle, and no beat is
  lost or repeated.
- ``nullify`` is only ever 1 together with ``eop``.
- The block starts a TLP of class c on link l only on a link-layer credit of class c, counted from the
  pulses on ``lnk_tx_credit``. The link layer must not have more than 15 credits of one class and
  link outstanding. Once the first beat of a TLP is out, the link layer takes the rest of it without
  waiting for credits, and ``ready`` only paces the beats.
- Credit pulses of a link that is down are ignored, and its count is 0 when it comes up.
- While ``lnk_up`` of a link is 0, its segments carry no beat. A TLP cut off by the fall of
  ``lnk_up`` is not completed.

Fabric outbound
---------------

- ``out_valid`` marks a line, at most one per cycle. There is no ready. The block sends a line only
  on credit, debited when its TLP is dequeued.
- ``out_sop`` and ``out_eop`` mark the first and last lines of a TLP, and both are set on a one-line
  TLP. ``out_class``, ``out_link`` and ``out_poison`` are valid on each line.
- Lines of different links may interleave. The lines of one link are in order, and its TLPs do not
  interleave.
- The line holds the TLP's DWs in order from bit 0, DW n in bits [32n+31:32n] with PCIe bit
  numbering inside the DW, so byte 0 of a DW is in its bits [31:24]. The header is in bits [127:0]
  of the first line.
- ``out_credit`` returns one line credit per cycle in which it is 1. The port's count is 0 after
  reset and after the init handshake.
- The mesh must grant each port at least 5 lines in A0 and 7 in B0, or a five-line posted or
  non-posted TLP never leaves. It may grant at most 1,023, the range of the 10-bit count.

Fabric inbound and credits
--------------------------

- ``in_valid`` marks a line, at most one per cycle, with ``in_sop``, ``in_eop`` and ``in_link``.
  Lines of different links may interleave. The lines of one link must be in order, so its TLPs do
  not interleave.
- The line layout is the outbound one. The header of the ``in_sop`` line gives the byte count.
- The mesh may send a TLP of class c to link l only while it holds a descriptor credit of class c
  and one line credit per line of the TLP for that link. It spends the descriptor credit on the
  first line and a line credit on each line. The class is the one that the header gives.
- ``in_desc_credit_valid`` returns one descriptor credit of class ``in_desc_credit_class`` to link
  ``in_desc_credit_link``, and ``in_line_credit_valid`` one line credit to link
  ``in_line_credit_link``. Both may be 1 in the same cycle, for the same link or different ones.
- A link holds at most ``DESC_ENTRIES`` descriptor credits, counted over the classes together with
  its entries in use, and 5 x ``DESC_ENTRIES`` line credits.
- Both credit outputs are registered and forced to 0 by the link-domain reset.
- Lines that the block drops, and the credits it returns for them, are described in the
  specification (Special cases, and Reset of one domain).

Init handshake
--------------

- ``init_req`` rises after the drain step and stays 1 until ``init_ack`` is sampled 1. The mesh then
  holds ``init_ack`` at 1 until it samples ``init_req`` at 0, and drops it.
- Before raising ``init_ack`` the mesh finishes any inbound TLP it has started and drops the inbound
  credits it holds for the block. It grants outbound credits again only after dropping ``init_ack``.
- An ``out_credit`` pulse in the cycle that ``init_ack`` is first seen is discarded with the count.
- The handshake runs on both ports after each link-domain reset, and on a port when ``PORT_INIT``
  starts it. The steps are in the specification, Init handshake.

AHB-Lite
--------

The block is an AHB-Lite slave (AMBA AHB-Lite Protocol Specification, Transfers).

- A transfer starts at the end of an address phase with ``hsel``, ``hready`` and ``htrans[1]`` all 1.
  IDLE and BUSY transfers get a zero-wait OKAY.
- Only word accesses are accepted (``hsize`` = 2, ``haddr[1:0]`` = 0) at a mapped address. Any other
  access gets a two-cycle ERROR response and changes nothing.
- Fabric-domain registers answer without wait states.
- Link-domain registers (0x100 and up) hold ``hreadyout`` low until the link domain answers, with
  OKAY, or with ERROR if the link domain is in reset or the write is refused. The number of wait
  states depends on the phase of the clocks and is not fixed. A read returns the value at the link
  edge that serves it, and a write takes effect at that edge.
- An ERROR response is two cycles, ``hreadyout`` 0 with ``hresp`` 1, then both 1.
- ``hrdata`` is valid in the last cycle of a read that answers OKAY. It is undefined in ERROR
  responses and in write responses.
- Writes to ``ID``, ``STATUS`` (in A0) and ``LINK_STATUS`` answer OKAY and change nothing.
- ``hreadyout`` is 0 while the fabric domain is in reset. It rises with the release of the
  synchronized reset unless a transfer met the reset, whose data phase then ends first (Requests
  that meet).

Registers
=========

=======  ====================  ======  ==================  ============
Address  Name                  Domain  Access              Reset
=======  ====================  ======  ==================  ============
0x000    ``ID``                fabric  RO                  0x53544C00
0x004    ``STATUS``            fabric  RO, bit 8 W1C (B0)  not reset
0x010    ``RX_CORR_COUNT``     fabric  RO, write clears    0
0x014    ``RX_UNCORR_COUNT``   fabric  RO, write clears    0
0x018    ``TX_CORR_COUNT``     fabric  RO, write clears    0
0x01C    ``TX_UNCORR_COUNT``   fabric  RO, write clears    0
0x100    ``LINK_CONFIG``       link    RW                  0x00000000
0x104    ``BANK_MAP``          link    RW                  0x44444444
0x108    ``ECC_INJECT``        link    RW                  0x00000000
0x10C    ``PORT_INIT``         link    W1 starts, R busy   0x00000000
0x110    ``LINK_STATUS``       link    RO                  0x00000000
=======  ====================  ======  ==================  ============

Bits that are not listed read 0 and ignore writes. Fabric-domain registers are reset by the fabric
reset and link-domain registers by the link reset. ``STATUS`` has no reset, since its bits follow
the link domain through synchronizers that keep running during a fabric reset. Its bit 8 in B0,
``RX_UNCORR_SEEN``, is the exception: the fabric reset clears it, and a link reset leaves it.

=================  ==========  ===================  ===============================================
Register           Bits        Field                Meaning
=================  ==========  ===================  ===============================================
``ID``             [31:0]                           Constant 0x53544C00.
``STATUS``         [0]         ``LINK_RESET``       ``rst_link_n`` is asserted (synchronized).
``STATUS``         [7:4]       ``LNK_UP``           The registered ``lnk_up``, synchronized. It
                                                    reads 0 while the link domain is in reset.
``STATUS``         [8]         ``RX_UNCORR_SEEN``   B0 only, reads 0 in A0. Set whenever
                                                    uncorrectable receive lines are counted, also
                                                    at saturation. Cleared by writing 1.
error counts       [31:0]      count                Saturating count of lines read. Any write
                                                    clears it.
``LINK_CONFIG``    [1:0]       ``BIFURCATION``      0 x16, 1 x8/x8, 2 x8/x4/x4, 3 four x4.
``LINK_CONFIG``    [7:4]       ``LINK_PORT``        Bit 4 + l is the fabric port of link l.
``BANK_MAP``       [4b+1:4b]   ``LINK``             Link of bank b.
``BANK_MAP``       [4b+2]      ``ENABLE``           Bank b is in its link's bank set.
``BANK_MAP``       [4b+3]      reserved             Reads 0.
``ECC_INJECT``     [7:0]       ``BANKS``            Bit b selects bank b.
``ECC_INJECT``     [9:8]       ``RX_MODE``          0 off, 1 single, 2 double, 3 off.
``ECC_INJECT``     [11:10]     ``TX_MODE``          The same for the transmit direction.
``PORT_INIT``      [1:0]       ``PORT_INIT``        Writing 1 to bit p starts port p's handshake.
                                                    Bit p reads 1 during its steps 1 to 3.
``LINK_STATUS``    [3:0]       ``LNK_UP``           The registered ``lnk_up``.
``LINK_STATUS``    [11:8]      ``RX_BUSY``          Link l holds a receive entry or a line in flight.
``LINK_STATUS``    [15:12]     ``TX_BUSY``          Link l holds a transmit entry, an open inbound
                                                    TLP, a read in flight or a beat in the egress.
=================  ==========  ===================  ===============================================

The four counts are, in address order, corrected receive lines, uncorrectable receive lines,
corrected transmit lines and uncorrectable transmit lines.

Write guards
------------

The guards are evaluated in the link domain at the edge that serves the write, against the
registered ``lnk_up`` of that cycle. A refused write answers ERROR and changes nothing.

- A ``LINK_CONFIG`` write is refused if it changes ``BIFURCATION`` while any ``lnk_up`` bit is 1, or
  changes ``LINK_PORT`` bit l while ``lnk_up[l]`` is 1.
- A ``BANK_MAP`` write is refused if any bank whose fields change has, in its old or its new value,
  ``ENABLE`` = 1 with a ``LINK`` whose ``lnk_up`` is 1.
- Either write is also refused if a link that the first two rules would look at has ``RX_BUSY`` or
  ``TX_BUSY`` at 1. A link that goes down is flushed (specification, A link that goes down), so the
  busy bits clear on their own.

Software must write ``PORT_INIT`` for the affected ports after a remap.

Error counts
------------

The banks' error pulses are counted in the link domain and crossed as 6-bit Gray counts. The fabric
side adds the difference to the 32-bit count, which stops at 0xFFFFFFFF.

- Pulses of one kind beyond one per link cycle wait in a pending count that saturates at 15. A
  count is exact while its events average at most one per link cycle. Each direction can read two
  lines per cycle, so errors on every line can exceed that rate, and the count then falls short.
- A read is exact once the link has been idle for 24 fabric cycles.
- A write clears the count at the end of its data phase.
- A link reset alone leaves the counts as they were.
- After a fabric reset the counts start from 0, and events in its first 15 fabric cycles are not
  counted. The wait covers the step of the Gray counts back to zero after both domains were in
  reset.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A map or bifurcation write arrives while a link comes up.
     - The guard reads the registered ``lnk_up`` of the link cycle that serves the write. If that
       bit is still 0 the write is taken.
   * - ``PORT_INIT`` is written for a port whose handshake is in steps 1 to 3.
     - Ignored for that port, answered OKAY. A 1 for the other port starts its handshake.
   * - ``PORT_INIT`` is written during step 4.
     - A new handshake starts, and the owed credits are taken afresh in its step 4.
   * - An address phase to the block ends while the fabric domain is in reset, that is from the
       fall of ``rst_fabric_n`` up to the second fabric edge after its rise (the third after a late
       capture in the synchronizer). ``hready`` is 1 then only when another slave or none holds
       the data phase.
     - Not carried out. The data phase waits through the reset and ends after the release with
       one more wait state and a two-cycle ERROR, at the fifth fabric edge after ``rst_fabric_n``
       rises (the sixth after a late capture). A write changes nothing.
   * - The fabric reset asserts in the data phase of a fabric-domain register access.
     - Not carried out, and ended by the same ERROR after the release. The reset clears the
       counts and ``RX_UNCORR_SEEN`` (B0) in any case.
   * - The fabric reset asserts during an ERROR response.
     - The response is cut off, with OKAY wait states during the reset, and given again in full
       after the release as above.
   * - The fabric reset asserts while a link-domain access waits to be sent to the link domain.
     - The bus side sends it at the first fabric edge of the reset if no earlier request is
       unanswered and it does not see the link reset, and it is then served as in the next row.
       Otherwise it is not carried out and ends in ERROR after the release, as above.
   * - The fabric reset asserts while a link-domain access waits for its answer, or in the last
       cycle of its OKAY.
     - The link domain serves the access, and a write takes effect unless its guard refuses it.
       The data phase waits through the reset and ends after the release with that answer: OKAY
       with the value read, OKAY for a write taken, or ERROR for a refused write.
   * - The link domain is reset during a link-domain access.
     - ERROR, unless the link domain served the access before ``rst_link_n`` asserted. Such an
       access can end OKAY within four fabric cycles of the assertion, and a read returns the value
       from before the reset. Either way nothing changes, because the configuration returns to its
       reset values.
   * - A link-domain access starts in the first fabric cycles after ``rst_link_n`` asserts.
     - ERROR. Nothing changes.
   * - A link-domain access is made as the link reset ends.
     - ERROR, and nothing changes, if its address phase ends while ``rst_link_n`` is low. Served if
       it ends 6.5 ns or more after ``rst_link_n`` rises. In between the order is free: the access
       either answers ERROR and changes nothing, or is served. This holds for link reset pulses of
       the minimum width in the specification (Reset pulse width) or longer.
   * - A fabric reset overlaps a link reset, as the bus side sees it (``STATUS.LINK_RESET`` at 1
       during the fabric reset), also at power-up.
     - The link-domain registers keep their reset values. A transfer whose data phase is open in
       the overlap, or whose address phase ends in it, is not carried out and ends in ERROR after
       the release as above. Nothing that a write served before the link reset changed outlasts
       it. The bus side takes a data phase to be its own when ``hready`` is 0 at an edge in the
       overlap and stays 0 until the fabric reset ends, and owes it that ERROR. If the data phase
       is another slave's, it ends at an edge where ``hready`` is 1 while ``hreadyout`` is 0; there
       the bus side drops the owed ERROR and takes the address phase that ends at that edge. An
       access whose address phase ends after the release (from the third fabric edge after
       ``rst_fabric_n`` rises, the fourth after a late capture) is therefore served, with OKAY
       wait states before its own response if any. A link-domain access made after the fabric reset may first wait for one read that
       the link domain serves in place of the cleared request.
   * - An access in the first fabric cycle after the fabric reset ends.
     - Served. The counts read 0 and ``STATUS`` shows the live link state. Its address phase ends
       only after the data phase of a transfer that met the reset, since ``hready`` stays 0 until
       then.
   * - Several banks pulse one error kind in one cycle.
     - All pulses are counted.
   * - A count is written in the fabric cycle in which events are added to it.
     - The count is cleared and the events of that cycle are added, so none is lost.
   * - A count is read right after a write to it, with the read's address phase in the write's
       data phase.
     - The read returns 0.
   * - ``RX_UNCORR_SEEN`` is set and written with 1 in one cycle (B0).
     - It stays set.
   * - ``out_credit`` pulses in the cycle a dequeue debits the same port.
     - Both apply. The credit test of that cycle uses the count before either.
   * - ``out_credit`` pulses in the cycle ``init_ack`` is first seen.
     - Discarded, since the count is set to 0.
   * - A transmit entry is freed and another allocated on one link in one cycle.
     - Both apply to the owed credits and the free count.
   * - The init handshake starts while an outbound TLP is in flight.
     - The drain step lets the TLP complete and empties the read pipeline before ``init_req`` rises.
   * - The init handshake starts while an inbound TLP is in flight.
     - The mesh completes it before raising ``init_ack``, and the block stores it.
   * - Two links of a port can dequeue in one cycle.
     - One dequeues, chosen by the port's rotation over the line-grant slots among the links whose
       current register is empty or whose last line is granted that cycle.
   * - Several links of a port are owed inbound credits.
     - One descriptor credit and one line credit per cycle, each to any link of the port. The order
       among links and classes is free.
   * - The transmit queue of a link holds a non-posted request without a link-layer credit, then a
       posted request or a completion.
     - The later TLP passes the non-posted request. A completion never passes an older posted
       request, and each class keeps its order.
   * - A bank's SRAM sees a read and a write of one row at one edge.
     - The read goes first and returns the row's previous contents. The write is staged, and a later
       read of that row is bypassed from staging until the write reaches the SRAM. The top does not
       send such a pair for one line.
   * - ``ECC_INJECT`` is written while lines are being written.
     - A line takes the mode in force when it is encoded. Which lines in flight at the write are
       injected is free.
   * - ``lnk_up`` falls in the middle of a receive TLP.
     - ``ready`` falls, the TLP is dropped and its entry freed.
   * - ``lnk_up`` falls while transmit TLPs of the link are queued, or one is arriving from the mesh.
     - The queued TLPs are dropped and their credits returned. The arriving one is taken and dropped
       up to its ``in_eop``. Nothing of them reaches the link later.
   * - A TLP from the mesh reaches a link after ``lnk_up`` rises again while the link's transmit
       flush still runs.
     - The TLP is stored and transmitted after the flush has dropped the older entries.
   * - A map write meets a link that is down but still being flushed.
     - The write is refused with ERROR.

``stl_bank`` ports
==================

All on ``clk_link`` except ``clk_fabric`` and the scan ports. Inputs go straight into the bank input
register and outputs come from flops.

=====================================  ===  =====  =====  ==================================================
Name                                   Dir  Width  Reset  Meaning
=====================================  ===  =====  =====  ==================================================
``clk_link``                           in   1             Link clock.
``clk_fabric``                         in   1             Clocks the fabric-domain spare flops only.
``rst_link_n``                         in   1             The top's synchronized link reset, used
                                                          synchronously.
``scan_mode``, ``scan_en``             in   1             Test mode and shift enable.
``scan_in``                            in   3             Bits 0 and 1 link-domain chains, bit 2 fabric.
``scan_out``                           out  3      none   Tied low in RTL.
``cfg_link``                           in   2             Link served, the number of its first segment.
``cfg_width``                          in   2             Its width, 0 x4, 1 x8, 2 x16.
``cfg_port``                           in   1             Its fabric port. Selects ``tx_wr0_*`` or
                                                          ``tx_wr1_*``.
``cfg_enable``                         in   1             Bank mapped. At 0 all commands are ignored.
``cfg_inject_rx``, ``cfg_inject_tx``   in   2             0 off, 1 single, 2 double, 3 off.
``rx_wr_data``                         in   512           Receive write bus, four segments as received.
``rx_wr_en``                           in   1             Take the link's segments of this beat.
``rx_wr_addr``                         in   6             Row.
``rx_wr_beat``                         in   2             Beat within the line (x16 0, x8 0 to 1, x4 0
                                                          to 3).
``rx_wr_last``                         in   1             The line is complete after this beat.
``rx_wr_poison``                       in   1             Store the poison bit with the line.
``rx_rd_en``, ``rx_rd_addr``           in   1, 6          Receive read command and row.
``rx_rd_data``                         out  512    0      Corrected line, 0 unless valid.
``rx_rd_poison``                       out  1      0      Uncorrectable or poisoned, 0 unless valid.
``tx_wrP_data``                        in   512           Transmit write bus of port P.
``tx_wrP_en``, ``tx_wrP_addr``         in   1, 6          Line write command of port P, and row.
``tx_wrP_poison``                      in   1             Store the poison bit with the line.
``tx_rd_en``, ``tx_rd_addr``           in   1, 6          Transmit read command and row.
``tx_rd_beats``                        in   2             Beats to send, minus one.
``tx_rd_data``                         out  512    0      Beats on the link's segments, 0 elsewhere.
``tx_rd_poison``                       out  1      0      Held during the line's beats.
``err_rx_corr``, ``err_rx_uncorr``     out  1      0      One-cycle pulse per receive line read.
``err_tx_corr``, ``err_tx_uncorr``     out  1      0      One-cycle pulse per transmit line read.
=====================================  ===  =====  =====  ==================================================

``stl_bank`` transfer rules
===========================

Timing counts from the edge n at which a command is in the bank input register, which is one edge
after the top registers it.

- The ``cfg_*`` inputs change only while the bank's link is down and idle.
- Receive write. ``rx_wr_en`` places the link's segments of ``rx_wr_data`` in the gather register at
  beat ``rx_wr_beat``. x16 takes all four segments, x8 segments l and l + 1 as line bits
  ``[256k +: 256]`` for beat k, and x4 segment l as line bits ``[128k +: 128]``. On ``rx_wr_last`` the
  line is encoded with ``rx_wr_poison`` and written at edge n + 1. The rest of a partial line is
  don't-care.
- Transmit write. ``tx_wrP_en`` of the port named by ``cfg_port`` writes a whole line at edge n + 1.
  The other port's commands are ignored.
- Reads. A read command reaches the SRAM at edge n + 1, and the line is in the output register at
  n + 2 with its error pulse. A transmit read sends beat k at n + 2 + k for k up to ``tx_rd_beats``.
  x16 sends one beat of 512 bits, x8 beats of 256 bits on segments l and l + 1, and x4 beats of 128
  bits on segment l.
- At an SRAM edge the read goes first, then the staged write, then the new write, and a write that
  loses is staged. A read of the staged row is served from staging. The bank relies on the top
  to grant no read while its staging register would overflow.
- The top sends a transmit read to a bank only after the beats of the bank's previous line are
  out.
- ``cfg_inject_rx`` and ``cfg_inject_tx`` act on lines as they are encoded, after the check bits are
  computed.
