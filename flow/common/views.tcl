# Abstract and timing view of a block for the level above, one corner a session
source flow/common/setup.tcl

read_db $out/$views_stage.odb
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The port driver would be counted into every arc of the model, so it goes.
set_drive 0 [all_inputs]

file mkdir $out/views
set liberty $out/views/${design}_$corners.lib
write_timing_model -library_name ${design}_$corners -cell_name $design $liberty

# Before the clock tree the clock nets are unbuffered, and the model would
# carry their wire delay as clock latency, so those arcs go from its clock pin.
if {$views_stage eq "3_place"} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set count [regsub -all {\n\s*timing\(\) \{\n\s*timing_sense : \w+;\n\s*timing_type : (?:min|max)_clock_tree_path;\n\s*cell_rise\(scalar\) \{\n[^\}]*\}\n\s*cell_fall\(scalar\) \{\n[^\}]*\}\n\s*\}} $text {} text]
  if {$count != 2} {
    error "expected the two clock tree arcs in $liberty, found $count"
  }
  set file [open $liberty w]
  puts -nonewline $file $text
  close $file
}
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
