# Repair weighs area against period. At the default price the top's repairs
# stopped short of closing with over twice the cells' area free in the core.
set_opt_config -area_per_period 20
