# BWT engine

`bwt_engine` is the forward Burrows-Wheeler transform engine of a storage compression accelerator, one of eight on the accelerator's fabric. It takes a descriptor naming a run-length coded text block of up to 32 KB, loads the block into sixteen word-interleaved SRAM banks, merge-sorts the block's cyclic rotations with a 16-leaf merge tree, and writes the transformed bytes and the primary index back over its 256-bit fabric port. Ties between equal 6-byte key prefixes are resolved by 8-byte text refetches through a crossbar in the middle of the banks. The block is implemented flat in ASAP7 at 850 MHz, with 16 `fakeram_256x64` text banks and 4 `fakeregfile_128x64` leaf buffers.

![layout](doc/layout.png)

Layout 6, drawn by `make picture` at commit 246b059; the clean-checkout rebuild at commit 3cac751 drew the same picture byte for byte (run record Rebuild from a clean checkout).

## Status

Signed off: `make signoff` from a clean checkout of commit 3cac751, with an empty build folder, rebuilt layout 6 and ended in SIGNOFF PASS (29 checks passed, the record check among them, which holds the run's figures within 2% of `runs/signoff.csv`; frozen, antenna, rebuilt, levels and faults had nothing to judge), in both modes `func` and `shift`, at SS, TT and FF, and every own check that it runs after the command passed. The rebuild to GDS, hand-off views and picture took 10 minutes at eight threads, the sign-off command 2 hours at six jobs and the own checks 2 minutes. Its synthesized netlist and final DEF are bit for bit those of the first sign-off of layout 6 (commit 246b059, SIGNOFF PASS, which wrote `runs/signoff.csv`), and its GDS differs only in the date records. Report lines are in the run records Rebuild from a clean checkout and Reset cases of the second review.

The RTL, the north pin order and the outline (283.12 x 188.73 um, 53,434 um2) are frozen. The freeze and the RTL changes made since, each for a reason from a review or a report, are stated in Specification, RTL freeze. Open items and known weaknesses are listed below.

## Targets

Figures from `make signoff` on a clean checkout of commit 3cac751 (layout 6, run record Rebuild from a clean checkout), which equal those of the first sign-off of layout 6 at commit 246b059, unless a row names another source. Timing is at SS (0.63 V, 100 C) and hold also at FF, with 5% OCV.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, setup | 850 MHz (1.176 ns) at SS | +112.6 ps | sign-off, mode `func`, 3cac751 |
| core clock, hold | 850 MHz at SS and FF | +7.1 ps at FF (+11.6 ps at SS) | sign-off, mode `func`, 3cac751 |
| APB clock | 100 MHz | met (no violation among all `func` paths) | sign-off, mode `func`, 3cac751 |
| port budgets | fabric 0.47 / 0.53 ns, links 0.59 ns, APB 4.0 ns | met | sign-off slack and clocks checks, 3cac751 |
| scan shift | 100 MHz on eight chains | setup +4,853 ps, hold +7.1 ps; 8 chains shift in simulation | sign-off, mode `shift`; scan shift simulation of the final netlist (`make scan-check`), 3cac751 |
| scan chain balance | longest at most 10% above shortest | 2,547 to 2,549 flops | `make targets` on the placement of layout 6, 3cac751 |
| control outputs after reset | none unknown | 0 unknown in 9,334 checks | `make reset-x-check`, 3cac751 |
| reset inputs | reach no register's data input | 11 endpoints, all synchronizer stages or port gates | `make reset-paths` on the synthesized netlist, 3cac751 |
| SLVT share | at most 28% of cells | 3.6% (4,151 of 113,789) | `make slvt` on layout 6, 3cac751 |
| tie refetch latency | at most 6 cycles, every bank | 5 cycles on all 16 banks | testbench `refetch`, sign-off bench, 3cac751 |
| node compare, select and pop | one cycle | one cycle, setup met | RTL structure and sign-off setup, 3cac751 |
| throughput | 4 KB in at most 12,900 cycles | 12,631 cycles | testbench `workload`, sign-off bench, 3cac751 |
| starting utilization | 52% | 52.1% | floorplan report of layout 6, 3cac751, and `make targets` |
| static IR drop | at most 2% per rail | 1.24% (7.8 mV) | sign-off `ir`, 3cac751 |
| outline | 1.5 : 1 | 283.12 x 188.73 um (1.500 : 1), 53,434 um2 | sign-off placement, 3cac751 |
| DRC, LVS | clean | DRC no violation on the 111 of 551 windows that sign-off drew; LVS passed | sign-off, 3cac751 |
| cell count | about 50,000 (the requirements' estimate); 100,000 planned in the specification's limits, sign-off's bar 150,000 synthesized cells | 97,089 after synthesis (96,936 without buffers and ties, which sign-off counts), 113,789 placed cells at the end | sign-off size and placement, 3cac751 |

## Open items and known weaknesses

- Mutant 26 of the sign-off's mutant check survives: bit 2 of a tie context's age counter stuck at 0 in the first tie port (`tie_port.sv`, the age update). No test can catch it, since it changes no output of the block. `make prove-age` (part of `make ci`) proves it by k-induction in two halves, from reset and with every other input free: a level-0 tie port whose waiting-context age is replaced by a free value gives the same outputs as the RTL, and the same refetch latency wherever the probe reports a step that did not wait; and the register interface gives the same outputs when the latency differs only where the probe reports a step that waited. Each half has a negative control that fails on an output, as it must. That the probe runs from the tie port straight into the register interface is read from the RTL (`merge_tree.sv`, `bwt_engine.sv`). The sign-off command's own equivalence proof did not decide within its time, so its mutant check still counts the mutant as a survivor (29 of 30 caught; the bar is 26).
- One branch of the APB bus interface is never taken: a new access that starts while the previous acknowledge is still seen high. A probe in a copy of the testbench saw the core drop its acknowledge 2.4 to 3.5 ns after the request fell, inside one `pclk` cycle, so back-to-back transfers at the specified clocks do not reach it. This is reasoning from that probe, not a proof.
- Five bank clock pins, each driven by its ICGx4 alone, reach 63 to 101 ps of slew at TT (an STA run of the flow's parasitics). Sign-off's clock slew item of 60 ps counts the register pins only, and the electrical check holds the macro pins to their Liberty limits; both pass.
- Paths that touch the SRAMs rest on typical-only macro views with a 10% derate, so their timing is an estimate. The worst setup paths run into bank addresses through hold buffers that serve the SRAMs' 50 ps hold time.
- The DRC deck of the kit ran on 111 of the die's 551 windows, which sign-off draws, and the SRAMs are black boxes in DRC and LVS.
- The reset case of a stray old write (the router's endpoint must also hold new requests until the old writes have finished) is modelled in the testbench but cannot be told apart there, because the old reads outlast the old writes. A presetn that splits the bus interface between two edges cannot be simulated at zero delay; the reset path check and the timed paths from the synchronizers' last stage stand for it.
- The router property that an accepted write is visible before a later completion (Design review, finding 16) is an integration requirement that no test here can observe.
- The design has 97,089 cells after synthesis and 113,789 placed cells at the end, about twice the requirements' estimate of 50,000. Sign-off's size check counts 96,936 synthesized cells without buffers and ties, under the 100,000 planned in the specification's limits and its bar of 150,000; the placed count, with scan, clock tree and repair cells, lies above the planned 100,000. The L = 32 synthesis that set the leaf count is rebuilt by `make synth-leaves`: 150,875 cells at the frozen RTL against 97,109 at L = 16, both from the synthesis report of commit 52aa8d9 (run record First synthesis and the leaf count).
- The text store's byte writes use decoded loops in place of a variable part-select, to work round a simulator fault with negative part-select bases.
- The four-state reset check judges the registered outputs from the fourth clock edge after each reset input rises, where the specification now has the domain leave reset (commit fe0da39). Judged from the input's rise, as before, `apb_pslverr` is unknown in 22 checks, in the two `pclk` cycles before the bus interface's registers take their reset after power-up. The gated ready and credit outputs are still judged from the input's rise.
- Power is estimated from an activity run without cell delays, so glitch power is left out, and the SRAMs' power is what the specification's per-macro figures state.

## Building and testing

The test command, which CI runs from an empty build folder, is

    make ci

With the change of commit d26049f, from an empty build folder with an empty HOME, it passed in 16 minutes on this machine while other jobs kept about ten of the 15 cores busy (run record CI in two branches). The function checks and the layout's checks run side by side, each logged to its own file in `build/logs`.

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), synthesis and the layout flow through global placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence of the placed netlist with the RTL, the sign-off command's early constraint and tap checks on the placed design, the check of the placed design against the floorplan and scan targets, the reset path check of the synthesized netlist, and the proof that the tie contexts' age counter changes no output (`make prove-age`, with SymbiYosys).

`make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views, runs the sign-off command on the routed design, and then the project's own checks: the scan shift through every chain of the final netlist, the four-state check that no control output is unknown after reset, the check that no reset input reaches a register's data input, the floorplan and scan targets and the SLVT share. `make gds views picture` builds the hand-off views into `build/views` (GDS, LEF abstract with its north pin order checked, Liberty by mode at SS and FF, netlists for simulation and for LVS, SPEF by corner, SDC by mode, the scan chain list) and the layout picture, and `make view-timing` times the block from those views alone against the sign-off run's figures. Single stages are `make synth floorplan pdn place cts route eco finish`; a stage is redone when the content of its inputs changes.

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
