# ===========================================================================
# peebles_hist_common.toml : layout, macros and budgets of both speed grades
# ===========================================================================

patience = 3

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

[files]
synth = "build/peebles_hist/synth/synth.v"
def   = "build/peebles_hist/eco/final.def"
gds   = "build/peebles_hist/gds/peebles_hist.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The layout was made with a copy of the kit's LEF that gives each input pin
# an antenna gate area. The bench's own model of the SRAM keeps the kit
# model's timing and reports port activity to the bench, which measures the
# event latency from it.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/peebles_hist/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_model.sv"]

# The SRAM view limits the transition at its address and mask pins to
# 0.04 ns, which no cell of the library can drive. These pins are held to
# the 1.0 ns limit of the constraints instead.
[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "0.04 ns transition limit of the typical-only SRAM view, below any cell's output"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after placement"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*.u_buffer.write_gray*", "u_lane*.u_buffer.read_gray*"]
reason = "Gray pointers of the elastic buffers into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*.u_reset_sync.settled*"]
reason = "released lane reset, sensed by the core through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_lane*.u_buffer.g_entry*.entry*"]
reason = "buffer entries, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request*", "u_ring.acknowledge*", "u_ring.need_config*",
          "u_ring.status_request*", "u_ring.status_acknowledge*"]
reason = "request and acknowledge of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.transfer*"]
reason = "configuration transfer register, held until the acknowledge and read after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.status_transfer*"]
reason = "status transfer register, held until the status acknowledge and read after the synchronized request"

