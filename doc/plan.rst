Harissa-BDE plan
================

Harissa-BDE fits two or three basis line integrals to every ray of a 512-pixel photon-counting detector module. A ray is one pixel in one view and arrives as four 16-bit energy-bin counts. The block fits the basis coefficients by Poisson maximum-likelihood Fisher scoring (a Newton iteration with the expected Fisher matrix), three passes per ray, starting from the pixel's result of the previous view. The block is ``harissa_bde``, one flat level in ASAP7 at 900 MHz, with sixteen ``fakeram7_256x256`` and six ``fakeram_256x64`` memories and the receive PHY ``serdes_rx_phy`` as a black box.

The bit-exact reference model (``model/bde_model.py``) is the numeric part of this specification. Every rounding below is written out there in integer arithmetic, and the RTL, the testbench vectors and the model agree to the bit.

Function
--------

For coefficients a\ :sub:`k` (k = 0 to 2) and energy samples e (0 to 31), the expected count of bin b (0 to 3) is

    λ\ :sub:`b` = Σ\ :sub:`e` S\ :sub:`b`\ (e) · 2^(−Σ\ :sub:`k` a\ :sub:`k` m\ :sub:`k`\ (e))

where S is the pixel's calibrated spectral response and m\ :sub:`k`\ (e) = μ\ :sub:`k`\ (e) log\ :sub:`2` e is the basis table. A pass evaluates λ\ :sub:`b` and D\ :sub:`bk` = Σ\ :sub:`e` S\ :sub:`b` m\ :sub:`k` 2^(−A) for the current coefficients, forms the gradient and Fisher matrix of the Poisson log-likelihood

    g\ :sub:`k` = Σ\ :sub:`b` (n\ :sub:`b` − λ\ :sub:`b`) D\ :sub:`bk` / λ\ :sub:`b`,   F\ :sub:`kl` = Σ\ :sub:`b` D\ :sub:`bk` D\ :sub:`bl` / λ\ :sub:`b`

and updates a ← a − F\ :sup:`−1` g / ln 2, because ∂λ\ :sub:`b`/∂a\ :sub:`k` = −ln 2 · D\ :sub:`bk`. After the third pass the coefficients leave with the diagonal of the inverse Fisher information, (F\ :sup:`−1`)\ :sub:`kk` / ln² 2, as variances.

Pipeline and slot order
-----------------------

``PRODUCTS_PER_CYCLE`` (P) is 8. One energy sample needs 16 response products (four bins by the expected count and three derivatives), so the lane issues one sample every two cycles and a pass of 32 samples takes 64 cycles. Two rays are in flight, A (even pixel) and B (odd pixel). A slot is two cycles, and the lane issues the slots of a pair in this order:

    A0 ... A30, B0, A31, B1 ... B31, A'0 ... A'30, B'0, A'31, B'1 ... B'31, A''0 ...

where Ai is sample i of A's pass and a prime marks the next pass. A's last sample of a pass is in slot 32 and its next pass starts in slot 64; B's last is in slot 63 and its next starts in slot 95. Each ray therefore issues its next pass exactly 64 cycles after its last sample, which is the specification's loop limit. Three passes of both rays take 192 slots, so a pair takes 384 cycles and one ray leaves every 192 cycles. A view of 256 pairs takes 98,304 cycles (109.2 µs), against 111.1 µs per view at 9 kHz.

The two rays' passes overlap by one slot, so the lane keeps one set of 16 accumulators for each ray. The loop datapath reads a ray's finished set while the lane works on the other ray.

Newton loop budget
~~~~~~~~~~~~~~~~~~

The coefficients of a pass must be in the ray's context register when its first sample issues. Every stage is counted from the issue of the ray's last sample (cycle 0), with a stage per row of the dependency chain below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Chain
     - Budget
     - Built
   * - Lane drain
     - issue register and basis read; a·m Booth tree; compress and low add; high add and clamp; exponential table; interpolation tree; 24-bit add and shift; weight trees; weight adds; response product tree; product add; accumulate the first half; accumulate the second half
     - 13
     - 13
   * - Bin stage
     - block shifts (OR and encode, shift and normalise: 2); ratio scale (1, beside the reciprocal seeds); reciprocal seed, one bin per cycle (3); ratio products (4 issue cycles); Fisher products, summed in place in the multipliers (4 issue cycles); the gradient products overlap the solver's first cycles
     - 17
     - 11
   * - Solver
     - Fisher scale (1); cofactor products with the difference summed in place (2); cofactor block shift (1); determinant across two merged multipliers and adjugate products (3); normalisation (1); reciprocal (2); step products (2); shift, clamp, add and saturate, variance codes (3); output register (1)
     - 21
     - 16
   * - Hand-off
     - solver output register to the sequencer's register, then the ray's context register
     - 2
     - 2
   * - Margin
     -
     - 11
     - 22
   * - Total
     -
     - 64
     - 42

The built column is the RTL's fixed latency: the lane raises ``pass_done`` 13 cycles after a pass's last issue, the loop datapath returns the update 27 cycles after ``pass_done``, and the sequencer writes it into the context two cycles later. The bin stage and the solver beat their budget rows because the pool's multipliers accumulate in carry-save form, so a sum of products costs no separate adder cycle, and because the reciprocal needs no Newton-Raphson step (see Reciprocal).

The testbench reads the measured figure from ``LOOP_STATUS`` at the end of the workload. The bin stage and the solver of one ray run between cycles 13 and 40 after its last issue, and the other ray's last issue comes 62 or 66 cycles later, so the two rays never need the shared multipliers at once.

Numerics
--------

Stored and computed quantities
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Values are unsigned (U) or two's complement (S) with the given number of integer and fraction bits.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Notes
   * - Count n\ :sub:`b`
     - U16.0
     - 65,535 flags the ray as saturated
   * - Response S\ :sub:`b`\ (e)
     - U12.4
     - counts per energy sample
   * - Basis value m\ :sub:`k`\ (e)
     - U4.12
     - μ log\ :sub:`2` e in the coefficients' unit
   * - Coefficient a\ :sub:`k`
     - S7.13 (20 bits)
     - saturates at the format's range
   * - Attenuation A
     - U5.16
     - Σ a m, floored to 16 fraction bits, clamped to [0, 32)
   * - Transmission t
     - U1.23
     - 2^(−A)
   * - Weights w
     - U1.23
     - w\ :sub:`0` = t, w\ :sub:`k+1` = ⌊t m\ :sub:`k` / 2\ :sup:`16`⌋ (t m / 16)
   * - Accumulators
     - U17.27 (44 bits)
     - 16 per ray: λ\ :sub:`b` and D\ :sub:`bk`/16
   * - Block-scaled λ, n
     - U23 with a shared shift s
     - s makes the largest of all λ\ :sub:`b` and n\ :sub:`b` fit in 23 bits
   * - Block-scaled D
     - U23 with a shared shift t
     - t makes the largest D\ :sub:`bk` fit in 23 bits
   * - Residual r\ :sub:`b`
     - S24
     - on the scale of λ, six bits higher (q = 6) when every residual fits in 18 bits
   * - Ratio E\ :sub:`bk`
     - U0.24
     - D\ :sub:`bk` / (16 λ\ :sub:`b`) times 2\ :sup:`ρ`, the largest of the bins in use 23 or 24 bits long
   * - Fisher F
     - U24
     - Σ D E taken at bit 25, or at bit 23 (f = 2) when every sum is below 2\ :sup:`47`
   * - Gradient g
     - S24
     - Σ E r taken at bit 26
   * - Cofactors
     - S48, then S24 with a shared shift
     -
   * - Determinant, adjugate times gradient
     - S50
     -
   * - Step
     - S7.13, clamped to ±4.0
     -
   * - Variance code
     - 16 bits: exponent [15:10], mantissa [9:0]
     - value (1024 + mantissa) · 2^(exponent − 48); code 0 is zero, 0xFFFF is saturated or failed

Exponential
~~~~~~~~~~~

t = 2^(−A) is split into the integer part I (A bits 20:16), a table index i (bits 15:9) and an interpolation fraction f (bits 8:0). A table holds T[i] = round(2\ :sup:`23` · 2^(−i/128)) for i = 0 to 128, and t = (T[i] − ⌊((T[i] − T[i+1]) f + 256) / 512⌋) >> I. Linear interpolation over steps of 1/128 has a relative error below (ln 2 / 128)\ :sup:`2` / 8 = 3.7·10\ :sup:`−6`, about one LSB of the 23-bit result, which is well below the Poisson noise of any count. A ≥ 24 gives t = 0.

Reciprocal
~~~~~~~~~~

The reciprocal unit takes a value normalised to [2\ :sup:`23`, 2\ :sup:`24`) and returns y ≈ 2\ :sup:`47` / x from a 129-entry table R[i] = min(2\ :sup:`24` − 1, round(2\ :sup:`47` / (2\ :sup:`23` + 2\ :sup:`16` i))) with linear interpolation on bits 15:7 of x. The chord overestimates 1/x by at most 2\ :sup:`−16` relative. No Newton-Raphson step follows the seed. A relative error ε in E or in the step scales each gradient term and the step length by 1 + ε. The fixed point of the iteration (g = 0) then moves by about ε times the noise-limited standard deviation of the coefficients, and the step length error only slows convergence by ε. At ε = 2\ :sup:`−16` both are negligible, and the two Newton-Raphson steps that a 24-bit result would need would add 10 cycles to the loop.

Lane
~~~~

