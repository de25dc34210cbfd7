set "::so::activity(clk_cfg)" {8e+08 0.5}
set "::so::activity(clk_core)" {1.6e+09 0.5}
set "::so::activity(qry_valid)" {2e+08 0.4}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(scan_in)" {0 0}
set "::so::activity(res_valid)" {0 1}
set "::so::activity(u_heap.u_clock_gate.u_cell.CLK)" {1.6e+09 0.5}
set "::so::activity(u_heap.u_clock_gate.u_cell.ENA)" {1.2e+08 0.47}
set "::so::activity(u_heap.u_clock_gate.u_cell.GCLK)" {7.5e+08 0.23}
set "::so::activity(u_heap.u_clock_gate.u_cell.SE)" {0 0}
set "::so::activity(clockgate\$_1.CLK)" {1.6e+09 0.5}
set "::so::activity(clockgate\$_1.ENA)" {2e+08 0.4}
set "::so::activity(clockgate\$_1.GCLK)" {1.2e+09 0.38}
set "::so::activity(clockgate\$_1.SE)" {0 0}
set "::so::activity(clockgate\$_2.CLK)" {8e+08 0.5}
set "::so::activity(clockgate\$_2.ENA)" {0 1}
set "::so::activity(clockgate\$_2.GCLK)" {8e+08 0.5}
set "::so::activity(clockgate\$_2.SE)" {0 0}
set "::so::activity(u_ctrl.count_q\[0\]\$_DFF_P_.CLK)" {1.2e+09 0.38}
set "::so::activity(u_ctrl.count_q\[0\]\$_DFF_P_.D)" {4e+08 0.5}
set "::so::activity(u_ctrl.count_q\[0\]\$_DFF_P_.QN)" {4e+08 0.5}
set "::so::activity(u_ctrl.count_q\[0\]\$_DFF_P_.SE)" {0 0}
set "::so::activity(u_ctrl.count_q\[0\]\$_DFF_P_.SI)" {0 0}
set "::so::activity(u_ctrl.count_q\[1\]\$_DFF_P_.CLK)" {1.2e+09 0.38}
set "::so::activity(u_ctrl.count_q\[1\]\$_DFF_P_.D)" {0 1}
set "::so::activity(u_ctrl.count_q\[1\]\$_DFF_P_.QN)" {0 0}
set "::so::activity(u_ctrl.count_q\[1\]\$_DFF_P_.SE)" {0 0}
set "::so::activity(u_ctrl.count_q\[1\]\$_DFF_P_.SI)" {4e+08 0.5}
set "::so::activity(u_heap.level_q\[0\]\$_DFFE_PP_.CLK)" {7.5e+08 0.23}
set "::so::activity(u_heap.level_q\[0\]\$_DFFE_PP_.D)" {1e+08 0.3}
set "::so::activity(u_heap.level_q\[0\]\$_DFFE_PP_.QN)" {1e+08 0.7}
set "::so::activity(u_heap.level_q\[1\]\$_DFFE_PP_.CLK)" {1.2e+09 0.38}
set "::so::activity(u_heap.level_q\[1\]\$_DFFE_PP_.D)" {0 0}
set "::so::activity(u_heap.level_q\[1\]\$_DFFE_PP_.QN)" {0 1}
set "::so::activity(u_csr.mode_q\[0\]\$_DFF_P_.CLK)" {8e+08 0.5}
set "::so::activity(u_csr.mode_q\[0\]\$_DFF_P_.D)" {0 1}
set "::so::activity(u_csr.mode_q\[0\]\$_DFF_P_.QN)" {0 0}
set "::so::activity(spare_c00_dffhqnx1_1.CLK)" {0 1}
set "::so::activity(spare_c00_dffhqnx1_1.D)" {0 1}
set "::so::activity(spare_c00_dffhqnx1_1.QN)" {0 0}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
