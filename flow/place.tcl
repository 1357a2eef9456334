source [file dirname [info script]]/setup.tcl
load_stage 2_3_scan.odb

# BUFFERS
# Synthesis buffers go, since timing-driven placement places its own. Every
# switching port gets a buffer of its own.
remove_buffers
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# Timing-driven only. The trial route after routability-driven placement
# left no overflow on any layer, while that mode took most of the run time.
set place_density 0.60
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl

# SPARE CELLS
source [file dirname [info script]]/spares.tcl

# LEGALIZATION
detailed_placement
optimize_mirroring

# CHECKS
check_stage

write_stage 3_1_placed.odb
