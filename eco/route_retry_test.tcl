# Test of the ECO stage's answer to a detailed-routing stop on a pin without an access point (DRT-1231), in
# eco1_detailed_route of eco/eco1_common.tcl. The procedure is read from that file and run in tclsh against stubs:
# the router, the incremental global route, the wire removal and a block of a few nets and instances. No router
# runs, so the test shows what the procedure does with a message, not that OpenROAD's router stops or recovers so.
#
#   tclsh eco/route_retry_test.tcl [FILE]      FILE defaults to eco/eco1_common.tcl
#
# The messages are written in the forms of OpenROAD's access-point errors as its binary holds them ("No access
# point for INST/PIN (MASTER).", "Term NAME (MASTER) does not have any access point.", "Pin NAME does not have
# access point"), with the message number that the flow's trap notes give.
# Ends on "route_retry_test: PASS" or "route_retry_test: FAIL" with the cases that failed, and exits 1 on a fail.

set source [expr {[llength $argv] ? [lindex $argv 0] : "eco/eco1_common.tcl"}]
set handle [open $source r]
set text [read $handle]
close $handle

# The procedure's text, from its first line to the line that completes it.
set body ""
set inside 0
foreach line [split $text "\n"] {
  if {!$inside && [string match "proc eco1_detailed_route *" $line]} { set inside 1 }
  if {$inside} {
    append body $line "\n"
    if {[info complete $body]} break
  }
}
if {$body eq "" || ![info complete $body]} {
  puts "route_retry_test: FAIL, no complete eco1_detailed_route in $source"
  exit 1
}
set eco eco1
eval $body

# STUBS
# Nets: name -> wire ("NULL" when unrouted) and signal type. Instances: name -> pin nets.
proc reset_block {} {
  global nets insts calls destroyed router_results
  array unset nets
  array unset insts
  array set nets {
    n_moved {w_moved SIGNAL} n_a {w_a SIGNAL} n_b {w_b SIGNAL} n_y {w_y SIGNAL} n_free {NULL SIGNAL}
    VDD {w_vdd POWER} VSS {w_vss GROUND} n_other {w_other SIGNAL}
  }
  array set insts {
    u_x.g1 {n_a n_b n_y VDD VSS}
  }
  set calls {}
  set destroyed {}
  set router_results {}
}

proc block {method name} {
  global nets insts
  switch -- $method {
    findNet { return [expr {[info exists nets($name)] ? "net:$name" : "NULL"}] }
    findInst { return [expr {[info exists insts($name)] ? "inst:$name" : "NULL"}] }
    default { error "stub block: no method $method" }
  }
}
set block block
set out /tmp

# Object commands are made on demand: net:NAME, inst:NAME, iterm:NET.
proc unknown {command args} {
  global nets insts
  if {[regexp {^net:(.+)$} $command - name]} {
    switch -- [lindex $args 0] {
      getWire { return [lindex $nets($name) 0] }
      getSigType { return [lindex $nets($name) 1] }
      getName { return $name }
    }
  }
  if {[regexp {^inst:(.+)$} $command - name] && [lindex $args 0] eq "getITerms"} {
    return [lmap net $insts($name) { string cat iterm: $net }]
  }
  if {[regexp {^iterm:(.+)$} $command - name] && [lindex $args 0] eq "getNet"} {
    return "net:$name"
  }
  error "stub: unknown command $command $args"
}

proc detailed_route {args} {
  global calls router_results
  lappend calls detailed_route
  set result [lindex $router_results 0]
  set router_results [lrange $router_results 1 end]
  if {$result ne "ok"} { error $result }
}
proc global_route {args} {
  lappend ::calls "global_route $args"
}
namespace eval odb {}
proc odb::dbWire_destroy {wire} {
  lappend ::destroyed $wire
}
rename puts stub_puts
proc puts {args} {
  if {[llength $args] == 1 && [string match "eco1:*" [lindex $args 0]]} return
  stub_puts {*}$args
}

# CASES
# Each runs the procedure with the router's results in turn and compares the outcome ("return" or "error: TEXT"),
# the calls made and the wires removed.
set failed {}
proc check {name results expect_outcome expect_calls expect_destroyed} {
  global router_results calls destroyed failed
  reset_block
  set router_results $results
  if {[catch eco1_detailed_route message]} {
    set outcome "error"
  } else {
    set outcome "return"
  }
  set ok 1
  if {$outcome ne $expect_outcome} { set ok 0 }
  if {$calls ne $expect_calls} { set ok 0 }
  if {[lsort $destroyed] ne [lsort $expect_destroyed]} { set ok 0 }
  if {$ok} {
    stub_puts "route_retry_test: $name: PASS"
  } else {
    stub_puts "route_retry_test: $name: FAIL, outcome $outcome ($message), calls {$calls}, removed {$destroyed}"
    lappend failed $name
  }
}

set retry_calls {detailed_route {global_route -start_incremental} {global_route -end_incremental} detailed_route}

check "clean route, no retry" {ok} return {detailed_route} {}
check "pin of an instance named, its signal nets lose their wires, the retry routes" \
  {{[ERROR DRT-1231] No access point for u_x.g1/A (sg13g2_nand2_1).} ok} return $retry_calls {w_a w_b w_y}
check "net named, it loses its wires, the retry routes" \
  {{[ERROR DRT-1231] Pin n_moved does not have access point} ok} return $retry_calls {w_moved}
check "term and net named, an unrouted net is passed by" \
  {{[ERROR DRT-1231] Term n_free (sg13g2_buf_4) does not have any access point. n_moved} ok} return \
  $retry_calls {w_moved}
check "the retry stops again, the stage fails" \
  {{[ERROR DRT-1231] Pin n_moved does not have access point} {[ERROR DRT-1231] Pin n_moved does not have access point}} \
  error $retry_calls {w_moved}
check "another stop is passed on, no retry" \
  {{[ERROR DRT-0305] Net n_moved of signal type SIGNAL is not routable by TA.} ok} error {detailed_route} {}
check "a message that names nothing of the block fails, no wire removed" \
  {{[ERROR DRT-1231] No access point for nowhere/A (sg13g2_nand2_1).} ok} error {detailed_route} {}

if {[llength $failed]} {
  stub_puts "route_retry_test: FAIL, [llength $failed] of 7 cases: [join $failed {; }]"
  exit 1
}
stub_puts "route_retry_test: PASS, 7 of 7 cases on $source"
