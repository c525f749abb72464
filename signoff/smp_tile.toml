include = "signoff/smp_tile.limits.toml"
design = "designs/smp_tile.json"

[files]
synth = "build/smp_tile/results/asap7/smp_tile/base/1_2_yosys.v"
odb = "build/smp_tile/results/asap7/smp_tile/base/6_final.odb"
gds = "build/smp_tile/results/asap7/smp_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smp_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smp_tile/shift.sdc"]

# Tile budgets: the top's side of every tile port takes 65% of the period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted and stitched by the flow after placement"

# The top's SRAMs, for the bench that tests the tile where it stands
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Tile bench at the tile's own ports, for what the top cannot reach
[[extra_bench]]
top = "smp_tile_tb"
files = ["tb/smp_tile_tb.sv"]
plusargs = ["+test=tile_arith", "+test=tile_lists", "+test=tile_reset +seed=3", "+test=tile_clear_late", "+test=tile_reset_late"]
