set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set middle [expr {$die_width / 2}]

proc bus {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}

# stream input and output beats: lower quarter of the west and east edges, in the bottom strip, or up
# to DSF_STREAM_TOP where a layout gives its own top
set stream_top [expr {[info exists ::env(DSF_STREAM_TOP)] ? $::env(DSF_STREAM_TOP) : $die_height / 4}]
set strip [format "%.2f-%.2f" 20.0 $stream_top]
set stream [concat [bus s_axis_tdata*] [bus s_axis_tkeep*] [bus s_axis_tlast] [bus s_axis_tuser*] \
    [bus s_axis_tvalid] [bus s_axis_tready]]
set channel [concat [bus wch_data*] [bus wch_valid] [bus wch_credit]]
# Where DSF_STREAM_SPREAD is set, each pin takes an equal share of the span, in bus order from the
# bottom, in place of one group at the tracks' pitch.
if {[info exists ::env(DSF_STREAM_SPREAD)]} {
    foreach {side pins} [list left $stream right $channel] {
        set share [expr {($stream_top - 20.0) / [llength $pins]}]
        set index 0
        foreach pin $pins {
            set low [expr {20.0 + $index * $share}]
            set_io_pin_constraint -region [format "%s:%.2f-%.2f" $side $low [expr {$low + $share}]] -pin_names $pin
            incr index
        }
    }
} else {
    set_io_pin_constraint -region left:$strip -pin_names $stream -group -order
    set_io_pin_constraint -region right:$strip -pin_names $channel -group -order
}

# north edge, west to east: scan, clocks and resets, axi4-lite write, axi4-lite read
set north [list \
    [concat [bus scan_en] [bus test_mode] [bus scan_in*] [bus scan_out*]] \
    [concat [bus core_clk] [bus core_rst_n] [bus cfg_rst_n] [bus cfg_phase]] \
    [concat [bus s_axil_aw*] [bus s_axil_w*] [bus s_axil_b*]] \
    [concat [bus s_axil_ar*] [bus s_axil_r*]]]
set pitch 3.0
set total [llength [concat {*}$north]]
set start [expr {$middle - $pitch * ($total + 3 * 10) / 2}]
foreach group $north {
    set end [expr {$start + $pitch * [llength $group]}]
    set_io_pin_constraint -region [format "top:%.2f-%.2f" $start $end] -pin_names $group -group -order
    set start [expr {$end + 10 * $pitch}]
}

place_pins -hor_layers Metal3 -ver_layers Metal2
