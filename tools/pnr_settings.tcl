# Repair weighs area against period. At the default price the top's repairs
# stopped short of closing with over twice the cells' area free in the core.
# At 20 they took the SLVT share of the top's cells over the limit.
set_opt_config -area_per_period 10
