# BWT engine

`bwt_engine` is the forward Burrows-Wheeler transform engine of a storage compression accelerator, one of eight on the accelerator's fabric. It takes a descriptor naming a run-length coded text block of up to 32 KB, loads the block into sixteen word-interleaved SRAM banks, merge-sorts the block's cyclic rotations with a 16-leaf merge tree, and writes the transformed bytes and the primary index back over its 256-bit fabric port. Ties between equal 6-byte key prefixes are resolved by 8-byte text refetches through a crossbar in the middle of the banks. The block is implemented flat in ASAP7 at 850 MHz, with 16 `fakeram_256x64` text banks and 4 `fakeregfile_128x64` leaf buffers.

![layout](doc/layout_eco3.png)

Release 1.4, ECO 3 on ECO 2 on ECO 1 on layout 8, drawn by `make eco3-views` at commit 4877175 in the working build and again, byte for byte, by the release run of commit 37ee448: the two rows of eight text banks with their pin channels, the four leaf RAMs under the fabric band, the placed cells, and in red the 62 cells that ECO 3 added beside the APB pins at the west edge, grown so that single cells show. ECO 2 is `doc/layout_eco2.png`, ECO 1 `doc/layout_eco1.png` and layout 8 alone `doc/layout.png`.

## Targets

Release 1.0 is layout 7 at commit b7057e4, from `make signoff SIGNOFF_FLAGS=--release` on a clean checkout (SIGNOFF PASS, run record Release 1.0). Release 1.1 is layout 8 at commit 516139d, built by the flow of commit 7fe73f0, from the same command on a clean checkout (SIGNOFF PASS, 29 checks, run record Release 1.1), which repeated the figures recorded on layout 8 (run record Hold buffers, timing buffers and bank clocks, layout 8). The hold buffer count of 1.1 comes from `make added-cells`, which `make signoff` runs only for the ECO, on the working build of commit 7fe73f0, whose final DEF the release build repeated byte for byte. Release 1.2 is ECO 1 on layout 8 at commit ad0d711 (Functional ECO 1), from `make signoff-eco1 SIGNOFF_FLAGS=--release` on a clean checkout, which rebuilt layout 8 and the ECO from an empty build folder (SIGNOFF PASS, 30 checks, the goals of ECO 1 met, run record Release 1.2). Its record is a sign-off run of its own with `--record` on the same ECO, whose final DEF the release build repeated byte for byte. The SLVT share, the refetch latency, the hold buffer count and the DRC of the windows that the ECO's draw missed come from the own checks of the same release run. Release 1.3 is ECO 2 on ECO 1 at commit 2973ffb (Functional ECO 2), from `make signoff-eco2 SIGNOFF_FLAGS=--release` on a clean checkout, which rebuilt layout 8 and both ECOs from an empty build folder (SIGNOFF PASS, 30 checks, the goals of ECO 2 met, run record Release 1.3), recorded by a whole sign-off run of its own with `--record` (run record ECO 2 on ECO 1). The own-check figures of 1.3 come from the same release run. Release 1.4 is ECO 3 on ECO 2 at commit 37ee448 (Functional ECO 3), from `make signoff-eco3 SIGNOFF_FLAGS=--release` on a clean checkout, which rebuilt layout 8 and the three ECOs from an empty build folder (SIGNOFF PASS, 30 checks, the goals of ECO 3 met, run record Release 1.4), recorded by a whole sign-off run of its own with `--record` at commit 4877175, (run record ECO 3 on ECO 2). The own-check figures of 1.4 come from the release run, whose own checks repeated those of the recording run line for line. The figures of 1.0 and 1.2 are in their run records. The whole `make signoff SIGNOFF_FLAGS=--release`, which signs off layout 8 and the earlier ECOs again before the last, was not run for 1.2, 1.3 or 1.4 (Open items). Timing is at SS (0.63 V, 100 C), hold also at FF, with 5% OCV.

