Interface
=========

roblin-ACQ has five interfaces on two clocks: the tap, the timing-correction feedthrough and the result port on ``clk``, the register port on ``pclk``, and the scan port. Every input is sampled, and every output changes, at the rising edge of its clock.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - main clock, 1.125 GHz
   * - ``rst_n``
     - in
     - async
     - reset of the ``clk`` domain, active low
   * - ``pclk``
     - in
     -
     - register port clock, 125 MHz, asynchronous to ``clk``
   * - ``prst_n``
     - in
     - async
     - reset of the ``pclk`` domain, active low
   * - ``tap_valid``
     - in
     - clk
     - the tap carries a beat in this cycle
   * - ``tap_data[1023:0]``
     - in
     - clk
     - 32 complex samples per polarization, see below
   * - ``ft_in[31:0]``
     - in
     - clk
     - timing-correction word from the equalizer
   * - ``ft_out[31:0]``
     - out
     - clk
     - timing-correction word to the interpolator
   * - ``res_valid``
     - out
     - clk
     - a result is presented
   * - ``res_ready``
     - in
     - clk
     - the equalizer takes the result
   * - ``res_lag[11:0]``
     - out
     - clk
     - capture position of the best lag
   * - ``res_matrix[127:0]``
     - out
     - clk
     - ``{YY, YX, XY, XX}``, each ``{I[15:0], Q[15:0]}``
   * - ``reg_req``
     - in
     - pclk
     - register request, held until ``reg_ack``
   * - ``reg_we``
     - in
     - pclk
     - 1 for a write, held with ``reg_req``
   * - ``reg_addr[7:0]``
     - in
     - pclk
     - register address, held with ``reg_req``
   * - ``reg_wdata[31:0]``
     - in
     - pclk
     - write data, held with ``reg_req``
   * - ``reg_ack``
     - out
     - pclk
     - the access is complete
   * - ``reg_rdata[31:0]``
     - out
     - pclk
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in[15:0]``
     - in
     -
     - scan chain inputs, chain 15 on ``pclk``
   * - ``scan_out[15:0]``
     - out
     -
     - scan chain outputs

Tap
---

Sample ``s`` (0 to 31) of polarization ``p`` (0 for X, 1 for Y) is ``tap_data[32*s + 16*p +: 16]``, with I in bits 15 to 8 and Q in bits 7 to 0 of the field, both two's complement. The published pin order on the north edge is therefore ``tap_data[0]`` at the west end to ``tap_data[1023]`` at the east end, followed by ``tap_valid`` at the east end, so that samples 0 to 31 lie west to east.

A beat is captured when an acquisition is capturing and ``tap_valid`` is high. ``tap_data`` is ignored in a cycle in which ``tap_valid`` is low. Beats are never back-pressured. While no acquisition is capturing, and while the ``clk`` domain is in reset, the tap is ignored. Gaps in ``tap_valid`` delay the capture and do not change its result.

Every beat presented after ``reg_ack`` has risen for an accepted START, and after each failed attempt's result has been decided, belongs to the capture until it holds 128 beats. A beat presented between the START write and its acknowledge may be captured or not.

Feedthrough
-----------

The word on ``ft_in`` sampled at edge ``n`` appears on ``ft_out`` after edge ``n + 1``. A word launched by the equalizer at edge ``n - 1`` is therefore taken by the interpolator at edge ``n + 2``, three cycles pin to pin. The feedthrough belongs to neither reset and runs whenever ``clk`` runs.

Result port
-----------

``res_valid``, ``res_lag`` and ``res_matrix`` follow valid/ready rules. A result is transferred at a rising edge at which ``res_valid`` and ``res_ready`` are both high. Once raised, ``res_valid`` stays high and the payload stays unchanged until the transfer, unless the ``clk`` domain is reset, which drops the result. ``res_valid`` may rise whatever ``res_ready`` is, and ``res_ready`` may be high without a result. At most one result exists at a time.

Register port
-------------

An access is a four-phase handshake on ``pclk``. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds all four until it sees ``reg_ack`` high. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high. The master then lowers ``reg_req``, and the block lowers ``reg_ack`` after it has seen ``reg_req`` low. The master can raise the next request once ``reg_ack`` is low. While ``reg_req`` is low, ``reg_we``, ``reg_addr`` and ``reg_wdata`` are ignored and may take any value. ``reg_ack`` rises no earlier than the edge after the request is first sampled. An access to a local register (see the table) completes within 3 ``pclk`` cycles. An access that crosses to the ``clk`` domain completes within 12 ``pclk`` cycles while the ``clk`` domain runs, and waits while that domain is in reset. Both counts run from the edge that first samples ``reg_req`` to the edge at which ``reg_ack`` rises.

