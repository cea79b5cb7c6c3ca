# A fanout limit of 0, which share_ties must refuse.
set tie_fanout 0
