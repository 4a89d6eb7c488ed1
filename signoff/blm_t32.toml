# the derivative with 32 vertex-cache tags at 850 MHz: clk_core at 1.176 ns, judged on the layout
# that the flow closes at 1.000 ns
include = ["signoff/blm_t32.limits.toml", "signoff/power_sources_t32.toml", "signoff/blm_common.toml"]
design = "designs/blm_t32.json"

[vars]
build = "build/t32"

# the constraints' core period, in ps (their default is the 1,000 MHz grade's 1000)
[[mode]]
name = "func"
sdc = ["constraints/blm_func.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/blm_shift.sdc"]
vars = { CORE_PERIOD_PS = "1176" }
