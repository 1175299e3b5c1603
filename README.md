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

**Release 3.3, two more cases at the pins mended, shift power below full
load again.** Release 3.2's mends left two cases of the same causes on
legal input: a frame for a window behind a run of short windows far down
a full phase table left a whole IRT cycle late, since the scan of the
phase tables started at the table's first entry, and a waiting decision
completed 9 cycles after the one before it when the frames at line rate
were sync frames, since a lookup post shared the scheduler's first class
with them. Release 3.3 starts each table's scan behind the asking ports'
own slots, gives lookup posts a scheduler class of their own above the
sync frames, and holds the window compares and the context multiplexer
still while `scan_en` is high, which brings shift power back to 0.99
times full load. It is laid out once, from synthesis, on the same die,
pad ring and floorplan. Each case has a run of the cases bench (`make
cases`: `far_window`, and `sync_gap` at THREADS 12 and 9) that failed on
release 3.2's RTL and passes now, and the locked chip bench passes on
the RTL and both netlists. Run record "Release 3.3: two cases that
release 3.2's mends leave, and their cost" gives each cause, mend,
before-and-after figure and the three area attempts, and run record
"Release 3.3" the record and release runs.

The release run, `make signoff SIGNOFF_FLAGS=--release` in a clean
checkout of commit b8a25f9 with an empty build folder, on a new machine,
rebuilt the chip from synthesis to its GDS and hand-off views in 75
minutes beside other runs and ended in `SIGNOFF FAIL morioka_irt (not
signed off): 31 passed; failed: mutants`. **Release 3.3 is not signed
off**, for three misses. The chip bench alone catches 20 of the 30
mutants drawn over all modules, where a release needs 26 (with the cases
bench the benches catch 26 of 30 in a CI trial at commit 3eef276, but a
release counts the locked chip bench alone). The routed chip fills
58.690% of the core against the specification's 56%, so `make
utilization` fails, and the core clock reaches its latest flop 3.830 ns
after the pad against the specification's 3.5 ns, so `make
insertion-delay` fails. Every other check of the sign-off command, the
record check among them, and every other project script passed. The
record run at commit b8a25f9, on the layout of commit 6e3f3ae, wrote
`runs/signoff.csv`, and the release run's synthesized netlist, routed
netlist and DEF are byte for byte the development build's. Commits after
b8a25f9 change the cases bench (`ninth_thread` on every egress port),
the floorplan check (an item that `signoff/pending` lists prints as
OPEN) and documents; a shorter clock tree was tried in commits 3425d04
to 4e23c83 and undone, and commit ae4b7ee leaves the flow and hand-off
views as they were at b8a25f9.

**Since release 3.3.** Main has not had a release run. Its power grid
keeps its TopVia2 clear of the supply pad cells' own, which `make
kit-cells-drc`, part of `make signoff`, checks, and the cases bench's
`first_decided` run holds two frames for one window on one port to their
decision order. Its RTL lets the phase tables' scan skip the entries
that the asking ports' walks have passed, and is not yet laid out.

Earlier releases are rebuilt from their own commits: release 3.2
(run record "Release 3.2") is commit 7c94077, release 3.1 is 3c40c6b,
release 3.0 is fb11acf, release 2.1 is 390b102, release 2.0 is bcaafec,
release 1.2 is 731a290, release 1.1 is acfae0a and release 1.0 is
41ff836. Check the commit out in a clean folder beside the locked limits
and run `make signoff SIGNOFF_FLAGS=--release` with an empty build
folder; the netlist, SPEF and GDS digests in its record identify the
result. The lock holds release 3.1's bench, so `signoff lock`, the first
check of that run, fails on every commit before release 3.1, and the run
ends in `SIGNOFF FAIL` for that reason. We have not rebuilt an earlier
release against the new lock, so what else such a run gives is not
known. No ECO script or metal-change patch is kept for an earlier
release: releases 3.1 to 3.3 were laid out from synthesis and needed
none, and release 3.0 took release 2.1's out of the tree, which run at
commit 390b102. The layout with a shorter core clock tree that release
3.3 tried and set aside (run record "Release 3.3", Clock tree) is built
by commit 4e23c83.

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
"Release 3.2: three faults that release 3.1 leaves at the pins", and
release 3.3 to mend the two cases and the shift power of run record
"Release 3.3: two cases that release 3.2's mends leave, and their cost".
The outline comes from the routed cell area of the first full pass with the frozen RTL at 56%
utilization (run record "RTL freeze and the frozen outline"), and the
locked limits hold the die to it as a goal (`die_area_um2` at most
7,706,176 um2):

| Figure | Value |
|---|---|
| Core | 1,989.60 um by 1,988.28 um |
| Die | 2,776 um by 2,776 um, 7,706,176 um2 |
| Utilization (functional cells, the clock gates among them, and SRAMs over the core, spare cells aside), routed | 58.690%, over the specification's 56% (release 3.2: 57.555%) |
| Spare cells, counted apart | 448 cells in 16 groups, 5,690 um2, 0.48% of the placed cell area (`make check-floorplan`), all unused |

Synthesis at 6.0 ns and high effort gave 52,980 cells and 11,591
registers, against release 3.2's 51,381 and 11,511: the index of each
port's third window and the scan's start, a fourth scheduler class, and
the AND terms that hold the window compares still in shift. The area
over 56%, about 106,400 um2 of routed cells, is listed in
`signoff/pending` (run record "Release 3.3: two cases that release
3.2's mends leave, and their cost", Area).

## Targets and results

Every release 3.3 figure below comes from the record run on the layout
of commit 6e3f3ae and the release run at commit b8a25f9, which built the
same layout (run record "Release 3.3"), and every release 3.2 figure
from that release's runs at commits 3c5b91f and 7c94077 (run record
"Release 3.2"), unless the row names another run. Both are timed at
6.0 ns. The decision-gap and window-open rows give the worst figure over
the chip bench's runs and every run of the cases bench.

| Target | Limit | Release 3.3 | Release 3.2 | Run |
|---|---|---|---|---|
| Decisions while another request waits | at most 8 cycles | 8 at most over the cases bench (`decision_gap`, a ring access and a frame end ahead); 6 in `sync_gap`, sync frames at line rate on three ports, in all four phases at THREADS 12 and 9; 7 in the workload and at 6.0 and 8.0 ns | 8 in `decision_gap`, but 9 in `sync_gap` in all four phases at both thread counts | cases bench `decision_gap`, `waiting_gap`, `sync_gap`; chip bench workload and period runs (RTL and both netlists) |
| Window open to first word in the transmit FIFO, no contention | at most 9 cycles | 5 at most (the workload at 6.0 ns); 1 in the workload at 7.5 and 8.0 ns and in every run of the cases bench, `far_window` behind 120 other entries from 1.8 us included | 5 in the workload; in `far_window` the frames left a cycle late and the long window's first word was not staged at its start | chip bench workload and period runs; cases bench `early_window`, `short_window`, `short_run`, `far_window` |
| The faults at the pins of releases 3.0 to 3.2 | the interface's rules | 19 of 19 runs of the cases bench pass (20 of 20 with `first_decided`, added after release 3.3) | `far_window` (14 of 36 checks) and `sync_gap` at both thread counts fail | `make cases` (RTL) |
| Core power at the locked workload, 6.0 ns (`power_mw - pad_power_mw`) | at most 84.526 mW | 32.54 mW (35.43 mW with the pads' 2.89 mW) | 32.44 mW (35.24 mW) | sign-off `power` and goal `core_power_mw` |
| Idle core power (no frames, the cycle timer running, the ring quiet), 6.0 ns | none | 31.81 mW | 31.67 mW | `make idle-power` on the record run's layout |
| Shift power from the shift simulation | below full-load power | 35.63 mW against 35.98 mW (core), 0.99 times | 36.16 mW against 35.89 mW, 1.01 times, over | `make shift-power` |
| Registers behind a functional clock gate, and the pulses the gates pass | none | 8,773 of 11,591 (75.7%) behind 241 gates; 3.19% of the pulses on the workload, 0.01% at idle | 8,729 of 11,511 (75.8%) behind 240 gates; 3.20%, 0.01% | `make gate-shares` on the record run's layout |
| Gate enables timed to the gate's own clock pin, slow corner | slack >= 0 | +0.500 ns | +0.431 ns | `make gate-enables` |
| `sync_out` pulse | ten core cycles | 10 cycles in every bench run | 10 cycles | bench `FIGURE sync_out_cycles`, goal `bench_sync_out_cycles` |
| Setup, every mode, slow, typical and fast corners, 5% OCV, extracted | slack >= 0 at 6.0 ns | +0.175 ns (84 of 84 items pass) | +0.106 ns | sign-off `slack` |
| Hold, every mode and corner | slack >= release 1.0's +0.074 ns | +0.089 ns | +0.101 ns | sign-off `slack` |
| Die area (locked goal) | at most 7,706,176 um2 | 7,706,176 um2 | 7,706,176 um2 | sign-off `goals` |
| Non-IRT frame and its gap end before the next window | at every core period from 6.0 to 8.0 ns | smallest margin 402 ns at 6.0 ns and 107 ns at 8.0 ns | the same | bench, period runs |
| Core clock insertion delay, slow corner, `clk_core` pad to the latest flop clock pin | at most 3.5 ns | 3.830 ns: over, see known limits | 3.424 ns | `make insertion-delay` with sign-off's slow-corner extraction |
| `clk_rmii` at the RMII registers, slow corner, by port | means within 0.15 ns, no delay cell on an RMII input | means 1.782 to 1.824 ns, no delay cell | 1.833 to 1.853 ns, none | `make rmii-trees`, `make rmii-paths` |
| Core transitions, slow corner, every mode (specification, "Transition limits") | 1.2 ns on data, 0.4 ns on clocks | 1.127 ns data, 0.297 ns clocks | 1.104 ns, 0.268 ns | `make core-slew` |
| Hold buffers | under 8% of cell area | 0.994% | 1.180% | `make hold-buffers` |
| Core utilization (functional cells with the clock gates, and SRAMs over the core, spare cells aside) | 56% | 58.690%: over, see known limits | 57.555%, over | `make utilization` |
| Static IR drop per rail at 1.25 times the worse of full load and shift | 2% | VDD 0.254%, VSS 0.243% | VDD 0.361%, VSS 0.219% | `make ir-drop` |
| Static IR drop at the workload's power | 1.6% | 0.112% | 0.115% | sign-off `ir` |
| Scan shift, load, capture and unload of two patterns, from the chain description | pass | 237,328 bits, 0 mismatches | 234,512 bits, 0 mismatches | `make scan` |
| Memory BIST on the routed netlist, played from the tester's BIST file | pass at each grade's core clock, and the documented answers with a planted fault | every answer at 6.0 and 7.5 ns; planted fault 0x008 | the same | `make bist`, `make bist-fault` |
| No unknown control output after reset (four-state) | none | 0 of 22 outputs, on the RTL and its synthesis | 0 of 22 | `make xcheck` |
| Pinout against the interface document's pad order | match | 73 pads and 4 corners match | the same | `make check-pinout` |
| The project's checks on bad inputs | each fails | 7 of 7 | 7 of 7 | sign-off `faults` |
| Committed hand-off views equal the built ones | equal | 12 of 12 | 12 of 12 | sign-off `rebuilt` |
| Bench on the RTL and both netlists | all pass | bench 17 of 17 items on the RTL, gatesim 24 of 24 on the netlists | 12 of 12 runs on the RTL, 24 of 24 on the netlists | sign-off `bench`, `gatesim` |
| Line and branch coverage | 90% | 98.0% and 96.4% with the cases bench; 96.9% and 94.5% by the chip bench alone | 98.0% and 96.4%; 96.9% and 94.9% | sign-off `coverage` |
| Mutants, all modules and control logic | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 with the cases bench (CI trial at commit 3eef276); 20 of 30 and 17 of 20 by the chip bench alone, which a release counts: open | 26 of 30 and 18 of 20 with the cases bench; 20 of 30 by the chip bench alone: open | sign-off `mutants` |
| Cells | at most 64,000 | 52,950 after synthesis, 71,991 placed | 51,351, 67,400 | sign-off `size` |
| Equivalence of the netlists with the RTL | proven | pass (equiv 6 of 6, rtl 7 of 7) | pass (equiv 6 of 6, rtl 7 of 7) | sign-off `equiv`, `rtl` |
| Crossings, slew, capacitance and fanout | pass | 14 of 14, 37 of 37 | 14 of 14, 37 of 37 | sign-off `crossings`, `electrical` |
| DRC, kit deck with density, after the fill | no marker | 0 (drc 3 of 3, Metal2 fill in 2.0 um squares), with the kit's pads and SRAMs as black boxes | 0 | sign-off `drc` |
| DRC with the kit's extra rules | no marker | not run for release 3.3 | not run | sign-off `drc` with `-D deck_rules=extra` |
| DRC where the kit's pads and SRAMs meet our own shapes, main and extra rules, with the cells' own layouts | no marker beyond the kit's cells' own | release 3.3: TV2.a and TV2.b, 1,155 grid TopVia2 on or beside the five VDD pad cells' own (3,320 markers on its power stage); after the mend: none (12,905 of the kit's own) | not run | `make kit-cells-drc` |
| LVS | clean | pass (26 of 26) | pass (26 of 26) | sign-off `lvs` |

The worst setup path runs in port 4's transmitter, from its queue head
into its transmit FIFO, at +0.175 ns in func and bist at the slow corner.
The worst hold is +0.089 ns at the fast corner in shift and capture, from
a ring register to port 2's ready synchronizer, and +0.104 ns in func,
into a phase table's BIST address.

## What release 3.3 closes, and what stays open

Closed in release 3.3, each with a run of the cases bench that failed on
release 3.2's RTL:

- A frame for a window behind a run of short windows at the end of a
  128-entry phase table, decided from the shortest window offset of
  1.8 us, is staged before its window starts and leaves in it, in its
  own IRT cycle.
- A waiting decision completes at most 8 cycles after the one before it
  when the frames at line rate on three ports are sync frames, at
  THREADS 12 and 9.

Shift power is below full-load power again, at 0.99 times (`make
shift-power`).

Open: the items under known limits below, first the mutants, the
utilization and the clock insertion delay.

## Known limits

- Mutants: the chip bench alone catches 20 of the 30 mutants drawn over
  all modules, where a release needs 26, so release 3.3 is not signed
  off. With the cases bench the benches catch 26 of 30 and 18 of 20 in
  control logic (CI trial at commit 3eef276), which passes in development
  and in CI; a release counts the chip bench alone, which is locked. Of
  the four that every bench misses, three touch a clock gate and change
  power alone (a gate's reset term stuck at 1 in `time_base`, a gate's
  test enable inverted, the group gate's enable stuck at 1 from a start
  of zeros), and `port_rmii_tx`'s take with `shift_end` stuck at 0 needs
  a FIFO entry behind a frame's end entry in its data state, which the
  transmit path never writes. The two survivors in control logic take
  the reset off a window walk's flags (`walked_table`, `complete`), which
  no bench notices.
- Utilization: the routed chip fills 58.690% of the core, against the
  specification's 56%, on the die fixed at RTL freeze, and the placement
  56.2%, which CI's floorplan check reports as OPEN, not as a pass,
  because `signoff/pending` lists the item; without that row the check
  fails on it. The mends of releases 3.1 to 3.3
  added about 8,800 cells, and the timing-driven placement's rebuffering
  at 6.0 ns adds about 70,000 um2 of buffers. Three attempts at the flow
  (slack given back for area, kept; the synthesized buffers removed
  before placement; area priced higher against the period) gave at best
  57.917% on a trial layout, and the figure stands in `signoff/pending`
  (run record "Release 3.3: two cases that release 3.2's mends leave,
  and their cost", Area), so `make utilization` and with it `make
  signoff` fail.
- Clock insertion delay: the latest flop of the core clock, a window
  register of thread 8's context, sits 3.830 ns behind the `clk_core`
  pad with sign-off's slow-corner extraction, against the
  specification's 3.5 ns (release 3.2: 3.424 ns), so `make
  insertion-delay` fails. The whole core tree came out about 0.3 ns later
  than release 3.2's on the new placement, 41 levels deep. A layout with
  240 um between the tree's buffers instead of 160 um read 2.79 ns with
  the flow's extraction, but
  its smaller tree took 0.5 mW off full-load power and hardly any off
  shift power, which then read 1.00 times full load, against the
  specification's "below"; release 3.3 keeps the first layout (run record
  "Release 3.3", Clock tree). Setup and hold are met with the tree as
  built.
- The 9-cycle bound from window open does not hold from the shortest
  offset for every legal table. The scan reads every entry from the
  port's walk to the target, two free cycles an entry, so a target
  behind many entries of any port is found too late. The cases bench's `others_ahead` run, kept out of sign-off's
  list as a known miss, puts port 3's six windows of 1 cycle ahead of 39
  windows of 2 cycles of other ports, and its frame, with the SFD 1.8 us
  ahead of window 150, leaves an IRT cycle late (`make cases
  CASES_RUNS=others_ahead`). "Morioka-IRT interface", Windows, gives the
  bound.
- Shift power is 0.99 times full-load power at 6.0 ns (35.63 mW against
  35.98 mW), a margin of 0.35 mW. At 7.5 ns release 3.0 drew 26.99 mW at
  full load and 32.46 mW in shift; releases 3.1 to 3.3 were not run at
  7.5 ns, and the IR-drop case at 6.0 ns covers both.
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
- The chip bench's twelve runs took 55 s together on the RTL in the
  record run, against the 40 s that sign-off asks benches to keep to; the
  gated clocks slow the simulator. `make cases` ran the cases bench's
  20 runs one after another in 3 minutes 35 seconds, beside a layout run
  and a sign-off run on this machine.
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
  for releases 3.2 and 3.3 it was not run. The kit's own bond pad cell holds TopVia2 of its own, which
  the deck does not flag.
- The cases bench's `first_decided` run puts the frame decided first on
  the higher thread by holding the lower threads with dropped non-IRT
  frames, since free threads are taken lowest first. The threads cannot
  be seen at the pins, so a change to the order in which threads are
  taken would leave the run passing and blind to an age-pair fault.
- Sign-off's drc takes the kit's pads and SRAMs as black boxes and
  checks our shapes against their pins and metal, not against their own
  vias, so it passed release 3.3 with the grid's TopVia2 on top of the
  VDD pad cells' own. `signoff/pending` lists the item with a reason
  that starts with 'tool:', and `make kit-cells-drc` stands in for it
  (run record "Grid vias on the VDD pad cells, and the staging order's
  age pairs"). That check covers the pad ring and 10 um around each SRAM,
  not the rest of the core, which sign-off's drc checks with the
  standard cells' layouts, and it sets aside top-cell markers farther
  than 5 um from every kit cell, where the cut leaves out a shape's
  neighbour (53 on the mended layout, none on the faulty one). It runs
  the extra rules on one thread, since KLayout 0.30.8 crashed on the
  kit's cells alone with 4 and 15 threads, and took 48 minutes beside a
  sign-off run.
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
- The chain description of release 3.3 holds more flops than release
  3.2's and orders them differently, so the tester's patterns must be
  generated again, with the functional gates modelled ("Morioka-IRT
  integration notes", Changes since release 3.2).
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
| `make cases` | the cases bench on the RTL in the simulator, each run with its expected outcome at the pins and in the registers: one run for each fault that releases 3.1 to 3.3 mend, `ninth_thread` and `first_decided` for staging orders that the chip bench does not reach, and `sync_gap` again with the chip built for 9 threads |
| `make model` | the Murphi models of the lookup and free-list protocol (outside CI) |

`bash .ci/run` took 45 minutes 48 seconds on a clean clone of commit
9ad6ef9 with an empty home folder, beside a DRC run on this machine (7
checks passed, 0 failed), and 37 minutes 35 seconds on commit ae4b7ee
alone; sign-off's bench, coverage and mutant checks run with
8 jobs (`BENCH_JOBS`) and take about 35 of those minutes, most of it the
cases bench's long runs (`far_window` simulates 8 ms) under coverage and
mutation. Later commits change documents only. The cases bench counts in
the coverage and mutant checks, which fail when any of its runs fails.

`signoff run signoff/morioka_irt.toml -D deck_rules=extra` adds the kit's
extra DRC rules, which a release leaves out above 10,000 cells (about 100
minutes on this die).

The small hand-off views (LEF, Liberty per corner, SDC per mode, chain
description, BIST sequence, spare list and pinout) are committed in
`handoff/` for release 3.3, each naming its generator, and sign-off's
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