For each sample the lane forms A from the ray's coefficients (a\ :sub:`2` taken as 0 in two-basis mode), t, the three weights (w\ :sub:`3` = 0 in two-basis mode) and the 16 products S\ :sub:`b` · w\ :sub:`j`, and adds them to the ray's accumulators, which the first sample of a pass overwrites. The products are 40 bits and 32 of them stay below 2\ :sup:`44`. The accumulator adders are Brent-Kung prefix adders (``bde_adder``). Parallel Prefix Networks (Classic Prefix Network Architectures) gives Brent-Kung 2 log\ :sub:`2` n − 1 levels and about 2n operators with minimum wiring, against log\ :sub:`2` n levels and n log\ :sub:`2` n operators with maximum wiring for Kogge-Stone. Brent-Kung Adder: Principles and Applications (Principles and Mechanisms) notes that Kogge-Stone's long wires dominate its delay at large widths. Each accumulator is updated once every two cycles, so the 11 prefix levels of a 44-bit Brent-Kung tree fit with room, and 16 accumulators per ray under the calibration field's edge favour the tree with the fewest wires.

Bin stage
~~~~~~~~~

1. s = max(0, bitlength(OR of all λ\ :sub:`b` and n\ :sub:`b` · 2\ :sup:`27`) − 23), and λ and n · 2\ :sup:`27` are shifted right by s. t = max(0, bitlength(OR of all D\ :sub:`bk`) − 23), and D is shifted right by t. The derivatives take a shift of their own because they lie 2 to 6 bits below the expected counts, which would cost them those bits.
2. Residual r\ :sub:`b` = ⌊(n\ :sub:`b` − λ\ :sub:`b`) · 94,548 / 2\ :sup:`17`⌋, which carries the factor 1/(2 ln 2) of the step. When every r\ :sub:`b` fits in 18 signed bits, all are shifted left by q = 6, otherwise q = 0. Near the solution the residuals are small, and without q the gradient would keep only a few bits, too few to steer the fit along the weakly determined direction of a three-basis fit.
3. A bin whose shifted λ is 0 is left out: its ratios are 0. This is the zero-divisor rule.
4. For each bin in use with a non-zero derivative, the gap is the top bit index of its λ less t and less the top bit index of the OR of its three shifted derivatives. The ratio scale is ρ = (smallest gap) − 1, and 15 when no bin counts. Each bin's λ is normalised by a left shift z to [2\ :sup:`23`, 2\ :sup:`24`) and y is its reciprocal. Its derivatives are shifted right by h = (top bit index of λ) − t − ρ − 1 out of a window 22 bits up, x\ :sub:`bk` = ⌊D\ :sub:`bk` · 2\ :sup:`22 − h`⌋ < 2\ :sup:`23`, and E\ :sub:`bk` = ⌊x\ :sub:`bk` · y / 2\ :sup:`23`⌋, which is D\ :sub:`bk` / (16 λ\ :sub:`b`) · 2\ :sup:`24 + ρ` and below 2\ :sup:`24`. The scale gives the largest ratio 23 or 24 bits, where the plain quotient had 20 to 22.
5. F\ :sub:`kl` = ⌊Σ\ :sub:`b` D\ :sub:`bk` E\ :sub:`bl` / 2\ :sup:`25 − f`⌋ for k ≤ l, and g\ :sub:`k` = ⌊Σ\ :sub:`b` E\ :sub:`bk` r\ :sub:`b` / 2\ :sup:`26`⌋.

That is 12 ratio products, 24 Fisher products and 12 gradient products, with 4 residual products.

Solver
~~~~~~

1. In two-basis mode F\ :sub:`02` = F\ :sub:`12` = 0, F\ :sub:`22` = 2\ :sup:`23` (with f = 0) and g\ :sub:`2` = 0, so the top-left block of the adjugate is the 2 by 2 inverse and the third step is 0.
2. The six cofactors of the symmetric matrix (12 products) are shifted right by a shared amount so that the largest fits in 24 signed bits.
3. det = Σ\ :sub:`j` F\ :sub:`0j` C\ :sub:`0j` and u\ :sub:`k` = Σ\ :sub:`j` C\ :sub:`kj` g\ :sub:`j` (12 products).
4. If det ≤ 0 the pass fails: the coefficients are kept and the ray is marked ``failed``.
5. det is normalised to 24 bits (length L), u to 24 signed bits by a shared shift v, and y is the reciprocal of the normalised det. The step is −⌊u\ :sub:`k` y / 2\ :sup:`12 + L − v − s + t + q − f`⌋, clamped to ±4.0 (±2\ :sup:`15`), and saturates with the sign of the product when the shift is negative. The block shifts and scales of F and g differ, and the shift undoes the difference.
6. a\ :sub:`k` + step saturates to the S7.13 range; in two-basis mode a\ :sub:`2` is 0.
7. Variances: v = C\ :sub:`kk` y is normalised to 24 bits and multiplied by round(2\ :sup:`22` / ln² 2) = 8,729,894, and the 11 leading bits of that product give the mantissa. The exponent follows from the lengths of both products, t − ρ − f and L, as in the model. A non-positive C\ :sub:`kk` gives code 0.

Accuracy of the variances
~~~~~~~~~~~~~~~~~~~~~~~~~

The basis functions of a realistic three-basis table are nearly collinear over the spectrum, so F of a three-basis ray has a condition number κ (largest over smallest eigenvalue) of 10\ :sup:`3` to 1.5·10\ :sup:`5`. An error δF in F changes (F\ :sup:`−1`)\ :sub:`kk` by −(F\ :sup:`−1` δF F\ :sup:`−1`)\ :sub:`kk`, which relative to (F\ :sup:`−1`)\ :sub:`kk` is at most ‖δF‖ / λ\ :sub:`min` = κ ‖δF‖ / λ\ :sub:`max` to first order. Every element of F carries the floor of its own sum and the floors of the derivatives and ratios that it is made of, each a few units of its last place at most, and the cofactors' shared shift puts an error of the same order into the determinant. The largest element of F has 22 bits or more: D and E fill their 23 and 24 bits, and F is taken two bits lower whenever its sums allow. Since λ\ :sub:`max` is at least that element, the relative error of a variance is of the order of κ · 2\ :sup:`−22` times a small constant. The per-bin errors of the reciprocal (2\ :sup:`−16`) and of the normalised λ scale F as a whole, not its smallest eigenvalue, and the code's 10-bit mantissa truncates by less than 2\ :sup:`−10`. Together these stay below 2\ :sup:`−9`.

We state the accuracy as follows: each variance of a ray whose fit has converged, so that its last pass is at its solution, and whose F is positive definite lies within 2\ :sup:`−9` + κ · 2\ :sup:`−21` of (F\ :sup:`−1`)\ :sub:`kk` / ln² 2 at the coefficients of its last pass. A ray whose last pass is far from its solution, with expected counts small against its counts, can miss the bound: there t keeps 23 − I bits after its shift by A's integer part I, the weights t m / 2\ :sup:`16` fewer, and λ loses bits to the block shift s that it shares with the counts, none of which the argument above counts. The constant comes from that argument with λ\ :sub:`max` at least 2\ :sup:`21` (F's largest element at 22 bits) and an error of one unit of F's last place in the first-order term, and it is not proved. ``make numerics`` holds the model to the bound on three-basis pixels of a water, bone and iodine-like basis near their solution (runs/023): the thick pixel's largest error is 0.89% at κ = 1.6·10\ :sup:`5`, and over a 512-pixel view the largest error is 2.35% and the worst ray uses 30% of its bound. The loop unit bench holds the RTL to the model on the passes of those pixels. Two-basis fits are not compared with floating point.

Failed rays and bounds
~~~~~~~~~~~~~~~~~~~~~~

A pixel whose counts are all zero (beam off or fully shadowed) is pushed towards high attenuation by every step, at most 4.0 per pass. Either the transmission underflows for every energy, so that all bins are left out, F is zero and the ray is marked ``failed``, or the coefficients saturate at the top of their range. A failed ray reports its last coefficients with the ``failed`` flag and variance codes 0xFFFF, and its previous-result entry is written as zero. When counts return to a pixel whose coefficients saturated, the expected counts at the saturated start are negligible against the counts, the block shift leaves them at zero, every bin is left out and the first pass fails, so the pixel again restarts from zero. In both cases no pixel keeps a state from which no step can leave. The step clamp and the coefficient range keep A within the exponential's input range, where the attenuation clamp at 32 applies.

Apart from these, a pass fails only when F as rounded is not positive definite. With its elements at 22 bits or more (see Accuracy of the variances), that takes a condition number of the order of 10\ :sup:`6`, far beyond that of a realistic basis. Such a ray restarts from zero in the next view.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Count
     - Organisation
   * - Spectral response
     - ``fakeram7_256x256``
     - 16
     - energy group g (4 energies) by pixel half h; word = pixel / 2; 256 bits = 4 energies × 4 bins × 16 bits, energy j of the group in bits 64 j + 63 : 64 j, bin b in bits 16 b + 15 : 16 b of that
   * - Counts
     - ``fakeram_256x64``
     - 4
     - two buffers by two halves; word = pixel / 2, bin b in bits 16 b + 15 : 16 b
   * - Previous results
     - ``fakeram_256x64``
     - 2
     - two halves; word = pixel / 2, a0 in bits 19:0, a1 in 39:20, a2 in 59:40

The pixel half is bit 0 of the pixel index, so the two rays of a pair always use different macros. Calibration channel c (0 to 3) owns groups c and c + 4 in both halves. Consecutive groups of a pass fall in different channels: a channel loads its 256-bit line register once per group, the lane reads one energy (64 bits) from it every two cycles, and the next group's line is read by the next channel while the current one is consumed. A new line leaves some channel every eight cycles, and only the four channels' 64-bit buses leave the field. A channel's line register is in use from its load to the last read of its group, about 12 cycles out of every 32 while the engine runs. AXI reads and writes use it as a read-modify-write buffer in the remaining cycles (at least 18 free cycles per 32), because the macros have no write mask. A macro's read data is unknown in a cycle without a read, so it is captured in the cycle after each read and never used later.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``core_clk``
     - port ``core_clk``
     - 1.111 ns
     - engine, registers, every memory
   * - ``axi_clk``
     - port ``axi_clk``
     - 2.222 ns
     - AXI slave; timed with ``core_clk``, no synchronizers
   * - ``phy_rx_clk``
     - pin ``u_phy/rx_clk``
     - 16 ns
     - receiver and FIFO write side; asynchronous
   * - ``scan_clk``
     - port ``core_clk`` in mode ``shift``
     - 10 ns
     - every scan flip-flop; ``bde_clk_mux`` puts the AXI and receiver domains on it when ``scan_mode`` is 1

