# roblin-ACQ

roblin-ACQ is the dual-polarization acquisition engine of one receive channel of a 2x200G coherent DSP. After loss of lock it captures 4,096 samples per polarization from the front end's tap into sixteen 128x64 banks, finds the repeated, polarization-scrambled QPSK training sequence with a coarse delay-and-multiply autocorrelation, correlates 256 lags against both training references, and hands the lag of greatest power with its 2x2 channel matrix to the MIMO equalizer over valid/ready. It is one flat ASAP7 block at 1.125 GHz with 21 fakeram macros, built with OpenROAD-flow-scripts.

![routed layout](runs/routed-layout.png)

The picture is the final routed layout, metals M2 to M9 (variant `eco`, the engineering change on the flow's route, built with commit 7b982ed): the sixteen capture banks in two rows on the east half, the sum arrays and the reference memory in the west half, the power mesh over all.

## Status

The design is not signed off: the whole sign-off of the final database ended in SIGNOFF FAIL with 26 checks passed and one failed, clocks, on the slew of 62 clock pins at the typical corner. Every other check passed, setup, hold, port skew, data slew, port buffers, DRC, LVS and drop among them. The RTL is frozen as it has stood since commit d1f0f9c, with an outline of 524.88 x 90.72 um (core 520.56 x 86.40 um) that gives 50.0% utilization on the globally placed database (49.9% before the tap input registers moved).

The run was `make signoff` on a clean checkout with an empty build folder: synthesis to the routed database at commit 8be6f10, the engineering change and the GDS at 7b982ed (the first change, with the flow's margins, broke slew and setup and was redone), and `signoff run signoff/acq.toml --record` with the project's own checks at f39dfd0, whose sign-off configuration and pending list are those of this commit. The own checks all passed: four-state simulation, floorplan and scan, scan shift simulation, shift timing at SS and FF, and the layout check. The tap input registers now move from the gaps between the north capture banks into the bank zone's middle band after global placement, which put every port register within 25.7 ps of the mean clock arrival on extraction, against 87.4 ps before. The flow's margins come from the correlation record, and the engineering change repairs the extraction with small margins of its own and no delay cell outside hold repair (runs/routing.rst). Figures come from the runs named in the last column and are listed in runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock | 1.125 GHz (888.8 ps) at SS with OCV, hold at every corner | met in both modes at every corner: setup +0.86 ps at SS, hold +2.41 ps at FF (both functional) | whole sign-off, final database |
| Port registers | within 5% of the period (44.4 ps) of the mean clock arrival | 25.7 ps at SS, 22.5 at TT, 22.1 at FF, 0 of 1,244 over | whole sign-off, final database |
| Slew | 320 ps data, 60 ps clock at TT | data within limit (worst 299.9 ps at SS); clock 134.2 ps at TT on 62 of 15,843 pins, open | whole sign-off, final database |
| Parallel lags | 2 to 6, nearest 50,000 cells | 2 (101,377 cells after synthesis, every value above 50,000) | synthesis, runs/first-synthesis.rst |
| Acquisition beyond the fine search | at most 1,100 cycles | 674 cycles (8,866 at LENGTH 64, LAGS 2) | bench, and the goal in the whole sign-off |
| Feedthrough | at most 3 cycles pin to pin | 3 | bench, and the goal in the whole sign-off |
| Bus latencies | the bus plan's latency table | tap 2, read return 5 (the plan had 3), feedthrough 3, result 2 cycles | RTL bench of fd6d522, all ten runs; gate-level bench in the whole sign-off |
| Utilization | 50% at RTL freeze | 50.0% on the globally placed database | `make check` in the whole sign-off run |
| Static IR drop | 3% per rail | 2.11% (14.8 mV) on VDD and 1.89% on VSS at the pad plan, 130.8 mW | whole sign-off, final database |
| SLVT share | at most 25% of cells | 0.30% of 108,022 cells | `make layout-check` on the final database |
| Scan | 16 chains shift | every bit out after exactly its chain's length, 16 chains, 15,843 flops, 34,806 shifts | `make scan-sim` on the final netlist |
| DRC, LVS, routing | sign-off | pass (LVS by trace, the kit has no deck), 0 router violations, 788,031 um of wire | whole sign-off, final database |
| Coverage | 90% of lines and branches | 100% of lines (851), 99.6% of branches (254 of 255) | whole sign-off, final database |
| Mutants | 26 of 30 general, 14 of 20 control | 30 of 30 general (100%), 19 of 20 control (95%) | whole sign-off, final database |

The one open item, the clock slew at the typical corner, stands in signoff/pending with its cause: one clock leaf also clocks the south bank cap_y3 and 16 of its input registers, which the global placer had left in a gap between the north banks, and the move of the tap input registers does not take them. Release 1.0 is not stated, since the design is not signed off. `make handoff` built and read back all 12 hand-off views from the final database (doc/integration.rst). A clean-clone dry run of .ci/run on commit 71ea14e, with an empty HOME, passed in 18.5 minutes (bench, coverage, mutants, four-state simulation, and the flow through placement with the move of the tap input registers and its checks).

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

It calls `make ci`, which runs the model's self-test and case check, `signoff run signoff/acq.toml --only lock,design,bench`, the coverage and the mutants and the four-state simulation (`make xcheck`), and beside them the flow through placement with `signoff run --early` on the placed database, the floorplan and scan check (`make check`) and the supply check. Other targets are `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco` (the engineering change on the routed database), `make final` (GDS of the change), `make cells` (cell count per unit), `make ir` (static drop estimate), `make density` (placed density map), `make scan-sim` (a pattern through each of the 16 chains of the final netlist), `make scan-timing` (shift paths with `scan_en` free at the slow and fast corners), `make layout-check` (SLVT share, pins, utilization, clock insertion and skew, bus segment slacks) and `make signoff`, which builds the GDS, runs `signoff run signoff/acq.toml` and then the project's own checks.
