include = ["signoff/smp_top.limits.toml", "signoff/smp_top.sources.toml"]
design = "design.json"
patience = 4

# Tile views: the routed tile's own; -D tile_views=build/smp_top/tileviews -D tile_lef=build/smp_top/tileviews
# takes those written from the placed tile, for an early run
[vars]
tile_views = "build/smp_tile/views"
tile_lef = "build/smp_tile/results/asap7/smp_tile/base"

[files]
synth = "build/smp_top/results/asap7/smp_top/base/1_2_yosys.v"
odb = "build/smp_top/results/asap7/smp_top/base/6_final.odb"
gds = "build/smp_top/results/asap7/smp_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smp_top/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "smp_tile"
lef = "$tile_lef/smp_tile.lef"
gds = "build/smp_tile/results/asap7/smp_tile/base/6_final.gds"
lib = { slow = "$tile_views/smp_tile_slow.lib", typical = "$tile_views/smp_tile_typical.lib", fast = "$tile_views/smp_tile_fast.lib" }

# The top bench again, for cases beyond the twelve runs of design.json: a row pair at V = 32,704 reads word 255
# of a bitmap bank, which the release runs do not reach
[[extra_bench]]
top = "smp_top_tb"
files = ["tb/smp_top_tb.sv"]
plusargs = ["+test=bitmap_clear"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one DLLx1 lockup latch after each tile on each of the 8 scan chains (128), which holds the tile's scan bit for half a cycle since the tile's registers are clocked after the next ones (implementation plan, Scan); the flow inserts them when it stitches the chains"

[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are inserted and stitched by the flow after placement. The tile's scan_in pins, which the RTL ties low, carry the stitched chains; with scan_en low every tile register takes its functional input (the tile's own equiv and rtl checks), so they are held at 0 here, and the shift through the tiles is tested by the project's scan shift simulation"
