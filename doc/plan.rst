Plan
====

roblin-ACQ is the acquisition engine of one receive channel of the 2x200G coherent DSP. After loss of lock it captures 4,096 samples per polarization from the front end's tap, finds the repeated, polarization-scrambled QPSK training sequence, and hands the best timing lag and its 2x2 channel matrix to the MIMO equalizer. It is one flat ASAP7 block with 21 fakeram macros, signed off as the level ``acq``. The function is given in the function description and the ports, registers and resets in the interface description. This page gives the structure, the clocks, the floorplan and the sizes and margins behind them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Module
     - Function
     - Clock
   * - ``acq_capture``
     - tap input register, capture beat counter, bank write and read station
     - ``clk``
   * - ``acq_coarse``
     - 4-bit conversion, delay line of up to 8 beats, 64 complex products a beat, window sums, metric, peak
     - gated ``clk``
   * - ``acq_fine``
     - sweep scheduler, read return, sample window, reference broadcast, sum writer
     - ``clk``
   * - ``acq_fine_lane``
     - one lag: four pairs of adder trees and 21-bit accumulators
     - gated ``clk``, one gate a lane
   * - ``acq_search``
     - power of each lag, maximum, threshold, result register
     - gated ``clk``, result on ``clk``
   * - ``acq_ctrl``
     - sequencer, configuration copy, status, cycle counter, reference access
     - ``clk``
   * - ``acq_regs``, ``acq_bridge``
     - register port and the request/acknowledge bridge
     - ``pclk`` and ``clk``
   * - ``acq_feedthrough``
     - two stations of the timing-correction word
     - ``clk``

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 25 18 12 45

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - ``cap_x0`` to ``cap_x7``, ``cap_y0`` to ``cap_y7``
     - fakeram7_128x64
     - 16.72 x 21.60
     - capture banks, written from every beat, four read a cycle by the fine search
   * - ``ref_mem``
     - fakeram7_256x32
     - 8.36 x 42.00
     - training references, one word a cycle during the fine search
   * - ``sum_xx``, ``sum_xy``, ``sum_yx``, ``sum_yy``
     - fakeram7_256x32
     - 8.36 x 42.00
     - correlation sums, written by the fine search and read by the search

The macros occupy 16 x 361.2 + 5 x 351.1 = 7,535 um2. Each sits behind a wrapper whose input registers take the falling edge at the macro pins. This gives the macro's 50 ps hold requirement half a cycle of margin at every corner and leaves a half-cycle setup path into the wrapper. The macro's clock-to-output of 218 ps, 240 ps with the 10% derate for its typical-only view, leaves about 600 ps for the read return to its first register.

Sizes
-----

The clock is 1/32 of the 36 GSa/s converter rate, 1.125 GHz, so the period is 888.8 ps after rounding down to a tenth of a picosecond. A beat of 32 samples per polarization at 16 bits is 1,024 bits, and the capture of 4,096 samples per polarization is 128 beats. Sixteen banks of 128 words of 64 bits hold exactly that, and four of them give the eight samples per polarization that the fine search reads each cycle.

The fine search works on ``LAGS`` lags at once. A group of lags needs ``LENGTH`` reference words plus two cycles to fill the sample window, so at ``LENGTH`` = 64 the search takes ``ceil(256 / LAGS) x 66`` cycles against the requirement's 16,384 / ``LAGS``. The cycles beyond the fine search are the capture (128), the coarse decision, the two window cycles per group, the last sums, the 256 reads of the search and its pipeline. 

``LAGS`` is the sizing parameter, from 2 to 6, set to the value whose total comes nearest 50,000 logic cells. The first synthesis of the whole RTL counted 140,389 cells at ``LAGS`` = 4, and every value from 2 to 6 lay above 50,000, so ``LAGS`` is 2. Synthesis for speed then gave 101,377 cells at ``LAGS`` = 2, which is the planned size of the block. The coarse unit alone takes about half of it, because the function asks for 64 complex products and a delay line of eight beats every cycle. Each fine lane takes about 5,000 cells and the search about 8,600.

At ``LAGS`` = 2 the fine search takes 128 groups of 66 cycles, 8,448 cycles against 8,192, and a whole acquisition at ``LENGTH`` = 64 takes 8,866 cycles in simulation, 674 beyond the fine search.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - Functional
     - Shift
     - Domain
   * - ``clk``
     - 888.8 ps
     - 5 ns
     - all datapath logic and every macro
   * - ``pclk``
     - 8 ns
     - 5 ns
     - register port, asynchronous to ``clk``

Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks in both modes. Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip variation on cells and nets and 10% more on the macros. The modes are ``func``, with ``scan_en`` held at 0, and ``shift``, with ``scan_en`` held at 1 and both clocks at 5 ns. The flow's own constraints leave ``scan_en`` free, so that shift paths through the clock gates are timed and repaired.

A 888.8 ps cycle at SS leaves about 600 ps of logic between registers once clock-to-output, setup, uncertainty, 5% derate and about 100 ps of wire are taken off. Every unit is pipelined to that depth. Half-cycle paths into the macro wrappers have about 170 ps of logic and wire.

