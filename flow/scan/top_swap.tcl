# Top scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan: the design has no connected scan_en port"
}
set enable_net [$enable_port getNet]

# Swap every core and APB flip-flop for its scan twin
# The TAP and the reset synchronizers keep their flops, which have asynchronous resets and no scan twin.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
    continue
  }
  set inst_name [$inst getName]
  if {[string match u_tap.* $inst_name] || [string match u_rst_* $inst_name]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
    error "scan: $inst_name is a $name, which has no scan twin without asynchronous controls"
  }
  set twin [$db findMaster SDFHx${drive}_$suffix]
  if {$twin eq "NULL"} {
    error "scan: no SDFHx${drive}_$suffix for $inst_name"
  }

  # Rebuild the instance, since the twin has two more pins
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
if {$swapped == 0} {
  error "scan: no flip-flop was swapped"
}
puts "scan: $swapped flip-flops swapped to scan flip-flops, $kept TAP and reset synchronizer flops kept"
