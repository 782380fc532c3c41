read_db $::env(NPML_PICTURE_ODB)

# The picture is drawn by the layout viewer, which runs the view script once its window exists
gui::show "source [file join [file dirname [info script]] layout_picture_view.tcl]" false
