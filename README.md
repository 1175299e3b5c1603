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
and about 54,000 standard cells before scan. Its timing is signed off at
166.67 MHz (6.0 ns), so one layout serves parts of the 166.67 MHz and the
133.33 MHz (7.5 ns) grade, and its function is right at any core clock
from 125 MHz to 166.67 MHz once three ring registers are set for the
clock.

![Routed layout](doc/morioka_irt_layout.png)

**Release 2.0, signed off at 6.0 ns.** Release 2.0 closes the chip at a
6.0 ns core clock on release 1.2's RTL, die, pad ring, pinout and
floorplan, adds 448 spare cells in 16 groups for metal-only changes, and
stitches the scan chains so that each ends next to its scan-out pad. No
RTL changed: every class of path that missed at 6.0 ns closed in the
layout (run record "Closing timing at 6.0 ns on the frozen outline"). The
release run, `make signoff SIGNOFF_FLAGS=--release` in a clean checkout
of commit bcaafec with an empty build folder, rebuilt every stage from
synthesis to the GDS and the hand-off views and ended in `SIGNOFF PASS`
(32 checks passed, frozen and levels not applicable) in 59 minutes,
with `signoff/pending` empty. Every project script then passed on its
routed netlist. The figures record (`runs/signoff.csv`) was renewed first
by a whole record run at commit 9cf19d3, which failed only the DRC of a
fill that the next commit replaced, on the GDS alone. The whole record is
in `runs/`, run record "Release 2.0".

Release 1.2 (run record "Release 1.2") is commit 731a290, release 1.1
(run record "Release 1.1") is commit acfae0a, and release 1.0 (run record
"Release 1.0") is commit 41ff836. To rebuild one, check out its commit in
a clean folder beside the locked limits and run `make signoff
SIGNOFF_FLAGS=--release` with an empty build folder; the netlist, SPEF and
GDS digests in its record identify the result.

## RTL freeze and outline

RTL freeze was declared at the RTL of commit e4a5fc3. Release 1.2 changed
the RTL for one reason, the byte time of the gap rule that release 1.2
required (commit a787bc1), and release 2.0 changes no RTL. The outline
comes from the routed cell area of the first full pass with the frozen RTL
at 56% utilization (run record "RTL freeze and the frozen outline"), and
the locked limits hold the die to it as a goal (`die_area_um2` at most
7,706,176 um2):

| Figure | Value |
|---|---|
| Core | 1,989.60 um by 1,988.28 um |
| Die | 2,776 um by 2,776 um, 7,706,176 um2 |
| Utilization (functional cells and SRAMs over the core, spare cells aside), routed | 55.944% (release 1.2: 55.94%) |
| Spare cells, counted apart | 448 cells in 16 groups, 5,690 um2, 0.48% of the cell area |

Synthesis at 6.0 ns and high effort gave 54,049 cells and 918,601 um2,
against release 1.2's 55,346 and 927,920 um2 at 7.5 ns, which paid for
the repair that 6.0 ns needs.

## Targets and results

Every release 2.0 figure below comes from the release run, `make signoff
SIGNOFF_FLAGS=--release` in a clean checkout of commit bcaafec with an
empty build folder (run record "Release 2.0"), and every release 1.2
figure from that release's run at commit 731a290 (run record "Release
1.2"), unless the row names another run. Release 1.2 was timed at 7.5 ns
and release 2.0 at 6.0 ns.

