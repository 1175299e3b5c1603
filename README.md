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
12 SRAMs and about 54,000 standard cells before scan.

![Routed layout](doc/morioka_irt_layout.png)

**Not signed off.** The open items stand in `signoff/pending` with their
figures, and the table below gives each target against what was
measured. The main ones are the kit deck's density and well markers on
the GDS, and the lookup's redundancy rules, which the protocol models
showed to fail three cases (the specification gives the rules that pass).
RTL freeze has not been declared, so the outline (2.0 mm core, 2.786 mm
die) is not yet fixed.

## Targets and results

Figures come from the runs named in the last column; `runs/` has the
records. The layout figures are from the first routed layout (RTL of
commit eff472c, flow of commit b8b2b71); the sign-off items marked "full
run" are from its whole sign-off run, which was stopped in its DRC decks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, slow and fast corners, 5% OCV, extracted | slack >= 0 | +1.02 ns (all 84 items pass) | sign-off `slack`, first routed layout |
| Hold, every mode, slow and fast corners | slack >= 0 | +0.026 ns | sign-off `slack`, first routed layout |
| Decisions while another request waits | at most 8 cycles | 4 cycles | bench, workload run |
| Window open to first word in the transmit FIFO, no contention | at most 9 cycles | 1 cycle (tx_en within 10.9 cycles at the pin) | bench, workload run |
| Core clock insertion delay | at most 3.5 ns | 2.84 ns (flow report), 2.23 ns (`make figures`, extracted) | first routed layout |
| Hold buffers | under 8% of cell area | 1.08% (869 cells) | `make figures` |
| Core utilization (cells and SRAMs over the core) | 56% | 55.0% of a 2.0 mm core | `make figures` |
| Static IR drop, VDD, at the workload's power (77.9 mW) | 1.6% at full load | 0.42% | sign-off `ir`, full run |
| Shift power from the shift simulation | below full-load power | 29.1 mW against 72.9 mW | `make shift-power` |
| Scan shift through all eight chains, load-capture-unload twice | pass | 188,736 bits, 0 mismatches | `make scan` |
| Memory BIST on the netlist, and with a planted fault | pass, and fail | result 0x000, and 0x008 | `make bist`, `make bist-fault` |
| No unknown control output after reset | none | 0 of 22 outputs | `make xcheck` |
| Bench on the RTL, eleven runs | all pass | 16 of 16 items | sign-off `bench` |
| Line and branch coverage | 90% | 96.8% and 95.3% | sign-off `coverage` |
| Mutants, all modules and control logic | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | sign-off `mutants` |
| Cells | at most 64,000 before layout | 53,593 after synthesis, 67,172 routed | synthesis, routed layout |
| Crossings, slew, capacitance and fanout | pass | pass (14 of 14, 37 of 37) | sign-off `crossings`, `electrical`, commit 6c3cad9 |
| DRC, kit deck | clean | density and NW.b1 misses (see `signoff/pending`) | full run |
| LVS | clean | pass (before the port pins moved to Metal5) | full run |

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks (the test command): bench and mutants, synthesis, placement, equivalence of the placed netlist, early sign-off, floorplan and scan check, four-state reset check |
| `make synth`, `make place`, `make route` | the flow by stage, each stage redone only when its inputs change |
| `make scan`, `make bist`, `make shift-power`, `make figures` | netlist simulations and figures that sign-off does not make |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own scripts |
| `make model` | the Murphi models of the lookup and free-list protocol (outside CI) |

The tools are the ones installed on the team's machine: the `signoff`
command (the project's sign-off), the synthesis, layout, simulation and
equivalence tools listed with their versions in `tools/README.rst`,
OpenROAD, KLayout, Verilator and the IHP SG13G2 kit in `$PDK_ROOT`.
Everything that names the four team tools lives in `tools/`.

## Documents

The documents are in `doc/`: "Morioka-IRT specification" (with floorplan,
clocking and the derived sizes and margins), "Morioka-IRT interface"
(pins, ring protocol, registers and table formats), "Morioka-IRT units and
their boundaries" and "Morioka-IRT design review" (the review findings and
what covers each). The runs that decided something are recorded in
`runs/`, with their table.
