# The tree builder would put the banks on a macro tree of their own, clocked apart from the registers.
# Their clock pins are taken off core_clk here and tapped from the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        continue
    }
    set pin [$inst findITerm A_CLK]
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "core_clk"} {
        error "clock tree: [$inst getName]/A_CLK is not on core_clk"
    }
    $pin disconnect
    lappend ::sram_clock_pins $pin
}
if {[llength $::sram_clock_pins] != 8} {
    error "clock tree: expected 8 SRAM clock pins, found [llength $::sram_clock_pins]"
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins held back"
