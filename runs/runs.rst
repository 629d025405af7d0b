Runs
====

One row per run that decided something. Slack figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps of setup uncertainty; before the clock tree the clocks are ideal. Figures that rest on the memories' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (µm²)
   * - `001 <001-first-synthesis.rst>`_
     - 870effd
     - synthesis, P = 8 and P = 4
     - -263 (unbuffered, no wires)
     -
     -
     -
     -
     - 10,845
   * - `002 <002-first-placement.rst>`_ head
     - 03edab9
     - placement
     - -152
     - -16,500
     - -31
     - 495 tracks (trial global route)
     -
     - 11,713
   * - `002 <002-first-placement.rst>`_ int
     - 18f747d
     - placement
     - -37
     - -145
     -
     -
     -
     - 11,734
