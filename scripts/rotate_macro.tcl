# Copy of a database with its first amplitude bank turned to R180, as a bad input for check_floorplan

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set bank [$block findInst {u_amplitude_0\/u_macro}]
if {$bank eq "NULL"} {
    error "no u_amplitude_0/u_macro in $::env(CHECK_DATABASE)"
}
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setOrient R180
$bank setLocation $x $y
$bank setPlacementStatus LOCKED
write_db $::env(CHECK_FAULT_DATABASE)