The core and AXI domains exchange every access through a request toggle held until acknowledged, so neither side needs to know which core edge is aligned with ``axi_clk``. Each side ignores the other's toggle while the other is in reset and copies it while it is itself in reset. The receiver domain is reset by the core reset and by ``link_run`` = 0, through a reset synchronizer on ``phy_rx_clk``. The PHY runs ``rx_clk`` from its reference clock whether or not it is locked. The core keeps the FIFO's read side empty until the receiver's "ready" flag arrives through a synchronizer, so the two pointers are never reset apart. A loss of lock does not reset the receiver: the words are gated with the synchronized lock and an abort mark tells the core to drop the open frame.

Modes are ``func`` and ``shift``. In ``shift`` the 16 chains shift at 100 MHz with every domain on ``scan_clk``; the PHY is not scanned. Flip-flops use synchronous reset from their domain's tree, because ASAP7 has no scan flip-flop with an asynchronous reset; only the reset synchronizers have asynchronous resets, and they are not scanned.

Size
----

The specification estimated the block at about 52,000 cells. The first synthesis of the full RTL at P = 8 gave 73,838 cells, 12,196 of them registers, with 10,845 µm² of cell area (runs/001, commit 870effd), and that count is the planned size from then on. The design was neither cut to come near the estimate nor padded, and the outline follows from this synthesis (see Floorplan).

Most of the difference lies in the units that came out larger than estimated:

- the loop pool's eight 25 by 25 bit multipliers, about 2,080 cells each;
- the lane's response product multipliers and its 32 accumulators of 44 bits, 16 for each ray in flight;
- the result buffer and the skid buffer behind the port registers, 715 flip-flops together.

P = 4, counted but not built, gives 69,037 cells, because the loop datapath, the accumulators and the memories do not scale with P. After scan stitching, the clock tree and repair, the routed design has 84,031 placed cells (runs/008, run ``rel1``, commit d735b17).

The ``cells`` value of the locked limits, 104,000, is twice the first estimate. It is a ceiling and states no planned size. The sign-off size check, which counts the synthesized cells with buffers and ties aside, passed at 73,647 (runs/008).

Floorplan
---------

The outline follows from the synthesized cell area: free area = cell area / 0.52, die area = free area + macros + halos + the PHY keep-out, width = 1.25 × height. Halos are counted as drawn, clipped to the die and merged where they overlap, by the same script that checks the placed design. The calibration field, two rows of eight 256x256 macros, lies flush with the west, north and east edges in four channels. In each channel the west column (MY) holds group c and the east column (R0) group c + 4, with the strip between them, and the upper row is mirrored in y (R180 and MX) so that the clock and address pins meet near the field's mid-line. The logic band below the field holds, from west to east, the PHY and its 8 µm keep-out, the receiver and FIFO, the four count macros and the AXI block, the lane, the bin stage and solver with the two previous-result macros, and the result port registers at the east edge. The die size, strip width and band height are recorded in runs/ from the first floorplan. The core, and with it the rows, stops one row (0.27 µm) inside the die's south and north edges, so that no rail lies on the die edge; the field's two rows stand 144 nm or more apart, with the lower row's edge at least 36 nm above a row boundary, so that neither the memories' wide M4 obstructions nor the rails come within spacing of each other.

Over the memories M1 to M4 are obstructed and M5 and M7 run north to south, so a wire between channels has only M6 and crosses every channel on its way. During global placement each channel is therefore an exclusive region for its own calibration bank: the bank's registers and every gate whose loads, up to the next register, memory or port, lie in that bank alone (1,715 or 1,716 cells a bank, found from the netlist in ``flow/field.tcl``). Everything else is placed in the band, at a placement density of 0.68. The regions are removed before repair, so that repair, the clock tree and the ECO rounds can put buffers wherever their nets run. This took global route overflow from 381 to 99 tracks (runs/006).

The power grid is M1 and M2 rails, M5 and M6 straps every 5.4 µm, M7 straps every 20 µm, M8 straps 1.8 µm wide every 6 µm and M9 straps 1.8 µm wide every 20 µm from x = 49 µm. The first M9 strap is centred on the first whole micrometre that keeps its west edge out of the PHY's keep-out, which ends at x = 48 µm. The M1 to M7 grid stops at the keep-out's edge, since the PHY's halo covers it. Of the M8 straps, only those that cross the PHY's own M7 supply pins enter the keep-out, because they are the PHY's one connection to VDD and VSS. The pin stage cuts the others back to x = 48 µm. VDD and VSS are fed at M9 bump sites on every other strap of each rail, 40 µm apart, in rows every 40 µm from y = 20 µm. The pin stage lists them for sign-off, and the layout check compares that list with the sign-off configuration.

Clock tree
----------

The core clock enters on the south edge beside the PHY (``core_clk`` at x = 46.0 µm) and reaches every sink through one tree, which the tree builder makes in ``flow/cts.tcl``. In releases 1.0 and 1.1 the memories' clock pins are sinks of the register tree and are balanced with the flip-flops, so there is no separate macro tree; from revision 2.0 each memory is clocked through its own gate, tapped from the tree ahead of its registers (see Revision 2.0). Behind each clock gate the builder makes a subtree of its own.

No separate trunk was built. An earlier version of this plan carried the clock on a trunk of the project's own, east along the band and north up each of the four channels to the field's mid-line, with the result port registers tapped early. The builder's tree meets both targets without it, for three reasons:

- SLVT buffers with leaves of up to 32 sinks reach the farthest sinks, about half a millimetre from the pin, in seven or eight levels, 81.4 ps inside the insertion limit at SS;
- the builder balances every level from the pin, so the skew stays near half its limit at every corner and the memories' clock pins fall inside the spread of the flip-flops;
- the port budgets count from the registers' mean clock arrival (see Result port budget), so the result port registers need to sit near the mean, not early, and they do (within 4.1 ps).

Settings
~~~~~~~~

The builder's settings stand in ``flow/config.mk`` (CLOCK TREE).

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Buffers
     - ``BUFx4``, ``BUFx6f``, ``BUFx8``, ``BUFx12f``, ``BUFx16f``, ``BUFx24``, all SLVT
     - RVT buffers took 41 to 56 ps a level, and the first tree reached 383.7 to 404.6 ps (runs/003); see Budgets
   * - Skew bound
     - 40 ps
     - half of the 80 ps target, the other half kept for routing and legalization
   * - Slew bound
     - 60 ps at SS
     - the sign-off limit at register clock pins is 60 ps at TT, which the slow corner's aim leaves well under
   * - Leaf size
     - up to 32 sinks
     - the builder's own leaves of 13 to 14 sinks at a sharper slew aim needed eight levels before the leaves (runs/003)
   * - Wire model
     - clock wires on M5, 19 Ω/µm
     - the tree is routed on M5 and above; the platform's estimate of 51 Ω/µm overstates it

In runs/008 the builder placed 487 clock buffers, 423 of them leaf buffers, with seven or eight levels from the pin.

The AXI registers sit near their west port, and their tree alone reached them at 50.2 ps mean against the core's 161.7 ps (fast corner, estimated wires, runs/008). ``flow/cts.tcl`` therefore puts a chain of ``BUFx2`` SLVT cells ahead of the AXI clock mux and adds one at a time until the AXI tree's mean insertion is within 10 ps of the core tree's at the fast corner (``CTS_AXI_TOLERANCE``). In runs/008 the chain has twelve buffers and brought the AXI tree to 156.6 ps. Repair leaves the chain alone. Matching the two trees keeps the hold padding on the hand-over between the domains small, and the match is made at the fast corner because hold is timed there. Matched at the slow corner (runs/005) the chain's small cells sped up more than the core tree's long wires, and the AXI tree arrived 13.6 ps early at FF (runs/007).

Budgets
~~~~~~~

The specification allows 350 ps of insertion from the corner pin and 80 ps of skew over every core-clock sink, memory clock pins included, at each corner.

- Insertion. The farthest sinks lie up to 263 µm east and 248 µm north of the pin, about half a millimetre of wire. With leaves of up to 32 sinks the builder needs seven or eight levels for about 12,000 sinks, and a gated register has the clock gate as one more stage. With the 5% late derate, 350 ps leaves 333 ps of delay for nine stages, 37 ps for each stage with its wire. The RVT buffers' 41 to 56 ps a level did not fit. SLVT buffers did, at 235 to 268 ps on estimated wires (runs/003).
- Skew. The builder balances to 40 ps. The other 40 ps cover what the builder does not see, the routed wires against the M5 estimate and the legalization of its buffers.
- Port registers. Sign-off holds every port register within 5% of the period of its clock's mean arrival, 55.6 ps for ``core_clk`` and 111.1 ps for ``axi_clk``.

Result port budget
~~~~~~~~~~~~~~~~~~

The result stream has 610 ps of output delay outside the block (``constraints/func.sdc``), counted from the clock arrival at a register that sits at the registers' mean arrival, as the constraints are read again behind the tree. With 35 ps of setup uncertainty, 1,111 − 610 − 35 = 466 ps are left for the block. The late derate of 5% falls on the port register's clock and on the reference register's clock alike, so only their difference counts. The worst result output in runs/008 spends the budget as follows (``m_axis_res_tvalid``, func mode, SS, extracted parasitics). Sign-off's report gives the slack and the clock arrivals but not the path's stages, so the path is taken as a whole:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period less the output delay and the setup uncertainty
     - 466.0
   * - Port register's clock against the reference register's
     - −1.8
   * - Port register to the pin (clock to output, the reset gate that forces ``tvalid`` low, port buffer and wire), by difference
     - 228.0
   * - Slack
     - 239.8

