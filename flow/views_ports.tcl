# Sample ports of the views

# Ports whose timing the read-back compares with the models, one or more a group
set sample_ports {
    func {h0_req_addr[0] h3_rwd_data[255] h1_link_down h2_ndr_ready h0_drs_data[0] h3_req_ready
          mem_wr_take mem_rsp_data[511] mem_wr_data[0] mem_rsp_credit cfg_wdata[0] cfg_rdata[31]}
    shift {scan_in[0] scan_in[31] scan_out[0] scan_out[31] h0_drs_data[0] mem_wr_take}
}

# Worst setup and hold slack of each sample port
# The block's session and the model's read-back both use it, so the two can be compared.
proc report_port_slacks {ports path} {
    set handle [open $path w]
    foreach name $ports {
        set port [get_ports $name]
        if {[llength $port] != 1} {
            close $handle
            error "views: no port $name"
        }
        set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach {kind delay} {setup max hold min} {
            set paths [find_timing_paths $direction $port -path_delay $delay]
            if {[llength $paths] == 0} {
                puts $handle [format "%s %s none" $name $kind]
            } else {
                puts $handle [format "%s %s %.1f" $name $kind [get_property [lindex $paths 0] slack]]
            }
        }
    }
    close $handle
}
