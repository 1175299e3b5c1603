# Morioka-IRT

Morioka-IRT is a stand-alone four-port PROFINET IRT Ethernet switch in
IHP SG13G2 at 133 MHz. Four RMII ports (ports 1 and 2 on the ring, port 4
facing the local controller) feed a shared 16 KB buffer of eight SRAM
banks. IRT frames (EtherType 0x8892) are forwarded cut-through by their
16-bit frame ID inside transmit windows that two phase tables plan for
each IRT cycle, planned-redundant frames are copied onto both ring ports
and their second copies discarded, and sync frames get their residence
time added with a new FCS. A frame engine with twelve hardware thread
contexts, an event scheduler and one shared pipeline carries every frame.
Tables, configuration and a memory BIST are reached through a serial
register ring. The chip is one flat level, `morioka_irt`, with 73 pads,
12 SRAMs and about 55,000 standard cells before scan.

![Routed layout](doc/morioka_irt_layout.png)

**Release 1.1, signed off.** Release 1.1 places each port's logic at its
own pads: ports 1 and 2 at the west end of the middle band, ports 3 and 4
at the east end (specification, "Where the units landed"). The RTL, the
outline, the pad ring, the pinout and every target are release 1.0's.
The release run, `make signoff SIGNOFF_FLAGS=--release` in a clean
checkout of commit acfae0a with an empty build folder, rebuilt every stage
from synthesis to the GDS and the hand-off views and ended in `SIGNOFF
PASS` (32 checks passed, frozen and levels not applicable) in 72 minutes, with `signoff/pending` empty. Every project
script then passed on its routed netlist. The figures record
(`runs/signoff.csv`) was renewed first, by a whole record run at commit
d3e7adb and, after the ECO's transition repair, by a record run of the
slack and placement checks at bd1fbc4. The whole record is in `runs/`,
run record "Release 1.1".

Release 1.0 (run record "Release 1.0") is commit 41ff836. To rebuild it,
check out that commit in a clean folder beside the locked limits and run
`make signoff SIGNOFF_FLAGS=--release` with an empty build folder; the
netlist, SPEF and GDS digests in its record identify the result.

## RTL freeze and outline

