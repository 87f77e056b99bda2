include = "signoff/vlsu.limits.toml"
name = "vlsu-$rev"
design = "designs/vlsu_$rev.json"

[vars]
rev = "a0"

[files]
synth = "build/vlsu_$rev/1_synth.v"
odb = "build/vlsu_$rev/6_final.odb"
gds = "build/vlsu_$rev/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/vlsu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlsu.shift.sdc"]

# MACROS

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]
