# ==============================================================================
# pin_order.tcl                         South edge pin order, west to east
# ==============================================================================

namespace eval sloe {
    # Frozen with the RTL. Each bus is placed bit by bit, ascending.
    variable pin_groups {
        rast_valid      1
        rast_ready      1
        rast_kind       2
        rast_data       192
        clk             1
        rst_n           1
        scan_en         1
        test_mode       1
        scan_in         8
        scan_out        8
        pix_valid       1
        pix_ready       1
        pix_data        80
        mclk            1
        mrst_n          1
        fill_req_valid  1
        fill_req_ready  1
        fill_req_addr   24
        fill_rsp_valid  1
        fill_rsp_ready  1
        fill_rsp_data   64
        fill_rsp_last   1
    }
}

proc sloe::pin_order {} {
    variable pin_groups
    set names {}
    foreach {name width} $pin_groups {
        if {$width == 1} {
            lappend names $name
            continue
        }
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend names "$name\[$bit\]"
        }
    }
    return $names
}
