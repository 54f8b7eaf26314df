# The stream and write-channel pins end two rows below the lower edge of the bottom banks (3 and 7).
# The quarter of the die height that the base takes would reach above that edge on this core. The
# banks are placed later in the floorplan, by the rule of flow/floorplan.tcl: the stack of banks and pin
# channels centred on the row grid between the strips. The same rule gives the edge here, and
# flow/deep/floorplan.tcl stops if the placed banks stand elsewhere.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height 3.78
set macro_height [ord::dbu_to_microns [[[ord::get_db] findMaster $::env(DSF_MACRO)] getHeight]]
set channel [expr {$::env(DSF_CHANNEL_ROWS) * $row_height}]
set stack_height [expr {4 * $macro_height + 2 * $channel + $::env(DSF_BACK_GAP_ROWS) * $row_height}]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set bank_bottom [expr {$core_bottom + $row_height * round(($core_top - $core_bottom - $stack_height) / 2 / $row_height)}]
set ::env(DSF_STREAM_TOP) [format "%.2f" [expr {$bank_bottom - 2 * $row_height}]]
puts "pins: stream and write-channel pins from 20.00 to $::env(DSF_STREAM_TOP) um, bottom banks at [format %.2f $bank_bottom] um"
source [file join [file dirname [info script]] .. pins.tcl]
