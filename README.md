# roblin-ACQ

roblin-ACQ is the dual-polarization acquisition engine of one receive channel of a 2x200G coherent DSP. After loss of lock it captures 4,096 samples per polarization from the front end's tap into sixteen 128x64 banks, finds the repeated, polarization-scrambled QPSK training sequence with a coarse delay-and-multiply autocorrelation, correlates 256 lags against both training references, and hands the lag of greatest power with its 2x2 channel matrix to the MIMO equalizer over valid/ready. It is one flat ASAP7 block at 1.125 GHz with 21 fakeram macros, built with OpenROAD-flow-scripts.

![routed layout](runs/routed-layout.png)

The picture is the final routed layout of release 1.1, metals M2 to M9, drawn by `make picture` (variant `trunk-eco`, the engineering change on the route of the clock trunk): the sixteen capture banks in two rows on the east half, the sum arrays and the reference memory in the west half, the power mesh over all.

## Status

Release 1.1 is signed off: the whole sign-off of its final routed database ended in SIGNOFF PASS, with 28 checks passed and none failed or pending, and the project's own checks passed. Release 1.1 replaces the tree builder's H-tree of release 1.0 with a clock trunk drawn from the strip's shape and the data flow (doc/plan.rst, section "Clock trunk"); the RTL, the floorplan and the placement are those of release 1.0. It recovers insertion delay and hold cells with every figure of release 1.0 held.

The run was `make signoff CLOCK=trunk` on a clean checkout with an empty build folder: synthesis to placement built at commit 80c4190 (release 1.0's records, inputs unchanged since), the tree stage and global route at 390f03c, the detailed route, the engineering change, the GDS, `signoff run signoff/acq.toml --record` and the own checks at a8a10c5 (four-state simulation, floorplan and scan, scan shift simulation, shift timing at SS and FF, layout check and the trunk's tap check). The commit that states the release makes the trunk the default (`CLOCK ?= trunk`), and changes besides only comments of `flow/pre_cts.tcl`, `flow/post_cts.tcl` and `flow/config.mk` and the documents. Figures come from that run unless the last column says otherwise, and are listed in runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock | 1.125 GHz (888.8 ps) at SS with OCV, hold at every corner | met in both modes at every corner: setup +5.48 ps at SS, hold +5.36 ps at FF (both functional; shift setup +267.4 ps) | whole sign-off, final database |
| Port registers | within 5% of the period (44.4 ps) of the mean clock arrival | 23.6 ps at SS, 17.0 at TT, 13.6 at FF, 0 of 1,244 over (release 1.0: 37.8, 37.3, 36.6) | whole sign-off, final database |
| Slew | 320 ps data, 60 ps clock at TT | data worst 277.1 ps at SS, clock worst 38.0 ps at TT (release 1.0: 293.4, 54.7), none over | whole sign-off, final database |
| `clk` insertion, late, active edge | the job's aim: mean at most 400 ps (aim 360), largest at most 460 ps at SS | SS 311.4 to 374.1, mean 338.9 ps; TT mean 237.4 ps (sign-off's measure); FF 194.9 to 238.9, mean 211.6 ps. Release 1.0: SS 478.7 to 626.7, mean 530.2; FF 278.4 to 370.1, mean 308.4 | `make layout-check` on sign-off's extraction |
| Hold cells | at most half of release 1.0's | 1,534 (tree 1,342, global route 191, change 1) against 5,365 (4,911, 449, 5), 29% | `make clock-split` on both final databases, runs/clock-tree.rst |
| Power at TT, sign-off's workload | clock network below release 1.0's, total not above | 130.00 mW: clock network 6.45, sequential 12.05, combinational 7.97, macros 103.53 mW. Release 1.0: 130.75 mW: 6.61, 12.03, 8.58, 103.53 mW | whole sign-off, final database |
| Parallel lags | 2 to 6, nearest 50,000 cells | 2 (101,377 cells after synthesis, every value above 50,000) | synthesis, runs/first-synthesis.rst |
| Acquisition beyond the fine search | at most 1,100 cycles | 674 cycles (8,866 at LENGTH 64, LAGS 2) | bench, and the goal in the whole sign-off |
| Feedthrough | at most 3 cycles pin to pin | 3 | bench, and the goal in the whole sign-off |
| Bus latencies | the bus plan's latency table | tap 2, read return 5 (the plan had 3), feedthrough 3, result 2 cycles | RTL bench of fd6d522, all ten runs; gate-level bench in the whole sign-off |
| Utilization | 50% at RTL freeze | 50.0% on the globally placed database | `make check` in the whole sign-off run |
| Static IR drop | 3% per rail | 2.30% (16.1 mV) on VDD and 1.93% on VSS at the pad plan (release 1.0: 1.94%, 1.83%), worst at the macro clock buffer of `cap_x3` on the core's north edge | whole sign-off, final database |
| SLVT share | at most 25% of cells | 0.20% of 103,798 cells | `make layout-check` on the final database |
| Scan | 16 chains shift | every bit out after exactly its chain's length, 16 chains, 15,843 flops, 34,806 shifts | `make scan-sim` on the final netlist |
| DRC, LVS, routing | sign-off | DRC and LVS pass (LVS by trace, the kit has no deck); routing passes with 0 violations, 0 opens and 0 shorts; 776,664 um of wire | whole sign-off, final database |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | whole sign-off, final database |
| Mutants | 26 of 30 general, 14 of 20 control | 30 of 30 general (100%), 19 of 20 control (95%) | whole sign-off, final database |

