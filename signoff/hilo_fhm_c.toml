# Derivative C of Hilo-FHM: release 2.0's netlist in a fifth less area
# The block's locked limits hold for C as they are: their outline and power
# goals are maxima that C lies inside. C's own goals follow.
include = ["signoff/hilo_fhm.limits.toml", "signoff/hilo_fhm_shared.toml"]
name = "hilo_fhm_c"

# A trial layout is judged from its own build folder with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/hilo_fhm.v"
def = "$build/hilo_fhm_c/layout/finish.def"
gds = "$build/hilo_fhm_c/layout/hilo_fhm.gds"

# Outline: the chip floorplan gives the mapper at most 80% of 2.0's die
# (31,711 um2), long side east-west at 1.9 to 2.1.
[[goal]]
figure = "die_area_um2"
max = 25369

[[goal]]
figure = "die_ratio"
value = "die_width_um / die_height_um"
min = 1.9
max = 2.1

# Setup keeps 5% of the core_clk period in both modes, as in 2.0.
[[goal]]
figure = "setup_slack_ns"
min = 0.047

# Static drop at most 1.5% per rail, as in 2.0: the grid keeps 2.0's rules, so
# every rail end has a stack within half the strap pitch.
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# Workload power no higher than 2.0's goal: the same netlist and workload, and
# shorter wires in the smaller outline.
[[goal]]
figure = "power_mw"
max = 29.4
