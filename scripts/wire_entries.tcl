# Wire entries of the signal nets of a routed database, before and after
# extraction in the same session (run r13). DB: the database; RULES: the
# extraction rules.
read_db $::env(DB)
set block [ord::get_db_block]

proc tally {block} {
  set nets 0
  set entries 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr nets
    incr entries [$wire count]
  }
  if {$nets == 0} {
    error "The database has no wired signal net."
  }
  puts "wired nets $nets entries $entries"
}

tally $block
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
tally $block
