# Router settings for the repair of the ECO passes. Its cells are few, so repair may spend more
# area for slack than the flow's stages do; at the default price it stopped with paths in the
# copied logic still short.
set_opt_config -area_per_period 5
