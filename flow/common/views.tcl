# Abstract and timing view of a block for the level above, one corner a session
source flow/common/setup.tcl

set stage $::env(FLOW_VIEW_STAGE)
set view_dir $::env(FLOW_VIEW_DIR)
read_db $out/$stage.odb

# The port driver would be counted into every arc of the model, so the views
# take the constraints without it.
file mkdir $view_dir
set file [open $sdc_file]
regsub -all -line {^set_driving_cell .*$} [read $file] {} constraints
close $file
set view_sdc $view_dir/${design}_$corners.sdc
set file [open $view_sdc w]
puts -nonewline $file $constraints
close $file
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_constraints $view_sdc

if {[file exists $out/$stage.spef]} {
  read_spef $out/$stage.spef
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set liberty $view_dir/${design}_$corners.lib
write_timing_model -library_name ${design}_$corners -cell_name $design $liberty

# Before the clock tree the clock nets are unbuffered, and the model would
# carry their wire delay as clock latency, so those arcs go from its clock pin.
if {$stage eq "3_place"} {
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
source flow/common/view_ocv.tcl
set deltas [input_ocv_deltas]
set patched [patch_input_checks $liberty $deltas]
set worst {0.0 0.0}
dict for {name pair} $deltas {
  set worst [lmap a $worst b $pair {expr {max($a, $b)}}]
}
utl::info FLW 28 [format "OCV on the input checks: %d values of %d inputs tightened, by up to %.1f ps (setup) and %.1f ps (hold)." \
  $patched [dict size $deltas] {*}$worst]
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
