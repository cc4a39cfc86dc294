source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl

# The libraries give the units of the platform's layer and via resistances. Without those
# the vias carry no resistance, and the extraction reads 28% less resistance than
# the sign-off extraction of the same layout.
read_libraries SS
read_physical
read_def $::env(DEF)
source $platform/setRC.tcl

# The platform's rules hold one process corner, so one extraction serves every corner,
# as for the partitions' views.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