Counted from the clock port's edge instead, as the earlier version of this plan had it, the 350 ps insertion with 5% OCV would take 367.5 ps and leave 98.5 ps for the 228.0 ps of this path, which is why that version tapped the port registers early. Because the budget counts from the mean arrival, the top balances its clock to the block's insertion (integration notes, Clocks).

Measured
~~~~~~~~

The figures below come from ``make clock-report`` on the routed DEF with extracted parasitics, over 11,923 core-clock sinks with 22 memory clock pins, and from the sign-off ``clocks`` check, both on the layout of runs/008 (run ``rel1``, commit d735b17). A sink's arrival in the clock report is its late arrival, derates included.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
     - Limit
   * - Insertion, latest sink
     - 268.6
     - 206.0
     - 174.6
     - 350
   * - Skew over all sinks
     - 36.9
     - 29.7
     - 28.5
     - 80
   * - Mean arrival
     - 249.2
     - 190.3
     - 157.9
     -
   * - Memory clock pins
     - 244.3 to 265.2
     - 188.3 to 205.3
     - 156.8 to 173.4
     -
   * - Result port registers, farthest from the mean
     - −4.1
     - −1.5
     - +2.1
     -
   * - AXI registers' mean arrival
     - 277.5
     - 204.1
     - 162.7
     -
   * - Port skew, ``core_clk`` (sign-off)
     - 10.8
     - 8.9
     - 8.9
     - 55.6
   * - Port skew, ``axi_clk`` (sign-off)
     - 0.8
     - 0.7
     - 0.7
     - 111.1

The clock slew at register clock pins is 44.4 ps at TT (sign-off, limit 60 ps), and 42.7 ps in the clock report. The AXI tree is matched at the fast corner and arrives 4.8 ps later than the core's mean at FF, 13.8 ps later at TT and 28.3 ps later at SS. Those paths are timed at every corner with the hand-over's own uncertainty (see Margins).

Power
-----

Sign-off's ``power`` check of runs/008 (run ``rel1``, repeated exactly by ``rel2``) gives 171.0 mW at TT on the workload, from the workload's activity on the routed netlist with extracted parasitics. Its table of every instance (``power/instances.tsv``) breaks the figure down as follows (mW).

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - Internal
     - Switching
     - Leakage
     - Stated power
     - In the figure
   * - Standard cells
     - 84,031
     - 11.88
     - 4.84
     - 0.14
     -
     - 16.86
   * - ``fakeram7_256x256``
     - 16
     - 38.71
     - 0.09
     - 2.06
     - 80.0
     - 120.86
   * - ``fakeram_256x64``
     - 6
     - 14.52
     - 0.00
     - 0.77
     - 12.0
     - 27.29
   * - ``serdes_rx_phy``
     - 1
     - 0.00
     - 0.00
     - 3.00
     - 3.0
     - 6.00
   * - Total
     -
     - 65.10
     - 4.93
     - 5.98
     - 95.0
     - 171.01

Sign-off reports the Liberty power of every instance as internal, switching and leakage power (76.0 mW together), the standard cells by kind (clock 5.12, sequential 9.88, combinational 1.86 mW) and the memories and the PHY as ``macro_power_mw``, 154.1 mW. The stated power of the locked limits (``[power] macro_mw``: 5 mW a 256x256 memory, 2 mW a 256x64 memory, 3 mW the PHY) is added to each instance on top of what its Liberty view gives, as the sign-off command's description of that table says. The memories' views give about 2.55 mW each, of either size (2.42 mW internal, 0.13 mW leakage), and the PHY's own view states its 3 mW draw as leakage.

The memories and the PHY are therefore counted twice. Of the 154.1 mW, 95.0 mW is the stated power and 59.1 mW is the same instances' Liberty power (56.1 mW for the memories, 3.0 mW for the PHY). With the memories and the PHY at the specification's figures alone, the block draws 16.9 + 95.0 = 111.9 mW on the workload, 160 mA at 0.70 V instead of 244 mA.

The static drop analysis (sign-off ``ir``) takes the same table. It loads every standard cell with its own power where it stands, each 256x256 memory with 7.55 mW, each 256x64 memory with 4.55 mW and the PHY with 6.0 mW, on VDD and again on VSS, and feeds each rail at its 42 bump sites. The PHY's 8 mW on its own pair are not in it. The grid is a linear network, and every load is at or above the current that the specification's power would give, so the drops below are upper bounds of the drop at the specification's memory and PHY power. That drop was not analysed.

Margins
-------

Timing repair
~~~~~~~~~~~~~

Setup is checked with 35 ps of uncertainty and hold with 10 ps, as the specification asks. Between ``core_clk`` and ``axi_clk`` both grow by 30 ps (65 ps and 40 ps), the skew that integration may leave between the two clock ports in either direction. Repair adds the margins below on top of these.

.. list-table::
   :header-rows: 1

   * - Margin
     - Value
     - Where
     - Reason
   * - Setup (``SETUP_SLACK_MARGIN``)
     - 0 ps
     - repair after the tree and in the ECO rounds
     - the uncertainty already covers it
   * - Hold after the tree (``HOLD_SLACK_MARGIN``)
     - 5 ps
     - repair after the tree at both corners in func, then under the shift constraints
     - a small margin against estimated wires, which routing does not fully keep
   * - Hold in the ECO rounds (``ECO_HOLD_MARGIN``)
     - 3 ps
     - each mode on the routed, filled database, timed on its own extraction
     - covers the difference between this extraction and sign-off's
   * - Slew and capacitance (``SLEW_MARGIN``, ``CAP_MARGIN``)
     - 20%
     - repair after the tree
     - the routed ``scan_mode`` tree came out 10% over the slew limit that repair had met on estimated wires (runs/004)

The 5 ps before routing does not hold after it. The first routed design still missed shift hold by up to 14 ps at FF (runs/004), and a margin of 25 ps before routing took 7,036 hold buffers (runs/005). Hold is therefore repaired again after routing, on extracted wires, with the constraints read again over them as sign-off reads them. In runs/008 the func round took −2.12 ps to +3.28 ps with 8 hold buffers, and the shift round found +3.28 ps and changed nothing. The memories' inputs need about 50 ps of hold at every corner, so the HB delay cells, which the platform bars, are freed for hold repair.

Every hold repair, after the tree, on global routes and in the ECO rounds, mends only the ends that miss its margin. The router's repair otherwise also pads ends that already meet it, and that padding was most of the 4,984 hold buffers of runs/005 (runs/007). With this and the AXI chain matched at the fast corner, the layout of runs/008 carries 1,432 hold buffers: 837 after the tree, 111 in shift mode, 476 on global routes and 8 in the ECO rounds (runs/007).

Sign-off on runs/008 (run ``rel1``, commit d735b17) found +37.2 ps of setup slack (func SS, ``axi_rst_n`` to ``s_axil_rvalid``), +66.7 ps from register to register, and +2.3 ps of hold (FF, ``u_cal_bank3.line[237]`` to ``wd_in[237]`` of its memory, in both modes). The worst slew is 265 ps at SS, against 320 ps.

The sign-off hold margin is thin. The ECO rounds repair up to 3 ps on their own extraction, and sign-off's extraction differs from it by a few ps. In runs/007 sign-off put an AXI leaf 3.8 ps later than the ECO round did, far more than the 0.06 ps that runs/005 saw on a register path. A 7 ps ECO margin gave +3.7 ps for 126 more hold buffers on the design of runs/005 (runs/007), and the margin was left at 3 ps.

Static drop
~~~~~~~~~~~

The specification allows 3% of static drop on each rail, 21.0 mV of the 0.70 V supply. VDD and VSS are fed at M9 bump sites on every other M9 strap of their rail, 40 µm apart, in six rows 40 µm apart from y = 20 µm. The VDD sites stand at x = 59 to 299 µm and the VSS sites at x = 49 to 289 µm, 42 sites on each rail. The M9 straps start at x = 49 µm, east of the PHY's keep-out, so the field's west column, the PHY and the west end of the band draw through M8 alone. That region set the grid: at 1.6 µm every 10 µm M8 left 5.5% of drop at the PHY (runs/004), and at 1.8 µm every 6 µm it holds the worst drop inside the budget.

The drop analysis takes the workload's power at TT, 118.2 mW in run ``ko1`` (runs/022), in which the memories and the PHY count with both their Liberty power and their stated power (see Power). That is 169 mA at 0.70 V, about 4.0 mA a site. Sign-off ``ir`` on the layout of run ``ko1`` found:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
     - Left of the 3%
   * - VDD
     - 2.22% (15.5 mV)
     - at the PHY, (17.5, 30) µm
     - 0.78% (5.5 mV)
   * - VSS
     - 1.56% (10.9 mV)
     - at the PHY, (22.5, 30) µm
     - 1.44% (10.1 mV)

What is left of each rail's 3% is the share for the levels above the block. Both figures rest on the memories' and the PHY's stated power and are estimates, and because those instances count twice they are upper bounds.

Port budgets
~~~~~~~~~~~~

