source [file join [file dirname [info script]] settings.tcl]

# hand-off constraints of one mode
# The mode's SDC is read on the final database with its slow parasitics and
# written back with every query resolved, so that it reads without this
# project's helpers. The port delays then count from the same mean clock
# arrival as in sign-off.
read_timing
read_db $results/final/$design.odb
read_spef $results/views/${design}_slow.spef
set ::clock_tree_built 1
read_constraints
write_sdc -no_timestamp [setting SDC_OUT ""]
exit
