# Tile clock-path slew, release 2.0

# Limit the slew on every clock tree pin. The value is derived in the plan,
# Release 2.0, Lane clock plan, and the tile keeps it (Tile clock plan).
set_max_transition 0.50 -clock_path [all_clocks]
