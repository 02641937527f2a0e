# Scratch session of a metal-only ECO: only the new branches are routed, every other wire is
# held as special metal

source [file join [file dirname [info script]] .. common setup.tcl]

read_kit_lefs {}
read_lef $::env(PARTITION_VIEWS)/xbar_group.lef
read_def $::env(ECO_SCRATCH_DEF)

# Layers of the change
# Branches stay on M2 up to the top layer of the change, with M1 for pin access, so that every
# mask above it is left as in the base.
set top_layer $::env(ECO_TOP_LAYER)
set_routing_layers -signal M1-$top_layer
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(ECO_SCRATCH_DRC) -verbose 1

# A further call goes on from these wires. Markers between a branch and the held copy of its own
# net are no fault, since both join in the splice, so only the check of the spliced DEF judges.
detailed_route -output_drc $::env(ECO_SCRATCH_DRC) -verbose 1
write_def $::env(ECO_ROUTED_DEF)
