Design review
=============

The plan was reviewed against the requirements before design work began, and a second review of the plan followed. Each finding below has a failing case that can be worked through by hand. The last column names the test or run that shows the case, by the bench run (``+test=NAME``), the model self-test, or the flow stage and report. A finding whose test or run has not been made yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The unit enables reset to idle and close every clock gate, so gated registers see no edge during reset and stay unknown. A result stalled with ``res_ready`` low stays valid through ``rst_n`` because its gate is closed.
     - serious
     - Each gate's enable includes the synchronized reset and the flush. The result register and all control outside the gated units run on the ungated clock.
     - bench ``resets`` (reset with a stalled result), four-state simulation after reset (``make xcheck``, in CI)
   * - R2
     - START is performed and acknowledged, then ``rst_n`` clears the acknowledge before the ``pclk`` side sees it. The held request is performed a second time after the reset.
     - serious
     - The ``clk`` reset never lowers a raised acknowledge while the synchronized request is high. It only blocks new accesses.
     - bench ``resets`` (START followed by ``rst_n`` within 10 ns)
   * - R3
     - A register access to the reference memory during a sweep either corrupts a lag group or waits for the whole sweep. A waiting access withdrawn by ``prst_n`` is later performed and its acknowledge completes the next, unrelated read.
     - serious
     - A reference access while BUSY completes at once without effect, reads 0 and sets REF_BUSY. The ``clk`` side acts only on a live synchronized request. The ``pclk`` side launches only after request and acknowledge have been low for three cycles.
     - bench ``resets`` (reference write during a sweep, ``prst_n``, read in the first cycle after the reset)
   * - R4
     - At ``LAGS`` = 5 the last group holds lags 255 to 259 and reads past sample 4,095, wrapping into word 0 and overwriting sums 0 to 3. At very short lengths a group ends before its sums are written.
     - serious
     - The last group starts at lag 256 - ``LAGS`` and rewrites equal sums. ``LENGTH`` is at least 8, so a group lasts at least 10 cycles and the sum writer finishes within the next group.
     - model self-test for ``LAGS`` 2 to 6 with the window at its upper clamp, bench ``extremes`` at ``LENGTH`` = 8
   * - R5
     - The banks alone dissipate about 2.1 W/mm2 over the bank zone. With one feed point per bump at a 50 um pitch the static drop would exceed 3%.
     - serious
     - Full-width M8 and M9 straps over the banks, feed points at 16 um pad footprints on a 40 um pitch per rail (a requirement on the DSP top), and a drop estimate on the first placed floorplan.
     - flow's grid analysis on the first placement, then sign-off's drop check
   * - R6
     - The bank zone holds about 7,500 scan flops and the coarse datapath. Packed under the east third it would exceed 60% density while the rest of the core is near 35%.
     - serious
     - The bank zone takes half the strip with the columns spread, the coarse sums, metric and peak sit west of the banks, and zones are sized from placed area.
     - density map of the first placement, floorplan check in CI
   * - R7
     - An all-zero capture gives S = R = 0 and passes the metric on every beat. Truncation turns weak negative noise into -1 and gives a metric floor near 0.25.
     - moderate
     - Rounding to nearest with saturation, and the window energy must exceed ENERGY_FLOOR.
     - bench ``failures`` (zero and weak captures, with and without retry)
   * - R8
     - With synchronized resets, ``res_valid`` and ``reg_ack`` stay live for two or three cycles after the pin falls, so a transfer can complete after the reset was asserted.
     - moderate
     - The interface description states the assertion and release latency of each domain edge by edge.
     - bench ``resets`` (``rst_n`` in a cycle with ``res_valid`` and ``res_ready`` high)
   * - R9
     - At ``LENGTH`` = 80 an acquisition takes about 5,665 cycles and breaks the 5,200 figure, although nothing is wrong.
     - moderate
     - The cycle limits rest on 256 lags of 64 words and are measured at ``LENGTH`` = 64. Other lengths take ``256 * (LENGTH + 2) / LAGS`` cycles of fine search.
     - bench ``workload`` (``FIGURE acquisition_cycles``)
   * - R10
     - The first acquisition after power-up multiplies by an unknown delay line, and a retry correlates stale beats with new ones.
     - moderate
     - Products whose delayed sample precedes the capture count as zero, the window sums are cleared at each capture start, and detection starts at beat 2 x ``PERIOD`` - 1.
     - bench ``extremes`` (``PERIOD`` = 8 first after reset), bench ``failures`` (retry)
   * - R11
     - A lag with H_XX = 150 alone ranks above one with H_XX = H_YY = 100 by power and below it by the sum of magnitudes, so the wording "summed magnitude" and the plan's ranking disagree.
     - moderate
     - Power is kept, since a polarization rotation does not change it. The function description states the reading.
     - case ``rank`` of the model, in which the two rankings differ, run by the bench
   * - R12
     - The read address runs about 268 um on a half-cycle path to the falling-edge registers of the eastern banks and misses by about 15 ps.
     - moderate
     - The read address and bank selects are registered at the bank zone's west edge.
     - placed timing report, bus plan
   * - R13
     - With ``scan_en`` held at 1 no edge passes a clock gate in the timer, so the flow repairs no shift hold behind the gates.
     - moderate
     - The flow's SDC leaves ``scan_en`` free. Sign-off's modes hold it by case analysis.
     - sign-off shift mode at SS, TT and FF, and the shift timing script with ``scan_en`` free (``make scan-timing``)
   * - R14
     - Sized to exactly 50% from the synthesis estimate, growth of 8 to 24% gives 52 to 56% with no stated stage of measurement.
     - moderate
     - Utilization is measured on the globally placed database, standard cells with scan and taps plus macros over the core area. The routed figure is reported beside it.
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Chains stitched by location mix rising-edge SDFH and falling-edge SDFL flops. At an SDFH-to-SDFL step the SDFL takes its neighbour's new bit at the falling edge, so the pair always holds equal bits and one captured value is lost. A continuity test still passes.
     - serious
     - In every ``clk`` chain all SDFL flops come before the first SDFH. The shift simulation checks the exact length of each chain and loads and unloads every flop independently.
     - chain order check of the floorplan check, scan shift simulation (``make scan-sim``)
   * - S2
     - Sign-off's shift mode holds ``scan_en`` at 1, so no edge passes a clock gate and the gated flops have no shift checks. Routed skew larger than a short scan hop between two gated flops would break the chain unseen.
     - serious
     - A project script times the routed, extracted netlist with ``scan_en`` free at the functional periods, which are stricter than the shift periods for setup and no looser for hold, at the slow and fast corners with OCV, and fails on any scan-path violation or unclocked scan flop.
     - shift timing script (``make scan-timing``), slow and fast corners
   * - S3
     - A START during an acquisition changes the live length mid-group, and a START while a result waits lets the search overwrite a presented payload.
     - serious
     - START is accepted only when no acquisition runs and no result waits. Otherwise it has no effect, copies nothing and sets START_REJECTED.
     - bench ``backpressure``
   * - S4
     - A master holds ``reg_req`` through a reset of the ``pclk`` domain alone. After the reset the request is taken again and a second acquisition starts with reset-value configuration.
     - serious
     - After each reset of the ``pclk`` domain a request is taken only once ``reg_req`` has been sampled low, counting samples during the reset, so a new access in the first cycle after the reset still works.
     - bench ``resets``

