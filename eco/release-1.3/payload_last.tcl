# Release 1.3: the payload closing-word change and its repairs, as an ECO on the routed layout of
# release 1.2

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macros {
  lappend slow_libs $sram/${macro}_slow_1p08V_125C.lib
  lappend fast_libs $sram/${macro}_fast_1p32V_m55C.lib
}
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    utl::error FLW 990 "no master $name"
  }
  return $found
}

proc note {text} {
  puts $::report $text
  utl::info FLW 991 $text
}

# Instances by their plain names, without the escapes of the database
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ ""} [$inst getName]] $inst
}
proc instance {name} {
  if {![dict exists $::instances $name]} {
    utl::error FLW 992 "no instance $name in the start layout"
  }
  return [dict get $::instances $name]
}

# Timing in the three modes
# The sign-off times ranging, data and shift mode at the slow and fast corners, so the repairs do
# too. The flow's own constraints leave the synchroniser hops of shift mode out as crossings, and
# those were the hold misses that release 1.2 kept.
set ::clock_tree_built 1
foreach mode {ranging data shift} {
  read_sdc -mode $mode $::env(PROJECT_DIR)/constraints/cssrx_$mode.sdc
}
foreach mode {ranging data shift} {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

proc slack_table {title} {
  note $title
  foreach mode {ranging data shift} {
    foreach corner {slow fast} {
      note [format "  %-8s %-5s setup %8.3f  hold %8.3f" $mode $corner \
        [worst_slack -max -scene ${mode}_$corner] [worst_slack -min -scene ${mode}_$corner]]
    }
  }
}
slack_table "slack of the start layout, extracted"

# Every change is listed with its kind, place and reason
set changes {}
set hold_reasons [dict create]
proc record {kind inst from to why} {
  lappend ::changes [list $kind [string map {\\ ""} [$inst getName]] $from $to $why]
}

remove_fillers
set flow_dir [file join $::env(PROJECT_DIR) flow]
source $flow_dir/fastroute.tcl
source $flow_dir/route_capacity.tcl
global_route -start_incremental

set touched [dict create]
proc touch_nets {inst} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set ::touched [$net getName] $net
    }
  }
}

# Synchroniser hops of shift mode
# The delay cells that release 1.2 put ahead of the sample FIFO's core-to-ADC synchroniser inputs
# left the read pointer's hops 0.059 to 0.077 ns of hold in shift mode at the fast corner. The
# next delay cell of the same width adds about 0.1 ns, and the hops have a period of setup slack.
set delay_cells 0
foreach inst [$block getInsts] {
  if {[string match sync_delay* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_dlygate4sd1_1"} {
    record resized $inst sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 "shift-mode hold of a synchroniser input"
    $inst swapMaster [master sg13g2_dlygate4sd2_1]
    touch_nets $inst
    incr delay_cells
  }
}
if {$delay_cells != 7} {
  utl::error FLW 993 "$delay_cells synchroniser delay cells found, not the 7 of release 1.2"
}

# Hold in every mode
# Shift mode times the fabric inputs from tck, so the paths from haddr, hwdata and hresetn into
# the fabric side's registers and the records SRAM kept 0.056 to 0.09 ns of hold at the fast
# corner in release 1.2. The flow's hold repair chained thousands of buffers on them here, so
# each endpoint under 0.11 ns in shift mode at the fast corner gets one delay cell ahead of its
# pin. The sign-off's extraction reads these input paths up to 24 ps lower than this one
# (data_addr[10], 0.070 against 0.093 ns), so 0.11 ns here keeps 0.08 ns at the sign-off.
# Setup in every mode is checked below.
set hold_cells {}
set short [find_timing_paths -path_delay min -scenes shift_fast -slack_max 0.11 -group_path_count 200 \
  -endpoint_path_count 1]
foreach path $short {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set slack [get_property $path slack]
  set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name eco_hold \
    -net_name eco_hold_net]
  set inst [$block findInst [get_full_name $delay]]
  lappend hold_cells $inst
  touch_nets $inst
  dict set hold_reasons [$inst getName] [format "hold in shift mode at the fast corner, %.3f ns at %s" $slack $name]
}
note "hold: [llength $hold_cells] delay cells ahead of endpoints under 0.11 ns in shift mode at the fast corner"

