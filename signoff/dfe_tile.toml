include = "signoff/dfe_tile.limits.toml"
design = "designs/dfe_tile.json"

# The flow's variant (signoff run ... -D variant=NAME), base for make signoff
[vars]
variant = "base"

[files]
synth = "build/dfe_tile/results/asap7/dfe_tile/$variant/1_2_yosys.v"
odb = "build/dfe_tile/results/asap7/dfe_tile/$variant/6_final.odb"
gds = "build/dfe_tile/results/asap7/dfe_tile/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_tile_shift.sdc"]

# tile port budgets, counted from the mean clock arrival at the tile's registers
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
