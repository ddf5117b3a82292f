# Picture of the routed block for the documents
#
# QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl,
# with PICTURE_DEF naming the layout and PICTURE_FILE the PNG to write.

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# About 800 pixels across the die
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
save_image -resolution [expr {$width / 800.0}] $::env(PICTURE_FILE)
