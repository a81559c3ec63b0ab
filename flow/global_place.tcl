# Global placement

source flow/setup.tcl
read_db $build/3_power.odb
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Partitions route on M2 to M6
set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer

# Place
global_placement -timing_driven -routability_driven -density $place_density

# Check constraints
estimate_parasitics -placement
check_constraints global_place
report_stage global_place

write_db $build/4_global.odb
