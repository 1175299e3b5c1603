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
12 SRAMs and about 55,000 standard cells before scan. Its function is
right at any core clock from 125 MHz (8.0 ns) to 166.67 MHz (6.0 ns) once
three ring registers are set for the clock, and its timing is signed off
at 133.33 MHz (7.5 ns) only.

![Routed layout](doc/morioka_irt_layout.png)

**Release 1.2, signed off.** Release 1.2 makes the chip's function right
at every core period from 6.0 to 8.0 ns. The non-IRT gap rule counted a
byte on the wire as 11 core cycles, right only near 7.5 ns. The byte time
is now the ring register `BYTE_TIME` (0x0014, reset 11), so a part set up
as in release 1.1 behaves as before, and the planning side writes 10 at
125 MHz and 14 at 166.67 MHz with `TIME_INC` and `CYCLE_LENGTH`
("Morioka-IRT interface", Byte time; "Morioka-IRT integration notes",
Core clock configuration). The bench runs the workload, the cycle-start
and `sync_out` checks, sync-frame residence and directed byte-time cases
at 6.0 and 8.0 ns as well, on the RTL and both netlists. The layout was
made again from the new RTL with release 1.1's floorplan, port regions
and flow. The release run, `make signoff SIGNOFF_FLAGS=--release` in a
clean checkout of commit 731a290 with an empty build folder, rebuilt
every stage from synthesis to the GDS and the hand-off views and ended in
`SIGNOFF PASS` (32 checks passed, frozen and levels not applicable) in 38 minutes, with
`signoff/pending` empty. Every project script then passed on its routed
netlist. The figures record (`runs/signoff.csv`) was renewed first by a
whole record run at commit e948bb1. The whole record is in `runs/`, run
record "Release 1.2".

Release 1.1 (run record "Release 1.1") is commit acfae0a, and release 1.0
(run record "Release 1.0") is commit 41ff836. To rebuild either, check
out its commit in a clean folder beside the locked limits and run `make
signoff SIGNOFF_FLAGS=--release` with an empty build folder; the netlist,
SPEF and GDS digests in its record identify the result.

## RTL freeze and outline

RTL freeze was declared at the RTL of commit e4a5fc3. Release 1.2 changes
the RTL for one reason, the byte time of the gap rule that release 1.2
requires: `rtl/ring_regs.sv` gains `BYTE_TIME`, and `rtl/irt_core.sv`,
`rtl/engine.sv` and `rtl/engine_pipeline.sv` carry it to the rule (commit
a787bc1). No other RTL file has changed since the freeze. The outline
comes from the routed cell area of the first full pass with the frozen RTL
at 56% utilization (run record "RTL freeze and the frozen outline"), and
the locked limits hold the die to it as a goal (`die_area_um2` at most
7,706,176 um2):

| Figure | Value |
|---|---|
| Core | 1,989.60 um by 1,988.28 um |
| Die | 2,776 um by 2,776 um, 7,706,176 um2 |
| Utilization (functional cells and SRAMs over the core), routed | 55.94% (release 1.1: 55.92%) |

