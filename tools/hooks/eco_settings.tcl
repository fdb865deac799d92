# Settings of the router for the ECO stages

# A route that stops at a pin without access (DRT-1231) is caught by the
# stage, which frees the nets around the new cells and routes once more.
check_run -handled DRT-1231

# The new logic sits on paths that met before by a few picoseconds, and
# repair may touch only its neighbourhood, so it may spend area freely
# there and take more rounds.
set_opt_config -effort high -area_per_period 20
