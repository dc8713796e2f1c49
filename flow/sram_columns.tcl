# SRAM columns of cssrx by height, shared by floorplan.tcl and pins.tcl

# Channel between facing pin edges, and the keep-out at an SRAM's plain edges
# At 70 um the west end of the acc_ref2 and acc_ref3 channel, through which acquisition reads
# and writes both, ran 34 tracks over the routing capacity on 24 gcell edges, so the channels
# are 80 um high.
set channel 80.0
set halo 10.0

proc sram_master_height {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 925 "sram_columns.tcl: no master $name"
  }
  return [ord::dbu_to_microns [$master getHeight]]
}

# Lower edge and orientation of every SRAM, and the free band of each column, between the
# core's lower and upper edge. R0 faces the pins down and MX faces them up.
proc sram_columns {core_y0 core_y1 channel halo} {
  set tall [sram_master_height RM_IHPSG13_2P_512x32_c2_bm_bist]
  set short [sram_master_height RM_IHPSG13_2P_256x32_c2_bm_bist]
  set table [sram_master_height RM_IHPSG13_1P_256x48_c2_bm_bist]
  set plan [dict create]

  # West column
  # Ping and pong pairs face their pins into a shared channel. ref_table sits alone above the
  # pong pair, its pins facing north into the front-end band.
  dict set plan sb_ping_even [list [expr {$core_y1 - $tall}] R0]
  dict set plan sb_ping_odd [list [expr {$core_y1 - 2 * $tall - $channel}] MX]
  dict set plan sb_pong_odd [list $core_y0 MX]
  dict set plan sb_pong_even [list [expr {$core_y0 + $tall + $channel}] R0]
  set table_y [expr {$core_y0 + 2 * $tall + $channel + $halo}]
  dict set plan ref_table [list $table_y MX]
  dict set plan west_band [list [expr {$table_y + $table}] [expr {$core_y1 - 2 * $tall - $channel}]]

  # East column
  # The accumulator pairs take the top and bottom. Payload stands on acc_ref2, their plain edges
  # facing across one keep-out, and records stands above it. The fabric logic that reads both
  # sits between them, in the channel that their pins face, and the symbol stage writes both from
  # the west end of it. Half of the free height goes to that channel and half to the band
  # between records and acc_ref1.
  set free [expr {$core_y1 - $core_y0 - 5 * $tall - 2 * $channel - $short - $halo}]
  dict set plan acc_ref0 [list [expr {$core_y1 - $tall}] R0]
  dict set plan acc_ref1 [list [expr {$core_y1 - 2 * $tall - $channel}] MX]
  dict set plan acc_ref3 [list $core_y0 MX]
  dict set plan acc_ref2 [list [expr {$core_y0 + $tall + $channel}] R0]
  set payload_y [expr {$core_y0 + 2 * $tall + $channel + $halo}]
  dict set plan payload [list $payload_y MX]
  set records_y [expr {$payload_y + $short + $free / 2.0}]
  dict set plan records [list $records_y R0]
  dict set plan fabric_band [list [expr {$payload_y + $short}] $records_y]
  dict set plan east_band [list [expr {$records_y + $tall}] [expr {$core_y1 - 2 * $tall - $channel}]]
  return $plan
}
