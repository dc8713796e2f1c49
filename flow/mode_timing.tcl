# Timing in the three modes
# The sign-off times ranging, data and shift mode at the slow and fast corners, one mode at a
# time, so every repair after placement reads the same three constraint sets. The first mode
# takes over the session's scenes slow and fast, and the other two get scenes of their own.
# A mode's port budgets follow the mean clock arrival (at_mean_arrival), which needs a scene of
# that mode when the file is read, so each file is read a second time once all scenes exist.
set ::mode_names {ranging data shift}
set ::mode_sdc_dir [file join [file dirname [file dirname [file normalize [info script]]]] constraints]
set ::mode_slow_libs $::env(SLOW_LIB_FILES)
set ::mode_fast_libs $::env(FAST_LIB_FILES)

foreach mode $::mode_names {
  read_sdc -mode $mode $::mode_sdc_dir/cssrx_$mode.sdc
}
foreach mode [lrange $::mode_names 1 end] {
  define_scene ${mode}_slow -mode $mode -liberty $::mode_slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $::mode_fast_libs
}
foreach mode $::mode_names {
  read_sdc -mode $mode $::mode_sdc_dir/cssrx_$mode.sdc
}
set_mode ranging

# Scene of a mode at a corner
proc mode_scene {mode corner} {
  if {$mode eq [lindex $::mode_names 0]} {
    return $corner
  }
  return ${mode}_$corner
}

# Worst slack of every mode and corner, into the log
proc mode_slack_table {title} {
  utl::info FLW 980 $title
  foreach mode $::mode_names {
    foreach corner {slow fast} {
      set scene [mode_scene $mode $corner]
      utl::info FLW 981 [format "  %-8s %-5s setup %8.3f  hold %8.3f" $mode $corner \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
  }
}

# Clock tree cells held during repair
# Timing repair may resize tree cells to trade skew for slack, and power recovery may make them
# smaller. The tree is built, split and balanced by its own steps, so the repairs leave it alone.
proc tree_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
        lappend cells [$inst getName]
        break
      }
    }
  }
  return $cells
}

proc tree_hold {} {
  set ::tree_held {}
  foreach name [tree_cells] {
    set inst [[ord::get_db_block] findInst $name]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::tree_held $inst
    }
  }
  utl::info FLW 985 "mode_timing.tcl: [llength $::tree_held] clock tree cells held for repair"
}

proc tree_release {} {
  foreach inst $::tree_held {
    $inst setDoNotTouch 0
  }
  set ::tree_held {}
}

# The flow set back as the mode of commands, so that the stage's SDC stays the flow set that the
# tree builder, the placer and the router read
proc mode_timing_end {} {
  read_sdc -mode flow $::env(CSSRX_FLOW_SDC)
  define_scene flow_slow -mode flow -liberty $::mode_slow_libs
  define_scene flow_fast -mode flow -liberty $::mode_fast_libs
  read_sdc -mode flow $::env(CSSRX_FLOW_SDC)
  set_mode flow
}
