# regular-Vt cells, which the repair on the routed database swaps in on hold paths
proc read_rvt_libraries {corners} {
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_RVT_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_rvt_cells {} {
  if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
    read_lef $::env(RVT_LEF)
  }
}