# In shift mode scan_mode bypasses the reset synchronizers, so the reset pins
# drive the resets of their domains directly.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ring_n", "rst_lane*_n"]
modes  = ["shift"]
reason = "reset synchronizers bypassed by scan_mode in shift mode"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n", "rst_lane*_n"]
modes  = ["func"]
reason = "asynchronous reset pins, released through a reset synchronizer in each domain"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# A chip feeds the block at both ends of each met5 strap, where its own
# grid meets the block's west and east edges.
[power]
sources.VDD = [
    ["met5", 10.0,   32.64], ["met5", 3030.0,   32.64],
    ["met5", 10.0,   59.84], ["met5", 3030.0,   59.84],
    ["met5", 10.0,   87.04], ["met5", 3030.0,   87.04],
    ["met5", 10.0,  114.24], ["met5", 3030.0,  114.24],
    ["met5", 10.0,  141.44], ["met5", 3030.0,  141.44],
    ["met5", 10.0,  168.64], ["met5", 3030.0,  168.64],
    ["met5", 10.0,  195.84], ["met5", 3030.0,  195.84],
    ["met5", 10.0,  223.04], ["met5", 3030.0,  223.04],
    ["met5", 10.0,  250.24], ["met5", 3030.0,  250.24],
    ["met5", 10.0,  277.44], ["met5", 3030.0,  277.44],
    ["met5", 10.0,  304.64], ["met5", 3030.0,  304.64],
    ["met5", 10.0,  331.84], ["met5", 3030.0,  331.84],
    ["met5", 10.0,  359.04], ["met5", 3030.0,  359.04],
    ["met5", 10.0,  386.24], ["met5", 3030.0,  386.24],
    ["met5", 10.0,  413.44], ["met5", 3030.0,  413.44],
    ["met5", 10.0,  440.64], ["met5", 3030.0,  440.64],
    ["met5", 10.0,  467.84], ["met5", 3030.0,  467.84],
    ["met5", 10.0,  495.04], ["met5", 3030.0,  495.04],
    ["met5", 10.0,  522.24], ["met5", 3030.0,  522.24],
    ["met5", 10.0,  549.44], ["met5", 3030.0,  549.44],
    ["met5", 10.0,  576.64], ["met5", 3030.0,  576.64],
    ["met5", 10.0,  603.84], ["met5", 3030.0,  603.84],
    ["met5", 10.0,  631.04], ["met5", 3030.0,  631.04],
    ["met5", 10.0,  658.24], ["met5", 3030.0,  658.24],
    ["met5", 10.0,  685.44], ["met5", 3030.0,  685.44],
    ["met5", 10.0,  712.64], ["met5", 3030.0,  712.64],
    ["met5", 10.0,  739.84], ["met5", 3030.0,  739.84],
    ["met5", 10.0,  767.04], ["met5", 3030.0,  767.04],
    ["met5", 10.0,  794.24], ["met5", 3030.0,  794.24],
    ["met5", 10.0,  821.44], ["met5", 3030.0,  821.44],
    ["met5", 10.0,  848.64], ["met5", 3030.0,  848.64],
    ["met5", 10.0,  875.84], ["met5", 3030.0,  875.84],
    ["met5", 10.0,  903.04], ["met5", 3030.0,  903.04],
    ["met5", 10.0,  930.24], ["met5", 3030.0,  930.24],
    ["met5", 10.0,  957.44], ["met5", 3030.0,  957.44],
    ["met5", 10.0,  984.64], ["met5", 3030.0,  984.64],
    ["met5", 10.0, 1011.84], ["met5", 3030.0, 1011.84],
    ["met5", 10.0, 1039.04], ["met5", 3030.0, 1039.04],
    ["met5", 10.0, 1066.24], ["met5", 3030.0, 1066.24],
    ["met5", 10.0, 1093.44], ["met5", 3030.0, 1093.44],
    ["met5", 10.0, 1120.64], ["met5", 3030.0, 1120.64],
    ["met5", 10.0, 1147.84], ["met5", 3030.0, 1147.84],
    ["met5", 10.0, 1175.04], ["met5", 3030.0, 1175.04],
    ["met5", 10.0, 1202.24], ["met5", 3030.0, 1202.24],
    ["met5", 10.0, 1229.44], ["met5", 3030.0, 1229.44],
    ["met5", 10.0, 1256.64], ["met5", 3030.0, 1256.64],
    ["met5", 10.0, 1283.84], ["met5", 3030.0, 1283.84],
    ["met5", 10.0, 1311.04], ["met5", 3030.0, 1311.04],
    ["met5", 10.0, 1338.24], ["met5", 3030.0, 1338.24],
    ["met5", 10.0, 1365.44], ["met5", 3030.0, 1365.44],
    ["met5", 10.0, 1392.64], ["met5", 3030.0, 1392.64],
    ["met5", 10.0, 1419.84], ["met5", 3030.0, 1419.84],
    ["met5", 10.0, 1447.04], ["met5", 3030.0, 1447.04],
    ["met5", 10.0, 1474.24], ["met5", 3030.0, 1474.24],
    ["met5", 10.0, 1501.44], ["met5", 3030.0, 1501.44],
    ["met5", 10.0, 1528.64], ["met5", 3030.0, 1528.64],
    ["met5", 10.0, 1555.84], ["met5", 3030.0, 1555.84],
    ["met5", 10.0, 1583.04], ["met5", 3030.0, 1583.04],
    ["met5", 10.0, 1610.24], ["met5", 3030.0, 1610.24],
    ["met5", 10.0, 1637.44], ["met5", 3030.0, 1637.44],
    ["met5", 10.0, 1664.64], ["met5", 3030.0, 1664.64],
    ["met5", 10.0, 1691.84], ["met5", 3030.0, 1691.84],
    ["met5", 10.0, 1719.04], ["met5", 3030.0, 1719.04],
    ["met5", 10.0, 1746.24], ["met5", 3030.0, 1746.24],
    ["met5", 10.0, 1773.44], ["met5", 3030.0, 1773.44],
    ["met5", 10.0, 1800.64], ["met5", 3030.0, 1800.64],
    ["met5", 10.0, 1827.84], ["met5", 3030.0, 1827.84],
    ["met5", 10.0, 1855.04], ["met5", 3030.0, 1855.04],
    ["met5", 10.0, 1882.24], ["met5", 3030.0, 1882.24],
    ["met5", 10.0, 1909.44], ["met5", 3030.0, 1909.44],
    ["met5", 10.0, 1936.64], ["met5", 3030.0, 1936.64],
    ["met5", 10.0, 1963.84], ["met5", 3030.0, 1963.84],
    ["met5", 10.0, 1991.04], ["met5", 3030.0, 1991.04],
    ["met5", 10.0, 2018.24], ["met5", 3030.0, 2018.24]
]
sources.VSS = [
    ["met5", 10.0,   19.04], ["met5", 3030.0,   19.04],
    ["met5", 10.0,   46.24], ["met5", 3030.0,   46.24],
    ["met5", 10.0,   73.44], ["met5", 3030.0,   73.44],
    ["met5", 10.0,  100.64], ["met5", 3030.0,  100.64],
    ["met5", 10.0,  127.84], ["met5", 3030.0,  127.84],
    ["met5", 10.0,  155.04], ["met5", 3030.0,  155.04],
    ["met5", 10.0,  182.24], ["met5", 3030.0,  182.24],
    ["met5", 10.0,  209.44], ["met5", 3030.0,  209.44],
    ["met5", 10.0,  236.64], ["met5", 3030.0,  236.64],
    ["met5", 10.0,  263.84], ["met5", 3030.0,  263.84],
    ["met5", 10.0,  291.04], ["met5", 3030.0,  291.04],
    ["met5", 10.0,  318.24], ["met5", 3030.0,  318.24],
    ["met5", 10.0,  345.44], ["met5", 3030.0,  345.44],
    ["met5", 10.0,  372.64], ["met5", 3030.0,  372.64],
    ["met5", 10.0,  399.84], ["met5", 3030.0,  399.84],
    ["met5", 10.0,  427.04], ["met5", 3030.0,  427.04],
    ["met5", 10.0,  454.24], ["met5", 3030.0,  454.24],
    ["met5", 10.0,  481.44], ["met5", 3030.0,  481.44],
    ["met5", 10.0,  508.64], ["met5", 3030.0,  508.64],
    ["met5", 10.0,  535.84], ["met5", 3030.0,  535.84],
    ["met5", 10.0,  563.04], ["met5", 3030.0,  563.04],
    ["met5", 10.0,  590.24], ["met5", 3030.0,  590.24],
    ["met5", 10.0,  617.44], ["met5", 3030.0,  617.44],
    ["met5", 10.0,  644.64], ["met5", 3030.0,  644.64],
    ["met5", 10.0,  671.84], ["met5", 3030.0,  671.84],
    ["met5", 10.0,  699.04], ["met5", 3030.0,  699.04],
    ["met5", 10.0,  726.24], ["met5", 3030.0,  726.24],
    ["met5", 10.0,  753.44], ["met5", 3030.0,  753.44],
    ["met5", 10.0,  780.64], ["met5", 3030.0,  780.64],
    ["met5", 10.0,  807.84], ["met5", 3030.0,  807.84],
    ["met5", 10.0,  835.04], ["met5", 3030.0,  835.04],
    ["met5", 10.0,  862.24], ["met5", 3030.0,  862.24],
    ["met5", 10.0,  889.44], ["met5", 3030.0,  889.44],
    ["met5", 10.0,  916.64], ["met5", 3030.0,  916.64],
    ["met5", 10.0,  943.84], ["met5", 3030.0,  943.84],
    ["met5", 10.0,  971.04], ["met5", 3030.0,  971.04],
    ["met5", 10.0,  998.24], ["met5", 3030.0,  998.24],
    ["met5", 10.0, 1025.44], ["met5", 3030.0, 1025.44],
    ["met5", 10.0, 1052.64], ["met5", 3030.0, 1052.64],
    ["met5", 10.0, 1079.84], ["met5", 3030.0, 1079.84],
    ["met5", 10.0, 1107.04], ["met5", 3030.0, 1107.04],
    ["met5", 10.0, 1134.24], ["met5", 3030.0, 1134.24],
    ["met5", 10.0, 1161.44], ["met5", 3030.0, 1161.44],
    ["met5", 10.0, 1188.64], ["met5", 3030.0, 1188.64],
    ["met5", 10.0, 1215.84], ["met5", 3030.0, 1215.84],
    ["met5", 10.0, 1243.04], ["met5", 3030.0, 1243.04],
    ["met5", 10.0, 1270.24], ["met5", 3030.0, 1270.24],
    ["met5", 10.0, 1297.44], ["met5", 3030.0, 1297.44],
    ["met5", 10.0, 1324.64], ["met5", 3030.0, 1324.64],
    ["met5", 10.0, 1351.84], ["met5", 3030.0, 1351.84],
    ["met5", 10.0, 1379.04], ["met5", 3030.0, 1379.04],
    ["met5", 10.0, 1406.24], ["met5", 3030.0, 1406.24],
    ["met5", 10.0, 1433.44], ["met5", 3030.0, 1433.44],
    ["met5", 10.0, 1460.64], ["met5", 3030.0, 1460.64],
    ["met5", 10.0, 1487.84], ["met5", 3030.0, 1487.84],
    ["met5", 10.0, 1515.04], ["met5", 3030.0, 1515.04],
    ["met5", 10.0, 1542.24], ["met5", 3030.0, 1542.24],
    ["met5", 10.0, 1569.44], ["met5", 3030.0, 1569.44],
    ["met5", 10.0, 1596.64], ["met5", 3030.0, 1596.64],
    ["met5", 10.0, 1623.84], ["met5", 3030.0, 1623.84],
    ["met5", 10.0, 1651.04], ["met5", 3030.0, 1651.04],
    ["met5", 10.0, 1678.24], ["met5", 3030.0, 1678.24],
    ["met5", 10.0, 1705.44], ["met5", 3030.0, 1705.44],
    ["met5", 10.0, 1732.64], ["met5", 3030.0, 1732.64],
    ["met5", 10.0, 1759.84], ["met5", 3030.0, 1759.84],
    ["met5", 10.0, 1787.04], ["met5", 3030.0, 1787.04],
    ["met5", 10.0, 1814.24], ["met5", 3030.0, 1814.24],
    ["met5", 10.0, 1841.44], ["met5", 3030.0, 1841.44],
    ["met5", 10.0, 1868.64], ["met5", 3030.0, 1868.64],
    ["met5", 10.0, 1895.84], ["met5", 3030.0, 1895.84],
    ["met5", 10.0, 1923.04], ["met5", 3030.0, 1923.04],
    ["met5", 10.0, 1950.24], ["met5", 3030.0, 1950.24],
    ["met5", 10.0, 1977.44], ["met5", 3030.0, 1977.44],
    ["met5", 10.0, 2004.64], ["met5", 3030.0, 2004.64]
]

# ---------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ---------------------------------------------------------------------------

# Scan ports are timed against their chain's clock at the 40 ns shift period.
[[timing.port]]
name     = ["scan_in*"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_out*"]
output_ns = [0.0, 4.2]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name     = ["lane*_rxd*"]
modes    = ["shift"]
input_ns = [0.0, 6.4]

[[timing.port]]
name      = ["out_*"]
modes     = ["shift"]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = ["ring_*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Every input is driven by a 4x buffer and every output loads 10 fF.
[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10
