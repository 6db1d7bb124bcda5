# BWT engine

`bwt_engine` is the forward Burrows-Wheeler transform engine of a storage compression accelerator, one of eight on the accelerator's fabric. It takes a descriptor naming a run-length coded text block of up to 32 KB, loads the block into sixteen word-interleaved SRAM banks, merge-sorts the block's cyclic rotations with a 16-leaf merge tree, and writes the transformed bytes and the primary index back over its 256-bit fabric port. Ties between equal 6-byte key prefixes are resolved by 8-byte text refetches through a crossbar in the middle of the banks. The block is implemented flat in ASAP7 at 850 MHz, with 16 `fakeram_256x64` text banks and 4 `fakeregfile_128x64` leaf buffers.

![layout](doc/layout.png)

Layout 7, drawn by `make picture` at commit 0024e2c: the two rows of eight text banks with their pin channels, the four leaf RAMs under the fabric band, and the placed cells.

## Targets

Figures of layout 7 from its whole sign-off run at commit 0024e2c (SIGNOFF PASS, run record Macro clock slew and hold margin, layout 7) and the own checks on the same layout, unless a row names another source. The release run at commit b7057e4 (`make signoff SIGNOFF_FLAGS=--release` from a clean checkout, run record Release 1.0) repeated every figure. Every target is met; what stays open is listed under Open items and known weaknesses. Timing is at SS (0.63 V, 100 C) and hold also at FF, with 5% OCV.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, setup | 850 MHz (1.176 ns) at SS | +108.9 ps | sign-off, mode `func` |
| core clock, hold | 850 MHz at SS and FF | +13.1 ps at FF (+34.1 ps at SS) | sign-off, modes `func` and `shift` |
| APB clock | 100 MHz | met (no violation among all `func` paths) | sign-off, mode `func` |
| port budgets | fabric 0.47 / 0.53 ns, links 0.59 ns, APB 4.0 ns | met; port register skew at most 13.3 ps (limit 58.8) | sign-off slack and clocks checks |
| clock slew | 60 ps at TT | registers 27.8 ps; macro clock pins 50.8 ps | sign-off clocks check; `make macro-clocks` |
| scan shift | 100 MHz on eight chains | setup +4,854 ps, hold +13.1 ps; 8 chains shift in simulation | sign-off, mode `shift`; `make scan-check` on the final netlist |
| scan chain balance | longest at most 10% above shortest | 2,547 to 2,549 flops | `make targets`; `make views` chain list |
| control outputs after reset | none unknown | 0 unknown in 9,334 checks | `make reset-x-check` |
| reset inputs | reach no register's data input | 11 endpoints, all synchronizer stages or port gates | `make reset-paths` on the synthesized netlist |
| SLVT share | at most 28% of cells | 3.9% (4,528 of 116,523) | `make slvt` |
| tie refetch latency | at most 6 cycles, every bank | 5 cycles on each of the 16 banks, in the RTL and in the final netlist | sign-off bench; `make refetch-table` in `make views` of the release run, b7057e4 |
| node compare, select and pop | one cycle | one cycle, setup met | RTL structure and sign-off setup |
| throughput | 4 KB in at most 12,900 cycles | 12,631 cycles | testbench `workload`, sign-off bench |
| starting utilization | 52% | 52.1% | floorplan report and `make targets` |
| static IR drop | at most 2% per rail | 1.24% (7.8 mV) on VDD, 1.21% on VSS | sign-off `ir` |
| outline | 1.5 : 1 | 283.12 x 188.73 um (1.500 : 1), 53,434 um2 | sign-off placement and goals |
| DRC, LVS | clean | DRC passed on five draws of 111 of 551 windows, 54% of the die together; LVS passed | sign-off; run record DRC draws over layout 7 |
| cell count | see Specification, Size | 97,089 after synthesis (96,936 without buffers and ties, which sign-off counts; its bar 150,000); 116,523 at the end without taps, fill and decap | sign-off size; `make slvt` |

## Release 1.0

