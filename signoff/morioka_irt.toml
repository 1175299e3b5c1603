# Morioka-IRT chip level, as implemented
include = ["signoff/morioka_irt.limits.toml", "signoff/decks/$deck_rules.toml"]
design = "design.json"
patience = 3

# -D deck_rules=extra adds the kit's extra DRC rules
[vars]
deck_rules = "main"

[files]
synth = "build/synth/morioka_irt.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# asynchronous inputs of the specification
[[crossing]]
scheme = "synchroniser"
from = ["cycle_start_in"]
reason = "IRT cycle start pulse from the board, asynchronous to every clock"


# board loads: the RMII test load on the ports, 10 pF elsewhere
[[timing.port]]
name = "port*"
load_ff = 25000

[[timing.port]]
name = "ring_out"
load_ff = 10000

[[timing.port]]
name = "sync_out"
load_ff = 10000

[[timing.port]]
name = "scan_out*"
load_ff = 10000

# the tester's budget in the scan modes
[[timing.port]]
name = "*"
modes = ["capture", "shift"]
input_ns = [5.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "the pads' board-side pins see the board's loads (25 pF and 10 pF) and 1 ns input edges, which lie above the pad cells' own Liberty limits but inside their delay tables"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives rst_n straight to every clear pin"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_clock_control.phase*"]
reason = "the shift phase counter is cleared straight from the pad so that every scan load starts in phase 0; in the functional modes every group gate is open and the counter's value is not used"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset, asserted asynchronously and released through a synchronizer in each domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

[power]
mode = "func"
# the workload at the signed-off core period; the chip bench runs at 7.5 ns unless told
workload = "test=workload +period_ns=6.0"

# Release 2.1's ten-cycle sync_out, as the bench measures it at the pin
[[goal]]
figure = "bench_sync_out_cycles"
min = 10

# Core power at the workload at 6.0 ns, the pads' share left out: at most 0.85 of release 2.1's.
# Release 2.1's record run read power_mw 102.388 and pad_power_mw 2.945, so its core drew 99.443 mW
# and the bound is 0.85 x 99.443 = 84.526 mW.
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 84.526

# crossings inside the chip
[[crossing]]
scheme = "synchroniser"
from = ["u_core.ports[*].u_port.u_rmii_tx.busy", "u_core.ports[*].u_port.u_rx_fifo.read_gray", "u_core.ports[*].u_port.u_rx_fifo.write_gray", "u_core.ports[*].u_port.u_tx_fifo.read_gray", "u_core.ports[*].u_port.u_tx_fifo.write_gray", "u_core.u_ring_regs.answer_toggle", "u_core.u_ring_regs.core_ready", "u_core.u_ring_regs.port_ready", "u_core.u_ring_serial.request_toggle"]
reason = "Gray-coded FIFO pointers, the ring handshake toggles, and the ready and busy levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_ring_regs.control"]
reason = "a port reset from the ring registers enters that port's RMII reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_regs.answer_data", "u_core.u_ring_regs.answer_status"]
to = ["u_core.u_ring_serial.slice[*].response_part"]
reason = "the answer is held by the core until its toggle, synchronized into the ring domain, loads it"

[[crossing]]
scheme = "qualified"
from = ["u_core.ports[*].u_port.u_rx_fifo.memory", "u_core.ports[*].u_port.u_tx_fifo.memory", "u_core.u_ring_serial.slice[*].command_part"]
reason = "FIFO words read behind the synchronized Gray write pointer, and the ring command held stable until its request toggle has crossed"

# pad views for the locked corners
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain's tree to another's"

# the pads' and bond pads' views, which sign-off reads only when named: the kit's lists with these added
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# pinout of the routed chip against the pad order of the interface document
[[fault]]
name = "swapped_pads"
build = "python3 tests/pinout/swap_pads.py build/handoff/morioka_irt_pinout.csv ring_in ring_out"
command = "make check-pinout"
says = "PINOUT FAIL"

# hand-off views kept in the repository
[[rebuilt]]
committed = "handoff/morioka_irt_pinout.csv"
built = "build/handoff/morioka_irt_pinout.csv"

# Our own netlist simulations, each seen to fail on a bad input. They run on the routed netlist and
# the hand-off files already built: make takes those as they are (-o), so that no stage reruns in
# the copy, and the four-state check keeps the synthesized netlist.
[[fault]]
name = "broken_scan_chain"
build = "python3 tests/scan/break_chain.py --chain 5 build/pnr/morioka_irt.routed.v build/handoff/morioka_irt.chains build/pnr/morioka_irt.routed.v"
command = "make -o build/pnr/morioka_irt.routed.v -o build/handoff/morioka_irt.chains scan SCAN_NETLIST=build/pnr/morioka_irt.routed.v"
says = "mismatches on 1 of 8 chains: 5"
needs = ["build/pnr/morioka_irt.routed.v", "build/handoff/morioka_irt.chains"]

