# Targets of a routed block that the floorplan check leaves out
set revision [expr {[info exists ::env(FLOW_REVISION)] ? $::env(FLOW_REVISION) : "base"}]
source flow/common/kit.tcl
source $::env(FLOW_SETTINGS)
source flow/common/area.tcl
set name $::env(TARGETS_BLOCK)
read_db $::env(TARGETS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The outline is about 6 to 1, taken as within 10% of it.
set targets {
  enc_lane {max_signal_layer M6 slvt_share 25.0}
  enc_top {max_signal_layer M7 slvt_share 25.0 aspect {5.4 6.6}}
}
set target [dict get $targets $name]

set misses 0
proc result {ok check detail} {
  global misses
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $check $detail]
  if {!$ok} {
    incr misses
  }
}

# Outline
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set aspect [expr {$width / $height}]
if {[dict exists $target aspect]} {
  lassign [dict get $target aspect] low high
  result [expr {$aspect >= $low && $aspect <= $high}] aspect [format "%.3f x %.3f um, %.2f to 1, between %.1f and %.1f" $width $height $aspect $low $high]
} else {
  puts [format "NOTE outline %.3f x %.3f um, %.2f to 1" $width $height $aspect]
}

# Narrow revision: the top loses its north 3 um, and the lane is the base
# revision's
set narrow_outlines {enc_lane {193.752 177.12} enc_top {1232.712 187.08}}
if {$revision eq "narrow"} {
  lassign [dict get $narrow_outlines $name] narrow_width narrow_height
  result [expr {[$die xMin] == 0 && [$die yMin] == 0 && abs($width - $narrow_width) < 1e-6 && abs($height - $narrow_height) < 1e-6}] \
    narrow_outline [format "%.3f x %.3f um from the origin, planned %.3f x %.3f um" $width $height $narrow_width $narrow_height]
}

# Utilization of this database, after the floorplan check's figure at the start
if {$name eq "enc_lane"} {
  lassign [utilization $block $macro_halo] percent cells free
  puts [format "NOTE utilization %.1f%% in %s: %.0f um2 of cells in %.0f um2" $percent [file tail $::env(TARGETS_DB)] $cells $free]
}

# Routed layers
# Every wire and via of a signal or clock net counts at the highest layer it
# reaches; supply nets are the floorplan check's.
set top_level [[[ord::get_db_tech] findLayer [dict get $target max_signal_layer]] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set routed 0
set highest 0
set offenders {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  incr routed
  set level 0
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    }
    set level [expr {max($level, [$layer getRoutingLevel])}]
  }
  set highest [expr {max($highest, $level)}]
  if {$level > $top_level} {
    lappend offenders [$net getName]
  }
}
set highest_name [expr {$highest ? [[[ord::get_db_tech] findRoutingLayer $highest] getName] : "none"}]
result [expr {$routed > 0 && ![llength $offenders]}] routed_layers \
  "$routed routed nets up to $highest_name, at most [dict get $target max_signal_layer]; above: [llength $offenders] [lrange $offenders 0 4]"

# Vt mix
# Standard cells are every instance that is neither a macro nor a physical
# cell (tap, fill, decap).
set counts {L 0 R 0 SL 0 other 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  dict incr counts [expr {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavour] ? $flavour : "other"}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
result [expr {$cells > 0 && [dict get $counts other] == 0 && $share <= [dict get $target slvt_share]}] slvt_share \
  [format "%d SLVT of %d standard cells (taps, fill and macros left out), %.1f%%, at most %.0f%%; LVT %d, RVT %d, other %d" \
    [dict get $counts SL] $cells $share [dict get $target slvt_share] [dict get $counts L] [dict get $counts R] [dict get $counts other]]

puts [expr {$misses ? "check_targets: $misses misses" : "check_targets: all targets met"}]
exit [expr {$misses ? 1 : 0}]