| Target | Limit | 1.1 | 1.3 (ECO 2) | 1.4 (ECO 3) |
|---|---|---|---|---|
| core clock, setup | 850 MHz (1.176 ns) at SS | +101.7 ps | +101.7 ps (ECO target at least +100) | +101.7 ps (ECO target at least +100) |
| core clock and scan shift, hold | SS and FF, both modes | +11.5 ps | +11.5 ps (ECO target at least +10) | +11.7 ps (ECO target at least +10) |
| scan shift, setup | 100 MHz, eight chains | +4,861.5 ps | +4,860.9 ps | +4,858.9 ps |
| clock slew at TT | 60 ps | registers 26.9, macros 52.9 ps | registers 29.7, macros 52.9 ps | registers 29.7, macros 52.9 ps |
| port register skew | 58.8 ps | 14.1 ps | 14.0 ps | 14.0 ps |
| SLVT share | at most 28% | 2.5% | 2.47% | 2.47% |
| tie refetch latency | at most 6 cycles, every bank | 5 on all 16 banks | 5 on all 16 banks | 5 on all 16 banks |
| throughput | 4 KB in at most 12,900 cycles | 12,631 cycles | 12,631 cycles | 12,631 cycles |
| static IR drop | at most 2% per rail | 1.24% | 1.24% | 1.24% |
| starting utilization, outline | 52%, 1.5 : 1 | 52.1%, 283.12 x 188.73 um | same outline | same outline |
| DRC, LVS | clean | passed; DRC drew 75.0% of the die in sixteen draws (target 90%, missed); the other 25.0% passes the own check `make drc-undrawn` (run record DRC of the undrawn windows of layout 8, commit 3023141) | passed; ECO 2's cells and rerouted wires touch 65 windows, 18 drawn by the release run's DRC; the other 47 pass `make drc-undrawn` in the same run | passed; ECO 3's cells and rerouted wires touch 13 windows, 4 drawn by the release run's DRC; the other 9 pass `make drc-undrawn` in the same run |
| power (workload, SS) | below 1.0 in 1.1 | 79.69 mW | 79.76 mW (at most 0.5% above 1.2: 80.15) | 79.76 mW (at most 0.5% above 1.3: 80.155) |
| cell area | below 1.0 in 1.1 | 16,401 um2 | 16,469 um2 (at most 0.5% above 1.2: 16,544) | 16,470 um2 (at most 0.5% above 1.3: 16,551) |
| cells without taps, fill and decap | at most 110,000 in 1.1 | 105,080 | 105,597 | 105,606 |
| hold buffers | at most 4,000 in 1.1 | 1,905 | 1,918 | 1,919 |
| ECO: cells added, removed, resized | ECO 2: at most 500, 400, 100; ECO 3: at most 100, 80, 20 | | 393, 321, 0 | 62, 53, 0 |
| ECO: start cells moved, nets rerouted | 0; at most 2,000 (ECO 3: 300) | | 0, 1,244 | 0, 203 |
| APB access that meets a core reset | at most 5 wait states, 7 when set up at the second to fourth `pclk` edge after `presetn` rises; served from the fifth `pclk` edge after the core leaves reset (Interface, Resets) | not met (Design review, ECO 2, F1 to F3) | not met with both resets overlapping (Design review, ECO 3, G1) | at most 4 wait states in the testbench, both resets overlapping too, and 7 in the review's own harness for a setup at the second edge after `presetn` rises, a figure measured, not proven (Design review, ECO 3, G3); served from the fifth edge after `rst_n` rises |

## Releases

- 1.0: commit b7057e4. The repository holds no tag for it.
- 1.1: commit 516139d, layout 8, built by the flow of commit 7fe73f0; the repository holds no tag for it. Scan chains are ordered along the clock tree's leaves, each bank's clock gate takes its clock one level up the tree, the placer keeps none of its own buffers, and repair after global route changes only failing paths (run record Hold buffers, timing buffers and bank clocks, layout 8).
- 1.2: commit ad0d711, ECO 1 on layout 8 (`make eco1`), signed off with the release bars on a clean checkout (run record Release 1.2); the repository holds no tag for it. `cmpl_data[63:32]` carries the block's cycle count, the value of LAST_CYCLES (Functional ECO 1, run record ECO 1 on layout 8).
- 1.3: commit 2973ffb, ECO 2 on ECO 1 (`make eco2`), signed off with the release bars on a clean checkout (run record Release 1.3); the repository holds no tag for it. An APB access that meets a core reset alone ends with the core's own answer: an error with no effect, unless the core served it before the reset (Functional ECO 2, run record ECO 2 on ECO 1).
- 1.4: commit 37ee448, ECO 3 on ECO 2 (`make eco3`), signed off with the release bars on a clean checkout (run record Release 1.4); the repository holds no tag for it. An APB access set up while the bus interface leaves its own reset is refused when the core was in reset meanwhile, so no access that meets a core reset is served after it, whichever reset the bus interface is leaving (Functional ECO 3, run record ECO 3 on ECO 2).

## Open items

Each is described in Integration notes, Open items and known weaknesses.

