# ==========================================================================
# save_image.tcl
# Picture of a placed level
# ==========================================================================

# Run as: openroad -exit -no_init flow/scripts/save_image.tcl with
# QT_QPA_PLATFORM=offscreen, DSK_ODB and DSK_IMAGE set. The layers are
# hidden, which leaves the cells, macros and pins.

read_db $::env(DSK_ODB)
save_image -width 1000 -display_option {Layers/* false} $::env(DSK_IMAGE)