First sign-off findings
-----------------------

The first whole sign-off of a routed database (variant ``base``, flow of 5ca3a69) failed three classes that had met on the flow's own parasitic estimate. Each is a finding on the flow rather than on the plan. C4 and C5 come from the last two sign-offs before release 1.0 (runs/routing.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Shift paths into SI pins that crossed between units had +10.0 ps of hold at FF after the global route's repair and -8.96 ps on extraction (12 SI endpoints and one tap input, worst ``u_coarse.group_energy[44]`` to ``u_fine.station[154]/SI``). Their launch and capture clocks part high in the tree, and the estimate misjudged the two branches differently.
     - serious
     - Hold margin of 15 ps in every repair of the flow, and the engineering change on the routed database repairs hold on OpenROAD's extraction at both corners.
     - sign-off ``slack`` (hold in ``func`` and ``shift`` at FF), ``make scan-timing``
   * - C2
     - The tap input registers sit in the gaps between the ``cap_xJ`` banks, which reach the north edge. Their routed clock nets went around the banks at up to three times their length, so they arrived 22 to 36 ps later against the mean on extraction than on the estimate, up to 59.5 ps after the mean against 44.4 ps. The tap inputs then needed up to eight hold buffers a bit, which crowded the same channel.
     - serious
     - Delay cells (HB1xp67 to HB4xp67) allowed for hold repair, and in the engineering change every port register beyond 38 ps of the mean at SS or FF on extraction gets a leaf buffer of its own, driven from the net above its leaf's parent.
     - sign-off ``clocks`` (port register skew at SS, TT and FF)
   * - C3
     - With slew repair 20% under the Liberty limit, three data pins read up to 326.6 ps at SS on extraction against 320 ps (worst ``cap_x0/addr_q[6]/SI``, at the end of a long scan wire), and one clock pin 61.1 ps at TT against 60 ps.
     - moderate
     - Slew repair 30% under the limit from the floorplan on, and clock leaves of at most 20 sinks within 40 um. The engineering change repairs slew on extraction.
     - sign-off ``electrical`` (slew at SS, TT and FF) and ``clocks`` (clock pin slew at TT)
   * - C4
     - The route's last violation recurred on every reroute of ``bank_rdata[680]``: the register capturing ``cap_y2``'s ``rd_out[40]`` lay 28 um west of the mirrored bank, whose pins face east, so the net came down beside the bank's pin edge and landed on M4 45 nm from its obstruction (three attempts in runs/routing.rst).
     - moderate
     - The engineering change moves a register on a net that a route marker names with a macro, when it lies on the far side of the macro from the pin, to the pin edge, and hangs its clock on the nearest leaf of its tree (2bdc3a2). The placer's tendency stands: 53 of ``cap_y2``'s 64 read data registers, 57 of ``cap_x2``'s and all of ``cap_y6``'s lie west of their banks.
     - sign-off ``routing`` of 2bdc3a2 and of release 1.0 (98913d4): 0 violations
   * - C5
     - A written SDC keeps the port budgets' ``-reference_pin`` that ``at_mean_arrival`` chose on the parasitics of the stage that wrote it. On the extraction that pin arrived 10.9 ps before the one sign-off chooses, so the engineering change read +10.64 ps on ``ft_in[9]`` where sign-off found -0.27 ps.
     - moderate
     - The engineering change, its extraction reports and the layout check source the constraints again on the extraction (32c573e, 98913d4); the change repairs setup with a 5 ps margin.
     - sign-off ``slack`` of release 1.0: setup +5.98 ps at SS, ``ft_in`` segment +55.2 ps in the layout check, which read -0.3 ps on the database of 2bdc3a2 as sign-off did

