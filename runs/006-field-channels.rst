006 Field channels kept to their own bank
=========================================

Global routing of runs/005 (commit 73eb012) ended with 381 tracks over the adjusted capacity on 380 gcell edges, 356 of them on M6, which detailed routing then cleared. Detailed routing should start from none, so every net that the congestion report names was traced back through buffers to the register, macro or gate that drives it.

Cause
-----

The overflow lay in the four channels of the calibration field, at y = 160 to 220 µm, and was horizontal. Over the memories M1 to M4 are obstructed and M5 and M7 run north to south, so a wire from one channel to the next has only M6, shared with the M6 supply straps, and it crosses every channel on its way. Placement had filled the lower half of each channel with logic of other units (lane, sequencer and AXI registers with their gates, about 1,600 µm² over the four channels) and pushed each bank's own logic into the upper half. 614 nets ran between channels: the 192 energy words of banks 0, 2 and 3 to the sequencer's bank pick placed in channel 1, the AXI write data, lane registers in the field, and their buffer chains. Inside the channels the banks' own wires to both rows of memories (line registers to ``wd_in``, ``rd_out`` to the line multiplexers) took most of the remaining tracks, and the crossing nets came on top of them where the banks' logic was densest.

Fix
---

``flow/field.tcl`` puts an exclusive region over each channel for global placement, in the first placement that orders the scan chains and in the main one. Channel c holds bank c's registers and every gate whose loads, up to the next register, macro or port, lie in bank c alone (1,715 or 1,716 cells a bank, 1,234 µm² in all), found by tracing the netlist. Everything else stays in the band. ``flow/place_release.tcl`` removes the regions before repair, so that repair, the clock tree and the ECO rounds may put buffers wherever their nets run. The band then holds 11,302 µm² of cells in about 16,500 µm² of free rows, so the placement density is 0.68.

Results
-------

Global route figures are those after the repair at global route; routed wire after detailed routing. All runs are of the flow on 6 threads; ``field`` is the flow of commit 673b257, and ``base`` at commit ca8c972 adds the PHY's drawn port wires. Trials ``field2`` and ``field3`` left the foot of each channel (36 and 20 µm above the field's lower edge) to the band's logic.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow after repair (tracks, edges)
     - M6 demand
     - Global route wire (m)
     - Routed wire (m)
     - Setup at global route (ps)
     - Hold buffers at global route
   * - runs/005, 73eb012
     - 381 on 380
     - 390,278
     - 1.328
     - 1.086
     - +37.5
     - 2,285
   * - ``field``, regions over the whole channel
     - 99 on 99
     - 326,665
     - 1.284
     - 1.054
     - +34.1
     - 2,054
   * - ``field2``, foot of 36 µm
     - 445 on 425
     - 331,716
     - 1.226
     -
     - +37.0
     - 2,265
   * - ``field3``, foot of 20 µm
     - 304 on 304
     - 335,041
     - 1.229
     -
     - +33.9
     - 1,405
   * - ``base``, commit ca8c972 (regions, PHY wires)
     - 112 on 112
     - 336,406
     - 1.286
     - 1.052
     - +37.7
     - 2,488

The trials with a foot failed the same way: the sequencer's bank pick moved into the foot of channel 1, and the energy words of the other three banks crossed the field to it at the height of their registers (336 of the 1,080 nets on the overflowed edges of ``field3`` in channel 1). Regions over the whole channel were kept.

::

    runs/005   [INFO GRT-9010] 380 gcell edges exceed the adjusted capacity by 381 tracks; all have free tracks.
    field      [INFO GRT-9010] 99 gcell edges exceed the adjusted capacity by 99 tracks; all have free tracks.
    field      [INFO GRT-9011] Tightest area (251.9, 42.2) (254.2, 44.5) um: 106% of what detailed routing can fill; 0.9% of the die is above 100%.

What is left
------------

The remaining overflow lies in the band, at the mouth and west side of the pair of previous-result memories (x = 220 to 260 µm, y = 20 to 60 µm), where the loop datapath's wires to the result buffer pass over the pair, and about 30 tracks lie at the field's mid-line in the channels. The band is denser than before (72 to 76% of the rows at global route), and that is the price of the fix. Detailed routing clears both, with 0 markers. The whole sign-off on the layout of ca8c972 (run ``full3``) passed every check but ``record``, whose wire length and excepted endpoints had moved from runs/005. Fewer hold buffers took the overflow to 94 tracks (runs/007). Global routing still does not start detailed routing from zero overflow; this stays open, after three attempts: the regions over the whole channel (kept), the two channel feet (dropped) and the hold repair of runs/007 (kept).