Every port budget counts from the mean clock arrival of its domain's registers at each corner, because the constraints are read again behind the tree. Minimum delays are 0 on every port. The drivers and loads are the same in both modes: ``BUFx2_ASAP7_75t_R`` on every data input, ``BUFx4_ASAP7_75t_R`` on the clock ports and 10 fF on every output.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Delay outside (in, out)
     - Left in the block
     - Worst slack, setup and hold (runs/008)
   * - AXI4-Lite inputs
     - ``axi_clk``
     - 1,000 ps (specification)
     - 1,187 ps less the setup time
     - +742.9 ps (SS), +25.2 ps (FF)
   * - AXI4-Lite outputs
     - ``axi_clk``
     - 1,000 ps
     - 1,187 ps
     - +970.6 ps (SS), +60.1 ps (FF)
   * - ``m_axis_res_tready``
     - ``core_clk``
     - 610 ps (specification)
     - 466 ps less the setup time
     - +149.5 ps (SS), +28.0 ps (FF)
   * - Result outputs
     - ``core_clk``
     - 610 ps
     - 466 ps
     - setup in Result port budget, +53.6 ps (FF)
   * - ``scan_in`` in func
     - ``core_clk``
     - 278 ps, a quarter of the period
     - 798 ps less the setup time
     - +413.3 ps (SS), +15.5 ps (FF)
   * - Every timed port in shift
     - ``scan_clk``
     - 2,500 ps, a quarter of the shift period
     - 7,465 ps
     - +4,491.2 ps (SS, ``scan_mode`` to ``scan_out[12]``), +15.4 ps (FF)
   * - ``axi_rst_n`` to the AXI ready and valid outputs
     - asynchronous
     - 1,000 ps of output delay within 1,111 ps
     - 111 ps
     - the worst setup path of the block (Timing repair)
   * - ``core_rst_n`` to ``m_axis_res_tvalid``
     - asynchronous
     - 610 ps of output delay within 1,111 ps
     - 501 ps
     - +150.7 ps (SS)

The ``scan_out`` ports also carry 278 ps in func, but they are held low there through their AND with ``scan_mode``, so no path reaches them. The raw resets also reach the reset synchronizers within 1,111 ps, and the PHY's lock, status, configuration and link reset are bounded to 1,111 ps in the same way (``constraints/func.sdc``). The slack figures are read from sign-off's timing of runs/008 (run ``rel1``, commit d735b17), in both modes and at all three corners, as the worst endpoint whose worst path starts or ends at a port of the interface.

RTL freeze
----------

The RTL is frozen at commit 73eb012 and is the same in the design of runs/008 (commit d735b17) and in release 1.0 (commit b8359fb, signed off in runs/009). The outline that the 52% rule gave is fixed in ``flow/outline.mk``: die 309.474 x 247.590 µm (76,622.7 µm²), from 11,733.7 µm² of start cells (runs/002, measured again in runs/005). A later RTL change needs a reason from a report, a review or a failing test, and is recorded in runs/. Revision 2.0 changes the RTL for two reasons, release 1.1's ``RAY_FLAGS`` joining the source and the memories' clock power in sign-off's power report, and its RTL is frozen at commit f1f39f2, where the gated memories passed the bench; the outline stays as frozen. Revision 3.0 changes it for one reason, the link start's wait at 1 GHz (design review, SG-3), and its RTL is frozen at commit cbc53e1, where the bench passed in both grades. No pipeline stage was added (Revision 3.0).


ECO: RAY_FLAGS
--------------

Release 1.1 adds one register, ``RAY_FLAGS`` at 0x00028 (ports and registers, Address map), as a functional ECO on the routed and filled database of release 1.0. Release 1.0's RTL, constraints and flow stay as released, and make still rebuilds its database unchanged at 4 threads. The change is a set of patches in ``eco/ray_flags`` (RTL, bench, model, unit benches), which ``make eco-copy`` applies to a copy under ``build/eco/ray_flags``; the copy's cases are written again by its patched model, and ``make eco-synth`` synthesizes it with the settings of 1.0.

In the RTL, ``bde_out`` registers the ``failed`` and ``saturated`` bits (bits 60 and 62) of every beat 0 that is transferred at the result port, and ``bde_axil`` counts them in two 16-bit saturating fields beside its read path. The flags are registered because the result port's logic sits at the east edge and the AXI slave beside the west edge: in an unregistered first version the path from ``m_axis_res_tready`` to the counters crossed the die and kept +4.7 ps of setup at SS, with the counters on the far side.

Estimate
~~~~~~~~

The estimate of the cells added is 1,450: the 1,307 cells that ``make eco-cones`` finds in the changed cones before any layout (34 of them flip-flops), and about 140 for tap buffers, repair and hold buffers. The sign-off configuration's goal allows twice that (``signoff/harissa_bde_ray_flags.toml``). A first estimate of 450, for the counters and a read leg alone, missed that synthesis restructures the whole read multiplexer once a word joins the map (runs/010).

Cones
~~~~~

``scripts/eco_cones.py`` compares the routed netlist of release 1.0 with the synthesized netlist of the patched copy. The start side must be the routed netlist, not release 1.0's synthesized one: repair in the layout rewrites logic, so a net of the routed database can carry another function than the synthesized net of the same name. The first insertion took its start nets from the synthesized netlist, and one of them, the inverted core reset that feeds the new flags, had become its complement behind an inverter chain of repair; sign-off's equivalence and gate-level checks failed on all 68 changed registers (runs/010). Registers are matched by name; the changed ones are the new registers and those whose next-state function differs, found by simulating both netlists on 32,768 patterns with biased values (rare and common bits, small and nearly full buses). Each net of the new netlist is matched to a net of the old one with the same values and the same support; a net that is nearly constant must also be proved equal by exhaustive evaluation over at most 22 inputs. Unmatched nets and their driving cells form the cones. Matching by structure alone, or by value alone, gave false matches in earlier trials, which is why both are required.

The result: 34 registers added (the 32 counter bits and the two registered flags), 34 register inputs changed (``u_axil.response[1:0]`` and ``u_axil.response_data[31:0]``, the AXI read response), and 1,307 new cells. The read path is restructured by synthesis once a word is added to the map, so most of the new cells are the read multiplexer and its decoding rather than the counters.

Insertion
~~~~~~~~~

``flow/eco_insert.tcl`` loads the routed, filled database of release 1.0 and takes out the fill. It creates the new cells and nets, reconnects the 34 changed register inputs, and removes every start cell that no longer drives anything (1,084 cells: the old read multiplexer and its repair buffers). A start net that lies within three gates of a port and that new gates tap gets a buffer of its own at its driver, which carries the new loads, so that the port's path gains one buffer input (5 nets: the result port's ``port_last``, the inverted ``port_data[60]`` and ``[62]``, the gate that joins ``m_axis_res_tready`` and ``port_valid``, and ``u_count.armed``). Each new gate starts at the mean position of the pins that it connects to, and each new flip-flop at the mean of its inputs alone, refined in 20 passes, so that the counters land beside the AXI read path and the registered flags beside the result port, from which they cross to the counters in a cycle of their own. Without the tap buffers and with the flags between the port and the counters, the result port's outputs came out 42 to 58 ps slower at SS (runs/010). Legalization runs with every start cell locked; the stage checks that every start cell keeps its place, orientation and master, and stops otherwise.

Each new flip-flop is clocked from the leaf of the nearest existing ``core_clk`` flip-flop, with at most four new sinks per leaf, and the tree is not rebuilt. The counters went onto ten leaves of ``core_clk`` beside the AXI slave (``clknet_leaf_33``, ``35``, ``51`` to ``55``, ``63``, ``66`` and ``81``), and the two flags onto ``clknet_leaf_228`` beside the result buffer. Each new flip-flop is a scan flip-flop, inserted in the chain of that same nearest flip-flop, just ahead of it, with that flip-flop's scan enable. Repair then sizes and buffers the new cells only, with every start cell and net held, and incremental global and detailed routing route the changed nets.

Rounds
~~~~~~

Two rounds follow, in functional and then in shift mode (``flow/eco_round.tcl``). Each is timed on sign-off's own extraction of the layout before it: the SPEF that ``flow/views_parasitics.tcl`` writes for the views, which is the same extraction as sign-off's. A round repairs when setup is missed, a slew or capacitance limit is missed, or hold comes within 5 ps (``ECO_HOLD_TARGET``), with every start cell held, then legalizes, reroutes the changed nets and fills. Release 1.0's rounds kept 3 ps of hold on the router's own extraction, which reads some clock leaves a few ps earlier than sign-off's, and ended at +2.3 ps.

What it gave
~~~~~~~~~~~~

Sign-off's run ``eco6`` (runs/010, commit ea7f25c, the layout of 0d5c0f9): SIGNOFF PASS for ``signoff/harissa_bde_ray_flags.toml``. Against release 1.0's routed database the frozen check counts 1,369 cells added (1,307 of the patched netlist, 5 tap buffers, 57 from repair and hold, within the goal of 2,900), 1,084 removed, 0 resized, 0 moved and 4,524 nets rerouted. Setup stays at +37.2 ps (func SS, the path of release 1.0) and hold rose from +2.3 to +5.1 ps at FF, for 30 hold buffers in the rounds. Clock insertion and skew moved by under 1.3 ps (269.8 and 38.1 ps at SS), the 16 chains hold 761 to 780 flip-flops and all shift, and the abstract is identical to release 1.0's. The timing models moved by up to 8.3 ps at the result port (integration notes, Release 1.1).


Revision 2.0
------------

Revision 2.0 is the next base layout after release 1.1, made from a new synthesis, and its purpose is power. The memories' Liberty views charge 1.345 pJ on every clock edge whether or not the macro acts, 2.42 mW a memory at 900 MHz, and in release 1.1 that was 53.2 mW of the block's power, while each memory acts in about 1% of cycles or less. The RTL carries release 1.1's ``RAY_FLAGS`` in the source, and the outline stays as frozen. No spare cells are added.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each memory wrapper clocks its macro through a gate of its own (``bde_clk_gate`` with ``MACRO_PIN``), enabled by the wrapper's request ``ce``, a flop output of the unit, and held open by ``scan_en`` in shift mode. The gate latches ``ce`` while the clock is low and passes the edge at which the macro samples it, so the macro sees exactly the edges on which it acts. A write acts only with ``ce``. Between reads the macro's output holds, and nothing reads it then. After reset the request flops are 0, so no memory is clocked with an unknown request. The register banks' gates keep ``scan_mode`` as their test enable.