Clock plan review
-----------------

The clock structure in the section "Clocks and modes" of the plan, with leaf buffers of at most 20 registers within 40 um and late port registers moved one level up the tree after routing, was reviewed against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The tap input registers are late because their routed leaf nets go around the banks, so a whole leaf is late at once. A leaf of 20 registers and 130 um of wire is 28 fF, taking 0.46 fF a clock pin and the flow's clock wire estimate of 0.145 fF/um. Moved onto a parent net whose BUFx12 drives four leaf buffers and 63 um of wire (13.7 fF), it raises that net to 40.5 fF. By the ASAP7 LVT Liberty at SS with a 40 ps input transition, the parent's delay grows from 38.2 to 51.1 ps. Every other leaf under it arrives 12.9 ps later, so a tap leaf at 32 ps after the mean goes to 45 ps, outside the 44.4 ps window, and the moved registers gain 32.4 ps rather than a buffer delay. Two moved leaves give 67.4 fF and a 78 ps transition at the registers, above the 60 ps limit. The rule runs once, on the mean before the move, although moving all 1,025 tap registers shifts the mean of 20,000 registers by about 2 ps.
     - serious
     - Move the late leaf's buffer, not its registers, onto the net above its parent. This adds one buffer input (1.2 fF) there and takes the parent's delay off the late leaf. Place the tap registers' leaf buffers in the channel and balance them on wire estimates that go around the banks, so that few leaves are late after routing. After every move, extract again, recompute the mean, check every port register at SS and FF, and list a register still beyond 38 ps as a miss.
     - The engineering change gives the late registers of a leaf a new leaf buffer driven from the net above the parent, which loads that net with one buffer input, and measures again after each of its two rounds. Sign-off's port register check on the final database judges the result.
   * - K2
     - A gate copy may keep about 150 sinks, and the gates sit at the level of the registers, so an ICGx1 drives them directly. The ICGx1 output has a maximum capacitance of 46.08 fF in the ASAP7 Liberty, while 150 clock pins alone are 69 fF. Its tables end at 2.88 fF, about six clock pins, where the transition at SS is already 37.9 ps, so even a copy of 20 registers (9.2 fF) lies far outside them. The coarse unit, about half the cells, is clocked through such gates, so the slew and capacitance checks fail across much of the block.
     - serious
     - Give each gate copy the load limit of a leaf buffer or let it drive leaf buffers that keep the 20-register rule, and size the copies in the flow (an ICGx8DC gives 45 ps at 28 fF at SS). State the level of the gates and their limit in the plan. Buffers below a gate take their delay from the enable's clock-gating check, and the move rule must never lift a register above its own gate.
     - from release 1.1: every gate is an ICGx4_ASAP7_75t_L that drives a subtree built below it (plan, section "Clock trunk"), and sign-off's electrical check (Liberty slew and capacitance at SS, TT and FF) passed in the whole sign-off of release 1.1.
   * - K3
     - The leaf rule is shown against the 60 ps limit at TT only, while slew is signed off at the timing corners. Twenty registers within 40 um of their buffer can hang on a 317 um tree, which with their clock pins is 55 fF. A BUFx12, the largest buffer the plan allows, then gives 45.1 ps at TT, 25% under the limit, and 65.4 ps at SS. The plan also leaves open whether 40 um is a distance from the buffer or the span of the group, and the two readings differ by about a factor of two in wire.
     - moderate
     - State the leaf limit as a load at SS. The BUFx12 reaches 60 ps at 49.8 fF, so 20 registers with at most 200 um of leaf wire (38 fF, 48 ps at SS) leave room for the wire's own degradation. Report the worst clock transition at SS and FF on the routed database.
     - from release 1.1: the tree stage fails on a register or macro clock pin over 60 ps at SS on the flow's estimate (plan, section "Clock trunk"). On the final database sign-off's clock check read 38.0 ps at TT on the register clock pins, and the layout check (``make layout-check``) bars the macro clock pins at 60 ps at SS and reports them at FF. No figure for the register clock pins at SS and FF on the routed database is reported.
   * - K4
     - The fakeram7 Liberty gives the macro clock pin 25 fF, as much as 54 register clock pins, and the leaf rule counts registers only. A 128x64 bank has 73 input pins (7 address, 64 data, write and chip enable), so its falling-edge registers fill at least four leaves and no single leaf net is theirs. The leaf that takes the macro with 20 registers and 130 um of wire carries 53 fF. Its BUFx12 gives 63.3 ps at the registers at SS, above the limit, and a delay of 56.8 ps against 45.3 ps for a 28 fF leaf, so the macro is clocked 11.5 ps late, which comes out of the read return's 600 ps.
     - moderate
     - Give each macro clock pin a leaf buffer of its own, driven from the parent net of its input registers' leaves and balanced with them. The half-cycle hold margin at the macro pins does not depend on sharing a leaf. Count a macro pin at its capacitance in the leaf limit.
     - partly, by 1e27efa. Each macro has a leaf buffer of its own, beside the nearest leaf buffer of its tree rather than on the parent of its input registers' leaves (clock leaf review, Q2). In the first whole sign-off of 1e27efa no leaf that had carried a macro was over the clock slew limit, against nine before.
   * - K5
     - The plan does not define the mean that the port budgets and the 44.4 ps window count from. The wrappers hold at least 1,378 falling-edge registers (73 for each 128x64 bank, 42 for each 256x32 macro), whose active edge arrives half a period later. Counted with 20,000 rising-edge registers, for example, they move the mean by 1,378 x 444.4 / 21,378 = 28.6 ps, and a register on the rising-edge mean reads 28.6 ps early. With the 5% derate the early and late arrivals of one register differ by a tenth of the insertion delay, 30 ps for a 300 ps tree, against the 6.4 ps between the 38 ps threshold and the limit.
     - moderate
     - State which clock pins the mean covers (rising-edge registers of ``clk``, gated ones included, no macros) and whether arrivals are taken with or without the derate, as the sign-off check of skew at port registers takes them. Give the definition once, with the port budgets.
     - Open. The mean is the one that sign-off's ``at_mean_arrival`` takes. Which clock pins it covers, whether falling-edge wrapper registers count at their own edge, and whether the arrivals carry the derate are not settled, so the integration notes give no definition of it.
   * - K6
     - The rule takes every late port register, but the plan weighs the loss only for the tap input. Each feedthrough bit crosses about 347 um of the strip and 86 um of its height in three wire-bound segments whose routed slacks go into the bus plan. Moving the second station takes one leaf delay (45.3 ps for a 28 fF leaf at SS) from the station-to-station segment after its slack is recorded, and moving the result register takes it from the path out of the search. Every path that starts at a moved register loses 26.9 ps of hold at FF, not only the scan hop. A direct register-to-register hop out of an SDFHx1 has about 22 ps (35 ps clock to output, less 5 ps hold and 8 ps uncertainty) and fails by about 5 ps.
     - moderate
     - Leave the feedthrough stations and the result register out of the move and place their leaves so that they need none, or time the segment again and record its slack in the bus plan after the move. Repair hold at SS and FF on every path that starts at a moved register.
     - sign-off's hold at FF (+5.36 ps in the whole sign-off of release 1.1), and the bus plan's segment slacks of release 1.1's final database. Release 1.1's engineering change moved no port register, since none lay beyond 38 ps of the mean on its extraction.
   * - K7
     - The plan gives no insertion delay and no limit on it, although the DSP top must deliver the clock that much early at each corner to line its own registers up with the mean. The root is at the middle of the north edge, on the boundary between the bank zone and the fine correlator and coarse sums. The read return, the coarse products into the window sums and the feedthrough's middle segment are launched and captured on branches that part at the root, so the 5% derate applies to the whole tree on both sides. That costs a tenth of the insertion delay on each such path, 30 ps for a 300 ps tree at SS, and every level that the leaf rule adds raises it.
     - moderate
     - Report the mean insertion delay at SS and FF from the routed database, naming the run, and set a limit on it in the plan. Give it to the DSP top in the integration notes and the hand-off Liberty and SDC. Count the derate on clock paths that part at the root in the read-return and feedthrough budgets of the bus plan.
     - the mean and latest insertion at SS, TT and FF from release 1.1's final database, in the integration notes (section Clocks) and the hand-off Liberty (``make handoff CLOCK=trunk``). The plan bounds the trunk's taps (211 ps at SS, within 12 ps) and sets no limit on the register insertion itself. The bus plan's budgets do not list the derate, which sign-off's timing applies on every path.
   * - K8
     - The requirements give one delay for each port, which times setup, and none for ``res_ready``. A moved ``ft_out`` station launches 26.9 ps earlier at FF, so ``ft_out`` changes that much sooner after the top's clock. With 355 ps used for both checks, the hold requirement at the pin is -355 ps and block sign-off passes every early launch, which only the DSP top's own timing can catch at the front end's interpolator. The hold margin that the plan credits to the tap input is measured against the same missing minimum.
     - moderate
     - Set minimum input and output delays for every port from the neighbours' hold needs, and an input delay for ``res_ready``, in the constraints and the interface description. Time the moved registers against them at FF.
     - the functional constraints: every port has a minimum delay of 0 outside the block and ``res_ready`` a 400 ps input delay (integration notes, section Port budgets). Sign-off's hold at FF times every port register against them.
   * - K9
     - The plan gives no tree for ``pclk``, no insertion delay for it and no reference for the 4.4 ns register-port budgets, since the window counts from ``clk`` registers only. In shift mode both clocks run at 5 ns, and the plan calls them asynchronous without naming a mode, so a chain that steps from a ``pclk`` flop to a ``clk`` flop is either untimed or, with the clocks related, must absorb in hold at FF the difference of the two insertion delays. The register port sits on the west edge, about 260 um from the ``clk`` root, so that difference is most of the ``clk`` insertion delay.
     - moderate
     - Keep ``pclk`` flops in chains of their own or put a lockup latch at each crossing, and state how the shift constraints relate the two clocks. Describe the ``pclk`` tree, its insertion delay and the reference of the register-port budgets.
     - chain 15 holds the ``pclk`` flops alone (integration notes, section Scan), the register bridge is the only path between the clocks in both modes, and the integration notes give the ``pclk`` mean arrival at SS, TT and FF, from which the register-port budgets count. The ``pclk`` tree is the tree builder's and is not described further.
   * - K10
     - The drop estimate for the bank zone counts the banks alone (32 mW). From the plan's own counts the clock there reaches at least 6,289 registers (1,025 tap, 4,096 delay line, 1,168 bank inputs) through 315 leaves, and every edge at 1.125 GHz switches their clock pins (2.9 pF), the leaf wires at 130 um (5.9 pF), the leaf-buffer inputs (0.37 pF) and 16 macro clock pins (0.4 pF). These 9.6 pF take 5.3 mW at 0.7 V, which is 17% above the banks' figure before the internal power of any cell.
     - moderate
     - Add the clock tree at full activity during an acquisition, and the workload run's activity, to the drop estimate before the pad pitch is set as a requirement on the DSP top.
     - sign-off's drop check of release 1.1, which takes the power of the whole sign-off's workload run (130.00 mW at TT, clock network 6.45 mW): 2.30% on ``VDD`` and 1.93% on ``VSS``.

