Harissa-BDE ports and registers
===============================

The block has four groups of ports: the AXI4-Lite register slave, the result stream, the receive PHY's pass-through pins, and clocks, resets and scan. Everything a user sees is specified here. The numeric format of each result is defined in the plan (Numerics).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 900 MHz (1.111 ns); ``scan_clk`` at 100 MHz in mode ``shift``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, 450 MHz, divided from the core clock outside the block; its rising edges coincide with every second core edge
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low, asserted asynchronously
   * - ``s_axil_awaddr``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - 18, 1, 1
     - ``axi_clk``
     - Write address channel (byte address)
   * - ``s_axil_wdata``, ``s_axil_wstrb``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``axi_clk``
     - Write data channel
   * - ``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - 2, 1, 1
     - ``axi_clk``
     - Write response channel
   * - ``s_axil_araddr``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - 18, 1, 1
     - ``axi_clk``
     - Read address channel
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``axi_clk``
     - Read data channel
   * - ``m_axis_res_tdata``, ``m_axis_res_tvalid``, ``m_axis_res_tlast``
     - out
     - 64, 1, 1
     - ``core_clk``
     - Result stream, two beats per ray, ``tlast`` on the second
   * - ``m_axis_res_tready``
     - in
     - 1
     - ``core_clk``
     - Result stream ready
   * - ``phy_refclk``, ``phy_rxp``, ``phy_rxn``
     - in
     - 1, 1, 1
     - analog
     - 125 MHz reference clock and serial pair, straight to the PHY
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - static
     - Scan shift enable and scan mode; both 0 in functional operation. With ``scan_mode`` at 1 the AXI and receiver domains run on ``core_clk`` instead of ``axi_clk`` and the PHY's ``rx_clk``, and every clock gate is open, so each gated register loads its input in every cycle. Every ``BASIS`` entry then reads the data of the last ``BASIS`` write.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``scan_clk``
     - Scan chain inputs and outputs

Port timing: AXI inputs and outputs have 1.0 ns of delay outside the block against ``axi_clk``, the result stream 0.610 ns against ``core_clk``, and the scan ports 2.5 ns against ``scan_clk``. The AXI and core clock ports may arrive up to 30 ps apart in either direction; integration must hold that skew, because the core and AXI domains exchange data through timed paths without synchronizers.

AXI4-Lite slave
---------------

The slave handles one access at a time. A write is taken when both its address and its data have been accepted, in either order; a read and a write that are both waiting are served in turn, starting with the write. Every access is carried to the core domain by a request that is held until the core acknowledges it, so an access takes about six ``axi_clk`` cycles to a register and longer to the calibration store. Accesses to unmapped addresses complete with DECERR (read data 0). Writes that the design refuses complete with SLVERR and have no effect. Only word accesses are defined: the two low address bits are ignored. ``wstrb`` is honoured on the calibration store and ignored on registers.

Address map
~~~~~~~~~~~

Bits outside the fields read 0 and are ignored on writes, except that a ``BASIS_COUNT`` write is checked as a whole word.

