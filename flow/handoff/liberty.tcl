# =============================================================================
# liberty.tcl              Timing model of the block at one corner
# =============================================================================

source [file join [file dirname [info script]] read_layout.tcl]

# Model constraints
# The boundary's driving cell would be counted into every arc of the model,
# and the receiving design puts its own driver on each pin. The mode's
# written constraints are read without it.
set written [open $::env(HANDOFF_MODE_SDC)]
set text [read $written]
close $written
set model [open $::env(HANDOFF_MODEL_SDC) w]
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {[string index $line end] eq "\\"} continue
  if {![regexp {^\s*set_driving_cell\M} $command]} {
    puts -nonewline $model $command
  }
  set command ""
}
close $model
read_sdc $::env(HANDOFF_MODEL_SDC)

# Model
set corner [lindex $::env(HANDOFF_CORNERS) 0]
write_timing_model -corner $corner -library_name $::env(HANDOFF_LIBRARY) \
  -cell_name navsari_dwp $::env(HANDOFF_LIBERTY)

# Operating conditions
# The model carries the corner only as nominal values. A named group, as in
# the cell libraries, lets the receiving timer match the corner by name.
set file [open $::env(HANDOFF_LIBERTY)]
set text [read $file]
close $file
foreach key {process temperature voltage} {
  if {![regexp "\n\\s*nom_$key : (\[-0-9.\]+);" $text -> nominal($key)]} {
    error "nom_$key missing in $::env(HANDOFF_LIBERTY)"
  }
}
set conditions [format {
  operating_conditions ("%s") {
    process : %s;
    temperature : %s;
    voltage : %s;
  }
  default_operating_conditions : "%s";
} $corner $nominal(process) $nominal(temperature) $nominal(voltage) $corner]
regexp -indices {\n\s*nom_voltage : [^\n]*} $text at
set end [lindex $at 1]
set text [string range $text 0 $end][string trimright $conditions][string range $text $end+1 end]
set file [open $::env(HANDOFF_LIBERTY) w]
puts -nonewline $file $text
close $file
