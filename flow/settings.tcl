set design_top calella
set threads 8
set build_dir build/flow

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set macro_cells {fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64 fakeregfile_128x64}

# the first flavour gives flops, clock gates and clock buffers
set vt_flavours {L SL}

proc kit_libs {corner flavours} {
    set libs {}
    foreach flavour $flavours {
        set vt [string map {L LVT SL SLVT} $flavour]
        foreach group {AO INVBUF OA SIMPLE} {
            set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            lappend libs $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        lappend libs $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $libs
}

set cell_lefs {}
foreach flavour $vt_flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_cells {
    lappend macro_lefs $platform_dir/lef/$macro.lef
    lappend macro_libs $lib_dir/$macro.lib
}

# synthesis
set synth_libs [kit_libs SS L]
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L}
set synth_icg ICGx1_ASAP7_75t_L
set synth_icg_min_flops 4
set synth_abc_target_ps 1000
set synth_tie_high {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low {TIELOx1_ASAP7_75t_L L}
set synth_buffer {BUFx2_ASAP7_75t_L A Y}
set synth_driver BUFx2_ASAP7_75t_L
set synth_load_ff 3.9

# scan
set scan_chains 8
set scan_flop_map {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_out_buffer BUFx4f_ASAP7_75t_L
set scan_sync_inputs {rst_core_n rst_axi_n}
set scan_enable_leaf_tile 12.0
set scan_enable_leaf_fanout 32
set scan_enable_leaf_buffer BUFx4f_ASAP7_75t_L
set scan_enable_branch_tile 48.0
set scan_enable_branch_fanout 24
set scan_enable_branch_buffer BUFx12f_ASAP7_75t_L

# floorplan
set core_utilization 0.52
set core_aspect 1.5
set core_margin_y 1.08
set core_margin_x [expr {$core_margin_y * $core_aspect}]
set row_height 0.270
set site_width 0.054
set macro_halo 2.0
set bank_pin_channel 10.8
set bank_gap 14.0
set array_row_gap 21.6
set array_centre 0.55
set retry_gap 3.0
set response_band 24.0
set age_gap 4.32
set reservation_gap 20.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_ns M5
set pin_layer_ew M4
set pin_corner_keepout 6.0
set signal_layers {M1 M7}
set power_layers {M8 M9}

# power grid
set pdn_rail_width 0.018
set pdn_rail_pitch 0.54
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
# M6 straps at the widest width in M6's width table and M9 straps at half the M8 pitch, since a register file's
# current reached it along up to 15 um of 0.288 um M6 from the nearest stack to M9, and static drop there read 3.8 to
# 4.0 % in run r07
set pdn_m6_width 0.544
set pdn_m6_spacing 0.096
set pdn_m6_pitch 10.8
set pdn_m8_width 1.6
set pdn_m8_spacing 0.4
set pdn_m8_pitch 21.6
set pdn_m9_width 1.6
set pdn_m9_spacing 0.4
set pdn_m9_pitch 10.8
set pdn_cut_pitch 0.114
# cut columns of the stack from M6 to M9, held under M7's 640 nm width
set pdn_m6_m9_columns 4
# M5 straps over the macros, a fifth of the core pitch
set pdn_macro_m5_pitch 1.08

# placement
set clock_port clk
set ideal_clock_transition 40
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set place_fixed_cells {SDFH* ICG*}
set port_buffer BUFx4f_ASAP7_75t_L
set place_density 0.62
set place_setup_margin 0
set place_hold_margin 0
set place_max_utilization 85
set route_min_layer M2
set route_max_layer M7
set clock_min_layer M4
set layer_adjustment 0.25