.. list-table::
   :header-rows: 1

   * - Byte address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00000
     - ``ID``
     - RO
     - 0x4244_4531
     - Block identifier
   * - 0x00004
     - ``CTRL``
     - RW
     - 0
     - [0] ``run``: 1 starts processing of full count buffers; 0 stops after the view in progress
   * - 0x00008
     - ``STATUS``
     - RO
     - 0x2
     - [0] ``busy`` (a view is in progress), [1] ``idle`` (``run`` is 0 and no view is in progress), [2] ``sweep_done``, [3] ``rx_ready``, [4] ``link_locked``, [5] ``late_update`` (copy of the sticky bit), [7:6] number of full count buffers waiting, not counting the one the engine is reading
   * - 0x0000C
     - ``BASIS_COUNT``
     - RW
     - 3
     - [1:0] 3 for three-basis fits, 2 for two-basis fits. A write of any other 32-bit value, and any write while the engine is not idle, completes with SLVERR.
   * - 0x00010
     - ``LOOP_STATUS``
     - RW
     - 0
     - [7:0] ``loop_max``: largest number of core cycles, since cleared, from the last sample issue of a ray's first or second pass to its update landing in the ray's context; [8] ``late_update``: sticky, set when a pass would have issued before its update landed. A write of any value clears both.
   * - 0x00014
     - ``VIEW_COUNT``
     - RW
     - 0
     - [15:0] views completed, wrapping. A write clears it.
   * - 0x00018
     - ``FRAMES_DROPPED``
     - RW
     - 0
     - [15:0] frames discarded because no count buffer was free, saturating. A write clears it.
   * - 0x0001C
     - ``FRAMES_SHORT``
     - RW
     - 0
     - [15:0] frames cut short by a new SOF before 2,048 words, saturating. A write clears it.
   * - 0x00020
     - ``FRAMES_LONG``
     - RW
     - 0
     - [15:0] frames with more than 2,048 words, saturating. A write clears it.
   * - 0x00024
     - ``LOCK_LOSS``
     - RW
     - 0
     - [15:0] falling edges of the PHY lock seen while the link runs, saturating. A write clears it.
   * - 0x00028
     - ``RAY_FLAGS``
     - RW
     - 0
     - [15:0] rays that left with ``failed`` set, [31:16] rays that left with ``saturated`` set, each saturating at 65,535. A ray with both flags counts in both fields. A write of any value clears both fields. Release 1.1 and later; in release 1.0 the address is unmapped.
   * - 0x00040
     - ``PHY_CTRL``
     - RW
     - 0
     - [0] ``link_run``: drives the PHY's ``link_rst_n``; 0 holds the link and the receiver in reset. A write of 1 is held until 36 core cycles have passed since the last accepted ``PHY_CFG`` write, the last write of 0 and the end of the last core reset, and its response comes at least 36 core cycles after the response of such a write. ``link_rst_n`` therefore rises at least 37 core cycles after ``cfg`` last changed and after ``link_rst_n`` last fell (37 ns at 1 GHz, 41.1 ns at 900 MHz). The PHY takes both on its own clock, so it sees the configuration settled and the link held in reset for more than two receiver clock periods (32 ns).
   * - 0x00044
     - ``PHY_CFG``
     - RW
     - 0
     - [15:0] drives the PHY's ``cfg``. Writes while ``link_run`` is 1 complete with SLVERR.
   * - 0x00048
     - ``PHY_STATUS``
     - RO
     - 0
     - [3:0] PHY ``status`` and [4] ``rx_lock``, each through a two-stage synchronizer
   * - 0x01000 to 0x0117C
     - ``BASIS[k][e]``
     - RW
     - 0
     - [15:0] basis value ``m`` of basis k (0 to 2) at energy sample e (0 to 31), at 0x01000 + 4 (32 k + e). Writes while the engine is not idle complete with SLVERR.
   * - 0x20000 to 0x3FFFC
     - ``CAL``
     - RW
     - unknown
     - Calibration store: see below

Writes to the read-only registers (``ID``, ``STATUS``, ``PHY_STATUS``) complete with OKAY and have no effect. ``STATUS.rx_ready`` is 1 while the core's side of the receiver FIFO is open. It rises at most four receiver clock periods and three core cycles after the write that sets ``link_run`` completes, and falls at most two receiver clock periods and three core cycles after the write that clears it completes. ``STATUS.link_locked`` reads the same synchronized lock as ``PHY_STATUS[4]``.

The engine is idle when ``run`` is 0 and no view is in progress. Clearing ``run`` lets the view in progress finish, and ``idle`` rises after its last ray has left the loop datapath.

Calibration store
~~~~~~~~~~~~~~~~~

