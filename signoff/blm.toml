# the 850 MHz grade: clk_core at 1.176 ns, judged on the layout that the flow closes at 1.000 ns
include = ["signoff/blm.limits.toml", "signoff/power_sources.toml", "signoff/blm_common.toml"]
design = "design.json"

[vars]
build = "build"

# the constraints' core period, in ps (their default is the 1,000 MHz grade's 1000)
[[mode]]
name = "func"
sdc = ["constraints/blm_func.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/blm_shift.sdc"]
vars = { CORE_PERIOD_PS = "1176" }
