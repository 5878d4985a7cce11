# Draw a database's layout without the supply nets, for run records
# Usage: ODB=database PNG=picture QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_image.tcl
read_db $::env(ODB)
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
