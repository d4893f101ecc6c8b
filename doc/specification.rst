Function
========

roblin-ACQ finds the start of the polarization-scrambled QPSK training sequence in one receive channel and measures the 2x2 channel matrix at that point. An acquisition captures 4,096 consecutive samples per polarization from the tap, locates the training period with a coarse delay-and-multiply autocorrelation, correlates 256 lags of the capture against the two training references, and presents the best lag with its matrix on the result port. This page gives the bit-exact rules. The Python reference model in model/ follows them, and the testbench compares the result port with it.

Names in capitals are configuration fields of the register port (see the interface description). Sample indices count from 0 at the first captured beat. Polarization 0 is X and 1 is Y.

Samples
-------

A beat is one cycle in which ``tap_valid`` is high. It carries 32 complex samples per polarization. Sample ``s`` of polarization ``p`` in a beat is ``tap_data[32*s + 16*p +: 16]``, with I in the upper byte and Q in the lower byte, both two's complement. Beat ``b`` of a capture holds samples ``32*b`` to ``32*b + 31``. A capture is 128 beats.

Capture memory
--------------

Bank ``j`` (0 to 7) of polarization ``p`` holds samples ``32*w + 4*j`` to ``32*w + 4*j + 3`` of that polarization in word ``w``, sample ``32*w + 4*j + i`` in bits ``16*i + 15`` to ``16*i``. Word ``w`` is written from beat ``w``.

Coarse timing
-------------

Each component is rounded to 4 bits: ``q = clamp(floor((v + 8) / 16), -8, 7)``, where ``v`` is the 8-bit value. Write ``r(n)`` for the rounded complex sample ``n`` of a polarization.

The training period is ``L = 32 * PERIOD`` samples, that is ``PERIOD`` beats. For beat ``b`` the unit forms, over both polarizations and the beat's 32 sample positions,

- ``C(b) = sum of r(n - L) * conj(r(n))``, complex, with ``C(b) = 0`` for ``b < PERIOD``, where the delayed sample lies before the capture,
- ``E(b) = sum of |r(n)|^2``.

The window sums over one period are ``S(b) = C(b - PERIOD + 1) + ... + C(b)`` and ``R(b) = E(b - PERIOD + 1) + ... + E(b)``, in which terms of negative beat index are zero. All of these are exact integers (``C`` components within 15 bits signed, ``E`` within 14 bits unsigned, ``S`` within 18 bits signed, ``R`` within 17 bits unsigned).

Beat ``b`` is detected when all three hold:

- ``b >= 2 * PERIOD - 1``, so the delay line and the window hold samples of this capture only,
- ``R(b) > ENERGY_FLOOR``,
- ``256 * |S(b)|^2 >= COARSE_THRESHOLD * R(b)^2``.

The coarse peak ``P`` is the detected beat of greatest ``|S(b)|^2``, and the earliest of equal ones. A capture with no detected beat ends the attempt with the outcome ``no detection``.

The energy floor makes a zero or weak capture fail. Without it, an all-zero capture gives ``S = R = 0`` and meets the metric on every beat.

Fine window
-----------

The window start is ``s0 = min(32 * (P + 1 - 2 * PERIOD), 3841 - 8 * LENGTH)``. The first term puts the start of the training, as the window that gave the peak sees it, at or before the first lag. The bound keeps the last sample of lag 255 inside the capture. Because detection starts at beat ``2 * PERIOD - 1``, ``s0`` is never negative.

Fine correlation
----------------

A reference word holds eight QPSK symbols per polarization. Symbol ``i`` (0 to 7) of word ``w`` of reference polarization X is bits ``2*i + 1`` (Q) and ``2*i`` (I) of the word, and of Y bits ``16 + 2*i + 1`` and ``16 + 2*i``. A bit of 0 stands for +1 and a bit of 1 for -1. Write ``t_q(8*w + i)`` for the symbol.

For lag ``k`` (0 to 255), received polarization ``p`` and reference polarization ``q``,

``H_pq(k) = sum over n from 0 to 8 * LENGTH - 1 of x_p(s0 + k + n) * conj(t_q(n))``,

where ``x_p`` is the full 8-bit sample. In a pair name the first letter is the received polarization and the second the reference polarization. With ``t = a + j*c`` (``a`` and ``c`` each +1 or -1) and ``x = I + j*Q``, a term is ``(a*I + c*Q) + j*(a*Q - c*I)``. The accumulators are 21 bits signed and never overflow, because a term is at most 256 in magnitude and there are at most 2,048 terms.

The stored sum of each component is the accumulator shifted right arithmetically by ``SUM_SHIFT`` and saturated to 16 bits signed. Word ``k`` of sum array ``pq`` holds the stored I in bits 31 to 16 and the stored Q in bits 15 to 0.