# SRAM clock leaves
# The earliest clk_core sinks are SRAM clock pins, each on a leaf buffer of its own or shared with
# the other port. A leaf that reaches its SRAM more than 0.585 ns before the latest clk_core sink
# gets the buffer size that makes its pins latest, as long as their slew stays at 100 ps or less
# at the slow corner. A smaller leaf is not always later, since it loads the tree above it less,
# so every size is timed. That keeps the skew at 0.59 ns or less where the slew allows.
proc core_rise {pin} {
  with_output_to_variable text [list report_arrival -scene ranging_slow -digits 5 $pin]
  foreach line [split $text \n] {
    if {[regexp {^\(clk_core \^\) r \S+:(\S+) f} $line -> rise] && $rise ne "---"} {
      return $rise
    }
  }
  return ""
}
proc leaf_timing {pins} {
  set earliest ""
  set slew 0.0
  foreach pin $pins {
    set rise [core_rise $pin]
    if {$earliest eq "" || $rise < $earliest} {
      set earliest $rise
    }
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  return [list $earliest $slew]
}
set latest 0.0
foreach pin [all_registers -clock_pins] {
  set rise [core_rise $pin]
  if {$rise ne "" && $rise > $latest} {
    set latest $rise
  }
}
set leaves [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ ?_CLK"] {
  set rise [core_rise $pin]
  if {$rise eq "" || $rise >= $latest - 0.585} {
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  dict lappend leaves [get_full_name $driver] [get_full_name $pin]
}
dict for {name pin_names} $leaves {
  set driver [get_cells $name]
  set inst [$block findInst $name]
  set start [[$inst getMaster] getName]
  if {![regexp {^sg13g2_buf_[0-9]+$} $start]} {
    continue
  }
  set pins [get_pins $pin_names]
  lassign [leaf_timing $pins] best_rise slew
  set first_rise $best_rise
  set best $start
  set tried {}
  foreach size {1 2 4 8 16} {
    replace_cell $driver sg13g2_buf_$size
    lassign [leaf_timing $pins] rise slew
    lappend tried [format "buf_%d %.3f ns, %.0f ps" $size [expr {$latest - $rise}] [expr {$slew * 1000}]]
    if {$slew <= 0.100 && $rise > $best_rise + 0.001} {
      set best sg13g2_buf_$size
      set best_rise $rise
    }
  }
  replace_cell $driver $best
  if {$best ne $start} {
    record resized $inst $start $best [format "SRAM clock leaf of %s, %.3f to %.3f ns before the latest clk_core sink" \
      [join $pin_names {, }] [expr {$latest - $first_rise}] [expr {$latest - $best_rise}]]
    touch_nets $inst
  } else {
    note [format "SRAM clock leaf %s of %s kept as %s, %.3f ns before the latest clk_core sink" $name \
      [join $pin_names {, }] $start [expr {$latest - $first_rise}]]
  }
  note "  sizes tried, lead on the latest sink and slew: [join $tried {; }]"
}
note [format "latest clk_core sink at %.3f ns (ranging, slow)" $latest]

# Functional change
# The new netlist's cone of the closing-word request is built from the cell list that
# eco/cone_patch.py wrote. Its leaves are register outputs and nets of the layout, and its cells
# are placed at the mean position of what they connect to, then legalized.
source $::env(PATCH_TCL)
set new_nets [dict create]
proc patch_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      if {![dict exists $::new_nets $name]} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
        dict set ::new_nets $name $net
      }
      return [dict get $::new_nets $name]
    }
    pin {
      set net [[[instance $name] findITerm $pin] getNet]
    }
    net {
      set net [$::block findNet $name]
    }
    port {
      set net [[$::block findBTerm $name] getNet]
    }
    default {
      utl::error FLW 994 "patch reference of kind $kind is not handled"
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 995 "patch reference $reference has no net in the layout"
  }
  dict set ::touched [$net getName] $net
  return $net
}

