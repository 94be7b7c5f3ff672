# Top-level scan stitching

# Find the clock port behind a clock pin, through gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && ([$input isClocked] || [llength [$inst getITerms]] <= 4)} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

# Collect the scan flops by clock, with their places
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "scan stitch: [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}

# Link each chain from its scan_in pin to its scan_out pin
# SDFH has QN alone, so every stage inverts the shifted data. scan_out leaves its tie cell
# for the last flop.
proc stitch {chain flops} {
  set block $::block
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set tied_net [$out_term getNet]
  $out_term connect $previous
  if {$tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0} {
    foreach iterm [$tied_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied_net
  }
  puts "scan stitch: chain $chain, [llength $flops] flops"
}

# Cut the clk flops into strips of equal count, west to east
# Chains 0 to 8 take clk and chain 9 takes pclk. Each strip is walked north along its west
# half and back south along its east half, so that a chain starts and ends on the south
# side, where its pins are.
set clk_chains 9
set clk_flops [lsort -integer -index 1 [dict get $domains clk]]
set length [expr {int(ceil(double([llength $clk_flops]) / $clk_chains))}]
if {$length > 500 || [llength [dict get $domains pclk]] > 500} {
  error "scan stitch: chains of $length clk flops, over 500"
}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set strip [lrange $clk_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  stitch $chain [concat $north $south]
}

# Walk the pclk flops south to north
stitch $clk_chains [lsort -integer -decreasing -index 2 [dict get $domains pclk]]

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}
