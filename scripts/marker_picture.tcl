# =============================================================================
# marker_picture.tcl : the router's markers over a routed database
# =============================================================================
# openroad -no_init -exit scripts/marker_picture.tcl with PICTURE_DB,
# PICTURE_DRC (the router's marker report) and PICTURE_PNG set; run with
# QT_QPA_PLATFORM=offscreen on a machine without a display. Instances are
# drawn without routing, and every marker of the report on top of them.

read_db $::env(PICTURE_DB)
set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Router $::env(PICTURE_DRC)]

set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::select_marker_category $markers
    gui::fit
    save_image -width 1400 $::env(PICTURE_PNG)
    gui::hide
}
gui::show $view false

exec convert $::env(PICTURE_PNG) -resize 50% -colors 32 $::env(PICTURE_PNG)
