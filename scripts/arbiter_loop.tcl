# Setup slack of the grant loop on the routed scheduler at one corner: paths that start and
# end at the state the arbiter reads in every cycle (read queue valid, held and raw bits,
# write-queue head and counts, scoreboard reservations), with extracted parasitics.
set root [file dirname [file dirname [file normalize [info script]]]]
set env(LEVEL) ls_sched
source $root/flow/setup.tcl
read_libraries $::env(CORNER)
read_verilog $::env(NETLIST)
link_design ls_sched
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $root/constraints/ls_sched/func.sdc
set_propagated_clock [all_clocks]

set state {}
foreach pattern {u_rdq*.valid* u_rdq*.held* u_rdq*.raw_* u_rdq*.fresh* u_rdq*.writes_ahead*
                 u_wrq.valid* u_wrq.head* u_wrq.youngest* u_wrq.wb* u_wrq.entry*
                 u_sb.valid* u_sb.matched* u_sb.rd* u_age.pair*} {
  set found [get_cells -quiet $pattern]
  if {[llength $found] == 0} {
    error "no register matches $pattern"
  }
  lappend state {*}$found
}
puts "arbiter_loop registers [llength $state]"
report_checks -path_delay max -from $state -to $state -digits 1 -fields {fanout} -group_path_count 1
