=================================================
Top, second placement: chains, guides and resets
=================================================

RTL of commit 45703c3 (read merge chains, one ready per transmit segment), flow and constraints of
commit 0e1d320, bank views from the placed bank. Twelve placements on one synthesized netlist of
59,122 cells and 19,337 registers, each judged at detailed placement (SS, 5% OCV, ideal clocks) and
global route. The flow as committed is run r12.

========  ====================================================  ================  ==========
Run       Change                                                Place WNS / TNS   GR overflow
========  ====================================================  ================  ==========
r1        chained RTL, flow as in the first placement           -831 / -273 ns    1,341,098
r3        regions become placement guides, port bands 10 um     -157 / -10.0 ns   1,898,556
r7        reset synchronizer guided to the channel gap          -237 / -39.0 ns   2,015,340
r10       chain links and write bus left free                   -301 / -61.9 ns   1,252,378
r12       r10 with the write-bus guide (committed flow)         -348 / -66.1 ns   1,251,503
========  ====================================================  ================  ==========

r3 broke the SLVT limit (29.1%), because repair swapped about 17,000 buffers to SLVT; SLVT
buffers are now barred at the top, and r12 has RVT 54.5%, LVT 37.5%, SLVT 8.0%. Holding the chain
links beside their banks filled the centre channel and left no room for the bus repeaters, so
r10 and r12 leave them free, which cut the overflow by 38% against r7.

The worst paths of r12 are RTL depth and reset release::

    u_rx_order enough_reserved_q -> enough_q         -348 ps   17 to 24 levels
    u_rx_ingress desc_entry -> rx_wr_addr            -226 ps   18 levels
    u_bank0 -> u_tx_egress.stage1_data_q             -186 ps   five chain links over 600 um
    reset release -> fab1_in_credit_valid            -158 ps   11 buffers over 500 um

The global route overflows along the centre channel and the pin bands beside it. At x = 250 um
about 5,428 wires cross east-west (receive read chains 2,050, transmit read chain 1,056, transmit
write buses 1,030, receive write bus 726, commands 155), against about 5,045 M6 tracks over the
banks, since M2 and M4 run only in the channel and the strips. The specification's cut estimate
left out the transmit read tree and the receive write bus.

Next steps this points to:

- Shorten the ordering and ingress paths in the RTL, and give the ready and credit gates their own
  reset synchronizer at each edge.
- End every row chain at the channel's mouth (south row 0 to 2 eastward and 4 to 3 westward), which
  removes the second pass of the south row's result and shortens the longest chain to three links.
- Take the bus count against the track count back to the architecture review: the rows need fewer
  wide buses or more east-west capacity.

Not run: clock tree, detailed route, hold at FF, equivalence of the placed top.
