====
Runs
====

One row per layout run that decided something. Timing is at SS (0.63 V, 100 C) with 5% OCV and
ideal clocks unless the stage says otherwise; hold at this stage is before any clock tree. The
records beside this file give the paths, causes and fixes.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 10 12 9 12 9 8

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - GR overflow
     - DRC
     - Cells
   * - `Bank, first placement <bank_first_placement.rst>`_
     - 2555e68
     - detailed placement
     - +48.5
     - 0
     - -5.8
     - not run
     - not run
     - 19,965 (synthesis)
   * - `Top, first placement <top_first_placement.rst>`_
     - a10204d
     - global route
     - -879
     - -660.7
     - -1.1
     - 1,014,230
     - not run
     - 50,981 (synthesis)
   * - `Bank, after the RTL fixes <bank_first_placement.rst>`_
     - 764ca18
     - detailed placement
     - +43.0
     - 0
     - -5.8
     - not run
     - not run
     - 19,732 (synthesis)
   * - `Top, second placement <top_second_placement.rst>`_
     - 0e1d320
     - global route
     - -348
     - -66.1
     - -6 to -9
     - 1,251,503
     - not run
     - 59,122 (synthesis)
   * - `Bank, routed to GDS <bank_routed.rst>`_
     - d7091e6
     - GDS, sign-off
     - +33.6 (sign-off)
     - 0
     - +9.4 (FF, sign-off)
     - 0
     - 0
     - 26,381 (routed), 3,650 um2
   * - `Top, third placement <top_third_placement.rst>`_
     - 120feb0
     - route check
     - -37.0
     - -0.09
     - -8.2
     - 555,075
     - not run
     - 60,764 (synthesis)
   * - `Top, clock tree on the routed bank <top_third_placement.rst>`_
     - 120feb0
     - repair after the tree
     - -647.8
     - -1,938.0
     - +1.9 (FF)
     - not run
     - not run
     - 60,764 (synthesis)
   * - `Bank, pins for the fourth placement <top_fourth_placement.rst>`_
     - 120feb0
     - detailed placement
     - +50.2
     - 0
     - -0.8
     - 0 (M2 to M5)
     - not run
     - 19,732 (synthesis)
   * - `Top, fourth placement <top_fourth_placement.rst>`_
     - 120feb0
     - route check
     - -239.3
     - -3.84
     - -7.4
     - 654
     - not run
     - 60,737 (synthesis)
   * - `Bank, new pin plan <bank_routed.rst>`_
     - ef30f93
     - GDS, sign-off
     - +35.6 (flow)
     - 0
     - +4.7 (FF, flow)
     - 1 (M2 to M5)
     - 0
     - 19,723 (synthesis)
   * - `Top, fifth placement <top_fifth_placement.rst>`_
     - 7962258
     - route check
     - -518.8
     - -9.0
     - -11.2
     - 16,992
     - not run
     - 80,323 (synthesis)
   * - `Top, guide widened (taken back) <top_fifth_placement.rst>`_
     - fddc12f
     - route check
     - -513.8
     - -46.9
     - -11.5
     - 308,229
     - not run
     - 80,323 (synthesis)
   * - `Top, placement density 0.40 (stopped) <top_sixth_run.rst>`_
     - 2f42b88
     - global route, stopped
     - -299.4
     - -68.8
     - -11.2
     - over 458,000 when stopped
     - not run
     - 82,227 (synthesis)
   * - `Top, strips of 36 and 62 um (r32) <top_sixth_run.rst>`_
     - 2f42b88
     - route check
     - -107.7
     - -2.79
     - -10.8
     - 14,220
     - not run
     - 82,227 (synthesis)
   * - `Top, clock tree and repair (r34) <top_sixth_run.rst>`_
     - 5ce9ea1
     - repair after the tree
     - -56.3
     - -2.47
     - +6.5 (FF)
     - not run
     - not run
     - 151,412 (placed)
   * - `Top, global and detailed route (r34) <top_sixth_run.rst>`_
     - 5ce9ea1
     - detailed route, first pass
     - -824 (global route)
     - -2,558
     - +5.0 (FF)
     - 6,706
     - 1,249,929
     - 232,392 (placed)
   * - `Top, one read chain, scratch copy (r35) <top_sixth_run.rst>`_
     - 5ce9ea1 with port 1's chain removed
     - route check
     - -66.5
     - -0.73
     - -9.1
     - 323
     - not run
     - 77,834 (synthesis)
   * - `Top, 12 um channels (r36) <top_sixth_run.rst>`_
     - 480b4c8 with BANK_CHANNEL 12, die 783 um wide
     - route check
     - -67.2
     - -2.94
     - -11.1
     - 8,496
     - not run
     - 82,213 (synthesis)
   * - `Top, ordering guide 180 um (r37) <top_sixth_run.rst>`_
     - 480b4c8 with ORDER_GUIDE_WIDTH 180
     - route check
     - -90.5
     - -0.12
     - -11.0
     - 15,579
     - not run
     - 82,213 (synthesis)
   * - `Top, 12 um channels through global route (r38) <top_sixth_run.rst>`_
     - 480b4c8 with r36's settings, no repair rounds
     - detailed route, stopped (pin access)
     - -399 (global route)
     - -352
     - -7.8 (FF)
     - 5,476
     - not run
     - 151,011 (placed, after the tree)
   * - `Top, transmit merges in the south strip (r39) <top_sixth_run.rst>`_
     - fca81c6 with a placement guide for the transmit merge chain
     - route check
     - -237.1
     - -26.4
     - -10.9
     - 99,629
     - not run
     - 82,213 (synthesis)
   * - `Top, one read chain, scratch copy to detailed route (r40) <top_sixth_run.rst>`_
     - 84c6f70 with port 1's chain removed
     - detailed route, two rounds
     - -759 (global route)
     - -1,416
     - -4.7 (FF)
     - 197
     - 864,334
     - 207,575 (placed)
   * - `Top, GDS with the route left open (r41) <top_seventh_run.rst>`_
     - 900454a through global route; f6027bc from detailed route on
     - GDS, whole sign-off
     - -520.9 (global route)
     - -671.0
     - +4.5 (FF)
     - 6,706
     - 861,407
     - 192,115 (after global route)
   * - `Top, receive chains by row, transmit chain in the south strip (x1) <top_seventh_run.rst>`_
     - 44c223d with the receive chains split by bank row and two placement guides
     - route check
     - -375.1
     - -62.8
     - -9.4
     - 359,025
     - not run
     - not kept
   * - `Top, receive chains by row (x2) <top_seventh_run.rst>`_
     - as x1, transmit chain left free
     - route check
     - -269.4
     - -11.2
     - -11.6
     - 335,531
     - not run
     - not kept
   * - `Top, rows turned, two chains a row, scratch (f1) <top_eighth_run.rst>`_
     - 2a8e970 with the rows turned, strips 50 and 72 um and an M6 grid per orientation
     - route check
     - -632.5 (global route)
     - -379.3
     - -10.0
     - 22
     - not run
     - not kept
   * - `Top, rows turned, three chains meeting mid-row, scratch (f3) <top_eighth_run.rst>`_
     - as 13a4e25 with the south chains meeting at the gap of banks 2 and 3
     - route check
     - -722.3 (global route)
     - -522.1
     - -10.1
     - 1,819
     - not run
     - not kept
   * - `Top, rows turned (f4) <top_eighth_run.rst>`_
     - 13a4e25
     - route check
     - -578.5 (global route); +18.3 placed
     - -456.3
     - -10.4
     - 1,194
     - not run
     - 156,338 (placed)
   * - `Top, rows turned, to GDS (r42) <top_eighth_run.rst>`_
     - 0ad58e0
     - GDS, partial sign-off
     - -559.8 (global route)
     - -481.0
     - -11.8 (FF)
     - 718
     - 49,418
     - 157,315 (after global route)
   * - `Top, 12 um gaps, M6 pairs every 21.6 um (r43) <top_eighth_run.rst>`_
     - d3df82a
     - GDS, partial sign-off
     - -640.7 (global route)
     - -299.4
     - -12.2 (FF)
     - 276
     - 28,336
     - 156,709 (after global route)
   * - `Top, gaps kept to the repeaters, merge registers in slices (r44) <top_ninth_run.rst>`_
     - 9d3189e
     - GDS, sign-off
     - -563.2 (global route)
     - -457.5
     - +1.1 (FF)
     - 15,718 (gaps at half capacity)
     - 14,343 (final check; r43 28,081)
     - 165,818 (after global route)
   * - `Top, column floorplan, merge guides of i2 (i5) <top_tenth_run.rst>`_
     - e137236
     - detailed route, stopped
     - -557.2 (global route)
     - -369.9
     - -17.6 (FF)
     - 16 edges
     - 108,648 (third iteration, stopped)
     - 174,838 (after global route)
   * - `Top, column, input inverters guided, east chain over u_bank4 (i7) <top_tenth_run.rst>`_
     - 03ae03f
     - detailed route, stopped
     - -278.9 (global route)
     - -48.3
     - -5.0 (FF)
     - 3 edges
     - 17,998 (second call, stopped)
     - 170,707 (after global route)
   * - `Top, i7 with setup and hold repair on routed estimates (i9) <top_tenth_run.rst>`_
     - 9570f79
     - global route (its detailed route was stopped in its first iteration)
     - -247.0 (global route)
     - -78.5
     - +10.0 (FF)
     - 13 edges
     - not reached
     - 190,322 (after global route)
   * - `Top, column, ordering guide clear of the east repeaters (i10) <top_tenth_run.rst>`_
     - 4edac21
     - detailed route, stopped
     - -249.5 (global route)
     - -94.2
     - -4.7 (FF)
     - 2 edges
     - 6,879 (fifth iteration, stopped)
     - 169,941 (after global route)
   * - `Top, column, merge bands 14 um deep (i11) <top_tenth_run.rst>`_
     - 3a871f1
     - detailed route, not closed
     - -26.6 (global route)
     - -0.6
     - +10.0 (FF)
     - 0
     - 2,306 (after four calls of half an hour)
     - 172,480 (after global route)
   * - `Top, column, transmit flush and bus side fixes (i15) <top_eleventh_run.rst>`_
     - 12ef9ea
     - detailed route, not closed
     - -15.3 (global route)
     - -0.08
     - +10.1 (FF)
     - 0
     - 4,068 (after four calls of half an hour)
     - 176,251 (after global route)
   * - `Top, receive bus stations at the column's edges (i16) <top_twelfth_run.rst>`_
     - 9b23b7b, offset 0
     - global route
     - -50.0 (global route)
     - -1.3
     - +10.3 (FF)
     - 0
     - not run
     - not kept
   * - `Top, i16 with the channel kept clear (i17) <top_twelfth_run.rst>`_
     - 9b23b7b, offset 0, channel blocked
     - global route
     - -58.6 (global route)
     - not kept
     - +10.0 (FF)
     - 0
     - not run
     - not kept
   * - `Top, receive bus stations inside the channel (i18) <top_twelfth_run.rst>`_
     - 9b23b7b
     - detailed route, stopped
     - -43.3 (global route)
     - -1.3
     - +10.0 (FF)
     - 0
     - 20,520 (fourth iteration, stopped)
     - 170,483 (after global route)
   * - `Top, i18 with the channel kept clear (i19) <top_twelfth_run.rst>`_
     - 9b23b7b, channel blocked
     - global route
     - -116.2 (global route)
     - -5.8
     - +8.4 (FF)
     - 0
     - not run
     - 176,962 (after global route)
   * - `Top, crossing chains' first stage in the column (i20) <top_twelfth_run.rst>`_
     - 8e3ff7d
     - global route
     - -321.3 (global route)
     - -92.0
     - +9.1 (FF)
     - 0
     - not run
     - 187,661 (after global route)
   * - `Top, loops bound to 900 ps, sizing retry (i21) <top_twelfth_run.rst>`_
     - 76f2075
     - global route
     - -82.0 (global route)
     - -2.1
     - +10.0 (FF)
     - 0
     - not run
     - 176,662 (after global route)
   * - `Top, centre channel 11.984 um (i22) <top_twelfth_run.rst>`_
     - 667c1dd
     - detailed route, not closed
     - +12.4 (global route, loops at 900 ps)
     - 0
     - +10.0 (FF)
     - 0
     - 2,106 (after four calls of half an hour)
     - 171,406 (after global route)
   * - `Top, route saved with its violations (i23) <top_thirteenth_run.rst>`_
     - cbd18cd
     - final database and GDS, route not closed, extraction refused
     - +12.4 (global route, loops at 900 ps)
     - 0
     - +10.0 (FF)
     - 0
     - 2,285 (after four calls of half an hour); 2,258 in the final check
     - 171,406 (after global route)
   * - `Top, the mended register file (i24) <top_fourteenth_run.rst>`_
     - 56ca719
     - final database and GDS, route not closed; B0's ECO, GDS and XOR
     - +25.7 (global route, loops at 900 ps)
     - 0
     - +10.0 (FF)
     - 0
     - 2,338 (after four calls of half an hour); 2,308 in the final check
     - 173,121 (after global route)
   * - `Top, layout tool 0.25.0 (i25) <top_fifteenth_run.rst>`_
     - 4397309
     - final database and GDS, route not closed; 15 M3 and 1 M2 gaps under 18 nm at the channel mouth
     - +25.7 (global route, loops at 900 ps)
     - 0
     - +10.0 (FF)
     - 3 gcell edges
     - 2,264 (after four calls of half an hour); 2,235 in the final check
     - 173,121 (after global route)
   * - `Top, channel mouth free of cells (i26) <top_fifteenth_run.rst>`_
     - 2afa049
     - final database and GDS, route not closed; 2 M3 and 1 M2 gaps under 18 nm at the keep-out's corner
     - -7.1 (global route, loops at 900 ps)
     - -0.015
     - +10.1 (FF)
     - 0
     - 1,983 (after four calls of half an hour); 1,952 in the final check
     - 173,166 (after global route)
   * - `Top, wires off the tracks (i28) <top_sixteenth_run.rst>`_
     - 8d711ce
     - final database and GDS from i26's global route, route not closed; no M3 and 1 M2 gap under 18 nm at the keep-out's corner
     - -7.1 (i26's global route, loops at 900 ps)
     - -0.015
     - +10.1 (FF)
     - 0
     - 1,996 (after four calls of half an hour); 1,932 in the final check
     - 173,166 (after global route)
