=====================================
Bank, first synthesis and placement
=====================================

Commit 2555e68. ``make bank``, placement at SS (0.63 V, 100 C) with 5% OCV, ideal clocks and
placement parasitics.

The first synthesis gave 19,965 cells, 3,568 registers and 2,583 um2 of cells beside 6,348 um2
of SRAMs, against the estimate of 27,000 cells. We sized the die from it rather than from the
plan's 5,000 um2: scan flops add about 260 um2 and the tree, repair, hold buffers and spares
about a fifth, which gives 3,450 um2 of cells, and 54% utilization then asks for a core of
18,150 um2. The bank became 140 x 134 um in place of 140 x 150 um.

Placement met the period with margin. The worst path runs from a transmit SRAM through the
SEC-DED syndrome tree, the single-error decode and the beat scatter into the output register::

    Startpoint: u_tx.u_sram_high.u_macro
    Endpoint: u_tx.rd_data[452]$_DFF_P_
        239.8  239.8 v u_tx.u_sram_high.u_macro/rd_out[54] (fakeram7_64x256)
                897.3   data arrival time
                945.8   data required time
                 48.5   slack (MET)

The write side, encoder into the check SRAM, has 52 ps. The plan clocks the SRAMs about 60 ps
ahead of the flops, which would take the write path to about -8 ps, so the early SRAM branch is
left for the clock-tree stage to decide.

=====================  ==========
Figure                 Value
=====================  ==========
Cells after synthesis  19,965
Die                    140 x 134 um
Utilization (placed)   53.4%
WNS / TNS (setup)      +48.5 ps / 0
Hold, ideal clocks     -5.8 ps
Vt mix                 RVT 46.2%, LVT 35.3%, SLVT 18.5%
Equivalence            synthesized and placed netlists equal to the RTL
=====================  ==========

Not run here: the clock tree, routing, hold at FF, IR drop. The SRAM figures rest on the
fakeram typical-only Liberty and are estimates.

Rerun after the RTL fixes
=========================

Commit 764ca18, after the partial receive line began storing its unused segments as zero. The
bank synthesized to 19,732 cells and placed at WNS +43.0 ps, TNS 0, hold -5.8 ps, utilization
53.5% and SLVT 18.0%. Both equivalence checks passed and the floorplan check passed all 15 items.
