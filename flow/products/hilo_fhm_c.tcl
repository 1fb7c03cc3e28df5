# Derivative C: the same netlist in a fifth less area
# Every stage script reads the product file named by PRODUCT through
# settings.tcl; what is not here is the same for every product.

# Outline
# The derivative's own requirement: die at most 80% of release 2.0's
# 31,711 um2, long side east-west at 1.9 to 2.1. 50 steps of the 2.16 um grid
# by 25 (400 placement rows) give a die of 225.072 x 112.320 um, 25,280 um2.
set core_width 220.752
set core_height 108.000

# SRAM row
# The lane band is one row-grid step lower than 2.0's: its tiles fill about
# half of it, and the north band, the densest, gains the step (trial t2
# against c-1: global-route congestion 3 places against 31, setup +15 ps
# routed). Eight SRAMs take 133.76 um of the 220.75 um core; 2.0's 20 um
# channels would leave 3.5 um for each pass-through margin. The channels give
# up what the margins need (264 stage flops and their port buffers each).
set lane_band_height 25.92
set channel_width 17.712

# Pins
# Written by scripts/derived_pins.py from 2.0's table: each edge in 2.0's
# order, every pin on a whole track of its layer.
set pin_table pins_c.tsv
set pin_table_source "derivative C's table"

# Placement
set placement_density 0.68

# Clock tree
set clock_channels 4

# Floorplan rules check: utilization range, core height over width with its
# tolerance (the die's 1.9 to 2.1 at this width), and SRAM channel range.
set rule_utilization {58.0 70.0}
set rule_aspect {0.4916 0.0255}
set rule_channel {16.0 20.0}

# Power grid, by 2.0's rules
set strap_pitch 5.4
set pin_strap_pitch 10.8
