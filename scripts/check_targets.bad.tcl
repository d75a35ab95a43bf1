# A spoiled copy of a lane database, on which the target checks must fail
source flow/common/kit.tcl
read_db $::env(TARGETS_DB)
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# One pin moved to the north edge
set pin [lindex [[$block findBTerm bc_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
puts "bc_valid moved to the north edge"

# One SRAM turned R180
set sram [$block findInst u_stage_x_ram0.u_macro]
$sram setPlacementStatus PLACED
$sram setOrient R180
$sram setPlacementStatus LOCKED
puts "[$sram getName] turned R180"

# A signal wire on M7
set net [[$block findBTerm bc_valid] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint [expr {[$die xMin] + 10000}] [expr {[$die yMin] + 10000}]
$encoder addPoint [expr {[$die xMin] + 30000}] [expr {[$die yMin] + 10000}]
$encoder end
puts "[$net getName] routed on M7"

# Every third standard cell in SLVT
set count 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base] || [string match TAPCELL* $base] || [string match FILLER* $base]} {
    continue
  }
  if {[incr count] % 3 == 0} {
    set slvt [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
      incr swapped
    }
  }
}
puts "$swapped of $count standard cells swapped to SLVT"

write_db $::env(TARGETS_BAD_DB)
