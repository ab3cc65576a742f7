# Pad order of each edge, as in the plan's floorplan table
#
# South and north run west to east, west and east run south to north. Each
# edge holds groups of abutting pads, each group anchored at a share of the
# edge (0 is its start, 0.5 its centre). Names are the pad instances.

proc bus_pads {port from to} {
  set names {}
  set step [expr {$from <= $to ? 1 : -1}]
  for {set i $from} {$i != $to + $step} {incr i $step} {
    lappend names u_pad_${port}_$i
  }
  return $names
}

set pad_edges {south west east north}

# sensor and both clocks at the south-west corner
set pad_groups(south) [list \
  [list 0.0 [concat u_pad_clk u_pad_pix_clk u_pad_pix_fval u_pad_pix_lval [bus_pads pix_data 0 5]]] \
  [list 0.5 {u_pad_vdd_south u_pad_vss_south u_pad_iovdd_south u_pad_iovss_south}]]
set pad_groups(west) [list \
  [list 0.0 [bus_pads pix_data 6 11]] \
  [list 0.5 {u_pad_vdd_west u_pad_vss_west}]]

# report port contiguous at the centre, rpt_clk in its middle
set pad_groups(east) [list \
  [list 0.5 [concat \
    u_pad_vdd_east_south u_pad_vss_east_south u_pad_iovdd_east_south u_pad_iovss_east_south \
    [bus_pads rpt_data 0 7] u_pad_rpt_clk u_pad_rpt_valid [bus_pads rpt_data 8 15] \
    u_pad_iovss_east_north u_pad_iovdd_east_north u_pad_vss_east_north u_pad_vdd_east_north]]]

# host, reset, test and BIST
set pad_groups(north) [list \
  [list 0.5 [concat \
    u_pad_spi_sck u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso u_pad_rst_n u_pad_irq \
    u_pad_vdd_north u_pad_vss_north u_pad_iovdd_north u_pad_iovss_north \
    u_pad_test_mode u_pad_scan_en [bus_pads scan_in 0 3] [bus_pads scan_out 0 3] \
    u_pad_bist_done u_pad_bist_fail]]]

# Pad cells and the ring's geometry in um. A supply pad keeps an I/O filler
# between itself and each neighbour, because some of the kit's supply pads
# break its rules where they abut another pad.
set pad_width 80.0
set pad_depth 180.0
set supply_gap 5.0
set bondpad_size 70.0
set sealring_offset 70.0

proc is_supply_pad {name} {
  return [regexp {^u_pad_(io)?v(dd|ss)_} $name]
}

# length of a group of pads along its edge, gaps included
proc pad_group_length {names} {
  set length [expr {[llength $names] * $::pad_width}]
  for {set i 1} {$i < [llength $names]} {incr i} {
    if {[is_supply_pad [lindex $names $i]] || [is_supply_pad [lindex $names [expr {$i - 1}]]]} {
      set length [expr {$length + $::supply_gap}]
    }
  }
  return $length
}