Tap register placement review
-----------------------------

The move of the tap input registers from the gaps between the north banks into the bank zone's middle band, after global placement (section "Tap input registers out of the gaps between the north banks" of the routing record), was reviewed against the requirements and the sections "Floorplan", "Bus plan" and "Clocks, resets and modes" of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The port register window is shown only on the tree's and the global route's estimates (tap input registers up to +21.9 ps at SS and +24.0 ps at FF, feedthrough output registers up to +34.3 ps at FF). Before the move, extraction put the tap registers 54.6 ps later than the tree's estimate. If 40% of that gap remained, they would reach 45.8 ps at FF.
     - serious
     - Route and extract the placement, and judge the window at both corners on the extraction.
     - whole sign-off of the final database (make signoff on a clean checkout, 8be6f10 to f39dfd0): port registers within 25.7 ps of the mean at SS, 22.5 at TT and 22.1 at FF; the clock slew at TT fails on a leaf that the move left with the south bank cap_y3 (routing record)
   * - P2
     - Wherever a chain passes from its falling-edge flops to its rising-edge ones, the shift path has half a cycle in the flow and in sign-off's functional mode. Stitched by location, the hop from the last bank input register to the first rising-edge flop can be long, and the bank input registers arrive late (34 to 109 ps after the mean on the global route's estimate). ``u_coarse.current[183]/SI``, fed from ``cap_x7/wdata_q[57]``, stayed at -24.6 ps against the 10 ps margin after the global route's repair, with 131 ps of skew against it.
     - moderate
     - End each chain's run of falling-edge flops next to its first rising-edge flop, so that the hop is a few um of wire, and report the hops' number and length with the chains.
     - not yet covered; on the extraction of the same route that endpoint read -15.64 ps, and the engineering change closed it by a threshold-voltage swap
   * - P3
     - ``flow/tap_zone_check.tcl`` tests y only, only after detailed placement, and only against the north banks. A register between the south banks, one west of the bank zone, or one that the tree's or the global route's legalization moves back would pass, and CI never runs the check.
     - moderate
     - Assert the band's box for every tap register at the end of the tree, the global route and the engineering change as well, and fail those stages when a port register lies beyond the window less the measured estimate error.
     - Open. The check is unchanged.
   * - P4
     - The move fixes y only, so the westward jog to the western columns stays where the placer put it. With the tap pins over the east third, the jog is about 80 um for column 0 against the plan's 40 um, and for a register under its pins it falls on the half-cycle segment to the bank input registers (about 345 ps of 390 ps at SS for column 0's Y bits).
     - moderate
     - Give each moved register a target x over its own bank column, so that the jog lies on the input segment, and record the station and the measured jog in the bus plan.
     - Open. The move is unchanged, and the bus plan records no jog.
   * - P5
     - The 678 moved registers land in the band's top 30 rows under the gaps, about 1,016 um2, which raises the local utilization by about 24 points, next to the north banks' read pins, where the read return capture registers and the moved registers' hold cells also go.
     - moderate
     - Report the band's utilization in bins and the global route's congestion over those rows, and choose targets by free capacity, with the Y registers lower in the band.
     - the global route of 8be6f10 had no overflow; no utilization map was made
   * - P6
     - ``flow/tap_zone.tcl`` copies the 1.08 um row halo as a constant, its row choice is a plain sweep by name order, the loop in ``flow/post_place.tcl`` legalizes without the stage's own arguments, and a count error is reported as registers above the banks.
     - minor
     - Take the band's top from the rows, choose rows by free capacity, and give the count error its own message.
     - Open. The script is unchanged.

