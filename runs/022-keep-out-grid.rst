022 The core grid out of the PHY's keep-out
===========================================

The specification keeps standard cells and the core grid 8 µm from the PHY's inner sides, a keep-out to x = 48 µm and y = 68 µm. Release 4.0's grid broke it on M8 and M9. Its M9 straps started at x = 44 µm, so the first VSS strap (x = 43.1 to 44.9 µm) ran through the keep-out over its whole height, with 12 vias onto M8 there, and two VSS bump sites, (44, 20) and (44, 60), stood on it. Three M8 straps above the PHY (y = 61.4 to 69.2 µm) also crossed the keep-out although they reach none of the PHY's pins. The layout check did not see this, because its ``keep-out grid`` judge counted only M1 to M7.

Change
------

- The first M9 strap is centred on the first whole micrometre that keeps its west edge out of the keep-out, x = 49 µm (commit 9fb9f77). Pitch and width stay, so the VSS straps stand at x = 49 to 289 µm and the VDD straps at 59 to 299 µm, 26 straps in place of 27. The bump sites stay on every other strap of each rail, 42 a rail.
- The pin stage cuts every M8 strap in the keep-out that crosses none of the PHY's own M7 supply pins back to x = 48 µm, with the three vias from M7 on the part cut away. The 20 straps that feed the PHY stay whole.
- The ``keep-out grid`` judge counts every layer and allows only those 20 straps and their 80 vias onto the PHY's pins (commit ee9020d). A new ``bump sites`` judge compares the sign-off configuration's feed points with the pin stage's list and with the M9 straps (commit 6c446cf).

The layout was built from the head with the RTL of release 4.0, ``make gds FLOW_THREADS=8`` (5 min 41 s), and the static drop was taken by ``signoff run signoff/harissa_bde.toml --only ir --out build/signoff-ir -j 4`` (run ``ko1``, 12 min)::

    PASS  ir           4 of 4 items passed, 716 s
    drop/VDD   2.216 % (at most 3), 15.5 mV at u_phy (17.504, 30)
    drop/VSS   1.5637 % (at most 3), 10.9 mV at u_phy (22.496, 30)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 (``rec4``)
     - This grid (``ko1``)
   * - First M9 strap
     - x = 43.1 to 44.9 µm (VSS)
     - x = 48.1 to 49.9 µm (VSS)
   * - Bump sites
     - VDD x = 54 to 294, VSS x = 44 to 284 µm, 42 a rail
     - VDD x = 59 to 299, VSS x = 49 to 289 µm, 42 a rail
   * - Supply shapes in the PHY and its keep-out besides the straps that feed the PHY
     - 16 (VSS M9 1, its V8 vias 12, M8 3)
     - 0
   * - Static drop, VDD
     - 2.01%
     - 2.22% (15.5 mV), at the PHY
   * - Static drop, VSS
     - 1.35%
     - 1.56% (10.9 mV), at the PHY
   * - Workload power at TT
     - 118.18 mW
     - 118.19 mW (23.19 mW Liberty, 95.0 mW stated)

Both drops rise by 0.21 points, because the PHY and the field's west column now draw through 5 µm more of M8 to the first M9 strap. The worst point on each rail is in the PHY, and 0.78 points of VDD's 3% are left for the levels above.

The release 4.0 figure of 16 shapes comes from the new judge run on a placement of release 4.0's grid, built from commit 4d62868 in a copy under ``build/``. The layout check passed on the new placed and routed layouts, and ``make check-layout-fails`` saw every planted fault, among them a VDD shape on M9 and a VSS strap on M8 in the keep-out and a VSS feed point moved back to x = 44 µm.

Not run: the rest of sign-off, the views' timing models (``make views`` wrote the abstract alone, which changed only in the VDD and VSS straps and bump sites) and the 1 GHz configuration. The flow's own report of the routed layout gives 0 router markers and +30.2 ps of worst setup slack at the 1 GHz constraints, which is no sign-off figure.
