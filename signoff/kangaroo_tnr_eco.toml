# Kangaroo-TNR sign-off configuration, ECO revision

include = "signoff/kangaroo_tnr_eco.limits.toml"
design = "build/eco/tree/design.json"

# Tool time-outs
# The layout spans 6.4 mm2 with 42,000 cells and nine SRAMs, so every tool
# gets three times its usual time.
patience = 3

# Modes and their constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/kangaroo_tnr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/kangaroo_tnr.sdc"]

# Layout files of the ECO database
# make eco-synth, eco-layout and eco-views write them; the patched synthesis
# is the netlist that the layout must match.
[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/6_final.odb"
gds = "build/eco/flow/6_final.gds"

# What the ECO keeps from the base database
# The met5 straps of the power grid and the via4 cuts under them are
# compared shape for shape. A rerouted signal net that changes its own
# wiring on met5 or via4 fails the comparison too.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5", "via4"]
except = ["u_apb.control_link*", "u_config.cfg_link*"]
reason = "The two new flops join the clock tree as sinks and change none of its cells. u_apb.control_link hangs on the net of the CONTROL clock gate beside control_history, and u_config.cfg_link on the pix_clk leaf of u_status.flags[0], the register with its clock and reset nearest the middle of its inputs, with its load mux beside it. No signal net's met5 or via4 shapes changed in this layout (make eco-frozen-report, which reads the router's patch shapes too), so no signal net is excepted; every shape on met5 and via4, of the power grid and of every signal net, is compared shape for shape."

# Cells that the ECO adds, moves or resizes, and the latency it must keep
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved + cells_resized"
max = 250

[[goal]]
figure = "bench_latency_cycles"
min = 16
max = 16

# Port budgets in shift mode
# Shift keeps the functional budgets in ns, so that every port stays timed
# against the 50 ns shift clocks.
[[timing.port]]
name = "pix_in_*"
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "mrg_out_*"
modes = ["shift"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "hist_*"
modes = ["shift"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Scan ports: the tester has 40% of the chain clock's period on each side
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.333]
output_ns = [0.0, 5.333]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# SRAM
# The flow's run-time copy of the LEF gives every input pin a gate area, so
# that antenna repair protects the nets that end on the macro.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM's Liberty limits these pins to 0.04 ns, which no cell drives; the SDC holds them to 0.5 ns, the macro's own limit on its data inputs"

# Unused register bits
# No register field lies above bit 27, and unused bits read as 0, as the
# interface specification's Registers section states.
[[allow]]
what = "constant_output"
names = ["apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register has a field in bits 31 to 28, which read as 0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field in bits 31 to 28, so writes to them are dropped"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan replaces every flop by its mux-D scan twin, and the chains are stitched after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through a reset_sync on its own clock"

[[crossing]]
scheme = "other"
from = ["pix_rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so that the pins drive every register's reset; the tester holds them inactive while shifting"

# Configuration, pclk to pix_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.update_request*", "u_apb.clear_request*"]
reason = "four-phase update and status clear requests, through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_apb.control_history*", "u_apb.row_width*", "u_apb.stagger*", "u_apb.ratio*", "u_apb.thresholds*", "u_apb.knee*", "u_apb.slope*", "u_apb.motion_limit*", "u_apb.frame_height*", "u_apb.knot_register*", "u_apb.clear_mask*"]
reason = "held while the request or acknowledge is high, and copied on pix_clk only at a load that follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.control_link*"]
to = ["u_config.cfg_link*"]
reason = "the motion link enable, CONTROL bit 1, held and copied like the other configuration registers"

# Status, pix_clk to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge*", "u_status.clear_done*", "u_status.flags*"]
reason = "update and clear acknowledges and the sticky status flags, through sync_2ff"
