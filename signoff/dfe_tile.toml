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

# tile port budgets, counted from the mean clock arrival at the tile's registers.
# The first entry that names a port binds, so the groups come ahead of "*".

[[timing.port]]
name = ["row_data*"]
modes = ["func"]
input_ns = [0.03, 0.55]

[[timing.port]]
name = ["row_load", "row_start", "row_next"]
modes = ["func"]
input_ns = [0.015, 0.55]

[[timing.port]]
name = ["tap_*"]
modes = ["func"]
input_ns = [0.02, 0.55]

[[timing.port]]
name = ["enable"]
modes = ["func"]
input_ns = [0.015, 0.55]

[[timing.port]]
name = ["rst"]
modes = ["func"]
input_ns = [0.005, 0.55]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.035, 0.55]

[[timing.port]]
name = ["scan_enable"]
modes = ["func"]
input_ns = [0.01, 0.55]

[[timing.port]]
name = ["soft_*", "sample_*"]
modes = ["func"]
output_ns = [-0.035, 0.75]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.04, 0.75]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["row_data*"]
modes = ["shift"]
input_ns = [0.03, 5.0]

[[timing.port]]
name = ["row_load", "row_start", "row_next"]
modes = ["shift"]
input_ns = [0.015, 5.0]

[[timing.port]]
name = ["tap_*"]
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = ["enable"]
modes = ["shift"]
input_ns = [0.015, 5.0]

[[timing.port]]
name = ["rst"]
modes = ["shift"]
input_ns = [0.005, 5.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.035, 5.0]

[[timing.port]]
name = ["scan_enable"]
modes = ["shift"]
input_ns = [0.01, 5.0]

[[timing.port]]
name = ["soft_*", "sample_*"]
modes = ["shift"]
output_ns = [-0.035, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.04, 5.0]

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

# The look-ahead symbol, and enable gaps before every strobe of a sub-block
[[extra_bench]]
top = "dfe_tile_gate_tb"
files = ["tests/extra/dfe_tile_gate_tb.sv"]
plusargs = ["+test=tile_lookahead"]

# release 2.0 estimate from the bank clock gates (specification, section Release 2.0)
[[goal]]
figure = "power_mw"
max = 8.0
