set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master [expr {[info exists ::env(DSF_MACRO)] ? $::env(DSF_MACRO) : "RM_IHPSG13_1P_256x64_c2_bm_bist"}]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
read_def $::env(PICTURE_DEF)

proc draw {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    save_image -resolution [expr {$height / 1000}] $::env(PICTURE)
}

gui::show draw false
