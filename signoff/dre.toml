include = ["signoff/dre.limits.toml", "signoff/dre_common.toml"]
design = "design.json"
patience = 4

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
