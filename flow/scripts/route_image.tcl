# ==========================================================================
# route_image.tcl
# Picture of a routed level
# ==========================================================================

# Run as: openroad -exit -no_init flow/scripts/route_image.tcl with
# QT_QPA_PLATFORM=offscreen, DSK_ODB and DSK_IMAGE set. Fill, decap and the
# supply nets are hidden, so the regfiles, the cells and the signal and
# clock wires show. The display controls need the GUI, which is opened
# without a window to draw it.

read_db $::env(DSK_ODB)

proc draw_level {} {
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -width 1400 $::env(DSK_IMAGE)
}
gui::show draw_level false
