read_db $::env(FLOORPLAN_DB)

# The base macro is turned to R90 in place, an orientation that the floorplan rules forbid.
set macro [[ord::get_db_block] findInst u_base_table.u_base_mem.u_macro]
if {$macro eq "NULL" || $macro eq ""} {
  error "macro_turned: the base macro is not in $::env(FLOORPLAN_DB)"
}
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setPlacementStatus FIRM

write_db $::env(FAULT_DB)