Release 1.0 is commit b7057e4, tagged `v1.0`. `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of it, with an empty build folder, rebuilt layout 7 bit for bit and ended in SIGNOFF PASS (29 checks passed, the record check among them; frozen, antenna, rebuilt, levels and faults had nothing to judge), and every own check that it runs after the command passed (run record Release 1.0). Its figures equal those in the Targets table and in `runs/signoff.csv`, its build repeated the final DEF and the layout picture byte for byte, and `make ci` passed on another fresh clone of the same commit.

The hand-off views are built by `make gds views` from a clean checkout into `build/views`: GDS, LEF abstract with the north pins in the frozen router order, Liberty for modes `func` and `shift` at SS and FF, the netlist for simulation and equivalence and the netlist for LVS, SPEF for SS and FF, standalone SDC for both modes, the scan chain list, and the refetch latency per bank from the testbench on the RTL and on the final netlist. Integration notes, Hand-off views lists each file, its corner and mode, and what rests on the SRAMs' typical-only views. `make view-timing` times the block from the views alone against the sign-off run.

The known weaknesses that remain are those listed under Open items and known weaknesses.

## Status

Signed off: the whole sign-off run of layout 7 at commit 0024e2c ended in SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults had nothing to judge, and record wrote `runs/signoff.csv`), in both modes `func` and `shift`, at SS, TT and FF, and every own check that `make signoff` runs after the command passed on the same layout. Layout 7 differs from the signed-off layout 6 only from the clock tree on: each bank's clock gate sits at its pin channel, and the ECO repairs hold to the flow's margin on the routed design (run record Macro clock slew and hold margin, layout 7).

The RTL, the north pin order and the outline (283.12 x 188.73 um, 53,434 um2) are frozen. The freeze and the RTL changes made since, each for a reason from a review or a report, are stated in Specification, RTL freeze.

## Open items and known weaknesses

- Mutant 26 of the sign-off's mutant check survives: bit 2 of a tie context's age counter stuck at 0 in the first tie port (`tie_port.sv`, the age update). No test can catch it, since it changes no output of the block. `make prove-age` (part of `make ci`) proves it by k-induction in two halves, from reset and with every other input free: a level-0 tie port whose waiting-context age is replaced by a free value gives the same outputs as the RTL, and the same refetch latency wherever the probe reports a step that did not wait; and the register interface gives the same outputs when the latency differs only where the probe reports a step that waited. Each half has a negative control that fails on an output, as it must. That the probe runs from the tie port straight into the register interface is read from the RTL (`merge_tree.sv`, `bwt_engine.sv`). The sign-off command's own equivalence proof did not decide within its time, so its mutant check still counts the mutant as a survivor (29 of 30 caught; the bar is 26).
- One branch of the APB bus interface is never taken: a new access that starts while the previous acknowledge is still seen high. A probe in a copy of the testbench saw the core drop its acknowledge 2.4 to 3.5 ns after the request fell, inside one `pclk` cycle, so back-to-back transfers at the specified clocks do not reach it. This is reasoning from that probe, not a proof.
- Paths that touch the SRAMs rest on typical-only macro views with a 10% derate, so their timing is an estimate. The worst setup path runs into a bank address. The banks are clocked 74 to 101 ps after the registers around them at SS, by the delay of their clock gates, and the SRAM pins take about 1,600 hold buffers.
- DRC ran on five draws of the sign-off command's windows, which together cover 54% of the die; the other 46% was not drawn. The SRAMs are black boxes in DRC and LVS.
- 8,159 hold buffers stand in the final layout, 5,589 of them on scan inputs. Before detailed routing, the setup repair of a few endpoints resizes all cells together and the hold repair that follows adds about 2,300 buffers; the option that limits it is the layout tool's own, not OpenROAD's, so the flow keeps it (run record Macro clock slew and hold margin, layout 7).
- The reset case of a stray old write (the router's endpoint must also hold new requests until the old writes have finished) is modelled in the testbench but cannot be told apart there, because the old reads outlast the old writes. A presetn that splits the bus interface between two edges cannot be simulated at zero delay; the reset path check and the timed paths from the synchronizers' last stage stand for it.
- The router property that an accepted write is visible before a later completion (Design review, finding 16) is an integration requirement that no test here can observe.
- The block is about twice the requirements' estimate of 50,000 cells (Specification, Size). The final layout holds 116,523 cells without taps, fill and decap, above the 100,000 planned in the specification's limits; sign-off's size check, which counts synthesized cells, passes.
- The refetch latency is the engine's own count in its REFETCH registers; the testbench does not count the edges itself, and no case measures a bank under contention.
- The text store's byte writes use decoded loops in place of a variable part-select, to work round a simulator fault with negative part-select bases.
- The four-state reset check judges the registered outputs from the fourth clock edge after each reset input rises, where the specification now has the domain leave reset (commit fe0da39). Judged from the input's rise, as before, `apb_pslverr` is unknown in 22 checks, in the two `pclk` cycles before the bus interface's registers take their reset after power-up. The gated ready and credit outputs are still judged from the input's rise.
- Power is estimated from an activity run without cell delays, so glitch power is left out, and the SRAMs' power is what the specification's per-macro figures state.
- `scan_en` has no arc in the Liberty views, because both modes hold it constant (Integration notes, Hand-off views).
- `make ci` prints one line when it starts and nothing more until both branches end, about 13 to 16 minutes later; a CI system that stops a silent job sooner would cut it off.

## Building and testing

The test command, which CI runs from an empty build folder, is

    make ci

On a fresh clone of the release commit b7057e4, from an empty build folder with an empty HOME, it passed in 13 minutes (781 s) while the release sign-off run shared the machine (run record Release 1.0); the change that split it into two branches is in run record CI in two branches. The function checks and the layout's checks run side by side, each logged to its own file in `build/logs`.

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), synthesis and the layout flow through global placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence of the placed netlist with the RTL, the sign-off command's early constraint and tap checks on the placed design, the check of the placed design against the floorplan and scan targets, the reset path check of the synthesized netlist, and the proof that the tie contexts' age counter changes no output (`make prove-age`, with SymbiYosys).

`make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views, runs the sign-off command on the routed design (`SIGNOFF_FLAGS=--release` applies the release bars), and then the project's own checks: the scan shift through every chain of the final netlist, the four-state check that no control output is unknown after reset, the check that no reset input reaches a register's data input, the floorplan and scan targets, the SLVT share, the macro clock pins' slew (`make macro-clocks`) and the timing of the block from its views alone against the sign-off run (`make view-timing`). `make gds views picture` builds the hand-off views into `build/views` (GDS, LEF abstract with its north pin order checked, Liberty by mode at SS and FF, netlists for simulation and for LVS, SPEF by corner, SDC by mode, the scan chain list, and the refetch latency per bank from the testbench on the RTL and on the final netlist) and the layout picture. `make added-cells` counts the cells that layout adds to the synthesized netlist. Single stages are `make synth floorplan pdn place cts route eco finish`; a stage is redone when the content of its inputs changes.

`build/` is the build folder and is never committed.

## Tools

- `signoff`, the sign-off command, configured by `signoff/bwt_engine.toml` with the specification's limits in `signoff/bwt_engine.limits.toml`. Only its SIGNOFF PASS signs the block off.
- The synthesis, layout, simulation and equivalence tools: see `tools/README.rst` for their versions and the steps each runs.
- OpenROAD, KLayout with its Python module, Verilator, SymbiYosys with Yosys (read_slang) and Yices, Python 3 and GNU make. The ASAP7 kit is read from the OpenROAD flow scripts' platform folder (`FLOW_HOME`), and nothing of it is copied into the project.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench and its fabric and queue-manager models |
| `model/` | the reference model, which also generates the test cases in `tests/cases/` |
| `constraints/` | SDC by mode: functional and scan shift |
| `flow/` | the layout flow (one Tcl script per stage), scan insertion, the pin order and the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation or equivalence tool |
| `signoff/` | sign-off configuration and the specification's limits; a list of pending items would stand here, and none is open |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
