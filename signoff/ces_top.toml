include = "signoff/ces_top.limits.toml"
design = "design.json"
# The flat layout has 90,000 cells on 7.7 mm2, so every tool gets three times its default time.
patience = 3

[vars]
variant = "base"
stage = "6_final"                  # an earlier database (4_cts) for a look at the netlist checks

[files]
synth = "build/flow/results/sky130hd/ces_top/$variant/1_2_yosys.v"
odb = "build/flow/results/sky130hd/ces_top/$variant/$stage.odb"
gds = "build/flow/results/sky130hd/ces_top/$variant/6_final.gds"

# MODES
# In func the tester holds scan_en at 0, so sign-off holds it too: its paths end at every scan flop, and would make
# all of them port registers under the 0.5 ns port-skew limit. Its change between shift and capture is timed in shift.
[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]
vars = { CES_HOLD_SCAN_EN = "1" }

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

# MACROS
# The run-time copies (made by scripts/sram_views.tcl) carry antenna gate area on every input of the LEF, and in the
# Liberty a 0.5 ns transition limit on every input, the view's own default, in place of the 0.04 ns on addr0, wmask0
# and addr1 that no cell on the approved list can drive. The models are quiet behavioural ones.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "build/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
model = ["model/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = "build/flow/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
model = ["model/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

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
# Feed points at the west and east ends of every met5 strap, copied from the power_sources.toml that
# flow/scripts/power_sources.tcl writes for the floorplan of run place-8; a new outline needs a new copy.
[power]
sources.VDD = [["met5", 0.800, 2143.360], ["met5", 3436.780, 2143.360], ["met5", 0.800, 2116.160], ["met5", 3436.780, 2116.160], ["met5", 0.800, 2088.960], ["met5", 3436.780, 2088.960], ["met5", 0.800, 2061.760], ["met5", 3436.780, 2061.760], ["met5", 0.800, 2034.560], ["met5", 3436.780, 2034.560], ["met5", 0.800, 2007.360], ["met5", 3436.780, 2007.360], ["met5", 0.800, 1980.160], ["met5", 3436.780, 1980.160], ["met5", 0.800, 1952.960], ["met5", 3436.780, 1952.960], ["met5", 0.800, 1925.760], ["met5", 3436.780, 1925.760], ["met5", 0.800, 1898.560], ["met5", 3436.780, 1898.560], ["met5", 0.800, 1871.360], ["met5", 3436.780, 1871.360], ["met5", 0.800, 1844.160], ["met5", 3436.780, 1844.160], ["met5", 0.800, 1816.960], ["met5", 3436.780, 1816.960], ["met5", 0.800, 1789.760], ["met5", 3436.780, 1789.760], ["met5", 0.800, 1762.560], ["met5", 3436.780, 1762.560], ["met5", 0.800, 1735.360], ["met5", 3436.780, 1735.360], ["met5", 0.800, 1708.160], ["met5", 3436.780, 1708.160], ["met5", 0.800, 1680.960], ["met5", 3436.780, 1680.960], ["met5", 0.800, 1653.760], ["met5", 3436.780, 1653.760], ["met5", 0.800, 1626.560], ["met5", 3436.780, 1626.560], ["met5", 0.800, 1599.360], ["met5", 3436.780, 1599.360], ["met5", 0.800, 1572.160], ["met5", 3436.780, 1572.160], ["met5", 0.800, 1544.960], ["met5", 3436.780, 1544.960], ["met5", 0.800, 1517.760], ["met5", 3436.780, 1517.760], ["met5", 0.800, 1490.560], ["met5", 3436.780, 1490.560], ["met5", 0.800, 1463.360], ["met5", 3436.780, 1463.360], ["met5", 0.800, 1436.160], ["met5", 3436.780, 1436.160], ["met5", 0.800, 1408.960], ["met5", 3436.780, 1408.960], ["met5", 0.800, 1381.760], ["met5", 3436.780, 1381.760], ["met5", 0.800, 1354.560], ["met5", 3436.780, 1354.560], ["met5", 0.800, 1327.360], ["met5", 3436.780, 1327.360], ["met5", 0.800, 1300.160], ["met5", 3436.780, 1300.160], ["met5", 0.800, 1272.960], ["met5", 3436.780, 1272.960], ["met5", 0.800, 1245.760], ["met5", 3436.780, 1245.760], ["met5", 0.800, 1218.560], ["met5", 3436.780, 1218.560], ["met5", 0.800, 1191.360], ["met5", 3436.780, 1191.360], ["met5", 0.800, 1164.160], ["met5", 3436.780, 1164.160], ["met5", 0.800, 1136.960], ["met5", 3436.780, 1136.960], ["met5", 0.800, 1109.760], ["met5", 3436.780, 1109.760], ["met5", 0.800, 1082.560], ["met5", 3436.780, 1082.560], ["met5", 0.800, 1055.360], ["met5", 3436.780, 1055.360], ["met5", 0.800, 1028.160], ["met5", 3436.780, 1028.160], ["met5", 0.800, 1000.960], ["met5", 3436.780, 1000.960], ["met5", 0.800, 973.760], ["met5", 3436.780, 973.760], ["met5", 0.800, 946.560], ["met5", 3436.780, 946.560], ["met5", 0.800, 919.360], ["met5", 3436.780, 919.360], ["met5", 0.800, 892.160], ["met5", 3436.780, 892.160], ["met5", 0.800, 864.960], ["met5", 3436.780, 864.960], ["met5", 0.800, 837.760], ["met5", 3436.780, 837.760], ["met5", 0.800, 810.560], ["met5", 3436.780, 810.560], ["met5", 0.800, 783.360], ["met5", 3436.780, 783.360], ["met5", 0.800, 756.160], ["met5", 3436.780, 756.160], ["met5", 0.800, 728.960], ["met5", 3436.780, 728.960], ["met5", 0.800, 701.760], ["met5", 3436.780, 701.760], ["met5", 0.800, 674.560], ["met5", 3436.780, 674.560], ["met5", 0.800, 647.360], ["met5", 3436.780, 647.360], ["met5", 0.800, 620.160], ["met5", 3436.780, 620.160], ["met5", 0.800, 592.960], ["met5", 3436.780, 592.960], ["met5", 0.800, 565.760], ["met5", 3436.780, 565.760], ["met5", 0.800, 538.560], ["met5", 3436.780, 538.560], ["met5", 0.800, 511.360], ["met5", 3436.780, 511.360], ["met5", 0.800, 484.160], ["met5", 3436.780, 484.160], ["met5", 0.800, 456.960], ["met5", 3436.780, 456.960], ["met5", 0.800, 429.760], ["met5", 3436.780, 429.760], ["met5", 0.800, 402.560], ["met5", 3436.780, 402.560], ["met5", 0.800, 375.360], ["met5", 3436.780, 375.360], ["met5", 0.800, 348.160], ["met5", 3436.780, 348.160], ["met5", 0.800, 320.960], ["met5", 3436.780, 320.960], ["met5", 0.800, 293.760], ["met5", 3436.780, 293.760], ["met5", 0.800, 266.560], ["met5", 3436.780, 266.560], ["met5", 0.800, 239.360], ["met5", 3436.780, 239.360], ["met5", 0.800, 212.160], ["met5", 3436.780, 212.160], ["met5", 0.800, 184.960], ["met5", 3436.780, 184.960], ["met5", 0.800, 157.760], ["met5", 3436.780, 157.760], ["met5", 0.800, 130.560], ["met5", 3436.780, 130.560], ["met5", 0.800, 103.360], ["met5", 3436.780, 103.360], ["met5", 0.800, 76.160], ["met5", 3436.780, 76.160], ["met5", 0.800, 48.960], ["met5", 3436.780, 48.960]]
sources.VSS = [["met5", 0.800, 2129.760], ["met5", 3436.780, 2129.760], ["met5", 0.800, 2102.560], ["met5", 3436.780, 2102.560], ["met5", 0.800, 2075.360], ["met5", 3436.780, 2075.360], ["met5", 0.800, 2048.160], ["met5", 3436.780, 2048.160], ["met5", 0.800, 2020.960], ["met5", 3436.780, 2020.960], ["met5", 0.800, 1993.760], ["met5", 3436.780, 1993.760], ["met5", 0.800, 1966.560], ["met5", 3436.780, 1966.560], ["met5", 0.800, 1939.360], ["met5", 3436.780, 1939.360], ["met5", 0.800, 1912.160], ["met5", 3436.780, 1912.160], ["met5", 0.800, 1884.960], ["met5", 3436.780, 1884.960], ["met5", 0.800, 1857.760], ["met5", 3436.780, 1857.760], ["met5", 0.800, 1830.560], ["met5", 3436.780, 1830.560], ["met5", 0.800, 1803.360], ["met5", 3436.780, 1803.360], ["met5", 0.800, 1776.160], ["met5", 3436.780, 1776.160], ["met5", 0.800, 1748.960], ["met5", 3436.780, 1748.960], ["met5", 0.800, 1721.760], ["met5", 3436.780, 1721.760], ["met5", 0.800, 1694.560], ["met5", 3436.780, 1694.560], ["met5", 0.800, 1667.360], ["met5", 3436.780, 1667.360], ["met5", 0.800, 1640.160], ["met5", 3436.780, 1640.160], ["met5", 0.800, 1612.960], ["met5", 3436.780, 1612.960], ["met5", 0.800, 1585.760], ["met5", 3436.780, 1585.760], ["met5", 0.800, 1558.560], ["met5", 3436.780, 1558.560], ["met5", 0.800, 1531.360], ["met5", 3436.780, 1531.360], ["met5", 0.800, 1504.160], ["met5", 3436.780, 1504.160], ["met5", 0.800, 1476.960], ["met5", 3436.780, 1476.960], ["met5", 0.800, 1449.760], ["met5", 3436.780, 1449.760], ["met5", 0.800, 1422.560], ["met5", 3436.780, 1422.560], ["met5", 0.800, 1395.360], ["met5", 3436.780, 1395.360], ["met5", 0.800, 1368.160], ["met5", 3436.780, 1368.160], ["met5", 0.800, 1340.960], ["met5", 3436.780, 1340.960], ["met5", 0.800, 1313.760], ["met5", 3436.780, 1313.760], ["met5", 0.800, 1286.560], ["met5", 3436.780, 1286.560], ["met5", 0.800, 1259.360], ["met5", 3436.780, 1259.360], ["met5", 0.800, 1232.160], ["met5", 3436.780, 1232.160], ["met5", 0.800, 1204.960], ["met5", 3436.780, 1204.960], ["met5", 0.800, 1177.760], ["met5", 3436.780, 1177.760], ["met5", 0.800, 1150.560], ["met5", 3436.780, 1150.560], ["met5", 0.800, 1123.360], ["met5", 3436.780, 1123.360], ["met5", 0.800, 1096.160], ["met5", 3436.780, 1096.160], ["met5", 0.800, 1068.960], ["met5", 3436.780, 1068.960], ["met5", 0.800, 1041.760], ["met5", 3436.780, 1041.760], ["met5", 0.800, 1014.560], ["met5", 3436.780, 1014.560], ["met5", 0.800, 987.360], ["met5", 3436.780, 987.360], ["met5", 0.800, 960.160], ["met5", 3436.780, 960.160], ["met5", 0.800, 932.960], ["met5", 3436.780, 932.960], ["met5", 0.800, 905.760], ["met5", 3436.780, 905.760], ["met5", 0.800, 878.560], ["met5", 3436.780, 878.560], ["met5", 0.800, 851.360], ["met5", 3436.780, 851.360], ["met5", 0.800, 824.160], ["met5", 3436.780, 824.160], ["met5", 0.800, 796.960], ["met5", 3436.780, 796.960], ["met5", 0.800, 769.760], ["met5", 3436.780, 769.760], ["met5", 0.800, 742.560], ["met5", 3436.780, 742.560], ["met5", 0.800, 715.360], ["met5", 3436.780, 715.360], ["met5", 0.800, 688.160], ["met5", 3436.780, 688.160], ["met5", 0.800, 660.960], ["met5", 3436.780, 660.960], ["met5", 0.800, 633.760], ["met5", 3436.780, 633.760], ["met5", 0.800, 606.560], ["met5", 3436.780, 606.560], ["met5", 0.800, 579.360], ["met5", 3436.780, 579.360], ["met5", 0.800, 552.160], ["met5", 3436.780, 552.160], ["met5", 0.800, 524.960], ["met5", 3436.780, 524.960], ["met5", 0.800, 497.760], ["met5", 3436.780, 497.760], ["met5", 0.800, 470.560], ["met5", 3436.780, 470.560], ["met5", 0.800, 443.360], ["met5", 3436.780, 443.360], ["met5", 0.800, 416.160], ["met5", 3436.780, 416.160], ["met5", 0.800, 388.960], ["met5", 3436.780, 388.960], ["met5", 0.800, 361.760], ["met5", 3436.780, 361.760], ["met5", 0.800, 334.560], ["met5", 3436.780, 334.560], ["met5", 0.800, 307.360], ["met5", 3436.780, 307.360], ["met5", 0.800, 280.160], ["met5", 3436.780, 280.160], ["met5", 0.800, 252.960], ["met5", 3436.780, 252.960], ["met5", 0.800, 225.760], ["met5", 3436.780, 225.760], ["met5", 0.800, 198.560], ["met5", 3436.780, 198.560], ["met5", 0.800, 171.360], ["met5", 3436.780, 171.360], ["met5", 0.800, 144.160], ["met5", 3436.780, 144.160], ["met5", 0.800, 116.960], ["met5", 3436.780, 116.960], ["met5", 0.800, 89.760], ["met5", 3436.780, 89.760], ["met5", 0.800, 62.560], ["met5", 3436.780, 62.560], ["met5", 0.800, 35.360], ["met5", 3436.780, 35.360]]
