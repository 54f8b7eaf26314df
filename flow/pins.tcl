set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set middle [expr {$die_width / 2}]

proc bus {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}

# stream input and output beats: lower quarter of the west and east edges, in the bottom strip
set strip [format "%.2f-%.2f" 20.0 [expr {$die_height / 4}]]
set stream [concat [bus s_axis_tdata*] [bus s_axis_tkeep*] [bus s_axis_tlast] [bus s_axis_tuser*] \
    [bus s_axis_tvalid] [bus s_axis_tready]]
set_io_pin_constraint -region left:$strip -pin_names $stream -group -order
set channel [concat [bus wch_data*] [bus wch_valid] [bus wch_credit]]
set_io_pin_constraint -region right:$strip -pin_names $channel -group -order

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
