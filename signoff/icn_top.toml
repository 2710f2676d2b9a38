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

# feed points under the bumps, written by scripts/bump_map.tcl
[power]
sources.VDD = [
  ["M9", 39.500, 37.745], ["M9", 39.500, 47.745], ["M9", 34.500, 37.745], ["M9", 34.500, 47.745],
  ["M9", 29.500, 37.745], ["M9", 29.500, 47.745], ["M9", 24.500, 37.745], ["M9", 24.500, 47.745],
  ["M9", 139.500, 37.745], ["M9", 139.500, 47.745], ["M9", 134.500, 37.745], ["M9", 134.500, 47.745],
  ["M9", 129.500, 37.745], ["M9", 129.500, 47.745], ["M9", 124.500, 37.745], ["M9", 124.500, 47.745],
  ["M9", 239.500, 37.745], ["M9", 239.500, 47.745], ["M9", 234.500, 37.745], ["M9", 234.500, 47.745],
  ["M9", 229.500, 37.745], ["M9", 229.500, 47.745], ["M9", 224.500, 37.745], ["M9", 224.500, 47.745],
  ["M9", 339.500, 37.745], ["M9", 339.500, 47.745], ["M9", 334.500, 37.745], ["M9", 334.500, 47.745],
  ["M9", 329.500, 37.745], ["M9", 329.500, 47.745], ["M9", 324.500, 37.745], ["M9", 324.500, 47.745],
  ["M9", 439.500, 37.745], ["M9", 439.500, 47.745], ["M9", 434.500, 37.745], ["M9", 434.500, 47.745],
  ["M9", 429.500, 37.745], ["M9", 429.500, 47.745], ["M9", 424.500, 37.745], ["M9", 424.500, 47.745],
  ["M9", 539.500, 37.745], ["M9", 539.500, 47.745], ["M9", 534.500, 37.745], ["M9", 534.500, 47.745],
  ["M9", 529.500, 37.745], ["M9", 529.500, 47.745], ["M9", 524.500, 37.745], ["M9", 524.500, 47.745],
  ["M9", 639.500, 37.745], ["M9", 639.500, 47.745], ["M9", 634.500, 37.745], ["M9", 634.500, 47.745],
  ["M9", 629.500, 37.745], ["M9", 629.500, 47.745], ["M9", 624.500, 37.745], ["M9", 624.500, 47.745],
  ["M9", 739.500, 37.745], ["M9", 739.500, 47.745], ["M9", 734.500, 37.745], ["M9", 734.500, 47.745],
  ["M9", 729.500, 37.745], ["M9", 729.500, 47.745], ["M9", 724.500, 37.745], ["M9", 724.500, 47.745],
  ["M9", 839.500, 37.745], ["M9", 839.500, 47.745], ["M9", 834.500, 37.745], ["M9", 834.500, 47.745],
  ["M9", 829.500, 37.745], ["M9", 829.500, 47.745], ["M9", 824.500, 37.745], ["M9", 824.500, 47.745],
  ["M9", 939.500, 37.745], ["M9", 939.500, 47.745], ["M9", 934.500, 37.745], ["M9", 934.500, 47.745],
  ["M9", 929.500, 37.745], ["M9", 929.500, 47.745], ["M9", 924.500, 37.745], ["M9", 924.500, 47.745],
  ["M9", 1039.500, 37.745], ["M9", 1039.500, 47.745], ["M9", 1034.500, 37.745], ["M9", 1034.500, 47.745],
  ["M9", 1029.500, 37.745], ["M9", 1029.500, 47.745], ["M9", 1024.500, 37.745], ["M9", 1024.500, 47.745],
  ["M9", 1139.500, 37.745], ["M9", 1139.500, 47.745], ["M9", 1134.500, 37.745], ["M9", 1134.500, 47.745],
  ["M9", 1129.500, 37.745], ["M9", 1129.500, 47.745], ["M9", 1124.500, 37.745], ["M9", 1124.500, 47.745],
  ["M9", 1239.500, 37.745], ["M9", 1239.500, 47.745], ["M9", 1234.500, 37.745], ["M9", 1234.500, 47.745],
  ["M9", 1229.500, 37.745], ["M9", 1229.500, 47.745], ["M9", 1224.500, 37.745], ["M9", 1224.500, 47.745],
  ["M9", 1339.500, 37.745], ["M9", 1339.500, 47.745], ["M9", 1334.500, 37.745], ["M9", 1334.500, 47.745],
  ["M9", 1329.500, 37.745], ["M9", 1329.500, 47.745], ["M9", 1324.500, 37.745], ["M9", 1324.500, 47.745],
  ["M9", 1439.500, 37.745], ["M9", 1439.500, 47.745], ["M9", 1434.500, 37.745], ["M9", 1434.500, 47.745],
  ["M9", 1429.500, 37.745], ["M9", 1429.500, 47.745], ["M9", 1424.500, 37.745], ["M9", 1424.500, 47.745],
  ["M9", 1539.500, 37.745], ["M9", 1539.500, 47.745], ["M9", 1534.500, 37.745], ["M9", 1534.500, 47.745],
  ["M9", 1529.500, 37.745], ["M9", 1529.500, 47.745], ["M9", 1524.500, 37.745], ["M9", 1524.500, 47.745],
  ["M9", 1639.500, 37.745], ["M9", 1639.500, 47.745], ["M9", 1634.500, 37.745], ["M9", 1634.500, 47.745],
  ["M9", 1629.500, 37.745], ["M9", 1629.500, 47.745], ["M9", 1624.500, 37.745], ["M9", 1624.500, 47.745],
  ["M9", 1739.500, 37.745], ["M9", 1739.500, 47.745], ["M9", 1734.500, 37.745], ["M9", 1734.500, 47.745],
  ["M9", 1729.500, 37.745], ["M9", 1729.500, 47.745], ["M9", 1724.500, 37.745], ["M9", 1724.500, 47.745],
  ["M9", 1839.500, 37.745], ["M9", 1839.500, 47.745], ["M9", 1834.500, 37.745], ["M9", 1834.500, 47.745],
  ["M9", 1829.500, 37.745], ["M9", 1829.500, 47.745], ["M9", 1824.500, 37.745], ["M9", 1824.500, 47.745],
  ["M9", 1939.500, 37.745], ["M9", 1939.500, 47.745], ["M9", 1934.500, 37.745], ["M9", 1934.500, 47.745],
  ["M9", 1929.500, 37.745], ["M9", 1929.500, 47.745], ["M9", 1924.500, 37.745], ["M9", 1924.500, 47.745],
  ["M9", 2039.500, 37.745], ["M9", 2039.500, 47.745], ["M9", 2034.500, 37.745], ["M9", 2034.500, 47.745],
  ["M9", 2029.500, 37.745], ["M9", 2029.500, 47.745], ["M9", 2024.500, 37.745], ["M9", 2024.500, 47.745],
  ["M9", 89.500, 87.745], ["M9", 89.500, 97.745], ["M9", 84.500, 87.745], ["M9", 84.500, 97.745],
  ["M9", 79.500, 87.745], ["M9", 79.500, 97.745], ["M9", 74.500, 87.745], ["M9", 74.500, 97.745],
  ["M9", 189.500, 87.745], ["M9", 189.500, 97.745], ["M9", 184.500, 87.745], ["M9", 184.500, 97.745],
  ["M9", 179.500, 87.745], ["M9", 179.500, 97.745], ["M9", 174.500, 87.745], ["M9", 174.500, 97.745],
  ["M9", 289.500, 87.745], ["M9", 289.500, 97.745], ["M9", 284.500, 87.745], ["M9", 284.500, 97.745],
  ["M9", 279.500, 87.745], ["M9", 279.500, 97.745], ["M9", 274.500, 87.745], ["M9", 274.500, 97.745],
  ["M9", 389.500, 87.745], ["M9", 389.500, 97.745], ["M9", 384.500, 87.745], ["M9", 384.500, 97.745],
  ["M9", 379.500, 87.745], ["M9", 379.500, 97.745], ["M9", 374.500, 87.745], ["M9", 374.500, 97.745],
  ["M9", 489.500, 87.745], ["M9", 489.500, 97.745], ["M9", 484.500, 87.745], ["M9", 484.500, 97.745],
  ["M9", 479.500, 87.745], ["M9", 479.500, 97.745], ["M9", 474.500, 87.745], ["M9", 474.500, 97.745],
  ["M9", 589.500, 87.745], ["M9", 589.500, 97.745], ["M9", 584.500, 87.745], ["M9", 584.500, 97.745],
  ["M9", 579.500, 87.745], ["M9", 579.500, 97.745], ["M9", 574.500, 87.745], ["M9", 574.500, 97.745],
  ["M9", 689.500, 87.745], ["M9", 689.500, 97.745], ["M9", 684.500, 87.745], ["M9", 684.500, 97.745],
  ["M9", 679.500, 87.745], ["M9", 679.500, 97.745], ["M9", 674.500, 87.745], ["M9", 674.500, 97.745],
  ["M9", 789.500, 87.745], ["M9", 789.500, 97.745], ["M9", 784.500, 87.745], ["M9", 784.500, 97.745],
  ["M9", 779.500, 87.745], ["M9", 779.500, 97.745], ["M9", 774.500, 87.745], ["M9", 774.500, 97.745],
  ["M9", 889.500, 87.745], ["M9", 889.500, 97.745], ["M9", 884.500, 87.745], ["M9", 884.500, 97.745],
  ["M9", 879.500, 87.745], ["M9", 879.500, 97.745], ["M9", 874.500, 87.745], ["M9", 874.500, 97.745],
  ["M9", 989.500, 87.745], ["M9", 989.500, 97.745], ["M9", 984.500, 87.745], ["M9", 984.500, 97.745],
  ["M9", 979.500, 87.745], ["M9", 979.500, 97.745], ["M9", 974.500, 87.745], ["M9", 974.500, 97.745],
  ["M9", 1089.500, 87.745], ["M9", 1089.500, 97.745], ["M9", 1084.500, 87.745], ["M9", 1084.500, 97.745],
  ["M9", 1079.500, 87.745], ["M9", 1079.500, 97.745], ["M9", 1074.500, 87.745], ["M9", 1074.500, 97.745],
  ["M9", 1189.500, 87.745], ["M9", 1189.500, 97.745], ["M9", 1184.500, 87.745], ["M9", 1184.500, 97.745],
  ["M9", 1179.500, 87.745], ["M9", 1179.500, 97.745], ["M9", 1174.500, 87.745], ["M9", 1174.500, 97.745],
  ["M9", 1289.500, 87.745], ["M9", 1289.500, 97.745], ["M9", 1284.500, 87.745], ["M9", 1284.500, 97.745],
  ["M9", 1279.500, 87.745], ["M9", 1279.500, 97.745], ["M9", 1274.500, 87.745], ["M9", 1274.500, 97.745],
  ["M9", 1389.500, 87.745], ["M9", 1389.500, 97.745], ["M9", 1384.500, 87.745], ["M9", 1384.500, 97.745],
  ["M9", 1379.500, 87.745], ["M9", 1379.500, 97.745], ["M9", 1374.500, 87.745], ["M9", 1374.500, 97.745],
  ["M9", 1489.500, 87.745], ["M9", 1489.500, 97.745], ["M9", 1484.500, 87.745], ["M9", 1484.500, 97.745],
  ["M9", 1479.500, 87.745], ["M9", 1479.500, 97.745], ["M9", 1474.500, 87.745], ["M9", 1474.500, 97.745],
  ["M9", 1589.500, 87.745], ["M9", 1589.500, 97.745], ["M9", 1584.500, 87.745], ["M9", 1584.500, 97.745],
  ["M9", 1579.500, 87.745], ["M9", 1579.500, 97.745], ["M9", 1574.500, 87.745], ["M9", 1574.500, 97.745],
  ["M9", 1689.500, 87.745], ["M9", 1689.500, 97.745], ["M9", 1684.500, 87.745], ["M9", 1684.500, 97.745],
  ["M9", 1679.500, 87.745], ["M9", 1679.500, 97.745], ["M9", 1674.500, 87.745], ["M9", 1674.500, 97.745],
  ["M9", 1789.500, 87.745], ["M9", 1789.500, 97.745], ["M9", 1784.500, 87.745], ["M9", 1784.500, 97.745],
  ["M9", 1779.500, 87.745], ["M9", 1779.500, 97.745], ["M9", 1774.500, 87.745], ["M9", 1774.500, 97.745],
  ["M9", 1889.500, 87.745], ["M9", 1889.500, 97.745], ["M9", 1884.500, 87.745], ["M9", 1884.500, 97.745],
  ["M9", 1879.500, 87.745], ["M9", 1879.500, 97.745], ["M9", 1874.500, 87.745], ["M9", 1874.500, 97.745],
  ["M9", 1989.500, 87.745], ["M9", 1989.500, 97.745], ["M9", 1984.500, 87.745], ["M9", 1984.500, 97.745],
  ["M9", 1979.500, 87.745], ["M9", 1979.500, 97.745], ["M9", 1974.500, 87.745], ["M9", 1974.500, 97.745],
  ["M9", 39.500, 137.745], ["M9", 39.500, 147.745], ["M9", 34.500, 137.745], ["M9", 34.500, 147.745],
  ["M9", 29.500, 137.745], ["M9", 29.500, 147.745], ["M9", 24.500, 137.745], ["M9", 24.500, 147.745],
  ["M9", 139.500, 137.745], ["M9", 139.500, 147.745], ["M9", 134.500, 137.745], ["M9", 134.500, 147.745],
  ["M9", 129.500, 137.745], ["M9", 129.500, 147.745], ["M9", 124.500, 137.745], ["M9", 124.500, 147.745],
  ["M9", 239.500, 137.745], ["M9", 239.500, 147.745], ["M9", 234.500, 137.745], ["M9", 234.500, 147.745],
  ["M9", 229.500, 137.745], ["M9", 229.500, 147.745], ["M9", 224.500, 137.745], ["M9", 224.500, 147.745],
  ["M9", 339.500, 137.745], ["M9", 339.500, 147.745], ["M9", 334.500, 137.745], ["M9", 334.500, 147.745],
  ["M9", 329.500, 137.745], ["M9", 329.500, 147.745], ["M9", 324.500, 137.745], ["M9", 324.500, 147.745],
  ["M9", 439.500, 137.745], ["M9", 439.500, 147.745], ["M9", 434.500, 137.745], ["M9", 434.500, 147.745],
  ["M9", 429.500, 137.745], ["M9", 429.500, 147.745], ["M9", 424.500, 137.745], ["M9", 424.500, 147.745],
  ["M9", 539.500, 137.745], ["M9", 539.500, 147.745], ["M9", 534.500, 137.745], ["M9", 534.500, 147.745],
  ["M9", 529.500, 137.745], ["M9", 529.500, 147.745], ["M9", 524.500, 137.745], ["M9", 524.500, 147.745],
  ["M9", 639.500, 137.745], ["M9", 639.500, 147.745], ["M9", 634.500, 137.745], ["M9", 634.500, 147.745],
  ["M9", 629.500, 137.745], ["M9", 629.500, 147.745], ["M9", 624.500, 137.745], ["M9", 624.500, 147.745],
  ["M9", 739.500, 137.745], ["M9", 739.500, 147.745], ["M9", 734.500, 137.745], ["M9", 734.500, 147.745],
  ["M9", 729.500, 137.745], ["M9", 729.500, 147.745], ["M9", 724.500, 137.745], ["M9", 724.500, 147.745],
  ["M9", 839.500, 137.745], ["M9", 839.500, 147.745], ["M9", 834.500, 137.745], ["M9", 834.500, 147.745],
  ["M9", 829.500, 137.745], ["M9", 829.500, 147.745], ["M9", 824.500, 137.745], ["M9", 824.500, 147.745],
  ["M9", 939.500, 137.745], ["M9", 939.500, 147.745], ["M9", 934.500, 137.745], ["M9", 934.500, 147.745],
  ["M9", 929.500, 137.745], ["M9", 929.500, 147.745], ["M9", 924.500, 137.745], ["M9", 924.500, 147.745],
  ["M9", 1039.500, 137.745], ["M9", 1039.500, 147.745], ["M9", 1034.500, 137.745], ["M9", 1034.500, 147.745],
  ["M9", 1029.500, 137.745], ["M9", 1029.500, 147.745], ["M9", 1024.500, 137.745], ["M9", 1024.500, 147.745],
  ["M9", 1139.500, 137.745], ["M9", 1139.500, 147.745], ["M9", 1134.500, 137.745], ["M9", 1134.500, 147.745],
  ["M9", 1129.500, 137.745], ["M9", 1129.500, 147.745], ["M9", 1124.500, 137.745], ["M9", 1124.500, 147.745],
  ["M9", 1239.500, 137.745], ["M9", 1239.500, 147.745], ["M9", 1234.500, 137.745], ["M9", 1234.500, 147.745],
  ["M9", 1229.500, 137.745], ["M9", 1229.500, 147.745], ["M9", 1224.500, 137.745], ["M9", 1224.500, 147.745],
  ["M9", 1339.500, 137.745], ["M9", 1339.500, 147.745], ["M9", 1334.500, 137.745], ["M9", 1334.500, 147.745],
  ["M9", 1329.500, 137.745], ["M9", 1329.500, 147.745], ["M9", 1324.500, 137.745], ["M9", 1324.500, 147.745],
  ["M9", 1439.500, 137.745], ["M9", 1439.500, 147.745], ["M9", 1434.500, 137.745], ["M9", 1434.500, 147.745],
  ["M9", 1429.500, 137.745], ["M9", 1429.500, 147.745], ["M9", 1424.500, 137.745], ["M9", 1424.500, 147.745],
  ["M9", 1539.500, 137.745], ["M9", 1539.500, 147.745], ["M9", 1534.500, 137.745], ["M9", 1534.500, 147.745],
  ["M9", 1529.500, 137.745], ["M9", 1529.500, 147.745], ["M9", 1524.500, 137.745], ["M9", 1524.500, 147.745],
  ["M9", 1639.500, 137.745], ["M9", 1639.500, 147.745], ["M9", 1634.500, 137.745], ["M9", 1634.500, 147.745],
  ["M9", 1629.500, 137.745], ["M9", 1629.500, 147.745], ["M9", 1624.500, 137.745], ["M9", 1624.500, 147.745],
  ["M9", 1739.500, 137.745], ["M9", 1739.500, 147.745], ["M9", 1734.500, 137.745], ["M9", 1734.500, 147.745],
  ["M9", 1729.500, 137.745], ["M9", 1729.500, 147.745], ["M9", 1724.500, 137.745], ["M9", 1724.500, 147.745],
  ["M9", 1839.500, 137.745], ["M9", 1839.500, 147.745], ["M9", 1834.500, 137.745], ["M9", 1834.500, 147.745],
  ["M9", 1829.500, 137.745], ["M9", 1829.500, 147.745], ["M9", 1824.500, 137.745], ["M9", 1824.500, 147.745],
  ["M9", 1939.500, 137.745], ["M9", 1939.500, 147.745], ["M9", 1934.500, 137.745], ["M9", 1934.500, 147.745],
  ["M9", 1929.500, 137.745], ["M9", 1929.500, 147.745], ["M9", 1924.500, 137.745], ["M9", 1924.500, 147.745],
  ["M9", 2039.500, 137.745], ["M9", 2039.500, 147.745], ["M9", 2034.500, 137.745], ["M9", 2034.500, 147.745],
  ["M9", 2029.500, 137.745], ["M9", 2029.500, 147.745], ["M9", 2024.500, 137.745], ["M9", 2024.500, 147.745],
]
sources.VSS = [
  ["M9", 87.000, 37.745], ["M9", 87.000, 47.745], ["M9", 82.000, 37.745], ["M9", 82.000, 47.745],
  ["M9", 77.000, 37.745], ["M9", 77.000, 47.745], ["M9", 72.000, 37.745], ["M9", 72.000, 47.745],
  ["M9", 187.000, 37.745], ["M9", 187.000, 47.745], ["M9", 182.000, 37.745], ["M9", 182.000, 47.745],
  ["M9", 177.000, 37.745], ["M9", 177.000, 47.745], ["M9", 172.000, 37.745], ["M9", 172.000, 47.745],
  ["M9", 287.000, 37.745], ["M9", 287.000, 47.745], ["M9", 282.000, 37.745], ["M9", 282.000, 47.745],
  ["M9", 277.000, 37.745], ["M9", 277.000, 47.745], ["M9", 272.000, 37.745], ["M9", 272.000, 47.745],
  ["M9", 387.000, 37.745], ["M9", 387.000, 47.745], ["M9", 382.000, 37.745], ["M9", 382.000, 47.745],
  ["M9", 377.000, 37.745], ["M9", 377.000, 47.745], ["M9", 372.000, 37.745], ["M9", 372.000, 47.745],
  ["M9", 487.000, 37.745], ["M9", 487.000, 47.745], ["M9", 482.000, 37.745], ["M9", 482.000, 47.745],
  ["M9", 477.000, 37.745], ["M9", 477.000, 47.745], ["M9", 472.000, 37.745], ["M9", 472.000, 47.745],
  ["M9", 587.000, 37.745], ["M9", 587.000, 47.745], ["M9", 582.000, 37.745], ["M9", 582.000, 47.745],
  ["M9", 577.000, 37.745], ["M9", 577.000, 47.745], ["M9", 572.000, 37.745], ["M9", 572.000, 47.745],
  ["M9", 687.000, 37.745], ["M9", 687.000, 47.745], ["M9", 682.000, 37.745], ["M9", 682.000, 47.745],
  ["M9", 677.000, 37.745], ["M9", 677.000, 47.745], ["M9", 672.000, 37.745], ["M9", 672.000, 47.745],
  ["M9", 787.000, 37.745], ["M9", 787.000, 47.745], ["M9", 782.000, 37.745], ["M9", 782.000, 47.745],
  ["M9", 777.000, 37.745], ["M9", 777.000, 47.745], ["M9", 772.000, 37.745], ["M9", 772.000, 47.745],
  ["M9", 887.000, 37.745], ["M9", 887.000, 47.745], ["M9", 882.000, 37.745], ["M9", 882.000, 47.745],
  ["M9", 877.000, 37.745], ["M9", 877.000, 47.745], ["M9", 872.000, 37.745], ["M9", 872.000, 47.745],
  ["M9", 987.000, 37.745], ["M9", 987.000, 47.745], ["M9", 982.000, 37.745], ["M9", 982.000, 47.745],
  ["M9", 977.000, 37.745], ["M9", 977.000, 47.745], ["M9", 972.000, 37.745], ["M9", 972.000, 47.745],
  ["M9", 1087.000, 37.745], ["M9", 1087.000, 47.745], ["M9", 1082.000, 37.745], ["M9", 1082.000, 47.745],
  ["M9", 1077.000, 37.745], ["M9", 1077.000, 47.745], ["M9", 1072.000, 37.745], ["M9", 1072.000, 47.745],
  ["M9", 1187.000, 37.745], ["M9", 1187.000, 47.745], ["M9", 1182.000, 37.745], ["M9", 1182.000, 47.745],
  ["M9", 1177.000, 37.745], ["M9", 1177.000, 47.745], ["M9", 1172.000, 37.745], ["M9", 1172.000, 47.745],
  ["M9", 1287.000, 37.745], ["M9", 1287.000, 47.745], ["M9", 1282.000, 37.745], ["M9", 1282.000, 47.745],
  ["M9", 1277.000, 37.745], ["M9", 1277.000, 47.745], ["M9", 1272.000, 37.745], ["M9", 1272.000, 47.745],
  ["M9", 1387.000, 37.745], ["M9", 1387.000, 47.745], ["M9", 1382.000, 37.745], ["M9", 1382.000, 47.745],
  ["M9", 1377.000, 37.745], ["M9", 1377.000, 47.745], ["M9", 1372.000, 37.745], ["M9", 1372.000, 47.745],
  ["M9", 1487.000, 37.745], ["M9", 1487.000, 47.745], ["M9", 1482.000, 37.745], ["M9", 1482.000, 47.745],
  ["M9", 1477.000, 37.745], ["M9", 1477.000, 47.745], ["M9", 1472.000, 37.745], ["M9", 1472.000, 47.745],
  ["M9", 1587.000, 37.745], ["M9", 1587.000, 47.745], ["M9", 1582.000, 37.745], ["M9", 1582.000, 47.745],
  ["M9", 1577.000, 37.745], ["M9", 1577.000, 47.745], ["M9", 1572.000, 37.745], ["M9", 1572.000, 47.745],
  ["M9", 1687.000, 37.745], ["M9", 1687.000, 47.745], ["M9", 1682.000, 37.745], ["M9", 1682.000, 47.745],
  ["M9", 1677.000, 37.745], ["M9", 1677.000, 47.745], ["M9", 1672.000, 37.745], ["M9", 1672.000, 47.745],
  ["M9", 1787.000, 37.745], ["M9", 1787.000, 47.745], ["M9", 1782.000, 37.745], ["M9", 1782.000, 47.745],
  ["M9", 1777.000, 37.745], ["M9", 1777.000, 47.745], ["M9", 1772.000, 37.745], ["M9", 1772.000, 47.745],
  ["M9", 1887.000, 37.745], ["M9", 1887.000, 47.745], ["M9", 1882.000, 37.745], ["M9", 1882.000, 47.745],
  ["M9", 1877.000, 37.745], ["M9", 1877.000, 47.745], ["M9", 1872.000, 37.745], ["M9", 1872.000, 47.745],
  ["M9", 1987.000, 37.745], ["M9", 1987.000, 47.745], ["M9", 1982.000, 37.745], ["M9", 1982.000, 47.745],
  ["M9", 1977.000, 37.745], ["M9", 1977.000, 47.745], ["M9", 1972.000, 37.745], ["M9", 1972.000, 47.745],
  ["M9", 37.000, 87.745], ["M9", 37.000, 97.745], ["M9", 32.000, 87.745], ["M9", 32.000, 97.745],
  ["M9", 27.000, 87.745], ["M9", 27.000, 97.745], ["M9", 22.000, 87.745], ["M9", 22.000, 97.745],
  ["M9", 137.000, 87.745], ["M9", 137.000, 97.745], ["M9", 132.000, 87.745], ["M9", 132.000, 97.745],
  ["M9", 127.000, 87.745], ["M9", 127.000, 97.745], ["M9", 122.000, 87.745], ["M9", 122.000, 97.745],
  ["M9", 237.000, 87.745], ["M9", 237.000, 97.745], ["M9", 232.000, 87.745], ["M9", 232.000, 97.745],
  ["M9", 227.000, 87.745], ["M9", 227.000, 97.745], ["M9", 222.000, 87.745], ["M9", 222.000, 97.745],
  ["M9", 337.000, 87.745], ["M9", 337.000, 97.745], ["M9", 332.000, 87.745], ["M9", 332.000, 97.745],
  ["M9", 327.000, 87.745], ["M9", 327.000, 97.745], ["M9", 322.000, 87.745], ["M9", 322.000, 97.745],
  ["M9", 437.000, 87.745], ["M9", 437.000, 97.745], ["M9", 432.000, 87.745], ["M9", 432.000, 97.745],
  ["M9", 427.000, 87.745], ["M9", 427.000, 97.745], ["M9", 422.000, 87.745], ["M9", 422.000, 97.745],
  ["M9", 537.000, 87.745], ["M9", 537.000, 97.745], ["M9", 532.000, 87.745], ["M9", 532.000, 97.745],
  ["M9", 527.000, 87.745], ["M9", 527.000, 97.745], ["M9", 522.000, 87.745], ["M9", 522.000, 97.745],
  ["M9", 637.000, 87.745], ["M9", 637.000, 97.745], ["M9", 632.000, 87.745], ["M9", 632.000, 97.745],
  ["M9", 627.000, 87.745], ["M9", 627.000, 97.745], ["M9", 622.000, 87.745], ["M9", 622.000, 97.745],
  ["M9", 737.000, 87.745], ["M9", 737.000, 97.745], ["M9", 732.000, 87.745], ["M9", 732.000, 97.745],
  ["M9", 727.000, 87.745], ["M9", 727.000, 97.745], ["M9", 722.000, 87.745], ["M9", 722.000, 97.745],
  ["M9", 837.000, 87.745], ["M9", 837.000, 97.745], ["M9", 832.000, 87.745], ["M9", 832.000, 97.745],
  ["M9", 827.000, 87.745], ["M9", 827.000, 97.745], ["M9", 822.000, 87.745], ["M9", 822.000, 97.745],
  ["M9", 937.000, 87.745], ["M9", 937.000, 97.745], ["M9", 932.000, 87.745], ["M9", 932.000, 97.745],
  ["M9", 927.000, 87.745], ["M9", 927.000, 97.745], ["M9", 922.000, 87.745], ["M9", 922.000, 97.745],
  ["M9", 1037.000, 87.745], ["M9", 1037.000, 97.745], ["M9", 1032.000, 87.745], ["M9", 1032.000, 97.745],
  ["M9", 1027.000, 87.745], ["M9", 1027.000, 97.745], ["M9", 1022.000, 87.745], ["M9", 1022.000, 97.745],
  ["M9", 1137.000, 87.745], ["M9", 1137.000, 97.745], ["M9", 1132.000, 87.745], ["M9", 1132.000, 97.745],
  ["M9", 1127.000, 87.745], ["M9", 1127.000, 97.745], ["M9", 1122.000, 87.745], ["M9", 1122.000, 97.745],
  ["M9", 1237.000, 87.745], ["M9", 1237.000, 97.745], ["M9", 1232.000, 87.745], ["M9", 1232.000, 97.745],
  ["M9", 1227.000, 87.745], ["M9", 1227.000, 97.745], ["M9", 1222.000, 87.745], ["M9", 1222.000, 97.745],
  ["M9", 1337.000, 87.745], ["M9", 1337.000, 97.745], ["M9", 1332.000, 87.745], ["M9", 1332.000, 97.745],
  ["M9", 1327.000, 87.745], ["M9", 1327.000, 97.745], ["M9", 1322.000, 87.745], ["M9", 1322.000, 97.745],
  ["M9", 1437.000, 87.745], ["M9", 1437.000, 97.745], ["M9", 1432.000, 87.745], ["M9", 1432.000, 97.745],
  ["M9", 1427.000, 87.745], ["M9", 1427.000, 97.745], ["M9", 1422.000, 87.745], ["M9", 1422.000, 97.745],
  ["M9", 1537.000, 87.745], ["M9", 1537.000, 97.745], ["M9", 1532.000, 87.745], ["M9", 1532.000, 97.745],
  ["M9", 1527.000, 87.745], ["M9", 1527.000, 97.745], ["M9", 1522.000, 87.745], ["M9", 1522.000, 97.745],
  ["M9", 1637.000, 87.745], ["M9", 1637.000, 97.745], ["M9", 1632.000, 87.745], ["M9", 1632.000, 97.745],
  ["M9", 1627.000, 87.745], ["M9", 1627.000, 97.745], ["M9", 1622.000, 87.745], ["M9", 1622.000, 97.745],
  ["M9", 1737.000, 87.745], ["M9", 1737.000, 97.745], ["M9", 1732.000, 87.745], ["M9", 1732.000, 97.745],
  ["M9", 1727.000, 87.745], ["M9", 1727.000, 97.745], ["M9", 1722.000, 87.745], ["M9", 1722.000, 97.745],
  ["M9", 1837.000, 87.745], ["M9", 1837.000, 97.745], ["M9", 1832.000, 87.745], ["M9", 1832.000, 97.745],
  ["M9", 1827.000, 87.745], ["M9", 1827.000, 97.745], ["M9", 1822.000, 87.745], ["M9", 1822.000, 97.745],
  ["M9", 1937.000, 87.745], ["M9", 1937.000, 97.745], ["M9", 1932.000, 87.745], ["M9", 1932.000, 97.745],
  ["M9", 1927.000, 87.745], ["M9", 1927.000, 97.745], ["M9", 1922.000, 87.745], ["M9", 1922.000, 97.745],
  ["M9", 2037.000, 87.745], ["M9", 2037.000, 97.745], ["M9", 2032.000, 87.745], ["M9", 2032.000, 97.745],
  ["M9", 2027.000, 87.745], ["M9", 2027.000, 97.745], ["M9", 2022.000, 87.745], ["M9", 2022.000, 97.745],
  ["M9", 87.000, 137.745], ["M9", 87.000, 147.745], ["M9", 82.000, 137.745], ["M9", 82.000, 147.745],
  ["M9", 77.000, 137.745], ["M9", 77.000, 147.745], ["M9", 72.000, 137.745], ["M9", 72.000, 147.745],
  ["M9", 187.000, 137.745], ["M9", 187.000, 147.745], ["M9", 182.000, 137.745], ["M9", 182.000, 147.745],
  ["M9", 177.000, 137.745], ["M9", 177.000, 147.745], ["M9", 172.000, 137.745], ["M9", 172.000, 147.745],
  ["M9", 287.000, 137.745], ["M9", 287.000, 147.745], ["M9", 282.000, 137.745], ["M9", 282.000, 147.745],
  ["M9", 277.000, 137.745], ["M9", 277.000, 147.745], ["M9", 272.000, 137.745], ["M9", 272.000, 147.745],
  ["M9", 387.000, 137.745], ["M9", 387.000, 147.745], ["M9", 382.000, 137.745], ["M9", 382.000, 147.745],
  ["M9", 377.000, 137.745], ["M9", 377.000, 147.745], ["M9", 372.000, 137.745], ["M9", 372.000, 147.745],
  ["M9", 487.000, 137.745], ["M9", 487.000, 147.745], ["M9", 482.000, 137.745], ["M9", 482.000, 147.745],
  ["M9", 477.000, 137.745], ["M9", 477.000, 147.745], ["M9", 472.000, 137.745], ["M9", 472.000, 147.745],
  ["M9", 587.000, 137.745], ["M9", 587.000, 147.745], ["M9", 582.000, 137.745], ["M9", 582.000, 147.745],
  ["M9", 577.000, 137.745], ["M9", 577.000, 147.745], ["M9", 572.000, 137.745], ["M9", 572.000, 147.745],
  ["M9", 687.000, 137.745], ["M9", 687.000, 147.745], ["M9", 682.000, 137.745], ["M9", 682.000, 147.745],
  ["M9", 677.000, 137.745], ["M9", 677.000, 147.745], ["M9", 672.000, 137.745], ["M9", 672.000, 147.745],
  ["M9", 787.000, 137.745], ["M9", 787.000, 147.745], ["M9", 782.000, 137.745], ["M9", 782.000, 147.745],
  ["M9", 777.000, 137.745], ["M9", 777.000, 147.745], ["M9", 772.000, 137.745], ["M9", 772.000, 147.745],
  ["M9", 887.000, 137.745], ["M9", 887.000, 147.745], ["M9", 882.000, 137.745], ["M9", 882.000, 147.745],
  ["M9", 877.000, 137.745], ["M9", 877.000, 147.745], ["M9", 872.000, 137.745], ["M9", 872.000, 147.745],
  ["M9", 987.000, 137.745], ["M9", 987.000, 147.745], ["M9", 982.000, 137.745], ["M9", 982.000, 147.745],
  ["M9", 977.000, 137.745], ["M9", 977.000, 147.745], ["M9", 972.000, 137.745], ["M9", 972.000, 147.745],
  ["M9", 1087.000, 137.745], ["M9", 1087.000, 147.745], ["M9", 1082.000, 137.745], ["M9", 1082.000, 147.745],
  ["M9", 1077.000, 137.745], ["M9", 1077.000, 147.745], ["M9", 1072.000, 137.745], ["M9", 1072.000, 147.745],
  ["M9", 1187.000, 137.745], ["M9", 1187.000, 147.745], ["M9", 1182.000, 137.745], ["M9", 1182.000, 147.745],
  ["M9", 1177.000, 137.745], ["M9", 1177.000, 147.745], ["M9", 1172.000, 137.745], ["M9", 1172.000, 147.745],
  ["M9", 1287.000, 137.745], ["M9", 1287.000, 147.745], ["M9", 1282.000, 137.745], ["M9", 1282.000, 147.745],
  ["M9", 1277.000, 137.745], ["M9", 1277.000, 147.745], ["M9", 1272.000, 137.745], ["M9", 1272.000, 147.745],
  ["M9", 1387.000, 137.745], ["M9", 1387.000, 147.745], ["M9", 1382.000, 137.745], ["M9", 1382.000, 147.745],
  ["M9", 1377.000, 137.745], ["M9", 1377.000, 147.745], ["M9", 1372.000, 137.745], ["M9", 1372.000, 147.745],
  ["M9", 1487.000, 137.745], ["M9", 1487.000, 147.745], ["M9", 1482.000, 137.745], ["M9", 1482.000, 147.745],
  ["M9", 1477.000, 137.745], ["M9", 1477.000, 147.745], ["M9", 1472.000, 137.745], ["M9", 1472.000, 147.745],
  ["M9", 1587.000, 137.745], ["M9", 1587.000, 147.745], ["M9", 1582.000, 137.745], ["M9", 1582.000, 147.745],
  ["M9", 1577.000, 137.745], ["M9", 1577.000, 147.745], ["M9", 1572.000, 137.745], ["M9", 1572.000, 147.745],
  ["M9", 1687.000, 137.745], ["M9", 1687.000, 147.745], ["M9", 1682.000, 137.745], ["M9", 1682.000, 147.745],
  ["M9", 1677.000, 137.745], ["M9", 1677.000, 147.745], ["M9", 1672.000, 137.745], ["M9", 1672.000, 147.745],
  ["M9", 1787.000, 137.745], ["M9", 1787.000, 147.745], ["M9", 1782.000, 137.745], ["M9", 1782.000, 147.745],
  ["M9", 1777.000, 137.745], ["M9", 1777.000, 147.745], ["M9", 1772.000, 137.745], ["M9", 1772.000, 147.745],
  ["M9", 1887.000, 137.745], ["M9", 1887.000, 147.745], ["M9", 1882.000, 137.745], ["M9", 1882.000, 147.745],
  ["M9", 1877.000, 137.745], ["M9", 1877.000, 147.745], ["M9", 1872.000, 137.745], ["M9", 1872.000, 147.745],
  ["M9", 1987.000, 137.745], ["M9", 1987.000, 147.745], ["M9", 1982.000, 137.745], ["M9", 1982.000, 147.745],
  ["M9", 1977.000, 137.745], ["M9", 1977.000, 147.745], ["M9", 1972.000, 137.745], ["M9", 1972.000, 147.745],
]
