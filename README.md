# roblin-ACQ

roblin-ACQ is the dual-polarization acquisition engine of one receive channel of a 2x200G coherent DSP. After loss of lock it captures 4,096 samples per polarization from the front end's tap into sixteen 128x64 banks, finds the repeated, polarization-scrambled QPSK training sequence with a coarse delay-and-multiply autocorrelation, correlates 256 lags against both training references, and hands the lag of greatest power with its 2x2 channel matrix to the MIMO equalizer over valid/ready. It is one flat ASAP7 block at 1.125 GHz with 21 fakeram macros, built with OpenROAD-flow-scripts.

![routed layout](runs/routed-layout.png)

The picture is the final routed layout of release 1.0, metals M2 to M9, drawn by `make picture` (variant `eco`, the engineering change on the flow's route, stages built with commit 1e27efa and the change with 98913d4): the sixteen capture banks in two rows on the east half, the sum arrays and the reference memory in the west half, the power mesh over all.

## Status

Release 1.0 is signed off: the whole sign-off of the final routed database ended in SIGNOFF PASS, with 27 checks passed and none failed or pending, and the project's own checks passed. Release 1.0 is the design and flow of commit 98913d4; the commit that states it adds only these records. The RTL is frozen as it has stood since commit d1f0f9c, with an outline of 524.88 x 90.72 um (core 520.56 x 86.40 um) that gives 50.0% utilization on the globally placed database.

The run was `make signoff` on a clean checkout with an empty build folder: synthesis to the routed database built at commit 1e27efa, whose inputs have not changed since, and the engineering change, the GDS, `signoff run signoff/acq.toml --record` and the project's own checks at 98913d4, with an empty pending list. The own checks were four-state simulation, floorplan and scan, scan shift simulation, shift timing at SS and FF, and the layout check. Since the last sign-off, the engineering change moves the register that captured `bank_rdata[680]` from the far side of the bank `cap_y2` to its pin edge, which removed the last routing violation at its cause, and it counts the port budgets from the same mean clock arrival as sign-off, which closed the 0.27 ps setup miss that this showed on `ft_in[9]`. Figures come from that run unless the last column says otherwise, and are listed in runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock | 1.125 GHz (888.8 ps) at SS with OCV, hold at every corner | met in both modes at every corner: setup +5.98 ps at SS, hold +6.42 ps at FF (both functional) | whole sign-off, final database |
| Port registers | within 5% of the period (44.4 ps) of the mean clock arrival | 37.8 ps at SS, 37.3 at TT, 36.6 at FF, 0 of 1,244 over | whole sign-off, final database |
| Slew | 320 ps data, 60 ps clock at TT | data worst 293.4 ps at SS, clock worst 54.7 ps at TT, none over | whole sign-off, final database |
| Parallel lags | 2 to 6, nearest 50,000 cells | 2 (101,377 cells after synthesis, every value above 50,000) | synthesis, runs/first-synthesis.rst |
| Acquisition beyond the fine search | at most 1,100 cycles | 674 cycles (8,866 at LENGTH 64, LAGS 2) | bench, and the goal in the whole sign-off |
| Feedthrough | at most 3 cycles pin to pin | 3 | bench, and the goal in the whole sign-off |
| Bus latencies | the bus plan's latency table | tap 2, read return 5 (the plan had 3), feedthrough 3, result 2 cycles | RTL bench of fd6d522, all ten runs; gate-level bench in the whole sign-off |
| Utilization | 50% at RTL freeze | 50.0% on the globally placed database | `make check` in the whole sign-off run |
| Static IR drop | 3% per rail | 1.94% (13.6 mV) on VDD and 1.83% on VSS at the pad plan, 130.7 mW | whole sign-off, final database |
| SLVT share | at most 25% of cells | 0.24% of 107,778 cells | `make layout-check` on the final database |
| Scan | 16 chains shift | every bit out after exactly its chain's length, 16 chains, 15,843 flops, 34,806 shifts | `make scan-sim` on the final netlist |
| DRC, LVS, routing | sign-off | DRC and LVS pass (LVS by trace, the kit has no deck); routing passes with 0 violations, 0 opens and 0 shorts; 786,800 um of wire | whole sign-off, final database |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | whole sign-off, final database |
| Mutants | 26 of 30 general, 14 of 20 control | 30 of 30 general (100%), 19 of 20 control (95%) | whole sign-off, final database |

`make -j 3 handoff` on the same checkout built and read back all 12 hand-off views from the final database of release 1.0 (Liberty `clk` insertion, latest rise, 517.0 ps at SS, 392.1 at TT and 324.2 at FF; functional setup +5.98 ps at SS and hold +5.27 ps at FF in OpenSTA on the plain netlist, against sign-off's +6.42 ps), and doc/integration.rst takes its figures from that build and that sign-off run. CI (.ci/run on a clean checkout of main) passed in 18.4 minutes on commit bdaca78, the last stop before release 1.0, and a dry run of .ci/run on a clean clone of 29189a8, the commit that first stated the release, with an empty HOME, passed in 24.6 minutes; CI runs again on the commit that lands.

Open, with release 1.0 signed off: the read return takes 5 cycles where the plan had 3 (doc/bus_plan.rst gives the reason); the clock trunk is the tree builder's H-tree, not a trunk drawn from the data flow; the half-cycle scan hops between falling- and rising-edge flops are the design's worst setup path (+5.98 ps at SS); the locked clk period is 0.8889 ns while the design is constrained at the tighter 0.8888 ns; OpenSTA on the hand-off netlist differs from sign-off in the shift mode (hold +12.67 against +6.42 ps at FF) for a reason not traced; and the clock leaf review's findings Q2 to Q10 stand as not covered or partly covered in doc/design_review.rst, among them stale comments in the tree hooks, which were left so that the stages' inputs of release 1.0 stay those of 1e27efa.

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
