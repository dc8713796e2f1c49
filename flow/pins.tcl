# Block pins by edge
# Every pin sits on a routing track of its layer, and the bits of a bus follow in index order
# (west to east on the north and south edges, south to north on the east and west edges).

# The flow sources this file inside a procedure, so what our procedures share is global.
global die_x0 die_y0 die_x1 die_y1 pin_depth

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set centre_x [expr {($die_x0 + $die_x1) / 2.0}]
set centre_y [expr {($die_y0 + $die_y1) / 2.0}]
set pin_depth 1.0

# Ports of a bus in index order, or the port itself
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {[llength $bits] == 0} {
    utl::error FLW 901 "pins.tcl: no port named $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc port_list {names} {
  set ports {}
  foreach name $names {
    lappend ports {*}[port_bits $name]
  }
  return $ports
}

# Place a run of pins along one edge. Positions snap to the track grid, and the layers are used
# in turn, so two layers halve the run's length.
proc place_run {edge ports start pitch layers} {
  global die_x0 die_y0 die_x1 die_y1 pin_depth
  set count 0
  foreach port $ports {
    set layer [lindex $layers [expr {$count % [llength $layers]}]]
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set position [expr {$start + $count * $pitch}]
    switch $edge {
      north -
      south {
        set track 0.48
        set x [expr {round($position / $track) * $track}]
        set y [expr {$edge eq "north" ? $die_y1 - $pin_depth / 2 : $die_y0 + $pin_depth / 2}]
        set size [list $width $pin_depth]
      }
      east -
      west {
        set track 0.42
        set y [expr {round($position / $track) * $track}]
        set x [expr {$edge eq "east" ? $die_x1 - $pin_depth / 2 : $die_x0 + $pin_depth / 2}]
        set size [list $pin_depth $width]
      }
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size \
      -force_to_die_boundary
    incr count
  }
  return [expr {$start + $count * $pitch}]
}

# North: transmit bus in
# The bus runs straight down the transmit corridor on Metal2 and Metal4, so its pins alternate
# between the two layers, one track apart, and tx_dout[i] sits below tx_din[i].
set tx_pitch 0.48
set tx_in [port_list {clk_tx rst_tx_n tx_din}]
set tx_start [expr {$centre_x - [llength $tx_in] * $tx_pitch / 2.0}]
place_run north $tx_in $tx_start $tx_pitch {Metal2 Metal4}

# South: transmit bus out at the centre
set tx_out_start [expr {$tx_start + 2 * $tx_pitch}]
set tx_out_end [place_run south [port_bits tx_dout] $tx_out_start $tx_pitch {Metal2 Metal4}]

# South, west of centre: core clocks, reset and rate select
# They end 20 um short of the transmit bus, close to the clock mux at the die centre.
set core_in [port_list {clk_core_rng clk_core_dat rst_core_n mode_data}]
set core_pitch 4.8
place_run south $core_in [expr {$tx_start - 20.0 - [llength $core_in] * $core_pitch}] \
  $core_pitch {Metal2}

# South, east of centre: test clock and scan
set test_ports [port_list {tck test_mode scan_en scan_in scan_out}]
place_run south $test_ports [expr {$tx_out_end + 20.0}] 1.92 {Metal2}

# Bands beside the SRAM columns, as floorplan.tcl places them
source [file join [file dirname [info script]] sram_columns.tcl]
set core [$block getCoreArea]
set columns [sram_columns [ord::dbu_to_microns [$core yMin]] [ord::dbu_to_microns [$core yMax]] \
  $channel $halo]

# West: front end
# Centred on the band of front-end logic between ref_table and sb_ping_odd, which also holds the
# capture and window feeds of the sample buffers.
lassign [dict get $columns west_band] band_y0 band_y1
set adc_ports [port_list {clk_adc rst_adc_n adc_valid adc_rate adc_i adc_q}]
set adc_pitch 2.52
place_run west $adc_ports [expr {($band_y0 + $band_y1 - [llength $adc_ports] * $adc_pitch) / 2.0}] \
  $adc_pitch {Metal3}

# East: AHB-Lite slave and payload stream
# Centred on the channel between payload and records, where the fabric logic is placed.
lassign [dict get $columns fabric_band] band_y0 band_y1
set fabric_ports [port_list {hclk hresetn hsel haddr htrans hwrite hsize hwdata hready hreadyout
  hresp hrdata irq pay_data pay_valid pay_last pay_ready}]
set fabric_pitch 1.26
place_run east $fabric_ports \
  [expr {($band_y0 + $band_y1 - [llength $fabric_ports] * $fabric_pitch) / 2.0}] $fabric_pitch {Metal3}

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 902 "pins.tcl: port [$bterm getName] has no place"
  }
}
