# Sign-off of alfreton_cte at 1200 MHz
include = ["signoff/alfreton_cte_1200.limits.toml", "signoff/alfreton_cte_common.toml"]
design = "design_1200.json"

[[mode]]
name = "func"
sdc = ["constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1200.sdc"]
