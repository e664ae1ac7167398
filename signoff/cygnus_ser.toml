include = "signoff/cygnus_ser.limits.toml"
design = "design.json"

[files]
synth = "build/cygnus_ser/synth/1_2_yosys.v"
odb = "build/cygnus_ser/final/6_final.odb"
gds = "build/cygnus_ser/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/cygnus_ser_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/cygnus_ser_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.v"]

# Clock and reset pins have no budget, only the specified driver.
[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# In shift every functional port is held to the scan budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# In func the scan ports carry a budget of their own, though only capture uses them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low and reads no scan_in"
