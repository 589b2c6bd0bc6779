# a quarter-turned sram hanging over the east edge of the tile
read_lef $sram_lef
set block [ord::get_db_block]
set sram [odb::dbInst_create $block [[ord::get_db] findMaster fakeram_256x128] case_sram]
$sram setOrient R90
$sram setLocation [expr {[[$block getDieArea] xMax] - 20000}] 10000
$sram setPlacementStatus FIRM
