# A spoiled copy of a top database, on which the floorplan check must fail:
# lane 3 two rows (0.54 um) lower, so the south strip under it is too short.
read_db $::env(FLOORPLAN_BAD_SOURCE)
set block [ord::get_db_block]
set lane [$block findInst u_lane3]
set status [$lane getPlacementStatus]
$lane setPlacementStatus PLACED
lassign [$lane getLocation] x y
$lane setLocation $x [expr {$y - round(0.54 * [$block getDbUnitsPerMicron])}]
$lane setPlacementStatus $status
puts "u_lane3 down 0.54 um"
write_db $::env(FLOORPLAN_BAD_DB)