Lags are correlated ``LAGS`` at a time. Group ``g`` covers lags ``k0`` to ``k0 + LAGS - 1`` with ``k0 = min(g * LAGS, 256 - LAGS)``, for ``g`` from 0 to ``ceil(256 / LAGS) - 1``. When 256 is not a multiple of ``LAGS``, the last group repeats some lags and writes equal sums again. A group takes ``LENGTH + 2`` cycles, so the fine search takes ``ceil(256 / LAGS) * (LENGTH + 2)`` cycles.

Search
------

The power of lag ``k`` is ``W(k) = sum over the four pairs of (I^2 + Q^2)`` of the stored sums, an unsigned number of 34 bits. The best lag ``K`` is the one of greatest power, the lowest on equal powers. The attempt succeeds when ``W(K) >= FINE_THRESHOLD``. It ends with the outcome ``weak`` otherwise.

The requirement's summed magnitude is read as this power. The power is the squared Frobenius norm of the matrix, which a polarization rotation does not change and which needs no square root. A sum of the four magnitudes would change by up to a factor of the square root of 2 under rotation, so the two orders can differ (for example, ``H_XX = 150`` alone ranks above ``H_XX = H_YY = 100`` by power, and below it by the sum of magnitudes).

Result
------

A successful attempt presents ``res_lag = s0 + K``, the capture position of the best lag, and ``res_matrix = {YY, YX, XY, XX}``, each the stored word of that pair at lag ``K``.

Acquisition sequence
--------------------

START begins an acquisition with a copy of the configuration. Each attempt captures the 128 next beats, runs the coarse decision, and, if a beat is detected, the fine search and the search. A failed attempt (``no detection`` or ``weak``) is followed at once by a new capture while fewer than ``RETRY + 1`` attempts have been made. The acquisition then ends with the outcome of its last attempt. A retry uses the same configuration and a new capture. ABORT ends a running acquisition at once with the outcome ``aborted`` and presents no result.

Cycle budget
------------

The fine search takes ``256 * (LENGTH + 2) / LAGS`` cycles rounded up to whole groups, which is the 16,384 / ``LAGS`` cycles of the requirement, plus the two window cycles per group, at ``LENGTH`` = 64. The cycle limit beyond the fine search, 1,100 cycles, applies at ``LENGTH`` = 64, on which the requirement's 16,384 cycles rest. The time of an attempt is counted from the clock edge that captures its first beat to the edge at which ``res_valid`` rises, with the tap valid in every cycle.

Macro accesses
--------------

An access is a rising edge of ``clk`` at which a macro's chip enable is high. It is a write when the write enable is high as well, and a read otherwise. The number of accesses in an attempt is fixed by the configuration and, for the capture banks, by the window start ``s0``, and it sets the macros' share of the power.

An attempt whose coarse decision detects no beat only captures. An attempt that detects a beat, whether it ends done or weak, also runs the fine search and the search. In the fine search, group ``g`` reads the blocks ``b = B(g)`` to ``B(g) + LENGTH + 1`` in turn, one a cycle, with ``B(g) = floor((s0 + k0) / 8)``. Block ``b`` is samples ``8*b`` to ``8*b + 7`` of both polarizations, word ``floor(b / 4)`` of the four banks of column pair ``m = b mod 4`` (``cap_x`` and ``cap_y`` of columns ``2*m`` and ``2*m + 1``). A group that would reach block 512 does not read it, which happens only in the last groups with ``s0`` near its upper clamp. The search reads lags 0 to 255 and then the best lag once more for the result. With ``G = ceil(256 / LAGS)``, an attempt makes these accesses:

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Macro
     - Reads
     - Writes
   * - ``cap_xJ``, ``cap_yJ``
     - with a fine search, the blocks of column pair ``floor(J / 2)`` read by all ``G`` groups, otherwise none
     - 128, one for each beat
   * - ``ref_mem``
     - ``G * LENGTH`` with a fine search, otherwise none
     - none
   * - ``sum_xx``, ``sum_xy``, ``sum_yx``, ``sum_yy``
     - 257 with a fine search, otherwise none
     - ``G * LAGS`` with a fine search, otherwise none

At ``LAGS`` = 2 and ``LENGTH`` = 64 (``G`` = 128), an attempt with a fine search reads 2,112 words from every capture bank, 8,192 from ``ref_mem`` and 257 from each sum array, and writes 128 words to every capture bank and 256 to each sum array. At ``s0`` = 3,328 or 3,329 the last four groups would reach block 512, so the banks of column pair 0 (``cap_x0``, ``cap_x1``, ``cap_y0`` and ``cap_y1``) read 2,108 words.

No macro is accessed between acquisitions or during a gap of the tap, except that a REF_DATA read or write performed while no acquisition runs reads or writes ``ref_mem`` once. A REF_DATA access during an acquisition accesses no macro. An ABORT or a reset of the ``clk`` domain ends an attempt's accesses early, and the counts above do not apply to that attempt.
