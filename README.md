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
and about 51,000 standard cells before scan. Its timing is signed off at
166.67 MHz (6.0 ns), so one layout serves parts of the 166.67 MHz and the
133.33 MHz (7.5 ns) grade, and its function is right at any core clock
from 125 MHz to 166.67 MHz once three ring registers are set for the
clock. Its `sync_out` pulse lasts ten core cycles (60 ns at 6.0 ns).

![Routed layout](doc/morioka_irt_layout.png)

**Release 3.4, a window behind other ports' short windows mended, the
core clock insertion met again.** Release 3.3's scan of the phase tables
read every entry from an asking port's third coming window on, though
the port's walk had passed them, so a frame for a window behind short
windows of its own port, with short windows of the other ports between
them, left a whole IRT cycle late from the shortest window offset.
Release 3.4's scan skips the entries between each asking port's slot C
and its walk, and follows the walks as they pass it. The core clock
tree is built from buffers and inverters of size 4 and up, with size 2
at the leaves, which brings the latest core flop to 3.096 ns behind the
pad with shift power at 0.96 times full load. The power grid keeps
its TopVia2 clear of the supply pad cells' own, which `make
kit-cells-drc`, part of `make signoff`, checks, and the cases bench's
`first_decided` run holds two frames for one window on one port to their
decision order. The release is laid out once, from synthesis, on the
same die, pad ring and floorplan. The cases bench's `others_between` run
failed on release 3.3's RTL and passes now, and the locked chip bench
passes on the RTL and both netlists. Run record "Release 3.4: a window
behind other ports' short windows, and the core clock tree" gives the
cause, the mend, the three clock tree attempts and their figures, and
run record "Release 3.4" the record and release runs.

The release run, `make signoff SIGNOFF_FLAGS=--release` in a clean
checkout of commit 20e8d6f with an empty build folder, rebuilt the chip
from synthesis to its GDS and hand-off views (synthesized netlist, routed
netlist, DEF and SPEF byte for byte the record run's) and ended the
sign-off command in `SIGNOFF FAIL morioka_irt (not signed off): 31
passed; failed: mutants`; with the project's scripts it took 101
minutes. **Release 3.4 is not signed off**, for three misses. The chip
bench alone catches 20 of the 30 mutants drawn over all modules, where a
release needs 26 (with the cases bench the benches catch 26 of 30 in the
record run, but a release counts the locked chip bench alone). The
routed chip fills 58.801% of the core against the specification's 56%,
more than release 3.3's listed 58.690%, so `make utilization` fails. The
worst core data pin reads a 1.296 ns transition against the
specification's 1.2 ns, so `make core-slew` fails. Every other check of
the sign-off command, the record check against the record run on the
layout of commit b3493f5 among them, and every other project script
passed, `make insertion-delay` (3.096 ns) and `make kit-cells-drc`
(no marker beyond the kit's cells' own) included. Commits after 20e8d6f change documents and
`signoff/pending` alone.

Earlier releases are rebuilt from their own commits: release 3.3 (run
record "Release 3.3") is commit b8a25f9, release 3.2 is commit 7c94077,
release 3.1 is 3c40c6b, release 3.0 is fb11acf, release 2.1 is 390b102,
release 2.0 is bcaafec, release 1.2 is 731a290, release 1.1 is acfae0a
and release 1.0 is 41ff836. Check the commit out in a clean folder
beside the locked limits and run `make signoff SIGNOFF_FLAGS=--release`
with an empty build folder; the netlist, SPEF and GDS digests in its
record identify the result. The lock holds release 3.1's bench, so
`signoff lock`, the first check of that run, fails on every commit
before release 3.1, and the run ends in `SIGNOFF FAIL` for that reason.
We have not rebuilt an earlier release against the new lock, so what
else such a run gives is not known. No ECO script or metal-change patch
is kept for an earlier release: releases 3.1 to 3.4 were laid out from
synthesis and needed none, and release 3.0 took release 2.1's out of the
tree, which run at commit 390b102. The layout with a shorter core clock
tree that release 3.3 tried and set aside (run record "Release 3.3",
Clock tree) is built by commit 4e23c83.

## RTL freeze and outline

RTL freeze was declared at the RTL of commit e4a5fc3. Release 1.2 changed
the RTL for one reason, the byte time of the gap rule that release 1.2
required (commit a787bc1), release 2.0 changed no RTL, and release 2.1
changed the `sync_out` block of `schedule` by a patch applied to a copy.
Release 3.0 changes the RTL for power alone, and each change names the
line of the power breakdown that called for it (run record "Release 3.0:
functional clock gates"): the functional clock gates, two SRAM reads
whose data could go unused, and the inputs held still in shift; release
2.1's `sync_out` block is now in `rtl/`. Release 3.1 changes the RTL to
mend the faults of run record "Release 3.1: faults at the pins mended in
the RTL", and trims the mends' area without a change at the pins.
Release 3.2 changes the RTL to mend the three faults of run record
"Release 3.2: three faults that release 3.1 leaves at the pins",
release 3.3 to mend the two cases and the shift power of run record
"Release 3.3: two cases that release 3.2's mends leave, and their cost",
and release 3.4 to mend the case of run record "Release 3.4: a window
behind other ports' short windows, and the core clock tree", with the
reset synchronizers' bypass made the kit's mux.
The outline comes from the routed cell area of the first full pass with the frozen RTL at 56%
utilization (run record "RTL freeze and the frozen outline"), and the
locked limits hold the die to it as a goal (`die_area_um2` at most
7,706,176 um2):

| Figure | Value |
|---|---|
| Core | 1,989.60 um by 1,988.28 um |
| Die | 2,776 um by 2,776 um, 7,706,176 um2 |
| Utilization (functional cells, the clock gates among them, and SRAMs over the core, spare cells aside), routed | 58.801%, over the specification's 56% and release 3.3's 58.690% |
| Spare cells, counted apart | 448 cells in 16 groups, 5,690 um2, 0.48% of the placed cell area (`make check-floorplan`), all unused |

Synthesis at 6.0 ns and high effort gave 53,158 cells and 11,587
registers (sign-off's `size` counts 53,128), against release 3.3's
52,980 and 11,591, and 3,036,471 um2 of cells with the SRAMs, about
700 um2 more than release 3.3. The area over 56%, about 111,000 um2 of
routed cells, is listed in `signoff/pending` (run record "Release 3.4: a
window behind other ports' short windows, and the core clock tree",
Utilization).

## Targets and results

Every release 3.4 figure below comes from the record run on the layout
of commit b3493f5 and the release run at commit 20e8d6f, which built the
same layout (run record "Release 3.4"), and every release 3.3 figure
from that release's runs at commits 6e3f3ae and b8a25f9 (run record
"Release 3.3"), unless the row names another run. Both are timed at
6.0 ns. The decision-gap and window-open rows give the worst figure over
the chip bench's runs and every run of the cases bench that sign-off
lists.

| Target | Limit | Release 3.4 | Release 3.3 | Run |
|---|---|---|---|---|
| Decisions while another request waits | at most 8 cycles | 8 at most over the cases bench (`decision_gap`, a ring access and a frame end ahead); 6 in `sync_gap` in all four phases at THREADS 12 and 9; 7 in the workload and at 6.0 and 8.0 ns | the same | cases bench `decision_gap`, `waiting_gap`, `sync_gap`; chip bench workload and period runs (RTL and both netlists) |
| Window open to first word in the transmit FIFO, no contention | at most 9 cycles | 5 at most (the workload at 6.0 ns); 1 in the workload at 7.5 and 8.0 ns and in every listed run of the cases bench, `others_between` behind 39 or 84 windows of other ports from 1.8 and 2.5 us included; `others_ahead`, a known miss kept out of the list, leaves a cycle late | 5 in the workload; in `others_between` the frames left a cycle late | chip bench workload and period runs; cases bench `early_window`, `short_window`, `short_run`, `far_window`, `others_between` (RTL) |
| The faults at the pins of releases 3.0 to 3.3 | the interface's rules | the 20 runs that sign-off lists pass in the record run's coverage and mutant checks, and `make cases` passed 21 of 21 (`sync_gap` also at THREADS 9) on commit 8235d76's RTL | `others_between` (12 of 12 checks) fails | `make cases` (RTL) |
| Core power at the locked workload, 6.0 ns (`power_mw - pad_power_mw`) | at most 84.526 mW | 33.97 mW (36.74 mW with the pads' 2.77 mW) | 32.54 mW (35.43 mW) | sign-off `power` and goal `core_power_mw` |
| Idle core power (no frames, the cycle timer running, the ring quiet), 6.0 ns | none | 33.24 mW | 31.81 mW | `make idle-power` on the record run's layout |
| Shift power from the shift simulation | below full-load power | 35.96 mW against 37.29 mW (core), 0.96 times | 35.63 mW against 35.98 mW, 0.99 times | `make shift-power` |
| Registers behind a functional clock gate, and the pulses the gates pass | none | 8,773 of 11,587 (75.7%) behind 241 gates; 3.19% of the pulses on the workload, 0.01% at idle | 8,773 of 11,591 (75.7%) behind 241 gates; 3.19%, 0.01% | `make gate-shares` on the record run's layout |
| Gate enables timed to the gate's own clock pin, slow corner | slack >= 0 | +0.483 ns | +0.500 ns | `make gate-enables` |
| `sync_out` pulse | ten core cycles | 10 cycles in every bench run | 10 cycles | bench `FIGURE sync_out_cycles`, goal `bench_sync_out_cycles` |
| Setup, every mode, slow, typical and fast corners, 5% OCV, extracted | slack >= 0 at 6.0 ns | +0.108 ns (84 of 84 items pass) | +0.175 ns | sign-off `slack` |
| Hold, every mode and corner | slack >= release 1.0's +0.074 ns | +0.106 ns | +0.089 ns | sign-off `slack` |
| Die area (locked goal) | at most 7,706,176 um2 | 7,706,176 um2 | 7,706,176 um2 | sign-off `goals` |
| Non-IRT frame and its gap end before the next window | at every core period from 6.0 to 8.0 ns | smallest margin 402 ns at 6.0 ns and 107 ns at 8.0 ns | the same | bench, period runs |
| Core clock insertion delay, slow corner, `clk_core` pad to the latest flop clock pin | at most 3.5 ns | 3.096 ns | 3.830 ns, over | `make insertion-delay` with sign-off's slow-corner extraction |
| `clk_rmii` at the RMII registers, slow corner, by port | means within 0.15 ns, no delay cell on an RMII input | means 1.814 to 1.852 ns, no delay cell | 1.782 to 1.824 ns, none | `make rmii-trees`, `make rmii-paths` on the record run's layout |
| Core transitions, slow corner, every mode (specification, "Transition limits") | 1.2 ns on data, 0.4 ns on clocks | 1.296 ns data: over, see known limits; 0.270 ns clocks | 1.127 ns, 0.297 ns | `make core-slew` |
| Hold buffers | under 8% of cell area | 0.859% | 0.994% | `make hold-buffers` |
| Core utilization (functional cells with the clock gates, and SRAMs over the core, spare cells aside) | 56% | 58.801%: over, see known limits | 58.690%, over | `make utilization` |
| Static IR drop per rail at 1.25 times the worse of full load and shift | 2% | VDD 0.299%, VSS 0.223% | VDD 0.254%, VSS 0.243% | `make ir-drop` |
| Static IR drop at the workload's power | 1.6% | 0.133% | 0.112% | sign-off `ir` |
| Scan shift, load, capture and unload of two patterns, from the chain description | pass | 237,360 bits, 0 mismatches | 237,328 bits, 0 mismatches | `make scan` |
| Memory BIST on the routed netlist, played from the tester's BIST file | pass at each grade's core clock, and the documented answers with a planted fault | every answer at 6.0 and 7.5 ns; planted fault 0x008 | the same | `make bist`, `make bist-fault` |
| No unknown control output after reset (four-state) | none | 0 of 22 outputs, on the RTL and its synthesis | 0 of 22 | `make xcheck` |
| Pinout against the interface document's pad order | match | 73 pads and 4 corners match | the same | `make check-pinout` |
| The project's checks on bad inputs | each fails | 7 of 7 | 7 of 7 | sign-off `faults` |
| Committed hand-off views equal the built ones | equal | 12 of 12 | 12 of 12 | sign-off `rebuilt` |
| Bench on the RTL and both netlists | all pass | bench 17 of 17 items on the RTL, gatesim 24 of 24 on the netlists | the same | sign-off `bench`, `gatesim` |
| Line and branch coverage | 90% | 98.0% and 96.6% with the cases bench; 96.9% and 94.5% by the chip bench alone | 98.0% and 96.4%; 96.9% and 94.5% | sign-off `coverage` |
| Mutants, all modules and control logic | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 with the cases bench (record run); 20 of 30 and 17 of 20 by the chip bench alone, which a release counts: open | 26 of 30 and 18 of 20 with the cases bench; 20 of 30 and 17 of 20 by the chip bench alone: open | sign-off `mutants` |
| Cells | at most 64,000 | 53,128 after synthesis, 72,399 placed | 52,950, 71,991 | sign-off `size` |
| Equivalence of the netlists with the RTL | proven | pass (equiv 6 of 6, rtl 7 of 7) | the same | sign-off `equiv`, `rtl` |
| Crossings, slew, capacitance and fanout | pass | 14 of 14, 37 of 37 | the same | sign-off `crossings`, `electrical` |
| DRC, kit deck with density, after the fill | no marker | 0 (drc 3 of 3), with the kit's pads and SRAMs as black boxes | 0 (drc 3 of 3) | sign-off `drc` |
| DRC with the kit's extra rules | no marker | not run | not run | sign-off `drc` with `-D deck_rules=extra` |
| DRC where the kit's pads and SRAMs meet our own shapes, main and extra rules, with the cells' own layouts | no marker beyond the kit's cells' own | none beyond the kit's cells' own (12,905 of the kit's own; 56 top-cell markers farther than 5 um from every kit cell set aside) | TV2.a and TV2.b, 1,155 grid TopVia2 on or beside the five VDD pad cells' own | `make kit-cells-drc` |
| LVS | clean | pass (26 of 26) | pass (26 of 26) | sign-off `lvs` |

The worst setup path runs in the schedule, from the cycle timer to port
3's window-open register, at +0.108 ns in func and bist at the slow
corner. The worst hold is +0.106 ns at the fast corner, the removal check
from port 3's RMII reset synchronizer to a receive FIFO word's clear, and
+0.108 ns for data, inside port 2's RMII reset synchronizer.

## What release 3.4 closes, and what stays open

Closed in release 3.4:

- A frame for a window behind short windows of its own port, with 39 or
  84 windows of 2 cycles of other ports between them, decided from the
  shortest window offset of 1.8 us (2.5 us with 84), is staged before its
  window starts and leaves in it, in its own IRT cycle. The cases bench's
  `others_between` run failed on release 3.3's RTL.
- The core clock insertion delay is 3.096 ns, within the specification's
  3.5 ns, with shift power at 0.96 times full load.
- The power grid's TopVia2 keep clear of the supply pad cells' own
  (`make kit-cells-drc`).

Open: the items under known limits below, first the mutants, the
utilization, the core data transitions and the window-open bound for
tables whose scan is too long.

## Known limits

- Mutants: the chip bench alone catches 20 of the 30 mutants drawn over
  all modules, where a release needs 26, so release 3.4 is not signed
  off. With the cases bench the benches catch 26 of 30 and 18 of 20 in
  control logic (record run), which passes in development and in CI; a
  release counts the chip bench alone, which is locked. Of the four that
  every bench misses, three touch a clock gate and change power alone (a
  gate's reset term stuck at 1 in `time_base`, a gate's test enable
  inverted, the group gate's enable stuck at 1 from a start of zeros),
  and `port_rmii_tx`'s take with `shift_end` stuck at 0 needs a FIFO
  entry behind a frame's end entry in its data state, which the transmit
  path never writes. The two survivors in control logic take the reset
  off a window walk's flags (`walked_table`, `complete`), which no bench
  notices.
- Utilization: the routed chip fills 58.801% of the core, against the
  specification's 56% on the die fixed at RTL freeze, and over release
  3.3's listed 58.690%. The mends of releases 3.1 to 3.4 added about
  9,000 cells, and the timing-driven placement's rebuffering at 6.0 ns
  adds about 70,000 um2 of buffers. Release 3.4's scan mend adds about
  700 um2 of synthesized cells and its clock tree 0.002 points on the
  same placement; the rest lies within the spread of one layout to the
  next (a layout of a smaller first version of the mend read 58.155%).
  Release 3.3's three attempts at the flow gave at best 57.917% on a
  trial layout, and none was made in release 3.4. The figure stands in
  `signoff/pending`, so `make utilization` and with it `make signoff`
  fail, and CI's floorplan check reports the item as OPEN (run record
  "Release 3.4: a window behind other ports' short windows, and the core
  clock tree", Utilization).
- Core transitions: the worst core data pin, the input of `rebuffer4394`
  on the path from the pipeline's bank data to bank 0's write data,
  reads 1.296 ns with sign-off's slow-corner extraction in every mode,
  against the specification's 1.2 ns (release 3.3: 1.127 ns), so `make
  core-slew` fails and `signoff/pending` lists it. Its net carries
  0.52 pF from an `inv_4`, and the routed-chip ECO, which repairs to
  1.07 ns on the flow's own extraction, read 0.93 ns at its far end, so
  the ECO's margin of about 9% for sign-off's extraction does not hold
  for this net. The script reports the worst pin only, so how many pins
  exceed 1.2 ns was not counted, and the release's layout was not
  changed for it.
- The 9-cycle bound from window open does not hold from the shortest
  offset for every legal table. The scan reads every entry from the
  port's walk to the target, two free cycles an entry, so a target
  behind many entries of any port is found too late. The cases bench's `others_ahead` run, kept out of sign-off's
  list as a known miss, puts port 3's six windows of 1 cycle ahead of 39
  windows of 2 cycles of other ports, and its frame, with the SFD 1.8 us
  ahead of window 150, leaves an IRT cycle late (`make cases
  CASES_RUNS=others_ahead`). "Morioka-IRT interface", Windows, gives the
  bound.
- Shift power is 0.96 times full-load power at 6.0 ns (35.96 mW against
  37.29 mW), since the core clock tree's stronger cells draw about 2 mW
  more at full load and hardly more in shift. At 7.5 ns release 3.0 drew
  26.99 mW at full load and 32.46 mW in shift; releases 3.1 to 3.4 were
  not run at 7.5 ns, and the IR-drop case at 6.0 ns covers both.
- Line and branch coverage stand above sign-off's 90% but short of
  100% (the targets table gives them). Inside a gated block, the arm that
  holds a register runs only when the gate opens for another register of
  the block.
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
- The chip bench's twelve runs took 62 s together on the RTL in the
  record run, against the 40 s that sign-off asks benches to keep to; the
  gated clocks slow the simulator. The cases bench's 21 runs, started
  side by side as separate `make cases` calls beside a layout run, had
  all ended within 3 minutes.
- The cases bench shortens some of its cases: line-rate streams of 20
  frames, three cycles of the staging case, 8 windows in the
  other-windows case, P = 5 and 7 of the window behind a short one not
  run (run record "Release 3.1: faults at the pins mended in the RTL"),
  and runs of 12 short windows on one port and 8 on each of four instead
  of 40, since the ring writes about 45 phase entries a millisecond. The
  line-rate decision case read 10 on release 3.1 only with the windows
  1.35 to 1.385 us after the frames' ends, so `waiting_gap` runs at 1.4
  and at 1.37 us (run record "Release 3.2: three faults that release 3.1
  leaves at the pins").
- With fewer than 12 threads the longest window offset of 6.7 us cannot
  be held, since a frame keeps its thread until its last copy leaves;
  the chip is built with 12. A stored non-IRT frame that gives its thread
  back to an arriving frame is lost, and counted in `STAT_NONIRT_DROPS`.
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
  deck_rules=extra`). For release 3.1 that run on the GDS of the
  development build passed (drc 3 of 3, no counted marker, 64 minutes);
  for releases 3.2 to 3.4 it was not run. The kit's own bond pad cell holds TopVia2 of its own, which
  the deck does not flag.
