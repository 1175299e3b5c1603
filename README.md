# Morioka-IRT

Morioka-IRT is a stand-alone four-port PROFINET IRT Ethernet switch in
IHP SG13G2. Four RMII ports (ports 1 and 2 on the ring, port 4 facing the
local controller) feed a shared 16 KB buffer of eight SRAM banks. IRT
frames (EtherType 0x8892) are forwarded cut-through by their 16-bit frame
ID inside transmit windows that two phase tables plan for each IRT cycle,
planned-redundant frames are copied onto both ring ports and their second
copies discarded, and sync frames get their residence time added with a
new FCS. A frame engine with twelve hardware thread contexts, an event
scheduler and one shared pipeline carries every frame. Tables,
configuration and a memory BIST are reached through a serial register
ring. The chip is one flat level, `morioka_irt`, with 73 pads, 12 SRAMs
and about 44,000 standard cells before scan. Its timing is signed off at
166.67 MHz (6.0 ns), so one layout serves parts of the 166.67 MHz and the
133.33 MHz (7.5 ns) grade, and its function is right at any core clock
from 125 MHz to 166.67 MHz once three ring registers are set for the
clock. Its `sync_out` pulse lasts ten core cycles (60 ns at 6.0 ns).

![Routed layout](doc/morioka_irt_layout.png)

**Release 3.0, power recovery on the same die.** Release 3.0 gates the
clock of every group of at least eight registers that loads on an enable:
222 functional clock gates in the RTL clock 8,200 of the 10,789
registers, and on the workload they pass 2.7% of the clock pulses. Core
power at the locked workload at 6.0 ns falls from release 2.1's 99.44 mW
to 29.62 mW by sign-off (70.2% lower, against the 15% asked), and idle
power from 103.6 to 29.1 mW. It keeps release 2.1's die, pad ring, pinout
and outline, takes release 2.1's ten-cycle `sync_out` into the RTL, and
gives the four `clk_rmii` trees the fix of run record "The spread of the
clk_rmii trees in release 2.0" (means within 0.022 ns, no delay cell on
an RMII input). To keep shift power below full-load power, the SRAM
inputs are held still in test mode and three wide buses are held at zero
while scan is enabled. Run records "Where release 2.1's power goes",
"Release 3.0: functional clock gates" and "Release 3.0" give the
breakdown, the design and the release.

The release run, `make signoff SIGNOFF_FLAGS=--release` in a clean
checkout of commit fb11acf with an empty build folder, rebuilt the chip
from synthesis to its GDS and hand-off views in 50 minutes and ended in
`SIGNOFF FAIL morioka_irt (not signed off): 31 passed; failed: mutants`.
**Release 3.0 is not signed off**: the chip bench catches 24 of the 30
mutants drawn over all modules, where a release needs 26, and the row in
`signoff/pending` that lists the survivors fails a release run (see known
limits). Every other check passed, among them the core power goal, and
every project script passed. The record run at commit 23bd35a wrote
`runs/signoff.csv`, and the release run's routed netlist, SPEF and DEF are
byte for byte the development build's.

Earlier releases are rebuilt from their own commits: release 2.1
(run record "Release 2.1") is commit 390b102, release 2.0 (run record
"Release 2.0") is commit bcaafec, release 1.2 is 731a290, release 1.1 is
acfae0a and release 1.0 is 41ff836. Check the commit out in a clean
folder beside the locked limits and run `make signoff
SIGNOFF_FLAGS=--release` with an empty build folder; the netlist, SPEF
and GDS digests in its record identify the result. The lock now holds
release 2.1's bench, so `signoff lock`, the first check of that run,
fails on every earlier commit, whose bench is release 2.0's or older, and
the run ends in `SIGNOFF FAIL` for that reason. We have not rebuilt an
earlier release against the new lock, so what else such a run gives is
not known.

## RTL freeze and outline

