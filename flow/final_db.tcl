set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master [expr {[info exists ::env(DSF_MACRO)] ? $::env(DSF_MACRO) : "RM_IHPSG13_1P_256x64_c2_bm_bist"}]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
read_def $::env(FINAL_DEF)
write_db $::env(FINAL_ODB)
