source flow/settings.tcl
set threads 6
if {[info exists ::env(STAGE_THREADS)]} {
    set threads $::env(STAGE_THREADS)
}
if {[info exists ::env(BACKEND_DIR)]} {
    set build_dir $::env(BACKEND_DIR)
}
set_thread_count $threads

# Liberty views
# each view is written in a session that holds one corner only, because with several loaded every view gets the
# slow corner's clock-to-output
if {[info exists ::env(VIEW)]} {
    lassign [split $::env(VIEW) :] mode corner
    source build/grade/libs.tcl
    foreach lib [concat [kit_libs $corner $vt_flavours] $macro_libs] {
        read_liberty $grade_lib_dir/[file tail $lib]
    }
    read_db $build_dir/final.odb
    read_spef $build_dir/final.spef

    # the chip's own clock driver is counted once, at the top, so clk takes no driving cell here
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {
        set kept {}
        foreach port [lindex $args end] {
            if {[get_full_name $port] ne "clk"} {
                lappend kept $port
            }
        }
        sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
    }
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp $build_dir/calella_${mode}_$corner.sdc
    write_timing_model -library_name calella_${mode}_$corner -cell_name calella \
        $build_dir/calella_${mode}_$corner.lib
    exit
}

read_db $build_dir/fill.odb
set block [ord::get_db_block]

# database, DEF, netlist and abstract
# these are written ahead of extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $build_dir/final.v
write_abstract_lef -bloat_occupied_layers $build_dir/calella.lef

# parasitics
# the kit's extraction rules hold no via resistance, so the cuts take the platform's values first, as sign-off does
set channel [open $platform_dir/setRC.tcl]
foreach {-> via kilo_ohms} [regexp -all -inline {set_layer_rc -via (V\d) -resistance (\S+)} [read $channel]] {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilo_ohms * 1000}]
}
close $channel
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
if {![file exists $build_dir/final.spef]} {
    error "extraction found no routed net in $build_dir/fill.odb"
}

# GDS, streamed by KLayout with the platform's layer map, cells kept as instances
# the technology file names its LEFs relative to the DEF's folder, so it is written beside the DEF
# the fakeram and fakeregfile macros have no layout in the kit and stay empty cells
set cell_gds [lmap flavour $vt_flavours {string cat $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds}]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt --output $build_dir/klayout.lyt \
    --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs --reference-dir $build_dir >@ stdout 2>@ stderr
set ::env(GDS_ALLOW_EMPTY) {fake(ram|regfile).*}
exec klayout -zz -rd design_name=$design_top -rd in_def=$build_dir/final.def -rd in_files=[join $cell_gds] \
    -rd seal_file= -rd out_file=$build_dir/final.gds -rd tech_file=$build_dir/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

set report [open $build_dir/final.txt w]
puts $report "instances [llength [$block getInsts]]"
puts $report "gds_bytes [file size $build_dir/final.gds]"
puts $report "spef_bytes [file size $build_dir/final.spef]"
close $report