RTL freeze was declared at the RTL of commit e4a5fc3. Release 1.2 changed
the RTL for one reason, the byte time of the gap rule that release 1.2
required (commit a787bc1), release 2.0 changed no RTL, and release 2.1
changed the `sync_out` block of `schedule` by a patch applied to a copy.
Release 3.0 changes the RTL for power alone, and each change names the
line of the power breakdown that called for it (run record "Release 3.0:
functional clock gates"): the functional clock gates, two SRAM reads
whose data could go unused, and the inputs held still in shift; release
2.1's `sync_out` block is now in `rtl/`. The outline comes from the
routed cell area of the first full pass with the frozen RTL at 56%
utilization (run record "RTL freeze and the frozen outline"), and the
locked limits hold the die to it as a goal (`die_area_um2` at most
7,706,176 um2):

| Figure | Value |
|---|---|
| Core | 1,989.60 um by 1,988.28 um |
| Die | 2,776 um by 2,776 um, 7,706,176 um2 |
| Utilization (functional cells, the clock gates among them, and SRAMs over the core, spare cells aside), routed | 54.434% (release 2.1: 55.944%) |
| Spare cells, counted apart | 448 cells in 16 groups, 5,690 um2, 0.51% of the cell area, all unused |

Synthesis at 6.0 ns and high effort gave 44,214 cells, against
release 2.1's 54,049: each gated register lost its enable multiplexer,
which paid for the gates.

## Targets and results

Every release 3.0 figure below comes from the release run at commit
fb11acf (run record "Release 3.0"), and every release 2.1
figure from that release's run at commit 390b102 (run record "Release
2.1"), unless the row names another run. Both are timed at 6.0 ns. Where
release 3.0's figure moved, run record "Release 3.0: functional clock
gates" says why.

| Target | Limit | Release 3.0 | Release 2.1 | Run |
|---|---|---|---|---|
| Core power at the locked workload, 6.0 ns (`power_mw - pad_power_mw`) | at most 0.85 of release 2.1's 99.443 mW, 84.526 mW | 29.62 mW (32.40 mW with the pads' 2.78 mW), 70.2% below release 2.1 | 99.443 mW (102.388 mW with the pads) | sign-off `power` and goal `core_power_mw` |
| Idle core power (no frames, the cycle timer running, the ring quiet), 6.0 ns | none | 29.05 mW | 103.63 mW | `make idle-power` (run record "Release 3.0: functional clock gates") |
| Full-load core power at 7.5 ns by the shift-power script | none | 26.99 mW | 81.4 mW (release 2.0) | `make shift-power` at 7.5 ns |
| Shift power from the shift simulation | below full-load power | 32.34 mW against 32.52 mW (core) | 36.0 mW against 100.8 mW | `make shift-power` |
| Registers behind a functional clock gate, and the pulses the gates pass | none | 8,200 of 10,789 (76.0%) behind 222 gates; 2.68% of the pulses on the workload, 0.01% at idle | none | `make gate-shares` |
| Gate enables timed to the gate's own clock pin, slow corner | slack >= 0 | +0.819 ns; the gates lead their registers by 0.32 to 1.13 ns | no gate | `make gate-enables` |
| `sync_out` pulse | ten core cycles (release 2.1) | 10 cycles in every bench run | 10 cycles | bench `FIGURE sync_out_cycles`, sign-off goal `bench_sync_out_cycles` |
| Setup, every mode, slow, typical and fast corners, 5% OCV, extracted | slack >= 0 at 6.0 ns | +0.286 ns (84 of 84 items pass) | +0.181 ns | sign-off `slack` |
| Hold, every mode and corner | slack >= release 1.0's +0.074 ns | +0.086 ns | +0.108 ns | sign-off `slack` |
| Die area (locked goal) | at most 7,706,176 um2 | 7,706,176 um2 | 7,706,176 um2 | sign-off `goals` |
| Decisions while another request waits | at most 8 cycles | 4 cycles; 4 at 6.0 ns and 4 at 8.0 ns | the same | bench, workload run and period runs (RTL and both netlists) |
| Window open to first word in the transmit FIFO, no contention | at most 9 cycles | 1 cycle; 1 at 6.0 ns and 1 at 8.0 ns | the same | bench, workload run and period runs (RTL and both netlists) |
| Non-IRT frame and its gap end before the next window | at every core period from 6.0 to 8.0 ns | smallest margin 402 ns at 6.0 ns and 107 ns at 8.0 ns | the same | bench, period runs |
| Core clock insertion delay, slow corner, `clk_core` pad to the latest flop clock pin, sign-off's slow-corner extraction | at most 3.5 ns | 3.381 ns | 3.386 ns | `make insertion-delay` |
| `clk_rmii` at the RMII registers, slow corner, by port | means within 0.15 ns, no delay cell on an RMII input | means 1.828 to 1.850 ns, no delay cell | means 0.6 ns apart, 4 delay cells on port 3 | `make rmii-trees`, `make rmii-paths` |
| Core transitions, slow corner, every mode (specification, "Transition limits") | a fifth of the period (1.2 ns at 6.0 ns) on data, 0.4 ns on clocks | 1.110 ns data, 0.274 ns clocks | 1.122 ns, 0.281 ns | `make core-slew` |
| Hold buffers | under 8% of cell area | 1.274% | 1.29% | `make hold-buffers` |
| Core utilization (functional cells with the clock gates, and SRAMs over the core, spare cells aside) | 56% | 54.434% | 55.944% | `make utilization` |
| Static IR drop per rail at 1.25 times the worse of full load and shift | 2% | VDD 0.203%, VSS 0.239% (full load is the worse) | VDD 0.467%, VSS 0.470% | `make ir-drop` |
| Static IR drop at the workload's power | 1.6% | 0.102% | 0.298% | sign-off `ir` |
| Scan shift, load, capture and unload of two patterns, from the chain description | pass | 195,352 bits, 0 mismatches, from release 3.0's chain description, with the 169 constant captures that no closed gate can hold | 199,944 bits, 0 mismatches | `make scan` |
| Memory BIST on the routed netlist, played from the tester's BIST file | pass at each grade's core clock, and the documented answers with a planted fault | every answer at 6.0 and 7.5 ns, result 0x000; planted fault 0x008 | every answer at 6.0 and 7.5 ns; planted fault 0x008 | `make bist`, `make bist-fault` |
| No unknown control output after reset (four-state) | none | 0 of 22 outputs, on the RTL and its synthesis | 0 of 22 | `make xcheck` |
| Pinout against the interface document's pad order | match | 73 pads and 4 corners match | 73 pads and 4 corners match | `make check-pinout` |
| The project's checks on bad inputs | each fails | 7 of 7 | 2 of 2 (ECO configuration) | sign-off `faults` |
| Committed hand-off views equal the built ones | equal | 12 of 12 | 13 of 13 | sign-off `rebuilt` |
| Bench on the RTL and both netlists | all pass | 12 of 12 runs on the RTL, 24 of 24 on the netlists | 12 of 12, 24 of 24 | sign-off `bench`, `gatesim` |
| Line and branch coverage | 90%; release 2.1's 97.5% and 96.2% | 97.7% and 96.0% (the chip bench alone): branches below release 2.1's, see known limits | 97.5% and 96.2% | sign-off `coverage` |
| Mutants, all modules and control logic | 26 of 30 and 14 of 20 (sign-off); release 2.1's 26 and 19 | 25 of 30 (24 by the chip bench alone) and 17 of 20: open, see known limits | 26 of 30 and 19 of 20 | sign-off `mutants` |
| Cells | at most 64,000 | 44,214 after synthesis, 58,583 placed | 53,623 after synthesis, 66,824 placed | sign-off `size` |
| Equivalence of the netlists with the RTL | proven | pass (equiv 6 of 6, rtl 6 of 6) | pass | sign-off `equiv`, `rtl` |
| Crossings, slew, capacitance and fanout | pass | 14 of 14, 37 of 37 | 14 of 14, 37 of 37 | sign-off `crossings`, `electrical` |
| DRC, kit deck with density, after the fill | no marker | 0 (Pad.fR where the bond pads meet their pad cells, noted and not counted) | 0 | sign-off `drc` |
| DRC with the kit's extra rules | no marker | 0 counted, and 0 in the deck's report of its extra rules (the GDS of the development build, which differs from the release run's only in its header dates; 129 minutes) | 0 | sign-off `drc` with `-D deck_rules=extra` |
| LVS | clean | pass (26 of 26) | pass (26 of 26) | sign-off `lvs` |

The worst setup path is the schedule's timer into a phase table slice's
address, at +0.286 ns in func at the slow corner. The engine's paths from
the scheduler's choice and the context write-back, +0.18 and +0.19 ns in
release 2.1, no longer bind, since the gates took the enable
multiplexers off their ends. The worst hold is +0.086 ns at the fast
corner in capture, from a port FIFO's Gray pointer into its
synchronizer, where both domains run on `clk_core`.

## What release 3.0 closes, and what stays open

Closed in release 3.0:

- Core power at the workload is 70.2% below release 2.1's, by 222
  functional clock gates in the RTL, whose test enable is `scan_en`; the
  twelve group gates are unchanged. The bench, the mutants and the
  equivalence check see the gates.
- Release 2.1's ten-cycle `sync_out` is in the RTL and the locked bench,
  and `sync_extend` is a scan flop. The ECO machinery of release 2.1 left
  the tree, since release 2.1 is rebuilt from its own commit.
- The four `clk_rmii` trees are matched (means within 0.022 ns) with no
  delay cell on an RMII input, since the scan-in links stay out of the
  timing-driven placement.
- Shift power stays below full-load power: the SRAM inputs are held still
  in test mode, and the bank write data, the transmit word and the banks'
  read data are held at zero while scan is enabled.

Open: the items under known limits below.

## Known limits

- Mutants: the chip bench catches 24 of the 30 drawn over all modules
  and 17 of the 20 in control logic, below sign-off's release bar of 26
  over all modules and below release 2.1's 26 and 19, so the item stands
  in `signoff/pending` and a release run fails on it. Two survivors leave
  a functional clock gate open in every cycle (a gate's reset term stuck
  at 1, a gate's test enable inverted), which changes power alone and no
  pin; sign-off's proof that would set them aside stops at its 20 s CPU
  limit or reads the gated registers as free. Four are gaps of the locked
  chip bench (`port_rmii_tx.sv:61`, `engine_pipeline.sv:283`,
  `schedule.sv:417` and `:477`), and two change nothing from a start of
  zeros (the group gate's enable stuck at 1, `busy` without reset). A
  gate enable stuck at 0 is caught wherever its register is used (run
  record "Release 3.0: functional clock gates", Mutants).
- Branch coverage is 96.0% by the chip bench, below release 2.1's
  96.2%. Inside a gated block, the arm that holds a register now runs only
  when the gate opens for another register of the block, and the locked
  bench reaches some of these arms (the free list's restart, the ring
  registers' done flags) only in cycles where nothing else loads. Line
  coverage is 97.7%.
- Shift power is 0.99 of full-load power at 6.0 ns (32.34 mW against
  32.52 mW), a margin of about 0.2 mW. A part run at 7.5 ns draws 26.99 mW
  at full load and 32.46 mW in shift (`make shift-power` at 7.5 ns), 1.20
  times full load; the IR-drop case at 6.0 ns, whose full load is larger
  than either, covers it.
- The gates' share of the stuck-at coverage is not measured, since the
  project has no fault simulator. Every gate and its enable are exercised
  in capture, where the functional enable decides.
- Timing is signed off at 6.0 ns only. The 7.5 ns and 8.0 ns parts rest
  on it with more setup slack and are not timed on their own.
- The logic has no test at speed: scan capture runs at 25 MHz for both
  grades, and only the memory BIST runs at the part's core clock. A
  part's grade rests on BIST at that clock and on sign-off timing
  ("Morioka-IRT integration notes", Speed grades).
- Mutant 19 of release 1.2 (a BIST collar's read flag without its reset)
  is caught only by the SRAM enable check, an extra bench that sign-off
  counts in development runs alone (run record "SRAM enables in reset,
  checked at the macro pins").
- Release 2.1's hand-made mutant "`sync_extend` without reset" changes no
  output, as recorded in run record "sync_out stretched to ten core
  cycles"; it stays a known survivor now that the block is in the RTL.
- The chip bench's twelve runs take about 72 s together on the RTL with
  the gates, against the 40 s that sign-off asks benches to keep to; the
  gated clocks slow the simulator.
- The unit benches of the ring registers, the engine and the BIST fail,
  as they did at release 2.1: the ring bench expects an older register
  map and the BIST bench an older port list of the lookup; the engine
  bench's failure was not looked into. They are not part of sign-off,
  and the chip bench covers those units.
- The bench's forwarding, nonirt and protocol runs place their frames in
  counts chosen at 7.5 ns and run at 7.5 ns only; the period runs cover
  6.0 and 8.0 ns.
- A chip left at its reset values while clocked at another period runs
  IRT cycles of the wrong length and a time base that runs fast or slow
  (design review P2), and `CYCLE_LENGTH` cannot give a cycle longer than
  about 1.57 ms at 6.0 ns (P3).
- A release run leaves the kit's extra DRC rules out above 10,000 cells,
  so they run in a run of their own (`signoff run ... --only drc -D
  deck_rules=extra`), for release 3.0 on the GDS of the development build
  (drc 3 of 3, no marker of the extra rules, 129 minutes), whose bytes
  differ from the release run's GDS only in the header dates. The kit's own bond pad cell holds TopVia2 of its own, which
  the deck does not flag.
- Sign-off's electrical check holds the core only to the views'
  transition limits: a limit in the constraints also holds the bond pads
  of the board-side output nets, and sign-off cannot list them as it
  lists the pads' own pins. The core's 1.2 ns and 0.4 ns limits are
  therefore checked by `make core-slew`.
- The protocol models' cases M4 and M10 need a frame end or an engine
  reset placed within a few core cycles, which the pins cannot time; they
  are checked in the lookup's unit bench only. The `protocol` run's M6
  sweep cannot show from the pins that one of its pairs hit the race.
- The outer 100 um of the middle band's rows hold only fill, because the
  placement's density target leaves a quarter of the band free and the
  timing-driven placement draws the ports inwards (specification, "Where
  the units landed").
- The chain description of release 3.0 orders the flops differently from
  release 2.1's, so the tester's patterns must be generated again, with
  the functional gates modelled ("Morioka-IRT integration notes", Changes
  since release 2.1).
- The hand-off Liberty views cover functional mode only, and their writer
  leaves out exceptions with `-to` or `-through`, the clocks' relation and
  the asynchronous inputs; the per-mode SDC files keep them ("Morioka-IRT
  integration notes", Timing views).
- IR drop is static, at the typical corner, on the core rails only. The
  kit gives no DC current limit for the supply pad cells, and the straps
  below TopMetal1, the vias and the SRAM supply stripes were not checked
  against the DC limits. No power-up order of the core and I/O supplies
  was checked against the pad library.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks (the test command): lock, bench, coverage and mutants (`make bench`), synthesis, placement, equivalence of the placed netlist, early sign-off, floorplan and scan check, four-state reset check |
| `make synth`, `make place`, `make route`, `make eco`, `make gds` | the flow by stage, each stage redone only when the content of its inputs changes |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, chain description, BIST sequence, spare list, pinout |
| `make rmii-trees` | the `clk_rmii` trees by port from a stage's database |
| `make signoff` | every stage from a clean checkout to the GDS and the hand-off views, the simulated activities, the sign-off command, then the project's own scripts; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` runs it as a release |
| `make scan`, `make bist`, `make bist-fault`, `make xcheck` | netlist simulations of scan and BIST from the tester's files, and the four-state reset check |
| `make shift-power`, `make idle-power`, `make ir-drop`, `make ir-drop-pictures` | power of shift, full load and idle, static IR drop and pad currents, drop maps into `doc/` |
| `make power-breakdown`, `make gate-shares`, `make sram-shares`, `make load-shares` | sign-off's instance power by unit and kind, the registers behind each functional gate and its open share, the SRAM access shares and the register load shares of the workload |
| `make figures` | insertion delay, hold buffers, utilization, core transitions and the gate enables' slack |
| `make pinout`, `make check-pinout`, `make pad-picture` | the pinout from the routed DEF, its check against the interface document, the pad-ring picture |
| `make units-picture`, `make layout-picture`, `make rmii-paths` | the placement picture by unit, the layout picture, the RMII pad-to-register paths with the `clk_rmii` group trees and the delay cells on the RMII inputs |
| `make coverage` | bench coverage on the RTL |
| `make model` | the Murphi models of the lookup and free-list protocol (outside CI) |

`signoff run signoff/morioka_irt.toml -D deck_rules=extra` adds the kit's
extra DRC rules, which a release leaves out above 10,000 cells (about 100
minutes on this die).

The small hand-off views (LEF, Liberty per corner, SDC per mode, chain
description, BIST sequence, spare list and pinout) are committed in
`handoff/` for release 3.0, each naming its generator, and sign-off's
`rebuilt` check holds them equal to the ones that `make handoff` builds. The netlist, SPEF and GDS stay build
outputs; the release record gives each one's size and SHA-256.

The tools are the ones installed on the team's machine: the `signoff`
command (the project's sign-off, which the project needs and does not
copy), the synthesis, layout, simulation and equivalence tools listed
with their versions in `tools/README.rst`, OpenROAD, KLayout, Verilator,
rumur and the IHP SG13G2 kit in `$PDK_ROOT`. Everything that names the
four team tools lives in `tools/`.

## Documents

The documents are in `doc/`: "Morioka-IRT specification" (with floorplan,
clocking, where the units landed, the transition limits and the derived
sizes and margins), "Morioka-IRT interface" (pins and pad order, ring
protocol, registers, table formats and the tester's BIST sequence),
"Morioka-IRT units and their boundaries", "Morioka-IRT design review"
(the review findings and what covers each) and "Morioka-IRT integration
notes" (the hand-off files, power-up and reset, clocks, board loads, the
scan protocol and the known limits for the package, board and test
teams). The runs that decided something are recorded in `runs/`, with
their table.