- The cases bench's `first_decided` run puts the frame decided first on
  the higher thread by holding the lower threads with dropped non-IRT
  frames, since free threads are taken lowest first. The threads cannot
  be seen at the pins, so a change to the order in which threads are
  taken would leave the run passing and blind to an age-pair fault.
- Sign-off's drc takes the kit's pads and SRAMs as black boxes and
  checks our shapes against their pins and metal, not against their own
  vias, so it passed release 3.3 with the grid's TopVia2 on top of the
  VDD pad cells' own, and its note in release 3.4's run still lists them
  as black boxes. `signoff/pending` lists the item with a reason
  that starts with 'tool:', and `make kit-cells-drc` stands in for it
  (run record "Grid vias on the VDD pad cells, and the staging order's
  age pairs"). That check covers the pad ring and 10 um around each SRAM,
  not the rest of the core, which sign-off's drc checks with the
  standard cells' layouts, and it sets aside top-cell markers farther
  than 5 um from every kit cell, where the cut leaves out a shape's
  neighbour (56 on release 3.4's layout, none on release 3.3's faulty
  one). It runs the extra rules on one thread, since KLayout 0.30.8
  crashed on the kit's cells alone with 4 and 15 threads, and took 37
  minutes in the release run.
- Sign-off's electrical check holds the core only to the views''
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
- The chain description of release 3.4 orders its flops differently from
  release 3.3's, so the tester's patterns must be generated again, with
  the functional gates modelled ("Morioka-IRT integration notes",
  Changes since release 3.3).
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
| `make kit-cells-drc` | the kit's main and extra DRC rules on the pad ring and the SRAMs cut out of the final GDS, with the cells' own layouts, against the same cut of the kit's cells alone |
| `make coverage` | bench coverage on the RTL |
| `make cases` | the cases bench on the RTL in the simulator, each run with its expected outcome at the pins and in the registers: one run for each fault that releases 3.1 to 3.4 mend, `ninth_thread` and `first_decided` for staging orders that the chip bench does not reach, and `sync_gap` again with the chip built for 9 threads; `make cases CASES_RUNS=others_ahead` runs the known miss |
| `make model` | the Murphi models of the lookup and free-list protocol (outside CI) |

`bash .ci/run` took 49 minutes 37 seconds on a clean clone of commit
20e8d6f, the release commit, with an empty home folder, beside the
release run on this machine (7 checks passed, 0 failed). Sign-off's
bench, coverage and mutant checks run with 8 jobs (`BENCH_JOBS`) and
take most of that time, most of it the cases bench's long runs
(`far_window` simulates 8 ms) under coverage and mutation. Later commits
change documents and `signoff/pending` only. The cases bench counts in
the coverage and mutant checks, which fail when any of its listed runs
fails.

`signoff run signoff/morioka_irt.toml -D deck_rules=extra` adds the kit's
extra DRC rules, which a release leaves out above 10,000 cells (about 100
minutes on this die).

The small hand-off views (LEF, Liberty per corner, SDC per mode, chain
description, BIST sequence, spare list and pinout) are committed in
`handoff/` for release 3.4, each naming its generator, and sign-off's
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
