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

**Release 1.0, signed off.** The release run, `make signoff
SIGNOFF_FLAGS=--release` in a clean checkout of commit 41ff836 with an
empty build folder, rebuilt every stage from synthesis to the GDS and the
hand-off views and ended in `SIGNOFF PASS` (32 checks passed, frozen and
levels not applicable, `signoff/pending` empty) in 75 minutes. Every
project script then passed on its routed netlist: scan shift, BIST and
the planted fault, the four-state reset check, shift power, IR drop of
both modes, the layout figures and the pinout check. The figures record
(`runs/signoff.csv`) was renewed by a run of its own with `--record`, and
the release run's record check held all 17 figures to it. Later commits
change only the README, `runs/`, the documents and the drop maps that
the release run drew. The whole record is in `runs/`, run record
"Release 1.0".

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
| Utilization (functional cells and SRAMs over the core), routed | 55.94% |

After freeze an RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

Every figure below comes from the release run, `make signoff
SIGNOFF_FLAGS=--release` in a clean checkout of commit 41ff836 with an
empty build folder (run record "Release 1.0"), unless the row names
another run. The layout is the frozen one with one change to the power
grid: its cells, pins and signal wires are byte for byte the freeze
run's, and only the ten TopVia2 arrays under the core supply bond pads
are gone.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, slow, typical and fast corners, 5% OCV, extracted | slack >= 0 | +0.607 ns (84 of 84 items pass) | sign-off `slack` |
| Hold, every mode and corner | slack >= 0 | +0.074 ns (fast corner) | sign-off `slack` |
| Die area (locked goal) | at most 7,706,176 um2 | 7,706,176 um2 | sign-off `goals` |
| Decisions while another request waits | at most 8 cycles | 4 cycles | bench, workload run (RTL and routed netlist) |
| Window open to first word in the transmit FIFO, no contention | at most 9 cycles | 1 cycle | bench, workload run (RTL and routed netlist) |
| Core clock insertion delay, slow corner, `clk_core` pad to the latest flop clock pin, sign-off's slow-corner extraction | at most 3.5 ns | 3.179 ns; cross-check: sign-off's mean `clk_core` arrival at the flops, 2.67 ns | `make insertion-delay`, sign-off `clocks` |
| `clk_rmii` arrival, slow corner | a short tree of its own | 1.69 ns (sign-off's arrival figure) | sign-off `clocks` |
| Core transitions, slow corner, every mode (specification, "Transition limits") | 1.5 ns data, 0.4 ns clocks | 1.413 ns data, 0.302 ns clocks | `make core-slew` |
| Hold buffers | under 8% of cell area | 1.30% | `make hold-buffers` |
| Core utilization (functional cells and SRAMs over the core) | 56% | 55.94% | `make utilization` |
| Static IR drop per rail at 1.25 times the worse of full load and shift | 2% | VDD 0.392%, VSS 0.323% (full load is the worse) | `make ir-drop` |
| Supply pad current at 1.25 times full load, against the core ring's DC limit | within the limit | at most 22.2 mA, 7.3% of the ring's 300 to 320 mA | `make ir-drop` |
| Static IR drop at the workload's power (84.3 mW) | 1.6% | 0.239% | sign-off `ir` |
| Shift power from the shift simulation | below full-load power | 35.0 mW against 82.2 mW (core) | `make shift-power` |
| Scan shift, load, capture and unload of two patterns, from the chain description | pass | 199,448 bits, 0 mismatches, 0 slot and 0 pad errors | `make scan` |
| Memory BIST on the routed netlist, played from the tester's BIST file | pass, and the documented answers with a planted fault | result 0x000; planted fault 0x008 | `make bist`, `make bist-fault` |
| No unknown control output after reset (four-state) | none | 0 of 22 outputs, RTL and synthesized netlist | `make xcheck` |
| Pinout against the interface document's pad order | match | 73 pads and 4 corners match; a swapped pair fails | `make check-pinout`, `make check-pinout-swapped` |
| The project's checks on bad inputs | each fails | 7 of 7 faults caught (broken chain, wrong group and pad in the chain file, stuck SRAM bit, reset missing on `sync_out`, open supply pad, swapped pads) | sign-off `faults` |
| Committed hand-off views equal the built ones | equal | 11 of 11 | sign-off `rebuilt` |
| Bench on the RTL and both netlists, twelve runs | all pass | 17 of 17 items, 24 of 24 on the netlists | sign-off `bench`, `gatesim` |
| Line and branch coverage | 90% | 97.4% and 96.0%, no exclusion | sign-off `coverage` |
| Mutants, all modules and control logic | 85% and 70% | 90% (27 of 30) and 95% (19 of 20) | sign-off `mutants` |
| Cells | at most 64,000 | 54,957 after synthesis, 67,049 placed | sign-off `size` |
| Equivalence of the netlists with the RTL | proven | pass (6 of 6) | sign-off `equiv` |
| Crossings, slew, capacitance and fanout | pass | 14 of 14, 37 of 37 | sign-off `crossings`, `electrical` |
| DRC, kit deck with density, after our own fill | no marker | 0 (911 Pad.fR markers where the bond pads meet their pad cells, noted and not counted) | sign-off `drc` |
| DRC with the kit's extra rules | no marker | frozen GDS: 0 counted, and 12,290 recommended-rule markers under the core supply bond pads, since removed; release GDS: 0, and 0 in the deck's own report of its maximum rule set | sign-off `drc` with `-D deck_rules=extra`, run records "The die-area goal and the kit's extra rules on the frozen layout" and "TopVia2 under the core supply bond pads" |
| LVS | clean | pass (26 of 26) | sign-off `lvs` |

Two figures of earlier records were wrong and are corrected here. The
insertion script timed the tree without wire parasitics (2.26 ns), and
the power script, which shares its setup, gave 75.5 mW at full load and
29.8 mW in shift for the same reason; the IR drop moved from 0.351% and
0.276% with them (run records "Worst paths of every mode, and the clock
insertion figure" and "Static IR drop in both modes, pad currents and DC
limits").

## What release 1.0 closes, and what stays open

Closed: sign-off on the frozen outline with the locked die-area goal; the
worst paths of every mode and what sets the setup slack (the engine's
context phase into the scheduler and pipeline, run record "Worst paths of
every mode, and the clock insertion figure"); the core transition limits;
better tests for the surviving mutants; the kit's extra rules on the
frozen GDS, and the TopVia2 arrays under the core supply bond pads that
its recommended rules found; the unit picture and where the units landed (specification,
"Where the units landed"); the pinout and its check; IR results of both
modes with pad currents and drop maps; tester files that the netlist
simulations read; committed hand-off views with the Liberty I/O voltage
fixed; the project's checks registered as sign-off faults.

Open: the items under known limits below.

## Known limits

- A release run leaves the kit's extra DRC rules out above 10,000 cells,
  so they ran in runs of their own. On the frozen GDS they found 12,290
  markers of two recommended rules (Pad.kR and Pad.gR), which sign-off
  does not count, all from TopVia2 arrays that the grid script put under
  the core supply bond pads. The script no longer does (run record
  "TopVia2 under the core supply bond pads"), and on a GDS streamed from
  the release's routed DEF, the same but for the dates in its headers,
  the extra rules found no marker at all (104 minutes). The kit's own
  bond pad cell holds TopVia2 of its own, which the deck does not flag.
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
- The four `clk_rmii` group trees are not balanced against each other
  (means 1.8 to 2.1 ns after repair), and the RMII reset synchronizers
  clock about 1 ns ahead of the RMII registers; sign-off's removal checks
  pass. Ports 1 and 2 landed north of the core's centre, up to 2.3 mm
  from their west pads, which costs them about 0.4 ns of output slack
  (2.95 ns remain).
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
| `make units-picture`, `make layout-picture`, `make rmii-paths` | the placement picture by unit, the layout picture, the RMII pad-to-register paths |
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