The gate is ``ICGx8DC``. An ``ICGx1`` on the 25 fF macro pin gives about 385 ps of slew at SS, beyond the memory view's 227 ps. From Liberty, with 27 fF of load, ``ICGx8DC`` takes 50.6 ps at SS and 25.2 ps at FF with 53 and 23 ps of slew. It is fixed beside its memory's clock pin before placement, 2.5 µm from it (``flow/memory_gates.tcl``), and drives the pin alone.

Each wrapper asserts at every falling edge of its clock that the macro received the rising edge before it exactly when the latched request was high in functional mode, and on every edge in shift mode. Cycles in which ``scan_en`` changes are left out.

Memory clock lead
~~~~~~~~~~~~~~~~~

Hold at the memory inputs binds at FF (50 ps of macro hold and 10 ps of uncertainty), and release 1.0 padded it with 928 hold buffers. The revision clocks each memory ahead of the registers that drive its inputs. The gates leave ``core_clk`` while the tree is built, so the builder neither balances them with the registers nor builds below them (``flow/memory_lead.tcl``). Each group of gates that stand together, a bank's four or a pair of band memories, then gets one branch buffer (``BUFx12f``), placed at a tap on the built tree and driving the branch's wire to the gates. The buffer keeps the gates' load off the tree, whose arrivals barely move, and its delay and the gate's take the place of the branch's leaf buffer. The tap is chosen on the tree's estimated wires so that the mean arrival of the registers that drive the group's memories leads the memories' arrival by ``MEMORY_LEAD_PS`` at FF, 12 ps. The routed leads come out 5 to 15 ps longer than that aim, and an aim of 20 ps took the skew at SS to 78.8 ps (runs/012).

The lead and the skew are measured by ``make clock-report`` over every core-clock sink, with the memory pins listed apart (run ``rec2``, runs/012):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew, every sink
     - Skew, registers alone
     - Memory pins
     - Memory lead
   * - SS
     - 278.9 ps
     - 58.8 ps
     - 39.3 ps
     - 220.1 to 256.2 ps
     - 6.3 to 38.2 ps
   * - TT
     - 221.0 ps
     - 56.7 ps
     - 40.2 ps
     - 164.3 to 198.4 ps
     - 5.0 to 29.3 ps
   * - FF
     - 189.8 ps
     - 56.6 ps
     - 42.8 ps
     - 133.2 to 166.0 ps
     - 5.3 to 26.5 ps

The memory clock slew is 26.8 ps at TT and 41.6 ps at SS. Hold buffers at the memory inputs fell from 928 to 74 (``make hold-report``). Memory setup loses the lead, and its worst path keeps more than the block's worst setup slack.

Scan order
~~~~~~~~~~

Chains are stitched at placement as before, so CI checks them on the placed design. After the tree, the flops of each chain are brought together by clock leaf, leaf after leaf in the order in which the chain first reached them, with the chain's members and ends unchanged (``flow/scan_order.tcl``). Leaf crossings inside the chains fell from 6,614 to 920, and hold buffers on scan hops from 212 to 53. The 16 chains hold 764 flops each.

Hold and the rounds
~~~~~~~~~~~~~~~~~~~

After the flow's own ECO rounds, one round in each mode is timed on sign-off's extraction of the layout before it (``flow/eco_round.tcl``, as in release 1.1's ECO) and repairs hold to 6 ps, every earlier cell held. At 5 ps the round's own rerouting left a memory input at +4.7 ps (runs/012). Sign-off reads +6.2 ps at FF.

Power of revision 2.0
~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``power`` check of run ``rec2`` gives 117.78 mW at TT on the workload, within the goal of 125 mW. ``scripts/power_groups.py`` breaks down its table of every instance as follows (mW), beside release 1.1's run ``rel11``:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 Liberty
     - Release 1.1 in the figure
     - Revision 2.0 Liberty
     - Revision 2.0 in the figure
   * - Standard cells (84,316 and 83,673)
     - 16.93
     - 16.93
     - 16.47
     - 16.47
   * - Memory clock gates (22)
     -
     -
     - 0.02
     - 0.02
   * - Memory branch buffers (7)
     -
     -
     - 0.15
     - 0.15
   * - ``fakeram7_256x256`` (16), internal and leakage
     - 38.71 and 2.06
     - 120.86
     - 0.24 and 2.06
     - 82.30
   * - ``fakeram_256x64`` (6), internal and leakage
     - 14.52 and 0.77
     - 27.29
     - 0.06 and 0.77
     - 12.83
   * - ``serdes_rx_phy``
     - 3.00
     - 6.00
     - 3.00
     - 6.00
   * - Total
     - 76.07
     - 171.08
     - 22.78
     - 117.78

The figure adds the stated power of the limits (95.0 mW for the memories and the PHY) to the Liberty power, as for release 1.1 (see Power). The memories' internal power fell from 53.2 to 0.30 mW, 0.6% of what it was, in line with their access rates: a response memory is read three times in 384 cycles, a count memory is written and read about once per ray in its half, and a previous-result memory is read and written once per ray in its half. Their leakage (2.83 mW) does not change, and the gates and branch buffers, which still switch on every edge, add 0.17 mW. With the memories and the PHY at the specification's figures alone, the block draws 16.64 + 95.0 = 111.6 mW.


Revision 3.0: a 1 GHz speed grade
----------------------------------

Revision 3.0 adds a speed grade at 1 GHz (``core_clk`` 1.000 ns, ``axi_clk`` 2.000 ns): a view of 256 ray pairs then takes 98.3 µs, 10.17 kHz, against 109.2 µs at 900 MHz. The block keeps its outline, pins, pin order, memories and PHY, so that it drops into the same place in the processor. One layout is closed at 1 GHz and signed off in two configurations:

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``core_clk``
     - ``axi_clk``
     - Constraints
     - Design file
   * - ``harissa_bde`` (the specification)
     - 1.111 ns
     - 2.222 ns
     - ``constraints/func.sdc``, ``constraints/shift.sdc``, release 2.0's, unchanged
     - ``design.json``
   * - ``harissa_bde-1g``
     - 1.000 ns
     - 2.000 ns
     - ``constraints/func_1g.sdc``, ``constraints/shift_1g.sdc``
     - ``design_1g.json``

The 1 GHz constraints are the 900 MHz ones with the numbers that follow from the period. The synchronizer and FIFO crossings, the PHY's lock and status, and its configuration and link reset are bounded to one core period, 1,000 ps. The scan ports' share in ``func`` is a quarter of the period, 250 ps. The raw resets keep their bound of 1,111 ps: it is a time, since the resets drop the port valids through a gate whose path also carries the AXI output delay of 1.0 ns, and one core period would leave that path nothing (design review, SG-1). Everything else is as specified, and shift mode, at 100 MHz, is the same in both grades. Each configuration's design file sets its periods, so its bench, gate simulation and power activity run at its own clock.

Trial
~~~~~

Release 2.0's routed layout, timed with the 1 GHz constraints at SS, missed setup by 48.0 ps on 46 of 29,181 endpoints, 0.76 ns in all (runs/014). Sorted by cause: 24 endpoints of logic depth (the first stage of the loop pool's multiply-accumulates fed from the fitting unit's held operands, the solver's update adder and the loop's reciprocal, 18 to 31 cells each), 15 of port budget (``m_axis_res_tready`` to the port's data registers, spread up to 95 µm from their east-edge ports) and 7 of clock skew. No memory access and no wire across the field failed. A synthesis of the same RTL at 1.000 ns started at 52.67% utilization (11,951.6 µm² of start cells), over the layout check's bound of 52.5%, before any stage was added.

Fixes
~~~~~

- Synthesis keeps the 900 MHz constraints, and the flow reads the 1 GHz functional constraints from placement on. Repair then meets 1 GHz by Vt and size alone. With no other change, the layout had +18.7 ps at global route.
- No pipeline stage was added, so the RTL's latencies are release 2.0's: the Newton loop takes 41 of its 64 cycles, the budget table above holds for both grades, and a ray leaves every 192 cycles. The cheapest stage that would have cut the worst path, on the operands of the pool's eight multiply-accumulates, costs about 800 flops against a room of 349 within the outline's bound.
- The registers that drive the result stream and the AXI outputs are fixed at the nearest free sites to their ports before global placement (``flow/port_registers.tcl``), within ``PORT_REGISTER_REACH`` (30 µm): 66 beside the east-edge result ports within 2.2 µm of their pins, and 41 beside the west edge, where the AXI outputs leave below the field, within 24.1 µm of theirs. In release 2.0 the placer left some result registers and their output buffers up to 84 µm west of their ports, and that wire made the result outputs' clock-to-output arcs in the timing models longer (integration notes, Release 3.0).
- Each memory branch is a chain from its tap: the branch buffer at the tap, repeaters at most ``MEMORY_BRANCH_SPAN`` (100 µm) apart and the last beside the gates (``flow/memory_lead.tcl``). Taps may lie up to 250 µm from the gates.
- The link start waits 36 core cycles after the last PHY configuration write instead of 31 (design review, SG-3).

Cycle counts that stand for a time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL has one count that stands for a time, the link start's wait. The others count events or pipeline steps, and their times follow the clock.

.. list-table::
   :header-rows: 1

   * - Count
     - Cycles
     - Stands for
     - At 900 MHz
     - At 1 GHz
   * - ``CFG_SETTLE`` in ``bde_axil`` (link start after the last ``PHY_CFG`` write, write of 0 to ``PHY_CTRL`` or core reset)
     - 36 (31 in release 2.0)
     - two receiver clock periods, 32 ns
     - 41.1 ns at the PHY's pins (35.6 ns before)
     - 37.0 ns at the PHY's pins (32.0 ns before)
   * - Reset synchronizers
     - 2 to 3
     - a number of cycles (interface description)
     - 2.2 to 3.3 ns
     - 2.0 to 3.0 ns
   * - Ray interval, Newton loop
     - 192, 64
     - the specification's cycle counts
     - 213.3 ns, 71.1 ns
     - 192 ns, 64 ns

