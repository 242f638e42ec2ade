# run: func-slow
# expect: is not self-contained
# the committed SDC of the mode handed off as it stands, which picks its content from the session
proc damage {text} {
  set channel [open constraints/eq_tile/func.sdc]
  set text [read $channel]
  close $channel
  return $text
}
