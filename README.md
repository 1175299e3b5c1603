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
clock. From release 2.1 its `sync_out` pulse lasts ten core cycles (60 ns
at 6.0 ns) in place of eight.

![Routed layout](doc/morioka_irt_layout.png)

**Release 2.1, a metal-only ECO on release 2.0.** Release 2.1 stretches
`sync_out` from eight to ten core cycles, so that a 166.67 MHz part gives
the 60 ns pulse that boards made for release 1.x parts expect (design
review P4). It is release 2.0's routed chip with one flop and seven gates
taken from the spare cells of group 12 and 20 nets routed again on
Metal1 to Metal3: no cell is added, removed, resized or moved, and five
masks change (Metal1, Via1, Metal2, Via2 and Metal3, listed in
`handoff/2.1/morioka_irt.masks`). Release 2.0's RTL, bench, model and
scripts stay as they are. The RTL and bench changes are patches in
`eco/` that make applies to a copy in the build folder, the ECO is a
scripted stage on release 2.0's routed DEF (`flow/metal_eco.tcl`), and
`signoff/morioka_irt_eco.toml` signs it off with the same locked limits,
a `[frozen]` table and its own goals. `make signoff` builds and signs off
release 2.0, then the ECO. The release run, `make signoff
SIGNOFF_FLAGS=--release` in a clean checkout of commit 390b102 with an
empty build folder, rebuilt both from synthesis to their GDS and hand-off
views in 90 minutes and ended in `SIGNOFF PASS` for both configurations
(release 2.0: 32 checks passed; release 2.1: 33 passed, levels not
applicable), with `signoff/pending` empty and every project script
passing on both layouts. The ECO's configuration had
renewed its figures in `runs/signoff.csv` by a record run at commit
ab1b98e, which also ended in `SIGNOFF PASS`. Run records "sync_out
stretched to ten core cycles", "The metal ECO of release 2.1" and
"Release 2.1" give the change, the layout and the release.

Release 2.0 (run record "Release 2.0") is commit bcaafec, signed off at
6.0 ns on release 1.2's RTL with 448 spare cells and chains that end at
their scan-out pads. Release 1.2 (run record "Release 1.2") is commit
731a290, release 1.1 (run record "Release 1.1") is commit acfae0a, and
release 1.0 (run record "Release 1.0") is commit 41ff836. To rebuild
one, check out its commit in a clean folder beside the locked limits and
run `make signoff SIGNOFF_FLAGS=--release` with an empty build folder;
the netlist, SPEF and GDS digests in its record identify the result. A
checkout of release 2.1 builds release 2.0's layout too, under
`build/pnr`, with release 2.0's netlist and SPEF digests (the GDS
differs in its header dates).

## RTL freeze and outline

RTL freeze was declared at the RTL of commit e4a5fc3. Release 1.2 changed
the RTL for one reason, the byte time of the gap rule that release 1.2
required (commit a787bc1), release 2.0 changes no RTL, and release 2.1
changes the `sync_out` block of `schedule` by a patch in `eco/`, applied
to a copy, so that `rtl/` stays release 2.0's. The outline
comes from the routed cell area of the first full pass with the frozen RTL
at 56% utilization (run record "RTL freeze and the frozen outline"), and
the locked limits hold the die to it as a goal (`die_area_um2` at most
7,706,176 um2):

| Figure | Value |
|---|---|
| Core | 1,989.60 um by 1,988.28 um |
| Die | 2,776 um by 2,776 um, 7,706,176 um2 |
| Utilization (functional cells and SRAMs over the core, spare cells aside), routed | 55.944% (release 1.2: 55.94%) |
| Spare cells, counted apart | 448 cells in 16 groups, 5,690 um2, 0.48% of the cell area; release 2.1 uses 8 of group 12 |

Synthesis at 6.0 ns and high effort gave 54,049 cells and 918,601 um2,
against release 1.2's 55,346 and 927,920 um2 at 7.5 ns, which paid for
the repair that 6.0 ns needs.

## Targets and results

Every release 2.1 figure below comes from the release run at commit
390b102 (run record "Release 2.1"), and every release 2.0 figure from that
release's run at commit bcaafec (run record "Release 2.0"), unless the row
names another run. Both are timed at 6.0 ns. Where release 2.1's figure
moved, the run record "Release 2.1" says why.

