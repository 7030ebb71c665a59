include = ["signoff/sau_top.limits.toml", "signoff/sau_top.common.toml"]

# The flow's build folder. A scratch build of the top elsewhere is judged with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/sau_top/1_synth.v"
odb = "$flow/sau_top/final.odb"
gds = "$flow/sau_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sau_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sau_top.shift.sdc"]