A request is taken only after ``reg_req`` has been sampled low at some edge since the last access completed or since the last reset of the ``pclk`` domain began. Edges during the reset count. A master that keeps ``reg_req`` high through a reset of the ``pclk`` domain must lower it before its request is taken again, so an access that the reset withdrew is never performed twice. A master that lowers ``reg_req`` during the reset can raise a new request in the first cycle after the reset ends.

Registers
---------

Addresses not listed read 0, ignore writes, and complete as local accesses, and so do writes to the read-only registers. A configuration field takes the written word, read as an unsigned number, clamped to the field's range, and reads back as stored. REF_ADDR takes bits 7:0 of the word. Reserved bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 12 44

   * - Addr
     - Name
     - Access
     - Where
     - Reset
     - Function
   * - 0x00
     - ID
     - R
     - local
     - 0xAC51_01\ ``LAGS``
     - bits 31:16 0xAC51, bits 15:8 revision 1, bits 7:0 the number of parallel lags
   * - 0x01
     - CONTROL
     - W
     - bridge
     -
     - bit 0 START, bit 1 ABORT, bit 2 CLEAR (clears the sticky flags of STATUS), bits 31:3 are ignored. Reads 0 as a local access
   * - 0x02
     - STATUS
     - R
     - bridge
     - 0
     - bit 0 BUSY, bit 1 RESULT (``res_valid``), bits 4:2 OUTCOME of the last acquisition (0 none, 1 done, 2 no detection, 3 weak, 4 aborted), 0 while BUSY is set, bit 8 REF_BUSY sticky, bit 9 START_REJECTED sticky, bits 15:12 attempts of the last acquisition, each counted as it begins, saturating at 15
   * - 0x03
     - PERIOD
     - RW
     - local
     - 8
     - bits 3:0, training period in beats, 1 to 8
   * - 0x04
     - LENGTH
     - RW
     - local
     - 64
     - bits 8:0, correlation length in reference words, 8 to 256
   * - 0x05
     - COARSE_THRESHOLD
     - RW
     - local
     - 128
     - bits 8:0, coarse metric threshold in 1/256, 0 to 256
   * - 0x06
     - ENERGY_FLOOR
     - RW
     - local
     - 1024
     - bits 19:0, coarse window energy must exceed this, 0 to 1,048,575
   * - 0x07
     - FINE_THRESHOLD
     - RW
     - local
     - 65536
     - bits 31:0, least power of the best lag
   * - 0x08
     - SUM_SHIFT
     - RW
     - local
     - 2
     - bits 2:0, right shift of the stored sums, 0 to 5
   * - 0x09
     - RETRY
     - RW
     - local
     - 0
     - bits 3:0, further attempts after a failed one, 0 to 15
   * - 0x0A
     - REF_ADDR
     - RW
     - local
     - 0
     - bits 7:0, reference memory word for REF_DATA, incremented (modulo 256) when a REF_DATA access completes
   * - 0x0B
     - REF_DATA
     - RW
     - bridge
     -
     - the reference word at REF_ADDR, see the function description for its layout
   * - 0x0C
     - PEAK
     - R
     - bridge
     - 0
     - bits 6:0 coarse peak beat P and bits 27:16 window start s0 of the last attempt of the last acquisition that detected a beat, 0 if none. Cleared by an accepted START
   * - 0x0D
     - CYCLES
     - R
     - bridge
     - 0
     - bits 19:0, cycles of the last successful attempt, from the edge that captured its first beat to the edge at which ``res_valid`` rose, 0 unless the last acquisition succeeded. Cleared by an accepted START

Commands
--------