| Target | Limit | Release 2.1 | Release 2.0 | Run |
|---|---|---|---|---|
| `sync_out` pulse | at least four core cycles; ten for a board made for release 1.x parts at 6.0 ns | 10 cycles in every bench run (60 ns at 6.0 ns) | 8 cycles (48 ns) | bench `FIGURE sync_out_cycles`, sign-off goal `bench_sync_out_cycles` |
| Cells added, removed, resized or moved by the ECO | 0 | 0, 0, 0, 0 (20 nets routed again) | not applicable | sign-off `frozen` and `goals` |
| Masks changed against release 2.0 | metal and via masks only, none of the frozen ones | 5 of 21: Metal1, Via1, Metal2, Via2, Metal3 | not applicable | `make eco-masks` |
| Setup, every mode, slow, typical and fast corners, 5% OCV, extracted | slack >= 0 at 6.0 ns | +0.181 ns (84 of 84 items pass, each as release 2.0's) | +0.181 ns | sign-off `slack` |
| Hold, every mode and corner | slack >= release 1.0's +0.074 ns | +0.108 ns | +0.108 ns | sign-off `slack` |
| Die area (locked goal) | at most 7,706,176 um2 | 7,706,176 um2 | 7,706,176 um2 | sign-off `goals` |
| Decisions while another request waits | at most 8 cycles | 4 cycles; 4 at 6.0 ns and 4 at 8.0 ns | the same | bench, workload run and period runs (RTL and both netlists) |
| Window open to first word in the transmit FIFO, no contention | at most 9 cycles | 1 cycle; 1 at 6.0 ns and 1 at 8.0 ns | the same | bench, workload run and period runs (RTL and both netlists) |
| Non-IRT frame and its gap end before the next window | at every core period from 6.0 to 8.0 ns | smallest margin 402 ns at 6.0 ns and 107 ns at 8.0 ns | the same | bench, period runs |
| Core clock insertion delay, slow corner, `clk_core` pad to the latest flop clock pin, sign-off's slow-corner extraction | at most 3.5 ns | 3.386 ns | 3.386 ns | `make insertion-delay` |
| `clk_rmii` at the RMII registers, slow corner, by port | the four trees matched | 1.84 to 2.48 ns, means 0.6 ns apart: not met, cause found, see known limits | the same | `make rmii-paths` and `make rmii-trees` (run record "The spread of the clk_rmii trees in release 2.0") |
| Core transitions, slow corner, every mode (specification, "Transition limits") | a fifth of the period (1.2 ns at 6.0 ns) on data, 0.4 ns on clocks | 1.122 ns data, 0.281 ns clocks | 1.122 ns, 0.281 ns | `make core-slew` |
| Hold buffers | under 8% of cell area | 1.29% | 1.29% | `make hold-buffers` |
| Core utilization (functional cells and SRAMs over the core, spare cells aside, used or not) | 56% | 55.944% | 55.944% | `make utilization` |
| Static IR drop per rail at 1.25 times the worse of full load and shift | 2% | VDD 0.467%, VSS 0.470% (full load is the worse) | the same | `make ir-drop` |
| Supply pad current at 1.25 times full load, against the core ring's DC limit | within the limit | at most 27.3 mA, 8.8% of the ring's 300 to 320 mA | the same | `make ir-drop` |
| Static IR drop at the workload's power | 1.6% | 0.298% | 0.298% | sign-off `ir` |
| Full-load power at the workload, at 6.0 ns | none | 102.4 mW by sign-off, 100.8 mW by `make shift-power` | the same | sign-off `power`, `make shift-power` |
| Shift power from the shift simulation | below full-load power | 36.0 mW against 100.8 mW (core) | the same | `make shift-power` |
| Scan shift, load, capture and unload of two patterns, from the chain description | pass | 199,944 bits, 0 mismatches, from release 2.0's chain description | the same | `make scan` |
| Memory BIST on the routed netlist, played from the tester's BIST file | pass at each grade's core clock, and the documented answers with a planted fault | every answer at 6.0 and 7.5 ns, result 0x000; planted fault 0x008 | the same | `make bist`, `make bist-fault` |
| No unknown control output after reset (four-state) | none | 0 of 22 outputs, on the patched RTL and its synthesis | 0 of 22 | `make xcheck` |
| Pinout against the interface document's pad order | match | 73 pads and 4 corners match | the same | `make check-pinout` |
| The project's checks on bad inputs | each fails | 2 of 2 faults caught (a front-end and a frozen mask's shape) | 7 of 7 | sign-off `faults` |
| Committed hand-off views equal the built ones | equal | 13 of 13 (`handoff/2.1`) | 12 of 12 | sign-off `rebuilt` |
| Bench on the RTL and both netlists | all pass | 12 of 12 runs of the patched bench on the patched RTL, 24 of 24 on the netlists | 12 of 12, 24 of 24 | sign-off `bench`, `gatesim` |
| Line and branch coverage | 90% | 97.5% and 96.2% | 97.5% and 96.2% | sign-off `coverage` |
| Mutants, all modules and control logic | 26 of 30 and 14 of 20 (sign-off); release 2.0's 26 and 19 | 26 of 30 and 19 of 20 (the release counts the chip bench alone; the record run, with the SRAM enable check, 27 of 30) | 26 of 30 and 19 of 20 (27 of 30 in the record run) | sign-off `mutants` |
| Cells | at most 64,000 | 53,623 after synthesis of the patched RTL, 66,824 placed | 54,019 after synthesis, 66,824 placed | sign-off `size` |
| Equivalence of the netlists with the RTL | proven | pass: the ECO's netlist against the patched RTL's synthesis and the patched RTL | pass | sign-off `equiv`, `rtl` |
| Crossings, slew, capacitance and fanout | pass | 14 of 14, 37 of 37 | the same | sign-off `crossings`, `electrical` |
| DRC, kit deck with density, after the fill | no marker | 0 (Pad.fR where the bond pads meet their pad cells, noted and not counted) | 0 | sign-off `drc` |
| DRC with the kit's extra rules | no marker | 0 counted, and 0 in the deck's reports of its extra rules (the GDS of the development build, whose masks are the release run's; 121 minutes) | 0 | sign-off `drc` with `-D deck_rules=extra` |
| LVS | clean | pass (26 of 26) | pass (26 of 26) | sign-off `lvs` |

Release 2.1's synthesis count is that of the patched RTL, which synthesis
maps afresh (53,623 cells against 54,019); the layout's cells are release
2.0's. The worst setup paths are the scheduler's and the engine
pipeline's, at +0.18 and +0.19 ns in func at the slow corner; the ECO's
own paths keep about 1 ns or more (run record "The metal ECO of release
2.1").

## What release 2.1 closes, and what stays open

Closed in release 2.1:

- `sync_out` lasts ten core cycles, 60 ns at 6.0 ns, by a metal-only ECO
  on release 2.0's chip that adds, removes, resizes and moves no cell and
  changes five masks. The pulse still rises at the cycle start's edge and
  is driven from its register, and a cycle start within the pulse
  restarts its count (run record "sync_out stretched to ten core
  cycles").
- The ECO is a scripted stage after release 2.0's layout, with its own
  database, GDS, hand-off views and sign-off configuration, and `make
  signoff` signs off both releases from one checkout.
- `flow/mask_diff.py` compares the two GDS files mask by mask and fails on
  any front-end or frozen mask; the spare list marks the spares in use,
  and the units picture draws them apart.
- The chain description's header names bit 0 as the flop that the
  scan-in pad drives, which since release 2.0's stitch can lie 1.7 mm
  from it.
- The cause of release 2.0's `clk_rmii` spread is found: the first flops
  of chains 0 and 5 are drawn out of their ports towards their scan-in
  pads, and the fix for the next full-layer release is recorded (run
  record "The spread of the clk_rmii trees in release 2.0").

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
- The four `clk_rmii` group trees stay 0.6 ns apart (1.84 to 2.48 ns at
  the registers), so port 3's inputs carry four delay cells for hold, and
  port 1 keeps three buffers that the routed layout would not need. The
  first flops of chains 0 and 5 were drawn 1.3 to 1.5 mm out of ports 1
  and 3 towards their scan-in pads, and the tree builder balanced each
  port to its far flop. Taking the scan-in links out of the timing-driven
  placement brought the trees within 0.06 ns in a trial; it needs a
  full-layer release. The RMII I/O timing keeps its board budget and
  sign-off's port checks pass (run record "The spread of the clk_rmii
  trees in release 2.0").
- Scan does not reach the ECO's `sync_extend` flop, which is on no chain,
  or the faults of the eight spare cells that the ECO connected (24
  pins). Its state after a shift follows the shifted data, so the tester
  must generate patterns from release 2.1's netlist with it as a non-scan
  cell of unknown state ("Morioka-IRT integration notes", Changes since
  release 2.0).
- Sign-off's mutant draws (the default and seeds 1 to 4) placed no mutant
  on the new `sync_extend` lines. Six mutants of those lines, made by hand
  in a copy and run through the patched bench, were caught but one,
  `sync_extend` without its reset, which changes no output (run record
  "sync_out stretched to ten core cycles").
- The ECO leaves release 2.0's zero-count decode gate (`_064284_`) in
  place with no load, since removing it would change the base layers.
- The patched bench's twelve runs take 41 s together on the RTL, about
  1 s over the 40 s that sign-off asks benches to keep to.
- The bench's forwarding, nonirt and protocol runs place their frames in
  counts chosen at 7.5 ns and run at 7.5 ns only; the period runs cover
  6.0 and 8.0 ns.
- A chip left at its reset values while clocked at another period runs
  IRT cycles of the wrong length and a time base that runs fast or slow
  (design review P2), and `CYCLE_LENGTH` cannot give a cycle longer than
  about 1.57 ms at 6.0 ns (P3).
- A release run leaves the kit's extra DRC rules out above 10,000 cells,
  so they run in a run of their own (`signoff run ... --only drc -D
  deck_rules=extra`): for release 2.0 on the GDS of the development build
  at 9cf19d3 with the release's fill, and for release 2.1 on the GDS of the development build, whose
  masks the mask comparison finds equal to the release run's; both passed
  with no marker.
  Each GDS differs from its release run's in the dates of its headers.
  The kit's own bond pad cell holds TopVia2 of its own, which the deck
  does not flag.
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
- The chain description of release 2.0, which release 2.1 keeps, orders
  the flops differently from release 1.2's, so the tester's patterns must
  be generated again ("Morioka-IRT integration notes", Changes since
  release 1.2 and since release 2.0).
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
| `bash .ci/run` | the landing checks (the test command): bench and mutants of release 2.0 and of release 2.1's patched copy, synthesis, placement, equivalence of the placed netlist, early sign-off, floorplan and scan check, four-state reset check |
| `make synth`, `make place`, `make route`, `make eco`, `make gds` | the flow by stage, each stage redone only when the content of its inputs changes |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, chain description, BIST sequence, spare list, pinout |
| `make eco-source`, `make eco-synth`, `make eco-bench`, `make eco-coverage` | release 2.1's copy of the RTL, bench and model with the patches of `eco/` applied, its synthesis, and its bench, mutants and coverage under `signoff/morioka_irt_eco.toml` |
| `make metal-eco`, `make eco-gds`, `make eco-handoff`, `make eco-masks`, `make eco-units-picture`, `make eco-layout-picture` | release 2.1's metal ECO on release 2.0's routed chip, its GDS with release 2.0's fill, its hand-off views in `build/eco/handoff/`, the mask comparison against release 2.0, and the units and layout pictures of the 2.1 chip |
| `make check-masks` | the mask comparison on copies of release 2.0's GDS with one shape planted (about 10 minutes) |
| `make rmii-trees` | the `clk_rmii` trees by port from a stage's database |
| `make signoff` | every stage from a clean checkout to the GDS and the hand-off views, the simulated activities, the sign-off command, then the project's own scripts, for release 2.0's layout and then release 2.1's ECO; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` runs it as a release |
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
description, BIST sequence, spare list and pinout) are committed in
`handoff/` for release 2.0 and in `handoff/2.1/`, with the mask list, for
release 2.1, each naming its generator, and sign-off's `rebuilt` check
holds them equal to the ones that `make handoff` and `make eco-handoff`
build. The netlist, SPEF and GDS stay build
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
