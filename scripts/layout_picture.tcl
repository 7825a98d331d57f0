# Layout picture of a placed or routed level

set platform $::env(PLATFORM_DIR)/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/fakeram_256x128.lef
foreach lef [split [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells and macros, hide wires
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_OUT)
