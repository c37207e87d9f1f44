include = "signoff/ciu_tile.limits.toml"
design = "designs/ciu_tile.json"
patience = 4

# the flow's build folder; a private build is judged with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/ciu_tile/1_synth.v"
odb = "$build/ciu_tile/6_final.odb"
gds = "$build/ciu_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ciu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ciu_tile.shift.sdc"]

# chain ports keep 40% of the period inside the tile
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Credits return on the result chain as a 4-bit vector (specification,
# Chains): each tile passes south the vector that it received, shifted up by
# one place, with its own credit in bit 0, so the vector's top bit from the
# north leaves the column. It would be the credit of a fifth row.
[[allow]]
what = "unread_input"
names = ["result_in[87]"]
reason = "the credit of a fifth row, which a column of four tiles has not"

[[inserted]]
hold = { scan_en_in = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Synthesis moves the hull's sixth-point tables ahead of the kept indices:
# the final netlist holds registers of the looked-up kept_floor and
# kept_ceil bits beside first_kept and last_kept (run tile-17).
[[retimed]]
registers = ["hull.first_kept*", "hull.last_kept*"]
reason = "synthesis registers the table lookups kept_floor and kept_ceil ahead of these indices"

[[fault]]
patch = "tests/faults/model_rounding.patch"
command = "python3 model/test_model.py"
says = "FAIL"
