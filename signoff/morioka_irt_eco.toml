# Morioka-IRT release 2.1: the sync_out ECO on release 2.0's layout, from the patched copy in build/eco
include = ["signoff/morioka_irt.limits.toml", "signoff/decks/$deck_rules.toml"]
design = "build/eco/design.json"
patience = 3

# -D deck_rules=extra adds the kit's extra DRC rules
[vars]
deck_rules = "main"

[files]
synth = "build/eco/synth/morioka_irt.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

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

# SRAM enables in reset, judged at the macros' pins by a checker bound into the design, which
# the chip bench may not do. An extra bench is not counted at a release.
[[extra_bench]]
top = "morioka_irt_tb"
files = ["build/eco/src/model/irt_model.sv", "build/eco/src/tb/morioka_irt_tb.sv", "build/eco/src/tb/sram_enable_check.sv"]
inc = ["build/eco/src/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=bist"]

# the stretched pulse, as the bench measures it at the pin
[[goal]]
figure = "bench_sync_out_cycles"
min = 10

# The start is release 2.0's routed chip. Cells, their places, the pins, the outline and the clock
# tree stay, and so does every wire on every routing layer but those of the ECO's nets.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "netlist", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
  "TopVia2", "TopMetal2"]
reason = "the ECO connects eight spare cells of group 12 and moves two pins of the sync logic to the new count-done net; its twenty nets are routed again on Metal1 to Metal3, and the spare flop's clock pin joins a leaf net of the core tree"
except = [
  "_021117_",
  "_021121_",
  "clknet_leaf_405__000992_",
  "net6221",
  "net9436",
  "spare_12_tie0_low",
  "spare_12_tie2_low",
  "spare_12_tie3_low",
  "spare_12_tie5_low",
  "u_core.u_schedule.sync_count_low",
  "u_core.u_schedule.sync_count_nonzero",
  "u_core.u_schedule.sync_count_zero",
  "u_core.u_schedule.sync_done",
  "u_core.u_schedule.sync_done_n",
  "u_core.u_schedule.sync_extend",
  "u_core.u_schedule.sync_extend_n",
  "u_core.u_schedule.sync_extend_next",
  "u_core.u_schedule.sync_extend_next_n",
  "u_core.u_schedule.sync_remaining[0]",
  "u_core.u_schedule.sync_remaining[1]",
  "_064285_",
  "_067620_",
  "spare_12_00_inv_1",
  "spare_12_01_inv_1",
  "spare_12_03_inv_4",
  "spare_12_04_nand2_1",
  "spare_12_05_nand2_1",
  "spare_12_10_nor2_2",
  "spare_12_13_a21oi_1",
  "spare_12_21_dfrbp_1",
]

# the ECO adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# hand-off views of the ECO's chip, committed in handoff/2.1 and held equal to the ones that
# make eco-handoff and make eco-masks build
[[rebuilt]]
committed = "handoff/2.1/morioka_irt.lef"
built = "build/eco/handoff/morioka_irt.lef"

[[rebuilt]]
committed = "handoff/2.1/morioka_irt_*.lib"
built = "build/eco/handoff/morioka_irt_*.lib"

[[rebuilt]]
committed = "handoff/2.1/morioka_irt_*.sdc"
built = "build/eco/handoff/morioka_irt_*.sdc"

[[rebuilt]]
committed = "handoff/2.1/morioka_irt_pinout.csv"
built = "build/eco/handoff/morioka_irt_pinout.csv"

[[rebuilt]]
committed = "handoff/2.1/morioka_irt.chains"
built = "build/eco/handoff/morioka_irt.chains"

[[rebuilt]]
committed = "handoff/2.1/morioka_irt.bist"
built = "build/eco/handoff/morioka_irt.bist"

[[rebuilt]]
committed = "handoff/2.1/morioka_irt.spares"
built = "build/eco/handoff/morioka_irt.spares"

[[rebuilt]]
committed = "handoff/2.1/morioka_irt.masks"
built = "build/eco/handoff/morioka_irt.masks"

# The mask comparison must fail on a front-end shape and on a frozen mask's. Each fault plants one
# shape in the copy's ECO GDS, which the comparison then takes as it is (-o).
[[fault]]
name = "eco_front_end_shape"
build = "python3 tests/masks/plant_shape.py --layer 5/0 build/eco/pnr/final.gds build/eco/pnr/final.gds"
command = "make -o build/pnr/final.gds -o build/eco/pnr/final.gds eco-masks"
says = "MASKS FAIL: GatPoly (front-end) changed"
needs = ["build/pnr/final.gds", "build/eco/pnr/final.gds"]

[[fault]]
name = "eco_frozen_mask_shape"
build = "python3 tests/masks/plant_shape.py --layer 126/0 --box 1400 1400 1410 1410 build/eco/pnr/final.gds build/eco/pnr/final.gds"
command = "make -o build/pnr/final.gds -o build/eco/pnr/final.gds eco-masks"
says = "MASKS FAIL: TopMetal1 (frozen) changed"
needs = ["build/pnr/final.gds", "build/eco/pnr/final.gds"]
