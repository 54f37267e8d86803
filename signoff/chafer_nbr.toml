include = "signoff/chafer_nbr.limits.toml"
design = "design.json"

[vars]
results = "build/flow/results/sky130hd/chafer_nbr/base"
macro_views = "build/flow/macros"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the specification budgets the scan pins only in shift, and they take the channel's figures in func
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

# reassembly SRAM, with the flow's run-time views
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$macro_views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "$macro_views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns, its largest characterized slew, which no sky130hd driver gives at ss, so the SDC's max transition of 0.75 ns holds them instead"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "stka_rst_n", "stkb_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through nbr_reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "stka_rst_n", "stkb_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses every nbr_reset_sync, so the pins drive the domain resets directly and are timed against scan_clk"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last register of a chain drives scan_out, which is timed against core_clk in func but never sampled while scan_en is low"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["*meta_q*"]
reason = "Gray pointers, Gray counters, reset levels and handshake requests and acknowledges, each through the two stages of nbr_sync"

[[crossing]]
scheme = "qualified"
from = ["g_port*u_gbx_rd*", "g_port*u_gbx_wr*"]
reason = "gearbox entries, written before the Gray write pointer moves and read through the entry select that its synchronized copy qualifies"

[[crossing]]
scheme = "qualified"
from = ["u_ring*"]
reason = "configuration copies held in the ring domain while the destination's request is pending, loaded on the synchronized request"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces registers with scan flops and stitches the chains after synthesis"

