include = "signoff/ces_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/ces_top/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/ces_top/base/6_final.odb"
gds = "build/flow/results/sky130hd/ces_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

# MACROS
# The run-time LEF copies carry antenna gate area on every input (made by scripts/sram_views.tcl), and the
# models are quiet behavioural ones.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["model/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["model/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/wmask0", "*u_macro/addr1"]
reason = "the kit's view limits these pins to 0.04 ns, which no cell on the approved list can drive; the flow repairs them to the view's own 0.5 ns default, and sign-off holds them to the SDC's design limit of 1.5 ns"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each taken into its own domain by ces_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["*apb_request", "*core_ack", "*core_ready"]
reason = "four-phase APB request and acknowledge, and the core-ready level, each through its own ces_sync"

[[crossing]]
scheme = "qualified"
from = ["*apb_address", "*apb_write", "*apb_wdata", "*core_rdata", "*core_error"]
reason = "held stable from before the request (write side) or the acknowledge (read side) rises until the other side has seen it"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB accesses are whole words, so the byte bits of the address are ignored"

[[allow]]
what = "constant_output"
names = ["freq_circuit[5]"]
reason = "circuit numbers stay below 32, so bit 5 of the circuit is always low"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after global placement, and scan_out is tied low in the RTL"

# POWER
# Feed points at the west and east ends of the met5 straps. The values are placeholders until the flow's grid gives
# the strap heights.
[power]
sources.VDD = [["met5", 0.0, 13.6], ["met5", 3350.0, 13.6]]
sources.VSS = [["met5", 0.0, 27.2], ["met5", 3350.0, 27.2]]