`make -j 3 handoff CLOCK=trunk` on the same checkout built and read back all 12 hand-off views from the final database of release 1.1 (Liberty `clk` insertion, latest rise, 333.9 ps at SS, 260.0 at TT and 219.0 at FF, against 517.0, 392.1 and 324.2 ps in release 1.0; functional setup +5.48 ps at SS and hold +4.56 ps at FF in OpenSTA on the plain netlist, against sign-off's +5.36 ps), and doc/integration.rst takes its figures from that build and that sign-off run. A top balanced to release 1.0 must deliver `clk` about 172 ps later at SS and 90 ps later at FF. A dry run of .ci/run on a clean clone of 6fbdbdc, the commit that states release 1.1, with an empty HOME passed in 21.6 minutes; CI runs again on the commit that lands.

## Releases

| Release | Design and flow | How to rebuild |
|---|---|---|
| 1.0 | commit 98913d4, records 80c4190: the tree builder's H-tree | `git checkout 80c4190 && make signoff` |
| 1.1 | the commit that states it (this README's), built as above: the clock trunk | `make signoff` |

The interface description, function description, integration notes and design review were revised after release 1.1 without a change to the RTL, constraints or flow, so release 1.1's sign-off stands for the design they describe.

On the release 1.1 commit `make signoff CLOCK=htree` still builds release 1.0's flow (variants `base` and `eco`), with the comments changed there.

Open, with release 1.1 signed off: the read return takes 5 cycles where the plan had 3 (doc/bus_plan.rst gives the reason); the half-cycle scan hop from `cap_x7/wdata_q[57]` to `u_coarse.current[183]/SI` stays the design's tightest shift path (14.0 ps at SS in the shift timing); the locked clk period is 0.8889 ns while the design is constrained at the tighter 0.8888 ns; the hand-off's shift-mode constraints count the port budgets from a register chosen among the ungated registers alone, 10.7 ps later at FF than sign-off's (doc/integration.rst); 59 registers face their leaf buffer across a macro with no leaf of their tree on their own side (clock leaf review Q4); the route of the trunk variant stops after ten iterations and leaves the Rect Only markers at the wide trunk wires' bends to the engineering change (runs/routing.rst); the block's static drop on `VDD` rose from 1.94% to 2.30%, which leaves the top 0.70% of the 3% where release 1.0 left 1.06%; the clock leaf review's findings Q6 to Q9 on the tap input registers' placement stand as before in doc/design_review.rst; the clock plan review's K5 (which clock pins and which derate the port budgets' mean takes) and the tap register placement review's P3, P4 and P6 stay open there; and the register bridge's `pclk` half is cleared only by `prst_n`, so the block relies on the power-up rule of doc/interface.rst (section Resets), both resets low with both clocks running for four `pclk` cycles, which no bench case drives.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top module `acq` |
| tb/ | top-level testbench and the macro models written from the Liberty pins |
| model/ | bit-exact Python reference model and its self-test |
| tests/ | case generator, generated cases in tests/cases/ |
| flow/ | OpenROAD-flow-scripts configuration, hooks, floorplan generator, constraints in flow/constraints/ |
| signoff/ | sign-off configuration, the specification's limits and the open items |
| doc/ | specification, interface, plan, units, design review, verification |
| runs/ | table of runs and records of the runs that decided something |

## Tools

The build needs OpenROAD-flow-scripts with its asap7 platform ($FLOW_HOME), the ASAP7 kit ($PDK_ROOT), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off. Only a `signoff` run that ends in SIGNOFF PASS signs the design off.

## Test command

    .ci/run

It calls `make ci`, which runs the model's self-test and case check, `signoff run signoff/acq.toml --only lock,design,bench`, the coverage and the mutants and the four-state simulation (`make xcheck`), and beside them the flow through placement with `signoff run --early` on the placed database, the floorplan and scan check (`make check`) and the supply check. Other targets are `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco` (the engineering change on the routed database), `make final` (GDS of the change), `make cells` (cell count per unit), `make ir` (static drop estimate), `make density` (placed density map), `make scan-sim` (a pattern through each of the 16 chains of the final netlist), `make scan-timing` (shift paths with `scan_en` free at the slow and fast corners), `make layout-check` (SLVT share, pins, utilization, clock insertion and skew, bus segment slacks), `make trunk-check` (the clock trunk's taps on extraction at SS and FF), `make clock-split` (clock insertion by stage and zone, hold cells by path class), `make pin-table` (the integration notes' pin table against the hand-off abstract; `make pin-table-write` regenerates it), `make handoff` and `make signoff`, which builds the GDS, runs `signoff run signoff/acq.toml` and then the project's own checks.

`CLOCK` chooses the clock structure from the tree stage on: `trunk`, the clock trunk of release 1.1 (variants `trunk` and `trunk-eco`), or `htree`, the tree builder's H-tree of release 1.0 (variants `base` and `eco`). Both start from the same placement.
