# LAYOUT TOOL SETTINGS
# Settings of the place and route tool that OpenROAD has no command for. The floorplan stage of each level
# sources this file after it links the netlist, and the database keeps them for every later stage.

# No limit of the specification asks for crosstalk cures. Left on, repair at the top's global route
# buffered 13,648 nets into and over the channels against switching neighbours (RSZ-9972, RSZ-9976),
# 15,040 buffers in all, and the east strip overflowed.
set_signoff_parts -noise_cures 0

