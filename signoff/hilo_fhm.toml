# Release 2.0 of Hilo-FHM
include = ["signoff/hilo_fhm.limits.toml", "signoff/hilo_fhm_shared.toml"]

# A trial layout is judged from its own build folder with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/hilo_fhm.v"
def = "$build/hilo_fhm/layout/finish.def"
gds = "$build/hilo_fhm/layout/hilo_fhm.gds"

# Release 2.0 goals
# Setup keeps 5% of the core_clk period in both modes, where 1.1 kept 29.8 ps.
[[goal]]
figure = "setup_slack_ns"
min = 0.047

# Static drop at most 1.5% per rail, half the specification's 3%, now that
# every rail end has a stack within half the strap pitch.
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# Workload power no higher than the routed trial t1 showed (29.33 mW), rounded
# up to 0.1 mW; 1.1 drew 29.58 mW.
[[goal]]
figure = "power_mw"
max = 29.4
