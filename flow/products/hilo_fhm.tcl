# Release 2.0: what its layout has of its own
# Every stage script reads the product file named by PRODUCT through
# settings.tcl; what is not here is the same for every product.

# Outline
# Frozen with the RTL: at 2:1, 52% of this core held the synthesized cells,
# counted as scan flops, and the SRAMs at that point.
set core_width 244.512
set core_height 123.120

# SRAM row
# Lane band under the row, and the channel of each pair of lanes between a
# mirrored SRAM (pins east) and an upright one (pins west); neighbouring pairs
# abut back to back and the row is centred in the core.
set lane_band_height 28.0
set channel_width 20.0

# Pins
# Pins that the floorplan does not place by rule (the pass-through bus, core
# clock and reset) stand where the table in the flow folder has them.
set pin_table pins_1_1.tsv
set pin_table_source "release 1.1"

# Placement
set placement_density 0.6

# Clock tree
# One core_clk tap in the north band and one below for each SRAM channel, and
# one in each pass-through margin.
set clock_channels 4

# Floorplan rules check: utilization range, core height over width with its
# tolerance, and SRAM channel range, all in percent or um.
set rule_utilization {48.0 60.0}
set rule_aspect {0.5 0.02}
set rule_channel {18.0 22.0}

# Power grid: M7 straps to the rails (a VDD and VSS pair per pitch), M8 across
# the core at the same pitch, M9 supply pins at twice it.
set strap_pitch 5.4
set pin_strap_pitch 10.8
