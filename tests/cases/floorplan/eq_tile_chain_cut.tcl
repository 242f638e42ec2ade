# expect: chain 2 forks or stops
# chain 2 cut at the scan input of its fifth flop
set net [[[ord::get_db_block] findBTerm {scan_in[2]}] getNet]
for {set step 0} {$step < 5} {incr step} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    }
  }
  set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
