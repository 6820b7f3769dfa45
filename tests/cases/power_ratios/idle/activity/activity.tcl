set "::so::activity(u_ack.u_ack_pipe_valid_reg.CLK)" {1.8e+09 0.5}
set "::so::activity(u_select.u_root_gate.u_icg.GCLK)" {1.8e+09 0.5}
set "::so::activity(_104321_.Y)" {0 0}
set "::so::activity(_104322_.Y)" {0 0}
set "::so::activity(u_ack.u_fas_ram.u_macro.ren_in)" {0 0}
set "::so::activity(u_ack.u_fas_ram.u_macro.wen_in)" {0 0}
set "::so::activity(u_ack.u_fas_ram.u_macro.rclk)" {1.8e+09 0.5}
set "::so::activity(u_ack.u_pmm.u_pmm_bank0.u_macro.ce_in)" {0 0}
set "::so::activity(u_ack.u_pmm.u_pmm_bank0.u_macro.we_in)" {0 0}
set "::so::activity(u_ack.u_pmm.u_pmm_bank0.u_macro.clk)" {1.8e+09 0.5}
set "::so::activity(u_ack.u_pmm.u_pmm_bank1.u_macro.ce_in)" {0 0}
set "::so::activity(u_ack.u_pmm.u_pmm_bank1.u_macro.we_in)" {0 0}
set "::so::activity(u_ack.u_pmm.u_pmm_bank1.u_macro.clk)" {1.8e+09 0.5}
set "::so::activity(u_ack.u_pmm.u_pmm_bank2.u_macro.ce_in)" {0 0}
set "::so::activity(u_ack.u_pmm.u_pmm_bank2.u_macro.we_in)" {0 0}
set "::so::activity(u_ack.u_pmm.u_pmm_bank2.u_macro.clk)" {1.8e+09 0.5}
set "::so::activity(u_ack.u_pmm.u_pmm_bank3.u_macro.ce_in)" {0 0}
set "::so::activity(u_ack.u_pmm.u_pmm_bank3.u_macro.we_in)" {0 0}
set "::so::activity(u_ack.u_pmm.u_pmm_bank3.u_macro.clk)" {1.8e+09 0.5}
set "::so::activity(u_ack.u_wb_ram.u_macro.ren_in)" {0 0}
set "::so::activity(u_ack.u_wb_ram.u_macro.wen_in)" {0 0}
set "::so::activity(u_ack.u_wb_ram.u_macro.rclk)" {1.8e+09 0.5}
set "::so::activity(u_cpl.u_mt.g_bank\[0\].g_b0.u_mt_bank0.u_macro.ce_in)" {0 0}
set "::so::activity(u_cpl.u_mt.g_bank\[0\].g_b0.u_mt_bank0.u_macro.we_in)" {0 0}
set "::so::activity(u_cpl.u_mt.g_bank\[0\].g_b0.u_mt_bank0.u_macro.clk)" {1.8e+09 0.5}
set "::so::activity(u_cpl.u_mt.g_bank\[1\].g_b1.u_mt_bank1.u_macro.ce_in)" {0 0}
set "::so::activity(u_cpl.u_mt.g_bank\[1\].g_b1.u_mt_bank1.u_macro.we_in)" {0 0}
set "::so::activity(u_cpl.u_mt.g_bank\[1\].g_b1.u_mt_bank1.u_macro.clk)" {1.8e+09 0.5}
set "::so::activity(u_cpl.u_mt.g_bank\[2\].g_b2.u_mt_bank2.u_macro.ce_in)" {0 0}
set "::so::activity(u_cpl.u_mt.g_bank\[2\].g_b2.u_mt_bank2.u_macro.we_in)" {0 0}
set "::so::activity(u_cpl.u_mt.g_bank\[2\].g_b2.u_mt_bank2.u_macro.clk)" {1.8e+09 0.5}
set "::so::activity(u_cpl.u_mt.g_bank\[3\].g_b3.u_mt_bank3.u_macro.ce_in)" {0 0}
set "::so::activity(u_cpl.u_mt.g_bank\[3\].g_b3.u_mt_bank3.u_macro.we_in)" {0 0}
set "::so::activity(u_cpl.u_mt.g_bank\[3\].g_b3.u_mt_bank3.u_macro.clk)" {1.8e+09 0.5}
set "::so::activity(u_intake.u_qc_ram.u_macro.ce_in)" {0 0}
set "::so::activity(u_intake.u_qc_ram.u_macro.we_in)" {0 0}
set "::so::activity(u_intake.u_qc_ram.u_macro.clk)" {1.8e+09 0.5}
set "::so::activity(u_select.u_fss_ram.u_macro.ren_in)" {1.50016e+06 0.00033}
set "::so::activity(u_select.u_fss_ram.u_macro.wen_in)" {0 0}
set "::so::activity(u_select.u_fss_ram.u_macro.rclk)" {1.8e+09 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
