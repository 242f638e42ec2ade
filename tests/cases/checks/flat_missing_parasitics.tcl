# run: flat-func-slow
# expect: FAIL flat timing func slow: cannot read 'tests/cases/checks/absent.spef'
# the tile's parasitics named at a file that does not exist
set ::env(TILE_SPEF) tests/cases/checks/absent.spef
