include = "signoff/icn_top.limits.toml"
design = "design.json"

[vars]
top_build = "build/icn_top"
tile_build = "build/icn_tile"
tile_views = "build/icn_tile/abstract"

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

[[macro]]
name = "icn_tile"
lef = "$tile_views/icn_tile.lef"
gds = "$tile_build/6_final.gds"
lib = { slow = "$tile_views/icn_tile_slow.lib", typical = "$tile_views/icn_tile_typical.lib", fast = "$tile_views/icn_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/icn_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icn_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after synthesis, and the RTL ties the scan outputs low"

# word addresses
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB transfers are whole words, so the byte address bits are not decoded"

# clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_config.acknowledge", "reset_top_q"]
reason = "the register access request and acknowledge, and the main reset state into the APB side, each pass a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously at their own synchronizers and release through them"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_addr", "u_apb.request_wdata", "u_apb.request_write"]
reason = "address, data and direction stay unchanged from the request until its acknowledge returns, and the clk side loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.response_rdata"]
reason = "read data stays unchanged from the acknowledge until the next request, and the APB side loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["u_tile_*.scan_out"]
modes = ["func"]
reason = "in the functional mode scan_en holds each tile's scan output low, so the top's scan outputs are constant"

# feed points under the bumps, written by scripts/bump_map.tcl
[power]
sources.VDD = [
  ["M9", 47.000, 34.505], ["M9", 47.000, 44.505], ["M9", 37.000, 34.505], ["M9", 37.000, 44.505],
  ["M9", 147.000, 34.505], ["M9", 147.000, 44.505], ["M9", 137.000, 34.505], ["M9", 137.000, 44.505],
  ["M9", 247.000, 34.505], ["M9", 247.000, 44.505], ["M9", 237.000, 34.505], ["M9", 237.000, 44.505],
  ["M9", 347.000, 34.505], ["M9", 347.000, 44.505], ["M9", 337.000, 34.505], ["M9", 337.000, 44.505],
  ["M9", 447.000, 34.505], ["M9", 447.000, 44.505], ["M9", 437.000, 34.505], ["M9", 437.000, 44.505],
  ["M9", 547.000, 34.505], ["M9", 547.000, 44.505], ["M9", 537.000, 34.505], ["M9", 537.000, 44.505],
  ["M9", 647.000, 34.505], ["M9", 647.000, 44.505], ["M9", 637.000, 34.505], ["M9", 637.000, 44.505],
  ["M9", 747.000, 34.505], ["M9", 747.000, 44.505], ["M9", 737.000, 34.505], ["M9", 737.000, 44.505],
  ["M9", 847.000, 34.505], ["M9", 847.000, 44.505], ["M9", 837.000, 34.505], ["M9", 837.000, 44.505],
  ["M9", 947.000, 34.505], ["M9", 947.000, 44.505], ["M9", 937.000, 34.505], ["M9", 937.000, 44.505],
  ["M9", 1047.000, 34.505], ["M9", 1047.000, 44.505], ["M9", 1037.000, 34.505], ["M9", 1037.000, 44.505],
  ["M9", 1147.000, 34.505], ["M9", 1147.000, 44.505], ["M9", 1137.000, 34.505], ["M9", 1137.000, 44.505],
  ["M9", 1247.000, 34.505], ["M9", 1247.000, 44.505], ["M9", 1237.000, 34.505], ["M9", 1237.000, 44.505],
  ["M9", 1347.000, 34.505], ["M9", 1347.000, 44.505], ["M9", 1337.000, 34.505], ["M9", 1337.000, 44.505],
  ["M9", 1447.000, 34.505], ["M9", 1447.000, 44.505], ["M9", 1437.000, 34.505], ["M9", 1437.000, 44.505],
  ["M9", 1547.000, 34.505], ["M9", 1547.000, 44.505], ["M9", 1537.000, 34.505], ["M9", 1537.000, 44.505],
  ["M9", 1647.000, 34.505], ["M9", 1647.000, 44.505], ["M9", 1637.000, 34.505], ["M9", 1637.000, 44.505],
  ["M9", 1747.000, 34.505], ["M9", 1747.000, 44.505], ["M9", 1737.000, 34.505], ["M9", 1737.000, 44.505],
  ["M9", 1847.000, 34.505], ["M9", 1847.000, 44.505], ["M9", 1837.000, 34.505], ["M9", 1837.000, 44.505],
  ["M9", 1947.000, 34.505], ["M9", 1947.000, 44.505], ["M9", 1937.000, 34.505], ["M9", 1937.000, 44.505],
  ["M9", 97.000, 84.505], ["M9", 97.000, 94.505], ["M9", 87.000, 84.505], ["M9", 87.000, 94.505],
  ["M9", 197.000, 84.505], ["M9", 197.000, 94.505], ["M9", 187.000, 84.505], ["M9", 187.000, 94.505],
  ["M9", 297.000, 84.505], ["M9", 297.000, 94.505], ["M9", 287.000, 84.505], ["M9", 287.000, 94.505],
  ["M9", 397.000, 84.505], ["M9", 397.000, 94.505], ["M9", 387.000, 84.505], ["M9", 387.000, 94.505],
  ["M9", 497.000, 84.505], ["M9", 497.000, 94.505], ["M9", 487.000, 84.505], ["M9", 487.000, 94.505],
  ["M9", 597.000, 84.505], ["M9", 597.000, 94.505], ["M9", 587.000, 84.505], ["M9", 587.000, 94.505],
  ["M9", 697.000, 84.505], ["M9", 697.000, 94.505], ["M9", 687.000, 84.505], ["M9", 687.000, 94.505],
  ["M9", 797.000, 84.505], ["M9", 797.000, 94.505], ["M9", 787.000, 84.505], ["M9", 787.000, 94.505],
  ["M9", 897.000, 84.505], ["M9", 897.000, 94.505], ["M9", 887.000, 84.505], ["M9", 887.000, 94.505],
  ["M9", 997.000, 84.505], ["M9", 997.000, 94.505], ["M9", 987.000, 84.505], ["M9", 987.000, 94.505],
  ["M9", 1097.000, 84.505], ["M9", 1097.000, 94.505], ["M9", 1087.000, 84.505], ["M9", 1087.000, 94.505],
  ["M9", 1197.000, 84.505], ["M9", 1197.000, 94.505], ["M9", 1187.000, 84.505], ["M9", 1187.000, 94.505],
  ["M9", 1297.000, 84.505], ["M9", 1297.000, 94.505], ["M9", 1287.000, 84.505], ["M9", 1287.000, 94.505],
  ["M9", 1397.000, 84.505], ["M9", 1397.000, 94.505], ["M9", 1387.000, 84.505], ["M9", 1387.000, 94.505],
  ["M9", 1497.000, 84.505], ["M9", 1497.000, 94.505], ["M9", 1487.000, 84.505], ["M9", 1487.000, 94.505],
  ["M9", 1597.000, 84.505], ["M9", 1597.000, 94.505], ["M9", 1587.000, 84.505], ["M9", 1587.000, 94.505],
  ["M9", 1697.000, 84.505], ["M9", 1697.000, 94.505], ["M9", 1687.000, 84.505], ["M9", 1687.000, 94.505],
  ["M9", 1797.000, 84.505], ["M9", 1797.000, 94.505], ["M9", 1787.000, 84.505], ["M9", 1787.000, 94.505],
  ["M9", 1897.000, 84.505], ["M9", 1897.000, 94.505], ["M9", 1887.000, 84.505], ["M9", 1887.000, 94.505],
  ["M9", 47.000, 134.505], ["M9", 47.000, 144.505], ["M9", 37.000, 134.505], ["M9", 37.000, 144.505],
  ["M9", 147.000, 134.505], ["M9", 147.000, 144.505], ["M9", 137.000, 134.505], ["M9", 137.000, 144.505],
  ["M9", 247.000, 134.505], ["M9", 247.000, 144.505], ["M9", 237.000, 134.505], ["M9", 237.000, 144.505],
  ["M9", 347.000, 134.505], ["M9", 347.000, 144.505], ["M9", 337.000, 134.505], ["M9", 337.000, 144.505],
  ["M9", 447.000, 134.505], ["M9", 447.000, 144.505], ["M9", 437.000, 134.505], ["M9", 437.000, 144.505],
  ["M9", 547.000, 134.505], ["M9", 547.000, 144.505], ["M9", 537.000, 134.505], ["M9", 537.000, 144.505],
  ["M9", 647.000, 134.505], ["M9", 647.000, 144.505], ["M9", 637.000, 134.505], ["M9", 637.000, 144.505],
  ["M9", 747.000, 134.505], ["M9", 747.000, 144.505], ["M9", 737.000, 134.505], ["M9", 737.000, 144.505],
  ["M9", 847.000, 134.505], ["M9", 847.000, 144.505], ["M9", 837.000, 134.505], ["M9", 837.000, 144.505],
  ["M9", 947.000, 134.505], ["M9", 947.000, 144.505], ["M9", 937.000, 134.505], ["M9", 937.000, 144.505],
  ["M9", 1047.000, 134.505], ["M9", 1047.000, 144.505], ["M9", 1037.000, 134.505], ["M9", 1037.000, 144.505],
  ["M9", 1147.000, 134.505], ["M9", 1147.000, 144.505], ["M9", 1137.000, 134.505], ["M9", 1137.000, 144.505],
  ["M9", 1247.000, 134.505], ["M9", 1247.000, 144.505], ["M9", 1237.000, 134.505], ["M9", 1237.000, 144.505],
  ["M9", 1347.000, 134.505], ["M9", 1347.000, 144.505], ["M9", 1337.000, 134.505], ["M9", 1337.000, 144.505],
  ["M9", 1447.000, 134.505], ["M9", 1447.000, 144.505], ["M9", 1437.000, 134.505], ["M9", 1437.000, 144.505],
  ["M9", 1547.000, 134.505], ["M9", 1547.000, 144.505], ["M9", 1537.000, 134.505], ["M9", 1537.000, 144.505],
  ["M9", 1647.000, 134.505], ["M9", 1647.000, 144.505], ["M9", 1637.000, 134.505], ["M9", 1637.000, 144.505],
  ["M9", 1747.000, 134.505], ["M9", 1747.000, 144.505], ["M9", 1737.000, 134.505], ["M9", 1737.000, 144.505],
  ["M9", 1847.000, 134.505], ["M9", 1847.000, 144.505], ["M9", 1837.000, 134.505], ["M9", 1837.000, 144.505],
  ["M9", 1947.000, 134.505], ["M9", 1947.000, 144.505], ["M9", 1937.000, 134.505], ["M9", 1937.000, 144.505],
]
sources.VSS = [
  ["M9", 102.000, 34.505], ["M9", 102.000, 44.505], ["M9", 92.000, 34.505], ["M9", 92.000, 44.505],
  ["M9", 202.000, 34.505], ["M9", 202.000, 44.505], ["M9", 192.000, 34.505], ["M9", 192.000, 44.505],
  ["M9", 302.000, 34.505], ["M9", 302.000, 44.505], ["M9", 292.000, 34.505], ["M9", 292.000, 44.505],
  ["M9", 402.000, 34.505], ["M9", 402.000, 44.505], ["M9", 392.000, 34.505], ["M9", 392.000, 44.505],
  ["M9", 502.000, 34.505], ["M9", 502.000, 44.505], ["M9", 492.000, 34.505], ["M9", 492.000, 44.505],
  ["M9", 602.000, 34.505], ["M9", 602.000, 44.505], ["M9", 592.000, 34.505], ["M9", 592.000, 44.505],
  ["M9", 702.000, 34.505], ["M9", 702.000, 44.505], ["M9", 692.000, 34.505], ["M9", 692.000, 44.505],
  ["M9", 802.000, 34.505], ["M9", 802.000, 44.505], ["M9", 792.000, 34.505], ["M9", 792.000, 44.505],
  ["M9", 902.000, 34.505], ["M9", 902.000, 44.505], ["M9", 892.000, 34.505], ["M9", 892.000, 44.505],
  ["M9", 1002.000, 34.505], ["M9", 1002.000, 44.505], ["M9", 992.000, 34.505], ["M9", 992.000, 44.505],
  ["M9", 1102.000, 34.505], ["M9", 1102.000, 44.505], ["M9", 1092.000, 34.505], ["M9", 1092.000, 44.505],
  ["M9", 1202.000, 34.505], ["M9", 1202.000, 44.505], ["M9", 1192.000, 34.505], ["M9", 1192.000, 44.505],
  ["M9", 1302.000, 34.505], ["M9", 1302.000, 44.505], ["M9", 1292.000, 34.505], ["M9", 1292.000, 44.505],
  ["M9", 1402.000, 34.505], ["M9", 1402.000, 44.505], ["M9", 1392.000, 34.505], ["M9", 1392.000, 44.505],
  ["M9", 1502.000, 34.505], ["M9", 1502.000, 44.505], ["M9", 1492.000, 34.505], ["M9", 1492.000, 44.505],
  ["M9", 1602.000, 34.505], ["M9", 1602.000, 44.505], ["M9", 1592.000, 34.505], ["M9", 1592.000, 44.505],
  ["M9", 1702.000, 34.505], ["M9", 1702.000, 44.505], ["M9", 1692.000, 34.505], ["M9", 1692.000, 44.505],
  ["M9", 1802.000, 34.505], ["M9", 1802.000, 44.505], ["M9", 1792.000, 34.505], ["M9", 1792.000, 44.505],
  ["M9", 1902.000, 34.505], ["M9", 1902.000, 44.505], ["M9", 1892.000, 34.505], ["M9", 1892.000, 44.505],
  ["M9", 52.000, 84.505], ["M9", 52.000, 94.505], ["M9", 42.000, 84.505], ["M9", 42.000, 94.505],
  ["M9", 152.000, 84.505], ["M9", 152.000, 94.505], ["M9", 142.000, 84.505], ["M9", 142.000, 94.505],
  ["M9", 252.000, 84.505], ["M9", 252.000, 94.505], ["M9", 242.000, 84.505], ["M9", 242.000, 94.505],
  ["M9", 352.000, 84.505], ["M9", 352.000, 94.505], ["M9", 342.000, 84.505], ["M9", 342.000, 94.505],
  ["M9", 452.000, 84.505], ["M9", 452.000, 94.505], ["M9", 442.000, 84.505], ["M9", 442.000, 94.505],
  ["M9", 552.000, 84.505], ["M9", 552.000, 94.505], ["M9", 542.000, 84.505], ["M9", 542.000, 94.505],
  ["M9", 652.000, 84.505], ["M9", 652.000, 94.505], ["M9", 642.000, 84.505], ["M9", 642.000, 94.505],
  ["M9", 752.000, 84.505], ["M9", 752.000, 94.505], ["M9", 742.000, 84.505], ["M9", 742.000, 94.505],
  ["M9", 852.000, 84.505], ["M9", 852.000, 94.505], ["M9", 842.000, 84.505], ["M9", 842.000, 94.505],
  ["M9", 952.000, 84.505], ["M9", 952.000, 94.505], ["M9", 942.000, 84.505], ["M9", 942.000, 94.505],
  ["M9", 1052.000, 84.505], ["M9", 1052.000, 94.505], ["M9", 1042.000, 84.505], ["M9", 1042.000, 94.505],
  ["M9", 1152.000, 84.505], ["M9", 1152.000, 94.505], ["M9", 1142.000, 84.505], ["M9", 1142.000, 94.505],
  ["M9", 1252.000, 84.505], ["M9", 1252.000, 94.505], ["M9", 1242.000, 84.505], ["M9", 1242.000, 94.505],
  ["M9", 1352.000, 84.505], ["M9", 1352.000, 94.505], ["M9", 1342.000, 84.505], ["M9", 1342.000, 94.505],
  ["M9", 1452.000, 84.505], ["M9", 1452.000, 94.505], ["M9", 1442.000, 84.505], ["M9", 1442.000, 94.505],
  ["M9", 1552.000, 84.505], ["M9", 1552.000, 94.505], ["M9", 1542.000, 84.505], ["M9", 1542.000, 94.505],
  ["M9", 1652.000, 84.505], ["M9", 1652.000, 94.505], ["M9", 1642.000, 84.505], ["M9", 1642.000, 94.505],
  ["M9", 1752.000, 84.505], ["M9", 1752.000, 94.505], ["M9", 1742.000, 84.505], ["M9", 1742.000, 94.505],
  ["M9", 1852.000, 84.505], ["M9", 1852.000, 94.505], ["M9", 1842.000, 84.505], ["M9", 1842.000, 94.505],
  ["M9", 1952.000, 84.505], ["M9", 1952.000, 94.505], ["M9", 1942.000, 84.505], ["M9", 1942.000, 94.505],
  ["M9", 102.000, 134.505], ["M9", 102.000, 144.505], ["M9", 92.000, 134.505], ["M9", 92.000, 144.505],
  ["M9", 202.000, 134.505], ["M9", 202.000, 144.505], ["M9", 192.000, 134.505], ["M9", 192.000, 144.505],
  ["M9", 302.000, 134.505], ["M9", 302.000, 144.505], ["M9", 292.000, 134.505], ["M9", 292.000, 144.505],
  ["M9", 402.000, 134.505], ["M9", 402.000, 144.505], ["M9", 392.000, 134.505], ["M9", 392.000, 144.505],
  ["M9", 502.000, 134.505], ["M9", 502.000, 144.505], ["M9", 492.000, 134.505], ["M9", 492.000, 144.505],
  ["M9", 602.000, 134.505], ["M9", 602.000, 144.505], ["M9", 592.000, 134.505], ["M9", 592.000, 144.505],
  ["M9", 702.000, 134.505], ["M9", 702.000, 144.505], ["M9", 692.000, 134.505], ["M9", 692.000, 144.505],
  ["M9", 802.000, 134.505], ["M9", 802.000, 144.505], ["M9", 792.000, 134.505], ["M9", 792.000, 144.505],
  ["M9", 902.000, 134.505], ["M9", 902.000, 144.505], ["M9", 892.000, 134.505], ["M9", 892.000, 144.505],
  ["M9", 1002.000, 134.505], ["M9", 1002.000, 144.505], ["M9", 992.000, 134.505], ["M9", 992.000, 144.505],
  ["M9", 1102.000, 134.505], ["M9", 1102.000, 144.505], ["M9", 1092.000, 134.505], ["M9", 1092.000, 144.505],
  ["M9", 1202.000, 134.505], ["M9", 1202.000, 144.505], ["M9", 1192.000, 134.505], ["M9", 1192.000, 144.505],
  ["M9", 1302.000, 134.505], ["M9", 1302.000, 144.505], ["M9", 1292.000, 134.505], ["M9", 1292.000, 144.505],
  ["M9", 1402.000, 134.505], ["M9", 1402.000, 144.505], ["M9", 1392.000, 134.505], ["M9", 1392.000, 144.505],
  ["M9", 1502.000, 134.505], ["M9", 1502.000, 144.505], ["M9", 1492.000, 134.505], ["M9", 1492.000, 144.505],
  ["M9", 1602.000, 134.505], ["M9", 1602.000, 144.505], ["M9", 1592.000, 134.505], ["M9", 1592.000, 144.505],
  ["M9", 1702.000, 134.505], ["M9", 1702.000, 144.505], ["M9", 1692.000, 134.505], ["M9", 1692.000, 144.505],
  ["M9", 1802.000, 134.505], ["M9", 1802.000, 144.505], ["M9", 1792.000, 134.505], ["M9", 1792.000, 144.505],
  ["M9", 1902.000, 134.505], ["M9", 1902.000, 144.505], ["M9", 1892.000, 134.505], ["M9", 1892.000, 144.505],
]
