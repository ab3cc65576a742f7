# Pad ring: pads, corners, fillers and bond pads
source flow/setup.tcl
source flow/pad_ring.tcl

# The flow's pad LEF names no sites, so the rows get sites of the pads' size.
set ring_offset [expr {$bondpad_size + $sealring_offset}]
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site \
  -offset $ring_offset

# Every pad instance of the netlist must be in the plan, and every planned
# one in the netlist.
set block [ord::get_db_block]
set planned {}
foreach edge $pad_edges {
  foreach group $pad_groups($edge) {
    lappend planned {*}[lindex $group 1]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    if {[lsearch -exact $planned [$inst getName]] < 0} {
      error "pads: [$inst getName] has no place in the pad plan"
    }
  }
}
foreach name $planned {
  if {[$block findInst $name] eq "NULL"} {
    error "pads: $name is planned but not in the netlist"
  }
}

# Pads along each row, from the corner cell on. A group at the start of an
# edge abuts its corner, and one at a share of the edge is centred there.
set die [$block getDieArea]
set die_side [expr {[$die xMax] / 1000.0}]
set row_start [expr {$ring_offset + $pad_depth}]
set row_length [expr {$die_side - 2 * $row_start}]
foreach edge $pad_edges {
  set row IO_[string toupper $edge]
  foreach group $pad_groups($edge) {
    lassign $group anchor names
    set length [pad_group_length $names]
    if {$anchor == 0.0} {
      set position $row_start
    } else {
      set position [expr {$row_start + $anchor * $row_length - $length / 2}]
    }
    set position [expr {round($position)}]
    set previous ""
    foreach name $names {
      if {$previous ne "" && ([is_supply_pad $name] || [is_supply_pad $previous])} {
        set position [expr {$position + $supply_gap}]
      }
      place_pad -row $row -location $position $name
      set position [expr {$position + $pad_width}]
      set previous $name
    }
  }
}

# Supplies of the pad ring, joined before the abutment so that the ring
# wires take these nets.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

place_corners sg13g2_Corner
foreach edge $pad_edges {
  place_io_fill -row IO_[string toupper $edge] \
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
global_connect
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_size}]] [get_cells u_pad_*]
remove_io_rows

write_db $::env(OUT_DB)
