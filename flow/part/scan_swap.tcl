# Scan flop swap

# Swap every rising-edge flop for its scan twin, but for synchronizer stages
# SDFH has the pins of DFFHQN (D, CLK, QN) and adds SE and SI, so each scan flop takes
# the name and nets of the flop that it replaces, and SI stays open until stitching.
# Synchronizers match SCAN_EXCLUDE and stay plain, so that no chain passes through them.
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster "SDFHx${size}_ASAP7_75t_$vt"] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept"

# Join the new flops to the supplies
global_connect
