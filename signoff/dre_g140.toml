include = ["signoff/dre_g140.limits.toml", "signoff/dre_common.toml"]
design = "design_g140.json"
patience = 4

# MODES
# Scan shift runs every clock at 40 ns whatever the grade, so only the functional mode has an SDC of its own.
[[mode]]
name = "func"
sdc = ["constraints/func_g140.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