Clock gates (``acq_clock_gate``, an ICGx1 with its test enable on ``scan_en``) switch off the coarse unit, each fine lane and the search pipeline when idle. Each gate's enable includes the synchronized reset and the flush, so that the gated registers see both.

The ``clk`` port enters at the middle of the north edge. The register tree is an H-tree whose first level is a trunk along the strip, east and west of the root, with vertical and horizontal levels below it down to regions of about 63 x 22 um. The clock gates sit at the level of the registers they feed: each gate with more than about 150 sinks is split by location before the tree into copies that share its enable, and the tree is built above the copies. Each macro's clock pin has a leaf buffer of its own, a copy of the leaf buffer nearest to the pin on its input registers' tree, placed beside it and driven from the same net, so that a macro is clocked one buffer below the same level as the registers that drive its pins. The macro clock pin is 25 fF in the fakeram Liberty, the load of about 52 register clock pins, and it never shares a leaf with registers. The buffers are LVT, up to x12, and the clock nets are routed from M4 up. A leaf buffer drives at most 20 registers within 40 um, which keeps the clock slew at the registers under the 60 ps limit at TT with margin. The tree builder leaves a few registers far outside that diameter, and every register more than 30 um from its leaf buffer is moved to the nearest leaf of the same tree within 30 um.

Port budgets count from the mean clock arrival over all ``clk`` registers, and every register on a port path must lie within 5% of the period (44.4 ps) of that mean at every corner. The tree is balanced on estimated wires, and the tap input registers sit in the gaps between the ``cap_xJ`` banks, which reach the north edge, so that the routed clock nets go around the banks. On the first routed database those registers arrived up to 59.5 ps after the mean. After routing, the port registers of each leaf that lie more than 38 ps after the mean at SS or FF on extracted parasitics get a leaf buffer of their own, placed among them and driven from the net above their old leaf's parent, in up to two rounds. This skips the parent buffer and its detoured net, and adds one buffer input to the net above. The earlier clock adds hold margin on the tap input and takes setup margin there, which the 355 ps input budget leaves ample. Paths out of a moved register lose hold margin, and the hold repair that follows restores it.

Floorplan
---------

The block is a strip of about 6:1 between the front end on the north and the equalizer on the south. Zones, west to east, follow the data flow from the register port and the result port, through the sums and search, the fine correlator and the reference, to the capture banks under the tap pins.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Zone
     - Contents
   * - 0 to 0.1 W
     - register port, bridge, scan pins, result output register at the south-west corner
   * - 0.1 W to 0.2 W
     - the four sum arrays in a row on the south edge, the search unit above them
   * - 0.2 W to 0.5 W
     - fine correlator with its lanes side by side, the reference memory on its north edge, and the coarse window sums, metric and peak
   * - 0.5 W to W
     - eight bank columns, ``cap_xJ`` on the north edge and ``cap_yJ`` on the south edge, facing pairs around pin channels, with the tap input register, the coarse delay line and products, and the read return stations in the middle band

The first estimate of 8,000 um2 of standard cells gave a core of about 432 x 72 um. Sized from the first synthesis at ``LAGS`` = 2, with the scan twins of the flops, the port buffers and the taps, the core is 520.6 x 86.4 um and the die 524.9 x 90.7 um (5.8:1), and the utilization on the globally placed database is 49.9%. RTL freeze
----------

The RTL is frozen as it has stood since commit d1f0f9c. The outline that gives 50% utilization on the placed database is a core of 520.56 x 86.40 um (44,976 um2) inside a die of 524.88 x 90.72 um (47,617 um2), with the core inset by 2.16 um on every side. On the globally placed database of commit 55421e7 the standard cells, taps and macros fill 49.9% of the core (22,433 um2, of which the macros take 7,534 um2). The sign-off configuration holds the die area to this outline as a goal.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Ports
     - Edge
     - Layers
     - Order
   * - ``tap_data``, ``tap_valid``
     - north, east third
     - M5, M7
     - ``tap_data[0]`` westmost, ``tap_valid`` eastmost
   * - ``ft_out``
     - north, west third
     - M5, M7
     - bit 0 westmost
   * - ``clk``, ``rst_n``
     - north, middle third
     - M5, M7
     -
   * - ``ft_in``
     - south, east third
     - M5, M7
     - bit 0 westmost
   * - ``res_*``
     - south, west end
     - M5, M7
     -
   * - ``reg_*``, ``pclk``, ``prst_n``, ``scan_*``
     - west
     - M4, M6
     -

Power
-----

Rails on M1 and M2 carry the cells' supply to a light M5 and M6 grid and an M8 and M9 mesh. Signals use M1 to M7. The sixteen capture banks dissipate 2.0 mW each and the other macros 1.0 mW, so the bank zone, about 216 x 72 um, carries 32 mW or about 2.1 W/mm2 from the banks alone. At that density a bump pitch of 50 um with one feed point per bump would exceed the 3% drop limit, so the DSP top must place 16 um pads on a 40 um pitch for each rail over the block, and the M8 and M9 straps over the bank zone are full width.
