# REPAIR SETTINGS
# laypnr's repair weighs slack against cell area, and at global route it
# stopped with AHB inputs into E 35 ps short (RSZ-9933: room was not short, 1%
# of the period worth 2.3% of area). At the top the die is set by the
# partitions and cell area counts for little, so the repair may spend more of
# it, and closes every end within reach rather than the worst alone.
set_opt_config -area_per_period 20 -close_reachable 1
