# Lane ECO on the routed database

# Timing and router markers
repair_routed_layout $build $hold_margin
