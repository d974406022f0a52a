# ORFS synthesis with the ABC script beside this file

# ORFS's area script sizes and buffers with wire loads (-c), and ABC takes the Liberty's model from the
# mapped area, so a design near a step of that table gains or loses thousands of buffers for a small
# change (at 190,512 um2 it goes from "30k" to "50k"). Our script is the same without -c. ORFS sets
# abc_script without a hook, so a write trace replaces the value as the preamble sets it.
set project_abc_script [file join [file dirname [file normalize [info script]]] abc.script]
trace add variable ::abc_script write {apply {{args} {set ::abc_script $::project_abc_script}}}

source $::env(SCRIPTS_DIR)/synth.tcl

# The trace does nothing if ORFS renames the variable
if {$::abc_script ne $project_abc_script} {
  error "ABC ran with $::abc_script instead of $project_abc_script"
}