| Target | Limit | Release 2.0 | Release 1.2 | Run |
|---|---|---|---|---|
| Setup, every mode, slow, typical and fast corners, 5% OCV, extracted | slack >= 0 at 6.0 ns | +0.181 ns (84 of 84 items pass) | +0.682 ns at 7.5 ns | sign-off `slack` |
| Hold, every mode and corner | slack >= release 1.0's +0.074 ns | +0.108 ns | +0.108 ns | sign-off `slack` |
| Die area (locked goal) | at most 7,706,176 um2 | 7,706,176 um2 | 7,706,176 um2 | sign-off `goals` |
| Decisions while another request waits | at most 8 cycles | 4 cycles; 4 at 6.0 ns and 4 at 8.0 ns | 4 cycles | bench, workload run and period runs (RTL and both netlists) |
| Window open to first word in the transmit FIFO, no contention | at most 9 cycles | 1 cycle; 1 at 6.0 ns and 1 at 8.0 ns | 1 cycle | bench, workload run and period runs (RTL and both netlists) |
| Non-IRT frame and its gap end before the next window | at every core period from 6.0 to 8.0 ns | smallest margin 402 ns at 6.0 ns and 107 ns at 8.0 ns | the same | bench, period runs |
| Core clock insertion delay, slow corner, `clk_core` pad to the latest flop clock pin, sign-off's slow-corner extraction | at most 3.5 ns | 3.386 ns | 2.997 ns | `make insertion-delay` |
| `clk_rmii` at the RMII registers, slow corner, by port | the four trees matched | 1.84 to 2.48 ns, means 0.6 ns apart: not met, see known limits | 1.93 to 2.05 ns, means 0.10 ns apart | `make rmii-paths` with the flow's extraction, on the development build of 9cf19d3 and of e948bb1 |
| Delay cells on the 16 RMII inputs | only where hold needs them | 4 on port 3, which need them, and 3 buffers on port 1 that the routed layout would not need | 0 | `make rmii-paths`, as above |
| Core transitions, slow corner, every mode (specification, "Transition limits") | a fifth of the period (1.2 ns at 6.0 ns) on data, 0.4 ns on clocks | 1.122 ns data, 0.281 ns clocks | 1.404 ns data (limit 1.5 ns), 0.277 ns clocks | `make core-slew` |
| Hold buffers | under 8% of cell area | 1.29% | 1.26% | `make hold-buffers` |
| Core utilization (functional cells and SRAMs over the core, spare cells aside) | 56% | 55.944% | 55.94% | `make utilization` |
| Static IR drop per rail at 1.25 times the worse of full load and shift | 2% | VDD 0.467%, VSS 0.470% (full load is the worse) | VDD 0.501%, VSS 0.328% | `make ir-drop` |
| Supply pad current at 1.25 times full load, against the core ring's DC limit | within the limit | at most 27.3 mA, 8.8% of the ring's 300 to 320 mA | at most 21.4 mA, 7.0% | `make ir-drop` |
| Static IR drop at the workload's power | 1.6% | 0.298% | 0.240% | sign-off `ir` |
| Full-load power at the workload, at 6.0 ns | none | 102.4 mW by sign-off, 100.8 mW by `make shift-power` | 83.0 mW by sign-off at 7.5 ns | sign-off `power`, `make shift-power` |
| Power at 133.33 MHz on the release 2.0 layout | none | 81.4 mW | 81.2 mW (`make shift-power` at 7.5 ns) | `make shift-power` with `WORKLOAD_PERIOD_NS=7.5 POWER_CORE_NS=7.5` on the development build of 9cf19d3 |
| Shift power from the shift simulation | below full-load power | 36.0 mW against 100.8 mW (core) | 35.8 mW against 81.2 mW | `make shift-power` |
| Scan shift, load, capture and unload of two patterns, from the chain description | pass | 199,944 bits, 0 mismatches, 0 slot and 0 pad errors, from the release 2.0 chain description | 199,944 bits, 0 mismatches | `make scan` |
| Memory BIST on the routed netlist, played from the tester's BIST file | pass at each grade's core clock, and the documented answers with a planted fault | every answer of the BIST file at 6.0 and 7.5 ns, result 0x000; planted fault 0x008 | at 7.5 ns | `make bist`, `make bist-fault` |
| No unknown control output after reset (four-state) | none | 0 of 22 outputs | 0 of 22 outputs | `make xcheck` |
| Pinout against the interface document's pad order | match | 73 pads and 4 corners match; a swapped pair fails | the same | `make check-pinout`, `make check-pinout-swapped` |
| The project's checks on bad inputs | each fails | 7 of 7 faults caught | 7 of 7 | sign-off `faults` |
| Committed hand-off views equal the built ones | equal | 12 of 12 | 11 of 11 | sign-off `rebuilt` |
| Bench on the RTL and both netlists | all pass | 17 of 17 items, 24 of 24 on the netlists | 17 of 17, 24 of 24 | sign-off `bench`, `gatesim` |
| Line and branch coverage | 90% | 97.5% and 96.2% | 97.5% and 96.2% | sign-off `coverage` |
| Mutants, all modules and control logic | 26 of 30 and 14 of 20 (sign-off); release 1.2's 26 and 19 (this release) | 26 of 30 and 19 of 20 (the release counts the chip bench alone; the record run, with the SRAM enable check, 27 of 30) | 26 of 30 and 19 of 20 | sign-off `mutants` |
| Cells | at most 64,000 | 54,019 after synthesis, 66,824 placed | 55,401 after synthesis, 67,184 placed | sign-off `size` |
| Equivalence of the netlists with the RTL | proven | pass (6 of 6) | pass (6 of 6) | sign-off `equiv` |
| Crossings, slew, capacitance and fanout | pass | 14 of 14, 37 of 37 | 14 of 14, 37 of 37 | sign-off `crossings`, `electrical` |
| DRC, kit deck with density, after our own fill | no marker | 0 (911 Pad.fR markers where the bond pads meet their pad cells, noted and not counted) | 0 (911 Pad.fR noted) | sign-off `drc` |
| DRC with the kit's extra rules | no marker | 0 counted, and 0 in the deck's reports of its extra rules (the GDS of the development build with the release's fill, whose routed DEF is the release's; 70 minutes) | 0 | sign-off `drc` with `-D deck_rules=extra` |
| LVS | clean | pass (26 of 26) | pass (26 of 26) | sign-off `lvs` |

