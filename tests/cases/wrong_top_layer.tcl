set rx_macro         u_lvds_rx
set rx_halo          30.0
set sram_master      RM_IHPSG13_1P_512x16_c2_bm_bist
set sram_channel     60.0
set signal_layers    Metal1-Metal5
set supply_top_layer TopMetal1
set scan_chains      4
set lockup_master    sg13g2_dllrq_1
set sync_first_stages {*/u_meta */u_stage}