The calibration response of pixel p at energy sample e for bin b is a 16-bit unsigned value in units of 1/16 count. It lies at byte address 0x20000 + 256 p + 8 e + 2 b: the word at offset 0 holds bins 0 and 1 (bin 0 in bits 15:0), the word at offset 4 holds bins 2 and 3. Reads and writes are allowed at any time, also while the engine runs. A write is merged into the 256-bit memory line of its pixel and energy group (eight words, four energy samples) by a read-modify-write of the whole line, in cycles where the engine does not use that calibration channel. The store is not initialised by reset; pixels that are processed must be written first.

A ray reads each of its eight lines once in each of its three passes and takes the four energy samples of that pass from that one read. The order of a write against these reads is free per pass: a ray in flight uses the line as it was before the write up to some pass and the written line from the next pass on, so it uses the written line from pass 1, 2 or 3, or never. Within one pass a ray never uses old and new words of the same line together. Which of the four cases a ray gives depends on where the write falls in the engine's schedule.

Each write is a separate event. A change of several words, such as both words of one energy sample, can therefore reach a ray in flight in part, with each pass seeing the writes in their order and a later pass seeing at least as many as an earlier one. A pixel's calibration that must change as a whole is written while its ray is not in flight, for example before its view starts.

Result stream
-------------

Each ray leaves as two 64-bit beats, in pixel order, with ``tlast`` on the second beat. ``tdata``, ``tvalid`` and ``tlast`` come from flip-flops at the port, and ``tready`` only enables them and a two-entry skid buffer behind them, so a beat is transferred exactly once in every cycle where ``tvalid`` and ``tready`` are both 1. While ``tready`` is low the results wait in an eight-beat buffer. The sequencer starts a new ray pair only when four beats of that buffer are free, so a long stall holds the engine at the next ray-pair boundary and no result is lost.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 19:0, 39:20, 59:40
     - Coefficients a0, a1, a2 after the third pass, signed, 13 fraction bits
   * - 0
     - 60
     - ``failed``: the determinant was zero or negative in some pass of this ray
   * - 0
     - 61
     - ``two_basis``: the ray was fitted with two bases (a2 and its variance are 0)
   * - 0
     - 62
     - ``saturated``: some count of the ray was 65,535
   * - 0
     - 63
     - Reserved, 0
   * - 1
     - 15:0, 31:16, 47:32
     - Variances of a0, a1, a2 as 16-bit codes (plan, Numerics)
   * - 1
     - 56:48
     - Pixel index
   * - 1
     - 63:57
     - View index: the number of views started since the core reset before this one, modulo 128 (0 for the first view)

From release 1.1, ``RAY_FLAGS`` counts the rays whose beat 0 carries ``failed`` or ``saturated``. A ray is counted when its beat 0 is transferred at the port, not when it enters the eight-beat buffer, so a ray that waits behind a low ``tready`` is not counted yet. The count reaches the register one core cycle after the transfer. A read returns the count as it stands when the core executes the access. ``RAY_FLAGS`` is a core register like the frame counters: ``core_rst_n`` alone clears it, and ``axi_rst_n`` alone leaves it as it is.

Count frames
------------

The PHY delivers 16-bit words on its recovered clock, with ``rx_valid`` marking each word and ``rx_sof`` marking the first word of a frame. A frame holds 2,048 words in pixel order: word 4 p + b is the count of bin b of pixel p. Frames are stored in one of two count buffers.

In simulation the PHY model does not decode the serial pair. A testbench gives it words through ``phy_feed_pkg``, each ``{valid, sof, data}`` for one ``rx_clk`` period, and the model drops every word still queued at a rising edge of ``rx_clk`` at which ``link_rst_n`` is low. The package also gives the lock, which ``rx_lock`` follows once ``link_rst_n`` has been high at eight rising edges of ``rx_clk`` in a row, and ``status``, which the model passes on unchanged. The line protocol is the PHY's own and is not modelled.

