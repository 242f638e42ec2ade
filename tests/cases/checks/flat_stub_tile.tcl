# run: flat-func-slow
# expect: FAIL flat timing func slow: g_tile[0].u_tile holds no register
# an empty eq_tile module in place of the tile's netlist, which links with warnings only
set ::env(TILE_NETLIST) tests/cases/checks/flat_stub_tile.v
