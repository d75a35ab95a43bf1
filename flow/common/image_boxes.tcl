# Boxes of a placed database by kind, for its picture
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(FLOW_BOXES) w]

proc put_box {out kind box dbu} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

put_box $out die [$block getDieArea] $dbu
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    continue
  } elseif {[$master isSequential] || [string match ICG* $name]} {
    set kind flop
  } elseif {[string match BUF* $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  put_box $out $kind [$inst getBBox] $dbu
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      put_box $out [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "pin"}] $box $dbu
    }
  }
}
close $out
