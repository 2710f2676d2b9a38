include = "signoff/icn_top.limits.toml"
design = "design.json"

[vars]
tile_views = "build/icn_tile/abstract"

[files]
synth = "build/icn_top/1_synth.v"
odb = "build/icn_top/6_final.odb"
gds = "build/icn_top/6_final.gds"

[[macro]]
name = "icn_tile"
lef = "$tile_views/icn_tile.lef"
gds = "build/icn_tile/6_final.gds"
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

# feed points under the bumps, written by scripts/bump_map.tcl
[power]
sources.VDD = [
  ["M9", 57.000, 33.155], ["M9", 57.000, 43.155], ["M9", 47.000, 33.155], ["M9", 47.000, 43.155],
  ["M9", 157.000, 33.155], ["M9", 157.000, 43.155], ["M9", 147.000, 33.155], ["M9", 147.000, 43.155],
  ["M9", 257.000, 33.155], ["M9", 257.000, 43.155], ["M9", 247.000, 33.155], ["M9", 247.000, 43.155],
  ["M9", 357.000, 33.155], ["M9", 357.000, 43.155], ["M9", 347.000, 33.155], ["M9", 347.000, 43.155],
  ["M9", 457.000, 33.155], ["M9", 457.000, 43.155], ["M9", 447.000, 33.155], ["M9", 447.000, 43.155],
  ["M9", 557.000, 33.155], ["M9", 557.000, 43.155], ["M9", 547.000, 33.155], ["M9", 547.000, 43.155],
  ["M9", 657.000, 33.155], ["M9", 657.000, 43.155], ["M9", 647.000, 33.155], ["M9", 647.000, 43.155],
  ["M9", 757.000, 33.155], ["M9", 757.000, 43.155], ["M9", 747.000, 33.155], ["M9", 747.000, 43.155],
  ["M9", 857.000, 33.155], ["M9", 857.000, 43.155], ["M9", 847.000, 33.155], ["M9", 847.000, 43.155],
  ["M9", 957.000, 33.155], ["M9", 957.000, 43.155], ["M9", 947.000, 33.155], ["M9", 947.000, 43.155],
  ["M9", 1057.000, 33.155], ["M9", 1057.000, 43.155], ["M9", 1047.000, 33.155], ["M9", 1047.000, 43.155],
  ["M9", 1157.000, 33.155], ["M9", 1157.000, 43.155], ["M9", 1147.000, 33.155], ["M9", 1147.000, 43.155],
  ["M9", 1257.000, 33.155], ["M9", 1257.000, 43.155], ["M9", 1247.000, 33.155], ["M9", 1247.000, 43.155],
  ["M9", 1357.000, 33.155], ["M9", 1357.000, 43.155], ["M9", 1347.000, 33.155], ["M9", 1347.000, 43.155],
  ["M9", 1457.000, 33.155], ["M9", 1457.000, 43.155], ["M9", 1447.000, 33.155], ["M9", 1447.000, 43.155],
  ["M9", 1557.000, 33.155], ["M9", 1557.000, 43.155], ["M9", 1547.000, 33.155], ["M9", 1547.000, 43.155],
  ["M9", 1657.000, 33.155], ["M9", 1657.000, 43.155], ["M9", 1647.000, 33.155], ["M9", 1647.000, 43.155],
  ["M9", 1757.000, 33.155], ["M9", 1757.000, 43.155], ["M9", 1747.000, 33.155], ["M9", 1747.000, 43.155],
  ["M9", 1857.000, 33.155], ["M9", 1857.000, 43.155], ["M9", 1847.000, 33.155], ["M9", 1847.000, 43.155],
  ["M9", 1957.000, 33.155], ["M9", 1957.000, 43.155], ["M9", 1947.000, 33.155], ["M9", 1947.000, 43.155],
  ["M9", 2057.000, 33.155], ["M9", 2057.000, 43.155], ["M9", 2047.000, 33.155], ["M9", 2047.000, 43.155],
  ["M9", 107.000, 83.155], ["M9", 107.000, 93.155], ["M9", 97.000, 83.155], ["M9", 97.000, 93.155],
  ["M9", 207.000, 83.155], ["M9", 207.000, 93.155], ["M9", 197.000, 83.155], ["M9", 197.000, 93.155],
  ["M9", 307.000, 83.155], ["M9", 307.000, 93.155], ["M9", 297.000, 83.155], ["M9", 297.000, 93.155],
  ["M9", 407.000, 83.155], ["M9", 407.000, 93.155], ["M9", 397.000, 83.155], ["M9", 397.000, 93.155],
  ["M9", 507.000, 83.155], ["M9", 507.000, 93.155], ["M9", 497.000, 83.155], ["M9", 497.000, 93.155],
  ["M9", 607.000, 83.155], ["M9", 607.000, 93.155], ["M9", 597.000, 83.155], ["M9", 597.000, 93.155],
  ["M9", 707.000, 83.155], ["M9", 707.000, 93.155], ["M9", 697.000, 83.155], ["M9", 697.000, 93.155],
  ["M9", 807.000, 83.155], ["M9", 807.000, 93.155], ["M9", 797.000, 83.155], ["M9", 797.000, 93.155],
  ["M9", 907.000, 83.155], ["M9", 907.000, 93.155], ["M9", 897.000, 83.155], ["M9", 897.000, 93.155],
  ["M9", 1007.000, 83.155], ["M9", 1007.000, 93.155], ["M9", 997.000, 83.155], ["M9", 997.000, 93.155],
  ["M9", 1107.000, 83.155], ["M9", 1107.000, 93.155], ["M9", 1097.000, 83.155], ["M9", 1097.000, 93.155],
  ["M9", 1207.000, 83.155], ["M9", 1207.000, 93.155], ["M9", 1197.000, 83.155], ["M9", 1197.000, 93.155],
  ["M9", 1307.000, 83.155], ["M9", 1307.000, 93.155], ["M9", 1297.000, 83.155], ["M9", 1297.000, 93.155],
  ["M9", 1407.000, 83.155], ["M9", 1407.000, 93.155], ["M9", 1397.000, 83.155], ["M9", 1397.000, 93.155],
  ["M9", 1507.000, 83.155], ["M9", 1507.000, 93.155], ["M9", 1497.000, 83.155], ["M9", 1497.000, 93.155],
  ["M9", 1607.000, 83.155], ["M9", 1607.000, 93.155], ["M9", 1597.000, 83.155], ["M9", 1597.000, 93.155],
  ["M9", 1707.000, 83.155], ["M9", 1707.000, 93.155], ["M9", 1697.000, 83.155], ["M9", 1697.000, 93.155],
  ["M9", 1807.000, 83.155], ["M9", 1807.000, 93.155], ["M9", 1797.000, 83.155], ["M9", 1797.000, 93.155],
  ["M9", 1907.000, 83.155], ["M9", 1907.000, 93.155], ["M9", 1897.000, 83.155], ["M9", 1897.000, 93.155],
  ["M9", 2007.000, 83.155], ["M9", 2007.000, 93.155], ["M9", 1997.000, 83.155], ["M9", 1997.000, 93.155],
  ["M9", 57.000, 133.155], ["M9", 57.000, 143.155], ["M9", 47.000, 133.155], ["M9", 47.000, 143.155],
  ["M9", 157.000, 133.155], ["M9", 157.000, 143.155], ["M9", 147.000, 133.155], ["M9", 147.000, 143.155],
  ["M9", 257.000, 133.155], ["M9", 257.000, 143.155], ["M9", 247.000, 133.155], ["M9", 247.000, 143.155],
  ["M9", 357.000, 133.155], ["M9", 357.000, 143.155], ["M9", 347.000, 133.155], ["M9", 347.000, 143.155],
  ["M9", 457.000, 133.155], ["M9", 457.000, 143.155], ["M9", 447.000, 133.155], ["M9", 447.000, 143.155],
  ["M9", 557.000, 133.155], ["M9", 557.000, 143.155], ["M9", 547.000, 133.155], ["M9", 547.000, 143.155],
  ["M9", 657.000, 133.155], ["M9", 657.000, 143.155], ["M9", 647.000, 133.155], ["M9", 647.000, 143.155],
  ["M9", 757.000, 133.155], ["M9", 757.000, 143.155], ["M9", 747.000, 133.155], ["M9", 747.000, 143.155],
  ["M9", 857.000, 133.155], ["M9", 857.000, 143.155], ["M9", 847.000, 133.155], ["M9", 847.000, 143.155],
  ["M9", 957.000, 133.155], ["M9", 957.000, 143.155], ["M9", 947.000, 133.155], ["M9", 947.000, 143.155],
  ["M9", 1057.000, 133.155], ["M9", 1057.000, 143.155], ["M9", 1047.000, 133.155], ["M9", 1047.000, 143.155],
  ["M9", 1157.000, 133.155], ["M9", 1157.000, 143.155], ["M9", 1147.000, 133.155], ["M9", 1147.000, 143.155],
  ["M9", 1257.000, 133.155], ["M9", 1257.000, 143.155], ["M9", 1247.000, 133.155], ["M9", 1247.000, 143.155],
  ["M9", 1357.000, 133.155], ["M9", 1357.000, 143.155], ["M9", 1347.000, 133.155], ["M9", 1347.000, 143.155],
  ["M9", 1457.000, 133.155], ["M9", 1457.000, 143.155], ["M9", 1447.000, 133.155], ["M9", 1447.000, 143.155],
  ["M9", 1557.000, 133.155], ["M9", 1557.000, 143.155], ["M9", 1547.000, 133.155], ["M9", 1547.000, 143.155],
  ["M9", 1657.000, 133.155], ["M9", 1657.000, 143.155], ["M9", 1647.000, 133.155], ["M9", 1647.000, 143.155],
  ["M9", 1757.000, 133.155], ["M9", 1757.000, 143.155], ["M9", 1747.000, 133.155], ["M9", 1747.000, 143.155],
  ["M9", 1857.000, 133.155], ["M9", 1857.000, 143.155], ["M9", 1847.000, 133.155], ["M9", 1847.000, 143.155],
  ["M9", 1957.000, 133.155], ["M9", 1957.000, 143.155], ["M9", 1947.000, 133.155], ["M9", 1947.000, 143.155],
  ["M9", 2057.000, 133.155], ["M9", 2057.000, 143.155], ["M9", 2047.000, 133.155], ["M9", 2047.000, 143.155],
]
sources.VSS = [
  ["M9", 102.000, 33.155], ["M9", 102.000, 43.155], ["M9", 92.000, 33.155], ["M9", 92.000, 43.155],
  ["M9", 202.000, 33.155], ["M9", 202.000, 43.155], ["M9", 192.000, 33.155], ["M9", 192.000, 43.155],
  ["M9", 302.000, 33.155], ["M9", 302.000, 43.155], ["M9", 292.000, 33.155], ["M9", 292.000, 43.155],
  ["M9", 402.000, 33.155], ["M9", 402.000, 43.155], ["M9", 392.000, 33.155], ["M9", 392.000, 43.155],
  ["M9", 502.000, 33.155], ["M9", 502.000, 43.155], ["M9", 492.000, 33.155], ["M9", 492.000, 43.155],
  ["M9", 602.000, 33.155], ["M9", 602.000, 43.155], ["M9", 592.000, 33.155], ["M9", 592.000, 43.155],
  ["M9", 702.000, 33.155], ["M9", 702.000, 43.155], ["M9", 692.000, 33.155], ["M9", 692.000, 43.155],
  ["M9", 802.000, 33.155], ["M9", 802.000, 43.155], ["M9", 792.000, 33.155], ["M9", 792.000, 43.155],
  ["M9", 902.000, 33.155], ["M9", 902.000, 43.155], ["M9", 892.000, 33.155], ["M9", 892.000, 43.155],
  ["M9", 1002.000, 33.155], ["M9", 1002.000, 43.155], ["M9", 992.000, 33.155], ["M9", 992.000, 43.155],
  ["M9", 1102.000, 33.155], ["M9", 1102.000, 43.155], ["M9", 1092.000, 33.155], ["M9", 1092.000, 43.155],
  ["M9", 1202.000, 33.155], ["M9", 1202.000, 43.155], ["M9", 1192.000, 33.155], ["M9", 1192.000, 43.155],
  ["M9", 1302.000, 33.155], ["M9", 1302.000, 43.155], ["M9", 1292.000, 33.155], ["M9", 1292.000, 43.155],
  ["M9", 1402.000, 33.155], ["M9", 1402.000, 43.155], ["M9", 1392.000, 33.155], ["M9", 1392.000, 43.155],
  ["M9", 1502.000, 33.155], ["M9", 1502.000, 43.155], ["M9", 1492.000, 33.155], ["M9", 1492.000, 43.155],
  ["M9", 1602.000, 33.155], ["M9", 1602.000, 43.155], ["M9", 1592.000, 33.155], ["M9", 1592.000, 43.155],
  ["M9", 1702.000, 33.155], ["M9", 1702.000, 43.155], ["M9", 1692.000, 33.155], ["M9", 1692.000, 43.155],
  ["M9", 1802.000, 33.155], ["M9", 1802.000, 43.155], ["M9", 1792.000, 33.155], ["M9", 1792.000, 43.155],
  ["M9", 1902.000, 33.155], ["M9", 1902.000, 43.155], ["M9", 1892.000, 33.155], ["M9", 1892.000, 43.155],
  ["M9", 2002.000, 33.155], ["M9", 2002.000, 43.155], ["M9", 1992.000, 33.155], ["M9", 1992.000, 43.155],
  ["M9", 52.000, 83.155], ["M9", 52.000, 93.155], ["M9", 42.000, 83.155], ["M9", 42.000, 93.155],
  ["M9", 152.000, 83.155], ["M9", 152.000, 93.155], ["M9", 142.000, 83.155], ["M9", 142.000, 93.155],
  ["M9", 252.000, 83.155], ["M9", 252.000, 93.155], ["M9", 242.000, 83.155], ["M9", 242.000, 93.155],
  ["M9", 352.000, 83.155], ["M9", 352.000, 93.155], ["M9", 342.000, 83.155], ["M9", 342.000, 93.155],
  ["M9", 452.000, 83.155], ["M9", 452.000, 93.155], ["M9", 442.000, 83.155], ["M9", 442.000, 93.155],
  ["M9", 552.000, 83.155], ["M9", 552.000, 93.155], ["M9", 542.000, 83.155], ["M9", 542.000, 93.155],
  ["M9", 652.000, 83.155], ["M9", 652.000, 93.155], ["M9", 642.000, 83.155], ["M9", 642.000, 93.155],
  ["M9", 752.000, 83.155], ["M9", 752.000, 93.155], ["M9", 742.000, 83.155], ["M9", 742.000, 93.155],
  ["M9", 852.000, 83.155], ["M9", 852.000, 93.155], ["M9", 842.000, 83.155], ["M9", 842.000, 93.155],
  ["M9", 952.000, 83.155], ["M9", 952.000, 93.155], ["M9", 942.000, 83.155], ["M9", 942.000, 93.155],
  ["M9", 1052.000, 83.155], ["M9", 1052.000, 93.155], ["M9", 1042.000, 83.155], ["M9", 1042.000, 93.155],
  ["M9", 1152.000, 83.155], ["M9", 1152.000, 93.155], ["M9", 1142.000, 83.155], ["M9", 1142.000, 93.155],
  ["M9", 1252.000, 83.155], ["M9", 1252.000, 93.155], ["M9", 1242.000, 83.155], ["M9", 1242.000, 93.155],
  ["M9", 1352.000, 83.155], ["M9", 1352.000, 93.155], ["M9", 1342.000, 83.155], ["M9", 1342.000, 93.155],
  ["M9", 1452.000, 83.155], ["M9", 1452.000, 93.155], ["M9", 1442.000, 83.155], ["M9", 1442.000, 93.155],
  ["M9", 1552.000, 83.155], ["M9", 1552.000, 93.155], ["M9", 1542.000, 83.155], ["M9", 1542.000, 93.155],
  ["M9", 1652.000, 83.155], ["M9", 1652.000, 93.155], ["M9", 1642.000, 83.155], ["M9", 1642.000, 93.155],
  ["M9", 1752.000, 83.155], ["M9", 1752.000, 93.155], ["M9", 1742.000, 83.155], ["M9", 1742.000, 93.155],
  ["M9", 1852.000, 83.155], ["M9", 1852.000, 93.155], ["M9", 1842.000, 83.155], ["M9", 1842.000, 93.155],
  ["M9", 1952.000, 83.155], ["M9", 1952.000, 93.155], ["M9", 1942.000, 83.155], ["M9", 1942.000, 93.155],
  ["M9", 2052.000, 83.155], ["M9", 2052.000, 93.155], ["M9", 2042.000, 83.155], ["M9", 2042.000, 93.155],
  ["M9", 102.000, 133.155], ["M9", 102.000, 143.155], ["M9", 92.000, 133.155], ["M9", 92.000, 143.155],
  ["M9", 202.000, 133.155], ["M9", 202.000, 143.155], ["M9", 192.000, 133.155], ["M9", 192.000, 143.155],
  ["M9", 302.000, 133.155], ["M9", 302.000, 143.155], ["M9", 292.000, 133.155], ["M9", 292.000, 143.155],
  ["M9", 402.000, 133.155], ["M9", 402.000, 143.155], ["M9", 392.000, 133.155], ["M9", 392.000, 143.155],
  ["M9", 502.000, 133.155], ["M9", 502.000, 143.155], ["M9", 492.000, 133.155], ["M9", 492.000, 143.155],
  ["M9", 602.000, 133.155], ["M9", 602.000, 143.155], ["M9", 592.000, 133.155], ["M9", 592.000, 143.155],
  ["M9", 702.000, 133.155], ["M9", 702.000, 143.155], ["M9", 692.000, 133.155], ["M9", 692.000, 143.155],
  ["M9", 802.000, 133.155], ["M9", 802.000, 143.155], ["M9", 792.000, 133.155], ["M9", 792.000, 143.155],
  ["M9", 902.000, 133.155], ["M9", 902.000, 143.155], ["M9", 892.000, 133.155], ["M9", 892.000, 143.155],
  ["M9", 1002.000, 133.155], ["M9", 1002.000, 143.155], ["M9", 992.000, 133.155], ["M9", 992.000, 143.155],
  ["M9", 1102.000, 133.155], ["M9", 1102.000, 143.155], ["M9", 1092.000, 133.155], ["M9", 1092.000, 143.155],
  ["M9", 1202.000, 133.155], ["M9", 1202.000, 143.155], ["M9", 1192.000, 133.155], ["M9", 1192.000, 143.155],
  ["M9", 1302.000, 133.155], ["M9", 1302.000, 143.155], ["M9", 1292.000, 133.155], ["M9", 1292.000, 143.155],
  ["M9", 1402.000, 133.155], ["M9", 1402.000, 143.155], ["M9", 1392.000, 133.155], ["M9", 1392.000, 143.155],
  ["M9", 1502.000, 133.155], ["M9", 1502.000, 143.155], ["M9", 1492.000, 133.155], ["M9", 1492.000, 143.155],
  ["M9", 1602.000, 133.155], ["M9", 1602.000, 143.155], ["M9", 1592.000, 133.155], ["M9", 1592.000, 143.155],
  ["M9", 1702.000, 133.155], ["M9", 1702.000, 143.155], ["M9", 1692.000, 133.155], ["M9", 1692.000, 143.155],
  ["M9", 1802.000, 133.155], ["M9", 1802.000, 143.155], ["M9", 1792.000, 133.155], ["M9", 1792.000, 143.155],
  ["M9", 1902.000, 133.155], ["M9", 1902.000, 143.155], ["M9", 1892.000, 133.155], ["M9", 1892.000, 143.155],
  ["M9", 2002.000, 133.155], ["M9", 2002.000, 143.155], ["M9", 1992.000, 133.155], ["M9", 1992.000, 143.155],
]
