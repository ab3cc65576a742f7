# Scan flops in place of the plain flops, before the power grid
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Each plain flop has a scan twin with the same pins and SCD, SCE beside.
# The shift phase counter stays plain, since it must count through a shift.
array set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set unscanned {u_core\.u_test_ctrl\.phase}

# Scan enable as the core receives it
#
# From release 1.1 on the pin is qualified with test_mode right after its
# pad, and the scan flops must take the qualified signal, as the functional
# clock gates' test enables do. That net is found as the root of the
# buffers in front of those test enables; in release 1.0 it is the pad's
# own net.
proc buffer_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}
set roots {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]] || [string match u_core.u_test_ctrl.* [$inst getName]]} {
    continue
  }
  set test_enable [[$inst findITerm SCE] getNet]
  if {$test_enable ne "NULL"} {
    lappend roots [[buffer_root $test_enable] getName]
  }
}
set roots [lsort -unique $roots]
if {[llength $roots] != 1} {
  error "scan: the clock gates' test enables come from [llength $roots] nets ([join $roots {, }])"
}
set scan_enable [$block findNet [lindex $roots 0]]
puts "scan: scan enable on net [$scan_enable getName]"

# The scan twin has two pins more, so each flop is made anew under its own
# name and with its own nets. Until the chains are stitched after placement,
# each scan input holds the flop's own output, so a shift leaves every flop
# as it is.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![info exists scan_twin($name)]} {
    continue
  }
  if {[regexp $unscanned [$inst getName]]} {
    incr kept
    continue
  }
  set twin [$db findMaster $scan_twin($name)]
  if {$twin eq "NULL"} {
    error "scan: no master $scan_twin($name)"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect [[$flop findITerm Q] getNet]
  incr swapped
}
puts "scan: $swapped flops swapped, $kept kept plain"
if {$swapped == 0} {
  error "scan: no flop swapped"
}

write_db $::env(OUT_DB)
