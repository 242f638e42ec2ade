# run: check-bumps
# expect: FAIL bump feed points: no M9 strap of VDD under the bump
# a 1 um pad, centred between the VSS and VDD straps, covers neither
set ::env(BUMP_PAD_UM) 1