set added {}
foreach cell $patch_cells {
  lassign $cell name master_name connections origin
  set inst [odb::dbInst_create $block [master $master_name] $name]
  foreach connection $connections {
    lassign $connection pin reference
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  lappend added $inst
  dict set instances $name $inst
}

set old_inputs {}
foreach input $patch_inputs {
  lassign $input name pin reference
  set term [[instance $name] findITerm $pin]
  set old [$term getNet]
  $term disconnect
  $term connect [patch_net $reference]
  lappend old_inputs $old
  dict set touched [$old getName] $old
}

# Dead logic of the old cones
# A combinational cell whose outputs no longer reach a load is removed, and so are the cells behind
# it that this leaves without load. Registers, macros, tie cells and the clock tree stay.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  return $count
}
set removed 0
set queue $old_inputs
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[loads $net] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^sg13g2_(inv|buf|dlygate|nand|nor|and|or|xor|xnor|a2|o2|mux)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend queue [$term getNet]
      dict set touched [[$term getNet] getName] [$term getNet]
    }
  }
  set location [$inst getLocation]
  record removed $inst [[$inst getMaster] getName] "" "dead logic of the old closing-word request at $location"
  dict unset instances [string map {\\ ""} [$inst getName]]
  odb::dbInst_destroy $inst
  if {[dict exists $touched [$net getName]]} {
    dict unset touched [$net getName]
  }
  odb::dbNet_destroy $net
  incr removed
}

# Places of the new cells
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed [dict create]
for {set round 0} {$round < 6} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[lsearch -exact $added $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} {
          continue
        }
        lassign [centre $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} {
    utl::error FLW 996 "new cell [$inst getName] has no placed neighbour"
  }
}
note "functional change: [llength $added] cells added from the new netlist, $removed dead cells removed"

# Legalization
# Every other instance is locked, so only new and resized cells can move.
set movable [concat $added $hold_cells]
foreach change $changes {
  lassign $change kind name
  if {$kind eq "resized"} {
    lappend movable [instance $name]
  }
}
set origins [dict create]
foreach inst $movable {
  dict set origins [$inst getName] [$inst getLocation]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movable $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  lassign [dict get $origins [$inst getName]] x y
  record added $inst "" [[$inst getMaster] getName] "closing-word request of the new netlist, at [$inst getLocation]"
}
foreach inst $hold_cells {
  record added $inst "" [[$inst getMaster] getName] "[dict get $hold_reasons [$inst getName]], at [$inst getLocation]"
}
foreach inst $movable {
  if {[lsearch -exact $added $inst] < 0 && [lsearch -exact $hold_cells $inst] < 0
      && [$inst getLocation] ne [dict get $origins [$inst getName]]} {
    record moved $inst [dict get $origins [$inst getName]] [$inst getLocation] "legalized after resizing"
  }
}
check_placement -verbose

# Routing of the touched nets
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  -output_drc $::env(ECO_DRC_REPORT)

set round 0
while {[check_antennas] && $round < 3} {
  incr round
  repair_antennas
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
    -output_drc $::env(ECO_DRC_REPORT)
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Timing after the ECO
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
slack_table "slack of the ECO layout, extracted"

note ""
note [format "%-10s %-44s %-24s %-24s %s" change instance from to reason]
foreach change $changes {
  lassign $change kind name from to why
  note [format "%-10s %-44s %-24s %-24s %s" $kind $name $from $to $why]
}
note ""
set counts [dict create added 0 removed 0 resized 0 moved 0]
foreach change $changes {
  dict incr counts [lindex $change 0]
}
note "added [dict get $counts added], removed [dict get $counts removed], resized [dict get $counts resized], moved [dict get $counts moved], nets rerouted [dict size $touched], antenna rounds $round"
close $report
write_db $::env(ECO_DB)
