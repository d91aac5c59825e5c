#!/usr/bin/env tclsh
# Usage: tclsh model/gen_reset_cases.tcl DIRECTORY [-bad]

set reset_dir [file dirname [file normalize [info script]]]
source [file join $reset_dir gen_cases.tcl]

set gen::generator model/gen_reset_cases.tcl
set params0 {600 50000 100000 -90000}
set params1 {500 60000 90000 80000}
set sweep_span(9) 64
set sweep_span(6) 48

# BEAT HISTORY
# The interface lets a table word accepted in the last three cycles before
# rst_n falls go either way, while the model marks only the last beat's
# words. The words of the last three beats are kept here, so that a reset
# close behind them can mark them unknown too.
set recent {}

rename put model_put
proc put {op data} {
    model_put $op $data
    if {$op in {01 03}} {
        lappend ::recent $mme::last_writes
        set ::recent [lrange $::recent end-2 end]
    }
}

rename trial model_trial
proc trial {script {setup {}}} {
    set kept $::recent
    set words [uplevel 1 [list model_trial $script $setup]]
    set ::recent $kept
    return $words
}

proc forget_recent {} {
    foreach writes $::recent {
        foreach address $writes {
            set mme::unknown($address) 1
        }
    }
}

# BENCH WORDS
# 21 is a reset of exactly given timing, 41 waits for an output word, 42
# records the latency of the last voltage packet and 50 sets the egress ready.
proc reset_at {delay args} {
    array set option {-cycles 2 -waiting 0 -strobes 0 -hold 0 -offered 0 -sweep {}}
    array set option $args
    if {$delay <= 3} {
        forget_recent
    }
    set argument [expr {$option(-cycles) | ($delay << 16) | ($option(-waiting) << 32)
        | ($option(-strobes) << 33) | ($option(-hold) << 34) | ($option(-offered) << 38)}]
    if {$option(-sweep) ne {}} {
        lassign $option(-sweep) group offset
        set argument [expr {$argument | (1 << 36) | ($offset << 40) | ($group << 48)}]
    }
    put 21 $argument
    set ::recent {}
}

proc settle {} {
    put 41 [llength $gen::output]
}

proc record_latency {group} {
    put 42 $group
}

proc egress {mode} {
    put 50 [dict get {random 0 low 1 high 2} $mode]
}

proc send_part {beats first last} {
    set lasts [lrepeat [llength $beats] 0]
    lset lasts end 1
    if {$first <= $last} {
        send [lrange $beats $first $last] [lrange $lasts $first $last]
    }
}

proc parameters {} {
    param 0 {*}$::params0
    param 1 {*}$::params1
    strobe
}

# Power-up: a reset of the minimum length is the first word, and the first
# table header is offered in the first cycle after it.
proc start_case {name} {
    set ::bias 12000
    set ::floor 0.5
    set ::recent {}
    begin_case $name
    header_note "two-cycle reset from the power-up state, then full table loads of both machines"
    reset_at 0
    load_tables 0 [smooth_tables {42000 56000 72000 90000} 0.15 0.0 14000 {1 3 5 7}]
    load_tables 1 [smooth_tables {36000 64000 80000 50000} 0.22 0.7 11000 {1 5 3 7}]
    parameters
}

proc machine_state {m} {
    set predictors {}
    for {set k 0} {$k < 9} {incr k} {
        lappend predictors $mme::P($m,$k)
    }
    list $predictors $mme::W($m) $mme::theta($m) $mme::staged($m) $mme::committed($m)
}

# Puts back the part of the state that one reading of a sweep point keeps.
proc keep_state {m state part} {
    lassign $state predictors speed angle staged committed
    switch $part {
        motion {
            for {set k 0} {$k < 9} {incr k} {
                set mme::P($m,$k) [lindex $predictors $k]
            }
            set mme::W($m) $speed
            set mme::theta($m) $angle
        }
        staged {set mme::staged($m) $staged}
        committed {set mme::committed($m) $committed}
    }
}

# START
proc case_reset_start {} {
    start_case reset_start
    note "steps of both machines from the reset state"
    for {set p 0} {$p < 6} {incr p} {
        volt 0 [follow 0 9]
        volt 1 [follow 1 6]
    }
    settle
    end_case
}

