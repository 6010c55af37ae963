# Sign-off of alfreton_cte at 1.0625 GHz
include = ["signoff/alfreton_cte.limits.toml", "signoff/alfreton_cte_common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
