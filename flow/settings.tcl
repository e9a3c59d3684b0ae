# DIE AND PAD RING
set die_size         3040.0
set pad_offset       140.0          ;# bond pad and seal ring
set pad_depth        180.0
set pad_pitch        80.0
set corner_master    sg13g2_Corner
set bond_master      bondpad_70x70
set io_fillers       {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# CORE
set site             CoreSite
set core_utilization 52.0           ;# percent, cells with scan and macros
set core_gap_south   40.0           ;# room for the core ring above the south pads

# MACROS
set rx_macro         u_lvds_rx
set rx_halo          30.0
set sram_master      RM_IHPSG13_1P_512x16_c2_bm_bist
set sram_halo        6.0
set sram_channel     60.0           ;# pin channel shared by a facing pair
set sram_gap         40.0
set sram_metal1_margin 0.3         ;# Metal1 blockage beyond each SRAM, for M1.e
set sram_arrangement west_north   ;# pairs at the west edge, a row at the north edge
set west_channels    {0 1 2 3}
set north_channels   {4 5 6 7}

# ROUTING LAYERS
set signal_layers    Metal1-Metal5
set clock_layers     Metal3-Metal5
set supply_top_layer TopMetal2

# PLACEMENT
set place_density    0.60
set dont_use_cells   {sg13g2_IOPad* sg13g2_sdf* sg13g2_dllr* sg13g2_dlhr* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate*}

# SPARE CELLS
set spare_prefix     spare
set spare_mix        {inv sg13g2_inv_2 2 buf sg13g2_buf_4 1 nand2 sg13g2_nand2_1 1 nor2 sg13g2_nor2_1 1 a21oi sg13g2_a21oi_1 1 xor2 sg13g2_xor2_1 1 mux2 sg13g2_mux2_1 1 dff sg13g2_dfrbpq_1 1}
set spare_reach      200.0          ;# um, Manhattan, from free core to a set's centre

# SCAN
set scan_chains      4
set scan_twins       {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set lockup_master    sg13g2_dllrq_1
set sync_first_stages {*/u_meta */u_stage}
set sync_second_stage {u_meta u_sync u_stage u_release}

# CLOCK TREE
set unit_clock_cells {u_gate_ch* u_gate_fl/* u_gate_demod/* u_gate_resamp/* u_gate_framer/* u_inv_ch* u_inv_fl/*}
set clock_gate_masters sg13g2_*lgcp_*
set west_branch_units {u_regs/* u_resamp/u_dpll/*}  ;# local gates on the trunk branch at the west edge
set cts_cluster_size 8              ;# the kit's fanout limit
set cts_max_skew     0.40           ;# ns, of 0.6 at sign-off
set cts_buffers      {sg13g2_buf_4 sg13g2_buf_8}  ;# buf_2 levels took 0.1 to 0.2 ns each
set cts_root_buffer  sg13g2_buf_16
set cts_leaf_buffer  sg13g2_buf_4
set sram_clock_buffer sg13g2_buf_4  ;# one beside each SRAM clock pin
set sram_clock_source trunk        ;# each SRAM from its channel gate's trunk net (plan, section SRAM timing at 6.66 ns)
set spi_delay_buffer sg13g2_buf_4   ;# at the root of the SPI tree
set spi_delay_limit  16
set insertion_limit  2.7            ;# ns from CLK_OUT, slow corner, derated
set skew_limit       0.6

# OUTPUT BUS
set bus_registers_pattern u_resamp/u_framer/bus_*
set bus_driver_cell  sg13g2_buf_8
set bus_inverter_cell sg13g2_inv_8  ;# where the path to a pad keeps an inversion
set bus_tap_cell     sg13g2_buf_2   ;# other loads of a bus register

# REPAIR
set setup_margin     0.05
set hold_margin      0.10           ;# ns, the SRAMs' data and address pins need it
set hold_area_limit  8.0            ;# percent of cell area

# ROUTING
set track_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x    0.48           ;# the site width
set track_pitch_y    0.42           ;# a ninth of the row height
set layer_adjustment {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_cell     sg13g2_antennanp
set antenna_margin   30             ;# percent below the allowed ratios
set route_threads    8

# PARASITICS
set capacitance_scale {slow 1.12 typ 1.00 fast 0.88}   ;# on the kit's nominal extraction rules

# FINISH
set fill_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# PRODUCT
# The deep-buffer derivative's flow runs with PRODUCT=deep, and its own
# settings then replace some of the above.
if {[info exists ::env(PRODUCT)] && $::env(PRODUCT) ne "base"} {
  source [file join [file dirname [info script]] settings_$::env(PRODUCT).tcl]
}