# SWEEP
# One sweep point: a lone step of machine m is cut by a reset whose first low
# edge comes offset + 1 edges after the edge that took its header. Without
# a step in flight the ingress takes a beat every cycle, so an offset below
# the packet length falls right after beat offset.
proc sweep_point {m group offset beats after variant keep} {
    set other [expr {1 - $m}]
    set last [expr {[llength $beats] - 1}]
    set cut [expr {min($offset, $last)}]
    send_part $beats 0 $cut
    set state [machine_state $m]
    reset_at [expr {$offset - $cut}] -sweep [list $group $offset] -strobes [expr {$offset % 2}]
    send_part $beats [expr {$cut + 1}] $last
    if {$keep ne {}} {
        keep_state $m $state $keep
    }
    switch $variant {
        0 {parameters}
        1 {strobe}
    }
    foreach {own others} $after {
        volt $m $own
        if {$others ne {}} {
            volt $other $others
        }
    }
}

proc case_reset_sweep {{short 0}} {
    start_case [expr {$short ? "reset_sweep_short" : "reset_sweep"}]
    header_note "a two-cycle reset on every cycle of a lone step, from its header to its last result beat"
    egress high
    foreach {m n} {0 9 1 9 0 6 1 6} {
        set group [expr {2 * $m + ($n == 9)}]
        set other [expr {1 - $m}]
        set span [expr {$short ? 20 : $::sweep_span($n)}]
        note "lone $n-phase step of machine $m, latency record of group $group"
        settle
        idle 10
        volt $m [follow $m $n]
        settle
        record_latency $group

        for {set offset 0} {$offset <= $span} {incr offset} {
            set variant [expr {$offset % 3}]
            # In six phases the parameters reach the currents only after many
            # steps, so only the nine-phase points tell a kept parameter set.
            set keep [expr {$n == 9 ? [lindex {motion staged committed} $variant] : "motion"}]
            note "$n-phase step of machine $m, reset at offset $offset, restart variant $variant"
            parameters
            volt $m [follow $m $n]
            volt $other [follow $other $n]
            settle
            idle 10
            set beats [volt_beats $m [follow $m $n]]
            set after {}
            for {set k 0} {$k < 7} {incr k} {
                lappend after [random_volts $n 60000]
            }
            must_differ "$keep state kept over the reset at offset $offset" \
                [list sweep_point $m $group $offset $beats $after $variant {}] \
                [list sweep_point $m $group $offset $beats $after $variant $keep]
        }
    }
    settle
    end_case
}

# TRAFFIC
proc random_flags {} {
    set flags {}
    if {[random_int 0 3] == 0} {
        lappend flags -strobes 1
    }
    if {[random_int 0 3] == 0} {
        lappend flags -hold [random_int 1 3]
    }
    return $flags
}

proc packet_beats {kind m} {
    switch $kind {
        VOLT6 {volt_beats $m [random_volts 6 60000]}
        VOLT9 {volt_beats $m [random_volts 9 60000]}
        PARAM {param_beats $m 4000 90000 131071 -131072}
        GAMMA {table_beats $m 1 5 [lrange [lindex $::tables($m) 1] 5 7]}
        SHAPE {table_beats $m 4 9 [lrange [lindex $::tables($m) 4] 9 10]}
    }
}

