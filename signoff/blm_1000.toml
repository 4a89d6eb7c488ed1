# the 1,000 MHz grade: clk_core at 1.000 ns, the period that the flow closes at
include = ["signoff/blm_1000.limits.toml", "signoff/power_sources.toml", "signoff/blm_common.toml"]
design = "designs/blm_1000.json"

[vars]
build = "build"

[[mode]]
name = "func"
sdc = ["constraints/blm_func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/blm_shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }
