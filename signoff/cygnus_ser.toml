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