proc case_reset_traffic {} {
    start_case reset_traffic
    header_note "two-cycle resets in mid-packet, with results pending behind backpressure, and in random traffic"

    # Mid-packet: every beat of every packet type, with two steps in flight.
    set m 0
    set count 0
    foreach kind {VOLT6 VOLT9 PARAM GAMMA SHAPE} length {2 3 2 4 5} {
        for {set cut 0} {$cut < $length} {incr cut} {
            incr count
            set beats [packet_beats $kind $m]
            set delay [random_int 0 3]
            set offered [expr {$count % 2}]
            note "$kind of machine $m cut after beat $cut, reset $delay cycles later"
            settle
            volt 0 [follow 0 9]
            volt 1 [follow 1 6]
            send_part $beats 0 $cut
            reset_at $delay -offered $offered {*}[random_flags]
            send_part $beats [expr {$cut + 1}] [expr {$length - 1}]
            reload_unknown
            parameters
            for {set p 0} {$p < 3} {incr p} {
                volt 0 [follow 0 9]
                volt 1 [follow 1 6]
            }
            set m [expr {1 - $m}]
        }
    }

    # Backpressure: with the egress held, each machine's first result fills
    # its buffer and its second step waits for the inverse stage, so its
    # next voltage header must wait at the ingress.
    foreach m {0 1 0 1 1 0 0 1} n {9 9 6 6 9 6 9 6} wait {0 3 17 40 1 8 60 25} {
        set other [expr {1 - $m}]
        set beats [volt_beats $m [random_volts $n 60000]]
        note "machine $m, $n-phase, voltage header waiting behind full result buffers, reset $wait cycles after the last beat"
        settle
        egress low
        volt $m [follow $m $n]
        volt $other [follow $other $n]
        volt $m [follow $m $n]
        reset_at $wait -waiting 1 {*}[random_flags]
        send $beats
        egress high
        parameters
        volt $m [follow $m $n]
        volt $other [follow $other $n]
    }

    note "results leaving when the reset falls"
    foreach m {0 1 0 1 0 1} n {9 6 6 9 9 6} wait {5 12 22 31 47 70} {
        set other [expr {1 - $m}]
        settle
        egress low
        volt $m [follow $m $n]
        volt $other [follow $other $n]
        volt $m [follow $m $n]
        egress high
        reset_at $wait {*}[random_flags]
        parameters
        volt $m [follow $m $n]
        volt $other [follow $other $n]
    }

    # Random traffic under random backpressure and gaps, each round cut by a
    # reset at a random place.
    egress random
    for {set round 0} {$round < 40} {incr round} {
        set phases [list [lindex {6 9} [random_int 0 1]] [lindex {6 9} [random_int 0 1]]]
        note "round $round, phases $phases"
        set packets [random_int 2 10]
        for {set p 0} {$p < $packets} {incr p} {
            set m [random_int 0 1]
            switch [random_int 0 5] {
                0 - 1 - 2 {volt $m [follow $m [lindex $phases $m]]}
                3 {param $m {*}[set ::params$m]}
                4 {
                    set s [random_int 0 5]
                    set row [random_int 0 125]
                    table $m $s $row [lrange [lindex $::tables($m) $s] $row [expr {$row + 2}]]
                }
                5 {strobe}
            }
        }
        set m [random_int 0 1]
        set kind [lindex {VOLT6 VOLT9 PARAM GAMMA SHAPE} [random_int 0 4]]
        set beats [packet_beats $kind $m]
        set cut [random_int 0 [expr {[llength $beats] - 1}]]
        send_part $beats 0 $cut
        reset_at [random_int 0 60] -offered [random_int 0 1] {*}[random_flags]
        send_part $beats [expr {$cut + 1}] [expr {[llength $beats] - 1}]
        reload_unknown
        parameters
    }

    note "resets of an idle engine, back to back and under hold"
    settle
    egress high
    reset_at 5 -hold 1 -strobes 1
    reset_at 0
    reset_at 0 -hold 2
    reset_at 9 -hold 3 -strobes 1
    parameters
    volt 0 [follow 0 9]
    volt 1 [follow 1 6]
    reset_at 30
    strobe
    volt 0 [follow 0 6]
    volt 1 [follow 1 9]
    settle
    end_case
}

# BAD CASES
# Cases that the bench must reject: a sweep reset that falls one edge later
# than its record says, and a waiting beat that the engine is free to take.
proc case_reset_bad_offset {} {
    start_case reset_bad_offset
    egress high
    settle
    idle 10
    volt 0 [follow 0 9]
    settle
    record_latency 1
    parameters
    settle
    idle 10
    volt 0 [follow 0 9]
    reset_at 3 -sweep {1 4}
    parameters
    volt 0 [follow 0 9]
    settle
    end_case
}

proc case_reset_bad_wait {} {
    start_case reset_bad_wait
    settle
    volt 0 [follow 0 9]
    reset_at 20 -waiting 1
    parameters
    volt 0 [follow 0 9]
    settle
    end_case
}

proc reset_main {arguments} {
    set gen::directory [lindex $arguments 0]
    if {$gen::directory eq {}} {
        error "usage: gen_reset_cases.tcl DIRECTORY \[-bad\]"
    }
    if {[lindex $arguments 1] eq "-bad"} {
        set cases {{reset_sweep 1} reset_bad_offset reset_bad_wait}
    } else {
        set cases {reset_start reset_sweep reset_traffic}
    }
    foreach entry $cases {
        set ::random_state 0x2545f4914f6cdd1d
        case_[lindex $entry 0] {*}[lrange $entry 1 end]
        puts [lindex $gen::summary end]
    }
}

if {![info exists reset_no_main]} {
    reset_main $argv
}
