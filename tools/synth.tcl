# Synthesis of cssrx with gatesyn: gatesyn tools/synth.tcl, with the settings in the environment

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synth.tcl: $name is not set" }
    return $default
}

set top [setting DESIGN_NAME cssrx]
set out [file normalize [setting SYNTH_DIR]]
file mkdir $out
set_thread_count [setting SYNTH_THREADS 4]

# Libraries
# The slow corner sets the time unit, so it is read first. The macros' views come last.
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set sram [setting SRAM_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram]
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the technology LEF, in place of the Liberty's wire-load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# Cells kept out of the netlist
# The platform bars the first four, and the clock gate stays only where the RTL places it. Scan
# flops are barred too, since the layout swaps them in and a scan flop used as a mux could not
# join a chain.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}
set_dont_use -quiet {sg13g2_IOPad*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers
# Every register of the RTL keeps its own cell and stores its own value. Flat synthesis would
# otherwise merge the per-group coefficient registers and store some registers inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set num_lanes [setting NUM_LANES 32]
read_rtl -top $top -parameter NUM_LANES=$num_lanes {*}[setting RTL_FILES]
link_design $top

# Clock muxes, clock gates and other kit cells that the RTL places by hand
set placed [get_cells -hierarchical * -filter {ref_name =~ sg13g2_*}]
set_dont_touch $placed
puts "synth.tcl: [llength $placed] kit cells instantiated in the RTL are kept"

# Constraints of the ranging mode, the tightest one
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# gatesyn times through logic that case analysis holds, so each port reset would reach every
# register of its domain through the test-mode bypass of its reset synchronizer. That path only
# exists in test mode, and reset trees are built in layout, so synthesis leaves it out.
set_false_path -from [get_ports {rst_core_n rst_adc_n rst_tx_n}]

synthesize -stages $out/stages

# Netlist and reports
write_netlist $out/$top.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt

# Cell counts
# logic_cells leaves out buffers and ties, as the sign-off size check does. Macros are counted apart.
set all 0
set buffers 0
set ties 0
set macro_count 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell liberty_cell]
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr all
    set cell_area [expr {$cell_area + $area}]
    if {[get_property $master is_buffer]} {
        incr buffers
    } elseif {[string match sg13g2_tie* [get_name $master]]} {
        incr ties
    }
}
set registers [expr {[llength [all_registers -cells]] - $macro_count}]
set counts [list \
    "num_lanes $num_lanes" \
    "logic_cells [expr {$all - $buffers - $ties}]" \
    "synth_cells $all" \
    "buffers $buffers" \
    "ties $ties" \
    "registers $registers" \
    "macros $macro_count" \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "macro_area_um2 %.1f" $macro_area]]
set report [open $out/counts.txt w]
puts $report [join $counts \n]
close $report
puts "synth.tcl: [join $counts {, }]"