- The whole `make signoff SIGNOFF_FLAGS=--release`, which signs off layout 8 and the three ECOs in one run, was not made for 1.2, 1.3 or 1.4. Each ECO was signed off with the release bars by its own `make signoff-ecoN`. The build of 1.4 repeated the final DEFs of layout 8, ECO 1 and ECO 2 byte for byte, so their release sign-offs stand from 1.3 (layout 8 and ECO 2) and 1.2 (ECO 1, with only its crossing check run again for 1.3). The sign-off command takes `--release` and `--record` only in separate runs, so a release needs a recording run before it.
- ECO 3: an access set up at the second to fourth `pclk` edge after `presetn` rises is refused when the bus interface saw the core's reset notice at any of the first four `pclk` edges after `presetn` rises, also when the access does not meet that reset; Interface, Resets allows it, and software repeats such an access.
- ECO 3: such an access that meets a core reset falling after its setup phase can end after 6 or 7 wait states, in 1.3 as well; Interface, Resets now states 7 for it, the most that the review's sweeps measured, which is not proven. Only the review's own harness reached these cases, because `rst_n` falls just after `presetn` in every case of the testbench's `reset_overlap` (Design review, ECO 3, G3).
- ECO 2: a core reset alone clears the staged scratch bases, so a COMMIT after it commits bases of 0 unless software writes them again, as the integration notes require; the block does not check it (Design review, ECO 2, F4).
- ECO 2: an access that meets a core reset ended within 4 wait states in the testbench; 5 are stated, for two core resets less than about 20 ns apart, which only the review's own harness reached (Design review, ECO 2, F5). The sign-off command allows twelve testbench runs, so the cases of ECO 2 are sequences of the `core_reset` run.
- ECO 2 needs 393 cells, above the 300 first planned for it, because the changed registers' cones are copied whole with the register block's read multiplexer (run record ECO 2 on ECO 1).
- The ECO's count is registered a cycle ahead with its own stamp (64 new registers), a change made after the plan's review for timing. A second review of that change found no fault and three notes, among them a redundant load term whose mutant changes no output (Design review, ECO 1, E11 to E13).
- No test reaches a count of 2^18 cycles, so bits 63:50 of the completion never leave 0 in simulation.
- Two bench mutants of the completion path survive with the 1.1 bench and with the 1.2 bench alike: a credit lost when a send and a credit land together, and a completion register that loads while waiting.
- The ECO script repeats the flow ECO stage's net snapshot, because that stage's script stays as released with layout 8.
- Mutant 26 survives sign-off's mutant check (29 of 30 caught, bar 26); an own proof shows it changes no output.
- One branch of the APB bus interface is never taken at the specified clocks, in ECO 2's testbench too.
- SRAM paths rest on typical-only macro views; the banks are clocked 28 to 55 ps after their registers.
- DRC draws cover 75.0% of layout 8 (413 of 551 windows in sixteen draws), short of the 90% asked for 1.1. The sign-off command's draw, weighted towards windows with cells, reaches only 83.1% (458 windows) over 41 seeds, so the item is listed in `tb/pending` as the tool's. The project's own check `make drc-undrawn` runs the flow's deck on the other 138 windows and passes; it judges no stock rule and nothing inside the macros on M1 to M4 (run record DRC of the undrawn windows of layout 8).
- 1,905 hold buffers remain; the setup repair after the clock tree still sizes the whole design.
- A stray old write after a core reset cannot be told apart in the testbench; a split `presetn` cannot be simulated.
- The router property of Design review, finding 16 cannot be observed here.
- 105,080 cells at the end, above the 100,000 planned in Specification, Size.
- The refetch latency is the engine's own count; no case measures a bank under contention.
- Byte writes use decoded loops to work round a simulator fault.
- The four-state reset check judges registered outputs from the fourth edge after reset.
- Power leaves out glitches and takes the SRAMs' power from the specification. Layout 8 saves 0.1 mW on 1.0, because the buffers taken out carried little activity.
- `scan_en` has no arc in the Liberty views.
- `make ci` prints nothing while its branches run (845 s on a fresh clone of 37ee448).

## Building and testing

The test command, which CI runs from an empty build folder, is

    make ci

It runs the sign-off command's function checks, synthesis and the flow through global placement, equivalence of the placed netlist, the early constraint and tap checks, the floorplan and scan targets, the reset path check and the age proof, and the command's lock, design and bench checks on the patched RTL and testbench of each ECO, in three branches each logged in `build/logs`.

`make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views, layout 8 and ECOs 1 to 3, runs the sign-off command on each (`SIGNOFF_FLAGS=--release` applies the release bars) and then the project's own checks on each; `make signoff-eco1`, `make signoff-eco2` and `make signoff-eco3` do one ECO's part alone, with the layouts before it built first when they are absent. `make eco1` applies the patches in `eco/` to a copy of the RTL and testbench under `build/eco1`, resynthesizes it, and runs the ECO script on layout 8's routed database, which it builds first when it is absent; `make eco1-views` and `make eco1-checks` give the ECO's views and own checks, and `signoff/bwt_engine_eco1.toml` is its sign-off configuration; `make eco2`, `make eco2-views`, `make eco2-checks`, `make signoff-eco2` and `signoff/bwt_engine_eco2.toml` do the same for ECO 2 on ECO 1, and the targets and configuration named `eco3` for ECO 3 on ECO 2. `make gds views picture` builds the hand-off views into `build/views` and the layout picture; `make added-cells` and `make macro-clocks` count the cells that layout adds and report the macros' clock pins, and `make drc-undrawn` runs the flow's DRC deck on the windows that no sign-off draw covered. Single stages are `make synth floorplan pdn place cts route eco finish`; a stage is redone when the content of its inputs changes. `build/` is never committed.

## Tools

- `signoff`, the sign-off command, configured by `signoff/bwt_engine.toml` with the specification's limits in `signoff/bwt_engine.limits.toml`. Only its SIGNOFF PASS signs the block off.
- The synthesis, layout, simulation and equivalence tools: see `tools/README.rst`.
- OpenROAD, KLayout with its Python module, Verilator, SymbiYosys with Yosys (read_slang) and Yices, Python 3 and GNU make. The ASAP7 kit is read from the OpenROAD flow scripts' platform folder (`FLOW_HOME`), and nothing of it is copied into the project.
