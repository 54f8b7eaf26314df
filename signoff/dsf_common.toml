# settings that every revision and both speed grades share

[timing]
# the block's own transition limit, which both modes' constraints set (floorplan document, section Maximum transition)
max_slew_ns = 0.75

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes between the cfg_clk and core_clk branches"

# reset ports into their synchronisers in dsf_clkctl
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are synchronised to core_clk in assertion and release"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers so that no flop is held in reset while shifting"
