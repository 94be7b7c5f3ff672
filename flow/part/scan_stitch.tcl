# Scan chain stitching

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set chains [llength [get_ports scan_in*]]
set length [expr {int(ceil(double([llength $flops]) / $chains))}]
if {$length > 500} {
  error "scan stitch: [llength $flops] flops need chains of $length, over 500"
}

# Cut the flops into strips of equal count, west to east
# Each strip is walked north along its west half and back south along its east half,
# so that a chain starts and ends near its pins on the south edge.
set flops [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]

  # Link scan_in, each QN to the next SI, and the last QN to scan_out
  # SDFH has QN alone, so every stage inverts the shifted data.
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop [concat $north $south] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Move scan_out off its tied buffer onto the last flop
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set tied_net [$out_term getNet]
  $out_term connect $previous
  foreach iterm [$tied_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tied_net
  puts "scan stitch: chain $chain, [llength $strip] flops"
}

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        break
      }
    }
  }
}
