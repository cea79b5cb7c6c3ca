# Every tie and its net removed, which leaves share_ties nothing to share.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    set net [[tie_output $inst] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
