include = ["signoff/sau_top_eco.limits.toml", "signoff/sau_top.limits.toml", "signoff/sau_top.common.toml"]

# The ECO revision of the top: the base top's routed database with the router's new pin order and
# budgets. The partitions are the base revision's.
[vars]
flow = "build/flow"
eco = "build/eco"

[files]
synth = "$flow/sau_top/1_synth.v"
odb = "$eco/sau_top/final.odb"
gds = "$eco/sau_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sau_top.eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sau_top.shift.sdc"]

# The ECO moves the north pins and the buffers behind them, and adds repeaters, on the signed-off
# base database. Logic, ports, outline and clock tree stay.
[frozen]
start = "$flow/sau_top/final.odb"
keep = ["ports", "logic", "clock_tree", "outline"]

