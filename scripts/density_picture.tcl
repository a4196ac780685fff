# =============================================================================
# density_picture.tcl : placement density map of a placed or routed database
# =============================================================================
# openroad -no_init -exit scripts/density_picture.tcl with PICTURE_DB and
# PICTURE_PNG set; run with QT_QPA_PLATFORM=offscreen on a machine without
# a display. The map is the GUI's placement density heat map in 10 um bins,
# with its legend; macros count as full.

read_db $::env(PICTURE_DB)

set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement GridX 10
    gui::set_heatmap Placement GridY 10
    gui::set_heatmap Placement ShowLegend 1
    gui::fit
    save_image -width 1400 $::env(PICTURE_PNG)
    gui::hide
}
gui::show $view false

# Half size for the records
exec convert $::env(PICTURE_PNG) -resize 50% $::env(PICTURE_PNG)
