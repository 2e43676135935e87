# CLOCK NET RULES
# The tree builder gives its nets double spacing. With overflow left after
# the congestion rounds, the router drops one such rule a round and starts
# over, at three to four minutes a round for each of 1,039 clock nets, so the
# rules are taken off before routing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 993 "Cleared the non-default rule of $cleared nets."