The register and its products cost 444 cells and 4,715 um2 after
synthesis, 946 cells and 8,907 um2 placed, and 396 cells and 924 um2 in
the routed layout of the first pass (run record "The byte-time register
in the layout, and the room left in the outline"), where the repairs'
share moves by a few thousand um2 from run to run. The outline
now leaves about 2,400 um2 of cells under 56%. After freeze an RTL change
needs a reason from a report, a review, a failing test or a release's
requirement.

## Targets and results

Every release 1.2 figure below comes from the release run, `make signoff
SIGNOFF_FLAGS=--release` in a clean checkout of commit 731a290 with an
empty build folder (run record "Release 1.2"), and every release 1.1
figure from that release's run at commit acfae0a (run record "Release
1.1"), unless the row names another run.

| Target | Limit | Release 1.2 | Release 1.1 | Run |
|---|---|---|---|---|
| Setup, every mode, slow, typical and fast corners, 5% OCV, extracted | slack >= 0 (release 1.0's +0.607 ns for this release) | +0.682 ns (84 of 84 items pass) | +0.848 ns | sign-off `slack` |
| Hold, every mode and corner | slack >= 0 (release 1.0's +0.074 ns for this release) | +0.108 ns (capture, fast corner) | +0.121 ns (capture, fast corner) | sign-off `slack` |
| Die area (locked goal) | at most 7,706,176 um2 | 7,706,176 um2 | 7,706,176 um2 | sign-off `goals` |
| Decisions while another request waits | at most 8 cycles | 4 cycles; 4 at 6.0 ns and 4 at 8.0 ns | 4 cycles | bench, workload run and period runs (RTL and both netlists) |
| Window open to first word in the transmit FIFO, no contention | at most 9 cycles | 1 cycle; 1 at 6.0 ns and 1 at 8.0 ns | 1 cycle | bench, workload run and period runs (RTL and both netlists) |
| Non-IRT frame and its gap end before the next window | at every core period from 6.0 to 8.0 ns | smallest margin 402 ns at 6.0 ns and 107 ns at 8.0 ns; the directed cases fail on release 1.1's rule | 11 cycles a byte, frames 21 us into a window at 6.0 ns | bench, period runs |
| Core clock insertion delay, slow corner, `clk_core` pad to the latest flop clock pin, sign-off's slow-corner extraction | at most 3.5 ns | 2.997 ns | 3.171 ns | `make insertion-delay` |
| `clk_rmii` at the RMII registers, slow corner, by port | the four trees matched | 1.93 to 2.05 ns, means 0.10 ns apart | 1.76 to 1.89 ns, means 0.12 ns apart | `make rmii-paths` with the flow's extraction, on the development build of e948bb1 and of bd1fbc4 (the released layouts) |
| Delay cells on the 16 RMII inputs | only where hold needs them | 0 | 0 | `make rmii-paths`, as above |
| Core transitions, slow corner, every mode (specification, "Transition limits") | 1.5 ns data, 0.4 ns clocks | 1.404 ns data, 0.277 ns clocks | 1.392 ns data, 0.290 ns clocks | `make core-slew` |
| Hold buffers | under 8% of cell area | 1.26% | 1.28% | `make hold-buffers` |
| Core utilization (functional cells and SRAMs over the core) | 56% | 55.94% | 55.92% | `make utilization` |
| Static IR drop per rail at 1.25 times the worse of full load and shift | 2% | VDD 0.501%, VSS 0.328% (full load is the worse) | VDD 0.360%, VSS 0.457% | `make ir-drop` |
| Supply pad current at 1.25 times full load, against the core ring's DC limit | within the limit | at most 21.4 mA, 7.0% of the ring's 300 to 320 mA | at most 21.9 mA, 7.3% | `make ir-drop` |
| Static IR drop at the workload's power | 1.6% | 0.240% | 0.240% | sign-off `ir` |
| Shift power from the shift simulation | below full-load power | 35.8 mW against 81.2 mW (core) | 35.8 mW against 82.3 mW | `make shift-power` |
| Scan shift, load, capture and unload of two patterns, from the chain description | pass | 199,944 bits, 0 mismatches, 0 slot and 0 pad errors, from the release 1.2 chain description | 199,448 bits, 0 mismatches | `make scan` |
| Memory BIST on the routed netlist, played from the tester's BIST file | pass, and the documented answers with a planted fault | every answer of the BIST file, result 0x000; planted fault 0x008 | the same | `make bist`, `make bist-fault` |
| No unknown control output after reset (four-state) | none | 0 of 22 outputs | 0 of 22 outputs | `make xcheck` |
| Pinout against the interface document's pad order | match | 73 pads and 4 corners match; a swapped pair fails | the same | `make check-pinout`, `make check-pinout-swapped` |
| The project's checks on bad inputs | each fails | 7 of 7 faults caught | 7 of 7 | sign-off `faults` |
| Committed hand-off views equal the built ones | equal | 11 of 11 | 11 of 11 | sign-off `rebuilt` |
| Bench on the RTL and both netlists | all pass | 17 of 17 items, 24 of 24 on the netlists, with the runs at 6.0 and 8.0 ns | 17 of 17, 24 of 24 | sign-off `bench`, `gatesim` |
| Line and branch coverage | 90% | 97.5% and 96.2% | 97.4% and 96.0% | sign-off `coverage` |
| Mutants, all modules and control logic | 26 of 30 and 14 of 20 (sign-off); release 1.1's 27 and 19 (this release) | 26 of 30 and 19 of 20: one short of release 1.1, see known limits | 27 of 30 and 19 of 20 | sign-off `mutants` |
| Cells | at most 64,000 | 55,401 after synthesis, 67,184 placed | 54,957 after synthesis, 66,786 placed | sign-off `size` |
| Equivalence of the netlists with the RTL | proven | pass (6 of 6) | pass (6 of 6) | sign-off `equiv` |
| Crossings, slew, capacitance and fanout | pass | 14 of 14, 37 of 37 | 14 of 14, 37 of 37 | sign-off `crossings`, `electrical` |
| DRC, kit deck with density, after our own fill | no marker | 0 (911 Pad.fR markers where the bond pads meet their pad cells, noted and not counted) | 0 (911 Pad.fR noted) | sign-off `drc` |
| DRC with the kit's extra rules | no marker | 0 counted, and 0 in the deck's report of its extra rules (the GDS of the development build at e948bb1, whose routed DEF is the release's; 103 minutes) | 0 | sign-off `drc` with `-D deck_rules=extra` |
| LVS | clean | pass (26 of 26) | pass (26 of 26) | sign-off `lvs` |

The setup slack fell from +0.848 to +0.682 ns on a path of release 1.1's
kind, from the scheduler's one-hot choice through the context multiplexer
to `r_profinet`, where two long nets now have small drivers that the
flow's own extraction rates 0.39 ns better than sign-off does. The hold
slack fell from +0.121 to +0.108 ns on `port_ready[2]` into its
synchronizer in capture mode. Both stay above release 1.0's figures, as
the release asked (run record "The byte-time register in the layout, and
the room left in the outline").

## What release 1.2 closes, and what stays open

Closed in release 1.2:

- The gap rule follows the core clock through `BYTE_TIME`, and the reset
  value keeps release 1.1's behaviour. A write takes effect at the fourth
  core cycle, before the ring's answer leaves the chip, and the rule's
  product sits off the engine's critical paths (+1.26 ns against +0.68 ns
  at 7.5 ns).
- Every place that assumed the 7.5 ns period is listed with its effect at
  6.0 and 8.0 ns (specification, "Core clock period"), and each one that
  changes the function has a design review row (P1 to P6).
- The model and the bench take `TIME_INC`, `CYCLE_LENGTH` and `BYTE_TIME`
  from their period. The period runs check the workload, `sync_out`, the
  cycle-start realignment, sync-frame residence, a 1 ms cycle and the
  three directed byte-time cases at 6.0 and 8.0 ns, and the directed
  cases fail on release 1.1's rule (run record "Byte time in the bench,
  and runs at 6.0 and 8.0 ns").
- The ECO's transition repair now also covers the nets behind
  `test_mode`, `scan_en` and `rst_n`, which are constant in every mode;
  one of them had a 1.75 ns edge.
- The interface document, the integration notes (a configuration table
  for 125, 133.33 and 166.67 MHz, and the changes since release 1.1), the
  hand-off views and the chain description were renewed.

Release 1.1 placed each port's logic at its own pads, and release 1.0
closed sign-off on the frozen outline (run records "Release 1.1" and
"Release 1.0").

Open: the items under known limits below.

## Known limits

- Release 1.2's timing is signed off at 7.5 ns (133.33 MHz) only, so the
  chip must not be clocked faster. At 6.0 ns the worst setup path would
  miss by about 0.8 ns; the specification's "For the 6.0 ns grade" lists
  what the next release must close, the gap rule's own product among
  them (+1.26 ns at 7.5 ns). A faster form of the product did not fit
  the frozen outline's 56%.
- One mutant fewer is caught than in release 1.1 (26 of 30 against 27).
  Mutant 19 drops the reset of a BIST collar's read flag, which changes
  only that SRAM's BIST memory enable while its BIST port is off and the
  chip is in reset, so no test at the pins can see it. Release 1.1's
  sign-off set it aside by a proof; in the bench, record and release runs of release 1.2 that proof
  did not finish within sign-off's CPU limit of 20 s, so it stays a
  survivor. The other four survivors are release 1.1's (run record
  "Mutant runs of the chip bench").
- The bench's forwarding, nonirt and protocol runs place their frames in
  counts chosen at 7.5 ns and run at 7.5 ns only; the period runs cover
  6.0 and 8.0 ns.
- A chip left at its reset values while clocked at another period runs
  IRT cycles of the wrong length and a time base that runs fast or slow
  (design review P2), and `CYCLE_LENGTH` cannot give a cycle longer than
  about 1.57 ms at 6.0 ns (P3).
- A release run leaves the kit's extra DRC rules out above 10,000 cells,
  so they ran in a run of their own (`signoff run ... --only drc -D
  deck_rules=extra`), on the GDS streamed from the development build at
  e948bb1, whose routed DEF is byte for byte the release run's. The GDS
  itself differs from the release's in the dates of its headers. The kit's
  own bond pad cell holds TopVia2 of its own, which the deck does not flag.
- Sign-off's electrical check holds the core only to the views'
  transition limits: a limit in the constraints also holds the bond pads
  of the board-side output nets (2.8 to 3.8 ns edges at 25 pF and 10 pF),
  and sign-off cannot list them as it lists the pads' own pins. The
  core's 1.5 ns and 0.4 ns limits are therefore checked by `make
  core-slew` (run record "Core transition limits").
- The protocol models' cases M4 and M10 need a frame end or an engine
  reset placed within a few core cycles, which the pins cannot time; they
  are checked in the lookup's unit bench only. The `protocol` run's M6
  sweep cannot show from the pins that one of its pairs hit the race.
- The RMII reset synchronizers see `clk_rmii` 0.68 to 0.76 ns ahead of
  the registers that they release (0.59 to 0.75 ns in release 1.1). The
  RTL clocks them from the ungated mux output so that they run in every
  mode, and matching the group trees would take delay cells in a clock
  branch. The lead costs removal slack, which sign-off passes.
- The ports lie at their ends of the middle band, but the timing-driven
  placement draws each about 100 um inwards, so the outer 100 um of the
  band's rows hold only fill (specification, "Where the units landed").
- Each release's chain description orders the flops differently, and
  release 1.2 has ten more scan flops, so the tester's patterns must be
  generated again from release 1.2's netlist and chain description
  ("Morioka-IRT integration notes", Changes since release 1.1).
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