The wait is released one cycle after the count ends, so the PHY sees ``cfg`` settled for one cycle more than the count: 31 gave exactly 32.0 ns at 1 GHz.

Memory branches at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.0 the branch buffer at the tap drove the whole branch wire, up to 160 µm, and the gates' clock pins saw up to 166 ps of slew at FF. The branch is now a chain: the buffer at the tap, repeaters (``BUFx12f``) at most 100 µm apart, and the last repeater beside the gates, which it drives over a few microns. Each repeater adds about 16 ps at FF. At 50 µm apart they left bank 3, which lies over 200 µm from any early tree net, clocked 10.8 ps after its input registers at FF, and its inputs took 488 hold buffers (runs/015). At 100 µm every memory leads its input registers, and the lead is set on the routed branches: the aim of 12 ps on estimated wires gives 12.5 to 34.5 ps routed at FF. The figures are from ``make clock-report`` on the layout of run ``rec3``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew, every sink
     - Skew, registers alone
     - Memory lead, banks 0 to 2 and the band
     - Memory lead, bank 3
     - Slew at the gates' clock pins
   * - SS
     - 291.9 ps
     - 68.9 ps
     - 45.4 ps
     - 16.1 to 54.5 ps
     - 22.6 to 23.7 ps
     - 29.2 ps
   * - TT
     - 223.6 ps
     - 58.3 ps
     - 41.9 ps
     - 14.5 to 40.8 ps
     - 23.8 to 24.0 ps
     - 20.8 ps
   * - FF
     - 188.3 ps
     - 54.2 ps
     - 41.2 ps
     - 12.5 to 34.5 ps
     - 23.6 to 23.8 ps
     - 18.2 ps

The lead comes out of the memory input paths at SS, up to 54.5 ps, and they keep at least 340 ps of setup slack at 1 GHz. Hold buffers at the memory inputs fell from 74 to 33, and 219 stand in all (``make hold-report``).

Figures of revision 3.0
~~~~~~~~~~~~~~~~~~~~~~~

Run ``rec3`` signed off the one layout in both configurations (runs/015). Worst setup slack at SS in ``func``, by group (``make setup-groups``):

.. list-table::
   :header-rows: 1

   * - Group
     - 900 MHz
     - 1 GHz
   * - Register to register
     - +186.4 ps, ``u_bin.derivative_queue[1][1][16]`` to ``u_loop_mul.g_mac[3].u_mac.stage_sum[30]/D``
     - +75.4 ps, ``u_bin.derivative_queue[1][1][16]`` to ``u_loop_mul.g_mac[3].u_mac.stage_sum[30]/D``
   * - Memory outputs
     - +538.8 ps, ``u_cal_bank2.u_sram_lo_h0.u_macro/clk`` to ``u_cal_bank2.line[186]/D``
     - +427.8 ps, ``u_cal_bank2.u_sram_lo_h0.u_macro/clk`` to ``u_cal_bank2.line[186]/D``
   * - Memory inputs
     - +451.3 ps, ``u_cal_bank3.line[8]`` to ``u_cal_bank3.u_sram_hi_h0.u_macro/wd_in[8]``
     - +340.3 ps, ``u_cal_bank3.line[8]`` to ``u_cal_bank3.u_sram_hi_h0.u_macro/wd_in[8]``
   * - AXI inputs
     - +852.5 ps, ``s_axil_wvalid`` to ``u_axil.w_data[7]/D``
     - +630.5 ps, ``s_axil_wvalid`` to ``u_axil.w_data[7]/D``
   * - AXI outputs
     - +971.2 ps, ``u_axil.rdata_q[26]`` to ``s_axil_rdata[26]``
     - +749.2 ps, ``u_axil.rdata_q[26]`` to ``s_axil_rdata[26]``
   * - Stream input
     - +195.4 ps, ``m_axis_res_tready`` to ``u_out.skid0_valid/D``
     - +84.4 ps, ``m_axis_res_tready`` to ``u_out.skid0_valid/D``
   * - Stream outputs
     - +257.1 ps, ``u_out.port_data[60]`` to ``m_axis_res_tdata[60]``
     - +146.1 ps, ``u_out.port_data[60]`` to ``m_axis_res_tdata[60]``
   * - Raw resets
     - +38.0 ps, ``axi_rst_n`` to ``s_axil_rvalid``
     - +38.0 ps, ``axi_rst_n`` to ``s_axil_rvalid``

The worst setup overall is the raw reset's path to ``s_axil_rvalid`` in both grades, since its bound is the same 1,111 ps. Hold is +6.0 ps at FF in both (a scan input in ``shift``). The start cells grew by 25.8 µm² over release 2.0's to 11,812.5 µm² (52.05%), with the longer link start count and a new synthesis of the same constraints, and the SLVT share rose from 11.7% to 19.3% with the repair at 1 GHz.

Sign-off's ``power`` on the workload at TT, by group (``scripts/power_groups.py``, mW), beside release 2.0's (run ``rec2``). The figure adds the memories' and the PHY's stated power (95.0 mW) to the Liberty power, as before:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.0, 900 MHz
     - Revision 3.0, 900 MHz
     - Revision 3.0, 1 GHz
   * - Standard cells (83,673; 84,088)
     - 16.47
     - 16.67
     - 18.43
   * - Memory clock gates (22)
     - 0.02
     - 0.01
     - 0.01
   * - Memory branch buffers and repeaters (7; 19)
     - 0.15
     - 0.27
     - 0.30
   * - ``fakeram7_256x256`` (16)
     - 82.30
     - 82.30
     - 82.33
   * - ``fakeram_256x64`` (6)
     - 12.83
     - 12.83
     - 12.83
   * - ``serdes_rx_phy``
     - 6.00
     - 6.00
     - 6.00
   * - Total
     - 117.78
     - 118.09
     - 119.91

The Liberty part grows with the clock, and the memories' and the PHY's stated power does not. Both grades stay within the goal of 125 mW.

Revision 4.0: spare cells, the shortest reset and the tree's slew
------------------------------------------------------------------

Release 3.0 has no spare cells, so a fix of its released layout would have to add cells and change every layer, as release 1.1's did. Revision 4.0 is a new base layout with spare cells placed in it, so that the next fix of a released layout can be metal-only: the same cells in the same places, with only the wires changed. The RTL is release 3.0's, so synthesis gives release 3.0's netlist, and both grades, the outline, the pins and every target stay as in release 3.0. The revision also states the shortest reset, holds the clock tree's own nets to the clock slew target, states the calibration store's order-free rule per pass, and settles sign-off's two surviving mutants.

Spare cells
~~~~~~~~~~~

A cluster holds a few of each cell that a small fix needs, all LVT, since a metal-only fix cannot change a cell's Vt:

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - In a grid cluster
     - Beside the ports and synchronizers
     - Area (µm²)
   * - Inverters
     - ``INVx1``, ``INVx2``
     - 1 and 1
     - 1 and 1
     - 0.044, 0.058
   * - Buffers
     - ``BUFx2``, ``BUFx4f``
     - 1 and 1
     - 1 and 1
     - 0.073, 0.117
   * - NAND, NOR
     - ``NAND2xp5``, ``NOR2xp33``
     - 2 and 2
     - 2 and 2
     - 0.058 each
   * - AND, OR
     - ``AND2x2``, ``OR2x2``
     - 1 and 1
     - 1 and 1
     - 0.087 each
   * - XOR
     - ``XOR2xp5``
     - 1
     - 1
     - 0.131
   * - AOI, OAI
     - ``AOI22xp5``, ``OAI22xp5``
     - 1 and 1
     - 1 and 1
     - 0.087 each
   * - Flip-flop
     - ``DFFHQNx1``
     - 2
     - 2
     - 0.292
   * - Flip-flop with asynchronous clear and set
     - ``DFFASRHQNx1``
     - none
     - 1
     - 0.379
   * - Tie cells
     - ``TIELOx1``, ``TIEHIx1``
     - 1 low
     - 1 low, 1 high
     - 0.044 each
   * - Cluster
     -
     - 16 cells, 1.633 µm²
     - 18 cells, 2.056 µm²
     -

Every input, the flops' clock pins included, is on the cluster's low tie net, and the asynchronous flop's clear and set on its high one. Outputs are open. A fix at a port or a reset synchronizer may need a flop with an asynchronous clear, which no scan flop of the kit has, so the clusters beside the AXI and result port registers and beside the two reset synchronizers hold one (design review, SP-5).

The grid follows from the reach: every register should lie within about 30 µm (``SPARE_REACH``) of a cluster. A square tile of side 30 µm × √2 = 42.4 µm has no point farther than 30 µm from its centre. The band below the field, 309.5 × 79.1 µm, is cut into 8 × 2 tiles of 38.7 × 39.5 µm, and each of the field's four channels, about 10 µm wide between its memories' halos and 168 µm tall, into 1 × 4 tiles. A tile that the memories, their halos or the PHY and its keep-out cover for nine tenths or more holds no register and gets no cluster, which leaves out the band's tile over the PHY. The other 31 tiles each get a cluster, which aims at the point of the tile, of those that no macro or keep-out covers, whose farthest such point is nearest: for a tile that a memory cuts in two, this is where the rest of the tile is best served. The cluster then goes to the nearest rows where it fits between two of the M5 straps' via columns, 4.9 µm apart, in up to four rows, clear of every fixed cell. The four clusters beside the ports and synchronizers stand at the mean place of their registers. In all: 35 clusters, 568 cells, 58.8 µm².