A write to CONTROL is performed in the ``clk`` domain before ``reg_ack`` rises. START is accepted when no acquisition runs and no result waits on the result port. It then copies PERIOD, LENGTH, COARSE_THRESHOLD, ENERGY_FLOOR, FINE_THRESHOLD, SUM_SHIFT and RETRY into the ``clk`` domain, sets BUSY, clears OUTCOME and starts the first capture. Otherwise START has no effect, copies nothing and sets START_REJECTED. ABORT ends a running acquisition with the outcome aborted, and has no effect on a waiting result or when idle. An ABORT performed at the edge at which ``res_valid`` rises has no effect, and the outcome is done. A write with both START and ABORT set performs ABORT alone. CLEAR acts in the same write as the others and before them, so a START that the same write rejects leaves START_REJECTED set. BUSY falls when the acquisition ends, in the cycle in which ``res_valid`` rises for a success.

Writes to configuration registers during an acquisition change the stored value and not the running acquisition.

Requests that meet
------------------

- Reference memory. The fine search reads the reference memory in almost every cycle of an acquisition. A REF_DATA access while BUSY is set completes at once without effect, reads 0, sets REF_BUSY and still increments REF_ADDR. Otherwise a write stores the word and a read returns it.
- START against a waiting result. The result port and START meet on the one result register. A START performed while ``res_valid`` is high is rejected, so a result is never overwritten. A START performed at the edge at which the result is taken is also rejected, since ``res_valid`` is still high at that edge.
- STATUS, PEAK and CYCLES against the running acquisition. The value is sampled at the edge at which the read is performed, and which state of a changing acquisition it shows is free.
- Configuration writes against START. The copy takes the values stored when the START request was launched on the ``pclk`` side.

Resets
------

Each domain has its own asynchronous, active-low reset pin, sampled by a two-stage synchronizer on its own clock. At power-up both reset pins must be held low, with both clocks running, for at least four ``pclk`` cycles before either is released. In the rules below, "from edge ``x``" means after that edge, edge ``e`` is the first rising edge of the domain's clock at which the pin is sampled low, and edge ``f`` the first at which it is sampled high again. Only control state is reset. Data registers, the delay line and the memories keep their contents.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Event
     - ``clk`` domain (``rst_n``)
     - ``pclk`` domain (``prst_n``)
   * - assertion
     - from edge ``e + 1``: ``res_valid`` is low, a waiting result is dropped, the acquisition ends and captures nothing, and no bridge access is performed. The last result transfer can complete at edge ``e + 1``
     - from edge ``e + 1``: ``reg_ack`` is low and no request is taken. The local registers return to their reset values. STATUS, PEAK and CYCLES keep theirs. An access withdrawn by the reset was performed once or not at all
   * - during
     - bridge requests wait. A raised acknowledge is not lowered while its request is still high, so a performed access completes once and is not repeated after the reset
     - the ``clk`` domain goes on. A running acquisition completes and its result is presented. ``reg_req`` is sampled at every edge
   * - release
     - the domain acts on its inputs from edge ``f + 2``. A request or a tap beat in the first cycle after the reset ends, sampled at edge ``f + 2``, is taken
     - requests are taken from edge ``f + 2``, subject to the rule on ``reg_req`` above
   * - latency
     - assertion two to three cycles after the pin falls, release two to three cycles after it rises
     - the same, in ``pclk`` cycles

Outcomes that software can see after a reset of the ``pclk`` domain during an access: a withdrawn START either started an acquisition or did not, a withdrawn REF_DATA write either stored its word or did not, and a withdrawn read has no effect, except that a REF_DATA read performed while BUSY is set sets REF_BUSY. STATUS, PEAK and CYCLES show whether a withdrawn START started an acquisition only where they differ from their values before the access. A reset of the ``clk`` domain returns STATUS, PEAK and CYCLES to 0.

Scan
----

In functional operation ``scan_en`` is held at 0. With ``scan_en`` at 1 the 16 chains shift from ``scan_in[i]`` to ``scan_out[i]`` on the rising edge of their clock, chains 0 to 14 on ``clk`` and chain 15 on ``pclk``. The memories are disabled while ``scan_en`` is 1. In the RTL ``scan_out`` is tied low, and the chains are inserted by the flow.

Each chain of ``clk`` begins with falling-edge flops. During shift ``scan_en`` is held at 1 and each shift is one pulse of the chain's clock, rising edge first, with the clock low between pulses. ``scan_in`` is applied and ``scan_out`` strobed while the clock is low. A bit then appears at ``scan_out`` after exactly as many pulses as its chain has flops, inverted when the chain has an odd number of inverting stages. The chains' lengths and polarities are those of the flow's chain list for the final database.