Clock leaf review
-----------------

The clock leaf change of 1e27efa (``flow/clock_leaves.tcl``, its call in ``flow/post_cts.tcl``, and the south bank input registers added to ``flow/tap_zone.tcl`` and ``flow/tap_zone_check.tcl``) was reviewed against the requirements and the sections "Floorplan", "Bus plan" and "Clocks, resets and modes" of the plan, by reading the scripts, the Liberty and LEF views and the tree log, with no flow session. The figures in the last column come from the whole sign-off runs named in the routing record, section "Clock leaves and macro clock buffers".

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Finding
     - Case
     - Severity
     - Fix
     - Covering run
   * - Q1
     - A macro's own buffer copies the cell of the nearest leaf, which may be a BUFx4. A BUFx4 driving the 25 fF clock pin and 34 um of wire gives about 62 ps at TT. The script's slew figure leaves the macro clock pins out, so such a pin would first show at sign-off.
     - moderate
     - Give every macro a fixed BUFx8 or BUFx12 at its clock pin, and count the macro pins in the figure.
     - partly, by b731f5b. The fix was not made; the layout check (``make layout-check``) now bars each macro clock pin's slew at the slow corner at the specification's 60 ps clock slew limit, which sign-off's clock slew check, counting the 15,843 register clock pins only, does not judge. On the final database of ca1bb2e it read 47.6 ps at SS (ref_mem) and 32.2 ps at FF, and it failed as intended with a bar of 45 ps (2 of 21 pins).
   * - Q2
     - The macro's buffer hangs on the parent of the leaf nearest its pin, which may lie under another branch than the macro's input registers. Nothing bounds the macro's arrival against its input registers (the half-cycle path into the macro) or against the registers that capture its read data.
     - moderate
     - Drive the buffer from the parent of the leaf with most of the macro's input registers, and fail the flow when the macro lies beyond a stated bound from its input and output registers.
     - partly. The layout check reports each macro against all of its input registers (worst 43.7 ps at FF on the tree's estimate of 1e27efa) with no bar, and sign-off's setup and hold passed.
   * - Q3
     - A move shifts the latency of every register on both leaves, a receiving leaf may reach 24 sinks on a buffer sized for 20, and port registers are moved with no check of the 44.4 ps window after the move.
     - moderate
     - Accept only a leaf under the same parent or grandparent, and check the port registers against the window after the moves.
     - the first whole sign-off of 1e27efa: port registers within 36.2 ps of the mean at SS (25.7 ps before the change), under the 38 ps aim. No check in the flow.
   * - Q4
     - The 30 um radius ignores the banks. A register and a leaf buffer on either side of a north bank qualify, which rebuilds the detour around the bank that the tap register move removed.
     - moderate
     - Reject a leaf when the box between the register and the leaf buffer overlaps a macro and its halo.
     - partly, from release 1.1. ``flow/clock_sinks.tcl`` moves a register that faces its leaf buffer across a macro (both L-shaped routes between them enter a macro or its 1.08 um halo) to the nearest leaf of its tree on its own side within 30 um. On the trunk's tree stage 78 registers moved and 59 found no such leaf and stayed, each listed in the stage log. Release 1.0's flow is unchanged: the leaf that sign-off found at 60.3 ps on its first run spans ``cap_x3`` (registers at x 360 to 362 um and 383 to 400 um, the bank at 365 to 382 um), and its engineering change gives such a leaf a stronger buffer.
   * - Q5
     - ``flow/clock_leaves.tcl`` cannot fail. A register that finds no leaf is listed, and an estimate over 60 ps is printed, not raised.
     - minor
     - Fail on a register or macro pin over a stated bound on the estimate, or on any register left, and show the failure once on the tree without the moves.
     - covered from release 1.1 by ``flow/clock_sinks.tcl``, which fails the tree stage on a register left on an inner net of a tree, on a register or macro clock pin over 60 ps at SS and on a gate clock pin over 68 ps at SS on the estimate. It failed as intended on the trunk's tree with gate groups of three and a gate bound of 60 ps (63.4 ps at the copy of the coarse gate that feeds ``u_coarse.u_line_gate.gate_split2``). A register across a macro with no leaf on its side is listed and does not fail the stage (Q4). ``flow/clock_leaves.tcl`` of release 1.0 still cannot fail.
   * - Q6
     - The south bank input registers move into the band's top rows, 54 to 92 um from their own bank's data pins, so the half-cycle path into the macro carries the band crossing.
     - moderate
     - Move them into the band's bottom rows above their own bank, at the x of its pin edge.
     - not yet covered. Sign-off's setup passed (+3.2 ps at SS on the first run, on a feedthrough input).
   * - Q7
     - ``flow/tap_zone_check.tcl`` still tests only the height against the north banks, and the input registers of the north banks, the reference and the sum arrays are not checked at all.
     - minor
     - Bound the distance of every wrapper input register from its own macro's pin edge, for all 21 macros.
     - not yet covered
   * - Q8
     - The second and third passes after detailed placement use the same rows (the offset stops at two passes), and nothing asserts that the deepest row stays above the south banks and their halo.
     - minor
     - Deepen each pass as stated, and fail when the deepest row falls below the south banks' top plus the halo.
     - not yet covered. The run of 1e27efa needed one pass after detailed placement.
   * - Q9
     - Registers moved after the chains are stitched leave longer scan wires to their neighbours.
     - minor
     - Stitch again after the last pass, or list the moved registers with their scan wire length.
     - partly. Shift timing and the scan shift simulation passed on the first run of 1e27efa, and sign-off's shift hold passed.
   * - Q10
     - Comments in ``flow/pre_cts.tcl``, ``flow/post_cts.tcl`` and the tree section of ``flow/config.mk`` still say that each macro joins its input registers' leaf, and ``flow/tap_zone.tcl`` names the tap input registers as the source of all bank input registers, although the address, write enable and part of the chip enable come from elsewhere.
     - minor
     - Reword the comments.
     - covered in the commit that states release 1.1: the trunk's own hooks (``flow/pre_cts_trunk.tcl``, ``flow/post_cts_trunk.tcl``, ``flow/clock_sinks.tcl``) say what they do, and the comments of ``flow/pre_cts.tcl``, ``flow/post_cts.tcl`` and the tree section of ``flow/config.mk`` are reworded there. ``flow/tap_zone.tcl`` is a placement input of both releases and keeps its comment (Q6 to Q9 concern placement, which the trunk does not touch).

Clock trunk review
------------------

The section "Clock trunk" of the plan (release 1.1) was reviewed against the requirements by two reviewers with no part in it, who had only the requirements and the plan, one on timing and one on the physical side. Their findings are merged below. Figures in the last column come from the tree stage of the trunk variant (``make cts CLOCK=trunk``) on release 1.0's placement, on the flow's estimate, unless the column says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Finding
     - Case
     - Severity
     - Fix
     - Covering run
   * - T1
     - The taps are not matched once loads exist. The plan read as if the tap check ran when the trunk is built, before the builder's trees, the macro buffers, the register moves and the gate balance change each tap's load, and as if lifting chain heads put gate pins on the second-level trunk nets of the eastern columns.
     - serious
     - The plan now says where the check runs: at the end of the tree stage, after ``flow/clock_sinks.tcl`` and ``flow/balance_gates.tcl``. A chain head is the first, falling-edge flop of a scan chain, lifted one level inside its own tree, and no step touches a trunk net.
     - The tree stage's check, every tap within 12 ps of the aim (run records in runs/clock-tree.rst). It failed as intended twice: with groups of five gates against an aim of 230 ps and a bound of 15 ps (``acq_gate_tap_6`` at 245.5 ps), and with groups of three against 236 ps and 12 ps (six taps of the column west of the root, up to 251.2 ps).
   * - T2
     - Mirrored trunk segments may be routed on different layers (M4 against M6), about 13 ps apart on wire alone, and wire delay does not shrink at FF. The only tap check reads the estimate at SS.
     - moderate
     - ``flow/trunk_check.tcl`` (``make trunk-check``) reads the taps on extraction at SS and FF and fails when they spread over 24 ps, twice the tree stage's bound. The layers stay the router's choice.
     - ``make trunk-check`` in the whole sign-off of release 1.1, on sign-off's extraction: taps from 206.2 to 221.6 ps at SS (spread 15.3 ps) and from 132.1 to 145.4 ps at FF (13.2 ps). It failed as intended on release 1.0's final database, which has no taps.
   * - T3
     - A gate tap at the column's middle reaches gates up to 76 um away, over the 70 um repeater rule, and nothing checked the slew at the gates' clock pins, which sets each gate's delay into its subtree.
     - moderate
     - Gate taps hold at most three gates, and the tree stage fails on a gate clock pin over 68 ps at SS (60 ps at TT scaled by the 1.14 ratio of SS to TT).
     - Gate clock slew read 72.1 ps at SS with groups of five and 63.4 ps with groups of three (the copy of the coarse gate that feeds ``u_coarse.u_line_gate.gate_split2``). The tree stage failed on it with a bound of 60 ps and passes at 68 ps.
   * - T4
     - The port window is guarded on the late side only. With port registers planned 10 to 25 ps before the mean, the early side has 19 ps of margin, and a column with few registers (column 0, the result register) may get a shallower tree and fall outside.
     - moderate
     - No early-side repair was added. The tree's estimate puts every port register from -28.9 to +7.4 ps of the mean at SS (result outputs -28.9 to -4.3 ps), and sign-off's clock check judges both sides at every corner on extraction.
     - The whole sign-off of release 1.1: every port register within 23.6 ps of the mean at SS, 17.0 ps at TT and 13.6 ps at FF; the engineering change found none beyond 38 ps on its extraction.
   * - T5
     - The DSP top is not told the insertion delay to balance against, the load of the ``clk`` pin or the input slew that the stage delays assume.
     - moderate
     - The integration notes give the mean and spread of the register arrivals at SS, TT and FF and the hand-off Liberty's insertion from the final database.
     - ``make handoff CLOCK=trunk`` on release 1.1's final database; the integration notes, section Clocks, give the means and the latest register at SS, TT and FF and the shift in insertion against release 1.0.
   * - T6
     - The root splits the trunk at x 262.4 um, where the read return and the coarse sums cross from the bank zone to the fine correlator. Neighbouring columns there share only the pin wire and the root, so about 170 ps of unshared trunk on each side carries 5% of variation (about 17 ps at SS), and the tap bound allows 24 ps more.
     - moderate
     - No change to the topology: the crossing paths run register to register, and hold repair covers them. The plan states the unshared trunk and its variation.
     - ``make clock-split`` on release 1.1's final database: 8 hold cells between units (113 in release 1.0), 1,534 in all; sign-off's setup and hold passed at every corner.
   * - T7
     - The nested delay-line gate adds one gate's delay, so the 512-bit hop from the 4-bit conversion into the delay line loses hold margin.
     - moderate
     - Each copy of the delay-line gate has a private copy of the coarse gate, and the rest is left to hold repair.
     - The delay-line gate copies' registers arrive 4 to 60 ps after the ungated mean on the tree's estimate. The tree stage's repair put in 1,728 hold cells in all, against 4,911 on release 1.0's tree.
   * - T8
     - Moves onto leaves of up to 24 sinks, 30 um away, load a leaf that the builder sized for 20.
     - minor
     - None beyond the slew bound, which fails the stage.
     - 83 registers moved; worst register clock slew 52.4 ps at SS on the estimate.
   * - T9
     - The plan's figures were inconsistent: the pin wire is 45.4 um from the die edge, the mid-height row is at y 45.36 um, the columns are 65.07 um wide from x 2.16 um, and the west repeater and a second-level node fall on the same spot.
     - minor
     - Corrected in the plan; the script derives every position from the core and the rows.
     - the plan text
   * - T10
     - The aim of 236 ps was not the midpoint of the stage sums (226 to 240 ps), and a bound of 12 ps about it allows 24 ps between taps.
     - minor
     - The aim is the middle of the taps' measured range (234.7 to 251.2 ps with groups of three gates), and the plan states the 24 ps that the bound allows between taps.
     - the plan text
