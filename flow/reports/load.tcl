# Database, Liberty, mode constraints and parasitics for the timing reports

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist}

set def_file $::env(DEF_FILE)
if {![file exists $def_file]} {
  puts "ERROR: no database $def_file"
  exit 1
}

# Physical views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram_dir/lef/$macro.lef
}

# Liberty of each corner
# The SRAM's fast corner is characterized at -55 C, the cells' at -40 C.
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$scope $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
  foreach macro $macros {
    read_liberty {*}$scope $sram_dir/lib/${macro}_[dict get $sram_views $corner].lib
  }
}

read_def $def_file
if {[info exists ::env(MODE_SDC)] && $::env(MODE_SDC) ne ""} {
  read_sdc $::env(MODE_SDC)
}

# Parasitics
# Reports of constants alone need none.
if {[info exists ::env(NO_PARASITICS)] && $::env(NO_PARASITICS)} {
  set parasitics "no parasitics"
  return
}

# SPEF_DIR, a folder of the sign-off's extractions with one SPEF for each corner, comes first.
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
  foreach corner $corners {
    set spef_file $::env(SPEF_DIR)/[dict get $cell_views $corner].spef
    if {![file exists $spef_file]} {
      puts "ERROR: no parasitics $spef_file"
      exit 1
    }
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$scope $spef_file
  }
  set parasitics "parasitics of each corner from $::env(SPEF_DIR)"
  return
}

# SPEF_FILE comes next, then a SPEF beside the database or one extracted by an earlier report,
# then extraction of the routed wires with the flow's rules, and last the estimate from
# placement. A SPEF found beside the database is taken only if it is no older than the
# database it was extracted from, which is the .odb of the same stage where there is one,
# since the DEF is written again after the SPEF.
set source_file [file rootname $def_file].odb
if {![file exists $source_file]} {
  set source_file $def_file
}
set extracted [file join [file dirname $::env(REPORT_FILE)] [file tail [file rootname $def_file]].spef]
set spef_file ""
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  set spef_file $::env(SPEF_FILE)
  if {![file exists $spef_file]} {
    puts "ERROR: no parasitics $spef_file"
    exit 1
  }
} else {
  foreach candidate [list [file rootname $def_file].spef $extracted] {
    if {[file exists $candidate] && [file mtime $candidate] >= [file mtime $source_file]} {
      set spef_file $candidate
      break
    }
  }
}

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "parasitics from $spef_file"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $extracted
  read_spef $extracted
  set parasitics "parasitics extracted from the routed wires into $extracted"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}
