include = ["signoff/dfe_top.limits.toml", "signoff/dfe_top_common.toml"]
design = "designs/dfe_top.json"

# The top holds eight tiles and 26,000 cells of its own, so every tool gets three times
# its usual time.
patience = 3

# The ECO of the routed top is the variant eco (signoff run ... -D variant=eco).
[vars]
variant = "base"
# CI points this at views of the placed tile
tile_views = "build/dfe_top/tile_views"

[files]
synth = "build/dfe_top/results/asap7/dfe_top/base/1_2_yosys.v"
odb = "build/dfe_top/results/asap7/dfe_top/$variant/6_final.odb"
gds = "build/dfe_top/results/asap7/dfe_top/$variant/6_final.gds"

# The low-water test must fail on the register file of release 1.1, without LOW_WATER.
[[fault]]
patch = "tests/faults/low_water_removed.patch"
fails = "bench"

# Enable gaps where the bank gates load, and memory ports used after idle spans and resets
[[extra_bench]]
top = "dfe_gate_tb"
files = ["tb/macros/fakeregfile_128x64.sv", "tb/macros/fakeram_256x128.sv", "tb/macros/fakeram7_64x28.sv",
         "tests/extra/dfe_gate_tb.sv"]
plusargs = ["+test=gate_enable_gap", "+test=first_access +seed=5 +verilator+rand+reset+2 +verilator+seed+51"]

# Input 21 - START_ROWS rows ahead of the nominal pattern at each of its 15 phases
[[extra_bench]]
top = "dfe_margin_tb"
files = ["tb/macros/fakeregfile_128x64.sv", "tb/macros/fakeram_256x128.sv", "tb/macros/fakeram7_64x28.sv",
         "tests/extra/dfe_margin_tb.sv"]
plusargs = ["+test=margin"]

# release 2.0 estimate from the bank and memory port clock gates (specification, section
# Release 2.0)
[[goal]]
figure = "power_mw"
max = 170.0