Release 2.0 reads its setup slack at 6.0 ns; at 7.5 ns and 8.0 ns the
same layout has at least 1.5 ns and 2.0 ns more. The worst setup paths are
the scheduler's and the engine pipeline's, at +0.18 and +0.19 ns in
func at the slow corner on sign-off's parasitics (run record "Closing
timing at 6.0 ns on the frozen outline").

## What release 2.0 closes, and what stays open

Closed in release 2.0:

- Timing at 6.0 ns in every mode and corner, with hold above release
  1.0's +0.074 ns and utilization under 56%, on release 1.2's RTL. The
  SRAMs' clock lead went from 0.6 to 1.0 ns, the routed stages read the
  extraction with sign-off's corner capacitance and the ECO repairs setup
  on it, and the area came back from the clock tree's leaves, hold padding
  only where hold fails, and synthesis at high effort.
- Constraints at 6.0 ns in func and bist, with the crossing bounds of one
  core period and their reasons (`constraints/crossings.sdc`), a core data
  transition limit of 1.2 ns, and capture and shift on their own clocks.
- 448 spare cells in 16 groups over the logic band, inputs tied low,
  outside the chains, counted apart from utilization, with their list in
  the hand-off (`handoff/morioka_irt.spares`; specification, "Spare
  cells").
- Each scan chain ends 344 to 1,108 um from its scan-out pad, where chain
  1 ended 1.9 mm away (run record "Scan chains that end at their scan-out
  pads").
- BIST runs at both grades' core clocks, full-load power and IR are taken
  at 6.0 ns, and an SRAM enable check at the macro pins catches mutant 19
  in development runs (run record "SRAM enables in reset, checked at the
  macro pins").
- The interface document and the integration notes name the two grades,
  how the tester tells them apart, and what the tester must regenerate.

Open: the items under known limits below.

## Known limits

- Timing is signed off at 6.0 ns only. The 7.5 ns and 8.0 ns parts rest
  on it with more setup slack and are not timed on their own.
- The logic has no test at speed: scan capture runs at 25 MHz for both
  grades, and only the memory BIST runs at the part's core clock. A
  part's grade rests on BIST at that clock and on sign-off timing
  ("Morioka-IRT integration notes", Speed grades).
- Mutant 19 (a BIST collar's read flag without its reset) survives the
  chip bench, which release runs count alone (26 of 30). The SRAM enable
  check, an extra bench that holds every SRAM's enables low at the macro
  pins while the core reset is asserted, catches it, but sign-off counts
  an extra bench only in development runs, and the chip bench may not
  carry the check, since sign-off refuses a `bind` from the bench (run
  record "SRAM enables in reset, checked at the macro pins"). The other
  four survivors are release 1.1's.
- The four `clk_rmii` group trees came out 0.6 ns apart (1.84 to 2.48 ns
  at the registers), so port 3's inputs carry four delay cells for hold,
  and port 1 keeps three buffers from the hold repair ahead of routing
  that the routed layout would not need. Leaves of 60 um for those trees
  made the spread larger, so the cause is not the core tree's 90 um
  leaves, and it was not found. The RMII I/O timing keeps its board budget
  and sign-off's port checks pass (specification, "Where the units
  landed").
- The bench's forwarding, nonirt and protocol runs place their frames in
  counts chosen at 7.5 ns and run at 7.5 ns only; the period runs cover
  6.0 and 8.0 ns.
- A chip left at its reset values while clocked at another period runs
  IRT cycles of the wrong length and a time base that runs fast or slow
  (design review P2), and `CYCLE_LENGTH` cannot give a cycle longer than
  about 1.57 ms at 6.0 ns (P3).
- A release run leaves the kit's extra DRC rules out above 10,000 cells,
  so they run in a run of their own (`signoff run ... --only drc -D
  deck_rules=extra`), on the GDS of the development build at 9cf19d3
  with the release's fill, whose routed DEF is byte for byte the release
  run's; it passed with no marker. The GDS itself differs from the
  release's in the dates of its headers. The kit's own bond pad cell holds
  TopVia2 of its own, which the deck does not flag.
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
- The chain description of release 2.0 orders the flops differently from
  release 1.2's, so the tester's patterns must be generated again from
  release 2.0's netlist and chain description ("Morioka-IRT integration
  notes", Changes since release 1.2).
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
| `bash .ci/run` | the landing checks (the test command): bench and mutants, synthesis, placement, equivalence of the placed netlist, early sign-off, floorplan and scan check, four-state reset check |
| `make synth`, `make place`, `make route`, `make eco`, `make gds` | the flow by stage, each stage redone only when the content of its inputs changes |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, chain description, BIST sequence, spare list, pinout |
| `make signoff` | every stage from a clean checkout to the GDS and the hand-off views, the simulated activities, the sign-off command, then the project's own scripts; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` runs it as a release |
| `make scan`, `make bist`, `make bist-fault`, `make xcheck` | netlist simulations of scan and BIST from the tester's files, and the four-state reset check |
| `make shift-power`, `make ir-drop`, `make ir-drop-pictures` | power of both modes, static IR drop and pad currents, drop maps into `doc/` |
| `make figures` | insertion delay, hold buffers, utilization and core transitions |
| `make pinout`, `make check-pinout`, `make pad-picture` | the pinout from the routed DEF, its check against the interface document, the pad-ring picture |
| `make units-picture`, `make layout-picture`, `make rmii-paths` | the placement picture by unit, the layout picture, the RMII pad-to-register paths with the `clk_rmii` group trees and the delay cells on the RMII inputs |
| `make coverage` | bench coverage on the RTL |
| `make model` | the Murphi models of the lookup and free-list protocol (outside CI) |

`signoff run signoff/morioka_irt.toml -D deck_rules=extra` adds the kit's
extra DRC rules, which a release leaves out above 10,000 cells (about 100
minutes on this die).

The small hand-off views (LEF, Liberty per corner, SDC per mode, chain
description, BIST sequence, spare list and pinout) are committed in `handoff/`, each
naming its generator, and sign-off's `rebuilt` check holds them equal to
the ones that `make handoff` builds. The netlist, SPEF and GDS stay build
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
