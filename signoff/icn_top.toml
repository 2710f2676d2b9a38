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
  ["M9", 49.500, 36.665], ["M9", 49.500, 46.665], ["M9", 44.500, 36.665], ["M9", 44.500, 46.665],
  ["M9", 39.500, 36.665], ["M9", 39.500, 46.665], ["M9", 34.500, 36.665], ["M9", 34.500, 46.665],
  ["M9", 149.500, 36.665], ["M9", 149.500, 46.665], ["M9", 144.500, 36.665], ["M9", 144.500, 46.665],
  ["M9", 139.500, 36.665], ["M9", 139.500, 46.665], ["M9", 134.500, 36.665], ["M9", 134.500, 46.665],
  ["M9", 249.500, 36.665], ["M9", 249.500, 46.665], ["M9", 244.500, 36.665], ["M9", 244.500, 46.665],
  ["M9", 239.500, 36.665], ["M9", 239.500, 46.665], ["M9", 234.500, 36.665], ["M9", 234.500, 46.665],
  ["M9", 349.500, 36.665], ["M9", 349.500, 46.665], ["M9", 344.500, 36.665], ["M9", 344.500, 46.665],
  ["M9", 339.500, 36.665], ["M9", 339.500, 46.665], ["M9", 334.500, 36.665], ["M9", 334.500, 46.665],
  ["M9", 449.500, 36.665], ["M9", 449.500, 46.665], ["M9", 444.500, 36.665], ["M9", 444.500, 46.665],
  ["M9", 439.500, 36.665], ["M9", 439.500, 46.665], ["M9", 434.500, 36.665], ["M9", 434.500, 46.665],
  ["M9", 549.500, 36.665], ["M9", 549.500, 46.665], ["M9", 544.500, 36.665], ["M9", 544.500, 46.665],
  ["M9", 539.500, 36.665], ["M9", 539.500, 46.665], ["M9", 534.500, 36.665], ["M9", 534.500, 46.665],
  ["M9", 649.500, 36.665], ["M9", 649.500, 46.665], ["M9", 644.500, 36.665], ["M9", 644.500, 46.665],
  ["M9", 639.500, 36.665], ["M9", 639.500, 46.665], ["M9", 634.500, 36.665], ["M9", 634.500, 46.665],
  ["M9", 749.500, 36.665], ["M9", 749.500, 46.665], ["M9", 744.500, 36.665], ["M9", 744.500, 46.665],
  ["M9", 739.500, 36.665], ["M9", 739.500, 46.665], ["M9", 734.500, 36.665], ["M9", 734.500, 46.665],
  ["M9", 849.500, 36.665], ["M9", 849.500, 46.665], ["M9", 844.500, 36.665], ["M9", 844.500, 46.665],
  ["M9", 839.500, 36.665], ["M9", 839.500, 46.665], ["M9", 834.500, 36.665], ["M9", 834.500, 46.665],
  ["M9", 949.500, 36.665], ["M9", 949.500, 46.665], ["M9", 944.500, 36.665], ["M9", 944.500, 46.665],
  ["M9", 939.500, 36.665], ["M9", 939.500, 46.665], ["M9", 934.500, 36.665], ["M9", 934.500, 46.665],
  ["M9", 1049.500, 36.665], ["M9", 1049.500, 46.665], ["M9", 1044.500, 36.665], ["M9", 1044.500, 46.665],
  ["M9", 1039.500, 36.665], ["M9", 1039.500, 46.665], ["M9", 1034.500, 36.665], ["M9", 1034.500, 46.665],
  ["M9", 1149.500, 36.665], ["M9", 1149.500, 46.665], ["M9", 1144.500, 36.665], ["M9", 1144.500, 46.665],
  ["M9", 1139.500, 36.665], ["M9", 1139.500, 46.665], ["M9", 1134.500, 36.665], ["M9", 1134.500, 46.665],
  ["M9", 1249.500, 36.665], ["M9", 1249.500, 46.665], ["M9", 1244.500, 36.665], ["M9", 1244.500, 46.665],
  ["M9", 1239.500, 36.665], ["M9", 1239.500, 46.665], ["M9", 1234.500, 36.665], ["M9", 1234.500, 46.665],
  ["M9", 1349.500, 36.665], ["M9", 1349.500, 46.665], ["M9", 1344.500, 36.665], ["M9", 1344.500, 46.665],
  ["M9", 1339.500, 36.665], ["M9", 1339.500, 46.665], ["M9", 1334.500, 36.665], ["M9", 1334.500, 46.665],
  ["M9", 1449.500, 36.665], ["M9", 1449.500, 46.665], ["M9", 1444.500, 36.665], ["M9", 1444.500, 46.665],
  ["M9", 1439.500, 36.665], ["M9", 1439.500, 46.665], ["M9", 1434.500, 36.665], ["M9", 1434.500, 46.665],
  ["M9", 1549.500, 36.665], ["M9", 1549.500, 46.665], ["M9", 1544.500, 36.665], ["M9", 1544.500, 46.665],
  ["M9", 1539.500, 36.665], ["M9", 1539.500, 46.665], ["M9", 1534.500, 36.665], ["M9", 1534.500, 46.665],
  ["M9", 1649.500, 36.665], ["M9", 1649.500, 46.665], ["M9", 1644.500, 36.665], ["M9", 1644.500, 46.665],
  ["M9", 1639.500, 36.665], ["M9", 1639.500, 46.665], ["M9", 1634.500, 36.665], ["M9", 1634.500, 46.665],
  ["M9", 1749.500, 36.665], ["M9", 1749.500, 46.665], ["M9", 1744.500, 36.665], ["M9", 1744.500, 46.665],
  ["M9", 1739.500, 36.665], ["M9", 1739.500, 46.665], ["M9", 1734.500, 36.665], ["M9", 1734.500, 46.665],
  ["M9", 1849.500, 36.665], ["M9", 1849.500, 46.665], ["M9", 1844.500, 36.665], ["M9", 1844.500, 46.665],
  ["M9", 1839.500, 36.665], ["M9", 1839.500, 46.665], ["M9", 1834.500, 36.665], ["M9", 1834.500, 46.665],
  ["M9", 1949.500, 36.665], ["M9", 1949.500, 46.665], ["M9", 1944.500, 36.665], ["M9", 1944.500, 46.665],
  ["M9", 1939.500, 36.665], ["M9", 1939.500, 46.665], ["M9", 1934.500, 36.665], ["M9", 1934.500, 46.665],
  ["M9", 99.500, 86.665], ["M9", 99.500, 96.665], ["M9", 94.500, 86.665], ["M9", 94.500, 96.665],
  ["M9", 89.500, 86.665], ["M9", 89.500, 96.665], ["M9", 84.500, 86.665], ["M9", 84.500, 96.665],
  ["M9", 199.500, 86.665], ["M9", 199.500, 96.665], ["M9", 194.500, 86.665], ["M9", 194.500, 96.665],
  ["M9", 189.500, 86.665], ["M9", 189.500, 96.665], ["M9", 184.500, 86.665], ["M9", 184.500, 96.665],
  ["M9", 299.500, 86.665], ["M9", 299.500, 96.665], ["M9", 294.500, 86.665], ["M9", 294.500, 96.665],
  ["M9", 289.500, 86.665], ["M9", 289.500, 96.665], ["M9", 284.500, 86.665], ["M9", 284.500, 96.665],
  ["M9", 399.500, 86.665], ["M9", 399.500, 96.665], ["M9", 394.500, 86.665], ["M9", 394.500, 96.665],
  ["M9", 389.500, 86.665], ["M9", 389.500, 96.665], ["M9", 384.500, 86.665], ["M9", 384.500, 96.665],
  ["M9", 499.500, 86.665], ["M9", 499.500, 96.665], ["M9", 494.500, 86.665], ["M9", 494.500, 96.665],
  ["M9", 489.500, 86.665], ["M9", 489.500, 96.665], ["M9", 484.500, 86.665], ["M9", 484.500, 96.665],
  ["M9", 599.500, 86.665], ["M9", 599.500, 96.665], ["M9", 594.500, 86.665], ["M9", 594.500, 96.665],
  ["M9", 589.500, 86.665], ["M9", 589.500, 96.665], ["M9", 584.500, 86.665], ["M9", 584.500, 96.665],
  ["M9", 699.500, 86.665], ["M9", 699.500, 96.665], ["M9", 694.500, 86.665], ["M9", 694.500, 96.665],
  ["M9", 689.500, 86.665], ["M9", 689.500, 96.665], ["M9", 684.500, 86.665], ["M9", 684.500, 96.665],
  ["M9", 799.500, 86.665], ["M9", 799.500, 96.665], ["M9", 794.500, 86.665], ["M9", 794.500, 96.665],
  ["M9", 789.500, 86.665], ["M9", 789.500, 96.665], ["M9", 784.500, 86.665], ["M9", 784.500, 96.665],
  ["M9", 899.500, 86.665], ["M9", 899.500, 96.665], ["M9", 894.500, 86.665], ["M9", 894.500, 96.665],
  ["M9", 889.500, 86.665], ["M9", 889.500, 96.665], ["M9", 884.500, 86.665], ["M9", 884.500, 96.665],
  ["M9", 999.500, 86.665], ["M9", 999.500, 96.665], ["M9", 994.500, 86.665], ["M9", 994.500, 96.665],
  ["M9", 989.500, 86.665], ["M9", 989.500, 96.665], ["M9", 984.500, 86.665], ["M9", 984.500, 96.665],
  ["M9", 1099.500, 86.665], ["M9", 1099.500, 96.665], ["M9", 1094.500, 86.665], ["M9", 1094.500, 96.665],
  ["M9", 1089.500, 86.665], ["M9", 1089.500, 96.665], ["M9", 1084.500, 86.665], ["M9", 1084.500, 96.665],
  ["M9", 1199.500, 86.665], ["M9", 1199.500, 96.665], ["M9", 1194.500, 86.665], ["M9", 1194.500, 96.665],
  ["M9", 1189.500, 86.665], ["M9", 1189.500, 96.665], ["M9", 1184.500, 86.665], ["M9", 1184.500, 96.665],
  ["M9", 1299.500, 86.665], ["M9", 1299.500, 96.665], ["M9", 1294.500, 86.665], ["M9", 1294.500, 96.665],
  ["M9", 1289.500, 86.665], ["M9", 1289.500, 96.665], ["M9", 1284.500, 86.665], ["M9", 1284.500, 96.665],
  ["M9", 1399.500, 86.665], ["M9", 1399.500, 96.665], ["M9", 1394.500, 86.665], ["M9", 1394.500, 96.665],
  ["M9", 1389.500, 86.665], ["M9", 1389.500, 96.665], ["M9", 1384.500, 86.665], ["M9", 1384.500, 96.665],
  ["M9", 1499.500, 86.665], ["M9", 1499.500, 96.665], ["M9", 1494.500, 86.665], ["M9", 1494.500, 96.665],
  ["M9", 1489.500, 86.665], ["M9", 1489.500, 96.665], ["M9", 1484.500, 86.665], ["M9", 1484.500, 96.665],
  ["M9", 1599.500, 86.665], ["M9", 1599.500, 96.665], ["M9", 1594.500, 86.665], ["M9", 1594.500, 96.665],
  ["M9", 1589.500, 86.665], ["M9", 1589.500, 96.665], ["M9", 1584.500, 86.665], ["M9", 1584.500, 96.665],
  ["M9", 1699.500, 86.665], ["M9", 1699.500, 96.665], ["M9", 1694.500, 86.665], ["M9", 1694.500, 96.665],
  ["M9", 1689.500, 86.665], ["M9", 1689.500, 96.665], ["M9", 1684.500, 86.665], ["M9", 1684.500, 96.665],
  ["M9", 1799.500, 86.665], ["M9", 1799.500, 96.665], ["M9", 1794.500, 86.665], ["M9", 1794.500, 96.665],
  ["M9", 1789.500, 86.665], ["M9", 1789.500, 96.665], ["M9", 1784.500, 86.665], ["M9", 1784.500, 96.665],
  ["M9", 1899.500, 86.665], ["M9", 1899.500, 96.665], ["M9", 1894.500, 86.665], ["M9", 1894.500, 96.665],
  ["M9", 1889.500, 86.665], ["M9", 1889.500, 96.665], ["M9", 1884.500, 86.665], ["M9", 1884.500, 96.665],
  ["M9", 49.500, 136.665], ["M9", 49.500, 146.665], ["M9", 44.500, 136.665], ["M9", 44.500, 146.665],
  ["M9", 39.500, 136.665], ["M9", 39.500, 146.665], ["M9", 34.500, 136.665], ["M9", 34.500, 146.665],
  ["M9", 149.500, 136.665], ["M9", 149.500, 146.665], ["M9", 144.500, 136.665], ["M9", 144.500, 146.665],
  ["M9", 139.500, 136.665], ["M9", 139.500, 146.665], ["M9", 134.500, 136.665], ["M9", 134.500, 146.665],
  ["M9", 249.500, 136.665], ["M9", 249.500, 146.665], ["M9", 244.500, 136.665], ["M9", 244.500, 146.665],
  ["M9", 239.500, 136.665], ["M9", 239.500, 146.665], ["M9", 234.500, 136.665], ["M9", 234.500, 146.665],
  ["M9", 349.500, 136.665], ["M9", 349.500, 146.665], ["M9", 344.500, 136.665], ["M9", 344.500, 146.665],
  ["M9", 339.500, 136.665], ["M9", 339.500, 146.665], ["M9", 334.500, 136.665], ["M9", 334.500, 146.665],
  ["M9", 449.500, 136.665], ["M9", 449.500, 146.665], ["M9", 444.500, 136.665], ["M9", 444.500, 146.665],
  ["M9", 439.500, 136.665], ["M9", 439.500, 146.665], ["M9", 434.500, 136.665], ["M9", 434.500, 146.665],
  ["M9", 549.500, 136.665], ["M9", 549.500, 146.665], ["M9", 544.500, 136.665], ["M9", 544.500, 146.665],
  ["M9", 539.500, 136.665], ["M9", 539.500, 146.665], ["M9", 534.500, 136.665], ["M9", 534.500, 146.665],
  ["M9", 649.500, 136.665], ["M9", 649.500, 146.665], ["M9", 644.500, 136.665], ["M9", 644.500, 146.665],
  ["M9", 639.500, 136.665], ["M9", 639.500, 146.665], ["M9", 634.500, 136.665], ["M9", 634.500, 146.665],
  ["M9", 749.500, 136.665], ["M9", 749.500, 146.665], ["M9", 744.500, 136.665], ["M9", 744.500, 146.665],
  ["M9", 739.500, 136.665], ["M9", 739.500, 146.665], ["M9", 734.500, 136.665], ["M9", 734.500, 146.665],
  ["M9", 849.500, 136.665], ["M9", 849.500, 146.665], ["M9", 844.500, 136.665], ["M9", 844.500, 146.665],
  ["M9", 839.500, 136.665], ["M9", 839.500, 146.665], ["M9", 834.500, 136.665], ["M9", 834.500, 146.665],
  ["M9", 949.500, 136.665], ["M9", 949.500, 146.665], ["M9", 944.500, 136.665], ["M9", 944.500, 146.665],
  ["M9", 939.500, 136.665], ["M9", 939.500, 146.665], ["M9", 934.500, 136.665], ["M9", 934.500, 146.665],
  ["M9", 1049.500, 136.665], ["M9", 1049.500, 146.665], ["M9", 1044.500, 136.665], ["M9", 1044.500, 146.665],
  ["M9", 1039.500, 136.665], ["M9", 1039.500, 146.665], ["M9", 1034.500, 136.665], ["M9", 1034.500, 146.665],
  ["M9", 1149.500, 136.665], ["M9", 1149.500, 146.665], ["M9", 1144.500, 136.665], ["M9", 1144.500, 146.665],
  ["M9", 1139.500, 136.665], ["M9", 1139.500, 146.665], ["M9", 1134.500, 136.665], ["M9", 1134.500, 146.665],
  ["M9", 1249.500, 136.665], ["M9", 1249.500, 146.665], ["M9", 1244.500, 136.665], ["M9", 1244.500, 146.665],
  ["M9", 1239.500, 136.665], ["M9", 1239.500, 146.665], ["M9", 1234.500, 136.665], ["M9", 1234.500, 146.665],
  ["M9", 1349.500, 136.665], ["M9", 1349.500, 146.665], ["M9", 1344.500, 136.665], ["M9", 1344.500, 146.665],
  ["M9", 1339.500, 136.665], ["M9", 1339.500, 146.665], ["M9", 1334.500, 136.665], ["M9", 1334.500, 146.665],
  ["M9", 1449.500, 136.665], ["M9", 1449.500, 146.665], ["M9", 1444.500, 136.665], ["M9", 1444.500, 146.665],
  ["M9", 1439.500, 136.665], ["M9", 1439.500, 146.665], ["M9", 1434.500, 136.665], ["M9", 1434.500, 146.665],
  ["M9", 1549.500, 136.665], ["M9", 1549.500, 146.665], ["M9", 1544.500, 136.665], ["M9", 1544.500, 146.665],
  ["M9", 1539.500, 136.665], ["M9", 1539.500, 146.665], ["M9", 1534.500, 136.665], ["M9", 1534.500, 146.665],
  ["M9", 1649.500, 136.665], ["M9", 1649.500, 146.665], ["M9", 1644.500, 136.665], ["M9", 1644.500, 146.665],
  ["M9", 1639.500, 136.665], ["M9", 1639.500, 146.665], ["M9", 1634.500, 136.665], ["M9", 1634.500, 146.665],
  ["M9", 1749.500, 136.665], ["M9", 1749.500, 146.665], ["M9", 1744.500, 136.665], ["M9", 1744.500, 146.665],
  ["M9", 1739.500, 136.665], ["M9", 1739.500, 146.665], ["M9", 1734.500, 136.665], ["M9", 1734.500, 146.665],
  ["M9", 1849.500, 136.665], ["M9", 1849.500, 146.665], ["M9", 1844.500, 136.665], ["M9", 1844.500, 146.665],
  ["M9", 1839.500, 136.665], ["M9", 1839.500, 146.665], ["M9", 1834.500, 136.665], ["M9", 1834.500, 146.665],
  ["M9", 1949.500, 136.665], ["M9", 1949.500, 146.665], ["M9", 1944.500, 136.665], ["M9", 1944.500, 146.665],
  ["M9", 1939.500, 136.665], ["M9", 1939.500, 146.665], ["M9", 1934.500, 136.665], ["M9", 1934.500, 146.665],
]
sources.VSS = [
  ["M9", 102.000, 36.665], ["M9", 102.000, 46.665], ["M9", 97.000, 36.665], ["M9", 97.000, 46.665],
  ["M9", 92.000, 36.665], ["M9", 92.000, 46.665], ["M9", 87.000, 36.665], ["M9", 87.000, 46.665],
  ["M9", 202.000, 36.665], ["M9", 202.000, 46.665], ["M9", 197.000, 36.665], ["M9", 197.000, 46.665],
  ["M9", 192.000, 36.665], ["M9", 192.000, 46.665], ["M9", 187.000, 36.665], ["M9", 187.000, 46.665],
  ["M9", 302.000, 36.665], ["M9", 302.000, 46.665], ["M9", 297.000, 36.665], ["M9", 297.000, 46.665],
  ["M9", 292.000, 36.665], ["M9", 292.000, 46.665], ["M9", 287.000, 36.665], ["M9", 287.000, 46.665],
  ["M9", 402.000, 36.665], ["M9", 402.000, 46.665], ["M9", 397.000, 36.665], ["M9", 397.000, 46.665],
  ["M9", 392.000, 36.665], ["M9", 392.000, 46.665], ["M9", 387.000, 36.665], ["M9", 387.000, 46.665],
  ["M9", 502.000, 36.665], ["M9", 502.000, 46.665], ["M9", 497.000, 36.665], ["M9", 497.000, 46.665],
  ["M9", 492.000, 36.665], ["M9", 492.000, 46.665], ["M9", 487.000, 36.665], ["M9", 487.000, 46.665],
  ["M9", 602.000, 36.665], ["M9", 602.000, 46.665], ["M9", 597.000, 36.665], ["M9", 597.000, 46.665],
  ["M9", 592.000, 36.665], ["M9", 592.000, 46.665], ["M9", 587.000, 36.665], ["M9", 587.000, 46.665],
  ["M9", 702.000, 36.665], ["M9", 702.000, 46.665], ["M9", 697.000, 36.665], ["M9", 697.000, 46.665],
  ["M9", 692.000, 36.665], ["M9", 692.000, 46.665], ["M9", 687.000, 36.665], ["M9", 687.000, 46.665],
  ["M9", 802.000, 36.665], ["M9", 802.000, 46.665], ["M9", 797.000, 36.665], ["M9", 797.000, 46.665],
  ["M9", 792.000, 36.665], ["M9", 792.000, 46.665], ["M9", 787.000, 36.665], ["M9", 787.000, 46.665],
  ["M9", 902.000, 36.665], ["M9", 902.000, 46.665], ["M9", 897.000, 36.665], ["M9", 897.000, 46.665],
  ["M9", 892.000, 36.665], ["M9", 892.000, 46.665], ["M9", 887.000, 36.665], ["M9", 887.000, 46.665],
  ["M9", 1002.000, 36.665], ["M9", 1002.000, 46.665], ["M9", 997.000, 36.665], ["M9", 997.000, 46.665],
  ["M9", 992.000, 36.665], ["M9", 992.000, 46.665], ["M9", 987.000, 36.665], ["M9", 987.000, 46.665],
  ["M9", 1102.000, 36.665], ["M9", 1102.000, 46.665], ["M9", 1097.000, 36.665], ["M9", 1097.000, 46.665],
  ["M9", 1092.000, 36.665], ["M9", 1092.000, 46.665], ["M9", 1087.000, 36.665], ["M9", 1087.000, 46.665],
  ["M9", 1202.000, 36.665], ["M9", 1202.000, 46.665], ["M9", 1197.000, 36.665], ["M9", 1197.000, 46.665],
  ["M9", 1192.000, 36.665], ["M9", 1192.000, 46.665], ["M9", 1187.000, 36.665], ["M9", 1187.000, 46.665],
  ["M9", 1302.000, 36.665], ["M9", 1302.000, 46.665], ["M9", 1297.000, 36.665], ["M9", 1297.000, 46.665],
  ["M9", 1292.000, 36.665], ["M9", 1292.000, 46.665], ["M9", 1287.000, 36.665], ["M9", 1287.000, 46.665],
  ["M9", 1402.000, 36.665], ["M9", 1402.000, 46.665], ["M9", 1397.000, 36.665], ["M9", 1397.000, 46.665],
  ["M9", 1392.000, 36.665], ["M9", 1392.000, 46.665], ["M9", 1387.000, 36.665], ["M9", 1387.000, 46.665],
  ["M9", 1502.000, 36.665], ["M9", 1502.000, 46.665], ["M9", 1497.000, 36.665], ["M9", 1497.000, 46.665],
  ["M9", 1492.000, 36.665], ["M9", 1492.000, 46.665], ["M9", 1487.000, 36.665], ["M9", 1487.000, 46.665],
  ["M9", 1602.000, 36.665], ["M9", 1602.000, 46.665], ["M9", 1597.000, 36.665], ["M9", 1597.000, 46.665],
  ["M9", 1592.000, 36.665], ["M9", 1592.000, 46.665], ["M9", 1587.000, 36.665], ["M9", 1587.000, 46.665],
  ["M9", 1702.000, 36.665], ["M9", 1702.000, 46.665], ["M9", 1697.000, 36.665], ["M9", 1697.000, 46.665],
  ["M9", 1692.000, 36.665], ["M9", 1692.000, 46.665], ["M9", 1687.000, 36.665], ["M9", 1687.000, 46.665],
  ["M9", 1802.000, 36.665], ["M9", 1802.000, 46.665], ["M9", 1797.000, 36.665], ["M9", 1797.000, 46.665],
  ["M9", 1792.000, 36.665], ["M9", 1792.000, 46.665], ["M9", 1787.000, 36.665], ["M9", 1787.000, 46.665],
  ["M9", 1902.000, 36.665], ["M9", 1902.000, 46.665], ["M9", 1897.000, 36.665], ["M9", 1897.000, 46.665],
  ["M9", 1892.000, 36.665], ["M9", 1892.000, 46.665], ["M9", 1887.000, 36.665], ["M9", 1887.000, 46.665],
  ["M9", 52.000, 86.665], ["M9", 52.000, 96.665], ["M9", 47.000, 86.665], ["M9", 47.000, 96.665],
  ["M9", 42.000, 86.665], ["M9", 42.000, 96.665], ["M9", 37.000, 86.665], ["M9", 37.000, 96.665],
  ["M9", 152.000, 86.665], ["M9", 152.000, 96.665], ["M9", 147.000, 86.665], ["M9", 147.000, 96.665],
  ["M9", 142.000, 86.665], ["M9", 142.000, 96.665], ["M9", 137.000, 86.665], ["M9", 137.000, 96.665],
  ["M9", 252.000, 86.665], ["M9", 252.000, 96.665], ["M9", 247.000, 86.665], ["M9", 247.000, 96.665],
  ["M9", 242.000, 86.665], ["M9", 242.000, 96.665], ["M9", 237.000, 86.665], ["M9", 237.000, 96.665],
  ["M9", 352.000, 86.665], ["M9", 352.000, 96.665], ["M9", 347.000, 86.665], ["M9", 347.000, 96.665],
  ["M9", 342.000, 86.665], ["M9", 342.000, 96.665], ["M9", 337.000, 86.665], ["M9", 337.000, 96.665],
  ["M9", 452.000, 86.665], ["M9", 452.000, 96.665], ["M9", 447.000, 86.665], ["M9", 447.000, 96.665],
  ["M9", 442.000, 86.665], ["M9", 442.000, 96.665], ["M9", 437.000, 86.665], ["M9", 437.000, 96.665],
  ["M9", 552.000, 86.665], ["M9", 552.000, 96.665], ["M9", 547.000, 86.665], ["M9", 547.000, 96.665],
  ["M9", 542.000, 86.665], ["M9", 542.000, 96.665], ["M9", 537.000, 86.665], ["M9", 537.000, 96.665],
  ["M9", 652.000, 86.665], ["M9", 652.000, 96.665], ["M9", 647.000, 86.665], ["M9", 647.000, 96.665],
  ["M9", 642.000, 86.665], ["M9", 642.000, 96.665], ["M9", 637.000, 86.665], ["M9", 637.000, 96.665],
  ["M9", 752.000, 86.665], ["M9", 752.000, 96.665], ["M9", 747.000, 86.665], ["M9", 747.000, 96.665],
  ["M9", 742.000, 86.665], ["M9", 742.000, 96.665], ["M9", 737.000, 86.665], ["M9", 737.000, 96.665],
  ["M9", 852.000, 86.665], ["M9", 852.000, 96.665], ["M9", 847.000, 86.665], ["M9", 847.000, 96.665],
  ["M9", 842.000, 86.665], ["M9", 842.000, 96.665], ["M9", 837.000, 86.665], ["M9", 837.000, 96.665],
  ["M9", 952.000, 86.665], ["M9", 952.000, 96.665], ["M9", 947.000, 86.665], ["M9", 947.000, 96.665],
  ["M9", 942.000, 86.665], ["M9", 942.000, 96.665], ["M9", 937.000, 86.665], ["M9", 937.000, 96.665],
  ["M9", 1052.000, 86.665], ["M9", 1052.000, 96.665], ["M9", 1047.000, 86.665], ["M9", 1047.000, 96.665],
  ["M9", 1042.000, 86.665], ["M9", 1042.000, 96.665], ["M9", 1037.000, 86.665], ["M9", 1037.000, 96.665],
  ["M9", 1152.000, 86.665], ["M9", 1152.000, 96.665], ["M9", 1147.000, 86.665], ["M9", 1147.000, 96.665],
  ["M9", 1142.000, 86.665], ["M9", 1142.000, 96.665], ["M9", 1137.000, 86.665], ["M9", 1137.000, 96.665],
  ["M9", 1252.000, 86.665], ["M9", 1252.000, 96.665], ["M9", 1247.000, 86.665], ["M9", 1247.000, 96.665],
  ["M9", 1242.000, 86.665], ["M9", 1242.000, 96.665], ["M9", 1237.000, 86.665], ["M9", 1237.000, 96.665],
  ["M9", 1352.000, 86.665], ["M9", 1352.000, 96.665], ["M9", 1347.000, 86.665], ["M9", 1347.000, 96.665],
  ["M9", 1342.000, 86.665], ["M9", 1342.000, 96.665], ["M9", 1337.000, 86.665], ["M9", 1337.000, 96.665],
  ["M9", 1452.000, 86.665], ["M9", 1452.000, 96.665], ["M9", 1447.000, 86.665], ["M9", 1447.000, 96.665],
  ["M9", 1442.000, 86.665], ["M9", 1442.000, 96.665], ["M9", 1437.000, 86.665], ["M9", 1437.000, 96.665],
  ["M9", 1552.000, 86.665], ["M9", 1552.000, 96.665], ["M9", 1547.000, 86.665], ["M9", 1547.000, 96.665],
  ["M9", 1542.000, 86.665], ["M9", 1542.000, 96.665], ["M9", 1537.000, 86.665], ["M9", 1537.000, 96.665],
  ["M9", 1652.000, 86.665], ["M9", 1652.000, 96.665], ["M9", 1647.000, 86.665], ["M9", 1647.000, 96.665],
  ["M9", 1642.000, 86.665], ["M9", 1642.000, 96.665], ["M9", 1637.000, 86.665], ["M9", 1637.000, 96.665],
  ["M9", 1752.000, 86.665], ["M9", 1752.000, 96.665], ["M9", 1747.000, 86.665], ["M9", 1747.000, 96.665],
  ["M9", 1742.000, 86.665], ["M9", 1742.000, 96.665], ["M9", 1737.000, 86.665], ["M9", 1737.000, 96.665],
  ["M9", 1852.000, 86.665], ["M9", 1852.000, 96.665], ["M9", 1847.000, 86.665], ["M9", 1847.000, 96.665],
  ["M9", 1842.000, 86.665], ["M9", 1842.000, 96.665], ["M9", 1837.000, 86.665], ["M9", 1837.000, 96.665],
  ["M9", 1952.000, 86.665], ["M9", 1952.000, 96.665], ["M9", 1947.000, 86.665], ["M9", 1947.000, 96.665],
  ["M9", 1942.000, 86.665], ["M9", 1942.000, 96.665], ["M9", 1937.000, 86.665], ["M9", 1937.000, 96.665],
  ["M9", 102.000, 136.665], ["M9", 102.000, 146.665], ["M9", 97.000, 136.665], ["M9", 97.000, 146.665],
  ["M9", 92.000, 136.665], ["M9", 92.000, 146.665], ["M9", 87.000, 136.665], ["M9", 87.000, 146.665],
  ["M9", 202.000, 136.665], ["M9", 202.000, 146.665], ["M9", 197.000, 136.665], ["M9", 197.000, 146.665],
  ["M9", 192.000, 136.665], ["M9", 192.000, 146.665], ["M9", 187.000, 136.665], ["M9", 187.000, 146.665],
  ["M9", 302.000, 136.665], ["M9", 302.000, 146.665], ["M9", 297.000, 136.665], ["M9", 297.000, 146.665],
  ["M9", 292.000, 136.665], ["M9", 292.000, 146.665], ["M9", 287.000, 136.665], ["M9", 287.000, 146.665],
  ["M9", 402.000, 136.665], ["M9", 402.000, 146.665], ["M9", 397.000, 136.665], ["M9", 397.000, 146.665],
  ["M9", 392.000, 136.665], ["M9", 392.000, 146.665], ["M9", 387.000, 136.665], ["M9", 387.000, 146.665],
  ["M9", 502.000, 136.665], ["M9", 502.000, 146.665], ["M9", 497.000, 136.665], ["M9", 497.000, 146.665],
  ["M9", 492.000, 136.665], ["M9", 492.000, 146.665], ["M9", 487.000, 136.665], ["M9", 487.000, 146.665],
  ["M9", 602.000, 136.665], ["M9", 602.000, 146.665], ["M9", 597.000, 136.665], ["M9", 597.000, 146.665],
  ["M9", 592.000, 136.665], ["M9", 592.000, 146.665], ["M9", 587.000, 136.665], ["M9", 587.000, 146.665],
  ["M9", 702.000, 136.665], ["M9", 702.000, 146.665], ["M9", 697.000, 136.665], ["M9", 697.000, 146.665],
  ["M9", 692.000, 136.665], ["M9", 692.000, 146.665], ["M9", 687.000, 136.665], ["M9", 687.000, 146.665],
  ["M9", 802.000, 136.665], ["M9", 802.000, 146.665], ["M9", 797.000, 136.665], ["M9", 797.000, 146.665],
  ["M9", 792.000, 136.665], ["M9", 792.000, 146.665], ["M9", 787.000, 136.665], ["M9", 787.000, 146.665],
  ["M9", 902.000, 136.665], ["M9", 902.000, 146.665], ["M9", 897.000, 136.665], ["M9", 897.000, 146.665],
  ["M9", 892.000, 136.665], ["M9", 892.000, 146.665], ["M9", 887.000, 136.665], ["M9", 887.000, 146.665],
  ["M9", 1002.000, 136.665], ["M9", 1002.000, 146.665], ["M9", 997.000, 136.665], ["M9", 997.000, 146.665],
  ["M9", 992.000, 136.665], ["M9", 992.000, 146.665], ["M9", 987.000, 136.665], ["M9", 987.000, 146.665],
  ["M9", 1102.000, 136.665], ["M9", 1102.000, 146.665], ["M9", 1097.000, 136.665], ["M9", 1097.000, 146.665],
  ["M9", 1092.000, 136.665], ["M9", 1092.000, 146.665], ["M9", 1087.000, 136.665], ["M9", 1087.000, 146.665],
  ["M9", 1202.000, 136.665], ["M9", 1202.000, 146.665], ["M9", 1197.000, 136.665], ["M9", 1197.000, 146.665],
  ["M9", 1192.000, 136.665], ["M9", 1192.000, 146.665], ["M9", 1187.000, 136.665], ["M9", 1187.000, 146.665],
  ["M9", 1302.000, 136.665], ["M9", 1302.000, 146.665], ["M9", 1297.000, 136.665], ["M9", 1297.000, 146.665],
  ["M9", 1292.000, 136.665], ["M9", 1292.000, 146.665], ["M9", 1287.000, 136.665], ["M9", 1287.000, 146.665],
  ["M9", 1402.000, 136.665], ["M9", 1402.000, 146.665], ["M9", 1397.000, 136.665], ["M9", 1397.000, 146.665],
  ["M9", 1392.000, 136.665], ["M9", 1392.000, 146.665], ["M9", 1387.000, 136.665], ["M9", 1387.000, 146.665],
  ["M9", 1502.000, 136.665], ["M9", 1502.000, 146.665], ["M9", 1497.000, 136.665], ["M9", 1497.000, 146.665],
  ["M9", 1492.000, 136.665], ["M9", 1492.000, 146.665], ["M9", 1487.000, 136.665], ["M9", 1487.000, 146.665],
  ["M9", 1602.000, 136.665], ["M9", 1602.000, 146.665], ["M9", 1597.000, 136.665], ["M9", 1597.000, 146.665],
  ["M9", 1592.000, 136.665], ["M9", 1592.000, 146.665], ["M9", 1587.000, 136.665], ["M9", 1587.000, 146.665],
  ["M9", 1702.000, 136.665], ["M9", 1702.000, 146.665], ["M9", 1697.000, 136.665], ["M9", 1697.000, 146.665],
  ["M9", 1692.000, 136.665], ["M9", 1692.000, 146.665], ["M9", 1687.000, 136.665], ["M9", 1687.000, 146.665],
  ["M9", 1802.000, 136.665], ["M9", 1802.000, 146.665], ["M9", 1797.000, 136.665], ["M9", 1797.000, 146.665],
  ["M9", 1792.000, 136.665], ["M9", 1792.000, 146.665], ["M9", 1787.000, 136.665], ["M9", 1787.000, 146.665],
  ["M9", 1902.000, 136.665], ["M9", 1902.000, 146.665], ["M9", 1897.000, 136.665], ["M9", 1897.000, 146.665],
  ["M9", 1892.000, 136.665], ["M9", 1892.000, 146.665], ["M9", 1887.000, 136.665], ["M9", 1887.000, 146.665],
]
