# worst setup and hold of a level's final database with the flow's own
# parasitics, one mode and corner a session
foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_db $::env(SLACK_DB)
set ::env(SIGNOFF_MODE) $::env(SLACK_MODE)
set ::env(FREE_TEST_PINS) 0
set ::clock_tree_built 1
source $::env(SLACK_SDC)
read_spef $::env(SLACK_SPEF)

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set stream [open $::env(SLACK_OUT) w]
puts $stream [format "%s,%s,%s,%.4f,%.4f" $::env(SLACK_LEVEL) $::env(SLACK_MODE) $::env(SLACK_CORNER) \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
close $stream
puts "flow slack $::env(SLACK_LEVEL) $::env(SLACK_MODE) $::env(SLACK_CORNER): done"
