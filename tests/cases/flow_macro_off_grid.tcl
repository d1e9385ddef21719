# Flow self-test input: moves the tag SRAM 2 nm east, off the 5 nm manufacturing grid, which
# check_macros must reject.
set inst [[ord::get_db_block] findInst u_tx_fifo.u_ram_tag.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 2}] $y
$inst setPlacementStatus FIRM
