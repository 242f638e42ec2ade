# expect: chain 2 forks or stops
# chain 2 cut at the scan input of its fifth flop; hold buffers on the chain
# are followed
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [next_flop [[$inst findITerm Y] getNet]]
    }
  }
  error "no scan input found"
}

set net [[[ord::get_db_block] findBTerm {scan_in[2]}] getNet]
for {set step 0} {$step < 5} {incr step} {
  set flop [next_flop $net]
  set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