The spares are inserted by their own stage (``flow/spares.tcl``, run by ``flow/place_spares.tcl``) after the first global placement. That is after the floorplan's removal of dead logic and after the scan swap, either of which would delete them or turn their flops into scan flops, and before the scan stitch. The first placement also shows where the port registers stand, and the reset synchronizers are fixed beside their reset ports before it, so that the clusters beside them stay there (in the first run with spares the final placement moved the core synchronizer 130 µm away from its cluster). Each spare is fixed, and the gates and tie cells are kept from repair and buffer removal. The flops are left free, since the tree builder stops on a flop that it may not touch. The scan swap, the stitch and the layout check pass by every instance with the prefix ``spare_``. runs/017 records the trial on release 3.0's placement that chose this stage: the scan shift, the equivalence of the placed netlist, sign-off's early run and its logic checks all passed with the spares in.

The spares count in the start utilization whichever stage inserts them: release 3.0's start cells are 52.05% of the free area, and with the spares 52.31%, 0.19% (42.6 µm²) below the layout check's bound of 52.5%, where the plan asks for at least 0.1% (design review, SP-3).

The shortest reset
~~~~~~~~~~~~~~~~~~

A reset that spans fewer than two rising edges of its clock leaves the ports' ready and valid flops uncleared when the raw-reset gate opens, since the registered tree clears them only at the second edge. An asynchronously cleared term at each port would not close the gap, because its clear-to-output arc at SS (66 to 91 ps) is longer than the flop's minimum pulse width (design review, SP-1). The interface description therefore states each domain's shortest reset as a requirement on the driver: two rising edges of ``axi_clk`` for ``axi_rst_n`` and of ``core_clk`` for ``core_rst_n``, the depth of each domain's reset path to its port registers. ``tests/unit/resets`` tests exactly that width at every phase that it offers and reports shorter resets apart, as outside the specification.

The clock tree's own nets
~~~~~~~~~~~~~~~~~~~~~~~~~

The clock slew target, 60 ps at TT, held in release 3.0 at every register, memory gate and memory clock pin, but not on the tree's own nets. The tree builder aims its slew at the register pins alone, and left nets with up to 354 µm of wire between two of its cells, with 108.2 ps of slew at TT at a tree buffer's input and 84.3 ps at a memory branch's tap. No cell of the tree now stands more than 80 µm (``CTS_BUF_DISTANCE``) from the cell that drives it, and the memory branches' repeaters stand at most 80 µm apart (``MEMORY_BRANCH_SPAN``), where a 129 µm branch wire had given 63 ps. The clock report now judges every pin of the clock network at TT, by class: tree nets, taps, memory gates, memories and registers.

Figures of revision 4.0
~~~~~~~~~~~~~~~~~~~~~~~

Run ``rec4`` signed off the one layout in both configurations (runs/018). Worst setup slack at SS in ``func`` (``make setup-groups``), 900 MHz and 1 GHz: register to register +144.8 and +33.8 ps (``u_solver.pick[6][1]`` to ``u_loop_mul.g_mac[6].u_mac.stage_sum[11]``), memory inputs +427.9 and +316.9 ps, memory outputs +458.3 and +347.3 ps, AXI inputs +819.6 and +597.6 ps, AXI outputs +947.0 and +725.0 ps, ``m_axis_res_tready`` +164.3 and +53.3 ps, result outputs +259.7 and +148.7 ps, and the raw resets +31.5 ps in both, the worst overall. Hold is +5.6 ps at FF in both (a bank 2 address register to its memory).

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew, every sink
     - Skew, registers alone
     - Memory lead, bank 3 apart
     - Memory lead, bank 3
     - Worst clock net slew
   * - SS
     - 290.1 ps
     - 40.2 ps
     - 33.7 ps
     - -0.5 to 27.8 ps
     - 11.6 to 12.8 ps
     - 57.1 ps
   * - TT
     - 220.4 ps
     - 34.7 ps
     - 24.8 ps
     - 4.3 to 24.1 ps
     - 12.7 to 12.9 ps
     - 41.6 ps
   * - FF
     - 182.5 ps
     - 32.2 ps
     - 23.0 ps
     - 6.0 to 20.3 ps
     - 12.3 to 12.4 ps
     - 38.7 ps

Sign-off's power on the workload at TT is 118.18 mW at 900 MHz and 120.02 mW at 1 GHz (release 3.0: 118.09 and 119.91 mW): the standard cells take 16.78 and 18.56 mW, the memory branch buffers 0.25 and 0.28 mW, the spares under 0.005 mW, and the memories and the PHY with their stated power 101.13 and 101.16 mW (``scripts/power_groups.py``). The SLVT share is 12.1%, 362 hold buffers stand (142 at memory inputs), and global routing ends with 143 tracks of overflow, which detailed routing clears.

Revision 4.1: the first-view flag as a metal-only fix
-----------------------------------------------------

Revision 4.1 was signed off and never released. Its patches and its fix stage (``eco/first_view``, ``eco/eco.mk``) apply to release 4.0's layout only and run at commit 4d62868, and release 5.0 does not carry the flag: the locked testbench holds beat 0 bit 63 to 0.

A result beat carries its ray's view index, the number of views started since the core reset modulo 128. After 128 views index 0 comes round again, so the stream cannot tell the readout which rays belong to the first view after a core reset, in which every pixel's fit starts from the cleared previous-result store. Revision 4.1 puts that in beat 0 bit 63, which is 0 in every earlier release: ``first_view`` is 1 on each ray of the first view after the core reset and 0 on every other ray. It is made on release 4.0's routed database in the metal layers alone, with the spare cells that release 4.0 placed, as a late change would be once the base layers are built.

Function
~~~~~~~~

``first_view`` is one register of ``u_seq``, set by the core reset and cleared by ``view_done``. ``view_done`` rises a few cycles after beat 1 of pixel 511, the last ray of a view, and the next view's first beat 0 is formed tens of cycles later, so every ray of the first view has formed its beat 0 before the register clears and no ray of the second view has. A test on the ray's view index would need the selected index as a net, which synthesis folds into the hold logic of ``second_data``, and about twenty cells across three clusters. With the register there is no index test and no wrap. The change is written as patches in ``eco/first_view`` (RTL, model, bench, unit bench), applied to a copy of release 4.0's sources by ``make eco-copy ECO=first_view``. The head's RTL and bench stay release 4.0's.

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

The patched netlist differs from release 4.0's by the register and the logic that forms beat 0 bit 63. Release 4.0's ``out_data[63]`` register takes ``second_data[63]`` on a second beat, 0 on a first beat and holds otherwise, through an ``AO32``. With ``first_view`` in place of the constant, its data input becomes the old data input or'ed with a term that is 1 only while a first beat is loaded in the first view:

- ``first_view_next = !(rst_n & (view_done | !first_view))``, one ``OAI22`` with both B inputs on the reset net;
- ``out_data[63] D = old D | !(!update_valid | second_beat | !first_view)``, a ``NOR2`` of ``second_beat`` and the flop's QN, an inverter, a ``NOR2`` with the inverted ``update_valid`` and an ``OR2`` with the old data input.

That is one ``DFFHQNx1``, two ``NOR2``, an ``OAI22``, an ``OR2``, an ``INVx1`` (``view_done`` from its register's QN) and an ``INVx2``, all from cluster ``spare_g06``, which lies among ``u_seq``'s result registers (13 of the 64 ``out_data`` registers are within 5 µm). The flop is clocked from ``clknet_leaf_148_core_clk``, the ungated leaf that clocks 13 ``out_data`` registers and ``view_done``, traced through plain clock buffers to ``core_clk``. A gated leaf may not run during a core reset or a view and would leave the register stale. The reset comes from ``net3025``, the branch of the core reset tree that resets ``update_valid``, traced back to the tree's register. The map is ``eco/first_view/spares.tcl``. The stage that applies it stops on a spare input that is not on its tie net, an output already in use, a leaf behind anything but a clock buffer, or a reset net that is not the tree's.

Routing and layers
~~~~~~~~~~~~~~~~~~

Only the 14 nets whose pins change are routed: the seven new nets, the tie net that the used inputs leave, and six existing nets that gain a load or lose one (the leaf, the reset branch, ``view_done``'s and ``update_valid``'s QN nets, ``second_beat``'s buffered copy and the old data input of ``out_data[63]``). They are routed on M2 to M4 in a scratch session read from the fix's DEF, where every other net is special wiring, and their wiring is spliced back. An existing net is routed again whole, so the nets that the fix loads were chosen among those with no wiring above M4 where one was near: ``update_valid`` is taken inverted from its register (wiring up to M4) rather than from its buffered copy (up to M6). ``view_done`` and the reset branch have no such net near the cluster, and their old wiring on M5 goes, so M5 and V4 change. M1 changes by the vias onto the spares' pins. Every layer from M6 up is unchanged, as sign-off's frozen check confirms.

Timing
~~~~~~

The new register's setup and hold are local: its data comes from its own QN through the ``OAI22`` on the same leaf, and ``out_data[63]``'s new term comes from registers within 15 µm. Setup and hold may be repaired only with spare buffers, inverter pairs and wire. If that cannot close them, the fix has failed as a metal-only change and release 4.0 stays.

Revision 5.0: loop numerics, link restart and the grid at the PHY
-----------------------------------------------------------------

Revision 5.0 is a new base layout of release 4.0's RTL with three mends, and it keeps the outline, pins, pin order, memories, PHY, spare cells and both grades.

- The loop numerics keep the Fisher matrix of a three-basis fit (Numerics, Bin stage, Solver and Accuracy of the variances). The bin stage reads each bin from the ray's accumulators, which stay unchanged until its next pass, instead of queueing all four bins. That gives back the area that the new scales take, so the start utilization stays within the layout check's bound. The solver takes one cycle more, and the Newton loop is 42 cycles of the 64.
- A write of 0 to ``PHY_CTRL`` restarts the link start's wait, so ``link_rst_n`` stays low for at least two receiver clock periods at every restart.
- The M9 straps and their bump sites start east of the PHY's keep-out (Static drop).

