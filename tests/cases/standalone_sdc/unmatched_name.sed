# Bad input for the SDC comparison: the bound on rst_n aimed at a synchronizer stage that does not exist
/^set_max_delay .*-from \[get_ports rst_n\]/s/u_core_reset_sync\.stage1\*/u_core_reset_sync.stage3*/
