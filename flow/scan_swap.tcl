# ============================================================================
# scan_swap.tcl
# Replace plain flops by their SDFH and SDFL twins
# ============================================================================

set db [ord::get_db]

# Scan enable net, created when synthesis left the port unused
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# odb swaps only between masters with the same pins, so each flop is
# rebuilt under its own name with its connections
set swapped 0
foreach inst [$block getInsts] {
  if {![is_scan_candidate $inst]} {
    continue
  }
  regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]

  set name [$inst getName]
  $inst rename ${name}_plain
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "Scan flops    $swapped swapped, $plain plain flops left off the chains"