- At SOF the frame claims a free buffer. If neither buffer is free, the frame is discarded up to the next SOF and ``FRAMES_DROPPED`` counts it.
- The buffer becomes full at the 2,048th word and is queued for the engine. Any further words before the next SOF are discarded and ``FRAMES_LONG`` counts the frame once. A full buffer is never released before the engine's last read of it.
- A SOF before the 2,048th word ends the open frame as short: ``FRAMES_SHORT`` counts it, its buffer is released, and the new SOF claims a buffer as usual.
- A loss of lock while a frame is open releases its buffer and the frame is dropped; ``LOCK_LOSS`` counts every falling edge of the lock seen while the receiver is out of reset. A frame that is open when the link or the core is reset is dropped without being counted. Words that arrive while the lock is low are not written, and the receiver waits for the next SOF.
- The engine takes full buffers in the order in which they filled, and releases each after reading the counts of its last pixel pair.

Views
-----

A view starts when ``run`` is 1, ``sweep_done`` is 1 and a full buffer is waiting. The engine fits the 512 rays of the view as 256 pairs (pixels 2 j and 2 j + 1), starting each ray from the pixel's previous result, and starts the next view's first pair right behind the last pair of the current one when another full buffer is waiting. One ray leaves every 192 core cycles at full rate. After a core reset the previous-result store is set to zero by a sweep of 256 cycles, and no view starts before it ends.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI calibration write and the engine's read of the same line
     - Order free per pass: a ray in flight uses the written line from pass 1, 2 or 3, or never (see Calibration store).
   * - AXI calibration read while the engine runs
     - Returns the stored value; waits for a free cycle of its channel.
   * - ``BASIS``, ``BASIS_COUNT`` write while the engine is not idle
     - SLVERR, no effect
   * - ``PHY_CFG`` write while ``link_run`` is 1
     - SLVERR, no effect. After ``link_run`` is cleared, a following write changes ``cfg`` while ``link_rst_n`` is low.
   * - SOF while both buffers are full or being read
     - Frame discarded and counted in ``FRAMES_DROPPED``
   * - Engine reaches a view's end while the receiver fills the other buffer
     - The engine waits for that buffer to become full; the previous view's buffer is already released
   * - Previous-result sweep after reset and the first rays
     - The first view waits for ``sweep_done``
   * - Result stream stall
     - Results wait in the buffer; the engine holds at the next ray-pair boundary and the count buffers fill, after which new frames are dropped and counted
   * - Clear of ``LOOP_STATUS``, ``VIEW_COUNT`` or a frame counter and an event in the same cycle
     - The clear wins; the event is lost
   * - Clear of ``RAY_FLAGS`` in the cycle where a ray's count reaches it (the cycle after its beat 0 is transferred)
     - The clear wins; that ray is counted in neither field
   * - SOF in the cycle where the engine releases a buffer
     - The SOF may claim the released buffer
   * - SOF of a new frame that cuts the open frame short
     - The short frame's buffer is released and claimed again by the new frame when it is the only free one

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer and a registered tree in its own domain. Every ready and valid output of a port is also forced low directly by its domain's raw reset, so no port accepts or offers a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it leaves
   * - ``core_rst_n`` alone
     - All core registers (``CTRL``, ``BASIS_COUNT``, ``PHY_CTRL`` and ``PHY_CFG`` included), the basis table, the engine and result stream, the count buffers' state (both become free), the previous-result store (by the sweep). The link is held in reset through ``link_run``, so the receiver domain is reset too. An access that the slave has passed to the core and not yet answered when the reset comes completes with SLVERR, and so does every access passed to the core while it is in reset, up to and including the third core edge after the release. The slave passes an access on at the ``axi_clk`` edge after it is taken, or, while another access is open, at the edge after that access's response handshake. One passed on later is executed. A calibration write that was in progress may or may not have been written.
     - The calibration store and the AXI slave's state
   * - ``axi_rst_n`` alone
     - The AXI slave. An access that the core has already taken completes inside the core (a write takes effect) and its response is dropped; an access that the core has not taken is withdrawn.
     - Every core register, the engine and the link
   * - Link reset (``link_run`` = 0)
     - The receiver and the write side of its FIFO. The core drops an open frame and empties the read side.
     - Full count buffers, which the engine still processes