# static drop, fed at the west and east ends of every met5 strap
# the points are the strap ends of the flow's grid on the 2806.92 by 2165.12 um die (straps at a 27.2 um pitch,
# VSS from y = 27.2 and VDD from y = 40.8), and they must be written again if the die or the grid changes.
[power]
sources.VDD = [
  ["met5", 0.80, 40.8], ["met5", 2806.12, 40.8], ["met5", 0.80, 68.0], ["met5", 2806.12, 68.0],
  ["met5", 0.80, 95.2], ["met5", 2806.12, 95.2], ["met5", 0.80, 122.4], ["met5", 2806.12, 122.4],
  ["met5", 0.80, 149.6], ["met5", 2806.12, 149.6], ["met5", 0.80, 176.8], ["met5", 2806.12, 176.8],
  ["met5", 0.80, 204.0], ["met5", 2806.12, 204.0], ["met5", 0.80, 231.2], ["met5", 2806.12, 231.2],
  ["met5", 0.80, 258.4], ["met5", 2806.12, 258.4], ["met5", 0.80, 285.6], ["met5", 2806.12, 285.6],
  ["met5", 0.80, 312.8], ["met5", 2806.12, 312.8], ["met5", 0.80, 340.0], ["met5", 2806.12, 340.0],
  ["met5", 0.80, 367.2], ["met5", 2806.12, 367.2], ["met5", 0.80, 394.4], ["met5", 2806.12, 394.4],
  ["met5", 0.80, 421.6], ["met5", 2806.12, 421.6], ["met5", 0.80, 448.8], ["met5", 2806.12, 448.8],
  ["met5", 0.80, 476.0], ["met5", 2806.12, 476.0], ["met5", 0.80, 503.2], ["met5", 2806.12, 503.2],
  ["met5", 0.80, 530.4], ["met5", 2806.12, 530.4], ["met5", 0.80, 557.6], ["met5", 2806.12, 557.6],
  ["met5", 0.80, 584.8], ["met5", 2806.12, 584.8], ["met5", 0.80, 612.0], ["met5", 2806.12, 612.0],
  ["met5", 0.80, 639.2], ["met5", 2806.12, 639.2], ["met5", 0.80, 666.4], ["met5", 2806.12, 666.4],
  ["met5", 0.80, 693.6], ["met5", 2806.12, 693.6], ["met5", 0.80, 720.8], ["met5", 2806.12, 720.8],
  ["met5", 0.80, 748.0], ["met5", 2806.12, 748.0], ["met5", 0.80, 775.2], ["met5", 2806.12, 775.2],
  ["met5", 0.80, 802.4], ["met5", 2806.12, 802.4], ["met5", 0.80, 829.6], ["met5", 2806.12, 829.6],
  ["met5", 0.80, 856.8], ["met5", 2806.12, 856.8], ["met5", 0.80, 884.0], ["met5", 2806.12, 884.0],
  ["met5", 0.80, 911.2], ["met5", 2806.12, 911.2], ["met5", 0.80, 938.4], ["met5", 2806.12, 938.4],
  ["met5", 0.80, 965.6], ["met5", 2806.12, 965.6], ["met5", 0.80, 992.8], ["met5", 2806.12, 992.8],
  ["met5", 0.80, 1020.0], ["met5", 2806.12, 1020.0], ["met5", 0.80, 1047.2], ["met5", 2806.12, 1047.2],
  ["met5", 0.80, 1074.4], ["met5", 2806.12, 1074.4], ["met5", 0.80, 1101.6], ["met5", 2806.12, 1101.6],
  ["met5", 0.80, 1128.8], ["met5", 2806.12, 1128.8], ["met5", 0.80, 1156.0], ["met5", 2806.12, 1156.0],
  ["met5", 0.80, 1183.2], ["met5", 2806.12, 1183.2], ["met5", 0.80, 1210.4], ["met5", 2806.12, 1210.4],
  ["met5", 0.80, 1237.6], ["met5", 2806.12, 1237.6], ["met5", 0.80, 1264.8], ["met5", 2806.12, 1264.8],
  ["met5", 0.80, 1292.0], ["met5", 2806.12, 1292.0], ["met5", 0.80, 1319.2], ["met5", 2806.12, 1319.2],
  ["met5", 0.80, 1346.4], ["met5", 2806.12, 1346.4], ["met5", 0.80, 1373.6], ["met5", 2806.12, 1373.6],
  ["met5", 0.80, 1400.8], ["met5", 2806.12, 1400.8], ["met5", 0.80, 1428.0], ["met5", 2806.12, 1428.0],
  ["met5", 0.80, 1455.2], ["met5", 2806.12, 1455.2], ["met5", 0.80, 1482.4], ["met5", 2806.12, 1482.4],
  ["met5", 0.80, 1509.6], ["met5", 2806.12, 1509.6], ["met5", 0.80, 1536.8], ["met5", 2806.12, 1536.8],
  ["met5", 0.80, 1564.0], ["met5", 2806.12, 1564.0], ["met5", 0.80, 1591.2], ["met5", 2806.12, 1591.2],
  ["met5", 0.80, 1618.4], ["met5", 2806.12, 1618.4], ["met5", 0.80, 1645.6], ["met5", 2806.12, 1645.6],
  ["met5", 0.80, 1672.8], ["met5", 2806.12, 1672.8], ["met5", 0.80, 1700.0], ["met5", 2806.12, 1700.0],
  ["met5", 0.80, 1727.2], ["met5", 2806.12, 1727.2], ["met5", 0.80, 1754.4], ["met5", 2806.12, 1754.4],
  ["met5", 0.80, 1781.6], ["met5", 2806.12, 1781.6], ["met5", 0.80, 1808.8], ["met5", 2806.12, 1808.8],
  ["met5", 0.80, 1836.0], ["met5", 2806.12, 1836.0], ["met5", 0.80, 1863.2], ["met5", 2806.12, 1863.2],
  ["met5", 0.80, 1890.4], ["met5", 2806.12, 1890.4], ["met5", 0.80, 1917.6], ["met5", 2806.12, 1917.6],
  ["met5", 0.80, 1944.8], ["met5", 2806.12, 1944.8], ["met5", 0.80, 1972.0], ["met5", 2806.12, 1972.0],
  ["met5", 0.80, 1999.2], ["met5", 2806.12, 1999.2], ["met5", 0.80, 2026.4], ["met5", 2806.12, 2026.4],
  ["met5", 0.80, 2053.6], ["met5", 2806.12, 2053.6], ["met5", 0.80, 2080.8], ["met5", 2806.12, 2080.8],
  ["met5", 0.80, 2108.0], ["met5", 2806.12, 2108.0], ["met5", 0.80, 2135.2], ["met5", 2806.12, 2135.2]
]
sources.VSS = [
  ["met5", 0.80, 27.2], ["met5", 2806.12, 27.2], ["met5", 0.80, 54.4], ["met5", 2806.12, 54.4],
  ["met5", 0.80, 81.6], ["met5", 2806.12, 81.6], ["met5", 0.80, 108.8], ["met5", 2806.12, 108.8],
  ["met5", 0.80, 136.0], ["met5", 2806.12, 136.0], ["met5", 0.80, 163.2], ["met5", 2806.12, 163.2],
  ["met5", 0.80, 190.4], ["met5", 2806.12, 190.4], ["met5", 0.80, 217.6], ["met5", 2806.12, 217.6],
  ["met5", 0.80, 244.8], ["met5", 2806.12, 244.8], ["met5", 0.80, 272.0], ["met5", 2806.12, 272.0],
  ["met5", 0.80, 299.2], ["met5", 2806.12, 299.2], ["met5", 0.80, 326.4], ["met5", 2806.12, 326.4],
  ["met5", 0.80, 353.6], ["met5", 2806.12, 353.6], ["met5", 0.80, 380.8], ["met5", 2806.12, 380.8],
  ["met5", 0.80, 408.0], ["met5", 2806.12, 408.0], ["met5", 0.80, 435.2], ["met5", 2806.12, 435.2],
  ["met5", 0.80, 462.4], ["met5", 2806.12, 462.4], ["met5", 0.80, 489.6], ["met5", 2806.12, 489.6],
  ["met5", 0.80, 516.8], ["met5", 2806.12, 516.8], ["met5", 0.80, 544.0], ["met5", 2806.12, 544.0],
  ["met5", 0.80, 571.2], ["met5", 2806.12, 571.2], ["met5", 0.80, 598.4], ["met5", 2806.12, 598.4],
  ["met5", 0.80, 625.6], ["met5", 2806.12, 625.6], ["met5", 0.80, 652.8], ["met5", 2806.12, 652.8],
  ["met5", 0.80, 680.0], ["met5", 2806.12, 680.0], ["met5", 0.80, 707.2], ["met5", 2806.12, 707.2],
  ["met5", 0.80, 734.4], ["met5", 2806.12, 734.4], ["met5", 0.80, 761.6], ["met5", 2806.12, 761.6],
  ["met5", 0.80, 788.8], ["met5", 2806.12, 788.8], ["met5", 0.80, 816.0], ["met5", 2806.12, 816.0],
  ["met5", 0.80, 843.2], ["met5", 2806.12, 843.2], ["met5", 0.80, 870.4], ["met5", 2806.12, 870.4],
  ["met5", 0.80, 897.6], ["met5", 2806.12, 897.6], ["met5", 0.80, 924.8], ["met5", 2806.12, 924.8],
  ["met5", 0.80, 952.0], ["met5", 2806.12, 952.0], ["met5", 0.80, 979.2], ["met5", 2806.12, 979.2],
  ["met5", 0.80, 1006.4], ["met5", 2806.12, 1006.4], ["met5", 0.80, 1033.6], ["met5", 2806.12, 1033.6],
  ["met5", 0.80, 1060.8], ["met5", 2806.12, 1060.8], ["met5", 0.80, 1088.0], ["met5", 2806.12, 1088.0],
  ["met5", 0.80, 1115.2], ["met5", 2806.12, 1115.2], ["met5", 0.80, 1142.4], ["met5", 2806.12, 1142.4],
  ["met5", 0.80, 1169.6], ["met5", 2806.12, 1169.6], ["met5", 0.80, 1196.8], ["met5", 2806.12, 1196.8],
  ["met5", 0.80, 1224.0], ["met5", 2806.12, 1224.0], ["met5", 0.80, 1251.2], ["met5", 2806.12, 1251.2],
  ["met5", 0.80, 1278.4], ["met5", 2806.12, 1278.4], ["met5", 0.80, 1305.6], ["met5", 2806.12, 1305.6],
  ["met5", 0.80, 1332.8], ["met5", 2806.12, 1332.8], ["met5", 0.80, 1360.0], ["met5", 2806.12, 1360.0],
  ["met5", 0.80, 1387.2], ["met5", 2806.12, 1387.2], ["met5", 0.80, 1414.4], ["met5", 2806.12, 1414.4],
  ["met5", 0.80, 1441.6], ["met5", 2806.12, 1441.6], ["met5", 0.80, 1468.8], ["met5", 2806.12, 1468.8],
  ["met5", 0.80, 1496.0], ["met5", 2806.12, 1496.0], ["met5", 0.80, 1523.2], ["met5", 2806.12, 1523.2],
  ["met5", 0.80, 1550.4], ["met5", 2806.12, 1550.4], ["met5", 0.80, 1577.6], ["met5", 2806.12, 1577.6],
  ["met5", 0.80, 1604.8], ["met5", 2806.12, 1604.8], ["met5", 0.80, 1632.0], ["met5", 2806.12, 1632.0],
  ["met5", 0.80, 1659.2], ["met5", 2806.12, 1659.2], ["met5", 0.80, 1686.4], ["met5", 2806.12, 1686.4],
  ["met5", 0.80, 1713.6], ["met5", 2806.12, 1713.6], ["met5", 0.80, 1740.8], ["met5", 2806.12, 1740.8],
  ["met5", 0.80, 1768.0], ["met5", 2806.12, 1768.0], ["met5", 0.80, 1795.2], ["met5", 2806.12, 1795.2],
  ["met5", 0.80, 1822.4], ["met5", 2806.12, 1822.4], ["met5", 0.80, 1849.6], ["met5", 2806.12, 1849.6],
  ["met5", 0.80, 1876.8], ["met5", 2806.12, 1876.8], ["met5", 0.80, 1904.0], ["met5", 2806.12, 1904.0],
  ["met5", 0.80, 1931.2], ["met5", 2806.12, 1931.2], ["met5", 0.80, 1958.4], ["met5", 2806.12, 1958.4],
  ["met5", 0.80, 1985.6], ["met5", 2806.12, 1985.6], ["met5", 0.80, 2012.8], ["met5", 2806.12, 2012.8],
  ["met5", 0.80, 2040.0], ["met5", 2806.12, 2040.0], ["met5", 0.80, 2067.2], ["met5", 2806.12, 2067.2],
  ["met5", 0.80, 2094.4], ["met5", 2806.12, 2094.4], ["met5", 0.80, 2121.6], ["met5", 2806.12, 2121.6],
  ["met5", 0.80, 2148.8], ["met5", 2806.12, 2148.8]
]
