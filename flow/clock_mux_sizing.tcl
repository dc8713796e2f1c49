# Clock mux cells sized by pairs
# The rise and fall delays of a NAND pair cancel only where both cells are the same master and
# drive similar loads. Repair sizes them one at a time, so we bring them together after it.
# The cells changed are left in ::clock_mux_resized, and the calling hook legalizes or reroutes.
set block [ord::get_db_block]
set ::clock_mux_resized {}

# Masters of the same function, weakest first
proc mux_family {master} {
  if {![regexp {^(.*)_[0-9]+$} [$master getName] -> stem]} {
    return [list $master]
  }
  set members {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[string first ${stem}_ $name] == 0 && [string is digit -strict \
          [string range $name [string length ${stem}_] end]]} {
        lappend members [list [string range $name [string length ${stem}_] end] $candidate]
      }
    }
  }
  set ordered {}
  foreach member [lsort -integer -index 0 $members] {
    lappend ordered [lindex $member 1]
  }
  return $ordered
}

proc mux_resize {inst master} {
  set old [[$inst getMaster] getName]
  if {$old eq [$master getName]} {
    return
  }
  $inst swapMaster $master
  lappend ::clock_mux_resized $inst
  utl::info FLW 972 "clock_mux_sizing.tcl: [$inst getName] $old to [$master getName]"
}

# Mux cells by name
set mux_stages {
  u_tmux_rng {clk tck out} u_tmux_dat {clk tck out} u_tmux_adc {clk tck out}
  u_tmux_hclk {clk tck out} u_tmux_tx {clk tck out} u_core_mux {rng dat out}
}
set mux_cells [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_clocks[./](u_tmux_[a-z]+|u_core_mux)[./]u_nand_([a-z]+)$} $name -> mux stage]} {
    dict set mux_cells $mux $stage $inst
  }
}
set missing {}
dict for {mux stages} $mux_stages {
  foreach stage $stages {
    if {![dict exists $mux_cells $mux $stage]} {
      lappend missing u_clocks.$mux.u_nand_$stage
    }
  }
}
if {[llength $missing]} {
  utl::error FLW 970 "clock_mux_sizing.tcl: clock mux cells not found: [join $missing {, }]"
}

# Pairs at the larger size
dict for {mux stages} $mux_stages {
  set largest ""
  set largest_index -1
  foreach stage $stages {
    set master [[dict get $mux_cells $mux $stage] getMaster]
    set index [lsearch -exact [mux_family $master] $master]
    if {$index > $largest_index} {
      set largest $master
      set largest_index $index
    }
  }
  foreach stage $stages {
    mux_resize [dict get $mux_cells $mux $stage] $largest
  }
}

# Glitch-free mux inputs straight from the test muxes
# The tree builder can buffer a core test mux output for the enable flops it clocks and hang the
# glitch-free mux NAND on a leaf of that small tree. Two inv_1 stages there gave clk_core_rng
# 29 ps of duty-cycle error. The NAND input goes back onto the test mux output, which the
# inverter pair only repeats.
foreach {mux stage} {u_tmux_rng rng u_tmux_dat dat} {
  set source_net [[[dict get $mux_cells $mux out] findITerm Y] getNet]
  set nand [dict get $mux_cells u_core_mux $stage]
  set input [$nand findITerm A]
  set net [$input getNet]
  set inversions 0
  set stages 0
  while {$net ne $source_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $stages > 8} {
      utl::error FLW 974 "clock_mux_sizing.tcl: [$nand getName] is not fed from $mux"
    }
    set cell [$driver getInst]
    set function [[$cell getMaster] getName]
    if {[string match "sg13g2_inv_*" $function]} {
      incr inversions
    } elseif {![string match "sg13g2_buf_*" $function]} {
      utl::error FLW 974 "clock_mux_sizing.tcl: [$nand getName] is fed through $function"
    }
    set net [[$cell findITerm A] getNet]
    incr stages
  }
  if {$stages == 0} {
    continue
  }
  if {$inversions % 2} {
    utl::error FLW 974 "clock_mux_sizing.tcl: an odd number of inverters feeds [$nand getName]"
  }
  $input disconnect
  $input connect $source_net
  lappend ::clock_mux_resized $nand
  utl::info FLW 975 "clock_mux_sizing.tcl: [$nand getName] moved from behind $stages tree stages onto $mux"
}

# Light loads between the test muxes and the glitch-free mux
# A core test mux output also clocks the enable flops of its input. The tree builder put a buf_16
# at the root of that tree (16 fF, against 5 fF on the first NAND of the pair), which gave
# clk_core_dat 31.7 ps of duty-cycle error. Every load on this net other than the glitch-free
# mux NAND is therefore set to the weakest master of its kind.
set core_nands [dict values [dict get $mux_cells u_core_mux]]
set others 0
foreach mux {u_tmux_rng u_tmux_dat} {
  set net [[[dict get $mux_cells $mux out] findITerm Y] getNet]
  set loads {}
  set direct 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[$iterm getInst] in $core_nands} {
      set direct 1
    } else {
      lappend loads [$iterm getInst]
    }
  }
  if {!$direct} {
    utl::warn FLW 971 "clock_mux_sizing.tcl: $mux does not drive the glitch-free mux directly"
  }
  foreach inst $loads {
    mux_resize $inst [lindex [mux_family [$inst getMaster]] 0]
    incr others
  }
}
# Light root below the glitch-free mux
# The nand2_2 at the mux output drives the root of the clk_core tree, whose master the tree
# builder picks. An inv_8 there (21 fF) gave clk_core_dat 35 ps of duty-cycle error, and a buf_8
# (8 fF) under 8 ps. The root keeps its function and is held to at most that input load: an
# inverter at size 2 (5.3 fF), a buffer at size 8.
set root_net [[[dict get $mux_cells u_core_mux out] findITerm Y] getNet]
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {![regexp {^sg13g2_(inv|buf)_[0-9]+$} [[$inst getMaster] getName]]} {
    continue
  }
  set family [mux_family [$inst getMaster]]
  set limit [expr {[string match "sg13g2_inv_*" [[$inst getMaster] getName]] ? 2 : 8}]
  set chosen [lindex $family 0]
  foreach master $family {
    regexp {_([0-9]+)$} [$master getName] -> size
    if {$size <= $limit} {
      set chosen $master
    }
  }
  regexp {_([0-9]+)$} [[$inst getMaster] getName] -> size
  if {$size > $limit} {
    mux_resize $inst $chosen
    incr others
  }
}

utl::info FLW 973 "clock_mux_sizing.tcl: [llength $::clock_mux_resized] cells resized, $others other loads on the core mux inputs"