Neither reset alone makes the hand-over between the AXI and core domains issue an access. While one side is in reset, the other side ignores its request and acknowledge toggles, and the side in reset copies the other side's toggle, so both agree when the reset ends. The PHY keeps ``rx_clk`` running while ``link_rst_n`` is low, so the receiver's reset takes effect.

Shortest reset
~~~~~~~~~~~~~~

The synchronizers clear asynchronously, so their outputs fall with the raw reset, but the registers behind the port gates have synchronous resets from the tree. The first rising edge of the domain's clock inside the reset loads the tree register with the synchronizer's low output, and the second clears the port registers. Until then only the raw-reset gates hold the ports low. The driver must therefore hold each reset low across at least two rising edges of its own clock while that clock runs, that is, assert it before one rising edge and release it after the next. A reset of two clock periods always does.

.. list-table::
   :header-rows: 1

   * - Reset
     - Edge 1 loads
     - Edge 2 clears
     - Shortest reset
   * - ``axi_rst_n``
     - ``rst_n_axil_axi`` from ``u_axi_rst_sync``
     - ``awready_q``, ``wready_q``, ``arready_q``, ``bvalid_q`` and ``rvalid_q`` in ``u_axil``
     - 2 rising edges of ``axi_clk``
   * - ``core_rst_n``
     - ``rst_n_out`` from ``u_core_rst_sync``
     - ``port_valid``, ``port_last`` and the skid and result buffers' state in ``u_out``
     - 2 rising edges of ``core_clk``
   * - Receiver reset
     - ``rst_n_count_rx`` from ``u_rx_rst_sync``
     - the receiver's registers in ``u_count``, which drive no port
     - nothing beyond ``core_rst_n``

The receiver has no reset input of its own. Its synchronizer is cleared at once by ``core_rst_n`` and held clear while ``link_run`` is 0. A core reset clears ``link_run``, so the receiver stays in reset until after ``link_run`` is set again, and it needs only a running ``rx_clk``.

A shorter reset is outside this specification. Every ready and valid is still low while it lasts, but the registers behind the gates are cleared only at the second edge, after the gates have opened. A held AXI response or a held stream beat then shows again when the reset ends, and after a reset that spans no edge at all an AXI access in the first cycles can be accepted and lost.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``axi_rst_n`` rises, AWREADY, WREADY and ARREADY are low at the first four rising edges of ``axi_clk`` and rise just after the fourth, and BVALID and RVALID stay low until an access of their own completes. An access whose valids rise at the first edge after the reset, as early as AXI allows, is therefore accepted at the fifth edge and executed once, and no response from before the reset is given. If the core had taken an access before the reset, the new one waits until that access has completed inside the core.

After ``core_rst_n`` rises, ``m_axis_res_tvalid`` stays low until the first result of a view started after the reset, since the result and skid buffers are empty. ``tready`` may be high from the first cycle. The core registers and the core's side of the hand-over leave reset at the third rising edge of ``core_clk`` after ``core_rst_n`` rises. The AXI slave is not reset, so it accepts an access at once and passes it to the core at the next ``axi_clk`` edge. An access passed on at or before that third core edge completes with SLVERR and has no effect, unmapped addresses included, and a later one is executed. For an access presented in the first cycle after the reset, the outcome follows from where the release falls:

.. list-table::
   :header-rows: 1

   * - ``core_rst_n`` rises after
     - Accepted at
     - Passed to the core at
     - Outcome
   * - a ``core_clk`` edge that is also an ``axi_clk`` edge
     - ``core_clk`` edge 2 after the release
     - ``core_clk`` edge 4
     - Executed
   * - a ``core_clk`` edge between two ``axi_clk`` edges
     - ``core_clk`` edge 1 after the release
     - ``core_clk`` edge 3
     - SLVERR, no effect
