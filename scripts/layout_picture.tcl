# Writes the layout picture of a database, supply nets hidden. Run by
#   QT_QPA_PLATFORM=offscreen PICTURE_DB=X.odb PICTURE_PNG=X.png openroad -no_init -exit scripts/layout_picture.tcl
read_db $::env(PICTURE_DB)
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
