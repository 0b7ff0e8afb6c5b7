============================================
Top, first placement and global route
============================================

Commit a10204d. ``make top-place top-timing top-global-route``, against the placed bank's
abstract views, at SS with 5% OCV and ideal clocks.

The top synthesized to 50,981 cells and 18,817 registers with the banks as hardened blocks,
about 2.5 times the 20,000-cell estimate. The registers are mostly the plan's own 512-bit
pipeline stages: the transmit skid buffers and merge stages (7,504), the two fabric output ports
(2,103 each), the fabric inputs (1,392 each) and the receive ingress (1,336).

Placement missed the period badly and the global route overflowed:

=====================  ==============
Figure                 Value
=====================  ==============
WNS / TNS (setup)      -879 ps / -660.7 ns
Hold, ideal clocks     -1.1 ps
Global-route overflow  1,014,230
Die                    775 x 348 um
SLVT share             22.1%
=====================  ==============

Three causes stood out in the paths and the congestion map:

- The read merge trees joined all eight banks' 512-bit buses at one point each. At the cut
  beside the keep-out the global route counted 7,369 wires, against the plan's estimate of 3,600,
  and the map showed the congestion east-west over both bank rows.
- ``lnk_tx_ready`` of a link's first segment enabled every data register of the link, about 600
  flops along 740 um of the south edge, after a 400 ps input delay (-879 ps, 603 um of wire).
- The receive write bus and the reset reached the far banks through long, poorly buffered
  chains (-439 ps and -406 ps), and a configuration path in the ordering unit ran 23 gate levels.

We rewrote the three trees as chains from bank to bank along each row, kept as one module per
link through synthesis, and gave each transmit segment its own ready (commits 6db3876 and
45703c3). The configuration paths went to the RTL, the reset and write-bus buffering to the next
placement run.

Not run here: clock tree, detailed routing, hold at FF.