[[fault]]
name = "chain_file_wrong_group"
build = "sed -i 's/^chain 5 2 /chain 5 3 /' build/handoff/morioka_irt.chains"
command = "make -o build/pnr/morioka_irt.routed.v -o build/handoff/morioka_irt.chains scan SCAN_NETLIST=build/pnr/morioka_irt.routed.v"
says = "mismatches on 1 of 8 chains: 5"
needs = ["build/pnr/morioka_irt.routed.v", "build/handoff/morioka_irt.chains"]

[[fault]]
name = "chain_file_wrong_pad"
build = "sed -i 's/^\\(chain 5 .*\\) u_pad_scan_in5\\/pad/\\1 u_pad_scan_in4\\/pad/' build/handoff/morioka_irt.chains"
command = "make -o build/pnr/morioka_irt.routed.v -o build/handoff/morioka_irt.chains scan SCAN_NETLIST=build/pnr/morioka_irt.routed.v"
says = "pad errors on 1 of 8 chains: 5"
needs = ["build/pnr/morioka_irt.routed.v", "build/handoff/morioka_irt.chains"]

[[fault]]
name = "stuck_sram_bit"
build = "python3 tests/bist/plant_fault.py build/pnr/morioka_irt.routed.v build/pnr/morioka_irt.routed.v"
command = "make -o build/pnr/morioka_irt.routed.v -o build/handoff/morioka_irt.bist bist BIST_NETLIST=build/pnr/morioka_irt.routed.v"
says = "step 5: ring_out 000900000006, expected 000900000002"
needs = ["build/pnr/morioka_irt.routed.v", "build/handoff/morioka_irt.bist"]

[[fault]]
name = "sync_out_without_reset"
patch = "tests/faults/sync_out_no_reset.patch"
command = "make -o build/synth/morioka_irt.v xcheck"
says = "sync_out is x at"
needs = ["build/synth/morioka_irt.v"]

# hand-off views committed in handoff/, held equal to the ones make handoff builds
[[rebuilt]]
committed = "handoff/morioka_irt.lef"
built = "build/handoff/morioka_irt.lef"

[[rebuilt]]
committed = "handoff/morioka_irt_*.lib"
built = "build/handoff/morioka_irt_*.lib"

[[rebuilt]]
committed = "handoff/morioka_irt_*.sdc"
built = "build/handoff/morioka_irt_*.sdc"

# A VDD supply pad whose bond pad is off the grid must fail the IR script. The build cuts it off
# in the copy's routed DEF, and the IR target takes that DEF and the simulated activities as they
# are (-o), so that no stage or simulation runs again on the copy's file dates.
[[fault]]
name = "open_supply_pad"
build = "python3 tests/power/open_supply_pad.py --pad u_pad_vdd_east0 build/pnr/final.def build/pnr/final.def"
command = "make ir-drop -o build/pnr/final.def -o build/tests/power/shift.tcl -o build/tests/power/workload.tcl"
says = "supply pad u_pad_vdd_east0 carries no current"
needs = ["build/pnr/final.def", "build/tests/power/shift.tcl", "build/tests/power/workload.tcl"]

# the tester's files, which the scan and BIST simulations read
[[rebuilt]]
committed = "handoff/morioka_irt.chains"
built = "build/handoff/morioka_irt.chains"

[[rebuilt]]
committed = "handoff/morioka_irt.bist"
built = "build/handoff/morioka_irt.bist"

# spare cells of the routed chip and their places, for metal-only changes
[[rebuilt]]
committed = "handoff/morioka_irt.spares"
built = "build/handoff/morioka_irt.spares"

# SRAM enables in reset, judged at the macros' pins by a checker bound into the design, which
# the chip bench may not do. An extra bench is not counted at a release.
[[extra_bench]]
top = "morioka_irt_tb"
files = ["model/irt_model.sv", "tb/morioka_irt_tb.sv", "tb/sram_enable_check.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=bist"]

# Cases with their expected outcomes, at the pins and in the registers, one run each
[[extra_bench]]
top = "morioka_irt_cases_tb"
files = ["tb/morioka_irt_cases_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=open_window", "+test=staged_closed", "+test=staged_next", "+test=early_window", "+test=short_window",
            "+test=other_windows", "+test=line_rate", "+test=thread_reserve", "+test=crs_toggle", "+test=timeout_ports",
            "+test=late_pulse", "+test=decision_gap", "+test=timeout_window", "+test=short_run", "+test=waiting_gap",
            "+test=far_window", "+test=sync_gap", "+test=ninth_thread", "+test=first_decided",
            "+test=others_between"]

