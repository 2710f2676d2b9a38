include = "signoff/icn_tile.limits.toml"
design = "designs/icn_tile.json"

[vars]
tile_build = "build/icn_tile"

[files]
synth = "$tile_build/1_synth.v"
odb = "$tile_build/6_final.odb"
gds = "$tile_build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/icn_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icn_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops on scan_en after synthesis, and the four chains are stitched in layout"

# port budgets of the tile, derived in its functional SDC; link inputs count
# hold from the 50 ps that the top keeps on every link
[[timing.port]]
name = "core_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "bank_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "short_out_ret[37]"
modes = ["func"]
input_ns = [0.05, 0.515]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "short_out_ret[75]"
modes = ["func"]
input_ns = [0.05, 0.515]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "short_out_ret[113]"
modes = ["func"]
input_ns = [0.05, 0.515]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "short_out_ret[151]"
modes = ["func"]
input_ns = [0.05, 0.515]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "long_*"
modes = ["func"]
input_ns = [0.05, 0.775]
output_ns = [0.0, 0.775]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "short_*"
modes = ["func"]
input_ns = [0.05, 0.775]
output_ns = [0.0, 0.775]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "long_*"
modes = ["shift"]
input_ns = [0.05, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "short_*"
modes = ["shift"]
input_ns = [0.05, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# power of the workload window (the peak workload)
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