RTL freeze is declared at the RTL of commit e4a5fc3; no file in `rtl/` has
changed since. The outline comes from the routed cell area of the first
full pass with that RTL at 56% utilization (run record "RTL freeze and the
frozen outline"), and the locked limits hold the die to it as a goal
(`die_area_um2` at most 7,706,176 um2):

| Figure | Value |
|---|---|
| Core | 1,989.60 um by 1,988.28 um |
| Die | 2,776 um by 2,776 um, 7,706,176 um2 |
| Utilization (functional cells and SRAMs over the core), routed | 55.92% (release 1.0: 55.94%) |

After freeze an RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

Every release 1.1 figure below comes from the release run, `make signoff
SIGNOFF_FLAGS=--release` in a clean checkout of commit acfae0a with an empty
build folder (run record "Release 1.1"), and every release 1.0 figure
from that release's run at commit 41ff836 (run record "Release 1.0"),
unless the row names another run.

| Target | Limit | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|
| Setup, every mode, slow, typical and fast corners, 5% OCV, extracted | slack >= 0 | +0.848 ns (84 of 84 items pass) | +0.607 ns | sign-off `slack` |
| Hold, every mode and corner | slack >= 0 | +0.121 ns (fast corner) | +0.074 ns (fast corner) | sign-off `slack` |
| Die area (locked goal) | at most 7,706,176 um2 | 7,706,176 um2 | 7,706,176 um2 | sign-off `goals` |
| Decisions while another request waits | at most 8 cycles | 4 cycles | 4 cycles | bench, workload run (RTL and routed netlist) |
| Window open to first word in the transmit FIFO, no contention | at most 9 cycles | 1 cycle | 1 cycle | bench, workload run (RTL and routed netlist) |
| Core clock insertion delay, slow corner, `clk_core` pad to the latest flop clock pin, sign-off's slow-corner extraction | at most 3.5 ns | 3.171 ns | 3.179 ns | `make insertion-delay` |
| `clk_rmii` at the RMII registers, slow corner, by port | the four trees matched | 1.76 to 1.89 ns, means 0.12 ns apart | 1.56 to 1.77 ns, 0.20 ns apart | `make rmii-paths` with the flow's extraction, on the development build of bd1fbc4 (the released layout) and on release 1.0's build |
| Delay cells on the 16 RMII inputs | only where hold needs them | 0 | 16, none needed (run record "RMII clock trees and inputs, release 1.0 and 1.1") | `make rmii-paths`, as above |
| Core transitions, slow corner, every mode (specification, "Transition limits") | 1.5 ns data, 0.4 ns clocks | 1.392 ns data, 0.290 ns clocks | 1.413 ns data, 0.302 ns clocks | `make core-slew` |
| Hold buffers | under 8% of cell area | 1.28% | 1.30% | `make hold-buffers` |
| Core utilization (functional cells and SRAMs over the core) | 56% | 55.92% | 55.94% | `make utilization` |
| Static IR drop per rail at 1.25 times the worse of full load and shift | 2% | VDD 0.360%, VSS 0.457% (full load is the worse) | VDD 0.392%, VSS 0.323% | `make ir-drop` |
| Supply pad current at 1.25 times full load, against the core ring's DC limit | within the limit | at most 21.9 mA, 7.3% of the ring's 300 to 320 mA | at most 22.2 mA, 7.3% of the ring's limit | `make ir-drop` |
| Static IR drop at the workload's power | 1.6% | 0.240% | 0.239% | sign-off `ir` |
| Shift power from the shift simulation | below full-load power | 35.8 mW against 82.3 mW (core) | 35.0 mW against 82.2 mW (core) | `make shift-power` |
| Scan shift, load, capture and unload of two patterns, from the chain description | pass | 199,448 bits, 0 mismatches, 0 slot and 0 pad errors, from the release 1.1 chain description | 199,448 bits, 0 mismatches | `make scan` |
| Memory BIST on the routed netlist, played from the tester's BIST file | pass, and the documented answers with a planted fault | every answer of the BIST file, result 0x000; planted fault 0x008 | result 0x000; planted fault 0x008 | `make bist`, `make bist-fault` |
| No unknown control output after reset (four-state) | none | 0 of 22 outputs | 0 of 22 outputs | `make xcheck` |
| Pinout against the interface document's pad order | match | 73 pads and 4 corners match; a swapped pair fails | the same | `make check-pinout`, `make check-pinout-swapped` |
| The project's checks on bad inputs | each fails | 7 of 7 faults caught (broken chain, wrong group and pad in the chain file, stuck SRAM bit, reset missing on `sync_out`, open supply pad, swapped pads) | 7 of 7 | sign-off `faults` |
| Committed hand-off views equal the built ones | equal | 11 of 11 | 11 of 11 | sign-off `rebuilt` |
| Bench on the RTL and both netlists | all pass | 17 of 17 items, 24 of 24 on the netlists | 17 of 17, 24 of 24 | sign-off `bench`, `gatesim` |
| Line and branch coverage | 90% | 97.4% and 96.0% | 97.4% and 96.0% | sign-off `coverage` |
| Mutants, all modules and control logic | 85% and 70% | 27 of 30 and 19 of 20 | 27 of 30 and 19 of 20 | sign-off `mutants` |
| Cells | at most 64,000 | 54,957 after synthesis, 66,786 placed | 54,957 after synthesis, 67,049 placed | sign-off `size` |
| Equivalence of the netlists with the RTL | proven | pass (6 of 6) | pass (6 of 6) | sign-off `equiv` |
| Crossings, slew, capacitance and fanout | pass | 14 of 14, 37 of 37 | 14 of 14, 37 of 37 | sign-off `crossings`, `electrical` |
| DRC, kit deck with density, after our own fill | no marker | 0 (911 Pad.fR markers where the bond pads meet their pad cells, noted and not counted) | 0 (911 Pad.fR noted) | sign-off `drc` |
| DRC with the kit's extra rules | no marker | 0 counted, and 0 in the deck's own reports of its extra rule sets (the GDS of the development build at bd1fbc4, whose routed DEF is the release's; 92 minutes) | 0 | sign-off `drc` with `-D deck_rules=extra` |
| LVS | clean | pass (26 of 26) | pass (26 of 26) | sign-off `lvs` |

## What release 1.1 closes, and what stays open

Closed in release 1.1:

- The IR script's two analyses, and the shift-power and figure scripts,
  each extract into a SPEF of their own. They had shared one file beside
  the layout, and a user's clean `make signoff` on commit b38a530 failed
  in `make ir-drop` when one analysis read it while the other wrote it.
  With one analysis started 5 to 15 s late, the old scripts failed that
  way every time. `make ir-drop` on the fixed scripts passed six retries
  out of six with identical figures (run record "The IR script's race on
  its extracted parasitics").
- Each port's logic lies at its own pads, from port regions in the first
  placement (run record "Port regions: each port's logic at its own
  pads"). The RMII input wires are 189 to 451 um long instead of up to
  2.2 mm, and the four `clk_rmii` group trees lie within 0.12 ns of each
  other.
- The 16 delay cells on the RMII inputs of release 1.0 were padding from
  the ECO's hold repair, which no check needed. The ECO now repairs only
  the ends under its margin, and release 1.1 has none.
- Setup is repaired again at global route, where an engine path that the
  placement estimate had passed came out short, and only the cells of
  the paths under the margin are changed.
- The ECO holds the core's data nets to the specification's transition
  limit, which the constraints cannot carry. Release 1.0 met it by chance
  (1.413 ns), and a record run of release 1.1 found 1.801 ns on the net
  that set func setup (run record "Port regions: each port's logic at its
  own pads").
- The worst paths of every mode, the hand-off views, the chain
  description and the integration notes were renewed for the new layout.

Release 1.0 closed sign-off on the frozen outline, the worst paths and
what sets the setup slack, the core transition limits, the mutant tests,
the kit's extra rules, the pinout, IR in both modes, the tester files,
the hand-off views and the project's checks as sign-off faults (run
record "Release 1.0").

Open: the items under known limits below.

## Known limits

- A release run leaves the kit's extra DRC rules out above 10,000 cells,
  so they ran in a run of their own (`signoff run ... --only drc -D
  deck_rules=extra`), on the GDS streamed from the development build at
  bd1fbc4, whose routed DEF is byte for byte the release run's. The GDS
  itself differs from the release's in the dates of its headers. The kit's
  own bond pad cell holds TopVia2 of its own, which the deck does not flag.
- Sign-off's electrical check holds the core only to the views'
  transition limits: a limit in the constraints also holds the bond pads
  of the board-side output nets (2.8 to 3.8 ns edges at 25 pF and 10 pF),
  and sign-off cannot list them as it lists the pads' own pins. The
  core's 1.5 ns and 0.4 ns limits are therefore checked by `make
  core-slew` (run record "Core transition limits").
- Four mutants survive the bench (27 of 30 and 19 of 20 are caught); the
  run record "Mutant runs of the chip bench" gives the signal that masks
  each one.
- The protocol models' cases M4 and M10 need a frame end or an engine
  reset placed within a few core cycles, which the pins cannot time; they
  are checked in the lookup's unit bench only. The `protocol` run's M6
  sweep cannot show from the pins that one of its pairs hit the race.
- The RMII reset synchronizers see `clk_rmii` 0.59 to 0.75 ns ahead of
  the registers that they release (0.71 to 0.92 ns in release 1.0). The
  RTL clocks them from the ungated mux output so that they run in every
  mode, and matching the group trees would take delay cells in a clock
  branch. The lead costs removal slack, which sign-off passes (specification,
  "Budgets").
- The ports lie at their ends of the middle band, but the timing-driven
  placement draws each about 100 um inwards, so the outer 100 um of the
  band's rows hold only fill (specification, "Where the units landed").
- In capture mode the worst setup slack fell from +9.5 ns to +8.7 ns. Chain
  1 now ends on a ring register in the north, about 1.9 mm from its
  `scan_out[1]` pad, since the chains are stitched by nearest neighbour
  from the scan-in pad (run record "Worst paths of every mode, and the
  clock insertion figure").
- Release 1.1's chain description orders the flops differently from
  release 1.0's, so the tester's patterns must be generated again from
  it ("Morioka-IRT integration notes", Changes since release 1.0).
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
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, chain description, BIST sequence, pinout |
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
description, BIST sequence and pinout) are committed in `handoff/`, each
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
